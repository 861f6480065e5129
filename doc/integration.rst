Egress repacker integration
===========================

The egress repacker (``egress_repacker``) is delivered to the chip as one hard block. It holds eight hardened
partitions (``egress_partition``) in a row, each with twelve SRAM macros, under a band of top-level logic along the
north edge, 295,766 cells and 96 macros in all. What is seen at its ports is specified in *Egress repacker
interface*, and the reasons behind the floorplan, the clock structure and the budgets are in *Egress repacker
plan*. Here we keep to what chip integration needs to place, connect, clock, power and time the block.

The hand-off files are those of release 1.0 (commit 2f7f018, built by ``make signoff`` from an empty build folder),
whose partition is partition routing 9 built again and whose top was built on that partition's views. The block is
not signed off. Release 1.0 changes these figures from the ones below: the clock through both levels reaches
596.2 ps of insertion and 110.7 ps of skew at SS (437.0 ps and 85.2 ps at FF), the top's setup at SS is -72.5 ps on
the crossbar class inputs of partitions 0 to 3, flat timing misses setup by 108.2 ps on the same inputs and by
17.4 ps on the verdict bus, and hold at FF by up to 5.6 ps, and the GDS holds 230 M4 spacing markers on the sampled
windows. Its outline, pins, layers, grid, feed points and static
drop (2.526% on ``VSS`` at partition 7) are those below.

The other figures in these notes, the clock latencies of each corner, the port slacks and the views' comparison
with flat timing among them, are from top routing 7 with partition routing 9 inside it and were not measured
again on release 1.0. Top routing 7 is the top rebuilt from its floorplan with the band's clock gates on a tree of
their own, narrower grid via stacks and no top routing on M7 over the partitions, and its ECO stage repaired hold on
extracted wires. Its tree was matched to the internal latency of partition routing 7's views, 21 ps above partition
routing 9's at SS. The open items are listed at the end.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - figure
     - block (``egress_repacker``)
     - partition (``egress_partition``)
   * - outline
     - 530.091 x 253.26 um
     - 57.51 x 226.8 um
   * - aspect
     - 2.09:1
     - 3.94:1 (tall)
   * - area
     - 134,250.8 um2
     - 13,043.3 um2
   * - core
     - x 1.080 to 528.984 um, y 5.940 to 252.180 um
     - 0.54 um inside the outline on every side
   * - signal routing
     - M1 to M7
     - M1 to M6
   * - supply
     - M1 and M2 rails, M7 straps, M8 and M9 mesh, pins on M9
     - M1 and M2 rails, M5 and M6 straps, pins on M6

Every place below is given for the block in R0. The partitions stand R0 at x = 20.736 + 63.936p um (p = 0 to 7)
and y = 8.64 to 235.44 um, with 6.426 um channels between them. The clock spine takes the west end (x below about
17.5 um), the strip below the partitions carries the clock trunk and the south edge's port buffers, and the band
(y 236.52 to 252.18 um) holds the top's own logic. Both outlines meet their RTL-freeze goals of 134,900 um2 and
13,100 um2 in sign-off.

No signal net of the top is routed above M7 and none of a partition above M6 (sign-off routing check). The top's M7
carries 2,269 um of signal wire besides its straps, and M8 and M9 carry supply only. The LEF obstructs M1 to M9
over the whole outline, so the chip routes nothing over the block and connects to it only at its pins.

Pins
----

Every signal pin of the block is on the north, south or west edge. Pins are 0.24 um deep. The groups of an egress
port stand straight above and below its partition, at the same x as the partition's own pins.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 22 16

   * - edge
     - ports
     - layer
     - place
     - least pitch
   * - north, over the spine
     - ``verdict_`` of all 32 ingress ports (384)
     - M3, M5, M7
     - x 1.09 to 17.49 um
     - 0.072, 0.096 and 0.128 um
   * - north, above partition p
     - ``xbar_`` of egress port p (293)
     - M5
     - partition x + 4.62 to + 56.17 um
     - 0.144 um
   * - north, above partition p
     - ``credit_release_`` of ingress ports 4p to 4p+3 (144)
     - M7
     - partition x + 0.21 to + 57.30 um
     - 0.384 um
   * - south, below partition p
     - ``egress_`` (258) and ``link_`` (36) of egress port p
     - M5
     - partition x + 0.97 to + 56.51 um
     - 0.144 um
   * - south-west corner
     - ``clk_core``
     - M5
     - x 2.076 um
     -
   * - west, along the band
     - ``reg_`` (83), ``scan_`` (8), ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - M4, M6
     - y 236.60 to 252.11 um
     - 0.144 um on M4, 0.128 um on M6

