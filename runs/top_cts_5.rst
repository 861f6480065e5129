Top clock trees 5 to 9
======================

Five runs of the top's tree on one placement, all on the partition's views of partition routing 4. They settle
the verdict region's shape, the buffers above the partition clock pins and the offsets of the band and verdict
chains. Placement and scan ran on 8 threads, trees 5 to 8 on 8 and tree 9 on 4.

Placement
---------

A five-iteration probe route of top clock tree 4 left 15 gcells over capacity. Thirteen were at the band's west
end, where the region, 24 um wide, reached past the spine over the 3 um between the spine and partition 0, and
the verdict bus's wires crowded that gap on their way down (capacity 28 to 30, usage 29 to 32). The region is now
as wide as the spine and reaches 7.6 um down into it, so that its members still fill half of it::

  verdict region: 1184 cells (384 registers), 188.8 um2 in 16.44 x 23.22 um
  verdict region: 336 other cells moved east of it
  verdict region: 7 new cells joined, 0 others left to the legalizer

The spine's hard blockage stops below the region while the region is legalized. The verdict registers stand in
the region's band part and the top of the spine, at the band's west end as the plan has them. In the probe of
tree 9's placement one gcell of the west end is left (capacity 23, usage 24).

The other two gcells of that probe were at partition clock pins, where the pair buffers' wires came down beside
the pin. A buffer now stands above each pin (tree 5 at 2 um, trees 6 to 9 at 6 um above it). The probes still
show 20 to 29 gcells over capacity in the row of partition pins, all inside a partition's outline, where the
abstract blocks M1 to M6 and only M7 has tracks. Global routing now counts those apart and leaves them to the
detailed router (``flow/route/global_route.tcl``).

Band and verdict offsets
------------------------

================ ============================ ============================ ============ ========== ========
tree             band behind partitions       verdict ahead of band        hold cells   setup SS   hold FF
                 (SS, FF)                     (SS, FF)
================ ============================ ============================ ============ ========== ========
5                20 ps goal at SS only        22.0, 20.5 ps                1,100        -59.3 ps   +7.4 ps
6                34.5, 20.1 ps                22.0, 20.5 ps                1,123        -72.5 ps   +7.4 ps
7                48.0, 29.1 ps                45.6, 36.4 ps                1,228        -83.4 ps   +7.4 ps
8                34.5, 20.1 ps                22.0, 20.5 ps                1,123        -72.5 ps   +7.4 ps
9                74.9, 47.3 ps                57.4, 44.3 ps                1,041        +1.2 ps    +7.4 ps
================ ============================ ============================ ============ ========== ========

Placement estimates after the tree and its repair, from ``build/top/dev/cts_ct*.log``. The chains are now sized at
both corners. The band's chain grows until every corner is at least the offset behind the partitions' mean
register arrival (the pins' mean arrival plus the view's internal latency of 174.0 ps at SS and 111.2 ps at FF),
and the band's mean leaves out the verdict registers. The verdict chain stops once one corner is within half a
buffer of its lead.

Up to tree 8 the setup miss was at the partitions' ``xbar_class`` inputs, with a hold cell (HB4, 87.5 ps at SS)
ahead of each. Counting the hold cells by what they drive in tree 8 showed them on the partitions' valid, sop,
eop and class inputs and two data bits, and none on the rest of the crossbar pins. Those pins have hold arcs of
89 to 96 ps in the partition's view. The 5% derates on the two levels' separate clock paths take about 35 ps of
the band's offset, so the band must run about 45 ps behind at FF before those inputs keep hold without a cell.
Tree 8 also tested whether reading the SDC before the chains were sized, which fixes the ports' reference
register early, caused the cells: it gave the same figures as tree 6, so it did not.

Tree 9, with the band 45 ps and the verdict registers 45 ps away at both corners, is the one routed. Its band
runs 74.9 ps behind the partitions at SS, more than the 30 ps clock offset that the plan's partition budgets
allow for. Setup still closes on estimates (+1.2 ps at SS, the worst at ``verdict_valid_q[20]``), so the budget
is exceeded only as a derivation, and flat timing decides. The verdict inputs keep a delay cell each (378),
which now stand inside the region. Hold cells by what they drive, in tree 9::

  359 SDFHx1:SI
  320 port buffer of verdict_seq
  109 SDFHx1:D
   32 port buffer of verdict_fail
   32 port buffer of reg_wdata
   26 port buffer of verdict_valid

Placement of tree 9 drawn from its database, with each partition instance drawn from partition routing 4's
placement (``runs/top_cts_5.png``, ``scripts/layout_png.py``). The verdict region is the grey block at the
north-west corner, over the spine's top, with the register port east of it.

.. image:: top_cts_5.png
