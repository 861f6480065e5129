# Astoria-EGR egress repacker

The egress repacker is the cut-through flit-mode egress stage of a PCIe 6.0 switch. It takes switched TLPs from the
crossbar for eight x4 egress ports as 32-byte beats, stages them, packs them DW-aligned into 256-byte flits, keeps
32 flits per port for replay, and cancels a TLP whose ingress CRC verdict fails after it has left, with a Flit
Marker and a rollback of the egress credits. It is built on ASAP7 at 1.1 GHz as eight hardened partitions
(`egress_partition`) under a top (`egress_repacker`) that holds the verdict router, the credit-release sums and a
register port. Each partition uses eight 64x64 1R1W register files for staging and four 256x64 single-port SRAMs
for replay, 96 macros in all.

![Top level after placement, each partition's own placement drawn inside it](runs/top_placement_2.png)

The design is **not signed off**. Both levels are synthesized and placed at full size, the partition's scan
chains are stitched and simulated, and a first partition clock tree misses its insertion and skew shares (241 ps
against 200 ps, 48 ps against 40 ps at SS). The top's tree, routing, GDS and the full `signoff` run have not been
done yet.

## Targets and results

Figures are from commit 322e5a4 unless a run says otherwise. Bench figures are from the RTL; the runs on netlists
(gate-level simulation) have not been made yet. Timing is at the SS corner with placement estimates and ideal
clocks, so it is not a sign-off figure.

| target | limit | measured | run |
| --- | --- | --- | --- |
| first beat at the egress pins | within 8 cycles | 7 cycles | bench, run `latency` |
| Flit Marker placement | first new flit 8 cycles after the verdict and after the TLP | 0 errors | bench, run `markers` |
| credit rollback | counted in the next credit check | held | bench, run `markers` |
| sustained egress rate | 1000 beats per 1000 cycles | 1000 | bench, run `workload` |
| no 128x64 1R1W in any netlist | none | none in both synthesized netlists | `make check-128x64` |
| setup slack at SS, partition | >= 0 | +6.4 ps (placed) | runs/partition_placement_2.rst |
| setup slack at SS, top | >= 0 | +68.0 ps (placed) | runs/top_placement_2.rst |
| hold slack at FF | >= 0 | top -0.05 ps before any hold repair | runs/top_placement_2.rst |
| starting utilization | partition 54%, band 52% | 54.1%, 50.9% | partition and top placement 2 |
| channels between partitions | at most 12 um | 6.43 um | runs/top_placement_2.rst |
| clock skew, insertion delay | 100 ps, 600 ps through both levels | partition alone 48.2 ps, 241.2 ps at SS; top not built | runs/partition_cts_1.rst |
| SLVT share of cells | at most 35% | partition 21.8%, top 29.0% | partition and top placement 2 |
| static IR drop | 3% per rail (0.6% partition, 2.4% top) | not run | |
| placed cells | about 22,000 a partition, 15,000 top | 29,150 a partition, 34,331 top | signoff/pending |

The limits of requirement 7 (clocks, uncertainty, derates, port budgets) are in the constraints, and the early
sign-off passes them at both levels on the placed databases. What is open is listed in `signoff/pending`.

## Building and testing

The project needs, as installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5, and
for `make model` the Debian package `rumur`. `build/` holds every result and is never committed.

The test command is `make ci`. It runs, side by side: the bench under `signoff run --only lock,design,bench`, the
mutant check, and the flow of the partition through placement and of the top through its power grid, with the
project's floorplan checks, the 128x64 check and `signoff run --early` at both levels.

| command | what it does |
| --- | --- |
| `make platform` | run-time copy of the ASAP7 platform without the withdrawn 128x64 register file |
| `make synth-partition`, `make synth-top` | synthesis by OpenROAD-flow-scripts |
| `make place` | partition floorplan, power grid and placement (`flow/partition/`) |
| `make scan`, `make scan-sim` | scan chains stitched on the placed partition, and the shift simulation through them |
| `make cts`, `make clock-report` | the partition's clock tree, and its insertion, skew and clock slew at SS and FF |
| `make abstract` | LEF and per-corner Liberty views of the placed partition |
| `make top-place` | top floorplan, power grid and placement on the partition's views (`flow/top/`) |
| `make check-partition`, `make check-top-floorplan` | the project's floorplan and scan checks |
| `make early-partition`, `make early-top` | `signoff run --early` on the placed databases |
| `make model` | the Murphi models of the link protocol and the tracker pipeline |
| `make feed-points` | copies the top grid's feed points into the sign-off configuration |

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
