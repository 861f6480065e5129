Runs
====

Each row is one run of a level through the stage named. Slack is at SS with placement estimates and ideal clocks,
hold at FF. Area is the standard-cell area over the placeable area. Cells exclude taps, endcaps, fill and decap.

========================= ========= ========= ========= ========== ======== ===== ======= ============= ========
run                       level     stage     WNS (ps)  TNS (ps)   hold     ovfl  DRC     utilization   cells
========================= ========= ========= ========= ========== ======== ===== ======= ============= ========
partition_placement_1     partition placed    -101.7    -2,102.9   n/a      n/a   n/a     54.7%         38,482
partition_placement_2     partition placed    +6.4      0.0        n/a      n/a   n/a     54.1%         29,150
partition_cts_1           partition clock     +4.6      0.0        -38.8    n/a   n/a     n/a           30,930
top_placement_1           top       placed    -75.7     -196.5     +0.27    0     n/a     51.4% (band)  34,735
top_placement_2           top       placed    +68.0     0.0        -0.05    n/a   n/a     50.9% (band)  34,331
partition_cts_2           partition clock     +0.3      0.0        -1.4     n/a   n/a     n/a           32,463
partition_routing_1       partition global    n/a       n/a        n/a      1,339 n/a     n/a           32,079
partition_routing_2       partition global    -25.2     -401.1     -6.8     116   n/a     n/a           32,463
partition_routing_3       partition routed    -33.8     -100.9     -0.3     0     0       55.2%         34,526
top_cts_1                 top       clock     -374.0    n/a        +7.4     n/a   n/a     n/a           48,930
top_cts_2                 top       clock     -118.2    -26,156    +7.1     n/a   n/a     n/a           39,515
top_routing_1             top       global    n/a       n/a        n/a      795   n/a     n/a           39,515
partition_routing_4       partition routed    -19.4     -144.7     +1.6     0     0       n/a           34,448
top_cts_3                 top       clock     -59.0     n/a        +8.4     n/a   n/a     n/a           38,503
top_routing_2             top       global    n/a       n/a        n/a      70    n/a     n/a           38,503
top_cts_4                 top       clock     +22.7     n/a        +7.9     n/a   n/a     n/a           38,284
top_cts_5                 top       clock     +1.2      n/a        +7.4     n/a   n/a     n/a           38,367
partition_routing_5       partition routed    -21.6     -195.9     +2.0     0     0       n/a           n/a
top_routing_3             top       global    -3.4      n/a        +5.1     30    n/a     n/a           n/a
partition_routing_6       partition global    n/a       n/a        n/a      12    n/a     n/a           n/a
top_routing_4             top       clock     -1.6      n/a        +6.5     n/a   n/a     n/a           38,470
top_routing_4             top       global    -10.0     n/a        +5.0     0     n/a     n/a           n/a
top_routing_4             top       routed    +4.6      0.0        -23.9    0     3       n/a           37,294
partition_routing_7       partition clock     -2.0      n/a        -0.3     n/a   n/a     n/a           32,051
partition_routing_7       partition global    +1.7      0.0        +5.1     0     n/a     n/a           32,075
partition_routing_7       partition routed    -15.3     n/a        -0.6     0     3       n/a           n/a
top_routing_5             top       clock     -39.2     n/a        +5.5     n/a   n/a     n/a           38,240
top_routing_5             top       global    -179.6    -26,919    +1.7     0     n/a     n/a           n/a
top_routing_5             top       routed    -211.8    n/a        -19.2    0     247     n/a           35,960
partition_routing_8       partition clock     -2.1      n/a        -0.8     n/a   n/a     n/a           n/a
partition_routing_8       partition global    -20.1     -38.8      +5.3     0     n/a     n/a           n/a
partition_routing_8       partition routed    -22.7     n/a        -0.7     0     1       n/a           32,295
top_routing_6             top       clock     +5.6      n/a        -41.6    n/a   n/a     n/a           n/a
top_routing_6             top       global    -24.9     n/a        -2.9     0     n/a     n/a           n/a
top_routing_6             top       routed    +1.4      n/a        -36.7    0     67      n/a           36,119
partition_routing_9       partition global    -14.8     -32.0      +6.0     0     n/a     n/a           n/a
partition_routing_9       partition routed    -16.9     n/a        +5.4     0     0       n/a           32,455
top_routing_7             top       global    n/a       n/a        n/a      0     n/a     n/a           n/a
top_routing_7             top       routed    +30.5     n/a        -8.5     0     0       n/a           36,126
release_1_0 (7bb1b9b)     partition routed    -16.9     n/a        +5.4     0     0       n/a           32,455
release_1_0 (7bb1b9b)     top       global    -23.7     n/a        +5.4     0     n/a     n/a           n/a
release_1_0 (7bb1b9b)     top       routed    -67.3     n/a        -12.4    0     0       n/a           36,156
release_1_0 (2f7f018)     partition routed    -16.9     n/a        +5.4     0     0       n/a           32,455
release_1_0 (2f7f018)     top       global    -20.7     n/a        +5.4     0     n/a     n/a           n/a
release_1_0 (2f7f018)     top       routed    -72.5     n/a        -13.3    0     0       n/a           36,168
timing_agreement_1        partition global    -5.4      -6.5       +8.2     0     n/a     n/a           n/a
timing_agreement_1        partition routed    -8.6      -15.2      +4.4     0     0       n/a           n/a
timing_agreement_1        top       global    -9.8      -24.6      +5.4     0     n/a     n/a           n/a
timing_agreement_1        top       routed    -22.4     n/a        +1.9     0     17      n/a           n/a
closure_run_1 (ce95693)   partition global    -5.4      -6.5       +8.2     0     n/a     n/a           n/a
closure_run_1 (ce95693)   partition routed    -8.6      -17.3      +4.4     0     0       n/a           32,438
closure_run_1 (ce95693)   top       global    -10.2     -133.0     +5.6     0     n/a     n/a           n/a
closure_run_1 (ce95693)   top       routed    +29.6     0.0        +2.1     0     0       n/a           36,114
closure_run_1 ECO trial   partition routed    -0.7      -0.7       +4.7     0     0       n/a           n/a
closure_run_2 (9eb8440)   partition routed    -0.7      -0.7       +4.6     0     1       n/a           32,436
closure_run_2 (9decc91)   top       global    n/a       n/a        n/a      2,704 n/a     n/a           n/a
closure_run_2 (f603d0c)   top       global    n/a       n/a        n/a      23    n/a     n/a           n/a
closure_run_3 GRT trial   top       global    -31.1     -886.4     +5.0     0     n/a     n/a           n/a
closure_run_3 (152c7c7)   partition routed    -0.7      -0.7       +4.7     0     0       n/a           32,436
closure_run_3 (1ce05e5)   top       global    -31.6     -941.0     +5.3     0     n/a     n/a           n/a
closure_run_3 (1ce05e5)   top       routed    +0.2      0.0        +2.9     0     0       n/a           37,149
closure_run_4 (ae15027)   partition routed    -0.7      -0.7       +4.7     0     0       n/a           32,436
closure_run_4 (ae15027)   top       global    -13.4     -66.4      +5.0     0     n/a     n/a           n/a
closure_run_4 (ae15027)   top       routed    -10.0     -49.3      +2.4     0     0       n/a           38,926
closure_run_5 (9003da5)   partition routed    -0.7      -0.7       +4.7     0     0       n/a           32,436
closure_run_5 (24766bd)   top       global    -21.5     -419.6     +5.5     0     n/a     n/a           n/a
closure_run_5 (24766bd)   top       routed    +9.7      0.0        +3.0     0     0       n/a           37,696
closure_run_6 (ff44f48)   partition global    -17.4     -46.2      -28.1    0     n/a     n/a           32,039
closure_run_6 (ff44f48)   partition routed    -21.2     -31.3      -19.9    0     85      n/a           n/a
closure_run_7 (46c398e)   partition global    -6.1      -14.4      -24.3    0     n/a     n/a           32,031
closure_run_7 (46c398e)   partition routed    -15.1     -56.4      -22.1    0     28      n/a           n/a
closure_run_7 (6f4e8d0)   partition global    -15.9     -24.7      -5.2     0     n/a     n/a           32,325
closure_run_7 (6f4e8d0)   partition routed    -19.6     -20.5      -6.0     0     0       n/a           n/a
closure_run_7 (6f4e8d0)   top       global    -11.0     -175.5     +5.4     0     n/a     n/a           35,059
closure_run_8 (eed5507)   partition routed    -19.6     -20.5      -6.0     0     0       n/a           n/a
closure_run_8 (98123b4)   partition global    -10.0     -14.3      -5.3     0     n/a     n/a           n/a
closure_run_8 (eed5507)   top       global    -10.1     -153.5     +5.0     0     n/a     n/a           n/a
closure_run_8 (eed5507)   top       routed    +27.6     0.0        -3.2     0     0       n/a           37,200
partition_cts_3 (aced619) partition global    -10.0     -14.3      -5.3     0     n/a     n/a           n/a
partition_cts_3 (aced619) partition routed    -9.7      -17.7      -2.7     0     0       n/a           32,610
partition_cts_3 (H)       partition global    -7.0      -14.1      -13.0    0     n/a     n/a           n/a
partition_cts_3 (I)       partition global    -15.6     -44.5      -12.0    0     n/a     n/a           n/a
closure_run_9 (e932d8c)   partition global    -10.0     -14.3      -5.3     0     n/a     n/a           n/a
closure_run_9 (e932d8c)   partition routed    -9.7      -17.7      -2.7     0     0       n/a           32,610
closure_run_9 (e932d8c)   top       global    -16.7     -318.6     +0.7     0     n/a     n/a           n/a
closure_run_9 (e932d8c)   top       routed    +3.5      0.0        +2.7     0     0       n/a           37,278
closure_run_9 (R)         partition global    -29.1     -89.4      -8.0     0     n/a     n/a           n/a
closure_run_9 (F)         partition global    -10.5     -20.1      +5.9     0     n/a     n/a           n/a
closure_run_9 (M)         partition global    -6.5      -10.2      -7.1     0     n/a     n/a           n/a
closure_run_9 (S)         partition global    -17.6     -25.7      -11.5    0     n/a     n/a           n/a
========================= ========= ========= ========= ========== ======== ===== ======= ============= ========

