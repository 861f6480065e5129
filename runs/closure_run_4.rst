Closure run 4
=============

``SIGNOFF_RELEASE=1 make signoff`` at commit ae15027 from 00:32 to 02:53, in a clean checkout whose build folder held
copies of closure run 3's platform, synthesis and partition stages up to its ECO round. ``git diff 1ce05e5 ae15027``
over the flow, constraints, RTL and scripts touches the partition's view sessions, a new partition finish edit
(``flow/partition/sram_pin_ends.tcl``, named to the shared finish stage), the top's tree stage and the Makefile's
finish rule, so no partition stage up to its ECO round had a changed input. The partition's finish stage, GDS,
sign-off parasitics and views ran again in the run; the views (Liberty of the three corners and the LEF) came out
byte for byte as closure run 3's, so the top's stages from floorplan to tree, built in the same folder at d751431
(whose top inputs equal ae15027's) before the pin-end edit was widened, were kept, and the top ran from its global
route. Layouts on 8 threads, sign-off runs on 4. 7 of 19 steps fail, as in closure run 3, but not the same ones.

A first start at 263b26d (the matching change alone) in another folder was stopped in its top ECO stage to take in
the pin-end edit; its global route and routed figures before the ECO round were those of this run within 3 ps.

Why flat hold missed at the top's inputs
-----------------------------------------

Flat timing's port budgets count from the register nearest the mean clock arrival over both levels' registers, and
34,768 of its 37,870 registers are the partitions'. The top's own run counts from the mean over the top's 3,102
registers. On closure run 3's flat clock report (sign-off's parasitics, nominal arrival as the mean of early and
late) the two means stood apart::

                                 SS          FF
  partitions' registers          443.1       316.2 ps   (partition 0: 444.9 and 318.1 ps)
  top's registers                465.8       332.9 ps
  top's verdict registers        461.0       342.6 ps

so the top's own run took a reference register about 17 ps (FF) later than flat timing, and its hold repair at the
input ports left flat timing 15 ps short: ``verdict_fail[4]`` read +4.7 ps in the top's sign-off and -10.3 ps flat,
``xbar_data[767]`` into partition 2 +13.2 ps and -1.8 ps.

The top's tree matches the band's registers to the partitions' registers at SS and FF (flow/top/cts.tcl). It took a
partition's registers to be at its clock pin's arrival plus the midpoint of its view's ``min_clock_tree_path`` and
``max_clock_tree_path``, the earliest and latest clock pin. On closure run 3's partition (sign-off's parasitics, the
view sessions of this run) the registers' mean arrival is 228.8 ps at SS and 158.2 ps at FF, where the midpoint is
241.2 and 169.3 ps: 12.4 and 11.1 ps too late, and the band's chain had been grown to meet that goal. Read with the
flow's extraction on closure run 3's routed top, the band's branch also came 5 to 6 ps later against the partitions'
pins than the tree stage's placement estimates had it.

The verdict registers' trunk west along the band keeps its wire rule on M6 and M7 only, and the router put its two
long nets on M4 at the default rule (88.8 um of ``clknet_trunk_west_0``, 86.0 um of ``clknet_trunk_west_1``), where
the tree stage estimates clock wires on M6. On closure run 3's extracted wires the verdict registers came 22 ps (SS)
and 20 ps (FF) later against the band than the tree stage had them. Not changed.

Fix (263b26d): each partition view session writes its registers' mean clock arrival, as the SDC's port budgets count
it, beside the view (``egress_partition_SS.latency`` and the others), and the top's tree matches against it. In this
run's tree stage the partitions' registers stood at 475.7 and 330.7 ps (488.1 and 341.9 ps in closure run 3), the
band's chain took no buffer (two before) and the clock gates' two, and the verdict registers stood 36.8 and 18.1 ps
ahead of the band's mean with no chain buffer (two before).

The SRAM pin edge (M4.S.2)
--------------------------

The 200 markers of closure run 3 are the router's M4 wire ends at the pin centres of the fakeram's signal pins, 36
nm from a supply shape on their M4 track: the supply pin, 48 nm from the macro's edge, or the partition's 120 nm bar
over it, which reaches 12 nm into the next track's pins. The partition's finish stage now draws each such wire end
back to 44 nm from the supply shape, 4 nm over the pin, by re-encoding the net's wire
(``flow/partition/sram_pin_ends.tcl``), and stops if any end is left closer than 44 nm. Seen to fail: the check
alone (ae15027) on closure run 3's routed partition::

  Error: 204 SRAM pin wire ends stand closer than 44 nm to a supply shape on their track, the first on
  replay_rdata\[0\] at (17248, 49692), 36 nm from it

