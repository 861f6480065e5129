Release 1.0
===========

Release 1.0 is commit 2f7f018: ``SIGNOFF_RELEASE=1 make signoff`` ran there from a clean checkout, with ``build/``
linked to an empty folder, to its end, and ``signoff run --release`` ran at both levels within it. It is **not
signed off**: both levels fail the release bars, and 6 of the 19 steps fail. Two earlier runs led to it (below):
one from a clean checkout at 417837f that stopped at the top's global route, and one at 7bb1b9b that ran to its end
in that run's folder. Commit 2f7f018 differs from 7bb1b9b in documents and records only. Layouts were built on 8
threads and the sign-off runs on 4 jobs each, two of them side by side.

Release run, commit 2f7f018
---------------------------

From 02:01 to 06:11 (4 h 10 min), with two trial runs beside it at a lower priority (``runs/timing_agreement_1.rst``)::

  platform                       PASS       1s
  partition layout               PASS    4365s
  top layout                     PASS    5512s
  partition sign-off             PASS    1004s  SIGNOFF OPEN egress_partition
  partition release bars         FAIL    1003s  SIGNOFF FAIL egress_partition
  partition floorplan            PASS       5s
  partition scan shift           PASS     118s
  top sign-off                   PASS    3896s  SIGNOFF OPEN egress_repacker
  top floorplan                  FAIL       3s  189 logic cells outside the band
  top scan shift                 PASS     280s
  reset simulation               PASS      39s
  bench on routed netlists       PASS     418s
  top release bars               FAIL    3898s  SIGNOFF FAIL egress_repacker
  hand-off views                 PASS     596s
  no 128x64 in any netlist       PASS      22s
  view against flat timing       FAIL     360s  47 figures more than 5 ps optimistic, up to 42.0 ps
  flat timing                    FAIL     605s
  clock through both levels      FAIL     579s  skew 110.7 ps at SS
  SLVT share                     PASS       2s
  6 of 19 steps failed

