Closure run 2
=============

``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of commit 9eb8440, with ``build/`` linked to an empty folder,
the first full build with the partition's ECO round (afb0482), the views with derates (0be0ad2), the band's
10-sink leaves (93637d9) and the SRAM bars stopped short of the pin edge (df4cf7d). The partition's layout ran to its
end. Its top layout was stopped in placement to take in the top's grid and trunk changes, and the top was then built
four times in the same folder, each time after a commit that changed only the top's scripts and documents (``git diff
--stat 9eb8440`` lists no partition input), with the partition's stages kept. None
of the top's layouts passed its global route, so the run has **no top layout**, and the design is **not signed off**.
Layouts were built on 8 threads. At one restart the checkout took in the revert of the SRAM bars (46a47a1) too, and
the partition's grid stage ran before the run was stopped: its database was put back from a hard-linked copy of the
run's own (same checksum), the grid script dated back, and the commits reordered so that the top's changes come
first. The partition in this record is the one built at 9eb8440.

The partition
-------------

From 12:53 to 14:37 (6,230 s, of which the detailed route 3,572 s and the ECO round 1,794 s). The ECO round took out
two split cells (``verdict_hold_29``, ``verdict_hold_12``), and its detailed route ended with no marker::

  after the ECO, functional mode     setup  -0.7 ps at SS    hold  +4.6 ps at FF

Sign-off::

  OPEN  slack        35 of 36 items passed
          fail output_setup/func/SS: -0.000725 ns (at least 0), verdict_in_seq[194] to verdict_out_seq[194]
  FAIL  drc          3 of 4 items passed
          fail rule/M4.AUX.3: 1 of 'M4 may not bend' at (17.16, 91.58) in egress_partition; stock blocks have none
  SIGNOFF FAIL egress_partition (not signed off): 27 passed; failed: drc; open: slack

* Setup misses by 0.7 ps at SS on one feedthrough hop, as in the ECO trial on closure run 1's partition; TT +9.1 ps,
  shift mode +4.3 ps at SS, hold +4.6 ps at FF. Closure run 1 read -8.6 ps on two endpoints.
* The bend is the end of a replay SRAM's ``VDD`` pin (``u_replay_buffer/u_ram/g_lane[0].u_sram``): its bar stopped
  96 nm from the pin edge (df4cf7d), and the 48 nm of the 96 nm pin beyond it bends against the 120 nm bar. The deck
  ran on 36 of 138 windows, so every shortened SRAM bar is taken to do the same. Reverted (46a47a1); the top's M4.S.2
  markers, which the shortening was for, return as its open item.
* Clock skew by sign-off's figure 90.5 ps, port-register skew 36.6 ps, static drop 0.494%, 32,436 placed cells,
  275,055 um of wire, 120.7 mW. The rest passes.

The routed partition, M1 to M6, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: closure_run_2_partition.png

The steps of the last invocation (at 9758d48), with the partition's stages kept::

  platform                       PASS       0s
  partition layout               PASS       0s  (6,230 s in the first invocation, at 9eb8440)
  top layout                     FAIL    2389s  global route left 383 congested areas
  partition sign-off             FAIL     982s  SIGNOFF FAIL egress_partition (drc; slack open)
  partition release bars         FAIL    1009s
  partition floorplan            PASS       5s
  partition scan shift           PASS     127s  2 chains of 2,173 flops
  top floorplan                  FAIL       3s  213 logic cells outside the band

The top's sign-off steps then started the global-route stage again, and the run was stopped there. The flat timing,
the clock through both levels, the hand-off and the other steps after the top's layout were not run.

The top
-------

Each of these layouts stopped in the global-route stage, which stops on any gcell left over capacity outside a
partition's pin row. The band's rows hold 4,160 um2 of placed cells at 50.3%; in closure run 1 the same stage needed
two extra rounds and ended with no overflow.

========== ============================================= =====================================================
commit     change to the top                             global route
========== ============================================= =====================================================
9decc91    the M8/M9 mesh (381e53f) and the trunk's      161 gcells over capacity, 2,704 tracks in all, 544,000 um of wire;
           M4/M5 spacing                                 all at x 20 to 30 um, y 230 to 250 um
7ca9b12    the region's members spread evenly, the       50 extra rounds without clearing it, then the rule taken off
           band's cells from 100 um drawn east           ``clknet_trunk_west_1`` (GRT-0273); stopped by hand
f603d0c    the band's trunk back to the M6/M7 rule,      16 gcells over capacity by one or two tracks (23 in all),
           cells drawn from 250 um                       570,643 um of wire; at x 37 to 43 um and 73 to 78 um
9758d48    only the region's intruders spread over       50 extra rounds, then the rule taken off
           100 um east of it                             ``clknet_trunk_west_1`` again: 383 gcells, 4,685 tracks,
                                                         784,237 um of wire
========== ============================================= =====================================================