n/a: the stage was not reached or the figure was not taken in that run. The overflow of top placement 1 comes from a
global route run outside the flow's stages. Clock and global-route rows are on placement or global-route estimates
with propagated clocks; partition routings 3 and 5 and the routed row of top routing 4 give ``signoff run``'s worst slack on extracted wires (setup at SS, hold
at FF) and the router's marker count (top routing 4: after the ECO stage). Partition routing 6 counts the gcells of its full route after repair. Partition routing 1 counts congested gcells of a short probe route, routing 2
those of the full one; top routing 2 those of a five-iteration probe, and top routing 3 those of the full route
after repair, with its setup and hold on global-route estimates after repair. Cells count every instance but fill, taps and
decap, and grow with the tree and repair buffers from stage to stage. The routed rows of release 1.0 give
``signoff run``'s worst setup at SS and worst hold over all corners and both modes (the top's is in shift mode; its
functional hold is +2.1 ps at FF at 7bb1b9b and +1.9 ps at 2f7f018, the release), and the router's marker count
after the ECO stage. The rows of timing agreement 1 are trials on copies of release 1.0's databases at 3 or 4
threads, with the flow's own figures: the global-route rows at the stage's end, the partition's routed row on its extracted wires after the detailed
route, the top's routed row after its ECO stage's repair round on extracted wires (its hold is the worse of both
modes). The routed rows of closure run 1 give ``signoff run``'s worst setup at SS (the partition's TNS over its two
failing endpoints, hop and register) and worst hold, and its global-route rows the flow's figures at the stage's
end. Its ECO trial row is ``signoff run`` on a copy of the run's routed partition after the ECO stage's round with
the split-cell edit (commit afb0482). The partition row of closure run 2 gives ``signoff run``'s worst setup at SS and
hold at FF and its drc count on the sampled windows; its top rows count the overflowed tracks that the global route
left (161 gcells at 9decc91, 16 at f603d0c). The routed rows of closure run 3 give ``signoff run``'s worst setup at SS and
hold at FF and the router's marker count after the ECO stage (the top's drc reads 200 M4.S.2 on its sampled windows);
its global-route rows and its trial row (closure run 2's databases with the placement of 1ce05e5, 3 threads) the
flow's figures at the stage's end. Closure run 6's global-route row gives the flow's figures at the stage's end, and
its routed row ``signoff run``'s worst setup at SS (TNS over the hop's six endpoints) and hold at FF on the detailed
route's database, with the router's marker count before the ECO stage.