The order along each edge is west to east on the north and south edges and north to south on the west edge, as
the pin order of the hand-off lists it. Bus bits ascend in that direction.

* Over the spine, for ingress port i = 0 to 31 in turn: ``verdict_valid[i]``, ``verdict_fail[i]``,
  ``verdict_seq[10*i +: 10]``. Each pin is on one of M3, M5 and M7.
* Above partition p on M5: ``xbar_data[256*p +: 128]``, ``xbar_valid``, ``xbar_sop``, ``xbar_eop``, ``xbar_len``,
  ``xbar_class``, ``xbar_ready``, ``xbar_data_credits``, ``xbar_ingress_port``, ``xbar_ingress_seq``,
  ``xbar_known``, ``xbar_fail``, ``xbar_data[256*p + 128 +: 128]``. Each field is the group of port p, for example
  ``xbar_ready[3*p +: 3]``.
* Above partition p on M7, for ingress port i = 4p to 4p+3 in turn: ``credit_release_hdr[12*i +: 12]``,
  ``credit_release_data[24*i +: 24]``.
* Below partition p: ``egress_data[256*p +: 128]``, ``egress_valid``, ``egress_sof``, ``link_ready``,
  ``link_credit_valid``, ``link_credit_class``, ``link_credit_hdr``, ``link_credit_data``, ``link_ack_valid``,
  ``link_ack_nak``, ``link_ack_seq``, ``egress_data[256*p + 128 +: 128]``.
* West edge: ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_en``,
  ``scan_mode``, ``scan_in``, ``scan_out``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``.

The place and layer of every pin is in the pin order of the hand-off. The partition's own pins, which matter only
to a user of its views, are these:

============ ========================================================================== ==========
edge         ports                                                                      layer
============ ========================================================================== ==========
north        ``xbar_`` (293), ``release_`` (13), ``cfg_`` (18), ``rst``, scan (5)       M5
south        ``egress_`` (258), ``link_`` (36), ``clk_core`` at x 28.716 um             M5
west         ``verdict_in_`` (384), y 194.38 to 225.74 um                               M4, M6
east         ``verdict_out_`` (384), on the rows of ``verdict_in_``                     M4, M6
supply       ``VDD`` and ``VSS``, 42 horizontal straps each, 0.288 um wide              M6
============ ========================================================================== ==========

Clocks
------

``clk_core`` enters at the south-west corner and is driven from the switch's clock spine. The SDC takes a
BUFx4_ASAP7_75t_R as its driver, which gives 23.6 ps of slew at the pin at SS. Inside, a trunk runs east along
the strip below the partitions to its middle under the channel between partitions 3 and 4. There a symmetric tree
drives a buffer below each partition's clock pin, and a wire climbs the channel to the band's tree (*Egress
repacker plan*, section Clocking). ``clk_reg`` enters on the west edge (M4, y 236.94 um) and clocks the register
port's front end alone.

We measure clock arrival through both levels with ``make clock-report-hierarchy`` on both levels' final netlists
and sign-off's parasitics. Latencies count from the ``clk_core`` pin, with the SDC driver's own delay (8.4 ps at
SS, 4.7 ps at FF) taken off.

===================================== ================ ================ ==========
figure                                SS               FF               limit
===================================== ================ ================ ==========
earliest register                     446.6 ps         319.8 ps
mean of all registers                 494.7 ps         354.3 ps
insertion (latest register)           562.9 ps         409.0 ps         600 ps
skew                                  116.3 ps         89.2 ps          100 ps
partitions' registers                 446.6 to 562.9   319.8 to 409.0
top's registers                       486.7 to 551.5   332.0 to 391.5
===================================== ================ ================ ==========