In the first, the global placer had put 497 other cells in the verdict region's place (337 in closure run 1). Moved to
the region's east edge, they filled the band's rows at x 20 to 25 um to 86% and the region's own west third to 82%
(closure run 1: 19% and 53%), and the register port's, the top's registers' and the configuration master's nets
crossed there. Spreading them (7ca9b12, 9758d48) evened the rows (33 to 57% along the whole band), but the global
route still did not clear, and the overflow of the third layout lay where the register port's nets cross the band at
38 um and in the first channel's mouth. The tree stage's band leaves of 10 sinks are not the cause: the tree and
global-route stages again on the last layout's placement with leaves of 20 sinks also went 50 rounds and took the
rule off ``clknet_trunk_west_1``. The
placement itself differs from closure run 1's: the top's placement is timing-driven, and the partition's views now
carry the derates (0be0ad2). The last layout's scripts with closure run 1's partition views put 337 other cells in the
region's place, as closure run 1 did, and the global route cleared in one extra round, with no overflow and 337,495
um of wire. The
same scripts with closure run 2's own partition views written without the derate additions put 332 there, and the
global route cleared in one extra round, with no overflow and 353,420 um of wire: the additions (up to 16 ps on the
data inputs' setup and hold arcs) move the timing-driven placement of the band's west end past what its tracks
carry. Keeping other cells out of the region's place with a hard blockage during
global placement (members gathered in afterwards) made the placer diverge (GPL-0305) on the derated views.

Trials beside the run
---------------------

On copies of closure run 1's databases, at 2 to 4 threads, each with the OOM killer's score of its processes raised.

* **Top mesh.** The top's M8 and M9 straps at their widest (2 um, the layers' maximum width) and 6 um apart, with the
  feed points that ``flow/top/pdn.tcl`` writes for that mesh, copied into closure run 1's routed top (its M8, M9, V7
  and V8 shapes and its M9 pins replaced by those of the new grid stage), then ``signoff run --only ir``::

    Percentage drop  : 1.85 %     (VDD, was 2.351%)
    Percentage drop  : 1.81 %     (VSS, was 2.526%, partition 7's centre at 12.7 mV, was 17.7 mV)

  Kept (381e53f). The first try of this check had no partition sign-off folder beside it and read 0.58%: with the
  partition's own run missing, ``--only ir`` gave the partitions no power (total 11.9 mW against 977 mW) and said
  nothing about it.
* **Verdict region in the band only.** The region as high as the band and as wide as its members need at 35% fill
  (34.5 x 15.66 um) passed the floorplan check at placement (every logic cell in the band), but the register port,
  the top's registers and the configuration master, moved east of it over partition 0, left the global route with
  1,191 overflowed gcells, 1,193 of them at partition 0's pins, and 633,397 um of wire (331,504 um in closure run
  1). Not kept; 217 cells stay below the band.
* **Trunk rule, first wide width.** The trunk's rule with 0.12 um wires and 72 nm spacing on M4 and M5: routed on
  closure run 1's placement and extracted by the flow, the partition pins came within 9 ps of each other (274.6 to
  283.7 ps at SS, against 240.8 to 267.6 ps), but 15 to 35 ps later, with up to 14 um of M2 on the nets' ends. Not
  kept.
* **Trunk rule, spacing only.** Three times the default spacing on M4 and M5 at the default width: the partition
  pins at 231.2 to 241.1 ps at SS (west half 239.5 to 241.1 ps, east half 231.2 to 232.7 ps), every trunk net on M4
  (255.5 of 257.7 um of ``clknet_trunk_2``). Kept (9decc91).
* **The partition's clock balance.** The tree builder balances each clock gate's subtree apart from the registers'
  tree. On closure run 1's partition with sign-off's parasitics the gate groups' mean arrivals ranged from 227.9 ps
  (an input slot gate, 19 registers) and 230 ps (the aligner's skid gates, 261 registers each) to 288.8 ps (the
  aligner's lane gates, 33 registers each), against a median of 254 ps; the lane gates' branch carries three of the
  builder's own delay buffers. The tree stage now balances in three steps against the registers' median at SS: the
  ungated leaves as before, then each gate by its registers' mean, then each leaf behind a gate and each macro's clock
  net, a BUFx4f ahead of anything more than 6 ps early, for at most six rounds. Late branches are left. On closure run
  1's scanned partition, the tree stage with its placement estimates::

                          before     after
    insertion at SS       294.8      294.8 ps
    earliest sink         210.0      228.0 ps
    skew at SS             84.8       66.7 ps   (share 70 ps)
    balance buffers          37         67      (37 at ungated leaves, 14 at gates, 16 at gated leaves and macros)
    hold buffers          2,298      2,370
    setup at SS            +6.9       -0.5 ps

  The latest sinks are the tracker's registers behind ``u_count_gate`` (294.8 ps), whose branch has one more stage.
  The partition's layout on from there (4 threads) and ``scripts/clock_report.tcl`` on sign-off's SS parasitics of
  each partition::

                          closure run 2   trial
    insertion at SS       310.9           309.5 ps
    earliest sink         213.6           230.1 ps
    skew at SS             97.3            79.4 ps   (share 70 ps; every sink, macros too)

  ``signoff run --only slack,clocks`` on the trial's partition: clock skew 74.0 ps by sign-off's figure (closure run
  2: 90.5 ps), port-register skew 29.7 ps (36.6 ps), but setup -35.0 ps at SS on 24 endpoints
  (``u_aligner/read_pointer[1]`` to ``u_flit_assembler/assembled_data[104]``), hold +5.3 ps. The global-route stage
  had ended at -11.8 ps with 617 endpoints failing on the way (closure run 2: -5.4 ps). Not kept; the balance moves
  whole groups of registers against the paths between them, which the repairs after it did not recover. The skew of
  the clock row in ``signoff/pending`` stands.
