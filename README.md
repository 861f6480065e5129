# Astoria-EGR egress repacker

The egress repacker is the cut-through flit-mode egress stage of a PCIe 6.0 switch. It takes switched TLPs from the
crossbar for eight x4 egress ports as 32-byte beats, stages them, packs them DW-aligned into 256-byte flits, keeps
32 flits per port for replay, and cancels a TLP whose ingress CRC verdict fails after it has left, with a Flit
Marker and a rollback of the egress credits. It is built on ASAP7 at 1.1 GHz as eight hardened partitions
(`egress_partition`) under a top (`egress_repacker`) that holds the verdict router, the credit-release sums and a
register port. Each partition uses eight 64x64 1R1W register files for staging and four 256x64 single-port SRAMs
for replay, 96 macros in all.

![Routed top with its eight partitions, M1 to M7 (closure run 3)](runs/closure_run_3.png)

The design is **not signed off**. The latest run to its end at both levels is closure run 3 (runs/closure_run_3.rst):
a full build from an empty build folder in a clean checkout, whose partition layout was built by `make platform` and
`make partition-gds abstract` at 152c7c7 and whose rest ran as `SIGNOFF_RELEASE=1 make signoff` at 1ce05e5 in the
same folder (the two commits differ in the top's placement script and `signoff/pending` alone); 7 of its 19 steps
fail. The partition's sign-off is OPEN on one hop's setup (-0.7 ps). The top's sign-off passes setup, hold, static
drop and clocks, and is OPEN on drc (200 M4.S.2 markers) and on the partition inside it; it read FAIL because two
pending rows had nothing under them and its record of figures was older, and with the rows removed and the record
written `signoff run` on the same build reads SIGNOFF OPEN egress_repacker (27 passed; open: drc, levels). Release 1.0
(commit 2f7f018, runs/release_1_0.rst) stays the last release and the hand-off of record. Every miss stands in
`signoff/pending` with its figure and cause.

What is closed:

* Function at both levels: the bench on RTL, on each level's netlist beside the other's RTL (`signoff run`'s
  gatesim) and on both routed netlists together (`make routed-bench`), equivalence, crossings, coverage, mutants.
* The requirement-4 latencies and the sustained rate, on RTL and on the routed netlists.
* At the top (closure run 3): setup (+0.2 ps at SS) and hold (+2.9 ps at FF) in both modes at every corner on the
  partition's views with the derates, static drop (VSS 1.81%, VDD 1.85% against 2.4%), clock skew, clock-pin slew and
  port-register skew, routing with no marker, LVS, the grid and the electrical checks. In the partition: hold, slew
  and the other electrical checks, drc on the judged rules, routing with no marker, LVS, the grid and static drop
  (0.49%), clock-pin slew and port-register skew.
* Through both levels: setup at SS in both modes (+1.2 ps), insertion delay (539.8 ps at SS against 600 ps), skew at
  FF; scan shift at both levels, the reset simulation, SLVT share, channel width, outline goals and no 128x64 1R1W in
  any netlist.

What is open, with its best figure:

* Clock skew through both levels: 105.1 ps at SS against 100 ps (closure run 3; 123.8 ps in closure run 1). The
  eight partitions' clock pins now lie within 8 ps of each other; what is left is each partition's own spread of
  about 97 ps (90.5 ps by sign-off's figure, against its 70 ps share).
* Partition setup -0.7 ps at SS on one feedthrough hop (closure runs 2 and 3), after three attempts on it
  (runs/partition_hop_1.rst, runs/closure_run_1.rst).
* Flat timing: hold -10.3 ps at FF on 212 endpoints, the worst on the top's verdict registers from their input ports,
  and crossbar data into partitions 2 and 3 up to -1.8 ps; the top's own run passes hold by 2.9 ps.
* DRC: 200 M4 spacing markers on the top's sampled windows, between the router's wires to the SRAMs' signal pins and
  the partition's M4 bars over their supply pins.
* 243 logic cells of the verdict region stand in the spine below the band.
* The top's view against flat timing: 18 output figures more than 5 ps optimistic, up to 20.7 ps.

## Targets and results

Each figure names the run behind it (runs/index.rst) and the commit of the scripts that built it. Bench figures are
from the RTL and from the routed netlists of both levels together. Timing of each level is `signoff run`'s, on its
extracted wires with the partition's views at the top. Flat timing and the clock through both levels are the
project's own scripts, on both levels' netlists and sign-off's parasitics. Closure run 1 is commit ce95693; closure
run 3's partition is commit 152c7c7 and its top 1ce05e5.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| first beat at the egress pins | within 8 cycles | 7 cycles (RTL and routed netlists) | bench run `latency`; `make routed-bench` in closure run 3, 1ce05e5 |
| Flit Marker placement | first new flit 8 cycles after the verdict and after the TLP | 0 errors (RTL and routed netlists) | bench runs `markers`, `marker_ends`; `make routed-bench`, closure run 3 |
| credit rollback | counted in the next credit check | held | bench run `markers` |
| sustained egress rate | 1000 beats per 1000 cycles | 1000 (RTL and routed netlists, four start states) | bench run `workload`; `make routed-bench`, closure run 3 |
| coverage of the RTL | 90% of lines and branches | 100%, 100% | `signoff run --only coverage` (CI); closure run 3 |
| no 128x64 1R1W in any netlist | none | none in the synthesized, routed and hand-off netlists of both levels, and not in the platform copy | `make check-128x64`, closure run 3 |
| setup slack, partition | >= 0 at SS | -0.7 ps (one feedthrough hop) | closure run 3, 152c7c7, sign-off |
| hold slack, partition | >= 0 at SS and FF | passes (+4.7 ps at FF) | closure run 3, sign-off |
| setup and hold, top | >= 0 | passes: setup +0.2 ps at SS, hold +2.9 ps at FF, both modes | closure run 3, 1ce05e5, sign-off |
| setup and hold through both levels | >= 0 | setup passes at SS in both modes (+1.2 ps); hold -10.3 ps at FF in both modes (212 endpoints, the worst at the top's verdict registers) | closure run 3, `make flat-timing` |
| starting utilization | partition 54%, band 52% | 55.2%, 50.9% | partition routing 3, top placement 2 |
| channels between partitions | at most 12 um | 6.43 um | closure run 3, `make check-top-floorplan` |
| clock skew, insertion delay | 100 ps, 600 ps through both levels | 105.1 ps, 539.8 ps at SS (79.8 ps, 389.8 ps at FF) | closure run 3, `make clock-report-hierarchy` |
| SLVT share of cells | at most 35% | partition 22.07%, top 31.50%, block 23.25% of 296,637 cells (final layouts) | closure run 3, `make check-slvt` |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.49%, top VSS 1.81% and VDD 1.85% (both pass) | closure run 3, sign-off |
| placed cells | about 32,000 a partition, 37,000 top (plan, Size) | 32,436 a partition, 37,149 top | closure run 3, `make check-slvt` |

What is open is listed in `signoff/pending`, one row a miss with its figure.

## Hand-off

`make handoff HANDOFF_RUN="..."` writes, for the partition and the top, the GDS, the LEF, the netlist, Liberty
timing views and sign-off's SPEF at SS, TT and FF, a standalone SDC of each mode and corner (every reference arrival
written as a number, read back against the project's SDC), the pin order of each edge in port order, and a manifest
of every file with its checksum, commit and run. The hand-off of record is release 1.0's (commit 2f7f018, written
by its `make signoff`); closure run 3 wrote one of its own in its build folder (hand-off step PASS, 32 files, manifest
naming 1ce05e5), which is not a release. Chip integration's notes are in doc/integration.rst. The top's views are
estimates wherever they rest on the partition's view or the typical-only SRAM models; they carry the SDC's derates on
their setup and hold arcs but not on their clock-to-output arcs (`make handoff-abstract-check` fails on 18 output
figures, see `signoff/pending`).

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
(`signoff run --release`) in a folder of its own. A whole run takes three to four hours (closure run 1: 3 h 20 min from an
empty folder, 1 h 9 min of it the partition's layout; closure run 3's partition layout with its ECO round 1 h 31 min
and the rest 2 h 15 min; release 1.0: 4 h 10 min), so it runs outside CI.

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
