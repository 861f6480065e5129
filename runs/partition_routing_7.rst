Partition routing 7
===================

The partition rebuilt from synthesis on an empty build folder, with four changes: the clock pin moved to the
middle of the south edge, one BUFx16f beside the pin driving the wire to the tree's root, 120 nm M4 bars over the
macro grid's via pads, and views timed on sign-off's own parasitics. Every stage ran on 8 threads; the full
``signoff run`` ran on 4.

Changes
-------

* Clock pin. The top's new trunk runs along the south strip (top clock tree 11), so the pin is at the middle of
  the south edge, between the link inputs and the east half of the egress data.
* Pin driver. ``repair_clock_nets`` put one small buffer (``wire4288``) on the 100 um wire from the pin to the
  root this time. The stage takes it out and places ``clkbuf_pin`` beside the pin::

    repair buffers on the clock pin's net: 1 (wire4288)
    [INFO RSZ-0026] Removed 1 buffers.
    clock pin driver clkbuf_pin drives 2 pins

* Leaf balance. The long-wire repair had split one register leaf into two buffered branches, so the leaf held no
  register and the balance divided by zero (``domain error: argument not in valid range`` in the first tree
  stage). The leaves are now found again after that repair.
* Via pads. The M4 pad of the macro grid's M4-to-M5 vias is 96 nm tall, an even multiple of the 24 nm minimum
  (M4.W.3, 5,245 markers at the top in top routing 4). A 216 x 120 nm M4 bar is drawn over each of the 3,638
  pads.

Tree and routing
----------------

====================================== ===================== =====================
figure                                 partition routing 5   this run
====================================== ===================== =====================
cells after the tree (taps included)   34,111                32,373
clock tree cells                       684                   682
hold buffers at the tree               2,176                 2,366
setup, hold at the tree (estimates)    not recorded          -2.0 ps, +25.6 ps
setup, hold at global route            not recorded          +1.7 ps, +5.1 ps
global route overflow                  0                     0
detailed route                         7,299 s, 0 markers    4,456 s, 3 markers
====================================== ===================== =====================

The detailed route stopped at its 20th iteration with three markers, all on M3 beside VSS at x 17 to 20 um and y
199 to 201 um, where tracker nets pass the M2-to-M5 via stacks next to the west staging macros. The ECO stage
destroyed the wires of the marker nets and routed them again, and its router stopped ten minutes in::

  [ERROR DRT-1231] Pin u_tracker/verdict_seq\[0\]\[75\]$_DFF_P_/SE does not have access point

A second attempt that also routed every signal net with a pin within 5 um of a marker stopped on the same pin,
which stands 20 um from the markers. The stage now keeps the routed database when its router stops; for this run
``routed.odb`` was copied to ``eco.odb`` by hand, which is what the stage does in that case. The three markers
stand in sign-off.

The clock report on the tree stage's placement estimates (``make clock-report``) gives 338.5 ps of insertion and
113.2 ps of skew at SS. The latest registers are ``u_regs`` at the north-west corner, whose gated leaf has a
BUFx2 from the long-wire repair and a 67.4 ps transition at SS.

Sign-off
--------

``signoff run signoff/egress_partition.toml -j 4`` (21 minutes): 21 checks pass; failed: routing, ir (its pending
row no longer fails), drc, lvs, electrical, record; open: slack, clocks.

===================================== ================================ ====================================
check                                 partition routing 5              this run
===================================== ================================ ====================================
setup, SS                             -21.6 ps (verdict input to       -15.3 ps, 10 endpoints (``rst`` to the
                                      tracker)                         assembler's clock gate enable); the
                                                                       verdict hop -0.8 ps on one output
hold, FF                              +2.0 ps                          -0.6 ps on one scan input
mean register clock arrival, SS       272.1 ps                         251.4 ps
clock skew (sign-off figure)          95.9 ps                          108.2 ps
port-register skew, SS                65.0 ps                          70.7 ps (``u_regs/byte_count[1]``)
clock-pin slew, TT                    passes                           56.0 ps, passes
static drop                           0.923% (VSS)                     0.562%, passes the 0.6% share
slew                                  passes                           22 pins over 320 ps at SS (344 ps)
router markers, LVS                   0, pass                          3 (shorts to VSS on M3), fail
DRC                                   pass                             42 ``M4.AUX.3`` (M4 may not bend)
                                                                       at the new M4 bars, no M4.W.3
die area                              13,043 um2                       13,043 um2, within the 13,100 goal
===================================== ================================ ====================================

The M4 bars cleared the even-width markers but the deck now reports a bend at the two lower corners of bars on the
east macros, 12 nm above the bar's edge, where the via's own 96 nm pad meets the bar's edge. The bar and the pad
share their vertical edges; a bar wider than the pad was not tried. Why the static drop fell below the share was
not analysed. The setup miss is a new path (the synchronous reset into a clock gate enable), and the slew misses
are new; both were not analysed.

The clock pin's move did not cut the partition's skew: the late registers are now the configuration registers at
the north-west corner instead of the south zone's link registers.

The routed GDS, M1 to M7 (``runs/partition_routing_7.png``, ``scripts/gds_png.py``):

.. image:: partition_routing_7.png