The first edit (d751431) took the supply pins alone, 140 ends a partition. On closure run 3's routed partition with
it, ``signoff run --only routing,lvs,drc`` passed (lvs takes the black-box SRAMs as their LEF pins, so 4 nm of
overlap connects), and the top's GDS streamed again with it read 14 M4.S.2 items in the 212 windows that ran before
the trial was stopped (200 in all 281 in closure run 3), all 12 nm-high edge pairs facing a bar on the next track;
ae15027 takes the bars too, 204 ends a partition. In this run the top's sampled windows hold one pair (2 items)
instead of 200: the M4 pad of a VIA45 that the router put on M5's track 14 nm outside the macro, whose edge stands
39 nm from the bar once the wire end is drawn back. The partition holds two such via pads; the edit moves wire ends
only, and its check reads wire ends only.

After the run, 94c02ec moves the transform of a macro's shapes into a file shared by the partition's grid stage and
this edit (``flow/partition/macro_box.tcl``); the grid stage run with it on closure run 3's floorplan wrote a database
whose DEF equals closure run 3's grid stage's, and the edit on closure run 3's routed partition drew back the same 204
ends.

The partition
-------------

The same layout as closure run 3 up to its ECO round; finish 60 s with the pin-end edit. Sign-off::

  OPEN  slack        35 of 36 items passed
          fail output_setup/func/SS: -0.000725 ns (at least 0), verdict_in_seq[194] to verdict_out_seq[194]
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN egress_partition (not signed off): 27 passed; open: slack

