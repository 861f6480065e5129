# Astoria-EGR egress repacker

The egress repacker is the cut-through flit-mode egress stage of a PCIe 6.0 switch. It takes switched TLPs from the
crossbar for eight x4 egress ports as 32-byte beats, stages them, packs them DW-aligned into 256-byte flits, keeps
32 flits per port for replay, and cancels a TLP whose ingress CRC verdict fails after it has left, with a Flit
Marker and a rollback of the egress credits. It is built on ASAP7 at 1.1 GHz as eight hardened partitions
(`egress_partition`) under a top (`egress_repacker`) that holds the verdict router, the credit-release sums and a
register port. Each partition uses eight 64x64 1R1W register files for staging and four 256x64 single-port SRAMs
for replay, 96 macros in all.

![Routed top with its eight partitions, M1 to M7 (release 1.0)](runs/release_1_0.png)

The design is **not signed off**. Release 1.0 is commit 2f7f018: `SIGNOFF_RELEASE=1 make signoff` ran there from a
clean checkout, with `build/` linked to an empty folder, to its end in 4 h 10 min (runs/release_1_0.rst). Both
levels fail the release bars (`signoff run --release`), and 6 of the 19 steps of `make signoff` fail. Every miss
stands in `signoff/pending` with its figure and cause, and the hand-off goes out from release 1.0's layouts. The
commits after it change the flow where its own timing read better than sign-off's (runs/timing_agreement_1.rst);
no full layout has been built with those changes yet.

What is closed:

* Function at both levels: the bench on RTL, on each level's netlist beside the other's RTL (`signoff run`'s
  gatesim) and on both routed netlists together (`make routed-bench`), equivalence, crossings, coverage, mutants.
* The requirement-4 latencies and the sustained rate, on RTL and on the routed netlists.
* At the top: functional-mode hold at every corner, routing with no marker, LVS, the grid, slew, clock-pin slew and
  port-register skew. In the partition: hold, routing with no marker, drc on the judged rules, LVS, the grid and
  static drop (0.495%), clock-pin slew and port-register skew.
* Insertion delay through both levels (596.2 ps at SS against 600 ps), scan shift at both levels, the reset
  simulation, SLVT share, channel width, outline goals and no 128x64 1R1W in any netlist.

What is open, with its best figure:

* Clock skew through both levels: 110.7 ps at SS against 100 ps (85.2 ps at FF passes); the partition's own spread
  (about 97 ps) is most of it.
* Partition setup -16.9 ps at SS on 9 verdict paths into the tracker and -8.8 ps on 3 feedthrough hops, and slew
  328.3 ps against 320 ps on 10 pins, on routes that the global route's repairs sent round the north zone
  (runs/partition_hop_1.rst).
* Top setup -72.5 ps at SS on the crossbar class inputs of partitions 0 to 3, behind HB4xp67 cells that the ECO
  stage's shift-mode hold repair added (a trial of the changed stage ended at -22.4 ps); top routing 7 passed setup
  by 30.5 ps. Top hold -13.3 ps in shift mode on one scan input, behind a clock gate the flow did not time.
* Flat timing: setup -108.2 ps at SS on the same crossbar class inputs and -17.4 ps on the verdict bus into
  partition 7, hold -5.6 ps at FF on the south edge's inputs into the partitions.
* DRC: 230 M4 spacing markers on the top's sampled windows, between the router's wires to the SRAMs' signal pins and
  the supply pins that the partition's M4 bars draw in its GDS.
* Static drop at the top: 2.526% on VSS at partition 7 against its 2.4% share.
* 189 logic cells of the verdict region stand in the spine below the band.

## Targets and results

Each figure names the run behind it (runs/index.rst) and the commit of the scripts that built it. Bench figures are
from the RTL and from the routed netlists of both levels together. Timing of each level is `signoff run`'s, on its
extracted wires with the partition's views at the top. Flat timing and the clock through both levels are the
project's own scripts, on both levels' netlists and sign-off's parasitics. Release 1.0 is commit 2f7f018.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| first beat at the egress pins | within 8 cycles | 7 cycles (RTL and routed netlists) | bench run `latency`; `make routed-bench` in release 1.0, 2f7f018 |
| Flit Marker placement | first new flit 8 cycles after the verdict and after the TLP | 0 errors (RTL and routed netlists) | bench runs `markers`, `marker_ends`; `make routed-bench`, release 1.0 |
| credit rollback | counted in the next credit check | held | bench run `markers` |
| sustained egress rate | 1000 beats per 1000 cycles | 1000 (RTL and routed netlists, four start states) | bench run `workload`; `make routed-bench`, release 1.0 |
| coverage of the RTL | 90% of lines and branches | 100%, 100% | `signoff run --only coverage` (CI); release 1.0 |
| no 128x64 1R1W in any netlist | none | none in the synthesized, routed and hand-off netlists of both levels, and not in the platform copy | `make check-128x64`, release 1.0 |
| setup slack, partition | >= 0 at SS | -16.9 ps (9 verdict paths into the tracker), hop -8.8 ps | release 1.0 (partition routing 9 built again), sign-off |
| hold slack, partition | >= 0 at SS and FF | passes (+5.4 ps at FF) | release 1.0, sign-off |
| setup and hold, top | >= 0 | setup -72.5 ps at SS (10 endpoints), functional hold passes at SS, TT and FF; shift-mode hold -13.3 ps on one scan input | release 1.0, 2f7f018, sign-off |
| setup and hold through both levels | >= 0 | func SS setup -108.2 ps (crossbar class inputs), -17.4 ps on the verdict bus; hold -5.6 ps at FF (267 endpoints), shift -13.3 ps at SS and -9.0 ps at FF | release 1.0, `make flat-timing` |
| starting utilization | partition 54%, band 52% | 55.2%, 50.9% | partition routing 3, top placement 2 |
| channels between partitions | at most 12 um | 6.43 um | release 1.0, `make check-top-floorplan` |
| clock skew, insertion delay | 100 ps, 600 ps through both levels | 110.7 ps, 596.2 ps at SS (85.2 ps, 437.0 ps at FF) | release 1.0, `make clock-report-hierarchy` |
| SLVT share of cells | at most 35% | partition 22.14%, top 28.57%, block 22.93% of 295,808 cells (final layouts) | release 1.0, `make check-slvt` |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.495% (passes); top 2.526% on VSS at partition 7 | release 1.0, sign-off |
| placed cells | about 32,000 a partition, 37,000 top (plan, Size) | 32,455 a partition, 36,168 top | release 1.0 |

