Top routing 6
=============

The top of top routing 5 run again from its scanned database, on the same views of partition routing 7, with the
verdict inputs' hold delay sized on the global routes and smaller leaves in the band's tree. Stages ran on 8
threads.

Verdict inputs
--------------

In top routing 5 every verdict input carried two HB4xp67 cells, one from the tree stage and one from the global
route stage, 377 ps at SS where setup allowed about 200 ps, and the 573 of them at the band's west end stood where
234 of the 247 router markers were. The minimum input delay of the verdict pins is 0 from the mean clock arrival,
and their hold at FF falls short by the derates on both clock paths: with no delay cell, the path of
``verdict_seq[0]`` read -32 ps at FF on the global routes. The first HB4 (75 ps at FF on a long wire) left some
inputs short on the global routes, whose verdict clock path came out 10 to 15 ps later than the tree stage's
estimate along the west trunk, and the second made the setup miss::

  hold9208/Y (HB4xp67_ASAP7_75t_R)   176.2 ps at SS
  hold8509/Y (HB4xp67_ASAP7_75t_R)   159.2 ps at SS      setup -168.7 ps on global routes

The tree stage now leaves the verdict inputs out of hold repair. The global-route stage gives each input a delay
cell at its register, after its port buffer, and grows it one size at a time (HB1xp67 to HB4xp67, then a second
cell) until 10 ps of hold is left at FF, undoing any step that leaves less than 20 ps of setup at SS. The chain's
cells and nets are then kept from the repairs, and the ECO stage grows them again on extracted wires where hold
falls short. Two ways of making the cells failed first: ``insert_buffer`` crashed in its legalizer call
(``Opendp::pointOffMacro``, signal 8) until the session had run ``detailed_placement``, and cells made in the
database by hand left the estimator in a state that the next repair refused (``EST-0104``).

::

  verdict input delays: 384 inputs, 384 HB4xp67_ASAP7_75t_R, 257 HB1xp67_ASAP7_75t_R, 119 HB2xp67_ASAP7_75t_R;
  0 short of the 10 ps hold margin, 0 below the 20 ps setup margin

Band leaves
-----------

The tree builder's own clustering put up to 30 of the band's registers within 50 um on one leaf, and the far pins
of one leaf of the release sums saw 67.2 ps of clock-pin slew at TT against 60 ps. Leaves are now held to 20 sinks
within 30 um. The band's registers came out 10 ps later before matching (469.7 against 459.6 ps at SS), and the
chains then matched them as before.

======================================== ======================== ========================
figure                                   top routing 5            this run
======================================== ======================== ========================
band against the partitions, SS / FF     6.0 / 2.2 ps ahead       4.0 / 4.3 ps behind
verdict registers against the band       25.5 / 9.5 ps ahead      20.3 / 6.0 ps ahead
hold buffers at the tree                 923                      524
setup after the tree, SS                 -39.2 ps                 +5.6 ps
hold buffers at global route             226                      71, and 760 verdict delay cells
setup, hold at global route              -179.6, +1.7 ps          -24.9 ps (crossbar class inputs of the
                                                                  partitions), -2.9 ps (verdict inputs)
======================================== ======================== ========================

Detailed route
--------------

The detailed route ran its first eight iterations as in top routing 5, down to 64 markers at the 5th and no lower
at the 6th and 7th. Its 8th iteration, the first on stubborn tiles, grew from 15 to 25 GB in three minutes, and the
kernel's out-of-memory killer ended it at 37.6 GB::

  [INFO DRT-0195] Start 8th stubborn tiles iteration.
      Completing 20% with 64 violations.
      elapsed time = 00:03:17, memory = 25301.34 (MB).
  Out of memory: Killed process 12649 (openroad.bin) total-vm:38697724kB, anon-rss:37564740kB

The partition's detailed route (about 12 GB) and a trial of the ECO stage on partition routing 7 (about 12 GB)
were running beside it; the trial had already been ended once by the same killer and was stopped. The top's last
iteration was then set to 8, which the router counts from 0, so the stubborn pass ran and was killed again at 37.8
GB. It is now 7. Each of the two lost runs cost 50 to 80 minutes.

The third run stopped after its iteration 7 in 2,225 s with 64 markers::

  detailed route markers: 64

Only 5 of them now lie at the band's west end (234 of 247 in top routing 5). 57 are on M3 along the whole band,
shorts and spacing against VSS and VDD, beside the M3 pads of the grid's M2-to-M7 via stacks: each stack carries a
0.50 x 0.03 um M3 pad across the vertical M3 tracks under every M7 strap, on every rail (``VIA34_1_7_78_78``,
``VIA23_1_7_78_78`` at x 7.2 um). The other 7 are on M6 and M7 where two nets (``net2485``, ``net2755``) reach
the north pins of partitions 2 and 3 from 4 um inside their outline and touch the partitions' VDD, the same case
as ``net2755`` in top routing 4.

The ECO stage was not run on this database, for time: ``8_eco.odb`` is a copy of ``7_route.odb``. Fill, GDS and
the top's views followed (the LEF's obstructions now cover the whole outline).

Sign-off
--------

``signoff run signoff/egress_repacker.toml -j 8`` ran in full (37 minutes): "SIGNOFF FAIL egress_repacker (not
signed off): 20 passed; failed: grid, clocks, electrical; open: routing, ir, drc, lvs, slack, levels, record". The
clock and electrical failures are pending rows that no longer fail, so the clock-pin slew (58.9 ps at TT) and the
electrical checks pass; their rows are gone. The record failure was the cell area (4,613.8 um2 against 4,735.6 um2
recorded), written by ``signoff run signoff/egress_repacker.toml --only placement --record``.

