Top clock tree 10 and routing 4
===============================

Placement, scan, tree and global route of the top on the views of partition routing 5, whose LEF is the same as
routing 4's (no line differs). Every stage ran on 8 threads.

Verdict region
--------------

The region now reaches down into the spine until its members fill 35% of it, against half before::

  verdict region: 1184 cells (384 registers), 188.8 um2 in 16.44 x 32.94 um

Placement met its timing on estimates (setup +99.7 ps at SS, hold +0.09 ps at FF, before the tree).

Tree 10
-------

The chains are sized as for tree 9, against the new views' internal latency (177.9 ps at SS, 112.4 ps at FF)::

  band delay: 11 buffers, band registers 72.5 47.0 ps behind the partitions' registers at SS and FF
  verdict delay: 23 buffers, verdict registers at 539.2 ps, 60.1 46.7 ps ahead of the band's mean at SS and FF
  cells: placed 36966, clock tree 365, setup repair 0, hold repair 1139

After the tree, setup is -1.6 ps at SS and hold +6.5 ps at FF (estimates, ``build/top/dev/cts_ct10.log``).

Global route
------------

The first route left no overflow, as in routing 3. The repair and its incremental routes then ran through, and no
incremental route reported congestion (``build/top/dev/global_route_r4.log``)::

  global route overflow areas: 0, and 0 inside a block's outline at its pins
  after global route: setup -138.8 ps at SS, hold -27.8 ps at FF
      final |       0 |     360 |        0 |      0 |     0 |    +0.0% |  -16.501 | ... | g_partition\[1\].u_partition/xbar_class[1]
      final |       3 |    1248 |            0 |    +0.1% |   5.002 |   0.000 | egress_data[1448]
  [INFO RSZ-0032] Inserted 13 hold buffers.

============================= ============= ============= ============ ==========
run                           setup SS      hold FF       hold cells   overflow
============================= ============= ============= ============ ==========
routing 3 (tree 9, 50% fill)  -3.4 ps       +5.1 ps       92           30
routing 4 (tree 10, 35% fill) -10.0 ps      +5.0 ps       1,261        0
============================= ============= ============= ============ ==========

