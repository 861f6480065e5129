# Astoria-EGR egress repacker

The egress repacker is the cut-through flit-mode egress stage of a PCIe 6.0 switch. It takes switched TLPs from the
crossbar for eight x4 egress ports as 32-byte beats, stages them, packs them DW-aligned into 256-byte flits, keeps
32 flits per port for replay, and cancels a TLP whose ingress CRC verdict fails after it has left, with a Flit
Marker and a rollback of the egress credits. It is built on ASAP7 at 1.1 GHz as eight hardened partitions
(`egress_partition`) under a top (`egress_repacker`) that holds the verdict router, the credit-release sums and a
register port. Each partition uses eight 64x64 1R1W register files for staging and four 256x64 single-port SRAMs
for replay, 96 macros in all.

![Routed top with its eight partitions, M1 to M7 (closure run 5)](runs/closure_run_5.png)

The design is **not signed off**. Since closure run 5 the RTL has two repairs (see RTL freeze) and the shift mode
has the partition budgets that the plan gives (scan ports 7.0 ns, `scan_en` 5.0 ns and timed, the hop 70 ps).
No run of this RTL has reached the top. Closure runs 6 and 7 (runs/closure_run_6.rst, runs/closure_run_7.rst), both
`SIGNOFF_RELEASE=1 make signoff` from an empty build folder, stopped in the partition's ECO stage: the detailed route
left markers on the tracker's verdict match under the verdict feedthrough (85, then 28 once the tracker's cells got
a free site on each side). With the verdict pins spread over the north zone (6f4e8d0) a trial of the same flow routed
the partition with no marker, and sign-off on that routed partition passes routing and the electrical checks and
reads setup -19.6 ps on two verdict registers, the hop -5.0 ps, hold -6.0 ps at FF and port-register skew 91.9 ps,
where the clock tree feeds single leaves from far branches. The latest run to its end at both levels is closure run
5 (runs/closure_run_5.rst), on the RTL before the repairs: partition OPEN on one hop (-0.7 ps), top setup +9.7 ps
and hold +3.0 ps, flat timing passing in both modes, 7 of its 19 steps failing. Release 1.0 (commit 2f7f018,
runs/release_1_0.rst) stays the last release and the hand-off of record. Every miss stands in `signoff/pending`
with its figure and cause.

What is closed:

* Function at both levels: the bench on RTL (12 runs with this RTL), on each level's netlist beside the other's RTL
  (`signoff run`'s gatesim) and on both routed netlists together (`make routed-bench`), equivalence, crossings,
  coverage, mutants. The netlist figures are closure run 5's, on the RTL before the repairs.
* The requirement-4 latencies and the sustained rate, on RTL and on the routed netlists.
* At the top (closure run 5): setup (+9.7 ps at SS) and hold (+3.0 ps at FF) in both modes at every corner on the
  partition's views with their derates and input-slew tables, static drop (VDD 1.85%, VSS 1.81% against 2.4%),
  clock skew, clock-pin slew and port-register skew (45.16 ps in a 45.5 ps window), routing with no marker, LVS, the
  grid and the electrical checks. In the partition: hold, slew and the other electrical checks, drc on the judged
  rules, routing with no marker, LVS, the grid and static drop (0.49%), clock-pin slew and port-register skew.
* Through both levels (closure run 5): setup (+1.2 ps at SS) and hold (+1.3 ps at FF) in both modes, insertion delay
  (549.4 ps at SS against 600 ps), skew at FF; scan shift at both levels, the reset simulation, SLVT share, channel
  width, outline goals and no 128x64 1R1W in any netlist.

What is open, with its best figure:

* The partition of this RTL, with the verdict pins spread (closure run 7's trial, before the ECO stage): setup
  -19.6 ps on two verdict registers, the hop -5.0 ps, hold -6.0 ps at FF, port-register skew 91.9 ps and clock-pin
  slew 98.9 ps.
* The top's `scan_en` in shift mode: -728.0 ps at partition 7's pin at SS on the global routes of the first top of
  this RTL (closure run 7's trial), through a chain of 33 buffers along the band where the plan leaves the top 1.0 ns.

* Clock skew through both levels: 117.6 ps at SS against 100 ps (closure run 5; 108.8 ps in closure run 4, 105.1 ps
  in closure run 3). The earliest sinks are the top's verdict registers, 54 ps ahead of the mean where the plan
  gives them 15 ps (since 3941a02 the tree stage sizes them after the band's delay, 22.1 ps ahead of the band at SS
  on the run's scanned top, not yet in a run); the partitions' own spread, about 101 ps (90.5 ps by sign-off's
  figure, against its 70 ps share), is set by single branches of the tracker (runs/closure_run_4.rst) and would miss
  alone.
* Partition setup -0.7 ps at SS on one feedthrough hop (closure runs 2 to 5), after four attempts on it
  (runs/partition_hop_1.rst, runs/closure_run_1.rst, runs/closure_run_5.rst).
* DRC: 2 M4 spacing markers on the top's sampled windows, at a via pad beside an SRAM's pin edge (200 before the
  partition's pin-end edit).
* 248 logic cells of the verdict region stand in the spine below the band.
* The top's view against flat timing (see Hand-off).

## Targets and results

Each figure names the run behind it (runs/index.rst) and the commit of the scripts that built it. Closure run 5's
figures are on the RTL before the two repairs, and closure runs 6 and 7 reached only the partition's ECO stage. Bench figures are
from the RTL and from the routed netlists of both levels together. Timing of each level is `signoff run`'s, on its
extracted wires with the partition's views at the top. Flat timing and the clock through both levels are the
project's own scripts, on both levels' netlists and sign-off's parasitics. Closure run 1 is commit ce95693; closure
run 3's partition is commit 152c7c7 and its top 1ce05e5; closure run 4 is commit ae15027 on closure run 3's partition
stages up to the ECO round; closure run 5 started at 9003da5 in an empty folder and ran its top at a1aeac9 (the
changes in between reach no partition stage).

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| first beat at the egress pins | within 8 cycles | 7 cycles (RTL and routed netlists) | bench run `latency`; `make routed-bench` in closure run 5 |
| Flit Marker placement | first new flit 8 cycles after the verdict and after the TLP | 0 errors (RTL and routed netlists) | bench runs `markers`, `marker_ends`; `make routed-bench`, closure run 5 |
| credit rollback | counted in the next credit check | held | bench run `markers` |
| sustained egress rate | 1000 beats per 1000 cycles | 1000 (RTL and routed netlists, four start states) | bench run `workload`; `make routed-bench`, closure run 5 |
| coverage of the RTL | 90% of lines and branches | 100%, 100% | `signoff run --only coverage` (CI); closure run 5 |
| no 128x64 1R1W in any netlist | none | none in the synthesized, routed and hand-off netlists of both levels, and not in the platform copy | `make check-128x64`, closure run 5 |
| setup slack, partition | >= 0 at SS | -0.7 ps (one feedthrough hop) before the repairs; -19.6 ps (verdict register) and -5.0 ps (hop) with this RTL | closure runs 3 to 5 (the same layout), sign-off; closure run 7's trial at 6f4e8d0, sign-off before the ECO stage |
| hold slack, partition | >= 0 at SS and FF | passes (+4.7 ps at FF) before the repairs; passes at SS (+10.3 ps), -6.0 ps at FF with this RTL | closure runs 4 and 5, sign-off; closure run 7's trial at 6f4e8d0, sign-off before the ECO stage |
| partition shift budgets | scan ports 7.0 ns, `scan_en` 5.0 ns, hop 70 ps | `scan_en` +1,311.2 ps, `scan_in` +2,681.1 ps, `scan_out` +2,725.4 ps of setup at SS; the hop as in the functional mode | closure run 6, the trial's extracted wires |
| setup and hold, top | >= 0 | setup passes (+9.7 ps at SS), hold passes (+3.0 ps at FF), both modes | closure run 5, sign-off |
| setup and hold through both levels | >= 0 | setup passes (+1.2 ps at SS), hold passes (+1.3 ps at FF), both modes | closure run 5, `make flat-timing` |
| starting utilization | partition 54%, band 52% | 55.2%, 50.9% | partition routing 3, top placement 2 |
| channels between partitions | at most 12 um | 6.43 um | closure run 5, `make check-top-floorplan` |
| clock skew, insertion delay | 100 ps, 600 ps through both levels | 117.6 ps, 549.4 ps at SS (76.8 ps, 389.5 ps at FF) | closure run 5, `make clock-report-hierarchy` |
| SLVT share of cells | at most 35% | partition 22.07%, top 30.98%, block 23.20% of 297,184 cells (final layouts) | closure run 5, `make check-slvt` |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.49%, top VSS 1.81% and VDD 1.85% (both pass) | closure run 5, sign-off |
| placed cells | about 32,000 a partition, 37,000 top (plan, Size) | 32,436 a partition, 37,696 top, of which 1,291 are the hold buffers of the top's tree stage, global route and ECO round (2,448 in closure run 4's 38,926) | closure run 5, `make check-slvt` |

What is open is listed in `signoff/pending`, one row a miss with its figure.

## Hand-off

`make handoff HANDOFF_RUN="..."` writes, for the partition and the top, the GDS, the LEF, the netlist, Liberty
timing views and sign-off's SPEF at SS, TT and FF, a standalone SDC of each mode and corner (every reference arrival
written as a number, read back against the project's SDC), the pin order of each edge in port order, and a manifest
of every file with its checksum, commit and run. The hand-off of record is release 1.0's (commit 2f7f018, written
by its `make signoff`); closure run 5 wrote one of its own in its build folder, which is not a release, and wrote it
again once its top SS view had been written again (runs/closure_run_5.rst). Chip integration's notes are in
doc/integration.rst. The top's views are estimates wherever they rest on the partition's view or the typical-only
SRAM models; their setup and hold arcs carry the SDC's derates and are tables over the input's slew, and their
clock-to-output arcs carry neither (`make handoff-abstract-check` fails on 25 figures, 19 of them outputs, see
`signoff/pending`).

## RTL freeze

The RTL was frozen at commit 322e5a4. A later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with it. Two repairs have changed it since (doc/plan.rst, section RTL freeze): the tracker frees
the entry of a TLP that fails before admission (dbbd06d, bench run `early_drops`), and the register port takes the
core reset through a two-flop synchronizer on `clk_reg` (7a7d940, `make check-reset-qualifiers`). Each test or check
failed before its repair.

## Building and testing

The project needs, as installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, and
for `make model` the Debian package `rumur`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs, side by side: the bench and coverage under
`signoff run --only lock,design,bench,coverage`, the mutant check, and the flow of the partition through placement
and of the top through its power grid on the partition's early views, with the project's floorplan checks, the
128x64 check, the reset qualifier check (and its bad case) and `signoff run --early` at both levels.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the partition and then on the top, writes the
hand-off, and runs the project's own checks (no 128x64 in any netlist, reset qualifiers, the top's view against flat timing, floorplan
checks on the final layout, scan shift at both levels, reset simulation, the bench on the routed netlists, flat
timing, the clock through both levels, SLVT share), each to its end, and prints a table of results. Steps that do
not depend on each other run side by side (the top's layout beside the partition's sign-off, the top's sign-off
beside the light checks, the hand-off beside flat timing). Layouts are built on 8 threads, a fixed count because the
router's result depends on it. With `SIGNOFF_RELEASE=1` each level also gets a run with the release bars
(`signoff run --release`) in a folder of its own. A whole run takes three to four hours (closure run 1: 3 h 20 min from an
empty folder, 1 h 9 min of it the partition's layout; closure run 3's partition layout with its ECO round 1 h 31 min
and the rest 2 h 15 min; closure run 4 from the top's global route 2 h 21 min; closure run 5 from an empty folder
4 h 26 min, 1 h 37 min of it the partition's layout; release 1.0: 4 h 10 min; closure run 6's partition spent
1 h 59 min in its detailed route and over an hour in its ECO stage), so it runs outside CI.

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
| `make routed-bench`, `make routed-bench-bad` | the bench's runs on both routed netlists together from random and all-ones starts, and its bad cases |
| `make scan-sim`, `make top-scan-sim` | shift simulation through every chain; `SCAN_SIM_CUT` / `TOP_SCAN_SIM_CUT` cut one to see it fail |
| `make reset-sim`, `make reset-sim-bad` | four-state reset simulation on RTL and netlists, and its bad case |
| `make flat-timing`, `make clock-report-hierarchy` | timing and clock insertion and skew through both levels on the final netlists and SPEF |
| `make check-slvt`, `make check-128x64`, `make clock-report` | SLVT share, the withdrawn macro, the partition's own clock |
| `make check-reset-qualifiers`, `make check-reset-qualifiers-bad` | top flops that take a signal which a reset pin asserts at once must settle while it is held, and the check's bad case |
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