The typical corner was not measured. The partitions' own spread, about 97 ps at SS, is most of the skew, and
partitions 2 and 3 hold the latest registers. The band's clock gates now sit on a tree of their own from the band's
feed, so the gated registers of the credit-release sums no longer trail the band (they were the latest sinks, at
677.8 ps, in top routing 6).

The port budgets below count from the clock at one register of the top, the one nearest the mean arrival of the
top's own registers. The timer takes that register's late arrival for a maximum delay and its early arrival for a
minimum delay, so the block's neighbours are taken to be clocked at these times after the block's clock pin, as the
standalone SDC of the hand-off records them:

============ ============================== ============================== ==============================
clock        SS                             TT                             FF
============ ============================== ============================== ==============================
clk_core     517.5 ps late, 450.0 ps early  418.0 ps late, 364.5 ps early  366.8 ps late, 320.3 ps early
clk_reg      135.5 ps late, 113.2 ps early  98.6 ps late, 83.2 ps early    79.5 ps late, 67.8 ps early
============ ============================== ============================== ==============================

The midpoints lie within 0.1 ps of the mean register arrivals that the standalone SDC records (483.8, 391.3 and
343.5 ps for ``clk_core``). A neighbour clocked earlier or later moves every budget of its ports by the difference.

The timing views carry their own clock tree figures, the ``min_clock_tree_path`` and ``max_clock_tree_path`` of
the clock pin for a rising edge. They come from the abstracts and are estimates.

====================== ===================== ===================== =====================
view                   SS                    TT                    FF
====================== ===================== ===================== =====================
``egress_repacker``    215.5 to 241.7 ps     179.7 to 203.8 ps     161.6 to 184.2 ps
``egress_partition``   187.8 to 288.2 ps     150.0 to 232.2 ps     130.1 to 203.2 ps
====================== ===================== ===================== =====================

Both figures of the block's view lie far below every register's arrival through both levels (446.6 to 562.9 ps at
SS). We have not analysed the difference, so clock balancing at the chip should take the figures through both
levels.

Port budgets
------------

The top's budgets are the specification's, in the ``func`` mode. Every input is driven by a BUFx4_ASAP7_75t_R and
every output loaded with 5 fF. The setup uncertainty is 30 ps, the hold uncertainty 8 ps, and the derates are 0.95
early and 1.05 late. The slacks are those of sign-off, which times the top on the partitions' views (top routing 7).
For the ports that connect to a partition (``xbar_``, ``egress_`` and ``link_``) they rest on that abstract and are
estimates. Flat timing of both netlists, given below the table, does not.

.. list-table::
   :header-rows: 1
   :widths: 24 7 10 17 20 22

   * - ports
     - dir
     - clock
     - max / min delay
     - setup slack at SS
     - hold slack at FF
   * - ``xbar_`` inputs
     - in
     - clk_core
     - 410 / 0 ps
     - +20.5 ps
     - +2.5 ps
   * - ``xbar_ready``
     - out
     - clk_core
     - 455 / 0 ps
     - +201.2 ps
     - +79.6 ps
   * - ``verdict_``
     - in
     - clk_core
     - 500 / 0 ps
     - +56.4 ps
     - +2.8 ps
   * - ``credit_release_``
     - out
     - clk_core
     - 455 / 0 ps
     - +245.7 ps
     - +26.9 ps
   * - ``egress_``
     - out
     - clk_core
     - 320 / 0 ps
     - +327.2 ps
     - +48.9 ps
   * - ``link_``
     - in
     - clk_core
     - 365 / 0 ps
     - +104.1 ps
     - +2.4 ps
   * - ``reg_`` inputs
     - in
     - clk_reg
     - 4,000 / 0 ps
     - +5,695.8 ps
     - +23.0 ps
   * - ``reg_ack``, ``reg_rdata``
     - out
     - clk_reg
     - 4,000 / 0 ps
     - +5,820.3 ps
     - +48.1 ps
   * - ``rst_core_n``, ``rst_reg_n``
     - in
     - none
     - max delay 909 ps
     - +859.6 ps
     - not checked
   * - ``scan_in``, ``scan_out``
     - in, out
     - none
     - max delay 909 ps
     - +704.6, +1.4 ps
     - not checked

