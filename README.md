# Astoria-EGR egress repacker

The egress repacker is the cut-through flit-mode egress stage of a PCIe 6.0 switch. It takes switched TLPs from the
crossbar for eight x4 egress ports as 32-byte beats, stages them, packs them DW-aligned into 256-byte flits, keeps
32 flits per port for replay, and cancels a TLP whose ingress CRC verdict fails after it has left, with a Flit
Marker and a rollback of the egress credits. It is built on ASAP7 at 1.1 GHz as eight hardened partitions
(`egress_partition`) under a top (`egress_repacker`) that holds the verdict router, the credit-release sums and a
register port. Each partition uses eight 64x64 1R1W register files for staging and four 256x64 single-port SRAMs
for replay, 96 macros in all.

![Routed top with its eight partitions, M1 to M7 (closure run 9)](runs/closure_run_9.png)

The design is **not signed off**, and the hand-off of record is still release 1.0 (commit 2f7f018,
runs/release_1_0.rst), whose RTL carries both serious faults that were repaired after it (see RTL freeze): posted
traffic hangs behind TLPs that wait to be dropped, and the register port's capture of `reg_ack` and `reg_rdata` is
qualified by an asynchronously asserted core reset. No layout of the repaired RTL signs off yet, so no hand-off
carries the repairs.

The last layout that finished is closure run 9 (runs/closure_run_9.rst): `make signoff` at commit e932d8c from an
empty build folder, both levels, every step to its end; 6 of its 18 steps fail. Its hand-off views were written in
its build folder (label "make signoff at commit e932d8c") and are not a release. The partition FAILs on data slew
(329.1 ps against 320 ps at SS on five tracker pins) and is OPEN on slack (setup -9.7 ps into a verdict register,
the hop -6.0 ps, hold -2.7 ps at FF) and on its clock tree (port-register skew 64.8 ps, clock-pin slew 101.7 ps). The
top passes setup (+3.5 ps at SS) and hold (+2.7 ps at FF) in both modes; its sign-off FAILs on clock-pin slew (60.5
ps against 60 ps on one register), on the pending row of its former hold miss (removed after the run) and on its
record (recorded again after the run), and is OPEN on drc (4 M4 spacing markers) and levels. Through both levels,
setup misses by 6.83 ps, hold passes, and the clock has 151.3 ps of skew (insertion 572.6 ps within 600 ps). Every
miss stands in `signoff/pending` with its figure and cause.

What is closed:

* Function at both levels: the bench on RTL (16 items with this RTL), on each level's netlist beside the other's RTL
  (`signoff run`'s gatesim) and on both routed netlists together (`make routed-bench`, 48 runs from four start
  states, `early_drops` among them), equivalence, crossings, coverage, mutants (closure run 9).
* The requirement-4 latencies and the sustained rate, on RTL and on the routed netlists (closure run 9).
* At the top (closure run 9): setup (+3.5 ps at SS) and hold (+2.7 ps at FF) in both modes at every corner on the
  partition's views with their derates and input-slew tables, port-register skew (36.7 ps in a 45.45 ps window),
  static drop (1.86%), routing with no marker, LVS, the grid and the electrical checks. In the partition: routing with
  no marker, the other electrical checks, drc on the judged rules, LVS, the grid and static drop, the shift budgets of
  its scan ports and `scan_en` (+1,652.1 ps at SS).
* Through both levels (closure run 9): hold in both modes (+2.75 ps at FF), the shift mode's setup, and clock
  insertion (572.6 ps).
* Scan shift at both levels, the reset simulation, the reset qualifier check, SLVT share, channel width, outline goals
  and no 128x64 1R1W in any netlist (closure run 9).

What is open, with its figure (closure run 9):

* Partition timing and clock tree: setup -9.7 ps into `u_tracker/verdict_fail[18]`, the hop -6.0 ps, hold -2.7 ps
  at FF on first-stage verdict registers, whose clocks come late and for which the hold repair puts in no buffer;
  port-register skew 64.8 ps on 3 port registers behind the long-wire repair's buffers; clock-pin slew 101.7 ps at TT
  on 17 pins of one leaf; data slew 329.1 ps on the loads of one x1 scan flop's output.
* Top: clock-pin slew 60.5 ps at TT on one register of the release sums.
* Through both levels: setup -6.83 ps at SS (the partition's verdict register above, and `u_tracker/current_failed[0]`
  of each partition at -4.48 ps); clock skew 151.3 ps at SS against 100 ps, the latest sinks the partitions' late
  port registers and the earliest their replay SRAM clock pins.
* DRC: 4 M4 spacing markers on the top's sampled windows, at the west edge of two replay SRAMs inside partitions.
* 231 logic cells of the verdict region stand in the spine below the band.
* The top's view against flat timing (see Hand-off).

## Targets and results

