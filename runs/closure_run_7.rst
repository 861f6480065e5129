Closure run 7
=============

The second full run of the RTL with the tracker's drop flags and the register port's core reset copy, and of the
partition's shift budgets. ``SIGNOFF_RELEASE=1 make signoff`` started at 46c398e at 21:38 in a clean checkout with
an empty build folder, layouts on 8 threads. The only change from closure run 6 is a free site on each side of every
tracker cell at placement. The partition's detailed route left 28 markers in the same place as closure run 6's 85,
and the run was stopped at 00:35 in the ECO stage's route of their nets (121 markers after its 12th pass), once a
trial had shown the cause: the verdict feedthrough's pins, packed into the north zone's upper 21 um. With the pins
spread over the zone (6f4e8d0), the same flow routed the partition with no marker. The run did not reach the top.

Cause and fix
-------------

Closure run 6's detailed route left 85 markers, 74 of the 126 after its 15th pass in one 5 um square of the north
zone (x 40 to 45 um, y 205 to 210 um), on the nets of the tracker's verdict match. Its global route had no overflow,
and the square was not among the partition's busiest: its cells fill 44% of it, and its pins (396), the nets with a
pin in it (255) and the nets whose box crosses it (719) lie within the range of the north zone's other squares. The
markers are shorts and spacing between signal wires on M2 and M3 and the pads of the supply's M2 to M5 via stacks,
and end-of-line keep-outs on M4 and M5. What set the tracker's cells apart was their packing: 61% of them touched a
neighbour in their row, which leaves the router few legal ways down to the pins of the verdict match's AO and OA
cells. With a free site on each side (``set_placement_padding`` ahead of the global placement, kept by the
legalizer) 9% do. The placer's spread of the zone is unchanged: the cell density of each 5 um square stays within
3 points of closure run 6's.

Trials before the run
---------------------

Each trial ran on a copy of closure run 6's stages on 4 threads and was judged at the global route. The placement
and the tree stage repeat exactly across thread counts: the 4-thread trial's placed and tree-stage databases have
the same checksums as this run's on 8 threads.

* Fewer M2 and M3 tracks for the global route over the north zone's east half (x 33 to 57.5 um, y 196 to 214 um;
  M2 0.55, M3 0.40 and M4 0.20, then M2 0.45 and M3 0.30, against 0.40, 0.20 and 0.10 elsewhere): the global route
  still held overflow after its 50 extra iterations and began to drop the clock nets' wide rules (GRT-0273), also
  with the gaps. Stopped, not kept.
* A free site on each side of every tracker cell: kept.
* On top of the gaps, late registers moved at the tree stage to a nearer, earlier leaf (a register more than a
  buffer after the median, to a leaf within 20 um whose registers arrive at least a buffer earlier, where its setup
  slack allows): 52 registers to 8 leaves, 59 without a leaf in reach. Hold passed at the tree stage and at the
  global route, but the global route's setup fell to -29.2 ps (``u_tracker/verdict_valid[22]``) and the hop to
  -18.3 ps. Not kept. A first version, which took only leaves within half a buffer of the median, moved 40 and
  left the verdict registers where they were.

================================= ================ ================ ========================
figure at the global route's end  closure run 6    gaps (this run)  gaps, late registers
================================= ================ ================ ========================
setup at SS                       -17.4 ps         -6.1 ps          -29.2 ps
setup TNS at SS                   -46.2 ps         -14.4 ps         -110.1 ps
hold at SS                        -36.0 ps         -21.1 ps         +10.5 ps
hold at FF                        -28.1 ps         -24.3 ps         +0.6 ps
hold TNS                          -101.4 ps        -215.2 ps        0.0 ps
tracker cells touching another    61%              9%               9%
overflow                          0                0                0
================================= ================ ================ ========================

The hold misses left with the gaps are the ten verdict registers of one leaf (``clkbuf_leaf_5_clk_core_regs``). The
tree builder gave that leaf 30 registers from y 130 to 209 um and fed it from the south half of the tree through two
long-wire repair buffers, so that its registers arrive at 290.7 to 299.6 ps against a mean of 256.8 ps at SS on the
global routes, and the verdict registers among them need up to 29 ps more hold than their window leaves.

Partition
---------

========================== ============ ==========================================================================
stage                      time         figures
========================== ============ ==========================================================================
placement                  177 s        tracker cells touching a neighbour 9% (61% in closure run 6)
tree                       153 s        2,169 hold buffers
global route               549 s        no overflow, setup -6.1 ps at SS, hold -24.3 ps at FF (verdict registers)
detailed route             6,580 s      20,331 markers after the first pass, 28 after the 21st
ECO stage                  43 min       the route of the markers' nets again, from 10,289 markers to 121 after
                                        its 12th pass; stopped at 00:35