Records
-------

* partition_placement_1.rst: the first placement of the partition and its long marker path
* partition_placement_2.rst: the tracker fix, timing repair and the choice of TRACKER_DEPTH
* partition_scan_1.rst: the partition's scan chains and their shift simulation
* partition_cts_1.rst: the first partition clock tree, which misses its insertion and skew shares
* top_placement_1.rst: the first top placement and the shared reset flop
* top_placement_2.rst: the top on the partition of placement 2, with its picture
* partition_cts_2.rst: hold at the verdict registers, the early branch that was dropped and the chosen tree
* partition_routing_1.rst: the north zone's overflow in the first global route
* partition_routing_2.rst: 116 gcells over by one track, and the layer adjustments
* partition_routing_3.rst: the routed partition, its timing on extracted wires and the failed ECO, with its picture
* top_cts_1.rst: the first top trees and the partitions' missing internal latency
* top_cts_2.rst: the measured band delay and the remaining miss at the crossbar inputs
* top_routing_1.rst: the top's first global route and the congestion at the west end of the band
* partition_routing_4.rst: the clock-wire and scan-enable fixes, their sign-off run, and the IR trial of wider straps
* top_cts_3.rst: the verdict registers' own tree, the band offset and the placement fix at the band's west end
* top_routing_2.rst: the congestion left at the band's west end, now the verdict bus's own wiring
* top_cts_4.rst: the verdict region at the band's west end, and the verdict chain sized at both corners
* top_cts_5.rst: trees 5 to 9, the region as wide as the spine, buffers above the partition clock pins, and the
  band and verdict offsets at both corners
