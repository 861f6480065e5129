Closure run 1
=============

``SIGNOFF_RELEASE=1 make signoff`` at commit ce95693, the first full build with the four flow changes of
``runs/timing_agreement_1.rst``, from a clean checkout with ``build/`` linked to an empty folder, run to its end. It
is **not signed off**: 8 of the 19 steps fail, and both levels fail. Three of the failures are stale rows of
``signoff/pending`` (a check that now passes under a row that says it is open) and the top's record of figures,
which the run moved. Layouts were built on 8 threads, the sign-off runs on 4 jobs each, two of them side by side.
Trials ran beside it at a lower priority (below); none of them is in this run's layouts.

The run
-------

From 07:40 to 11:00 (3 h 20 min; release 1.0 took 4 h 10 min)::

  platform                       PASS       0s
  partition layout               PASS    4137s
  top layout                     PASS    3018s
  partition sign-off             FAIL     947s  SIGNOFF FAIL egress_partition (electrical: stale row; slack open)
  partition release bars         FAIL    1003s
  partition floorplan            PASS       5s
  partition scan shift           PASS     112s
  top sign-off                   FAIL    3630s  SIGNOFF FAIL egress_repacker
  top floorplan                  FAIL       2s  217 logic cells outside the band
  top scan shift                 PASS     250s
  reset simulation               PASS      35s
  bench on routed netlists       PASS     390s
  top release bars               FAIL    3623s
  hand-off views                 PASS     603s
  no 128x64 in any netlist       PASS      23s
  view against flat timing       FAIL     368s  46 figures more than 5 ps optimistic, up to 35.1 ps
  flat timing                    FAIL     628s
  clock through both levels      FAIL     586s  skew 123.8 ps at SS
  SLVT share                     PASS       3s
  8 of 19 steps failed

The sign-off lines::

  SIGNOFF FAIL egress_partition (not signed off): 27 passed; failed: electrical; open: slack; not applicable:
  frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL egress_repacker (not signed off): 24 passed; failed: slack, clocks, record; open: ir, drc, levels;
  not applicable: frozen, antenna, rebuilt, faults