What is open is listed in `signoff/pending`, one row a miss with its figure.

## Hand-off

`make handoff HANDOFF_RUN="..."` writes, for the partition and the top, the GDS, the LEF, the netlist, Liberty
timing views and sign-off's SPEF at SS, TT and FF, a standalone SDC of each mode and corner (every reference arrival
written as a number, read back against the project's SDC), the pin order of each edge in port order, and a manifest
of every file with its checksum, commit and run. The current hand-off is from release 1.0 (commit 2f7f018, written
by its `make signoff`); chip integration's notes are in doc/integration.rst. The top's views are estimates wherever they rest on the
partition's view or the typical-only SRAM models, and they leave out the SDC's derates (`make
handoff-abstract-check` fails, see `signoff/pending`).

## RTL freeze

The RTL is frozen at commit 322e5a4, the last change under `rtl/`. The routed layouts of both levels and their full
sign-off runs called for no RTL change: their misses are in the physical design and in the sign-off configuration. A later RTL
change needs a reason from a report, a review finding or a failing test, and is recorded with it.

## Building and testing

The project needs, as installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, and
for `make model` the Debian package `rumur`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs, side by side: the bench and coverage under
`signoff run --only lock,design,bench,coverage`, the mutant check, and the flow of the partition through placement
and of the top through its power grid on the partition's early views, with the project's floorplan checks, the
128x64 check and `signoff run --early` at both levels.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the partition and then on the top, writes the
hand-off, and runs the project's own checks (no 128x64 in any netlist, the top's view against flat timing, floorplan
checks on the final layout, scan shift at both levels, reset simulation, the bench on the routed netlists, flat
timing, the clock through both levels, SLVT share), each to its end, and prints a table of results. Steps that do
not depend on each other run side by side (the top's layout beside the partition's sign-off, the top's sign-off
beside the light checks, the hand-off beside flat timing). Layouts are built on 8 threads, a fixed count because the
router's result depends on it. With `SIGNOFF_RELEASE=1` each level also gets a run with the release bars
(`signoff run --release`) in a folder of its own. A whole run takes about four hours (release 1.0: 4 h 10 min from an empty
folder, 1 h 13 min of it the partition's layout), so it runs outside CI.

| command | what it does |
| --- | --- |
| `make platform` | run-time copy of the ASAP7 platform without the withdrawn 128x64 register file |
| `make synth-partition`, `make synth-top` | synthesis by OpenROAD-flow-scripts |
| `make place`, `make scan`, `make cts` | partition floorplan, grid, placement, scan chains and clock tree (`flow/partition/`) |
| `make partition-grt`, `partition-route`, `partition-eco`, `partition-final`, `partition-gds` | routing, ECO stage and GDS (`flow/route/`, shared by both levels) |
| `make abstract` | LEF, and Liberty and SPEF for each corner, of the final partition, one session a corner |
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds`, `top-abstract` | the top's stages (`flow/top/`) |
| `make handoff HANDOFF_RUN="..."` | GDS, LEF, Liberty and SPEF per corner, netlist, standalone SDC of each mode and corner, pin order and manifest of both levels |
| `make handoff-abstract-check` | the top's Liberty view against flat timing of both levels on port paths at each corner |
| `make routed-bench`, `make routed-bench-bad` | the bench's eleven runs on both routed netlists together from random and all-ones starts, and its bad cases |
| `make scan-sim`, `make top-scan-sim` | shift simulation through every chain; `SCAN_SIM_CUT` / `TOP_SCAN_SIM_CUT` cut one to see it fail |
| `make reset-sim`, `make reset-sim-bad` | four-state reset simulation on RTL and netlists, and its bad case |
| `make flat-timing`, `make clock-report-hierarchy` | timing and clock insertion and skew through both levels on the final netlists and SPEF |
| `make check-slvt`, `make check-128x64`, `make clock-report` | SLVT share, the withdrawn macro, the partition's own clock |
| `make hop-report` | what one verdict feedthrough hop of the routed partition is made of, against one repeater over M6 |
| `make check-partition`, `make check-top-floorplan` | the project's floorplan and scan checks |
| `make early-partition`, `make early-top` | `signoff run --early` on the placed databases |
| `make signoff-partition`, `make signoff-top`, `make signoff` | full sign-off runs, and the whole sign-off with the project's checks |
| `make model` | the Murphi models of the link protocol and the tracker pipeline |
| `make feed-points` | copies the top grid's feed points into the sign-off configuration |

Each check of the project's own has a `-bad` target or a variable that makes it fail on a bad input.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds the project's simulation models of the two memories |
| `tb/`, `model/` | the self-checking testbench and the reference model; `tb/cells/` functional models of the kit's sequential cells for the routed-netlist bench; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings, the platform copy and the stage scripts of both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the verification notes and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `scripts/` | the project's own checks and the CI driver |
