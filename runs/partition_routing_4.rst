Partition routing 4
===================

The partition routed again from its clock tree with two fixes from the sign-off run of partition routing 3: clock
wires longer than 45 um get a buffer after the tree (``repair_clock_nets -max_wire_length 45``), and the global-route
stage's ``repair_design`` lifts the scan enable's case analysis, as placement does. Floorplan, grid and placement
were those of routing 3. Every stage ran on 4 threads beside other runs.

From ``build/partition/logs``::

  [INFO RSZ-0048] Inserted 25 buffers in 21 nets.
  cells: placed 31221, clock tree 754, setup repair 20, hold repair 2453 (2453 named hold)
  global route overflow areas: 0
  [INFO DRT-0199]   Number of violations = 0.
  detail_route 6258.29 s

Sign-off
--------

``signoff run signoff/egress_partition.toml`` in full on the final database (``build/signoff_r4``), against the run
of routing 3:

============================== ================================ ================================
check                          routing 3                        this run
============================== ================================ ================================
slack, setup SS                -33.8 ps (8 verdict registers)   -19.4 ps (11 endpoints, tracker)
slack, verdict hop             -22.8 ps                         -16.9 ps (5 outputs)
slack, hold FF                 -0.3 ps                          +1.6 ps
electrical                     344 ps on the scan enable tree   332 ps on 15 tracker data pins
clocks, slew at TT             92.5 ps on 21 pins               passes
clocks, port skew at SS        passes                           60.1 ps against 45.5 on 49 pins
ir                             0.906%                           0.906% (grid unchanged)
rtl                            fails                            fails (the run predates the
                                                                retimed entry; see below)
mutants                        24 of 30                         not run: the bench did not build
============================== ================================ ================================

Both fixes did what they were for: no scan enable pin and no clock pin is over its slew limit. The tree got worse
elsewhere: 49 port registers now sit 46 to 60 ps ahead of the mean at SS (``u_tracker/entry_marked[3]`` at 201.4 ps
against 261.4 ps), and sign-off's clock skew figure is 130.3 ps against 56.9 ps in routing 3. The 25 buffers on long
clock wires are the only change to the tree, so they are the first suspect, but the paths were not read in this
run. The mutant check's bench was built from a
test file that was being edited during the run, so that check did not run. The rtl check ran before the
``[[retimed]]`` entry for the tracker's arrays was added, and was run again on its own afterwards.

IR trial
--------

The drop is at the staging register files, whose M4 supply bars meet the core grid's M5 straps at three points
across each 8.36 um macro. On a copy of this final database with the grid rebuilt (``pdngen`` on the routed
database, signal wires left as they were), ``signoff run --only ir`` read:

============================================ ============== ==============
M5 straps                                    VDD drop       VSS drop
============================================ ============== ==============
0.12 um at 2.7 um (this run)                 0.906%         0.900%
0.216 um at 2.7 um                           0.561%         0.563%
0.12 um at 1.35 um                           0.547%         0.536%
============================================ ============== ==============

Both pass the partition's 0.6% share. The wider strap on the same pitch is taken into the grid script, since it
keeps the number of straps and leaves the tracks between them. It has not been through placement and routing yet,
so the partition's databases and the figures above are still those of the 0.12 um strap.