The worst setup path at the stage's end is ``u_top_regs/group_count[1][1]`` (-10.0 ps), then the partitions'
``xbar_class`` inputs (+15.0 ps). The functional hold repair put 1,248 buffers on the egress outputs, which
routing 3 did not need. The top's port budgets count from the mean clock arrival of its own registers, which
``at_mean_arrival`` finds at ``u_reg_port/access_addr[0]`` (429.2 ps at FF on this stage's estimates). The
egress outputs come straight from the partitions, whose registers run 47 ps ahead of the band at FF, so with a
minimum output delay of 0 their data must be held past the band's clock. After repair ``egress_data[1448]``
arrives at 443.6 ps against 438.6 ps required (+5.0 ps), and its setup slack at SS is +527.4 ps, so the buffers
cost area only. Routing 3's tree had the same offset, and why its repair found no such miss was not looked into.

Routing 3's stage ended with a full route of every net after the repair. Its incremental routes had been allowed
to leave congestion, and the full route then left 30 gcells over capacity at the band's north-west corner. The
same script on the partition (partition routing 6) showed that an incremental route allowed to leave congestion
does leave it, where the same route without that permission cleared it. The incremental routes are now run
without it, so an incremental route that cannot clear its overflow stops the stage (GRT-0232), and the final full
route is gone. The guides that detailed routing reads are those of the last incremental route.

Checks on this placement
------------------------

The shift simulation through every chain of the stitched top passes (``make top-scan-sim``, Verilator)::

  scan simulation: compiled in 254 s, simulated in 13 s
  SCAN SHIFT PASS

The project's floorplan check of the placed top fails on one item::

  FAIL: 217 logic cells outside the band, the first _873_ (AND2x4_ASAP7_75t_SL)

The region reaches 17.3 um below the 15.66 um band into the spine, so the verdict registers and reset gates in its
lower part stand outside the band, where the floorplan allows only buffers and inverters. Routing 3's region
reached 7.6 um below and would have failed the same item; no run of the check on it is on record.

Detailed route
--------------

The first detailed route of the top kept 8 markers from its 13th to its 16th iteration, about two minutes an
iteration, and was stopped. The stage now stops the router at its 20th iteration, and the ECO stage routes the
nets named by any marker left again on their guides. The run (8 threads, 51 minutes)::

  violations by iteration: 12362 2567 2028 276 128 69 45 45 21 13 13 8 8 8 8 6 4 4 4 4
  detailed route markers: 4
  router markers: 4 before, 3 after routing 3 nets again

The three left after the ECO stage:

=================== ============================================== =========================================
marker              nets                                           place
=================== ============================================== =========================================
short (M6)          ``net2755`` with partition 3's outline         257.65 to 259.12, 231.55 um
short (M6)          ``net2755`` with ``VDD``                       the same
spacing (M3)        ``net8038`` with ``VSS``                       7.24, 248.96 um
=================== ============================================== =========================================

``net2755`` runs from the port buffer of ``xbar_data[192]`` to partition 3's pin of that name, which is on M5 at
the partition's north edge. Its M6 wire lies 3.9 um inside the partition, over the partition's VDD strap at 222.69
to 222.98 um in the partition's frame. ``net8038`` is a scan enable branch of the verdict registers. Why the
router enters the partition there was not found.

Timing on extracted wires
-------------------------

The ECO stage's own extraction (OpenROAD's RCX with the platform's rules, partition views for the partitions)
reads::

  worst slack: setup -75.2 ps, hold -85.4 ps, shift hold -93.2 ps

There the trunk's buffers up the spine and along the band take 16.6, 14.7, 14.7 and 15.7 ps at SS, against 29.9,
54.8, 61.2 and 72.7 ps on global-route estimates, while the chains of buffers on short wires change little. The
verdict registers, whose chain leaves the trunk after its second buffer, then lag the ports' reference register
(``u_reg_port/access_addr[0]``) by 108 ps, and the verdict inputs miss hold by 85.4 ps.

Sign-off's extraction does not agree. In its hold report at FF the same trunk buffers take 13.1, 25.7, 52.1 and 55.0 ps,
close to the global-route estimates, and sign-off reads setup met at every corner and hold at -7.1 ps (SS),
-16.5 ps (TT) and -23.9 ps (FF). So the stage's RCX figures for the long clock wires are not used to judge the
top, and the chains stand as sized. Which extraction is nearer the layout was not looked into further.

Sign-off run of the top
-----------------------

``signoff run signoff/egress_repacker.toml -j 8`` on ``build/top/final.odb`` and its GDS, with partition routing
5's views and GDS, and the partition's own run of this session (25 checks pass, open: slack, clocks, ir)::

  FAIL  structure    2 unread inputs not listed: reg_addr[0], reg_addr[1]
  FAIL  crossings    1 crossings with no [[crossing]] entry: u_reg_port.request_answered (clk_reg) to
                     u_reg_port.access_answered (clk_core)
  FAIL  slack        hold/func/FF: -0.023949 ns, u_cfg_band/return_data[4][0]$_DFF_P_/QN to
                     u_release_sum/g_column[3].u_column/data_q[14]$_DFF_P_/SI; 308 of 12109 endpoints miss
  FAIL  routing      rules/Short/M6: 4 (VDD and net2755 at 258.379 231.568 um), rules/Metal_Spacing/M3: 1
  FAIL  lvs          shorts: VDD to net2755
  FAIL  ir           drop/VSS: 2.5269 % (at most 2.4), 17.7 mV at g_partition[7].u_partition
  FAIL  clocks       port_skew/func/SS/clk_core: 0.092322 ns (at most 0.04545), verdict_fail_q[7] at 0.5036,
                     mean 0.5959; slew/func/TT: 86.883 ps (at most 60) at u_cfg_band/return_data[6][7]

  FAIL  drc          rule/V6.S.1-2-3: 49331 of 'Min. spacing between V6 : 45nm' at (13.16, 247.59)
                     rule/M4.W.3: 5245 of 'M4 vertical width may not be an even integer multiple of its
                     minimum width' at (126.12, 53.66)
  ERROR record       runs/signoff.csv has no row for egress_repacker
  OPEN  levels       build/signoff/egress_partition/report.json says OPEN
  SIGNOFF FAIL egress_repacker (not signed off): 20 passed

Setup is met at every corner (+4.6 ps). Bench, gate-level simulation, equivalence, the RTL comparison, coverage, power,
electrical, grid, macros and the constraint checks pass.

The first two are gaps in the configuration, not in the layout: the interface specification has the register
port ignore address bits 1 and 0, and ``access_answered`` takes ``request_answered`` under the synchronized
request, as the request fields do. Both now have entries with their reasons.

The deck ran on 281 of the die's 1,404 windows in 39 minutes. The V6 markers lie in the top's own via stacks from its M2 rails to its M7
straps, the first at 13.16, 247.59 um in the band, whose connection in the grid script has no cut pitch (the one
from the partitions' M6 pins to M7 has 0.078 um). The M4 width markers lie inside the partitions' outlines, all along their height. The one
read (469.02, 145.87 um, partition 7) is the M4 pad of the grid's M4-to-M5 via under the partition's 0.216 um M5
straps (``VIA_via4_5_216_96_2_1_250_58``, 0.216 x 0.096 um). The same via cells stand in the partition's own GDS,
whose run reported no M4.W.3 marker in any of its 36 windows. Why the top's run finds them was not found. The figures of the
checks were then written to ``runs/signoff.csv`` with ``--record``.

A second full run with the two configuration entries passes structure and crossings, and leaves every other miss
open under its pending row::

  SIGNOFF FAIL egress_repacker (not signed off): 22 passed; failed: record; open: routing, ir, drc, lvs, slack,
  clocks, levels

Its record check asked for four figures that the first ``--record`` run had not measured (``exceptions``,
``excepted_endpoints``, ``timed_endpoints``, ``max_delays_ns``), and a second ``--record`` run of the checks that
give them followed.

The verdict registers lead the band by design (their chain), so they stand 92.3 ps ahead of the mean of the port
registers, against the 45.5 ps that sign-off allows. The hold misses are on the release sums' gated branches,
whose clock gate puts them about 70 ps after the band's other leaves.

Through both levels
-------------------

Flat timing (both netlists, sign-off's parasitics of both levels, ``make flat-timing``)::

  FAIL func SS: setup slack -15.62 ps, TNS -1258.84 ps, 210 endpoints
  FAIL func SS: hold slack -31.94 ps, TNS -955.44 ps, 88 endpoints
  FAIL func FF: hold slack -85.05 ps, TNS -47376.98 ps, 2895 endpoints

The worst hold path at FF runs from the top's ``verdict_seq_q[271]`` (clock at 318.7 ps) through partition 0's
feedthrough buffer and delay cell into its tracker's ``verdict_seq[1][111]`` (clock at 491.7 ps). The partition's
view asks for 85.6 ps of hold at that pin, and the top's own run meets it, so the view's clock latency inside the
partition is well short of what sign-off's parasitics give. The views are written from OpenROAD's extraction, as
the ECO stage's timing is, and that extraction makes long clock wires fast (see above). The partition's own
sign-off reads a mean register arrival of 272.1 ps at SS, the view 177.9 ps of internal latency.

The clock through both levels (``make clock-report-hierarchy``)::

  level          sinks  macro pins  earliest (ps)  latest (ps)
  top             3102           0          517.4        696.8
  partition 0     4366          20          581.7        722.1
  partition 6     4366          20          595.2        735.6
  insertion    735.6 ps (limit 600 ps)
  skew         218.1 ps, latest minus earliest late latency (limit 100 ps)

At FF the figures are 519.8 ps and 170.5 ps. Insertion misses by 136 ps and skew by 118 ps. The partitions' own
spread (about 140 ps) already exceeds the limit, and the trunk takes about 220 ps at SS on the way up the spine.

In a trial, a copy of the view script that reads sign-off's parasitics in place of OpenROAD's extraction wrote
the partition's SS and FF views from the same final database. The constraints at the partition's pins grow by
the clock latency that the extraction had left out:

==================== ====== ===================== =========================
pin                  corner hold, from RCX (ps)   hold, sign-off SPEF (ps)
==================== ====== ===================== =========================
verdict_in_seq[111]  SS     132.1                 203.6
verdict_in_seq[111]  FF     85.6                  143.7
xbar_class[1]        SS     123.8                 176.2
xbar_class[1]        FF     83.7                  119.2
==================== ====== ===================== =========================

The 58 ps more at FF on ``verdict_in_seq[111]`` is most of the 85.0 ps that flat timing finds there.

For the next run: write the partition's views from sign-off's parasitics and size the top's chains against them,
cut the partition tree's spread and the trunk's delay, and hold the verdict registers within the port skew.
