Closure run 5
=============

``SIGNOFF_RELEASE=1 make signoff`` in a clean checkout with an empty build folder, started at commit 9003da5 at
04:22. The checkout took in 2048d05 (the views' input slew) at 04:31, before any view was written, and 24766bd (the
clock match between the levels) at 05:57, before the top's first stage; each change reaches only stages that had not
yet run, except that 24766bd also edits the ECO stage's setup repair, which the partition does not run
(``::eco_setup_repair`` 0): the partition's ECO stage had ended at 05:56, and its script's date was set back to before
that database so that the later make calls did not build it again. The table's run name still reads 9003da5; the
hand-off manifest names the commit that its own step read. Layouts on 8 threads, sign-off runs on 4.

The partition's layout is closure run 4's: its final DEF has the same checksum, and its three Liberty views and their
derate tables are byte for byte those that the view session of 2048d05 wrote from closure run 4's database in a trial
(mean register latency 228.82 ps at SS, 158.19 ps at FF). The flow repeats exactly at a fixed thread count, and no
input of the partition's layout changed.

Results
-------

7 of 19 steps fail, from 04:22 to 08:48::

  platform                       PASS       0s
  partition layout               PASS    5823s
  top layout                     FAIL    4642s   the top's SS view session stopped (below); layout and GDS complete
  partition sign-off             PASS    1035s   SIGNOFF OPEN egress_partition: slack (the hop, -0.7 ps)
  partition release bars         FAIL    1076s   slack, as in closure run 4
  partition floorplan            PASS       7s
  partition scan shift           PASS     159s
  top sign-off                   FAIL    4120s   slack (a pending row with nothing left under it), record; open drc, levels
  top floorplan                  FAIL       3s   248 logic cells outside the band (243 before)
  top scan shift                 PASS     265s
  reset simulation               PASS      40s
  bench on routed netlists       PASS     414s
  top release bars               FAIL    4139s   drc, slack (the same row), levels, record
  hand-off views                 PASS     730s   with the failed SS view (below)
  no 128x64 in any netlist       PASS      22s
  view against flat timing       FAIL     374s   with the failed SS view (below)
  flat timing                    PASS     624s
  clock through both levels      FAIL     597s   skew 117.6 ps at SS
  SLVT share                     PASS       2s

