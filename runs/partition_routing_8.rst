Partition routing 8
===================

The partition of partition routing 7, rebuilt from its grid in a folder of its own (``build/partition_r8``) while
the top was routed, with three changes. Every stage ran on 6 threads.

Changes
-------

* Via bars. The 120 nm M4 bars over the macro grid's via pads now stand 24 nm beyond the pad at both ends as well,
  and are centred on the pad rather than on the via's origin. In partition routing 7 the bar and the pad shared their
  ends, and the deck read a bend at the pad's two lower corners (42 ``M4.AUX.3`` markers)::

    GDS at (41.232, 137.232):  bar  40/0 (41.232,137.220;41.448,137.340)
                               pad  40/0 (41.232,137.232;41.448,137.328)

* Clock-wire repair. ``repair_clock_nets`` is offered only the tree's own buffer (BUFx12f). It had taken a BUFx2 on
  the gated leaf of the register block, whose registers then stood 70.7 ps after the mean at SS (the port-skew
  miss). A first attempt barred only the other buffers, and the repair took the delay cell HB1xp67 on the clock
  pin's wire: that tree gave -815 ps of setup at the start of global route and was stopped during detailed routing.
  The delay cells are barred too now.
* Repair margins on global routes. Sign-off read 35 ps less setup slack than the global routes on the reset path
  into a clock gate's enable (+20.2 against -15.3 ps at SS) and found 22 pins over the slew limit that the repair had
  left clean, so the partition's repairs on global routes take 25 ps of setup margin and 20% of slew margin (5 ps
  and 10% before; the top keeps those).

Tree and routing
----------------

====================================== ===================== =====================
figure                                 partition routing 7   this run
====================================== ===================== =====================
clock tree cells                       682                   644
leaf balance buffers                   75                    37
hold buffers at the tree               2,366                 2,286
setup, hold at the tree (estimates)    -2.0 ps, +25.6 ps     -2.1 ps, -0.8 ps
setup, hold at global route            +1.7 ps, +5.1 ps      -20.1 ps, +5.3 ps
global route overflow                  0                     0
detailed route                         4,456 s, 3 markers    5,944 s, 1 marker
====================================== ===================== =====================

The 25 ps setup margin did not carry through global route: repair left three verdict paths into the tracker's
second verdict register at up to -20.1 ps (``u_tracker/verdict_seq[1][65]``), where partition routing 7 had
+1.7 ps. The detailed route ran on 6 threads beside the top's and ended at its 20th iteration with one marker, at
the same place as partition routing 7's three (M3 beside VDD at x 17.2 um, y 201.1 um, ``u_tracker/_06905_``).

The ECO stage routed the nets with a pin within 1 um of that marker again. Its first pass left 1,090 markers and its
second was at 825 after 12 minutes, so it was stopped and ``routed.odb`` was copied to ``eco.odb`` by hand; the one
marker stands in sign-off. A trial of the same stage on partition routing 7's routed database showed the pin-access
retry at work: its first attempt stopped on the scan enable pin of partition routing 7, the second routed that net
again too and passed the point where the first had stopped (6,619 markers after its first pass), before it was
stopped for memory.

Sign-off
--------

``signoff run signoff/egress_partition.toml -j 4`` ran from a second checkout of this commit's scripts whose build
folder names ``build/partition_r8`` as the partition (the lock is not compared there, since that checkout has none
beside it): "SIGNOFF FAIL egress_partition (not signed off): 22 passed; failed: lvs, clocks, electrical; open:
routing, drc, slack". The three failures are pending rows that no longer fail ("nothing fails under the pending row
egress_partition:lvs: remove the row"), so LVS, the clock checks and the electrical checks pass on this layout.

===================================== ================================ ====================================
check                                 partition routing 7              this run
===================================== ================================ ====================================
setup, SS                             -15.3 ps, 10 endpoints (``rst``  -22.7 ps, 4 endpoints
                                      to the assembler's clock gate    (``verdict_in_seq[225]`` to
                                      enable); hop -0.8 ps             ``u_tracker/verdict_seq[1][65]``);
                                                                       hop -2.1 ps on 3 outputs
hold, FF                              -0.6 ps on one scan input        -0.7 ps on one input
                                                                       (``xbar_data[232]``)
port-register skew, SS                70.7 ps, fails                   40.7 ps, passes (45.5 ps)
clock skew (sign-off figure)          108.2 ps                         90.4 ps
clock-pin slew, TT                    56.0 ps                          50.6 ps
slew                                  22 pins over 320 ps at SS        passes
router markers, LVS                   3 (shorts to VSS), fail          1 (spacing to VDD), pass
DRC                                   42 ``M4.AUX.3``                  42 ``M4.AUX.3``
static drop                           0.562%                           0.561%
placed cells                          32,373                           32,295
===================================== ================================ ====================================

The reset path into the clock gate's enable and the slew misses are gone with the margins, and the clock checks pass
with the strong repair buffers. The verdict paths into the tracker's second register are now the worst, as the
global route already showed.

The bars did not clear ``M4.AUX.3``: the markers moved with the bars' new corners, for example to (11.51, 137.23)
and (11.77, 137.23) for a pad at x 11.53 to 11.75 um. The deck takes the register files, which have no layout, as
their LEF pins, so each bar crosses the macro's own 96 nm M4 supply pin and the union bends at the bar's corners.
The fix is an M4 shape 120 nm tall along the whole pin rather than a bar at each via; it is not built yet.

This partition is not the one inside top routing 6, which was built and signed off on partition routing 7's views
and GDS while this one was routed.

The routed GDS, M1 to M7 (``runs/partition_routing_8.png``, ``scripts/gds_png.py``):

.. image:: partition_routing_8.png
