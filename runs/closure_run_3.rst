Closure run 3
=============

A full build of both levels from an empty build folder in a clean checkout, in two invocations in the same folder:
``make platform`` and ``make partition-gds abstract NUM_CORES=8`` (the targets of the first two phases of
``make signoff``) at commit 152c7c7 from 18:03 to 19:34, then ``SIGNOFF_RELEASE=1 make signoff`` at 1ce05e5 from
19:36 to 21:51, whose platform and partition phases found their results built. The two commits differ in the top's
placement script and in ``signoff/pending`` alone (``git diff --stat 152c7c7 1ce05e5``), so no partition input
changed between the two. Layouts on 8 threads, the sign-off runs on 4. The design is **not signed off**: the
partition is OPEN on one hop's setup (-0.7 ps), and the top FAILS on two pending rows that the run found had nothing
under them (static drop and clocks, both passing now; rows removed in eab4f22), on its record of figures (now
written), and is OPEN on drc (the 200 M4.S.2 markers) and on the partition inside it.

The change that let the top through
-----------------------------------

Closure run 2's four top layouts stopped in their global route at the band's west end. With the partition's views
carrying the derates on their input arcs (0be0ad2), the timing-driven global placement put 497 other cells in the
verdict region's place (332 on the same views written without the additions). The placer's timing-driven passes also
keep the changes of their own repair_design runs by default. Two trials at global route on closure run 2's databases
(3 threads each, its derated partition views, the scripts at 152c7c7):

============================================ ============ ===================================================
global placement                             other cells  global route
                                             in the place
============================================ ============ ===================================================
timing-driven, repairs kept (closure run 2)  497          383 gcells over capacity after 50 rounds
timing-driven, repairs not kept              338          cleared in one extra round, 341,073 um, setup -31.1 ps
no timing-driven passes                      336          cleared in one extra round, 340,834 um, setup -29.9 ps
============================================ ============ ===================================================

The second is kept (1ce05e5): the passes still weight the nets, and the repair after global placement buffers the
placed netlist as before. The kept trial, routed on 6 threads and read by ``signoff run --only slack,routing`` on
closure run 2's partition, passed both (36 of 36 slack items). The worst setup at global route in both trials is a
crossbar input through its port buffer into a partition pin (``xbar_class[9]`` into partition 4), which placement does
not move. The placer's own report of worst slack in its timing-driven passes reads -4 ns in every run (the session's
report after global placement reads -0.9 ps); not looked into.

The partition
-------------

Place 112 s, clock tree 95 s, global route 359 s, detailed route 3,145 s, ECO round 1,541 s (two split cells taken
out, no marker left). After the ECO round the flow reads setup -0.7 ps at SS and 275,055 um of wire, as closure run 2
did. Sign-off::

  OPEN  slack        35 of 36 items passed
          fail output_setup/func/SS: -0.000725 ns (at least 0), verdict_in_seq[194] to verdict_out_seq[194]
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN egress_partition (not signed off): 27 passed; open: slack

Hold +4.7 ps at FF, clock skew 90.5 ps by sign-off's figure, port-register skew 36.7 ps, clock-pin slew 51.9 ps (sign-off's figures),
static drop 0.49%, 32,436 cells (22.07% SLVT). The drc marker of closure run 2 (a bend at a shortened SRAM bar) is
gone with the bars' revert (46a47a1). The release bars fail on the same hop.

The top
-------

Place 190 s, clock tree 246 s, global route 345 s (one extra round, no overflow, 340,710 um), detailed route 1,181 s
(no marker), the ECO round (one hold buffer, no marker left): 3,253 s to GDS and views. After the ECO round the flow
reads setup +0.9 ps at SS and hold +2.9 ps at FF. Sign-off::

  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row egress_repacker:ir: remove the row
  FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row egress_repacker:clocks: remove the row
  OPEN  drc          3 of 4 items passed
          fail rule/M4.S.2: 200 of 'Min. horizontal spacing between M4 : 40nm' (281 of 1,404 windows)
  OPEN  levels       0 of 1 items passed
          fail egress_partition: build/signoff/egress_partition/report.json says OPEN
  FAIL  record       15 of 18 items passed
          fail cell_area_um2: 4816.2, recorded as 4613.8 (within 92.3)
          fail setup_slack_ns: 0.000226, recorded as 0.029644 (within 0.0182)
          fail wire_length_um: 2.8568e+05, recorded as 2.763e+05 (within 5.53e+03)
  SIGNOFF FAIL egress_repacker (not signed off): 24 passed; failed: ir, clocks, record; open: drc, levels

