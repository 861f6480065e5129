Closure run 9
=============

The first run of the current flow at both levels from an empty build folder: ``make signoff`` at e932d8c (the flow of
aced619; e932d8c changed only the README and the pending list), started at 22:27 in the checkout, synthesis
included, layouts on 8 threads and the other steps on 4 (``scripts/signoff.sh``). The release bars
(``SIGNOFF_RELEASE=1``) were not run. Neither level signs off; the hand-off views were written in the run's build
folder and are not a release.

Partition
---------

The partition's stages repeat exactly at a fixed thread count, and this partition is partition clock tree 3's (its
run record): the same cell count (32,610), markers (0 after 17 passes) and sign-off figures; its wire length is
282,939.7 um. Stage times on 8 threads, with trials running beside it: placement 167 s, tree 136 s, global route 947 s,
detailed route 3,480 s, ECO stage 78 s (no repair round), finish 19 s; the layout step with synthesis, GDS and views
5,094 s.

``make signoff-partition`` (4 threads, 1,245 s)::

  FAIL  electrical   fail slew/func/SS: 5 pins over; worst u_tracker/_10548_/A1 0.3291 ns (at most 0.32) (shift the same)
  OPEN  slack        fail setup/func/SS: -0.009688 ns, verdict_in_fail[18] to u_tracker/verdict_fail[18]$_DFF_P_/D; 4 of 9728
                     fail output_setup/func/SS: -0.00601 ns, verdict_in_seq[214] to verdict_out_seq[214]; 2 of 669
                     fail hold/func/FF: -0.002672 ns, verdict_in_seq[3] to u_tracker/verdict_seq[0][3]$_DFF_P_/D; 7 of 9728
                     (shift the same on the hop and on hold)
  OPEN  clocks       fail port_skew/func/SS/clk_core: 0.06479 ns (at most 0.04545), u_replay_buffer/replay_seq[8] at 0.3178,
                     mean 0.253; 3 of 1740 port registers over; TT 0.050655 ns, 2 over; FF passes
                     fail slew/func/TT: 101.67 ps (at most 60), u_tracker/verdict_seq[0][2]$_DFF_P_/CLK; 17 of 4370 pins
  SIGNOFF FAIL egress_partition (not signed off): 26 passed; failed: electrical; open: slack, clocks

The data slew miss had no pending row when the run started; the row ``egress_partition:electrical`` was added after
it. The five pins are the loads of ``u_tracker/_00748_``, which the QN pin of the SDFHx1
``u_tracker/verdict_seq[1][0]`` (x 5 um) drives over 16.1 fF of wire to loads near x 33 to 45 um; on the run's global
routes that net read 250.6 ps at its driver and 258.9 ps at ``_10548_/A1``.

Top
---

=============== ========= ===========================================================================================
stage           time      figures
=============== ========= ===========================================================================================
placement       409 s     repair_design: 313 buffers on 112 nets (110 slew, 102 long-wire), then 441 on 120 nets
tree            684 s     680 hold buffers; the verdict registers 20.4 ps (SS) and 7.9 ps (FF) ahead of the band's mean
global route    430 s     no overflow; functional setup -16.7 ps at SS (TNS -318.6 ps), hold +0.7 ps at FF
detailed route  1,355 s   7,563 markers after the first pass, 0 after the seventh
ECO stage       1,251 s   setup -9.0 ps and hold +2.7 ps on the stage's extraction; the repair resized 2 cells (VT),
                          7 nets routed again; 384 verdict inputs with delay cells, none short of the 5 ps hold margin
=============== ========= ===========================================================================================

The top layout step took 4,538 s, GDS and views included.

