Closure run 8
=============

The first run of the RTL with the tracker's drop flags and the register port's synchronized core reset, and of the
plan's shift budgets, to reach both levels. ``SIGNOFF_RELEASE=1 make signoff`` ran at eed5507 from 03:34 in a clean
checkout, layouts on 8 threads. Its build folder started with the partition's stages up to the detailed route from
closure run 7's spread-pin trial (below), so the run began at the partition's ECO stage. The top was built from an
empty folder, with the partitions' ``scan_en`` pins on a trunk of their own (3ca78ca).

What the run started from
-------------------------

* Synthesized netlists: closure run 6's (ff44f48), copied. The RTL, the synthesis scripts and the functional SDCs
  are the same at eed5507; the netlists differ only in the source paths of their attributes.
* Partition floorplan to detailed route: closure run 7's spread-pin trial (scripts of 6f4e8d0, which are eed5507's
  for those stages), copied with their databases. Its detailed route ran on 6 threads (17 passes, 5,807 s, no
  marker); the other stages repeat exactly across thread counts. The checkout's files were dated before the copied
  databases, so that make took them as built; ``flow/partition/session.tcl`` changed at eed5507 only in the ECO
  stage's ``::eco_repair``, which no earlier stage reads.
* The ECO stage's repair round was first run on that database at 3ca78ca (hold repair with the partition's own
  edits): one split cell out (``verdict_hold_90``) and one hold buffer in, 135 nets to route again. The detailed route
  of those nets on the full global route that gives them guides left 7,873, 1,450 and 1,035 markers after its first
  three passes (9, 8 and 4 minutes on 8 threads), and was stopped. eed5507 leaves the round out on the partition; the
  run's ECO stage kept the routed database with its misses (setup -20.8 ps, hold -6.5 ps on the stage's own
  extraction).

Partition
---------