``xbar_ready`` takes the 455 ps of the other north-edge output, since the specification gives it none. Flat timing of
both netlists (``make flat-timing``) passes the verdict inputs. It gives -7.8 ps of setup at SS at ``xbar_class[14]``,
into the class ready register of partition 7, and misses at the class inputs of partitions 4 to 7, so as built
``xbar_class`` must be valid by about 402 ps after the reference clock instead of 410 ps. It also gives -15.0 ps of
hold at FF at ``link_credit_data[31]`` and ``xbar_valid[2]`` and -14.0 ps at ``xbar_data[494]``, so until that is
closed the crossbar's and the link layer's outputs must hold about 15 ps past the reference clock at FF. The +1.4 ps
at ``scan_out`` comes from the partition's view, and flat timing gives +272.9 ps there.

In the ``shift`` mode both clocks have a 10 ns period. ``scan_in`` and ``scan_out`` take 4 ns against the clock of
their chain, ``scan_en`` takes 4 ns against ``clk_core`` (see Scan), the register port keeps its 4 ns, and the
functional ports keep their functional budgets.

The cycle-level contracts with the neighbours are in *Egress repacker interface*, sections Crossbar contract,
Verdicts, Ingress credit release and Link contract, and are not repeated here.

Resets
------

============== ========================= ==================== ==============================================
reset          kind                      minimum low time     after release
============== ========================= ==================== ==============================================
``rst_core_n`` asynchronous, active low  16 clk_core cycles   ``xbar_ready`` rises within 8 cycles
``rst_reg_n``  asynchronous, active low  4 clk_reg cycles     an access may start in the first ``clk_reg``
                                                              cycle
============== ========================= ==================== ==============================================

Each reset is asserted at once and released through a synchronizer of its own domain. ``rst_core_n`` then passes
two registered stages in the band to each partition's synchronous ``rst``. Either reset may be applied alone, and
what that does to traffic and to a register access in flight is in *Egress repacker interface*, section Resets.
Verdicts and ``link_`` inputs are ignored until the cycle before ``xbar_ready`` first rises and are acted on from
that cycle, so the link partner must send nothing before then. The crossbar may transfer in the first cycle that
``xbar_ready`` is high.

The reset pins carry no clock in the SDC. They are bounded by a 909 ps maximum delay with no hold check, and the
worst recovery check, at a reset synchronizer, passes with +879.4 ps at SS. In scan mode (``scan_mode`` high) the
synchronizers are bypassed and the tester drives both resets directly.

Scan
----

The block has full scan with three chains. The ``shift`` mode holds ``scan_mode`` high and runs both clocks at
100 MHz, ``scan_en`` is high while the chains shift, and every clock gate is open while ``scan_en`` is high. Capture
with ``scan_mode`` high is not timed as a mode of its own.

