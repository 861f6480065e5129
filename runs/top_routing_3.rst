Top routing 3
=============

Global route of top clock tree 9 (``flow/route/global_route.tcl``, 8 threads), on the partition's views of partition
routing 4.

Clock wire rules
----------------

The first full run of the stage on tree 9 went the way of routing 2: its 50 iterations left congestion, and the
router then took the double-width rule off one clock net and ran 50 more, over and over::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_reg
  [INFO GRT-0102] Start extra iteration 44/50

In five-iteration probes of trees 4 to 9 the nets it gave up were always the partition tree's, the tree builder's
root nets and ``clk_reg``, and the gcells left over capacity lay at the band's west end and in the row of
partition pins, inside the partitions' outlines. The stage was stopped after 40 minutes. Only the trunk now keeps
the rule, and the 57 other clock nets lose it before the route::

  clock wire rule taken off 57 nets outside the trunk
  global route overflow areas: 0, and 0 inside a block's outline at its pins

The first route then left no gcell over capacity anywhere, the west end and the partition pins included. The
overflow at the pins was the wide clock wires' own, so the separate count of markers inside a block's outline,
added for those probes, found nothing to count.

Repair on global routes
-----------------------

From ``build/top/dev/global_route_r3a.log``::

  after global route: setup -119.1 ps at SS, hold +16.3 ps at SS
  [INFO RSZ-0094] Found 329 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -140.271 | ... | verdict_seq_q\[26\]$_DFF_P_/D
    final |       0 |     403 |        2 |      0 |     0 |    +0.0% |   -3.422 | ... | g_partition\[3\].u_partition/xbar_known
  [INFO RSZ-0046] Found 1523 endpoints with hold violations.
    final |       2 |      71 |            0 |    +0.0% |   5.057 |   0.000 | u_top_regs/group_count[2][1]$_DFF_P_/D

Setup on global-route parasitics came to -3.4 ps at SS (33 endpoints at the partitions' ``xbar_known`` pins) and
hold to +5.1 ps, with 403 cells resized and 71 hold buffers. The incremental route after this repair then
stopped the stage::

  [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 8%
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With ``-allow_congestion`` on the incremental routes the stage ran to its end, but the last incremental route
reported ``GRT-0115`` (finished with congestion) while the project's count read no marker: an incremental route
writes no congestion report, so the count saw none. That database is kept apart
(``build/top/dev/6_grt_unchecked.odb``) and not used. The stage now ends with a full route of every net, whose
report is counted as the first route's is.

The legalization after the repair joined 383 cells to the verdict region that were inside it but not members.
Which cells these were was not looked into.

Final route
-----------

The stage was run again with the final full route (``build/top/dev/global_route_r3b.log``). The first route and
the repair gave the same figures as above, and the incremental routes went through. The full route of the
repaired netlist then left 30 gcells over capacity by one to three tracks, all at the band's north-west corner
(x 0 to 8.6 um, y 245.1 to 251.9 um), none inside a partition::

  final global route overflow areas: 30, and 0 inside a block's outline at its pins

The nets named there are the verdict inputs (``verdict_seq``, ``verdict_fail``), the register port's west pins
(``reg_addr``, ``reg_wdata``, ``reg_write``) and nets of the repair. That corner holds the verdict region's west
end, where the west pins' wires cross the region toward the register port, and the repair's hold cells on the
verdict inputs (378 from the tree, more from this stage) sit in the same region, at its 50% fill of members
alone. For the next run: more room in the region (a lower fill, so that it reaches further into the spine), and a
verdict lead large enough at FF that the verdict inputs need no delay cells.

Not done
--------

The top has no detailed route, GDS, hand-off views or full sign-off run. The database of this stage was not
written, since its final route left congestion.