The partition's sign-off (``make signoff-partition``, 4 threads) on the final database::

  OPEN  slack        fail setup/func/SS: -0.019587 ns, verdict_in_seq[152] to u_tracker/verdict_seq[0][152]$_DFF_P_/D; 2 of 9728 endpoints
                     fail output_setup/func/SS: -0.004967 ns, verdict_in_seq[152] to verdict_out_seq[152]; 2 of 669 endpoints
                     fail hold/func/FF: -0.006036 ns, verdict_in_seq[3] to u_tracker/verdict_seq[0][3]$_DFF_P_/D; 40 of 9728 endpoints
                     (the shift mode the same on the hop and on hold)
  OPEN  clocks       fail port_skew/func/SS/clk_core: 0.091926 ns (at most 0.04545), u_flit_assembler/marker_shift[3]$_SDFF_PP0_/CLK
                     at 0.3441, mean 0.2522; 7 of 1740 port registers over (TT 69.6 ps, FF 56.9 ps)
                     fail slew/func/TT: 98.944 ps (at most 60), u_tracker/verdict_seq[0][2]$_DFF_P_/CLK; 14 of 4370 pins over
  FAIL  routing      fail pending/*: nothing fails under the pending row egress_partition:routing: remove the row
  FAIL  electrical   fail pending/*: nothing fails under the pending row egress_partition:electrical: remove the row
  FAIL  record       exceptions 1 (2 recorded), setup_slack_ns -0.019587 (-0.000725), timed_endpoints 25234 (20698),
                     wire_length_um 2.8218e+05 (2.7506e+05)
  SIGNOFF FAIL egress_partition (not signed off): 23 passed; failed: routing, electrical, record; open: slack, clocks

Every other check passes: equivalence, LVS, drc on the judged rules, the grid and static drop, crossings, the
bench, gatesim, coverage and mutants (2 of 2 items), the constraints (sdc, constrained, exceptions) and the macros.
The figures are those of closure run 7's trial sign-off on the same routed database: the ECO stage kept it and the
finish stage only draws back the SRAM pin ends. Routing and the electrical checks pass, so their pending rows went;
the four figures that the record check compares moved with this layout and were recorded again afterwards
(``signoff run --only slack,exceptions,routing --record``).

What is left is the clock tree's spread:

* Seven port registers (``u_flit_assembler/marker_shift[3]`` the worst, 92 ps after the mean) hang on leaves that
  the long-wire repair split off below other leaves. The leaf balance measured every leaf in a round and buffered
  each early one, a split leaf together with the leaf above it, so that it took both delays:
  ``marker_shift[3]`` has eight balance buffers on its way, five of its upper leaf's, two of a middle one's and one
  of its own, and arrives at 371.1 ps at the tree stage against a median of 266.6 ps. 98123b4 buffers only leaves
  with no early leaf above them in a round (trial below); it is not in this run.
* Fourteen first-stage verdict registers and input port registers of one leaf (``clkbuf_leaf_13_clk_core_regs``,
  30 registers over x 8 to 21 um, y 193 to 225 um) read 98.9 ps of clock-pin slew at TT. Their leaf's net holds
  17.1 fF of wire at the global route, mostly on M2 and M3, against 5.6 fF on another leaf of 30 registers; the
  40 hold misses at FF are on the same registers' data pins.

Leaf balance by levels (trial)
------------------------------

A copy of the run's placed partition, with 98123b4's tree stage, on 4 threads to the global route:

===================================== ========================= ==========================
figure                                this run (closure run 7's  leaf balance by levels
                                      trial, same stages)        (98123b4)
===================================== ========================= ==========================
balance buffers                       69                        64
latest register at the tree stage     371.1 ps                  338.2 ps
latest register at the global route   379.3 ps                  353.2 ps
registers > 45 ps after the mean      15                        8
setup at SS (global route)            -15.9 ps                  -10.0 ps (hop)
hold at FF (global route)             -5.2 ps                   -5.3 ps
overflow                              0                         0
===================================== ========================= ==========================

Registers on the leaves that the long-wire repair split off are still late, by the repair's buffers alone
(``u_replay_buffer/replay_seq[9]`` 353.2 ps behind three of them). The trial's detailed route was started beside the
run's top sign-off and was stopped by the kernel's out-of-memory killer in its second pass; it was not run again.

Top
---

The top's partitions' ``scan_en`` pins are driven from the port by a trunk of eight BUFx12f (3ca78ca), one above each
partition's pin, instead of from the band's repair chain. On the placed top with ideal clocks (trial on the same
partition): partition 7's pin at 4,429 ps, +2,361 ps of setup in shift mode (+1.8 ps before).

=============== ========= ===========================================================================================
stage           time      figures
=============== ========= ===========================================================================================
placement       397 s     repair_design: 313 buffers on 112 nets (110 slew, 4 capacitance, 102 long-wire)
tree            1,150 s   610 hold buffers; the verdict registers 23.1 ps ahead of the band's mean at SS
global route    691 s     no overflow; functional setup -10.1 ps at SS, hold +5.0 ps at FF; shift setup +2,161.0 ps
detailed route  1,865 s   7,400 markers after the first pass, 0 after the sixth
ECO stage       1,358 s   setup +27.4 ps, hold -3.3 ps on the extracted wires; 1 hold buffer, 5 nets routed again;
                          after it setup +27.6 ps, hold -3.2 ps at FF (the stage's own extraction), both modes
=============== ========= ===========================================================================================

The trunk's nets carried their buffers' names (``scan_en_trunk_N``), so the netlist that the finish stage wrote held
a cell and a net of one name, and Verilator stopped on it in the top's scan shift simulation and in the bench on
both routed netlists. The run was stopped at 05:29, at the start of the top's sign-off. 76429c7 names the nets
``scan_en_trunk_net_N``; ``scripts/eco/rename_scan_trunk_nets.tcl`` (9d5e94b) gave the run's final top database the
same names and wrote its DEF and netlist again, which then differ from the finish stage's only in those eight names.
The rest of the run continued from there with the steps of ``scripts/signoff.sh`` (the top's GDS and views again,
then its sign-off and the later phases). The top's scan shift simulation reads the scanned database, so it ran on a
copy of that database renamed by the same script (``make top-scan-sim TOP_SCAN_OUTPUT=...``).

Top sign-off
------------

``make signoff-top`` (4 threads) on the renamed final database::

  FAIL  slack        fail hold/func/FF: -0.003176 ns, u_cfg_band/return_data[7][3]$_DFF_P_/QN to
                     u_release_sum/g_column[7].u_column/data_q[27]$_DFF_P_/SI; 10 of 12112 endpoints miss, by 0.0117 ns in all
                     fail hold/shift/FF: the same
  OPEN  drc          fail rule/M4.S.2: 2 at (444.65, 88.33) in egress_repacker; 281 of the die's 1404 windows
  OPEN  levels       fail egress_partition: build/signoff/egress_partition/report.json says FAIL
  FAIL  record       excepted_endpoints 444 (448 recorded), exceptions 21 (20), setup_slack_ns 0.027579 (0.000226),
                     timed_endpoints 34007 (30887)
  SIGNOFF FAIL egress_repacker (not signed off): 25 passed; failed: slack, record; open: drc, levels

Setup passes in both modes at every corner (+27.6 ps at SS, ``verdict_seq[12]`` into its pin register), and so do
the clocks (port-register skew 19.9 ps at SS, clock-pin slew 45.1 ps at TT), the electrical checks, routing, LVS,
crossings, static drop (VDD 1.86%, VSS 1.82%), equivalence, the bench, gatesim, coverage and mutants. In shift mode
the worst setup from ``scan_en`` is +2,094.5 ps, at a scan enable of the band's own tree (the release sums'
column 7); the partitions' pins on the trunk have more.

The ten hold misses are a scan input of column 7 of the release sums, whose capture clock comes 57 ps after the launch
through the band's gated branch while its data goes straight from the QN pin of the configuration band's register,
and partition inputs of the crossbar class and the link credits (``xbar_class[10]`` into partition 5 -2.3 ps,
``link_credit_data[49]`` into partition 4 -1.5 ps). The ECO stage's hold repair had found two endpoints on its own
extraction, put in one buffer and read +2.6 ps on its estimates; its pass over the partition inputs found none short.
drc reads the same kind of pair as closure runs 4 and 5 (a via pad beside an SRAM's pin edge), now inside partition
6. levels reads the partition's own report, which says FAIL on the two pending rows it no longer needed and on its
record. The record's figures moved with the new layout; they were recorded again after the run (``signoff run --only
slack,constrained,exceptions --record`` at the top, ``--only slack,exceptions,routing`` and ``--only constrained``
at the partition).

The release runs of both levels read the same, with nothing allowed open.

Through both levels
-------------------

``make flat-timing`` on both levels' netlists and sign-off's parasitics, propagated clocks:

=========== ====================================================== ===================================================
mode corner setup                                                  hold
=========== ====================================================== ===================================================
func SS     -0.98 ps, 8 endpoints (``u_tracker/next_failed[0]``    +9.25 ps
            of each partition)
func FF     +200.18 ps                                             -3.18 ps, 3 endpoints (the scan input of column 7;
                                                                   partition 5's ``u_input_port/reserved[1][0]``
                                                                   -0.80 ps)
shift SS    +633.53 ps                                             +9.25 ps
shift FF    +749.90 ps                                             -3.18 ps, 3 endpoints
=========== ====================================================== ===================================================

The shift sessions' SCAN ENABLE section: the worst setup from ``scan_en`` is +2,082.4 ps at SS (arrival 8,257.2 ps,
required 10,339.5 ps) at ``u_release_sum/g_column[7].u_column/match_q[2][20]``, 3.74 ns after the pin at its
4.0 ns input delay; into the partitions, the worst is +2,230.7 ps at partition 7's ``u_flit_assembler/egress_data``
scan enables.

``make clock-report-hierarchy``: skew 192.9 ps and insertion 616.1 ps at SS (limits 100 and 600 ps), 128.9 and
425.1 ps at FF, both modes alike. The top's sinks span 475.9 to 533.9 ps; the partitions' 423.2 to 616.1 ps, each with its
SRAM clock pins earliest and the late port registers above latest (``g_partition[4].u_partition/u_flit_assembler/
marker_shift[3]`` 616.1 ps). Closure run 5, on the RTL before the repairs, read 117.6 and 549.4 ps.

Hand-off and checks
-------------------

``make handoff`` wrote both levels' views, SDCs, pin orders and manifest (label "make signoff at commit eed5507") in
the run's build folder; every standalone SDC check passes. It is not a release. ``make handoff-abstract-check``
fails on 26 figures more than 5 ps more optimistic than flat timing (18 outputs, up to 19.9 ps on partition 0's
egress output hold at SS, and 8 input hold figures up to 9.7 ps), against 25 in closure run 5.

=============================== ====== ===========================================================================
step                            result notes
=============================== ====== ===========================================================================
platform                        PASS
partition layout                PASS   349 s: the ECO stage (no repair round), finish, GDS and views
partition sign-off              FAIL   above
partition release bars          FAIL   as the sign-off, with nothing open
partition floorplan             PASS
partition scan shift            PASS
top layout                      PASS   5,968 s, and 199 s for the GDS and views again after the rename
top sign-off                    FAIL   above
top floorplan                   FAIL   232 logic cells outside the band, the first ``_886_`` (248 in closure run 5)
top scan shift                  FAIL   Verilator stopped on the trunk's names in the scanned database's netlist;
                                       on a renamed copy of that database (``make top-scan-sim
                                       TOP_SCAN_OUTPUT=...``) the three chains pass (19,030, 19,030 and 86 flops)
reset simulation                PASS
bench on routed netlists        PASS   after the rename (it had failed in its compiler before); 48 runs, latency 7,
                                       markers 0, workload 1000
top release bars                FAIL   as the sign-off, with nothing open
hand-off views                  PASS
no 128x64 in any netlist        PASS
reset qualifiers                PASS
view against flat timing        FAIL   26 figures
flat timing                     FAIL   above
clock through both levels       FAIL   above
SLVT share                      PASS   partition 20.98%, top 31.43%, block 22.29% of 298,008 cells
=============================== ====== ===========================================================================

9 of the 20 steps fail. Cells: 32,601 a partition and 37,200 in the top, without fill, decap and taps.

Layout
------

The routed top with its eight partitions, M1 to M7, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: closure_run_8.png

What was not run
----------------

* The partition's stages up to the detailed route were not run again: they are closure run 7's trial's, from the
  same scripts.
* The leaf balance of 98123b4 was judged at the global route only; its detailed route was killed in its second pass
  for memory while the run's top sign-off ran, and the flow change is not in this run's layout.
* The top's sign-off and the later steps were not run again once the record's figures had been recorded; the record
  and levels items above are from the run.
