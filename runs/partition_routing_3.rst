Partition routing 3
===================

The partition routed to its final database: the verdict feedthrough buffer moved next to its west pin with the
verdict registers behind it (``flow/partition/place.tcl``), the registers' own HB2 delay cells, the 32 um north
zone, and layer adjustments of 0.40 (M2), 0.20 (M3) and 0.10 (M4 to M6).

Stages
------

From ``build/partition/logs``::

  cells: placed 31221, clock tree 729, setup repair 16, hold repair 2560 (2560 named hold)
  global route overflow areas: 0
  [INFO DPL-0001] Placed 32907 filler instances.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 275341 um.
  [INFO ANT-0002] Found 0 net violations.
  detail_route 3561.15 s

Detailed routing took 59 minutes on 8 threads beside other runs, in 14 iterations.

Timing
------

============================== ========== ========== ========== ==========
stage                          setup SS   hold SS    setup FF   hold FF
============================== ========== ========== ========== ==========
clock tree (estimates)         +11.7      +17.9      +39.0      +2.5
global route (estimates)       -31.1      +18.4      -0.9       +1.4
routed, extracted, ``func``    +46.9      -4.4       +57.6      -20.1
routed, extracted, ``shift``   +51.9      -2.2       +62.6      -20.1
============================== ========== ========== ========== ==========

Figures in ps, worst slack, from the ECO stage's report on the routed database (``flow/route/eco.tcl``, OpenROAD's
extraction with the platform's rules). At global route the feedthrough hop and the verdict registers missed
setup by up to 31 ps; extracted wires gave them 47 ps. Hold misses at FF, 422 endpoints, the worst at the register
files' write data pins (``u_staging_ram/g_bank[0].g_lane[3].u_regfile/wdata_in[44]``, -20.1 ps).

ECO
---

The ECO stage repaired hold on the routed database (hold buffers, 885 nets routed again). Its incremental global
route ended with congestion (GRT-0116) and, with congestion allowed, the detailed route's first pass reported
1,133,501 markers at 80%, so the run was stopped. The ECO's repair is now run only when ``ECO_REPAIR=1``; the routed
database is kept as the final one with its hold misses, which stand in ``signoff/pending``.