Top (sign-off's own run, ``build/signoff/egress_repacker/report.json``)::

  setup  +9.7 ps func SS, +140.4 ps TT, +199.4 ps FF; shift mode +641.5 ps at SS
  hold   +3.0 ps func and shift FF, +18.1 ps SS
  clock skew 86.2 ps, port-register skew 45.16 ps (window 45.5 ps), clock-pin slew 47.9 ps
  static drop 1.85%, power 979.2 mW
  37,696 placed cells; hold buffers 1,291 (tree stage 1,209, global route 79, ECO 3), 2,448 in closure run 4;
  670 delay cells on the 384 verdict inputs
  drc: 2 M4.S.2 markers at (380.7, 21.04) um, inside partition 5, the via pad of closure run 4's row

The slack check fails only because the pending row for closure run 4's setup miss now has nothing under it, and the
record check on the cell area (4,873 um2 against 4,989.8 um2 recorded), which ``signoff run --only placement
--record`` on this run's databases wrote again. The partition's sign-off is closure run 4's (the same layout):
OPEN on the hop alone.

The tree stage's matching (``build/top/logs/cts.log``)::

  before matching: band 467.6 / 322.7 ps, gated 457.9 / 312.5 ps, partitions' registers 475.7 / 330.7 ps (SS / FF)
  gated registers' root       BUFx12f kept, -3.8 ps
  verdict registers' root     BUFx4, 12.0 to 5.6 ps
  band's root                 BUFx4, 9.0 to 2.3 ps
  chain buffer ahead of it    BUFx3, root back to BUFx12f, -0.1 ps
  after: band 484.4 / 332.0 ps, gated 483.2 / 327.7 ps, verdict registers 41.2 / 21.5 ps ahead of the band's mean

On the routed top's extracted wires the ECO round read the top's registers 4.0 ps late against the partitions'
(the reverse of closure run 4's drift) and sized the partition tree's two halves to BUFx4f, 0.7 ps; its repair
resized two release sum registers' drivers for setup and put 3 hold buffers, and 19 nets were routed again. The
flow's timing then read setup -21.5 ps at global route (SS; hold +5.5 ps at FF, no overflow), -12.7 ps routed before
the round, +9.7 ps after it (hold -3.4 and +3.0 ps at FF).

Flat timing through both levels passes setup and hold in both modes, the first closure run in which both pass::

  func SS   setup +1.20 ps (g_partition[5].u_partition/u_tracker/entry_valid[3]), hold +18.13 ps
  func FF   hold +1.27 ps (g_partition[4].u_partition/u_input_port/alloc_class[1], behind xbar_class)
  shift SS  setup +641.46 ps, hold +18.13 ps
  shift FF  hold +1.27 ps

Clock through both levels (``make clock-report-hierarchy``), func SS::

  level          sinks  earliest (ps)  latest (ps)
  top             3102          431.8        526.7
  partitions   8 x 4366   448.2 to 452.2   545.4 to 549.4
  insertion 549.4 ps (600), skew 117.6 ps (100), mean 485.9 ps; FF 389.5 ps and 76.8 ps

The earliest sinks are the top's verdict registers, 54 ps ahead of the mean, where the plan gives them 15 ps ahead
of the band; the tree stage sized their root to the slowest of its sizes and they still stood 41.2 ps ahead of the
band's mean at SS. Without them the skew would be the partitions' own spread, 101.2 ps. In closure run 4 the
partitions' spread set it (108.8 ps), with the verdict registers 36.8 ps ahead at the tree stage.

The top's SS view
-----------------

The top's view session at SS stopped in ``derate_additions``: ``reg_addr[0]``, which reaches no register, read a
slack of 0 ps at a 0 ps slew and none at the other slews, and the first version of the slew tables took that for a
path with derates and none without. The session had already written the Liberty file, and with no
``.DELETE_ON_ERROR`` in the Makefile the hand-off phase later took that file (no derates, no slew tables) as up to
date. a1aeac9 gives such a port no addition (a port whose view holds an arc still needs every measurement), and
5571829 makes a failed recipe take its target with it. The checkout took in a1aeac9 at 07:45, with its script's date
set back so that no built stage was taken as stale; after the run the SS view was written again in the same folder
(``make top-abstract``), and the hand-off and the view check ran again on it (below).

After the run, ``make top-abstract`` wrote the SS view again (12,188 setup and hold arcs with their slew tables),
``make handoff`` wrote the hand-off again (32 files in its manifest, which names the checkout's commit a1aeac9) and
``make handoff-abstract-check`` ran on it: 25 of 54 figures more than 5 ps more optimistic than flat timing (30 with
the failed SS view in the run; 17 in closure run 4). 19 are outputs, whose clock-to-output arcs are one value for the
earliest and the latest arrival, up to 20.3 ps (egress output of partition 0, hold at SS). Six are input hold
figures, which closure run 4's scalar views read within 4.4 ps of flat timing in either direction::

  path                          corner check   view     flat     difference (ps)
  crossbar input, partition 0   SS     setup    81.4     86.8     -5.3
  crossbar input, partition 0   SS     hold    156.1    146.4     +9.7
  link input, partition 0       SS     hold     89.6     80.5     +9.2
  register port input           SS     hold     95.4     88.0     +7.4
  verdict input, lane 0         SS     hold    118.9    113.4     +5.5

At the view's input pins the check's BUFx4 driver sees 1.56 fF (``xbar_data[0]``), and the hold table falls 6.6 ps
from 0 to 20 ps, so the slew tables explain part of the move, and the clock match between the levels, which moved
the top's registers against flat timing's reference, may explain the rest; the run did not separate them.

Why the partition's view read the crossbar class inputs' setup optimistically
-----------------------------------------------------------------------------

Flat timing on closure run 4's ECO trial (its copy of the routed top with 0b9d949 and a4afc6d) read setup -13.0 ps
at SS behind ``xbar_class[1]`` of partitions 0 to 3, where the top's own timing on the partition's view read +2.4 ps.
The path from ``xbar_class[7]`` into ``g_partition[3].u_partition/u_input_port/used[2][5]`` splits so (SS, ps)::

                                                   top on the view    flat
  reference register's clock (late)                493.0              504.1
  data at the partition's pin                      974.2              ~981
  partition: pin to register, less its clock       126.8 (view arc)   135.4
  slack                                            +2.8               -13.0

Two causes, 11.1 ps and 8.6 ps:

* Reference register. Flat timing takes it among both levels' registers, where the partitions' dominate
  (``g_partition[1]...verdict_seq[0][51]``); the top's own run takes one of its own
  (``u_release_sum/g_column[5].u_column/data_sum[31]``). On sign-off's wires the top's registers, as the SDC counts
  them, stood 8.9 ps (SS) and 6.9 ps (FF) ahead of the partitions' registers; the tree stage had left them 5.4 and
  6.6 ps ahead on placement estimates. The chains step by a whole buffer (13 to 24 ps at SS), the band's chain had
  stopped 8.3 ps short of its goal with none, and the verdict registers' lead (36.8 ps at SS at the tree stage)
  pulls the top's mean forward.
* Input slew. ``write_timing_model`` writes each setup and hold arc as one value, timed with a 0 ps edge at the port.
  The partition alone, sign-off's SPEF, SS: ``xbar_class[1]`` to ``used[2][5]`` takes 313.7 ps at 0 ps and 322.0 ps
  at 25 ps, which the top drives there; the arc with the slew is 135.1 ps against flat timing's 135.4 ps. At the top
  the partitions' data inputs see 10 to 40 ps at SS on most pins, and up to 370 ps on a few configuration inputs.

Fixes
-----

* 2048d05: the views' setup and hold arcs are tables over the input's own transition (0, 20, 40, 80, 160 and
  320 ps), each value measured in the view's session with the SDC's derates at that slew
  (``flow/derated_view.tcl``). On closure run 4's partition, the top's timing of the ECO trial's copy then reads
  ``xbar_class[1]`` of partition 3 at -5.8 ps (SS) where it read +2.4 ps, with 4 endpoints below zero; hold is
  unchanged (+18.5 ps at SS). The largest slew addition is 109 ps, on ``xbar_data[243]`` at 320 ps.
* 24766bd, tree stage: after the chains, the roots are sized over seven sizes that step from 0 to 11 ps by at most
  3 ps (measured by sizing the band's root on closure run 4's tree): the gated registers' root to the partitions'
  registers, the verdict registers' root toward their 15 ps lead, then the band's root so that the mean over all of
  the top's registers meets the partitions', with one more chain buffer ahead of it where the root alone leaves more
  than 2 ps. On closure run 4's scanned top (trial, placement estimates)::

    gated root       BUFx12f kept         -3.7 ps (gated registers late)
    verdict root     BUFx4                12.5 to 6.1 ps (their lead, less 15 ps)
    band root        BUFx4                9.3 to 2.3 ps (the top's registers early)
    chain buffer     BUFx3, root BUFx3    0.4 to -0.0 ps

  The tree stage's own figures after its repairs (same trial): setup +4.5 ps at SS where closure run 4's read
  -112.3 ps on the class inputs before global routing, hold -21.4 ps at FF on the verdict inputs (-23.3 ps), which
  the global route stage's delay cells take; 1,813 hold buffers at this stage against 2,424.

  Sized to its lead with a chain buffer as well, the verdict registers' inputs missed hold by 37.7 ps at this stage
  (27.6 ps in closure run 4), which the delay cells in the verdict region would pay for; with the band's delay alone
  their lead grew to 50.0 ps at SS, beyond the port-register check's 45.5 ps. Both were tried and not kept.
* 24766bd, ECO round: on its extracted wires the round measures the top's registers against the partitions' again
  and sizes the buffer that feeds all of the band's branches (found by walking up from the band's root), or the
  partition tree's two halves when the top's registers are late. On closure run 4's routed top (trial):
  ``wire8808`` BUFx12f (L) to BUFx3 (SL), 7.9 to 0.4 ps. Sizing the band's root alone there moved its registers
  against the gated ones, and setup then read -14.7 ps on a release sum register; the ECO stage's setup repair then
  crashed in its first buffer-removal move (signal 11 in ``Resizer::stitchTrees``), which the stage now skips.
  With the feed sized, the trial's round read setup +3.2 ps at SS and hold -6.6 ps at FF: three crossbar class
  inputs (partitions 0 to 2) were short of hold by 4.0 to 6.7 ps with no driver size holding both hold and the
  class inputs' setup as the slew tables read it (below).

The class inputs' window
------------------------

With the views' slew tables the top reads the class inputs' setup about 8 ps tighter, and their hold at FF has no
room left for a delay cell on the shared input: the same input feeds six logic levels to ``used[2][5]`` (the setup
path) and short paths to registers whose clocks run late (the hold path). The top's hold on them carries the 5%
derates of both levels' clock paths, which the partition's own budget (minimum input delay 0 ps) leaves out (design
review, C2). A delay on the short paths inside the partition would not cost the setup path; that needs the
partition's budget to carry the term and a new partition layout, which this session did not start.

The partition's hop, a fourth attempt (not kept)
------------------------------------------------

The one partition miss, the hop ``verdict_in_seq[194]`` to ``verdict_out_seq[194]`` (-0.7 ps at SS), runs from a
BUFx6f at x = 1.3 um beside the west pin to the east pin at x = 57.2 um. Its output net also feeds the delay cell
ahead of the bit's tracker register (``verdict_hold_136`` at x = 15.4 um), and on the routed layout (closure runs 4
and 5, the same layout) it takes 91.7 um of wire: 13.4 um on M2, 29.3 on M3, 18.8 on M4, 6.2 on M5 and 24.0 on M6.

Trial: the tree stage hung each of the 352 delay cells on the west pin's net, beside its feedthrough buffer, so that
the buffer's output runs to the east pin alone (tree stage to global route on a copy of this run's scanned
partition, 4 threads). The global route left 95 congested areas, overflow 1 or 2 each, horizontal, in the north
zone between x = 9 and 39 um, where the 352 branches of about 15 um from the west edge to the registers cross the
verdict bus; the stage stops on overflow, and the trial ended there. Not kept (the script is not in the repository).

Layout
------

The routed top with its eight partitions, M1 to M7, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: closure_run_5.png

What the run leaves
-------------------

* Skew through both levels, 117.6 ps: the verdict registers' lead (54 ps from the mean at SS) first, then the
  partitions' own spread (about 101 ps). The tree stage sizes the verdict root before the band's delay, which then
  moves the mean later; sizing it after the band, with a chain buffer where the root falls short, costs hold delay
  on the 384 verdict inputs (37.7 ps misses at the tree stage in the trial, 27.6 ps before), and the ECO round does
  not yet measure the verdict registers on extracted wires.
  After the run, 3941a02 sizes the verdict registers' chain and root after the band's delay, then the band's root
  again. On this run's scanned top (tree stage and global route, trial): verdict registers 22.1 ps (SS) and 6.6 ps
  (FF) ahead of the band's mean with one chain buffer, the top's registers 2.1 ps late against the partitions'
  (trunk halves left at BUFx16f), 954 hold buffers at the tree stage (1,209 in the run), and at global route 80 hold
  buffers, 768 verdict delay cells (384 HB4xp67, 235 HB3xp67, 132 HB2xp67, 17 HB1xp67; 670 in the run), none short
  of their margins, no overflow, setup -25.7 ps at SS (TNS -638.4 ps; -21.5 and -419.6 ps in the run) and hold
  +5.0 ps at FF. The partitions' own spread would still leave about 101 ps.
* The partition's hop (-0.7 ps) and its clock spread are closure run 4's, since the partition's layout did not
  change.
* The crossbar class inputs' hold at FF (+1.3 ps flat) and setup at SS leave no room on the shared input at the top;
  the derate term of the two levels' clock paths is not in the partition's minimum input delay (design review, C2).
