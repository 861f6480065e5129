Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked from the requirements and
the plan alone. They worked concrete cases through it and reported only faults that they could show. The plan was
fixed after each round, and the current version is *Egress repacker plan* with the port and register behaviour in
*Egress repacker interface*. A later round worked four more cases through the fixed plan (R1 to R4), model
checking found one more fault (M1), and the first bench and placement runs found the faults L1 to L5, the first
routing runs L6 to L8. The clock structure through both levels was redesigned after the first routed top, and that
revision was reviewed the same way, by a reviewer who had the requirements and the revised plan alone (C1 to C4).

Each row gives the failing case, its severity, the fix or the reason for none, and what covers it. Testbench runs
are named by their ``+test`` value. Layout items name their record in runs/, written when that stage first runs.
Both levels have been routed, signed off in full and timed flat.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One ingress flit carries 17 MRds for a partition with 16 entries. The first 16 fill the tracker, the 17th is
       refused, and the flit's verdict was held until the 17th was accepted, so nothing moves. Two partitions can
       block each other the same way.
     - serious
     - Verdicts are presented as soon as the ingress CRC is checked. A verdict presented before the handshake is
       carried on the first beat (``xbar_known``).
     - tracker (more TLPs in one ingress flit than entries, crossed traffic to two partitions)
   * - 2
     - One NPH credit. MRd A is admitted and fails at once, its credit comes back at t+4, and MRd B is admitted and
       shares a flit with A. The receiver holds two requests against one credit until A's marker.
     - serious
     - Credits come back with the marker flit (now in s+2, see R3).
     - markers (downstream model counts a cancelled TLP's credits until its marker), tracker model
   * - 3
     - NP credits at zero for 2,000 cycles with an MRd at the head of a single staging queue and MWr and CplD behind
       it. Nothing is admitted, which PCIe ordering forbids.
     - serious
     - Three class regions with their own descriptor queues and readies, and the PCIe passing rules at the credit
       gate.
     - ordering (NP credits held at zero while P and Cpl flow)
   * - 4
     - A 68-DW MWr starts in ingress flit 100, which fails, and ends in 101, which passes. The TLP took only the
       last flit's verdict and left with no marker.
     - serious
     - The ingress contract reports every flit after a failing one as failing until the replay.
     - markers (failing first flit of a two-flit TLP, ingress model that follows the contract)
   * - 5
     - Flit (3, 100) fails and its verdict is held. The replayed copy of a TLP is allocated with the same key, and
       the failing verdict cancels both copies, so a good TLP is lost.
     - serious
     - Verdicts are presented promptly and in order, and a flit's verdict comes before any TLP of its replayed copy
       reaches the crossbar.
     - tracker (ingress replay between the first and second copy of a TLP), tracker model
   * - 6
     - 16 small TLPs of one ingress flit fail together. The t+3 match, six full-adder levels and a 13-bit carry take
       about 1,110 ps at SS, more than a cycle.
     - serious
     - The rollback moved to the marker flit and its sums are built over the three cycles after the flit start.
     - placed timing of the tracker at SS (runs/partition_placement_2.rst)
   * - 7
     - Verdict lanes collected from pins above every partition put 336 wires across the band's first cut, and the
       release broadcast adds 120, against 327 tracks on M4 and M6 in the 9 um band.
     - serious
     - All verdict pins at the north-west end and the bus fed through the partitions, releases registered then
       broadcast, a narrow configuration bus, chains concatenated along the band. About 160 long wires remain.
     - global route of the top with its congestion map (runs/top_global_route.rst)
   * - 8
     - 352 mW of macro power on 0.119 mm2 is about 3 W/mm2, and scaled from the kit's closing figures the top's 2%
       share of static drop reads about 3.2% with one feed point per bump.
     - serious
     - Pad-sized feed areas on wide M8/M9 straps, and the split moved to 0.6% in the partition and 2.4% at the top.
     - static IR at both levels (runs/ir_drop.rst)
   * - 9
     - A 20 x 56 um north zone holds 605 um2 of cells at 54%, and the tracker and input port need about 1,340 um2.
     - serious
     - A 25 um north zone for the feedthrough pins, verdict register and buffers, with the tracker and input port in
       the spine below.
     - partition density map at the first placement (runs/partition_placement_2.rst)
   * - 10
     - A one-column stack of the 12 macros is 196 um tall, which forces a partition of at least 55 x 220 um and puts
       22,000 cells at 37 to 39% utilization.
     - serious
     - Staging macros two deep on each side, and both levels sized from the first synthesis at their targets.
     - the floorplan check of utilization at both levels (runs/partition_placement_2.rst)
   * - 11
     - A flit holds 59 TLP DWs, so the partition cannot take one input beat every cycle.
     - moderate
     - The rate is defined at the egress pins, and the aligner stalls the staging read through a two-beat skid.
     - workload (prints the sustained egress rate)
   * - 12
     - A Nak late in a flit cannot start a replay at the next boundary, because the next new flit is already being
       written to the single-port replay RAM.
     - moderate
     - A ``link_`` input at x acts on flits starting at x+3 or later, a started flit is completed and replayed, and
       the window's end pointer moves only when a flit's last beat is written.
     - replay (a Nak in each cycle of a flit)
   * - 13
     - A failing verdict recorded in the admission cycle had no defined outcome.
     - moderate
     - It counts as after admission, so the TLP is sent and cancelled.
     - tracker (verdict swept across the admission cycle)
   * - 14
     - Summing eight partitions' releases in the cycle they leave misses 909 ps.
     - moderate
     - Each release is registered above its partition and summed in the next cycle.
     - placed timing of the top (runs/top_placement_1.rst)
   * - 15
     - Choosing TRACKER_DEPTH from the synthesized count overshoots the placed count by about 4,600 hold buffers on
       the 920 SRAM inputs.
     - moderate
     - TRACKER_DEPTH is set at the first placement.
     - placed cell count (runs/partition_placement_2.rst)
   * - 16
     - A summed credit release without the FC class cannot be applied by an ingress port.
     - moderate
     - Header and data counts per ingress port and class.
     - workload (release totals per port and class)
   * - 17
     - Egress at 35.2 GB/s exceeds a x4 link at 32 GB/s, and nothing could hold it back.
     - moderate
     - A flit-start ready from the link layer (``link_ready``).
     - workload (throttled phase)
   * - 18
     - A bank mux driven by the current read address takes address 63 from the wrong bank.
     - moderate
     - The bank select is registered with the read.
     - staging (traffic through the staging wrap)
   * - 19
     - The clock's longest path is about 950 um, so insertion may reach 550 to 630 ps against 600 ps.
     - moderate
     - Strong buffers and wide trunks, measured at the first clock tree and reworked until it fits.
     - insertion and skew through both levels (runs/clock_tree.rst)
   * - 20
     - Register addresses outside the map had no responder, so the port would hang.
     - moderate
     - They read zero, ignore writes and are acknowledged.
     - registers (access to unmapped addresses)
   * - 21
     - Clock gates ahead of synchronously reset flops stay closed during reset, so those flops never see it.
     - moderate
     - Clock gates are held open while their domain is in reset.
     - the four-state reset simulation, resets
   * - 22
     - Each feedthrough hop has two port buffers, which leaves partition 7 about 160 ps at t+2.
     - moderate
     - A budget of 75 ps per hop, in the partition's SDC.
     - flat timing of the verdict bus (runs/flat_timing.rst)
   * - R1
     - The NP region has one free beat and NP credits are zero. A two-beat AtomicOp is accepted halfway, the NP ready
       falls, and its second beat holds the crossbar port. The Posted TLP behind it cannot enter staging, and if the
       downstream device needs it before returning NP credits, the port hangs.
     - serious
     - A class ready rises for a first beat only when its region can hold that class's largest TLP (P 9, NP 2,
       Cpl 9 beats, stated in the crossbar contract) and stays high until eop.
     - ordering (NP region one beat short, NP credits at zero, Posted behind)
   * - R2
     - TLP A's ingress flit fails after A was sent, and its marker waits behind a held ``link_ready`` or a replay.
       The ingress replay of the same flit then passes, matches A's entry by port and sequence, and frees it. The
       marker is lost and the receiver keeps the corrupt copy.
     - serious
     - An entry takes only its first verdict and ignores every later one until its marker flit frees it.
     - tracker (marker held while the ingress replay passes), tracker model (fault match-after-fail)
   * - R3
     - Credits are exhausted and TLP B waits. A's marker flit starts at the pins in s and A's credits return in s.
       B is admitted in s+1 and reaches the pins in s+6, beat 6 of the marker flit, ahead of the marker in beat 7.
       The receiver overflows.
     - serious
     - Credits return in s+2 and count in the check of s+3, so B reaches the pins in s+8 at the earliest, in the
       next flit.
     - markers (waiting TLP on returned credits), tracker model (fault rollback-at-s reproduces the case)
   * - R4
     - A flit that starts in s can use ``link_ready`` from s-3 at the latest. A link layer that lowers it in s-2
       during back-to-back flits still gets all eight beats of the next flit, with no room for them.
     - moderate
     - ``link_ready`` in s-3 permits the flit at s, and the link layer must then accept all eight beats.
     - workload (``link_ready`` dropped in each cycle of back-to-back flits)
   * - M1
     - A queued TLP whose verdict passes frees its entry while its descriptor still names it. A later TLP takes
       the entry and fails, and the gate drops the passed TLP or writes a number into the wrong entry.
     - serious
     - The gate learns a queued head's failure only from a live entry that records the head's class and slot, so
       a TLP whose entry passed goes on like a known passing one. Keeping the entry until admission was rejected,
       because queued passed TLPs waiting for NP and Cpl credits could hold every entry and stop the Posted TLPs.
     - tracker (verdict passes while credits are zero and a later TLP fails), tracker model (fault
       keep-descriptor-link)
   * - L1
     - Synthesis merged the per-column copies of the last reset stage into one flop, which then had to reach
       partition 7 across the band in one cycle: -75.7 ps at the first top placement.
     - serious
     - The last stage is a module of its own, instantiated above each partition.
     - placed timing of the top (runs/top_placement_1.rst, runs/top_placement_2.rst)
   * - L2
     - A core reset after the core had performed a register access, but before ``reg_ack`` rose at the pins, let the
       crossing acknowledge through. The master saw the access acknowledged although the reset had cleared it.
     - serious
     - The register port takes the acknowledge only while its ``clk_reg`` copy of the core reset is low.
     - reset_transfer (core reset in each cycle of a transfer)
   * - L3
     - With ``reg_ack`` high at a core reset, the core repeated the access and acknowledged it again. When the master
       dropped ``reg_req`` during the repeat and started the next access, that late acknowledge was taken for the
       next one, which returned wrong read data.
     - serious
     - A repeat of an access that was already acknowledged is performed but raises no acknowledge.
     - reset_transfer (request held across a core reset, then the next access at once)
   * - L4
     - A Nak whose sequence number lay outside the unacknowledged window was ignored, so the flits it asked for were
       never replayed.
     - moderate
     - A Nak outside the window frees nothing and replays the whole window.
     - replay (Nak of a flit older than the window)
   * - L5
     - The first placements hold 29,150 cells a partition at TRACKER_DEPTH 8 and 34,331 in the top, against the
       plan's 22,000 and 15,000. The tracker and the DW aligner are half of the partition, and the 96 release sums
       90% of the top's area.
     - moderate
     - The size estimate is corrected, not missed. TRACKER_DEPTH is at its smallest accepted value, and the plan
       (Size) derives about 32,000 cells a partition and 37,000 at the top from the frozen RTL's synthesis, with
       the tree and hold buffers. Both levels are sized from the real count, so the floorplan targets hold.
     - placed cell counts (runs/partition_placement_2.rst, runs/top_placement_2.rst), and each run's count
   * - L6
     - The 25 um north zone could not route: the verdict bus crossing it, the tracker's first stage and the input
       register left 1,339 congested gcells in a first global route, all above the staging macros.
     - serious
     - The north zone is 32 um high and placement is routability-driven; the partition then routes with no
       overflow and no marker.
     - partition routing 1 to 3 (runs/partition_routing_1.rst to runs/partition_routing_3.rst)
   * - L7
     - With a minimum input delay of 0 on ``verdict_in_``, hold at FF at the verdict registers needs more delay than
       the 725 ps arrival leaves setup for at SS, so hold repair stopped there (RSZ-0064).
     - serious
     - A 30 ps minimum arrival for the bus, held by the top, a delay cell ahead of each verdict register, and the
       registers behind the feedthrough buffer. In flat timing of top routing 7 on partition routing 9 the bus from
       the top's registers into the trackers has +7.3 ps of setup at SS (+60.6 ps in top routing 6 on partition
       routing 7) and +23.6 ps of hold at FF; the partition's own run still misses setup into its second verdict
       register by 16.9 ps, on detoured feedthrough nets (partition routing 9).
     - partition clock tree 2, partition routing 3, ``make flat-timing`` (top routing 7), partition routing 9
   * - L8
     - The top's band cannot carry its west end: the register port, the verdict register and the verdict bus's turn
       into the spine left 795 congested gcells in the top's first global route.
     - serious
     - None yet: the band's west end is to be spread (see runs/top_routing_1.rst). Listed as open.
     - top routing 1
   * - C1
     - The revised partition skew share (70 ps) has no measured basis: the last routed tree had 95.9 ps at SS, and
       the repair buffers taken off the clock pin's wire are common to every sink, so their removal cuts insertion
       but not skew. With 20 ps at the top that leaves at least 115.9 ps through both levels.
     - serious
     - None yet. The partition's tree with the south pin is measured on sign-off's parasitics after routing, and
       its skew sets the next step. Listed as open.
     - partition routing 7, ``make clock-report-hierarchy``
   * - C2
     - With the branches split at the clock's entry (the first draft of the revision), the band, the verdict
       registers and the partitions shared one trunk stage, so the 5% derates fall on almost all of each side's
       clock path: about 40 ps of setup at SS on a path between the band and a partition, and about 20 ps of hold
       at FF, which no port budget carries. ``release_`` and ``cfg_out_`` into the band were worked to miss hold
       by about 17 ps.
     - serious
     - The split moved to the strip's middle, so both levels share the trunk up to it (about 120 ps at SS). The
       remaining derate term is not yet in the partition's port budgets, so flat timing through both levels judges
       every boundary path.
     - ``make flat-timing``
   * - C3
     - In the first draft the nearer partitions were matched to partition 7 by buffer chains, while partition 7's
       path is mostly trunk wire. Matched at SS, partition 0 reaches its pin about 49 ps early at FF, and a 10%
       error in the wire's RC moves partition 7 by about 15 ps against partition 0.
     - moderate
     - A binary tree along the strip from its middle, so every partition pin sees the same stages and wire. A chain
       is kept only between the band and the partitions, matched on the mean of SS and FF.
     - top clock tree 11, ``make clock-report-hierarchy`` at SS and FF
   * - C4
     - A trunk stage of 120 um and the partition's 100 um root wire, each with one driver, give transitions of
       about 85 ps at the next buffer's input at SS, above the 60 ps that the plan sets for clock pins.
     - moderate
     - The 60 ps limit of the sign-off check is on the registers' and macros' clock pins at the typical corner,
       where the trees' last stages are short. The trunk and root-wire transitions are reported with the trees and
       stay within the cells' own limits.
     - top clock tree 11, partition routing 7