``make signoff-top`` (4 threads, 4,373 s)::

  FAIL  slack        fail pending/*: nothing fails under the pending row egress_repacker:slack: remove the row
  FAIL  clocks       fail slew/func/TT: 60.5 ps (at most 60), u_release_sum/g_column[5].u_column/data_sum[89]$_DFF_P_/CLK;
                     1 of 3190 pins over (shift the same)
  OPEN  drc          fail rule/M4.S.2: 4 at (124.97, 52.18), (124.93, 52.18), (380.71, 21.04) and (380.68, 21.04)
                     in egress_repacker; 281 of the die's 1404 windows
  OPEN  levels       fail egress_partition: build/signoff/egress_partition/report.json says FAIL
  FAIL  record       setup_slack_ns 0.003468, recorded as 0.027579 (within 0.0182)
  SIGNOFF FAIL egress_repacker (not signed off): 25 passed; failed: slack, clocks, record; open: drc, levels

Setup and hold pass at every corner in both modes: setup +3.5 ps at SS, hold +2.7 ps at FF (+13.1 ps at SS, +9.7 ps
at TT); the shift mode's setup +634.3 ps at SS. So the ``egress_repacker:slack`` row, written for closure run 8's hold
miss, no longer has a miss under it, and the slack check fails on that row alone. Port-register skew passes (36.7
ps), clock skew 60.8 ps. The clock-pin slew misses by 0.5 ps on one register of the release sums' column 5, a miss
with no pending row when the run started: its leaf ``clkbuf_leaf_138_clknet_band_root`` has 10 sinks along the band
from x 397.4 to 520.0 um, and its driver stands at x 492.6 um, 95 um from that register. The two M4.S.2 pairs lie
in partitions 1 and 5, 40.28 um from the partition's west edge at y 43.54 and 12.40 um, on the west edge of the
replay SRAMs of lanes 2 and 3 (placed at x 40.25 um), the kind of site of closure run 8's pair (an SRAM's pin edge);
these pairs were not opened in the layout. The mutants check passes (2 of 2 items) and notes two survivors: 9 (``record_class[4]`` of column 0 stuck at 0 in the
logic of column 4's match) and 17 (``answer_count[0]`` of the configuration master inverted).

Through both levels
-------------------

``make flat-timing`` on both levels' netlists and sign-off's parasitics, propagated clocks:

=========== ======================================================= ==================================
mode corner setup                                                   hold
=========== ======================================================= ==================================
func SS     -6.83 ps, 25 endpoints, TNS -71.68 ps                   +13.10 ps
func FF     +197.43 ps                                              +2.75 ps
shift SS    +634.28 ps                                              +13.10 ps
shift FF    +751.75 ps                                              +2.75 ps
=========== ======================================================= ==================================

The worst setup endpoint is ``g_partition[7].u_partition/u_tracker/verdict_fail[18]`` from the top's
``verdict_fail_q[18]`` (-6.83 ps), the partition's own setup miss; ``u_tracker/current_failed[0]`` reads -4.48 ps in
every partition, and partition 0's replay SRAM lane 0 ``wd_in[2]`` -3.32 ps. Hold passes in both modes. The shift
sessions' worst setup from ``scan_en`` is +3,436.1 ps at SS.

``make clock-report-hierarchy``: skew 151.3 ps at SS against 100 ps, insertion 572.6 ps within 600 ps (FF 103.1 and
401.6 ps), both modes alike. The top's sinks span 474.9 to 540.9 ps; the partitions' 421.3 to 572.6 ps, each with its
replay SRAM lane 0 clock pin earliest and ``u_replay_buffer/replay_seq[8]`` and ``[9]`` latest (partition 4 at 572.6
ps).

Steps
-----

=============================== ====== ===========================================================================
step                            result notes
=============================== ====== ===========================================================================
platform                        PASS
partition layout                PASS   5,094 s, synthesis to views
partition sign-off              FAIL   above
partition floorplan             PASS
partition scan shift            PASS
top layout                      PASS   4,538 s
top sign-off                    FAIL   above
top floorplan                   FAIL   231 logic cells outside the band, the first ``_889_`` (232 in closure run 8)
top scan shift                  PASS
reset simulation                PASS
bench on routed netlists        PASS   48 runs, ``early_drops`` among them; latency 7, markers 0, workload 1000
hand-off views                  PASS   label "make signoff at commit e932d8c"
no 128x64 in any netlist        PASS
reset qualifiers                PASS
view against flat timing        FAIL   25 figures more than 5 ps optimistic, up to 19.6 ps (partition 0's egress
                                       output, hold at SS), 17 of them outputs
flat timing                     FAIL   above
clock through both levels       FAIL   above
SLVT share                      PASS   partition 20.95%, top 31.32%, block 22.25% of 298,158 cells
=============================== ====== ===========================================================================

6 of the 18 steps fail (9 of 20 in closure run 8, which also ran the release bars). The run ended at 02:43. Cells:
32,610 a partition and 37,278 in the top, without fill, decap and taps. The hand-off manifest names one tracked file
changed against e932d8c, ``signoff/pending``, whose rows were edited while the run went on; no step reads it but the
sign-off command, and each level's sign-off had read the rows of its own level before they were edited.

After the run, on its databases: ``signoff run --only slack --record`` at the top (slack PASS, 36 of 36 items,
with the ``egress_repacker:slack`` row removed; setup and hold recorded again in ``runs/signoff.csv``), ``--only
electrical`` at the partition and ``--only clocks`` at the top (both OPEN under the rows added for their misses).

Against closure run 5, the layout of the RTL before the repairs: the top's setup and hold (+3.5 ps, +2.7 ps), hold
and insertion through both levels, and the view against flat timing (25 figures, up to 19.6 ps against 20.3 ps) are
met again or no worse. Partition setup into registers (-9.7 ps), partition hold (-2.7 ps), port-register skew (64.8
ps), clock-pin slew (101.7 ps), data slew (329.1 ps), setup through both levels (-6.83 ps) and the top's clock-pin
slew (60.5 ps) are not met again; the hop (-6.0 ps against -0.7 ps), skew through both levels (151.3 ps against
117.6 ps) and drc (4 markers against 2) are worse than that run's misses; the cells outside the band are fewer (231
against 248).

Trials on the partition
-----------------------

All on copies of this run's partition, on 4 threads, judged at the global route with the stage's own estimates (setup
at SS, hold at FF) and a probe of the clock pins at SS. None is in the flow.

The run's global route: setup -10.0 ps (the hop ``verdict_out_seq[214]``; ``u_tracker/verdict_fail[18]`` -2.5 ps),
hold -5.3 ps (TNS -75.1 ps), clock-pin slew 102.9 ps at SS on 17 pins over 60 ps, 8 registers more than 45 ps after
the mean (353.2 ps at most).

* The hold repair and the split verdict nets. The hold misses are first-stage verdict registers with 43 to 53 ps of
  setup slack at SS. ``repair_timing -hold`` on the run's global-route database (margin 10 ps) finds 171 endpoints
  and puts in no buffer at all; with ``-allow_setup_violations`` it puts in 171, and the one for
  ``u_tracker/verdict_seq[0][84]`` is an HB4xp67 on the port's net ahead of the feedthrough buffer (setup -64.6 ps):
  the repair places its delay ahead of the feedthrough buffer, where it would delay the hop, and not on the split
  cell's own net, so these registers are left as the tree stage's repair left them (+4.2 to +10 ps at placement
  estimates) and lose that on the global routes. Their clocks are late: ``u_tracker/verdict_seq[0][92]`` captures at
  210.7 ps at FF against 163.1 ps at the reference register, behind two long-wire repair buffers and the leaf
  ``clkbuf_leaf_13_clk_core_regs``, whose farthest register reads 102.2 ps of slew after 34.1 ps of wire.
* R, the global route with ``-resistance_aware``: setup -29.1 ps, hold -8.0 ps, clock-pin slew 107.5 ps. Worse on
  every figure.
* F, a second HB1xp67 behind each split cell whose registers are under the 10 ps hold margin at the tree stage with
  setup to spare for one more cell (63 cells), and the global route's slew repairs at a 30% margin: setup -10.5 ps
  (``u_tracker/verdict_seq[1][20]``, a register; the hop -5.4 ps; TNS -20.1 ps), hold +5.9 ps, clock-pin slew 53.9 ps
  at SS with no pin over 60 ps (leaf 13's wire 12.9 fF against 17.1 fF), 9 registers more than 45 ps after the mean.
* M, the slew margin of 30% alone (the run's tree): setup -6.5 ps, hold -7.1 ps, clock-pin slew 100.0 ps on 33 pins.
* S, the second delay cells alone (F's tree stage, the flow's 20% margin): setup -17.6 ps, hold -11.5 ps, clock-pin
  slew 110.0 ps on 22 pins.
* G, the second delay cells put in on the global routes instead (30 cells): hold -5.5 to -3.2 ps, setup -2.5 to
  -4.8 ps; the stage then stopped in its shift-mode pass (EST-0104, inconsistent parasitics state after the
  incremental route that G opened for them).

F is the only trial that meets hold and the clock-pin slew at the global route, but M and S show that neither of its
two changes does that alone: F's result comes from the two together or from the placement that changed around the
leaf, which these trials do not separate, so it is not yet a fix that can be named.

Layout
------

The routed top with its eight partitions, M1 to M7, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: closure_run_9.png

What was not run
----------------

* The release bars (``SIGNOFF_RELEASE=1``).
* No ECO was made on either routed database; the top's clock-pin slew miss was left as the run read it.
* None of the trials was routed.