The sign-off lines::

  SIGNOFF OPEN egress_partition (not signed off): 27 passed; open: slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults
  SIGNOFF OPEN egress_repacker (not signed off): 26 passed; open: ir, drc, slack, levels; not applicable: frozen,
  antenna, rebuilt, faults
  SIGNOFF FAIL egress_partition (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults
  SIGNOFF FAIL egress_repacker (not signed off): 26 passed; failed: ir, drc, slack, levels; not applicable: frozen,
  antenna, rebuilt, faults

**Partition.** The partition is partition routing 9 built again: its ``final.def`` has the checksum of the second
run's, and its router and repairs logged the same counts. Its misses: setup -16.9 ps at SS on 9 endpoints
(``verdict_in_seq[218]`` to ``u_tracker/verdict_seq[1][58]``), -8.8 ps on 3 feedthrough hops, -3.8 ps on one in
shift mode, and slew 328.3 ps against 320 ps on 10 tracker pins. Hold (+5.4 ps at FF), LVS, DRC on the judged rules,
routing, the grid, static drop (0.495%), port skew (38.6 ps) and clock skew by sign-off's figure (89.9 ps) pass.
Mutants: 93.3% over all, 85% in control logic. 32,455 placed cells.

**Top.** The tree is that of the second run: the matching printed the same lines (band and gate delays of 3
buffers each, the partitions' internal latency 238.0 and 166.7 ps at SS and FF, verdict registers at 470.7 ps).
The global route left no overflow (setup -20.7 ps at SS, hold +5.4 ps at FF on its estimates). The layout is not
the second run's from there on: the detailed route ended with 62 markers in 1,539 s where the second run's had 21;
the cause was not looked into. The ECO stage routed the 662 nets at and beside them again, which left 36, and
retried once on a pin without an access point; its repair round resized 87 cells, inserted 46 hold buffers and
routed 118 nets again, which ended with none::

  router markers: 62 before, 36 after routing 662 nets again
  pin verdict_seq_q\[121\]$_DFF_P_/SI has no access point: its net _329_ is routed again too, attempt 2
  nets routed again: 118

The top's misses:

* setup -72.5 ps at SS on 10 endpoints: the crossbar class inputs of partitions 0 to 3 (``xbar_class[3]`` to
  ``g_partition[1].u_partition/xbar_class[1]``, -63.6 to -72.5 ps), behind the HB4xp67 cells that the ECO stage's
  shift-mode hold repair put on them, and ``verdict_fail_q[29]`` (-17.7 ps). ``runs/timing_agreement_1.rst`` traces
  both and the flow changes that followed;
* hold -13.3 ps in shift mode at SS (-11.6 ps at TT, -9.0 ps at FF) on ``scan_in[2]`` to
  ``u_reg_port/hold_wdata[28]``, a register behind the register port's clock gate that the flow did not time in
  shift mode; functional hold passes at every corner (+1.9 ps at FF);
* static drop on VSS 2.526% at partition 7 against the top's 2.4% share;
* 230 markers of M4.S.2 on the sampled windows, inside the partitions at the SRAMs' pin edge;
* levels: the partition's own run is not a pass.

Electrical checks, clock-pin slew, port-register skew (19.2 ps), LVS, routing, the grid and the record pass.
36,168 placed cells, 320,564 um of wire.

**Through both levels and the project's checks.** Flat setup misses by 108.2 ps at SS on 160 endpoints, the
crossbar class inputs into partitions 0 to 3 behind the same HB4xp67 cells (``xbar_class[3]`` into
``g_partition[1].u_partition/u_input_port/reserved[1][2]``). The verdict bus into partition 7 misses by 17.4 ps
(``verdict_seq_q[165]``, launched at 531.9 ps against partition 7's capture at 466.1 ps). Flat hold misses by
5.6 ps at FF (267 endpoints, the south edge's link inputs and crossbar data into the partitions), and in shift mode
by 13.3 ps at SS (1) and 9.0 ps at FF (268). The clock through both levels reaches 596.2 ps of insertion and
110.7 ps of skew at SS (the partitions' registers at 485.5 to 596.2 ps, the top's at 503.7 to 559.0 ps), and
437.0 ps and 85.2 ps at FF. The bench on both routed netlists passed every run from all four starts (1000 beats per
1000 cycles, first beat in 7 cycles, no marker error), the 128x64 check passed on six netlists and the platform
copy, both scan shift simulations and the reset simulation passed, SLVT is 22.93% of 295,808 cells, and the
hand-off's manifest names 2f7f018 with no tracked file changed.

======================================= ===================== ===================== ===================== ==========
figure                                  top routing 7         second run, 7bb1b9b   release 1.0, 2f7f018  limit
======================================= ===================== ===================== ===================== ==========
top setup at SS                         +30.5 ps              -67.3 ps (8)          -72.5 ps (10)         0
top hold at FF, functional mode         passes                +2.1 ps               +1.9 ps               0
top hold in shift mode                  -7.8 ps               -12.4 ps (1)          -13.3 ps (1)          0
top clock-pin slew at TT                61.1 ps               47.8 ps               passes                60 ps
top port-register skew at SS            passes                18.4 ps               19.2 ps               45.5 ps
static drop, VSS                        2.526%                2.526%                2.526%                2.4%
router markers after the ECO stage      0                     0                     0                     0
DRC markers, judged rules               200                   230                   230                   0
wire length                             285,490 um            320,672 um            320,564 um
top placed cells                        36,126                36,156                36,168
clock insertion at SS                   562.9 ps              596.2 ps              596.2 ps              600 ps
clock skew at SS                        116.3 ps              110.8 ps              110.7 ps              100 ps
clock insertion and skew at FF          409.0, 89.2 ps        437.1, 85.6 ps        437.0, 85.2 ps        600, 100
flat setup, func SS                     +7.3 ps               -103.2 ps (161)       -108.2 ps (160)       0
flat setup, verdict bus                 +7.3 ps               -29.2 ps              -17.4 ps              0
flat hold, func FF                      -8.2 ps (135)         -5.8 ps (283)         -5.6 ps (267)         0
flat hold, shift SS and FF              -7.8 (1), -8.2 (136)  -12.4 (1), -8.5 (284) -13.3 (1), -9.0 (268) 0
SLVT share of the block                 22.94%                22.93%                22.93%                35%
top's view against flat timing,         47 of 54, up to       47 of 54, up to       47 of 54, up to       5 ps
figures over 5 ps optimistic            41.9 ps               42.2 ps               42.0 ps
======================================= ===================== ===================== ===================== ==========

The second run's flat setup miss was first given as the verdict bus; its worst path is the crossbar class input
``xbar_class[7]`` into partition 3 through the HB4xp67 cell, and the verdict bus's worst in that run was -29.2 ps.
The hops of the verdict bus are partition routing 9's (``runs/partition_hop_1.rst``).

Earlier runs
------------

**First run, commit 417837f.**

The partition was built from synthesis to its views in 4,231 s. Its router went through the same marker counts in
every iteration as partition routing 9 (17,856, 5,239, and so on to 0) and its sign-off run gave the same figures,
so the partition of this release is partition routing 9 built again. The partition's sign-off run gave
``SIGNOFF OPEN`` and its run with the release bars ``SIGNOFF FAIL``.

The top's global-route stage stopped in its first setup repair::

  [ERROR ODB-0372] Attempt to disconnect iterm _894_/B of dont_touch net net732
  Error: global_route.tcl, 116 ODB-0372

The verdict inputs' delay chains are held from the repairs, and so was the net from a chain's last cell to its
loads. The setup repair swaps the inputs of a gate on that net, which the database refuses on a held net. Top
routing 7 had not met it, with its tree on partition routing 7's views. Commit 7bb1b9b leaves that last net free and
holds the chain's cells and the nets between them. The global-route stage with the change, run by hand on the
first run's tree database, passed its setup repair. The first run was then stopped.

**Second run, commit 7bb1b9b.**

``make`` found the partition's stages up to date, since no input of theirs changed between the two commits, and
rebuilt the top from its placement. Every step ran to its end::

  platform                       PASS       0s
  partition layout               PASS       0s  (built in the first run)
  top layout                     PASS    5347s
  partition sign-off             PASS    1045s  SIGNOFF OPEN egress_partition
  partition release bars         FAIL    1098s  SIGNOFF FAIL egress_partition
  partition floorplan            PASS       6s
  partition scan shift           PASS     138s
  top sign-off                   FAIL    3855s  SIGNOFF FAIL egress_repacker
  top release bars               FAIL    3812s  SIGNOFF FAIL egress_repacker
  top floorplan                  FAIL       3s  189 logic cells outside the band
  top scan shift                 PASS     260s
  reset simulation               PASS      38s
  bench on routed netlists       PASS     412s
  hand-off views                 PASS     620s
  no 128x64 in any netlist       PASS      21s
  view against flat timing       FAIL     371s  47 figures more than 5 ps optimistic
  flat timing                    FAIL     625s
  clock through both levels      FAIL     589s  skew 110.8 ps at SS
  SLVT share                     PASS       2s
  7 of 19 steps failed

The second run took 2 h 54 min (22:36 to 01:30), the first one 1 h 48 min up to its stop.

**Second run, partition.** ``signoff run`` on the partition::

  SIGNOFF OPEN egress_partition (not signed off): 27 passed; open: slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults

With the release bars the same two checks fail::

  SIGNOFF FAIL egress_partition (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults

The misses are those of partition routing 9: setup -16.9 ps at SS on 9 endpoints (``verdict_in_seq[218]`` to
``u_tracker/verdict_seq[1][58]``), -8.8 ps on 3 feedthrough hops, -3.8 ps on one in shift mode, and slew 328.3 ps
against 320 ps on 10 tracker pins. Hold (+5.4 ps at FF), LVS, DRC on the judged rules, routing, the grid, static
drop (0.495%), port skew (38.6 ps) and clock skew by sign-off's figure (89.9 ps) pass. Mutants: 93.3% over all, 85%
in control logic. 32,455 placed cells.

**Second run, top.** The tree was matched to partition routing 9's internal latency, read from its views::

  before matching: band registers 450.3 311.8 ps, gated 457.2 311.8 ps, partition registers 484.9 339.2 ps at SS and FF
  gate delay: 3 buffers, gated registers at 497.5 337.5 ps at SS and FF
  band delay: 3 buffers, band registers at 490.9 339.1 ps at SS and FF, internal latency of the partitions 238.0 166.7 ps

The global route left no overflow (setup -23.7 ps at SS and hold +5.4 ps at FF on its estimates). The detailed
route ended with 21 markers in 1,729 s (top routing 7: none). The ECO stage routed the 709 nets at and beside them
again, which left 82 markers, and its repair round resized 86 cells, inserted 34 hold buffers and routed 94 nets
again, which ended with none::

  router markers: 21 before, 82 after routing 709 nets again
  cells locked during legalization: 36101
  nets routed again: 94

``signoff run`` on the top, with the partition's run beside it::

  SIGNOFF FAIL egress_repacker (not signed off): 24 passed; failed: clocks, record; open: ir, drc, slack, levels;
  not applicable: frozen, antenna, rebuilt, faults

With the release bars::

  SIGNOFF FAIL egress_repacker (not signed off): 24 passed; failed: ir, drc, slack, clocks, levels, record; not
  applicable: frozen, antenna, rebuilt, faults

``clocks`` fails only because its pending row no longer matches a miss: clock-pin slew now passes (47.8 ps at TT
against 60 ps). ``record`` fails because setup and wire length moved from top routing 7's figures. The misses:

* setup -67.3 ps at SS on 8 endpoints, the crossbar's class inputs of partitions 0 to 3 (``xbar_class[7]`` to
  ``g_partition[3].u_partition/xbar_class[1]``) and ``verdict_fail_q[29]`` (-22.8 ps). The ECO stage's hold repair
  put an HB4xp67 on each class input (``hold9525`` to ``hold9528``, 122 ps at SS; its shift-mode pass, as
  ``runs/timing_agreement_1.rst`` found later)::

    2.0270  0.0561  0.1227  1.0682 v hold9526/Y (HB4xp67_ASAP7_75t_R)

  The routed database had read setup -10.6 ps before the repair. Its hold repair was meant to keep setup, and did
  not here;
* hold -12.4 ps in shift mode at SS (-8.5 ps at FF) on ``scan_in[2]`` to ``u_reg_port/hold_wdata[28]``;
* static drop on VSS 2.526% at partition 7 against the top's 2.4% share;
* 230 markers of M4.S.2 on the sampled windows, inside the partitions at the SRAMs' pin edge (200 in top routing 7);
* levels: the partition's own run is not a pass.

Pictures
--------

The routed GDS of the release run's top, M1 to M7 (``runs/release_1_0.png``, ``scripts/gds_png.py``):

.. image:: release_1_0.png

The clock trees drawn over the placement (``scripts/dump_placement.tcl`` with ``DUMP_CLOCK=1`` and
``scripts/layout_png.py``): each line runs from a clock driver to one of its sinks, black to buffers, gates and
pins, grey to registers and macros. The partition, and the top with the partition's tree inside each instance:

.. image:: release_1_0_partition_clock.png

.. image:: release_1_0_top_clock.png

Not run or not met
------------------

* The release bars fail at both levels, so release 1.0 is not signed off.
* The top's clock pictures are drawn from the second run's databases. Its tree is the same in the release run;
  its routing is not.
* The flow changes of ``runs/timing_agreement_1.rst`` came after the release commit and are not in its layouts.