Each figure names the run behind it (runs/index.rst) and the commit of the scripts that built it. Bench figures are
from the RTL and from the routed netlists of both levels together. Timing of each level is `signoff run`'s, on its
extracted wires with the partition's views at the top. Flat timing and the clock through both levels are the
project's own scripts, on both levels' netlists and sign-off's parasitics. Closure run 9 ran at e932d8c from an
empty folder (runs/closure_run_9.rst). `scripts/eco/rename_scan_trunk_nets.tcl` (added in 9d5e94b) gave closure run
8's final top its trunk net names; it runs on a top placed at eed5507, the flow names those nets itself since
76429c7, and it is outside the build and CI.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| first beat at the egress pins | within 8 cycles | 7 cycles (RTL and routed netlists) | bench run `latency`; `make routed-bench` in closure run 9 |
| Flit Marker placement | first new flit 8 cycles after the verdict and after the TLP | 0 errors (RTL and routed netlists) | bench runs `markers`, `marker_ends`; `make routed-bench`, closure run 9 |
| credit rollback | counted in the next credit check | held | bench run `markers` |
| sustained egress rate | 1000 beats per 1000 cycles | 1000 (RTL and routed netlists, four start states) | bench run `workload`; `make routed-bench`, closure run 9 |
| coverage of the RTL | 90% of lines and branches | 100% (640 lines), 100% (325 branches) | `signoff run --only coverage` (CI); closure run 9 |
| no 128x64 1R1W in any netlist | none | none in the synthesized, routed and hand-off netlists of both levels, and not in the platform copy | `make check-128x64`, closure run 9 |
| setup slack, partition | >= 0 at SS | -9.7 ps (verdict register, 4 endpoints) and -6.0 ps (hop, 2 endpoints) | closure run 9, sign-off |
| hold slack, partition | >= 0 at SS and FF | passes at SS (+9.5 ps), -2.7 ps at FF (7 endpoints) | closure run 9, sign-off |
| partition shift budgets | scan ports 7.0 ns, `scan_en` 5.0 ns, hop 70 ps | setup in shift mode passes, worst `scan_en` +1,652.1 ps at SS; the hop -6.0 ps as in the functional mode | closure run 9, sign-off |
| setup and hold, top | >= 0 | setup +3.5 ps at SS, hold +2.7 ps at FF, both modes (pass) | closure run 9, sign-off |
| setup and hold through both levels | >= 0 | functional setup -6.83 ps at SS (25 endpoints); hold +2.75 ps at FF in both modes and shift setup pass | closure run 9, `make flat-timing` |
| starting utilization | partition 54%, band 52% | 55.2%, 50.9% | partition routing 3, top placement 2 |
| channels between partitions | at most 12 um | 6.43 um | closure run 9, `make check-top-floorplan` |
| clock skew, insertion delay | 100 ps, 600 ps through both levels | 151.3 ps, 572.6 ps at SS (103.1 ps, 401.6 ps at FF) | closure run 9, `make clock-report-hierarchy` |
| SLVT share of cells | at most 35% | partition 20.95%, top 31.32%, block 22.25% of 298,158 cells (final layouts) | closure run 9, `make check-slvt` |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.49% on each rail, top 1.86% and 1.82% (all pass) | closure run 9, sign-off |
| placed cells | about 32,000 a partition, 37,000 top (plan, Size) | 32,610 a partition, 37,278 top | closure run 9, `make check-slvt` |

What is open is listed in `signoff/pending`, one row a miss with its figure.

## Hand-off

`make handoff HANDOFF_RUN="..."` writes, for the partition and the top, the GDS, the LEF, the netlist, Liberty
timing views and sign-off's SPEF at SS, TT and FF, a standalone SDC of each mode and corner (every reference arrival
written as a number, read back against the project's SDC), the pin order of each edge in port order, and a manifest
of every file with its checksum, commit and run. The hand-off of record is release 1.0's (commit 2f7f018, written
by its `make signoff`), and it carries both faults that the later repairs remove (see the top of this file); closure
run 9 wrote one of its own in its build folder (label "make signoff at commit e932d8c"), which is not a release,
since neither level signs off (runs/closure_run_9.rst). Chip integration's notes are in
doc/integration.rst. The top's views are estimates wherever they rest on the partition's view or the typical-only
SRAM models; their setup and hold arcs carry the SDC's derates and are tables over the input's slew, and their
clock-to-output arcs carry neither (`make handoff-abstract-check` fails on 25 figures of closure run 9, 17 of them
outputs, see `signoff/pending`).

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
(`signoff run --release`) in a folder of its own. A whole run from an empty folder takes about four and a quarter hours (closure run 9:
4 h 16 min, 1 h 25 min of it the partition's layout and 1 h 16 min the top's), so it runs outside CI.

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
| `scripts/` | the project's own checks and the CI driver; `scripts/eco/` ECO scripts of past runs, outside the build and CI, each naming the commit at which it runs |