* Setup +0.2 ps at SS (``xbar_class[14]`` into partition 7's ``xbar_class[0]``), hold +2.9 ps at FF, both modes at
  every corner; closure run 1 read +29.6 ps on partition views without the derate additions, which cost the crossbar
  inputs' setup up to 16 ps.
* Static drop VSS 1.81%, VDD 1.85% with the M8/M9 mesh (381e53f), against the top's 2.4% share (closure run 1:
  2.526%). Clock skew 61.8 ps by sign-off's figure, port-register skew 21.3 ps, clock-pin slew 46.7 ps (sign-off's figures; closure run
  1: 68.8 ps at TT on one band leaf of 20 sinks; the leaves are 10 sinks since 93637d9).
* ``signoff run --only ir,clocks`` on the same build at eab4f22, with the two rows removed: both PASS. The record of
  figures (``runs/signoff.csv``) was then written from this run by ``--record`` with ``--only slack,routing`` at both
  levels and ``--only size,design,placement`` at the top.
* ``signoff run`` on the top in full at 51e1da4 (rows removed, record written), on the same build in a folder of its
  own, 8 threads::

    OPEN  drc          3 of 4 items passed      (the same 200 M4.S.2)
    OPEN  levels       0 of 1 items passed      (the partition's run is OPEN)
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN egress_repacker (not signed off): 27 passed; open: drc, levels

* 37,149 cells of the top's own (31.50% SLVT), 285,684 um of wire, 979 mW. The global-route stage added 89 hold
  buffers, the tree stage 548; the verdict inputs carry 768 delay cells.

The routed top with its eight partitions, M1 to M7, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: closure_run_3.png

Through both levels
-------------------

* ``make clock-report-hierarchy``: func SS insertion 539.8 ps, skew 105.1 ps against 100 ps (closure run 1: 567.6 ps,
  123.8 ps). The eight partitions' registers lie within 8 ps of each other (earliest 434.7 to 442.7 ps, latest 531.9 to
  539.8 ps): the trunk's M4/M5 spacing (9decc91) holds in a full layout. The top's registers lie at 470.0 to 538.1 ps.
  What is left is each partition's own spread, about 97 ps. FF passes (389.8 ps, 79.8 ps); shift mode reads the same.
* ``make flat-timing``: func SS setup +1.2 ps, hold +14.7 ps (closure run 1: setup -103.2 ps); shift SS passes. At FF
  hold misses by 10.3 ps on 212 endpoints in func mode (213 in shift). The worst are the top's verdict registers from
  their input ports (``verdict_fail_q[4]`` -10.3 ps, ``verdict_seq_q[301]`` -10.3 ps), which the top's own run passes;
  of the paths into the partitions, crossbar data into partitions 2 and 3 miss by up to 1.8 ps
  (``xbar_data[767]`` into ``u_input_port/stage_wdata[255]``; 9 of the 10 worst listed). The report lists the worst
  paths only, so how the 212 endpoints divide between the two was not read. Partition-to-top paths pass (+26.0 ps).
  On ``verdict_fail[4]`` flat timing's input arrives with its reference register's clock at 299.0 ps at FF, and the
  verdict register's clock is at 373.5 ps: the reference register that the SDC's mean arrival picks over both levels'
  38,030 sinks is not the one that the top's own run picks from the top's netlist with the partition's views
  (``u_release_sum/g_column[6].u_column/data_sum[71]``, whose arrival in that run was not read).
* ``make handoff-abstract-check``: 18 figures of the top's view more than 5 ps more optimistic than flat timing, all on
  outputs, up to 20.7 ps (egress output of partition 0, hold at SS; 16 figures in closure run 1's trial).

The steps of the second invocation::

  platform                       PASS       0s
  partition layout               PASS       0s  (5,459 s in the first invocation, at 152c7c7)
  top layout                     PASS    3253s
  partition sign-off             PASS     977s  SIGNOFF OPEN egress_partition (slack)
  partition release bars         FAIL     910s
  partition floorplan            PASS       5s
  partition scan shift           PASS     107s
  top sign-off                   FAIL    3700s  SIGNOFF FAIL egress_repacker (ir, clocks, record; drc, levels open)
  top floorplan                  FAIL       3s  243 logic cells outside the band
  top scan shift                 PASS     222s
  reset simulation               PASS      35s
  bench on routed netlists       PASS     380s
  top release bars               FAIL    3663s
  hand-off views                 PASS     569s
  no 128x64 in any netlist       PASS      21s
  view against flat timing       FAIL     350s  18 figures more than 5 ps optimistic
  flat timing                    FAIL     585s  hold -10.3 ps at FF
  clock through both levels      FAIL     561s  skew 105.1 ps at SS
  SLVT share                     PASS       2s  23.25% of 296,637 cells
  7 of 19 steps failed

The hand-off of this run names commit 1ce05e5; release 1.0 (2f7f018) stays the hand-off of record.