========================== ============ ==========================================================================

The detailed route's markers after each pass, against closure run 6's:

======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       4       5       10      15      18      19      20
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
run 6   19,604  7,541   7,128   2,009   1,045   683     284     126     108     106     85
run 7   20,331  7,022   7,206   1,605   825     487     186     75      32      28      28
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The 28 left stand in the same place, 15 of them in the two squares x 35 to 45 um, y 205 to 210 um, and 26 within
x 35 to 50 um, y 200 to 215 um. That part of the north zone lies in the band where the verdict feedthrough's 384
pins sit (y 204.7 to 225.7 um, every second track of M4 and M6), so that their straight wires hold half of the M4 and
M6 tracks there.

.. figure:: closure_run_7_partition.png

   The routed partition's placement by unit, drawn from the detailed route's database by ``scripts/dump_placement.tcl``
   and ``scripts/layout_png.py`` (tracker red, input port green, credit gate orange, aligner blue, assembler purple,
   replay buffer brown, registers pink).

Sign-off on the routed partition (trial)
----------------------------------------

``signoff run signoff/egress_partition.toml -j 2 --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on a copy of the detailed route's database (before the ECO stage)::

  OPEN  electrical   fail slew/func/SS: 28 pins over; worst u_tracker/verdict_seq[0][107]$_DFF_P_/SE 0.3788 ns (at most 0.32)
  OPEN  slack        fail setup/func/SS: -0.015066 ns, verdict_in_seq[234] to u_tracker/verdict_seq[1][74]$_DFF_P_/D; 6 of 9728 endpoints
                     fail output_setup/func/SS: -0.006102 ns, verdict_in_seq[234] to verdict_out_seq[234]; 6 of 669 endpoints
                     fail hold/func/FF: -0.022069 ns, verdict_in_seq[253] to u_tracker/verdict_seq[1][93]$_DFF_P_/D; 10 of 9728 endpoints
  OPEN  clocks       fail slew/func/TT: 77.818 ps (at most 60), u_tracker/verdict_seq[1][93]$_DFF_P_/CLK; 15 of 4370 pins over
                     pass port_skew/func/SS/clk_core: 0.037426 ns (at most 0.04545)
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  PASS  exceptions   3 of 3 items passed

========================================= ======================== ========================
figure (detailed route, before the ECO)   closure run 6            closure run 7
========================================= ======================== ========================
router markers                            85                       28
hop setup at SS                           -21.2 ps                 -6.1 ps
verdict register setup at SS              -15.6 ps                 -15.1 ps
hold at FF                                -19.9 ps                 -22.1 ps (-17.9 at SS)
port-register skew at SS                  67.1 ps                  37.4 ps (passes)
clock-pin slew at TT                      67.1 ps (18 pins)        77.8 ps (15 pins)
slew over 320 ps                          11 pins, 326.1 ps        28 pins, 378.8 ps
========================================= ======================== ========================

The hold misses and the clock-pin slew are the ten verdict registers of the long leaf above. The worst slew misses
are scan enable pins of first-stage verdict registers on the net of the scan enable's input buffer, a BUFx16f at the
west pin behind the shift mode's hold cell (HB4xp67), which drives 84 scan enable pins of the north zone's west half
directly. Closure run 6's were 11 data pins of the tracker.

Verdict pins spread over the north zone (trial)
-----------------------------------------------

The 384 verdict pins stood on every second track of M4 and M6 from the top of the north zone down to y 204.75 um,
so that their straight wires across the partition held half of the M4 and M6 tracks over the upper 21 um, the band
in which the tracker's verdict match and the markers lie. In the trial the pins take 384 of the zone's 574 places on the same tracks,
spread evenly from y 225.74 down to 194.38 um, so that the feedthrough holds about a third of the M4 and M6 tracks
over the whole zone. The flow was otherwise this run's (the tracker's gaps included), from the floorplan to the
detailed route, on 6 threads; its floorplan has the same pins as 6f4e8d0's.