* partition_routing_5.rst: the wider M5 straps and the balanced leaves, routed and signed off beside the top
* top_routing_3.rst: the clock wire rule on the trunk alone, a clean first route, and the congestion after repair
* partition_routing_6.rst: the committed global-route stage on the partition, stopped by its full route after repair
* top_routing_4.rst: tree 10 on partition routing 5's views, the region at 35% fill, and a global route with no overflow
* partition_routing_7.rst: the clock pin on the south edge with a strong driver, M4 bars over the macro via pads, a
  rebuild from an empty build folder, and the ECO stage's router stopped by a pin far from the markers
* parasitics_1.rst: OpenROAD's extraction annotated in its own session against its SPEF read back and sign-off's
* top_routing_5.rst: the reviewed clock structure (tree 11), the region trials, the band's west end padded, the
  verdict inputs' hold cells, 247 router markers, and the clock through both levels at 676.6 and 212.1 ps
* partition_routing_8.rst: via bars clear of the pads' ends, strong clock-wire repair buffers and wider repair
  margins; LVS, slew and the clock checks pass, and the bars' bend markers are traced to the macros' LEF pins
* top_routing_6.rst: delay chains at the verdict inputs sized on global routes, smaller band leaves, two detailed
  routes ended by the out-of-memory killer, setup passing at every corner and the hold misses on the release sums'
  scan inputs
* partition_routing_9.rst: the macro supply pins covered along their length, three global-route attempts, no router
  or judged drc marker, hold passing, and setup and slew misses on detoured long routes
* top_routing_7.rst: the band's clock gates on a tree of their own, two-cut via stacks and M7 kept off the
  partitions (no router marker, LVS passes), the scan ports' exceptions in shift mode, the ECO stage's repair in a
  fresh session, and the clock through both levels at 562.9 ps and 116.3 ps
* release_1_0.rst: ``make signoff`` from an empty build folder to its end at commit 2f7f018, the release, with the
  release bars at both levels; the two runs before it (stopped at the top's global route by a held net at 417837f,
  and run to its end at 7bb1b9b in that folder), and the clock trees drawn over both placements
* partition_hop_1.rst: one verdict feedthrough hop of partition routing 9 taken apart (78.8 ps, of which 53.4 ps
  in a 115.5 um detoured wire) against one repeater over 57.5 um of M6 (39.2 ps), with per-layer R and C
* timing_agreement_1.rst: the flow's timing against sign-off's on release 1.0's layouts (reference registers read on
  no wires, gated registers untimed in shift mode, shift delays left on the scan ports, HB4xp67 hold cells on the
  crossbar inputs), the flow changes, and trials of the top's ECO stage and of the partition's clock tree and
  global route
* closure_run_1.rst: ``make signoff`` from an empty build folder to its end at commit ce95693, the first full build
  with those changes (top setup +29.6 ps and hold +2.1 ps in sign-off, no router marker at the top; partition setup
  -8.6 ps on one hop and one register), the causes of the M4.S.2 markers and of the clock-pin slew, the static drop
  read at the partitions' centres, and trials of the ECO stage at both levels
