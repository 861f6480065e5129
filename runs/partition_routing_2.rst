Partition routing 2
===================

Global route of ``egress_partition`` after the fixes of partition routing 1: a 32 um north zone, routability-driven
placement, and the verdict registers back on the register tree with a 30 ps minimum input delay on the verdict bus.
Layer adjustments 0.45 on M2, 0.30 on M3, 0.20 on M4 to M6, 50 extra iterations.

Placement and clock tree, from ``build/partition/logs/place.log`` and ``cts.log``::

  [INFO GPL-0042] Number of overflowed tiles: 848 (2.14%)
  cells: placed 31220, clock tree 742, setup repair 7, hold repair 2476 (2476 named hold)
  corner slow   clk_core  18.2 (hold)   0.3 (setup)
  corner fast   clk_core  -1.4 (hold)  31.4 (setup)

A short probe (5 iterations) of this database left 352 congested gcells, against 1,339 in routing 1. The full run
ended with 116, every one over capacity by a single track::

  [INFO GRT-0303] Global routing runtime = 00:06:17
  global route overflow areas: 116
  42 capacity:4 usage:5 overflow:1

======================== ==================== ===========
figure                   routing 1 (probe)    routing 2
======================== ==================== ===========
congested gcells         1,339                116
horizontal, vertical     629, 710             40, 76
======================== ==================== ===========

The gcells lie between y = 190 and 227 um, most of them just above the outer staging macros at the west and east
edges (capacity 4), where the verdict pins and the outer register files' pins share the few tracks that the power
straps leave. The nets named are again the tracker's, the verdict bus and the staging macros' pins.

Fix for the next run: the adjustments above M3 go from 0.20 to 0.10 and on M3 from 0.30 to 0.20, and on M2 from
0.45 to 0.40. The overflow is one track a gcell, and the detailed router keeps the margin that the remaining
adjustment gives.
