# Astoria-EGR egress repacker

The egress repacker is the cut-through flit-mode egress stage of a PCIe 6.0 switch. It takes switched TLPs from the
crossbar for eight x4 egress ports as 32-byte beats, stages them, packs them DW-aligned into 256-byte flits, keeps
32 flits per port for replay, and cancels a TLP whose ingress CRC verdict fails after it has left, with a Flit
Marker and a rollback of the egress credits. It is built on ASAP7 at 1.1 GHz as eight hardened partitions
(`egress_partition`) under a top (`egress_repacker`) that holds the verdict router, the credit-release sums and a
register port. Each partition uses eight 64x64 1R1W register files for staging and four 256x64 single-port SRAMs
for replay, 96 macros in all.

![Routed top with its eight partitions, M1 to M7 (top routing 5)](runs/top_routing_5.png)

The design is **not signed off**. Both levels were rebuilt from synthesis on an empty build folder this round
(partition routing 7, top routing 5), with a new clock structure through both levels (the partition's clock pin on
its south edge, the top's trunk along the south strip to a symmetric tree at its middle) and partition views timed
on sign-off's parasitics. `signoff run` has run in full on both. The partition passes 21 checks, among them
equivalence, crossings, the bench on RTL and both netlists, coverage, mutants, power and its static drop (0.562%),
and fails setup (-15.3 ps at SS), hold (-0.6 ps), port-register skew (70.7 ps), slew on 22 pins, three router
markers with two shorts to VSS (routing, LVS) and 42 M4 bend markers at its new via pad bars (DRC). The top fails
setup at its verdict inputs (-211.8 ps at SS, two HB4xp67 hold cells on each), hold (-19.2 ps at FF), 247 router
markers and 48 DRC markers at the band's west end over the spine (the 54,576 DRC markers of the grid's via stacks and pads are gone), and VSS drop (2.524% against 2.4%). Through both levels the clock now has 676.6 ps of insertion and 212.1 ps of skew at SS against 600 and 100 ps (735.6 and 218.1 ps before), and flat timing misses setup at the verdict inputs (-216.1 ps) and hold by 19.2 ps at FF (-85.0 ps before). Every miss is in
`signoff/pending` with its figure.

## Targets and results

Each figure names the run behind it (runs/index.rst). Bench figures are from the RTL, and the same runs pass at
gate level on both levels' netlists in `signoff run`. Timing of each level is `signoff run`'s, on its extracted
wires with the partition's views at the top. Flat timing and the clock through both levels are the project's own
scripts, on both levels' netlists and sign-off's parasitics.

| target | limit | measured | run |
| --- | --- | --- | --- |
| first beat at the egress pins | within 8 cycles | 7 cycles | bench, run `latency` |
| Flit Marker placement | first new flit 8 cycles after the verdict and after the TLP | 0 errors | bench, runs `markers`, `marker_ends` |
| credit rollback | counted in the next credit check | held | bench, run `markers` |
| sustained egress rate | 1000 beats per 1000 cycles | 1000 | bench, run `workload` |
| coverage of the RTL | 90% of lines and branches | 100%, 100% | `signoff run --only coverage` (CI) |
| no 128x64 1R1W in any netlist | none | none in both synthesized netlists | `make check-128x64` |
| setup slack, partition | >= 0 at SS | -15.3 ps (10 endpoints, reset into a clock gate enable), hop -0.8 ps | partition routing 7, sign-off |
| hold slack, partition | >= 0 at SS and FF | -0.6 ps at FF (one scan input) | partition routing 7, sign-off |
| setup and hold, top | >= 0 | setup -211.8 ps at SS (140 endpoints, verdict inputs), hold -19.2 ps at FF (35 endpoints) | top routing 5, sign-off |
| setup and hold through both levels | >= 0 | setup -216.1 ps at SS (213 endpoints), hold -19.2 ps at FF (884 endpoints), func mode | top routing 5, `make flat-timing` |
| starting utilization | partition 54%, band 52% | 55.2%, 50.9% | partition routing 3, top placement 2 |
| channels between partitions | at most 12 um | 6.43 um | top placement 2 |
| clock skew, insertion delay | 100 ps, 600 ps through both levels | 212.1 ps, 676.6 ps at SS | top routing 5, `make clock-report-hierarchy` |
| SLVT share of cells | at most 35% | partition 22.1%, top 28.7%, block 22.9% (final layouts) | partition routing 7, top routing 5, `make check-slvt` |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.562% (passes); top VSS 2.524% | partition routing 7, top routing 5, sign-off |
| placed cells | about 32,000 a partition, 37,000 top (plan, Size) | 32,373 a partition, 35,960 top, 294,944 in all (final layouts as `make check-slvt` counts them) | partition routing 7, top routing 5 |

What is open is listed in `signoff/pending`, one row a miss with its figure.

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

`make signoff` rebuilds both levels to GDS, writes the hand-off views, runs `signoff run` on the partition and then
on the top, and runs the project's own checks (scan shift at both levels, reset simulation, flat timing, the clock
through both levels, SLVT share, floorplan checks on the final layout, no 128x64), each to its end, and prints a
table of results. It takes hours and runs outside CI.

| command | what it does |
| --- | --- |
| `make platform` | run-time copy of the ASAP7 platform without the withdrawn 128x64 register file |
| `make synth-partition`, `make synth-top` | synthesis by OpenROAD-flow-scripts |
| `make place`, `make scan`, `make cts` | partition floorplan, grid, placement, scan chains and clock tree (`flow/partition/`) |
| `make partition-grt`, `partition-route`, `partition-eco`, `partition-final`, `partition-gds` | routing, ECO stage and GDS (`flow/route/`, shared by both levels) |
| `make abstract` | LEF, and Liberty and SPEF for each corner, of the final partition, one session a corner |
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-gds`, `top-abstract` | the top's stages (`flow/top/`) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin order of both levels |
| `make scan-sim`, `make top-scan-sim` | shift simulation through every chain; `SCAN_SIM_CUT` / `TOP_SCAN_SIM_CUT` cut one to see it fail |
| `make reset-sim`, `make reset-sim-bad` | four-state reset simulation on RTL and netlists, and its bad case |
| `make flat-timing`, `make clock-report-hierarchy` | timing and clock insertion and skew through both levels on the final netlists and SPEF |
| `make check-slvt`, `make check-128x64`, `make clock-report` | SLVT share, the withdrawn macro, the partition's own clock |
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
| `tb/`, `model/` | the self-checking testbench and the reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings, the platform copy and the stage scripts of both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review and the verification notes |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `scripts/` | the project's own checks and the CI driver |