* closure_run_2.rst: ``make signoff`` from an empty build folder at 9eb8440, whose partition (with the ECO round)
  reads setup -0.7 ps on one hop and one bend at a shortened SRAM bar; four top layouts in the same folder after
  changes to the top alone, none past its global route; trials of the top's M8/M9 mesh (VSS 1.81%), of the trunk's
  rule (partition pins within 9.9 ps), of a verdict region in the band alone, and of the partition's clock balance
* closure_run_3.rst: the partition built by the layout targets at 152c7c7 and ``make signoff`` at 1ce05e5 in the same
  empty folder; the placer's timing-driven passes without their own repairs clear the top's global route, the top's
  sign-off passes setup (+0.2 ps), hold, static drop and clocks, skew through both levels 105.1 ps with the partitions
  within 8 ps of each other, flat setup passes and flat hold misses by 10.3 ps at FF
* closure_run_4.rst: ``make signoff`` at ae15027 on closure run 3's partition stages up to its ECO round; the top
  matched to the partitions' mean register latency (flat hold passes), the SRAM pin-end edit (M4.S.2 from 200
  markers to 2), the top's setup -10.0 ps on crossbar class inputs through the ECO's shift-mode hold cells, flat setup
  -25.9 ps there, skew through both levels 108.8 ps; the partition's clock groups read on sign-off's wires and a
  tree-stage trial that left the spread's extremes in place
* closure_run_5.rst: ``make signoff`` from an empty folder, started at 9003da5, with the views' input-slew tables and
  the clock match between the levels taken in before the stages that read them; the partition repeats closure run
  4's; the top's sign-off passes setup (+9.7 ps) and hold (+3.0 ps), flat timing passes setup and hold in both modes,
  skew through both levels 117.6 ps with the verdict registers earliest; why the view read the class inputs' setup
  optimistically (reference register, input slew), a fourth hop attempt that congested the global route, and the
  top's SS view session that stopped on a port with no path
* closure_run_6.rst: ``make signoff`` from an empty folder at ff44f48, the first of the RTL with the tracker's drop
  flags and the register port's synchronized core reset and of the plan's shift budgets; the partition's detailed
  route left 85 markers in one square of the north zone and the run did not reach the top; a trial sign-off of the
  routed partition (hop -21.2 ps, hold -25.6 ps, port skew 67.1 ps; scan ports and scan_en within their budgets)
* closure_run_7.rst: ``make signoff`` from an empty folder at 46c398e with a free site beside every tracker cell; the
  partition's detailed route left 28 markers where closure run 6 left 85, and the run was stopped in the ECO stage;
  trials of the global route's capacity over the markers, of late registers moved at the tree stage, and of the
  verdict pins spread over the north zone (6f4e8d0), which routed with no marker; trial sign-offs of both routed
  partitions; the first top of this RTL on the spread-pin partition, to its global route (``scan_en`` -728.0 ps in
  shift mode)
* closure_run_8.rst: ``make signoff`` at eed5507 on closure run 7's spread-pin partition stages up to the detailed
  route, the first run of this RTL at both levels; ``scan_en`` on a trunk of its own to the partitions' pins (+2,094.5
  ps in shift mode), the partition's ECO repair round left out, the trunk's net names mended by an ECO script after
  the top's finish stage; partition OPEN on slack and clocks, top setup +27.6 ps and hold -3.2 ps, flat timing -0.98
  ps setup and -3.18 ps hold, clock through both levels 192.9 ps; a global-route trial of the leaf balance by levels
  (98123b4)
* partition_cts_3.rst: the partition alone from an empty folder at aced619 (the leaf balance by levels, 98123b4),
  routed with no marker and signed off: setup -9.7 ps, the hop -6.0 ps, hold -2.7 ps at FF, port-register skew
  64.8 ps at SS, clock-pin slew 101.7 ps at TT, and a new data slew miss (329.1 ps at SS); FAIL on electrical, OPEN on
  slack and clocks; two trials with smaller leaves to the global route (clock-pin slew 62.9 ps at SS, hold -12.0 ps),
  not taken into the flow
* closure_run_9.rst: ``make signoff`` at e932d8c from an empty folder, both levels (the partition as partition clock
  tree 3's); partition FAIL on data slew and OPEN on slack and clocks, top setup +3.5 ps and hold +2.7 ps (pass) but
  FAIL on one clock pin's slew (60.5 ps), flat timing setup -6.83 ps and hold +2.75 ps, clock through both levels
  151.3 ps and 572.6 ps; the hold repair's refusal on the split verdict nets, and trials of the global route (R:
  resistance-aware; F, S, G: a second delay cell behind the split cells; M: a 30% slew margin), not routed