``electrical`` at the partition and ``slack`` at the top failed only as ``fail pending/*: nothing fails under the
pending row ...: remove the row``: both pass. The rows are removed, and ``record`` is renewed by ``signoff run
--only slack,routing --record`` on this run's databases at both levels.

Partition
---------

The partition's layout up to its global route is that of the partition trial in ``runs/timing_agreement_1.rst``
(global route setup -5.4 ps, TNS -6.5 ps at SS on its estimates), and its detailed route logged the same marker
counts in every iteration, ending with none at the 19th. Sign-off:

* setup -8.6 ps at SS on 2 of 20,698 endpoints: the hop ``verdict_in_fail[20]`` to ``verdict_out_fail[20]`` (20.1 ps
  in the feedthrough buffer and 52.1 ps in a 98 um wire, 37 um of it a detour on M3, against 70 ps) and
  ``verdict_in_fail[7]`` to ``u_tracker/verdict_fail[7]`` at -4.5 ps, behind its HB1xp67 split cell. The hop is
  -0.2 ps at TT and -3.6 ps in shift mode at SS; release 1.0 missed by 16.9 ps on 9 endpoints and by 8.8 ps on 3 hops;
* slew now passes (328.3 ps on 10 pins in release 1.0), as do hold (+4.4 ps at FF), LVS, DRC on the judged rules,
  routing, the grid, static drop (0.494%), port-register skew (36.5 ps) and clock-pin slew (51.8 ps).

32,438 placed cells, 275,063 um of wire, 120.7 mW, clock skew by sign-off's figure 90.2 ps.

Top
---

The tree's matching printed::

  partition delay: 0 buffers, partition registers 488.0 341.7 ps at SS and FF
  gate delay: 3 buffers, gated registers at 496.0 336.3 ps at SS and FF
  band delay: 3 buffers, band registers at 494.1 341.5 ps at SS and FF, internal latency of the partitions 241.1 169.2 ps
  verdict delay: 3 buffers, verdict registers at 483.0 ps, 16.8 4.3 ps ahead of the band's mean at SS and FF

The global route left no overflow; its repairs ended at setup -10.2 ps at SS (the crossbar class inputs) and hold
+5.6 ps at FF on the routes' estimates, with 768 delay cells on the verdict inputs (417 HB4xp67, 286 HB3xp67, 63
HB2xp67, 2 HB1xp67). The detailed route ended with **no marker** in 1,097 s (release 1.0: 62 markers in 1,539 s),
so the ECO stage's marker route had nothing to do. Its repair round read setup +29.5 ps and hold -11.0 ps at FF on
the extracted wires, inserted 12 hold buffers, routed 28 nets again, and ended with no marker at setup +29.5 ps and
hold +2.1 ps.

Sign-off: **setup +29.6 ps and hold +2.1 ps** (functional and shift, every corner), against -72.5 ps and -13.3 ps in
release 1.0. The flow's last figures and sign-off's now agree within 0.1 ps at SS. Open or failing:

* clock-pin slew 68.8 ps at TT against 60 ps on 4 pins of one band leaf (``clknet_leaf_42_clknet_band_root``, 20
  sinks spread over 137 um of the band; below);
* static drop on VSS 2.526% at partition 7 against 2.4% (below);
* 200 markers of M4.S.2 on the 281 sampled windows (below);
* levels: the partition's own run is not a pass.

Electrical, port-register skew (21.6 ps), LVS, routing, the grid and the goals pass. 36,114 placed cells, 276,301 um
of wire (release 1.0: 36,168 and 320,564 um).

Through both levels and the project's checks
--------------------------------------------

* Flat setup misses by 103.2 ps at SS on 2 endpoints, the verdict bus lane ``verdict_fail[20]`` into partitions 6
  and 7. Its hop is 89 ps in every partition: 39.6 ps in the buffer, whose input slew is 149 ps in the flat design
  (20.7 ps from the partition's SDC driver), and 49.4 ps in the wire that the partition's router detoured. Every
  other endpoint passes at SS, the next worst by 0.85 ps (``u_tracker/entry_valid[3]`` of partitions 5 and 6); the
  lane misses by 103.2 ps into partition 7 and 29.4 ps into partition 6.
* Flat hold misses by 10.9 ps at FF on 555 endpoints, crossbar data into partitions 1 to 3
  (``g_partition[2].u_partition/u_input_port/stage_wdata[166]``), where the top's own sign-off, timed on the
  partition's views, passes by 2.1 ps. The views leave out the SDC's 5% derates (``view against flat timing``:
  46 figures more than 5 ps optimistic, up to 35.1 ps). Shift mode at SS passes; at FF the same 555 endpoints.
* The clock through both levels: insertion 567.6 ps and skew 123.8 ps at SS (release 1.0: 596.2 ps and 110.7 ps),
  412.2 ps and 95.0 ps at FF (passes). Partitions 0 to 3 reach 468.7 to 567.6 ps, partitions 4 to 7 443.9 to
  542.2 ps: the west half of the partition trunk arrives 25 ps later on sign-off's wires, where the tree stage
  matched the two halves within 1.0 and 0.9 ps at SS and FF on its estimates. The top's registers reach 479.5 to
  542.9 ps.
* 217 logic cells of the verdict region stand below the band (189 in release 1.0).
* Passed: both scan shift simulations, the reset simulation, the bench on the routed netlists (every run from all
  four starts: 1000 beats per 1000 cycles, first beat 7 cycles, no marker error), no 128x64 in 6 netlists and the
  platform copy, hand-off (12 standalone SDC checks, manifest naming ce95693), SLVT 22.07% / 28.60% / 22.87% of
  295,618 cells, channels.

Layout picture of the routed top, M1 to M7, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: closure_run_1.png

Causes found in this run's reports
----------------------------------

**M4.S.2.** Every marker is an edge pair 36 nm apart on one M4 track at an SRAM's pin edge. The fakeram's signal pin
is a 24 nm square at the macro's edge, and its supply pin on the same track starts 48 nm in; the router's wire to
the signal pin ends at the pin's centre, 12 nm in, and the partition's 120 nm bar over the supply pin starts where
the pin does, 36 nm further. The window GDS holds only the wire and the bar there (the macro's GDS cell is empty).
The register files' supply pins start 96 nm in, and show none. Commit df4cf7d starts each bar 96 nm from the pin
edge (440 of 736 bars on release 1.0's floorplan), and stops the grid stage if a grid via would stand over the
uncovered end (seen to fail with a 5 um clearance).

**Clock-pin slew.** The tree builder clusters the band's registers by 20 with a 30 um diameter, but the diameter is
not held in the 15.66 um band: leaves span up to 137 um (120 um in release 1.0, whose worst pin read 47.8 ps). Commit
93637d9 makes the leaves 10 sinks; the tree stage alone on this run's scanned database gave 292 leaf buffers on the
band's net against 146, with the longest leaf spanning 100 um. Its slew at TT waits for a routed run.

**Static drop.** Sign-off reads the drop at each partition's centre, where it puts the partition's own run's
120.7 mW, and the partitions read 11.8 to 17.7 mV there (15.35, 11.92, 17.03, 11.85, 15.52, 15.84, 11.80 and
17.68 mV, partitions 0 to 7), by their place against the 40 um bump pitch. The top's own cells read at most 12.8 mV
(1.82%), in the south strip under partition 7, and 3.1 to 5.6 mV in the band. Not changed.

Trials beside the run
---------------------

On copies, at 2 to 4 threads and a lower priority, each with the OOM killer's score of its processes raised.

* **Markers after the ECO stage's repair round.** The trial of ``runs/timing_agreement_1.rst`` had ended with 17
  markers, all ``Recheck`` on one net (``net8110``) after the last iteration. Routing the markers' nets and those
  with a pin within 1 um again (207 nets, 1,718 s on 4 threads) left 13, shorts among them, at the same place. Every
  router marker of release 1.0's top stood within x 0 to 40 um, y 220 to 260 um, the verdict region, whose 5 um
  tiles are 58 to 95% filled with cells once the global route adds its 768 delay cells. Not kept; this run's top
  routed with no marker.
* **Split cells released on the global routes.** The partition's global-route stage took out the verdict split cells
  whose hold slack exceeded their own delay at FF by 20 ps: 3 were released, and the stage ended at -10.9 ps (TNS
  -19.1 ps) against -5.4 ps (-6.5 ps) without them; the registers that needed it on the routed database were not
  among the 3. Destroying the cells in odb stopped the next repair (EST-0104); ``remove_buffers`` did not. Not kept.
* **The partition's ECO stage.** Its repair round stops in its first step on the partition, now as
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position`` in
  ``global_route -start_incremental``. With a full global route after the edits instead (the other nets keep their
  detailed wires), the round ran and its detailed route converged to no marker. With two edits (split cells out
  where hold allows, a repeater halfway along each failing hop) it read setup -24.8 ps: the repeater made the hop
  ``verdict_out_seq[194]`` -24.8 ps (from -0.7) and the tracker register behind that net's split cell, near the
  west pins, -18.0 ps, since the repeater stood 14 um east of it; the released split cells left their registers
  passing. With the split cells alone, below.
* **Band leaves of 10 sinks** (above): the tree stage alone.

Derated timing views
--------------------

``write_timing_model`` leaves out the SDC's derates, so each view's setup and hold arcs held the paths inside its
level underated, and a level above, which derates the view's delay arcs itself, timed the inputs too optimistically:
flat hold at FF on crossbar data into partitions 1 to 3 read -10.9 ps where the top's sign-off on the partition's
views read +2.1 ps. Since commit 0be0ad2 each level's view session, once the view is written, times every input at
0 ps on its clock's ideal edge with the outputs' paths false, with the derates and without, and adds the difference
in slack to the input's setup and hold arcs, each edge apart (``flow/derated_view.tcl``). A constrained input without
a measured addition stops the stage (seen to fail on a made-up addition list).

On closure run 1's partition (sign-off's SPEF) the additions are 5 to 16 ps on the data inputs at FF
(``xbar_data[0]``: hold 10.9 and 11.3 ps, setup 10.7 and 11.1 ps), 99 ps on ``scan_en``'s setup. The top's views,
rebuilt on those partition views, gave ``make handoff-abstract-check`` (hand-off of closure run 1 with the three top
views replaced)::

  crossbar input, partition 0      SS     setup      216.6      212.4        4.2
  crossbar input, partition 0      FF     hold         3.1        3.1        0.1
  verdict input, lane 0            SS     setup       67.2       65.8        1.4
  link input, partition 0          SS     setup      228.4      225.7        2.8
  egress output, partition 0       SS     hold       142.5      123.0       19.4  OPTIMISTIC
  HANDOFF-ABSTRACT FAIL: 16 figures of the abstract are more than 5 ps more optimistic than flat timing

against 46 figures and up to 35.1 ps in the run. Every input figure now lies within 4.2 ps; the outputs are as they
were, since a clock-to-output arc is one value for the earliest and the latest arrival. A first version measured
before ``write_timing_model`` and read the SDC again after; that moved the reference registers onto the extracted
wires and the views' clock-to-output arcs by 8.4 ps (partition) and 23 ps (top) at SS, and left 12 output figures up
to 40.9 ps optimistic, so the measurement now comes after the view is written and the arcs it writes are as before.
``signoff run --only slack`` on closure run 1's top with those partition views in place of the run's read setup
+6.9 ps at SS (+29.6 ps on the run's views) and hold -3.8 ps at FF on 43 endpoints, ``xbar_data[678]`` to
``g_partition[2].u_partition/xbar_data[166]``, the path on which flat timing reads -10.9 ps (against +2.1 ps on the
run's views). The next layout's top will repair hold against these views.

The partition's ECO stage with its own edits
--------------------------------------------

On closure run 1's routed partition (a copy, 4 threads), the ECO stage's repair round with the partition's own edits
(``level_eco_repair`` in ``flow/partition/session.tcl``), no setup repair (it stops with RSZ-0074 there) and a full
global route in place of the incremental one (GRT-0703 above). The edit took out the split cells of the two
registers short of setup whose hold slack exceeds the cell's own delay at FF by 20 ps (``verdict_hold_29`` before
``u_tracker/verdict_fail[7]``, ``verdict_hold_12`` before ``u_tracker/verdict_fail[20]``); 2 nets were routed
again, and the detailed route converged to no marker. The flow then read setup -0.7 ps at SS and hold +4.7 ps at
FF, and ``signoff run`` on the copy (finish and GDS built by ``make partition-gds``)::

  OPEN  slack        35 of 36 items passed
        fail output_setup/func/SS: -0.000725 ns (at least 0), verdict_in_seq[194] to verdict_out_seq[194]; 1 of 669
        endpoints miss
  SIGNOFF OPEN egress_partition (not signed off): 27 passed; open: slack

Both registers pass, and so does the hop ``verdict_out_fail[20]`` (-8.6 ps in the run), whose net the round routed
again without its detour once its split cell was gone. The miss left is the hop ``verdict_out_seq[194]``: 21.6 ps in
its BUFx6f feedthrough buffer driving 24 fF and 44.8 ps in the wire, against 70 ps.

A second round on the same copy with a BUFx12f in place of the BUFx6f on that hop read -0.8 ps in the flow: the
buffer took 22.3 ps and the wire 40.6 ps, but its larger input (3.6 fF against 1.9 fF) slowed the input wire from 4.1
to 7.9 ps. Left out. Commit afb0482 turns the partition's ECO stage on with the split-cell edit alone, as run above;
it adds about 50 minutes on 4 threads to the partition's layout (most of it the detailed route's first iterations
over the whole block).
