Closure run 6
=============

The first full run of the RTL with its two repairs (the tracker's drop flags, dbbd06d, and the register port's core
reset copy, 7a7d940) and of the shift-mode budgets that the plan gives the partition (scan ports 7.0 ns,
``scan_en`` 5.0 ns and timed, the hop 70 ps, ff44f48). ``SIGNOFF_RELEASE=1 make signoff`` started at ff44f48 in a
clean checkout with an empty build folder, layouts on 8 threads, on a machine new to the project. The run did not
reach the top: the partition's detailed route left 85 markers, the ECO stage's second route of their nets left 45,
and the run was stopped in the ECO stage's route after its repair round, since the partition could no longer pass
and the top could not have been built in the time left.

The checkout took in, from later commits, files that no stage built so far had read (none is a prerequisite of a
layout stage):

* at 057f734, before the partition's ECO stage ended: the bench (``tb/``, both ``designs/*.json``), the reset
  qualifier check and its make targets, and flat timing's scan enable report;
* at e79fc9f, before the top's tree stage: the top's shift SDC, whose first version failed sign-off's constrained
  check in CI's early run (``scan_en``'s paths from one clock's delay to the other clock's registers had no bound).

Partition
---------

The new netlist has 12 more flops a chain (2,185) and placed differently from closure run 5's (picture below, units
by colour). Its stages:

========================== ============ ==========================================================================
stage                      time         figures
========================== ============ ==========================================================================
synthesis to placement     about 4 min  8,753 um2 of cells after placement
tree                       112 s        2,143 hold buffers
global route               436 s        no overflow, setup -17.4 ps at SS, hold -28.1 ps at FF (verdict registers)
detailed route             7,131 s      19,604 markers after the first pass, 85 after the 21st
ECO stage                  over 2 h     942 nets (the markers' and those within 1 um) routed again, 45 markers
                                        left; setup -21.3 ps and hold -27.5 ps on the flow's extracted wires, one
                                        hold buffer; the route after that repair started from 6,605 markers, and the
                                        run was stopped there (20:14), 4 h 16 min after its start
========================== ============ ==========================================================================

The global route's hold repair stopped short on the verdict registers::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  u_tracker/verdict_seq[1][118]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  251.9  223.8  -28.1 (VIOLATED)

The markers sit in one place. Of the 126 left after the detailed route's 15th pass, 74 lie in one 5 um square at
x 40 to 45 um, y 205 to 210 um, in the north zone's east half, and 189 of the 197 module nets that they name are the
tracker's: the verdict match's lane selects (up to 45 pins a net) and its OA22, OA33 and AO21 trees. The cells fill
45% of that square, which is not among the 15 squares with the most pins (up to 543), so the cause is the wiring
through it rather than its density. Closure run 5's partition, with the same flow on the RTL before the repairs, routed with no marker.

.. figure:: closure_run_6_partition.png

   The routed partition's placement by unit, drawn from the detailed route's database by ``scripts/dump_placement.tcl`` and ``scripts/layout_png.py``
   (tracker red, input port green, credit gate orange, aligner blue, assembler purple, replay buffer brown,
   registers pink).

Sign-off on the routed partition (trial)
-----------------------------------------

``signoff run signoff/egress_partition.toml -j 4 --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on a copy of the detailed route's database (before the ECO stage), with this tree's configuration::

  FAIL  electrical   fail slew/func/SS: 11 pins over; worst u_tracker/place3723/A 0.3261 ns (at most 0.32)
  OPEN  slack        fail output_setup/func/SS: -0.021234 ns, verdict_in_seq[191] to verdict_out_seq[191]
                     fail setup/func/SS: -0.015557 ns, verdict_in_seq[262] to u_tracker/verdict_seq[1][102]
                     fail hold/func/SS: -0.025553 ns, verdict_in_seq[278] to u_tracker/verdict_seq[1][118]
  FAIL  clocks       fail port_skew/func/SS/clk_core: 0.067139 ns (at most 0.04545), verdict_seq[1][118] at 0.3098,
                     mean 0.2427; fail slew/func/TT: 67.121 ps (at most 60), u_regs/answer[23]
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed

The hold miss and the port skew come from one clock branch. At SS, ``u_tracker/verdict_seq[1][118]`` takes its clock
at 332.2 ps (hold path on extracted wires), 46.2 ps of it below its leaf buffer ``clkbuf_leaf_36_clk_core_regs``
through two long-wire repair buffers (``max_length4230``, ``wire4229``), while the reference register's leaf ends at
224.2 ps. The leaf's cluster reaches too far for its wire, as in the tracker branches of the clock-partition row.

The shift mode's misses are the functional ones (the hop -21.2 ps and the verdict registers' hold). A query of our
own on the same extracted wires at SS gives the scan ports and the scan enable their budgets with room:

============================== ============= ============= =================================================
path                           setup (ps)    hold (ps)     note
============================== ============= ============= =================================================
``scan_en`` (5.0 ns)           +1,311.2      +127.8        3.57 ns from the pin, a chain of 30 buffers
``scan_in`` (7.0 ns)           +2,681.1      +99.6
``scan_out`` (7.0 ns)          +2,725.4      +126.2
============================== ============= ============= =================================================

==================================== ======================== ========================
figure                               closure run 5            closure run 6 (routed)
==================================== ======================== ========================
hop setup at SS                      -0.7 ps                  -21.2 ps
verdict register setup at SS         passes                   -15.6 ps
hold at FF                           +4.6 ps                  -19.9 ps (-25.6 at SS)
port-register skew at SS             passes                   67.1 ps (45.45 ps)
router markers                       0                        85, 45 after the ECO stage's route
==================================== ======================== ========================

Trial after the run
-------------------

On a copy of the run's scanned partition, 4 threads, the tree stage with clusters held to 30 um instead of 40 um,
so that no leaf's wire would need a repair buffer, then the global route. Not kept:

=================================== ===================== =====================
figure at the global route's end    clusters 40 um (run)  clusters 30 um
=================================== ===================== =====================
setup at SS                         -17.4 ps              -8.1 ps
hold at FF                          -28.1 ps              -37.6 ps
register tree leaves                45                    47
tree stage setup skew at SS         166.7 ps              177.3 ps
overflow                            0                     0
=================================== ===================== =====================

The verdict registers still need about 252 ps of hold at FF, so their clock stays late against the verdict bus's
earliest arrival, and the smaller clusters moved the miss from setup to hold rather than removing it.

What was not run
----------------

The top was not built with this RTL, so its sign-off, flat timing, the clock through both levels, the hand-off and
the top's ``scan_en`` timing (4.0 ns against ``clk_core``) have no figure. The partition's own sign-off ran only on
the trial above. The bench on RTL (12 runs, coverage 100% of lines and branches), the mutants (28 of 30), the reset
qualifier check and CI's flow through placement with its early sign-off ran on e79fc9f and passed.
