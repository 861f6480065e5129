Top routing 5
=============

The top rebuilt from synthesis on an empty build folder with the second clock structure of the plan (top clock
tree 11) on the views of partition routing 7, which are timed on sign-off's parasitics. The stages ran on 8
threads, the trial placements and routes beside them on 3 to 6.

Trials before the tree
----------------------

All three trials ran on the partition's early or global-route views in folders of their own, and each ended in a
global route of the placed or tree database.

============================================== ============================== ==============================
trial                                          change                         first global route
============================================== ============================== ==============================
region in the band (placement, probe route)    verdict region 34.5 x 15.7 um  43,098 overflow, mostly M2 and
                                               over the band's west end       M4 over partitions 0 to 2
region over the spine (same probe)             as top routing 4               0 overflow
tree 11 on global-route views, unpadded        new tree                       104 congested areas at the
                                                                              band's west end
============================================== ============================== ==============================

With the region across the band's whole height, the register port, the top's registers and the configuration master
stood east of it above partitions 0 and 1, and their nets (``u_reg_port``, ``u_top_regs``, ``reg_wdata``) went
over the partitions. The region went back over the spine, so the 217 logic cells below the band remain. On tree 11
the same modules filled the first 28 um of the band east of the region at 60% against 52% elsewhere; the nets of the
104 congested areas were ``access_wdata``, ``top_read_value``, ``verdict_fail_count`` and ``access_rdata``. A
placement blockage of 40% density there made the global placer diverge (``GPL-0305``). Padding those cells by two
sites in global placement and taking the padding off before repair (the legalizer crashed on padding of cells that
repair had removed) brought the real run's first global route to 0 congested areas.

Tree 11
-------

From ``build/top/logs/cts.log``::

  trunk: 3 buffers from the root to the strip's middle
  before matching: band registers 459.6 316.2 ps, partition registers 506.1 345.6 ps at SS and FF, partition pins within 1.0 0.9 ps
  partition delay: 0 buffers, partition registers 506.1 345.6 ps at SS and FF
  band delay: 3 buffers, band registers at 500.1 343.4 ps at SS and FF, internal latency of the partitions 259.2 173.0 ps
  verdict delay: 3 buffers, verdict registers at 478.4 ps, 25.5 9.5 ps ahead of the band's mean at SS and FF
  cells: placed 36977, clock tree 340, setup repair 0, hold repair 923

======================================== ======================== ========================
figure, placement estimates              tree 10 (top routing 4)  tree 11
======================================== ======================== ========================
partition pins, spread at SS             not measured             1.0 ps
band against the partitions, SS / FF     72.5 / 47.0 ps behind    6.0 / 2.2 ps ahead
verdict registers against the band       60.1 / 46.7 ps ahead     25.5 / 9.5 ps ahead
hold buffers at the tree                 1,248 at global route    923
setup, hold after the tree               -1.6, +6.5 ps            -39.2, +5.5 ps
======================================== ======================== ========================

Every hold buffer of the tree stage is an HB4xp67. The setup miss after the tree is at the verdict registers'
inputs, whose minimum input delay is 0 from the mean: their hold at FF is now measured against a reference register
on a separate branch below the split, so the 5% derates on both branches add to it (design review, C2).

Global route
------------

The first route left no congestion. After repair the verdict inputs miss setup badly on global-route estimates::

  verdict_seq_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1386.0 1565.6 -179.6 (VIOLATED)

  500.0 1123.0 v input external delay
   20.8 1143.8 v verdict_seq[0] (in)
  197.2 1340.9 v hold9208/Y (HB4xp67_ASAP7_75t_R)
  180.0 1521.0 v hold8509/Y (HB4xp67_ASAP7_75t_R)

Two HB4xp67 cells, one from the tree stage and one from the global-route stage, take 377 ps at SS where the hold at
FF asked for about 40 ps. The wire up the channel to the band's middle also took a repair buffer (``wire8135``),
which with the wire takes 127 ps at SS; it is common to the band and the verdict registers.

A trial from the same scanned database with only HB1xp67 and HB2xp67 freed for hold repair (a copy of the tree and
global-route scripts, not committed) gave setup -6.3 ps and hold -5.2 ps after the tree, with 1,379 hold buffers,
but its global-route stage stopped in the incremental route after hold repair (``GRT-0232``). The verdict inputs'
hold needs another answer, for example one delay cell sized at both corners ahead of each verdict register.