``scan_en`` may change up to 4.0 ns after a rising edge of ``clk_core``. The block settles it at every scan flop and
clock gate on ``clk_core`` by the next rising edge, in the 5.97 ns that the 10 ns cycle leaves after the input delay
and the 30 ps uncertainty, and the shift mode times that path at both levels (each partition's own ``scan_en`` pin
with 5.0 ns of input delay). Its loads on ``clk_reg`` (the register port's 86 scan flops and two clock gates) are held
high in the SDC instead, because a path from a pin timed against ``clk_core`` to ``clk_reg`` registers is a crossing,
whose bound of one core period cannot hold a 4 ns input delay. The tester must change ``scan_en`` at most 4.0 ns
after a rising edge of ``clk_reg`` too. The path to those loads is short (the register port stands at the band's
west end, next to the pin), but it is not timed. Flat timing of both levels prints the layout's
figure (section SCAN ENABLE of its shift sessions). On closure run 8's layout at SS, ``scan_en`` settles at every
scan flop and clock gate on ``clk_core`` 3.74 ns after it reaches the pin, latest at the release sums' column 7 in
the band, with 2.08 ns of setup slack at the 4.0 ns input delay. The partitions' pins are reached through a
trunk of their own, and the latest partition scan enable (partition 7) keeps 2.23 ns of setup slack.

======= ========== ==================================== ========= ============================================
chain   clock      pins                                 flops     order
======= ========== ==================================== ========= ============================================
0       clk_core   ``scan_in[0]``, ``scan_out[0]``      19,030    1,550 top flops, then partitions 0 to 7 with
                                                                  2,185 each
1       clk_core   ``scan_in[1]``, ``scan_out[1]``      19,030    as chain 0
2       clk_reg    ``scan_in[2]``, ``scan_out[2]``      86        the register port's ``clk_reg`` flops
======= ========== ==================================== ========= ============================================

No chain output is inverted at the block pins. The four flops of the two reset synchronizers have an asynchronous
reset and are on no chain. ``make top-scan-sim`` shifted every chain without error on the stitched databases of top
routing 5 and partition routing 7, before the clock tree and routing. Top routing 6 was built from the same stitched
database of the top. The routed netlists have not been simulated in shift.

Register port
-------------

The register port is a four-phase request and acknowledge in the ``clk_reg`` domain, at 100 MHz and asynchronous
to ``clk_core``. The handshake, its timing in ``clk_reg`` cycles and the register map are in *Egress repacker
interface*, section Registers. ``reg_addr[1:0]`` are not read. The crossing into ``clk_core`` is inside the block,
so the chip sees the port as a plain ``clk_reg`` interface with the 4 ns budgets above.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its supply pins are the top's M9 straps,
88 for each net, 2 um wide and running the core's full height (y 5.931 to 252.189 um). The ``VSS`` straps start
at x 1.08 um and the ``VDD`` straps at x 4.08 um, each at a 6 um pitch.

Sign-off feeds each rail at bump sites 40 um apart. ``VDD`` sites are at x = 20 + 40i and y = 20 + 40j um, and
``VSS`` sites are offset by half a pitch in both directions (x = 40 + 40i, y = 40 + 40j), 78 sites a rail. Each site
stands for a 16 um pad over the M9 straps of its net, modelled as five points on each of the two or three straps under it.
The chip's bumps must be at least that dense, and that close to these places, for the drops below to hold.

The specification's static drop of 3% a rail is shared between the levels, because their drops add (*Egress
repacker plan*, section Power).

================================================ ========= ======================= =======================
level                                            share     VDD                     VSS
================================================ ========= ======================= =======================
partition (partition routing 9)                  0.6%      0.488% (3.42 mV)        0.495% (3.46 mV)
top, feed points to partition pins               2.4%      2.351% (16.5 mV)        2.526% (17.7 mV), over
sum                                              3%        2.839%                  3.021%, over
================================================ ========= ======================= =======================

The worst points are a staging register file and a macro clock buffer in the partition, and partition 1 for
``VDD`` and partition 7 for ``VSS`` at the top. Sign-off runs the analysis at the typical corner with the workload's power and states the drop
as a share of 0.7 V. Against the 0.63 V of the slow corner the plan's shares are 3.8 mV and 15.1 mV, which the
partition's drops stay within and the top's exceed on both rails. Sign-off does not judge that basis.

The power is an estimate, because the macros have typical-only views. Sign-off's power check gives 977.4 mW for the
block on the workload at TT, 120.7 mW a partition, of which the twelve macros take 104.8 mW. Each 256x64 takes
8.09 mW and each 64x64 9.05 mW, their Liberty power plus the specification's 5 mW and 3 mW.

Views and corners
-----------------

=========== ========= =============== ==============================================
corner      supply    temperature     role
=========== ========= =============== ==============================================
SS          0.63 V    100 C           every target of the specification
TT          0.70 V    25 C            power, IR drop and clock-pin slew
FF          0.77 V    0 C             hold as well
=========== ========= =============== ==============================================

Sign-off times both modes at all three corners with 5% OCV. The kit has one set of RC rules, so the three SPEF files
of a level hold the same extraction. The partition's views are timed on sign-off's own SPEF, and the top's views on
OpenROAD's extraction written and read back, which gave the same totals as sign-off's SPEF on the partition nets
compared in parasitics 1. The SPEF of both levels in the hand-off is sign-off's. The timing views hold the arcs of
both modes, with ``scan_en`` and ``scan_mode`` left free, and are written without driving cells.

