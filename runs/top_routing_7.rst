Top routing 7
=============

The top rebuilt from its floorplan with four changes to the flow: the band's clock gates on a tree of their own,
two-cut M2-to-M7 via stacks, no top routing on M7 over the partitions, and shift-mode repairs that see the scan
ports. A trial on partition routing 7's views went to sign-off first. The final run repeated it from the tree,
its ECO stage repaired hold on extracted wires, and its fill, GDS, views and sign-off took partition routing 9
inside. Stages ran on 6 threads, the ECO repair round on 4, sign-off on 12.

The tree of the final run was matched to partition routing 7's internal latency (259.2 ps at SS, 173.0 ps at FF,
from its views), because partition routing 9's views came after it. Partition routing 9's views read 238.0 ps and
166.7 ps, so its registers stand about 21 ps earlier at SS and 6 ps earlier at FF against the band than the tree
assumed. Flat timing and the clock report through both levels below are on partition routing 9.

Clock gates
-----------

In top routing 6 the band's 11 clock gates hung on the band's root with its registers. The tree builder took them
as macro sinks, clustered in groups of up to four within 454 um, and repair put long-wire buffers ahead of them::

  [INFO CTS-0011]  Clock net "clknet_band_root" for macros has 11 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 453.6 um.

The registers behind the gate of the release sums' column 6 came 164 ps after the band's other registers at FF,
their scan inputs missed hold by up to 36.7 ps, and they were the latest sinks through both levels (677.8 ps at
SS). The gates now take their clock from the band's feed on a net of their own, and a chain ahead of that net
matches the gated registers to the same goal as the band and the partitions::

  band clock gates on their own net: 11
  before matching: band registers 454.3 314.2 ps, gated 455.9 310.8 ps, partition registers 506.1 345.6 ps at SS and FF
  gate delay: 4 buffers, gated registers at 509.9 345.9 ps at SS and FF
  band delay: 4 buffers, band registers at 508.3 350.6 ps at SS and FF, internal latency of the partitions 259.2 173.0 ps

Routing
-------

Each M2-to-M7 via stack is now two cuts wide. As wide as the 0.544 um M7 strap, its M3 pad blocked 14 M3 tracks
across each rail, and 57 of top routing 6's 67 router markers stood beside such pads. M7 over each partition is a
routing obstruction, so that no net comes down onto a partition's north pins from above its outline (the
``net2485`` and ``net2755`` shorts of top routings 4 and 6). The global route left no overflow, and the detailed
route went from 7,691 markers to none in 1,895 s (the trial: 7,547 to none in 1,725 s)::

  detailed route markers: 0

Scan ports in shift mode
------------------------

The trial's sign-off read -39.4 ps of hold at FF in shift mode on ``scan_in[0]`` to ``verdict_seq_q[6]``, where
the flow's shift-mode repairs had found no violation. ``read_sdc`` adds to the constraints in place, and the
functional SDC's ``set_false_path -hold -from [get_ports scan_in]`` stayed in force when the shift SDC was read
over it. A session that reads the shift SDC that way finds no path to ``verdict_seq_q[6]/SI``; with the two scan
exceptions removed it reads -39.7 ps, as sign-off does. The flow's shift-mode repairs now drop them
(``read_shift_sdc``). In the final run the global route's shift repair inserted one buffer there, and sign-off
finds no miss on ``scan_in[0]``.

ECO stage
---------

On extracted wires the routed database read setup +27.7 ps and hold -9.6 ps at FF, on the gated registers' data
inputs of the release sums' column 7 (``record_data[31]`` to ``g_column[7].u_column/data_q[31]``), which the
global routes had passed. The top's ECO stage now repairs. Its first repair round routed 67 nets from 706,984
markers and was stopped::

  Completing 60% with 706984 violations.