Clock skew 90.5 ps (sign-off's figure), port-register skew 36.7 ps, static drop 0.49%, 32,436 cells (22.07% SLVT),
as in closure run 3. The release bars fail on the same hop.

The top
-------

Global route 376 s (343,519 um, no overflow; setup -13.4 ps at SS, TNS -66.4 ps, against -31.6 ps and -941 ps in
closure run 3), detailed route 1,345 s (no marker), the ECO round 1,066 s (setup -14.6 ps at SS and hold -12.6 ps at
FF before it; two cells resized for setup, 24 hold buffers, 58 nets routed again, no marker left). The tree stage
added 2,424 hold buffers (548 in closure run 3): with the band's registers earlier, the input ports' reference
register is earlier, and their paths need that much more delay for hold (which inputs took them was not read).
Sign-off::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.009965 ns (at least 0), xbar_class[13] to g_partition[6].u_partition/xbar_class[1];
          12 of 12163 endpoints miss, by 0.04933 ns in all
  OPEN  drc          3 of 4 items passed
          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (380.71, 21.04) in egress_repacker,
          (380.68, 21.04) in egress_repacker
  OPEN  levels       0 of 1 items passed
  FAIL  record       17 of 18 items passed
          fail cell_area_um2: 4989.8, recorded as 4816.1 (within 96.3)
  SIGNOFF FAIL egress_repacker (not signed off): 25 passed; failed: slack, record; open: drc, levels

* Setup misses at SS on 12 crossbar class inputs into partitions 4 to 6, each through an HB1xp67 (43.9 ps at SS)
  that the ECO round's shift-mode hold pass put there: that pass leaves the registers' data pins out, since the
  functional pass covers them against the functional setup, but not the partitions' data inputs, and the functional
  pass had left these for their setup. The path (``xbar_class[13]``): reference clock 492.7 ps, input delay 410 ps,
  HB1xp67 43.9 ps, BUFx6f 28.2 ps, required 970.8 ps at the partition pin (its view's setup arc 126.8 ps).
* Hold +2.4 ps at FF, both modes at every corner; the verdict inputs +9.2 ps at FF and +2.5 ps of setup at SS (+37.9
  ps in closure run 3): the verdict registers now run about 31 ps earlier at SS (flat clock report), against their
  inputs' delay cells, which the global-route stage sizes.
* 38,926 cells of the top's own (30.02% SLVT), 286,266 um of wire, 979.5 mW; static drop VSS 1.81% and VDD 1.85%;
  clock skew 76.4 ps by sign-off's figure (61.8 ps), port-register skew 26.3 ps, clock-pin slew 53.9 ps.
* The record of figures was written again for the cell area (``--record --only size,design,placement``).

Fix for the crossbar class inputs (0b9d949, not in this run): the shift-mode hold passes leave the partitions' data
inputs out as well. On a copy of this run's routed top the ECO round with it (4 threads) read setup +2.8 ps at SS
(elsewhere) and hold -12.6 ps at FF on the class inputs, which its functional pass left unrepaired (RSZ-0064); with
HB1xp67 barred too, the same. On that copy the class pins read, at SS and FF on the same pin::

  g_partition[2].u_partition/xbar_class[1]   setup +44.7 ps   hold -12.6 ps
  g_partition[0..3] xbar_class[1]            setup +42.3 to +43.3 ps, hold -10.1 to -12.4 ps
  g_partition[4..6] xbar_class[1]            setup +34.8 to +36.2 ps, hold -4.0 to -5.0 ps
  xbar_class[0] of partitions 0 to 3         setup +41.8 to +43.6 ps, hold -2.9 to -4.4 ps

so each window holds a delay of 5 to 15 ps at FF that costs less than the setup slack at SS; the HB1xp67 of this run
(43.9 ps at SS) overshoots it on partitions 4 to 6. On partition 2's pin the path is the port, the tree stage's
hold buffer (a BUFx6f, 10.6 ps at FF and 23.3 ps at SS) and the pin, against the view's 131.7 ps hold arc at FF and
126.8 ps setup arc at SS. ``repair_timing -hold -hold_margin 2`` in a fresh session on the copy, with the ECO's cell
bars, placed nothing in 10 iterations (WNS -12.6 ps throughout); why was not read.
With ``-allow_setup_violations`` it fixed all 19 endpoints and broke setup: with HB1xp67 allowed, -10.0 ps at SS on
partitions 4 to 6 (hold there +13.3 to +14.8 ps, 18.0 ps of HB1xp67 at FF); with buffers alone, chains of BUFx2 and
-36.9 ps.

Second fix (a4afc6d, not in this run): the top's own ECO edit, ahead of the repairs, resizes the driving buffer of
each partition data input short of hold at FF over the buffers of every drive and threshold voltage, keeping the
size that meets hold by 2 ps with the most setup slack at SS, and where none does, puts an HB1xp67 ahead of the
driver and sizes it again. On a copy of this run's routed top with 0b9d949 and a4afc6d (4 threads)::

  15 inputs resized (xbar_class, xbar_valid, xbar_sop of partitions 0 to 6), hold +2.0 to +4.6 ps, setup +14.8 to
     +40.5 ps at the pin
   4 inputs (xbar_class[1] of partitions 0 to 3) with an HB1xp67 ahead of the driver, hold +2.1 to +4.7 ps, setup
     +5.4 to +7.8 ps at the pin
  after the ECO round on its extracted wires: setup +2.8 ps at SS, hold +1.6 ps at FF, both modes; no router marker

The first try put the HB1xp67 between the driver and the pin, where it drove the pin's load and the setup at SS fell
to -60 ps; the edit takes a delay cell out again when no size holds. The copy's finish stage and GDS then ran, and
``signoff run --only slack`` on it (its own folder, 6 threads) passed 36 of 36 items: setup +2.5 ps, hold +1.7 ps,
both modes at every corner on the partition's views. ``make flat-timing`` on the copy (this run's partition, the
copy's top, sign-off's parasitics of each) read func SS setup -13.0 ps on 47 endpoints, the input port registers
behind ``xbar_class[1]`` of partitions 0 to 3 (``u_input_port/used[2][5]``), where the top's run on the view reads
+5.4 to +7.8 ps at the pin; func FF hold passes (+2.5 ps) and shift SS passes; shift FF had not ended when the copy
was left. The partition's view reads the class inputs' setup about 18 ps more optimistically than flat timing.

The routed top with its eight partitions, M1 to M7, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: closure_run_4.png

Through both levels
-------------------

* ``make flat-timing``: hold passes at FF in both modes (+2.5 ps; -10.3 ps on 212 endpoints in closure run 3). Setup
  misses at SS by 25.9 ps on 89 endpoints, the input port's registers behind the crossbar class inputs of partitions 4
  to 6 (``u_input_port/used[2][5]``, ``reserved[1][2]``, ``xbar_ready[2]``), the paths of the top's setup miss, which
  flat timing reads 16 ps worse than the top's run on the partition's view. Shift mode passes at SS.
* ``make clock-report-hierarchy``: func SS insertion 563.4 ps, skew 108.8 ps against 100 ps (105.1 ps in closure run
  3); FF 411.9 ps and 83.1 ps pass. The partitions' registers lie at 454.6 to 563.4 ps (late arrival) and the top's
  at 456.6 to 539.5 ps. On the flow's extraction of the routed top, the partitions' clock pins arrive at 234.6 to
  245.4 ps at SS (216.2 to 223.5 ps in closure run 3), on the same trunk and the same layers (M4 for 86 to 255 um a
  net): the tree stage's estimate, 246.9 ps in both runs, held in this run, and closure run 3's wires had been 25 ps
  faster. The nominal means at SS: partitions' registers 463.6 ps, the top's 452.8 ps, the verdict registers 429.8
  ps; the tree stage's match on placement estimates does not hold to 10 ps through routing. Not read further.
* ``make handoff-abstract-check``: 17 figures of the top's view more than 5 ps more optimistic than flat timing, all
  on outputs, up to 21.8 ps (egress output of partition 0, hold at SS; 18 up to 20.7 ps in closure run 3).
* SLVT 23.11% of 298,414 cells; the bench on the routed netlists, both scan shift simulations, the reset simulation,
  the partition floorplan and no 128x64 pass. The top floorplan check reads 243 cells below the band, as before.

The partition's clock spread
----------------------------

Read on closure run 3's routed partition with sign-off's SS parasitics (arrival at each register's clock pin, late
arrival over 1.05, by the clock gate above it): median 242.6 ps, earliest 208.7 ps, latest 301.3 ps. The groups::

  group (registers)                              mean     spread       worst setup slack   worst hold
                                                          in group     as start / as end   as end
  u_aligner skid gates 0 to 2 (261 each)         219-221  215-228 ps   280-306 / 274 ps    54 ps
  u_input_port slot gate g_queue[1].g_slot[5]    217.2    217-218      271 / 294           163
  u_tracker entry 3 alloc gate (25)              220.5    212-222      1.2 / 360           60
  u_flit_assembler assembled gate (256)          225.8    221-230      582 / 24            133
  ungated (1,326)                                245.2    230-280      24 / not read       not read
  u_aligner lane gates, 13 of 16 (33 each)       267-275  266-277      24-44 / 75-107      83-123
  u_tracker count gate (78)                      269.9    262-301      279 / not read      not read

The tree builder's latency balancing (CTS-0033, 23 delay buffers) put three ``delaybuf_`` buffers ahead of the lane
gates' branch and two ahead of the ungated registers' root; the lane gates run 25 to 33 ps after the median. The
latest registers are the count gate's (``u_tracker/high_data[0][*]``, ``high_hdr[0][*]``, ``low_hdr[0][*]``): four
buffer levels below the gate and two long-wire repair buffers (``u_count_gate/wire4319`` ahead of the gate and
``wire4309`` at the leaf, 14 ps of wire to the pin at 50 ps slew). The earliest are the tracker's entry registers
behind the alloc gates of entries 6 and 3 (``g_entry[6].seq_field[5]``, ``g_entry[3].seq_field[5]``); entry 3's gate's
registers start paths with 1.2 ps of setup slack.

A trial at the tree stage on closure run 3's scanned partition (flow/partition/cts.tcl with a block after the leaf
balance, not kept): each ``delaybuf_`` whose registers stood more than half its delay after the median was taken
out unless that made any register the earliest, and each gate whose registers stood more than 10 ps ahead of the
median got a BUFx4f ahead of its clock input where their worst setup slack as startpoints and hold slack as
endpoints both exceeded 45 ps. Four delay buffers came out (their registers 29.9, 18.7, 16.3 and 15.8 ps after the
median of 250.3 ps on placement estimates) and three buffers went in (the assembler's gate and one input slot gate
twice). After the stage's repairs, on placement estimates::

                           closure run 3   trial
  earliest register        215.7           215.7 ps   (u_tracker/g_entry[6].seq_field[5])
  1st percentile           225.4           225.7
  median                   249.2           248.8
  99th percentile          280.9           279.8
  latest register          300.5           300.5 ps   (u_tracker/high_data[0][12], count gate)