The block's Liberty view is more optimistic than flat timing. ``make handoff-abstract-check`` times nine port paths
with the view and flat on both levels' sign-off netlists and parasitics, with the hand-off SDC on both sides. On top
routing 7 and partition routing 9 it still fails, because the view is more than 5 ps more optimistic on 47 of its
54 figures. The largest amounts over the three corners are these:

============================== =============== ===============
port path                      setup           hold
============================== =============== ===============
``verdict_`` inputs            34.5 ps         33.3 ps
``link_`` inputs               34.6 ps         31.7 ps
``xbar_`` inputs               41.9 ps         30.1 ps
``egress_`` outputs            7.9 ps          19.6 ps
``credit_release_`` outputs    6.2 ps          18.3 ps
``reg_`` inputs                13.7 ps         8.7 ps
``reg_`` outputs               7.2 ps          8.9 ps
============================== =============== ===============

Until the views are corrected, chip timing on the view must allow these amounts, or time the block flat from its
netlists and SPEF.

Since commit 0be0ad2 the views of both levels carry the SDC's derates on their setup and hold arcs
(``flow/derated_view.tcl``); no released hand-off has yet been written with them. Closure run 8's views, written in
its build folder and not released, fail the check on 26 of the 54 figures, up to 19.9 ps (``egress_`` outputs' hold
at SS) and up to 9.7 ps on input hold, and none of its setup figures is more than 8.0 ps optimistic. Views rebuilt so on closure run 1's
databases (runs/closure_run_1.rst) put every input figure of the check within 4.2 ps of flat timing. The outputs'
clock-to-output arcs are unchanged, one value for the earliest and the latest arrival, and stay up to 7.9 ps (setup)
and 19.4 ps (hold) more optimistic than flat timing in that comparison.

Each setup and hold arc of the views is a table over the input's own transition (``constrained_pin_transition`` at 0,
20, 40, 80, 160 and 320 ps), measured in the view's session with the derates at each slew (``flow/derated_view.tcl``).
Before, every arc was one value timed with a 0 ps edge at the port, and the cells behind an input are slower with a
slower edge: behind ``xbar_class[1]`` the partition alone reads 313.7 ps to its register at 0 ps and 322.0 ps at
25 ps, which is what the top drives there, and flat timing on closure run 4's ECO trial read the class inputs' setup
8.6 ps worse than the partition's view. With the tables, the top's timing of that trial reads -5.8 ps where it read
+2.4 ps (SS). Integration timing the block on its views reads each arc at the slew that it drives.

Paths through the macros inside a partition rest on typical-only views with a 10% derate, so the partition's
internal timing, both levels' power and the IR drop are estimates. Every partition output except ``verdict_out_``
comes from a register and every input reaches a register before any macro (*Egress repacker plan*, section
Partition pipeline), so the port arcs themselves do not rest on the macros' views.

``make handoff`` delivers, for each level:

* the GDS, with the partitions' GDS inside the block's,
* the netlist (Verilog) of the final database,
* the LEF abstract,
* the Liberty timing view and sign-off's SPEF of each corner (SS, TT, FF),
* a standalone SDC of each mode and corner,
* the pin order, one line a signal pin with its edge, order, name, direction, layer, place in um, and the port,
  lane or link number of a bus grouped by port,
* a manifest that names the runs of both layouts and the commit, with the size and SHA-256 of every file.

The project's own SDC files count each port budget from a register of the block near its mean clock arrival, and they
source the sign-off command's own SDC procedures to find it. The standalone SDC of a mode and corner replaces that
register with its clock arrival at that corner, so its port delays count from the ideal edge at the block's clock pin
and it sources nothing. Each one is read back in a fresh session on the final database, and its port slacks must equal
those of the project's SDC within 0.5 ps. The pin order fails where a numbered pin stands out of port order along its
edge. It lists signal pins only, and the supply straps are given by the LEF.

``make handoff`` builds only views that are missing, and it fails by name on one that is older than its level's final
database instead of starting a stage again. The hand-off of release 1.0 was written by its ``make signoff`` at
commit 2f7f018, and its manifest names that commit with no tracked file changed. Both pin orders passed their check,
and all 12 standalone SDC files read back with the project's SDC. ``make check-128x64`` then found no 128x64 1R1W
memory in the hand-off's two netlists, in the synthesized and final netlists of both levels, or in the platform copy.