======================= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass                    0       1       2       3       4       5       8       12      15      16
======================= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pins packed (this run)  20,331  7,022   7,206   1,605   825     487     358     102     75      47
pins spread (trial)     19,344  6,175   5,797   1,098   341     105     24      3       2       0
======================= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The trial's detailed route ended with no marker after 17 passes (5,807 s). Its global route had no overflow, setup
-15.9 ps at SS and hold -5.2 ps at FF. Sign-off on a copy of its detailed route's database (``--only
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,routing``, 4 threads)::

  FAIL  routing      fail pending/*: nothing fails under the pending row egress_partition:routing: remove the row
  FAIL  electrical   fail pending/*: nothing fails under the pending row egress_partition:electrical: remove the row
  OPEN  slack        fail setup/func/SS: -0.019587 ns, verdict_in_seq[152] to u_tracker/verdict_seq[0][152]$_DFF_P_/D; 2 of 9728 endpoints
                     fail output_setup/func/SS: -0.004967 ns, verdict_in_seq[152] to verdict_out_seq[152]; 2 of 669 endpoints
                     fail hold/func/FF: -0.006036 ns, verdict_in_seq[3] to u_tracker/verdict_seq[0][3]$_DFF_P_/D; 40 of 9728 endpoints
  OPEN  clocks       fail port_skew/func/SS/clk_core: 0.091926 ns (at most 0.04545), u_flit_assembler/marker_shift[3]$_SDFF_PP0_/CLK
                     at 0.3441, mean 0.2522; 7 of 1740 port registers over
                     fail slew/func/TT: 98.944 ps (at most 60), u_tracker/verdict_seq[0][2]$_DFF_P_/CLK; 14 of 4370 pins over

Routing and the electrical checks pass there. What is left is the clock tree's spread, now on other leaves (a flit
assembler port register 92 ps after the mean, the first-stage verdict registers' clock-pin slew), and the verdict
inputs' timing around it.

========================================= ======================== ========================
figure (detailed route, before the ECO)   pins packed (this run)   pins spread (trial)
========================================= ======================== ========================
router markers                            28                       0
hop setup at SS                           -6.1 ps                  -5.0 ps
verdict register setup at SS              -15.1 ps                 -19.6 ps
hold at FF                                -22.1 ps (10 endpoints)  -6.0 ps (40 endpoints)
port-register skew at SS                  37.4 ps (passes)         91.9 ps
clock-pin slew at TT                      77.8 ps                  98.9 ps
slew over 320 ps                          28 pins, 378.8 ps        none
========================================= ======================== ========================

Top on the spread-pin partition (trial)
---------------------------------------

The top's layout ran on the trial's detailed route (its database taken as the ECO stage's, then the finish stage
and the views on sign-off's parasitics), with ``make partition-gds abstract top-gds top-abstract`` on 8 threads at
6f4e8d0. It is the first top of this RTL. Its global route had no overflow; on its routes at SS (functional setup
-11.0 ps, hold +5.4 ps at FF) the shift mode reads::

  g_partition[7].u_partition/scan_en (egress_partition) 7203.3 7931.3 -728.0 (VIOLATED)
  g_partition[6].u_partition/scan_en (egress_partition) 7179.0 7415.9 -236.9 (VIOLATED)
  g_partition[5].u_partition/scan_en (egress_partition) 7187.9 6981.5  206.4 (MET)

The top's ``scan_en`` reaches partition 7 through a chain of 33 BUFx16f that the electrical repair put along the
band (3.3 ns from the pin at SS), and the partition's view takes 3,042 ps for its own tree. With the pin's 4.0 ns
input delay that leaves no room in the 10 ns shift cycle. The plan leaves the top 1.0 ns from its pin to the
partitions' pins (10 ns less the pin's 4.0 ns and the partition's 5.0 ns), so the top needs a fast trunk for
``scan_en`` rather than the repair's chain. Scan hold passes (+1.6 ps at FF at ``u_reg_port/access_wdata[23]``).
On the placed top, with ideal clocks, the same paths read +1.8 ps at partition 7, so the placement's timing
repair had nothing to act on: the propagated clock puts the input's reference 615.2 ps after the edge, against
275.3 ps at partition 7's clock pin, and the band's wires add the rest.

A setup repair in shift mode at the top's tree stage, on propagated clocks and placement estimates, took the miss
from -130.6 ps to +17.4 ps there with four threshold swaps, and the global route after it read -566.3 ps: the chain's
wires on global routes cost about 580 ps more than their placement estimates. Not kept; a trunk that reaches the
partitions' pins within the plan's 1.0 ns is still to be built.
The top's detailed route had not ended when this record was written.

What was not run
----------------

The top was not built in this run, and the top trial above was judged at its global route, so the top's sign-off,
flat timing, the clock through both levels and the hand-off have no figure with this RTL. The partition's own sign-off ran only as the two trials above,
on databases before the ECO stage. The bench, the mutants, the reset qualifier check and CI's flow are unchanged by
these commits and were not run again here, except CI's flow through the partition's placement with the spread pins
(below). The ECO stage's repair round and the finish stage did not run on either database.