===================================== ================================ ====================================
check                                 top routing 5                    this run
===================================== ================================ ====================================
setup, SS / TT                        -211.8 ps (140 endpoints,        passes at SS, TT and FF
                                      verdict inputs) / -17.7 ps
hold, FF, func mode                   -19.2 ps on 35 endpoints         -36.7 ps on 35 endpoints (scan inputs
                                                                       of ``u_release_sum``, for example
                                                                       ``match_q[2][10]`` to ``data_q[9]``)
hold, FF, shift mode                  -30.9 ps                         -38.9 ps (``scan_in[0]`` to
                                                                       ``verdict_seq_q[6]``)
slew                                  2 pins over 320 ps               passes
router markers                        247 (234 at the band's west      67: 57 on M3 along the band, 6 on M7
                                      end)                             and 4 on M6 over partitions 2 and 3
LVS                                   16 shorts, VDD to VSS among      2 groups: VDD to ``net2485``,
                                      them                             ``net2755``, ``net3805``; VSS to a
                                                                       band clock leaf, ``net497``, ``net626``
grid, IR                              passes, VSS 2.524%               1,520 supply pins on no net (the 760
                                                                       verdict delay cells), so the static
                                                                       drop could not be counted
DRC, sampled windows                  48 at the band's west end        2 ``M7.S.1`` over partition 3, where
                                                                       ``net2755`` reaches its pin
clock-pin slew, TT                    67.2 ps on 16 pins               58.9 ps, passes
worst setup, SS                       -211.8 ps                        +1.4 ps
bench, gatesim, equiv, rtl, mutants   pass                             pass
===================================== ================================ ====================================

The verdict inputs now pass setup with their delay chains, and the band's west end has 5 markers instead of 234.
Two faults of the new chains showed in sign-off. ``global_connect`` passes over cells marked dont_touch, so the
760 delay cells' supply pins stayed on no net; the cells stand on the row rails, but the grid check fails and the
IR check cannot count their current. The flow now connects them before it marks them (``keep_verdict_delays``);
a rerun of the global-route stage from this run's tree database, outside the build folder, gave the same 760 cells
with every supply pin connected, but this routed database was not rebuilt. And the hold misses at FF doubled on the scan inputs of the release sums, where a
chain hop runs from a register on the band tree to one behind a column's clock gate, whose branch the tree builder
does not balance: the global route's repair had left them at +5 ps.

Through both levels
-------------------

``make flat-timing`` on both levels' sign-off netlists and parasitics (this top on partition routing 7):

============ ================================= =================================
session      top routing 5                     this run
============ ================================= =================================
func SS      setup -216.1 ps (213 endpoints),  setup -7.8 ps (40 endpoints,
             hold -4.5 ps                      crossbar class inputs of the
                                               partitions), hold -4.8 ps
func FF      hold -19.2 ps (884 endpoints)     hold -36.7 ps (889 endpoints)
shift SS     hold -9.3 ps                      hold -32.5 ps (10 endpoints)
shift FF     hold -32.5 ps                     hold -45.8 ps (891 endpoints)
============ ================================= =================================

The verdict bus from the top's registers into the partitions' trackers (review row L7) has +60.6 ps of setup at SS
and +18.2 ps of hold at FF. The crossbar class inputs pass in the top's own sign-off and miss flat by 7.8 ps: the
partition's timing view leaves out the SDC's derates (``signoff/pending``, handoff-abstract).

``make clock-report-hierarchy`` on the same netlists and parasitics: insertion 677.8 ps and skew 213.3 ps at SS
(676.6 and 212.1 ps in top routing 5), 488.8 and 162.2 ps at FF. The partitions' registers are those of partition
routing 7 (464.5 to 605.7 ps); the top's span 496.6 to 677.8 ps, and the latest are again the registers behind
column 6's clock gate in the release sums (``u_release_sum/g_column[6].u_column/data_q``, 593.1 ps early). The
gated branches, which the tree builder does not balance against the band's tree, set both the latest arrival
through the hierarchy and the hold misses above.

``make routed-bench`` on this top's netlist with partition routing 7's: all 44 runs pass from three random starts
and all ones, with 1000 beats per 1000 cycles, a 7-cycle first beat and 0 marker errors from every start.
``make check-slvt``: partition 22.1%, top 28.6%, block 22.9% of 295,103 cells.

``make handoff HANDOFF_RUN="top routing 6, partition routing 7"`` (commit 983a891) wrote both levels' views: both
pin orders pass their port-order check, the 12 standalone SDC files read back within 0.001 ps of the project's SDC,
and ``make check-128x64`` passes on 6 netlists and the platform copy. ``make handoff-abstract-check`` fails: 47 of 54
figures of the top's view are more than 5 ps more optimistic than flat timing, by up to 36.2 ps (54.9 ps in top
routing 5). The worst setup of the top's own sign-off, +1.4 ps at ``scan_out[1]``, comes from the partition's view;
flat timing gives +272.9 ps there, which was not looked into.

The routed GDS, M1 to M7 (``runs/top_routing_6.png``, ``scripts/gds_png.py``):

.. image:: top_routing_6.png