Open items
----------

Every row of the sign-off pending list (``signoff/pending``) stands here with its figure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - figure (run)
   * - ``egress_repacker:slack``
     - setup -72.5 ps at SS on 10 endpoints, the crossbar class inputs of partitions 0 to 3 behind hold cells that
       the ECO stage added, and hold -13.3 ps in ``shift`` at SS (-9.0 ps at FF) on ``scan_in[2]`` to
       ``u_reg_port/hold_wdata[28]``. ``func`` hold passes at every corner (release 1.0)
   * - ``flat-timing``
     - setup -108.2 ps on 160 endpoints in ``func`` at SS, the crossbar class inputs into partitions 0 to 3 behind
       the same hold cells, and -17.4 ps on the verdict bus into partition 7; hold -5.6 ps on 267 endpoints in
       ``func`` at FF, the ``link_`` and ``xbar_`` inputs into the partitions; hold -13.3 ps on one endpoint in
       ``shift`` at SS and -9.0 ps on 268 at FF (release 1.0)
   * - ``clock-hierarchy``
     - skew 110.7 ps against 100 ps at SS through both levels, with insertion 596.2 ps within its 600 ps; FF passes
       (release 1.0)
   * - ``egress_repacker:ir``
     - 2.526% on ``VSS`` at partition 7 against the 2.4% share (release 1.0)
   * - ``egress_repacker:drc``
     - 230 markers of M4.S.2 on the sampled windows, inside the partitions at the SRAMs' pin edge, where the
       partition's 120 nm bars draw the supply pins in the GDS and the router's M4 wires to the signal pins beside
       them (addr_in[1] is 24 nm from a VSS pin in the macro's LEF) end 36 nm away (release 1.0)
   * - ``egress_repacker:levels``
     - the partition's own sign-off run is OPEN on slack and slew, so the block cannot pass (release 1.0)
   * - ``handoff-abstract``
     - the timing views leave out the 5% derates of the SDC, so the top's view is more optimistic than flat timing of
       both levels on 47 of 54 port figures, by up to 42.0 ps (release 1.0)
   * - ``egress_partition:slack``
     - setup -16.9 ps at SS on 9 endpoints (a verdict input into the tracker), -8.8 ps on 3 verdict feedthrough hops,
       on feedthrough nets that the global route's repairs sent round the north zone. Hold passes (release 1.0)
   * - ``egress_partition:electrical``
     - slew 328.3 ps against 320 ps at SS on 10 pins of the tracker (partition routing 9)
   * - ``clock-partition``
     - the partition's tree skew 89.9 ps at SS against its 70 ps share (partition routing 9)
   * - ``eco-partition``
     - the ECO stage's repair is off for the partition; tried on partition routing 9, it stopped in setup repair with
       RSZ-0074 (partition routing 9)
   * - ``top-floorplan``
     - 189 logic cells of the verdict region stand in the top of the spine, below the 15.66 um band (release 1.0)
   * - ``limits-cells-partition``
     - the locked size of 44,000 cells a partition is not the planned 32,000 (*Egress repacker plan*, section Size),
       against which the project counts
   * - ``limits-cells-top``
     - the locked size of 30,000 cells at the top is not the planned 37,000, against which the project counts

These points are not rows of the pending list:

* Sign-off's slack of the top times the partitions' views. Flat timing misses setup at the crossbar class inputs
  and on the verdict bus, and hold at FF at the link and crossbar inputs, within the figures of the flat timing row.
* The top's tree was matched to partition routing 7's internal latency. Partition routing 9, inside the block,
  stands about 21 ps earlier at SS and 6 ps earlier at FF.
* The DRC deck ran on 281 of the block's 1,404 windows and 36 of the partition's 138. The markers of rules that stock
  blocks break too are not judged.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and extracts no device.
* The shift simulation ran before the clock tree and routing, and capture with ``scan_mode`` high is not timed.
* The drop shares are judged at 0.7 V, not at the slow corner's 0.63 V (see Power).