Detailed route
--------------

The detailed route ran its 20 iterations in 7,743 s on 8 threads and did not converge (14,771 markers after the
first pass, 232 at the 16th iteration, 247 at the end). Of the 247, 234 lie at the band's west end over the spine
(x 0 to 20 um, y 240 to 260 um), 158 of them against VDD or VSS, most on the M2-to-M7 via stacks beside the register
port's west pins, whose cuts this grid spreads to a 0.078 um pitch for the first time (V6.S of top routing 4). Top
routing 4 had 4 markers at the same stage. The ECO stage was not run on this database, for time; ``8_eco.odb`` is a
copy of ``7_route.odb``. Fill, GDS and the top's views followed.

Sign-off
--------

``signoff run signoff/egress_repacker.toml -j 11`` ran in full (36 minutes): "SIGNOFF FAIL egress_repacker (not
signed off): 21 passed; failed: electrical, levels, record; open: routing, ir, drc, lvs, slack, clocks". The DRC
found 48 markers on its sampled windows, all at the band's west end with the router markers (M4.S.1 18, M4.AUX.3 8,
M4.S.2 8, M5.S.1 4 and 10 more); the 49,331 V6.S and 5,245 M4.W.3 markers of top routing 4 are gone. Levels fails
because the partition's own run is FAIL, and record because this run moved its figures and no --record run
followed.

===================================== ================================ ====================================
check                                 top routing 4                    this run
===================================== ================================ ====================================
setup, SS                             +4.6 ps                          -211.8 ps on 140 endpoints (verdict
                                                                       inputs), -17.7 ps at TT
hold, FF                              -23.9 ps on 308 endpoints        -19.2 ps on 35 endpoints
port-register skew                    92.3 ps (verdict lead)           passes
clock-pin slew, TT                    86.9 ps on 39 pins               67.2 ps on 16 pins (``u_release_sum``)
router markers, LVS                   3, one short                     238 rule markers, 16 shorts
VSS drop                              2.527%                           2.524%
slew                                  passes                           2 pins over 320 ps at SS (332.6 ps)
bench, gatesim, equiv, rtl, mutants   pass                             pass
===================================== ================================ ====================================

Through both levels
-------------------

``make clock-report-hierarchy`` on both levels' final netlists and sign-off's parasitics (func FF: insertion 488.5 ps,
skew 161.9 ps)::

  level          sinks  macro pins  earliest (ps)  latest (ps)
  top             3102           0          489.1        676.6
  partition 0     4366          20          488.9        603.0
  partition 3     4366          20          489.8        603.9
  partition 4     4366          20          466.2        580.3
  partition 7     4366          20          464.5        578.6
  insertion    676.6 ps (limit 600 ps)
  skew         212.1 ps, latest minus earliest late latency (limit 100 ps)

================================= ======================== ========================
figure at SS                      top routing 4            this run
================================= ======================== ========================
insertion through both levels     735.6 ps                 676.6 ps
skew through both levels          218.1 ps                 212.1 ps
partitions' registers             580.0 to 735.6 ps        464.5 to 605.7 ps
top's registers                   517.4 to 696.8 ps        489.1 to 676.6 ps
================================= ======================== ========================

The partitions' registers now lie within 141 ps, of which 115 ps is each partition's own spread. Partitions 4 to 7
reach their registers about 25 ps before partitions 0 to 3, so the routed strip tree is not as symmetric as its
estimates (1.0 ps). The top's latest registers are behind ``u_release_sum/g_column[6].u_column/u_data_gate``,
whose leaf took a long-wire repair buffer with a 171.4 ps transition. Without those two, the spread would be set by
the partition's own tree.

``make flat-timing`` (both netlists, sign-off's parasitics): func SS setup -216.1 ps on 213 endpoints (the verdict
inputs) and hold -4.5 ps; func FF hold -19.2 ps on 884 endpoints (-85.0 ps on 2,895 in top routing 4); shift SS
hold -9.3 ps, shift FF hold -32.5 ps. ``make check-slvt``: partition 22.1%, top 28.7%, block 22.9% of 294,944
cells.

The routed GDS, M1 to M7 (``runs/top_routing_5.png``, ``scripts/gds_png.py``):

.. image:: top_routing_5.png