The extraction had dropped the router's patches from the database in memory. The repair round now starts again
in a fresh session on the routed database and the first session's SPEF. Run so by the stage's script on a copy of
the routed database (the stage's own settings, outside make, its output taken as ``8_eco.odb``), it resized 86
cells, inserted 20 hold buffers, locked 36,084 cells while legalizing, and routed 67 nets from 354 markers to none.
Hold on extracted wires went to +1.3 ps at FF.

Sign-off
--------

``signoff run signoff/egress_repacker.toml -j 12`` ran in full on the ECO database, with partition routing 9's
own run beside it::

  SIGNOFF FAIL egress_repacker (not signed off): 20 passed; failed: grid, routing, lvs, clocks, record;
  open: ir, drc, slack, levels

Grid, routing and LVS fail only because their pending rows no longer match a miss: the delay cells' supply pins
are connected, and the router markers and shorts are gone. The record failure was the setup figure, written by
``signoff run signoff/egress_repacker.toml --only slack --record``.

===================================== ================================ ====================================
check                                 top routing 6                    this run
===================================== ================================ ====================================
setup, SS / TT / FF                   passes (+1.4 ps at SS)           passes (+30.5 ps)
hold, func mode, FF                   -36.7 ps on 35 endpoints         passes at SS, TT and FF
hold, shift mode                      -38.9 ps at FF (``scan_in[0]``)  -7.8 ps on one endpoint at SS, TT and
                                                                       FF (``scan_in[2]`` to
                                                                       ``u_reg_port/hold_wdata[21]``)
router markers                        67                               0
LVS                                   2 short groups                   passes
grid                                  1,520 supply pins on no net      passes
static drop, VSS                      not counted                      2.526% at partition 7 (2.4% share)
DRC, sampled windows                  2 ``M7.S.1`` over partition 3    200 ``M4.S.2`` inside the
                                                                       partitions (see below)
clock-pin slew, TT                    58.9 ps                          61.1 ps on 5 pins (60 ps)
bench, gatesim, equiv, rtl, mutants   pass                             pass
===================================== ================================ ====================================

The 200 ``M4.S.2`` markers (40 nm horizontal spacing on M4) are edge pairs 36 nm apart and 24 nm tall inside the
partitions, at the pin edge of the SRAMs (for example 12 and 48 nm from the west edge of partition 1's replay SRAM of
lane 3). The macro's LEF puts signal pins 24 nm from its supply pins (``addr_in[1]`` at x 0 to 0.024 um beside
``VSS`` from 0.048 um), and the router's M4 wires to the signal pins end 36 nm from the supply pins. Partition routing
9's 120 nm bars now draw the supply pins in the partition's GDS, which the top's deck reads; with partition routing 7
inside, the trial had no such marker. The partition's own run, which takes the macros' LEF pins as layout, did not
sample those windows. A bar that stops short of the pin edge would leave a step against the LEF pin, which the
partition's deck reads as a bend (M4.AUX.3), so the fix is still to be found.

The shift-mode miss on ``scan_in[2]`` came with the ECO stage: a sign-off run of the same layout before it (stopped
in its drc check) read no miss there. The stage's own shift-mode figure for ``clk_reg`` after its repair was
+22.0 ps, where sign-off reads -7.8 ps, and the cause of that difference was not found.

Through both levels
-------------------

``make flat-timing`` and ``make clock-report-hierarchy`` on both levels' sign-off netlists and parasitics
(this top on partition routing 9):

=============================== ================================ ====================================
session                         top routing 6 on partition 7     this run
=============================== ================================ ====================================
flat, func SS                   setup -7.8 ps, hold -4.8 ps      passes
flat, func FF                   hold -36.7 ps on 889 endpoints   hold -8.2 ps on 135 endpoints
flat, shift SS                  hold -32.5 ps                    hold -7.8 ps on 1 (``scan_in[2]``)
flat, shift FF                  hold -45.8 ps                    hold -8.2 ps on 136
clock through both levels, SS   677.8 ps, skew 213.3 ps          562.9 ps, skew 116.3 ps
clock through both levels, FF   488.8 ps, skew 162.2 ps          409.0 ps, skew 89.2 ps (passes)
=============================== ================================ ====================================

The flat hold misses at FF are the south edge's link inputs into the partitions (``link_ack_seq[24]`` to
partition 2's ``u_flit_assembler/ack_seq[4]``), which the partition's view passes at the top. At SS the top's
registers arrive at 486.7 to 551.5 ps and the partitions' at 446.6 to 562.9 ps: the partitions' own spread, about
97 ps, is now most of the skew. ``make check-slvt`` passes (partition 22.14%, top 28.67%, block 22.94% of 295,766
cells).

Open
----

* Clock skew through both levels at SS, 116.3 ps: the partition's own spread (89.9 ps by sign-off's figure) and the
  21 ps by which partition routing 9 stands earlier than the latency this tree was matched to.
* The 200 ``M4.S.2`` markers at the partitions' macro pin ends.
* Hold -7.8 ps on ``scan_in[2]`` in shift mode, and the flat hold at FF on the link inputs.
* Clock-pin slew 61.1 ps at TT on 5 pins of one release-sum leaf.
* VSS drop 2.526% at partition 7, against 2.4%.
* The top's tree on partition routing 9's views, then a repair round on that database.

The picture is the routed GDS, M1 to M7 (``runs/top_routing_7.png``, ``scripts/gds_png.py``).
