Partition routing 9
===================

Partition routing 8 run again from its floorplan with four changes, on 8 threads: the macros' supply pins covered
by an M4 bar along their whole length, the smallest delay cell (HB1xp67) ahead of the verdict registers, 10 ps of
hold margin on the global routes, and two changes to the global-route stage that its first attempts called for.
Its views and GDS are the partition inside top routing 7.

Macro supply pins
-----------------

The register files' and SRAMs' supply pins are M4 bars 96 nm tall across the macro, and the deck reads them from the
abstracts as layout. Partition routing 8 put a 120 nm bar over each via pad on them, which crossed the pin and
left a bend at each corner (42 M4.AUX.3 markers). The grid script now covers each pin along its full length with a
bar 12 nm taller on both sides, so that pin, bar and via pads merge into one rectangle::

  macro supply pins covered by 120 nm bars: 736

Sign-off's drc check reads no marker in the judged rules on its 36 windows.

Global route
------------

Three attempts were made, each judged on its global route.

* Feedthrough buffers a third of the way in from the west pins, to cut the 45.5 ps that partition routing 8's
  buffer spent on its wire to the east pin: 52 congested areas, all in the column of 384 buffers at x = 14 to 18 um
  in the north zone. Reverted. The 45.5 ps turned out to be a detoured route (21.5 fF and 3.9 kohm on
  ``verdict_out_seq[176]``, against about 13.5 fF on a straight one), not the buffer's position.
* As partition routing 8: overflow cleared in 8 congestion iterations, but the repairs' incremental routes left 14
  pins at up to 402 ps of slew against 320 ps (``u_input_port/_4366_/A``), and a feedthrough net rerouted around
  the north zone missed its hop by 26.9 ps. Its detailed route was stopped after three iterations.
* With the worst 2% of nets kept through the congestion iterations and a last ``repair_design`` after the repairs:
  no overflow after 10 iterations, no slew violation, setup -14.8 ps at SS on ``verdict_out_seq[195]`` (23.9 fF on
  its net) and -12.9 ps on a verdict register, hold +6.0 ps at FF.

Detailed route
--------------

The router went from 17,856 markers to none in 5,002 s (partition routing 8 kept 1 marker after 20 iterations).
The ECO stage read setup -14.5 ps, hold +5.4 ps and shift-mode hold +7.4 ps on extracted wires, and its repair is
off for the partition, so the routed database went on unchanged.

Sign-off
--------

``signoff run`` from a second checkout with this partition in its build folder::

  SIGNOFF FAIL egress_partition (not signed off): 24 passed; failed: routing, drc, electrical; open: slack

Routing and drc fail only because their pending rows no longer match a miss. The misses:

* setup -16.9 ps at SS on 9 endpoints, from ``verdict_in_seq[218]`` through the feedthrough buffer and the delay cell
  to ``u_tracker/verdict_seq[1][58]``, where the feedthrough net holds 25.4 fF, and -8.8 ps on 3 feedthrough outputs
  (``verdict_out_seq[165]``), -3.8 ps on one in shift mode;
* slew 328.3 ps against 320 ps at SS on 10 pins of the tracker (``u_tracker/_10686_/A1``).

========================================= ======================= =======================
figure                                    partition routing 8     this run
========================================= ======================= =======================
router markers                            1                       0
drc markers in judged rules               42 (M4.AUX.3)           0
setup at SS                               -22.7 ps (4)            -16.9 ps (9)
feedthrough hop at SS                     -2.1 ps (3)             -8.8 ps (3)
hold at FF                                -0.7 ps                 +5.4 ps (passes)
slew at SS                                passes                  328.3 ps on 10 pins
port-register skew at SS                  40.7 ps                 38.6 ps
clock skew at SS (sign-off figure)        90.4 ps                 89.9 ps
clock-pin slew at TT                      passes                  49.8 ps
static drop, VSS                          0.561%                  0.495%
internal clock latency (view), SS / FF    n/a                     238.0 / 166.7 ps
placed cells                              32,295                  32,455
========================================= ======================= =======================

Both remaining misses sit on long routes: the verdict feedthrough nets that the router detours through the north
zone, and tracker nets that grew after the last slew repair on the global routes. The ECO stage's repair on
extracted wires would reach both. It is off for the partition. Run by hand on a copy of the routed database with
ECO_REPAIR=1 and the fresh repair session of top routing 7, it stopped in setup repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker/place3901/Y' and net
  'u_tracker/net3900' at grid (56145, 205485): found route to 1 pins, expected 31

so this database went on without it.