The bulk moved in by about 1 ps at each end and the extremes not at all: the spread is set by single branches, the
count gate's subtree and two entry leaves of the tracker, which neither the builder's delay buffers nor the gates'
balance reach. Not routed. The next attempt has to rebuild the count gate's subtree (the gate placed at its
registers, or split by cluster) and bring the two tracker entry leaves in, one of whose gates' registers launches
with 1.2 ps of setup slack.

The steps::

  platform                       PASS       0s
  partition layout               PASS       0s  (finish, GDS and views before the run's first step, at ae15027)
  top layout                     PASS    2969s  (from the global route)
  partition sign-off             PASS     969s  SIGNOFF OPEN egress_partition (slack)
  partition release bars         FAIL    1009s
  partition floorplan            PASS       6s
  partition scan shift           PASS     117s
  top sign-off                   FAIL    3871s  SIGNOFF FAIL egress_repacker (slack, record; drc, levels open)
  top floorplan                  FAIL       3s  243 logic cells outside the band
  top scan shift                 PASS     258s
  reset simulation               PASS      37s
  bench on routed netlists       PASS     417s
  top release bars               FAIL    3867s
  hand-off views                 PASS     570s
  no 128x64 in any netlist       PASS      22s
  view against flat timing       FAIL     356s  17 figures more than 5 ps optimistic
  flat timing                    FAIL     582s  setup -25.9 ps at SS
  clock through both levels      FAIL     560s  skew 108.8 ps at SS
  SLVT share                     PASS       2s  23.11% of 298,414 cells

