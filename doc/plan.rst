Egress repacker plan
====================

The egress repacker packs switched TLPs into PCIe 6.0 flits for eight x4 egress ports. We build it on ASAP7 at
1.1 GHz (909 ps) as eight identical hardened partitions (``egress_partition``) in one row under a top level
(``egress_repacker``). The top's own logic is the verdict router, the credit-release sums, the register port and
the reset distribution, and it lies in a band along the north edge. Each partition holds about 32,000 placed cells
and 12 SRAM macros, and the top about 37,000 cells (see Size below).

What is seen at the ports and registers is specified in *Egress repacker interface*. This plan says how the design
meets it, and derives the floorplan, the clock and power plans and the partition's port budgets. The faults found in
earlier versions of the plan and what covers each are in *Design review*.

Flits
-----

A flit is eight beats of 32 bytes on consecutive cycles. TLP DWs are packed contiguously into flit DW 0 to 58-k in
admission order, and the k Flit Marker DWs take DW 59-k to 58. The assembler fills the DLP bytes (sequence number
and k) and leaves the CRC and FEC bytes zero. The exact layout is in the interface document (Flit format).

* k is fixed when the flit is started, two cycles before its first beat reaches the pins. With TRACKER_DEPTH 8 the
  markers occupy DW 51 to 58 at most, so they fall in beats 6 and 7 (beats 5 to 7 at the accepted maximum of 24).
* A new flit is started only when it carries TLP data or a marker that is due. Replayed flits are read back from the
  replay buffer unchanged.
* The sustained rate is eight beats every eight cycles at the egress pins. Because a flit holds 59 TLP DWs, the
  crossbar side then runs at about 59/64 of a beat per cycle, and the aligner stalls the staging read through its
  skid.

Partition pipeline
------------------

Data flows from the north edge of the partition to the south edge. The first beat of an uncontended TLP takes this
path, with cycle 0 the handshake at the pins.

======= ====================================================================================================
cycle   stage
======= ====================================================================================================
0       ``xbar_`` handshake at the pins
1       input register holds the beat. Descriptor push, tracker allocation and staging write
2       credit gate admits the TLP, assigns its egress TLP number and issues the first staging read
3       SRAM read data, 2:1 bank mux on the bank select registered with the read, aligner input register load
4       DW aligner, aligner register load (the skid holds two more beats)
5       flit assembler (the flit start decision d for a new flit), replay buffer write
6       egress output register load
7       the beat at the egress pins (s = d + 2)
======= ====================================================================================================

Uncontended the first beat is at the pins in cycle 7, one inside the specification's limit of 8. Neither the verdict
loop nor the marker loop may gain a stage.

* Beats are read one per cycle after the first, never ahead of their write. The crossbar contract's consecutive
  beats guarantee this for cut-through.
* ``align_ready`` is a register output of the aligner. The gate issues a read only while it is high, and the two
  skid beats hold every beat already issued when the assembler stops taking them.
* The aligner never lets a TLP run dry in the middle of a flit, so IDLE DWs appear only between TLPs.
* A replayed beat is read from the replay buffer in the assembler stage and its data goes from the RAM output to the
  egress output register. A single-port RAM can then write the last beat of a new flit in d-1 and read the first
  beat of a replay in d.

Verdict and marker timing, with t the cycle of a verdict at the block pins:

======== ==========================================================================================
cycle    event
======== ==========================================================================================
t        verdict at the block pins
t+1      top pin register drives the feedthrough bus through all eight partitions
t+2      partition verdict register, match against every entry, result registered at the end of t+2
t+3      entry shows the verdict, its 2-bit age count starts at 0
d        new flit started (assembler stage). An entry is eligible if its age has reached 3 (d >= t+6),
         its TLP was admitted, and its last DW was assembled before d
d+1      marker count k valid
d+1..d+3 rollback sums prepared per class from the latched set
d+3      marker list valid (marker j is flit DW 59-k+j)
s = d+2  first beat of the marker flit at the pins, so s >= t+8
s+2      credits returned to the counters and the entries freed
s+3      first credit check that counts them
======== ==========================================================================================

* ``ended_number`` from the assembler names the latest TLP whose last DW has been assembled in a new flit. Its value
  in cycle d covers beats assembled up to d-1, so a marker is never in the flit that holds the end of its TLP.
* A TLP admitted on returned credits is admitted in s+3 at the earliest and reaches the pins in s+8, after the
  marker flit. Returning the credits in s (the plan's first version) lets such a TLP into beat 6 of the marker flit,
  ahead of the marker in beat 7 (see Protocol models).
* The rollback of up to TRACKER_DEPTH entries is not summed in one cycle. The set is latched at d and the per-class sums of
  header and data credits are built over the three following cycles.

Tracker and credit gate
-----------------------

Tracker
~~~~~~~

The tracker has TRACKER_DEPTH (8) entries. An entry holds the ingress port, ingress flit sequence, class and data
credits of its TLP, and after admission its egress TLP number.

============== ==================================================================================
entry state    meaning
============== ==================================================================================
free           available for allocation
waiting        allocated in the cycle the first beat is in the input register, verdict not yet seen
failed early   failing verdict recorded before admission. The TLP is dropped from staging
failed         failing verdict recorded in or after the admission cycle, marker not yet due
marked         latched into a new flit at d, freed with the rollback in s+2
============== ==================================================================================

* Only a waiting entry takes a verdict. A verdict lane matches every waiting entry with its ingress port and the same
  sequence. Failed, failed early and marked entries ignore later verdicts, because an ingress replay reuses the
  sequence number.
* A passing verdict frees a waiting entry, and a TLP that is still queued then goes on like a known passing TLP.
  Each entry records the class and descriptor slot of its TLP, and the gate learns whether a queue head failed early
  only from a live entry that records that head. A freed entry, even once allocated again, is therefore never taken
  for a queued TLP. A descriptor that stored its entry number instead would have to clear it when the entry is
  freed, or the state of a later TLP in that entry would be read as the queued TLP's (found by the tracker model).
* A failed early TLP is removed from staging when it reaches the head of its queue and all its beats are written.
  The drop takes the read port's turn, frees the region space and the entry, and counts in DROP_COUNT.
* An entry is needed for every accepted TLP whose verdict is not known at the handshake. A known TLP needs none, but
  a free entry is still a condition of the ready.

Input port and staging
~~~~~~~~~~~~~~~~~~~~~~

* Staging is 128 beats in three circular class regions (P 56 beats, NP 16, Cpl 56), each with a descriptor queue
  of 8 (DESCRIPTOR_DEPTH). Address bit 6 selects the depth bank.
* A class ready is a register. With no TLP in progress it is high only when the region has room for the largest TLP
  of its class (P 9 beats, NP 2, Cpl 9), counting every beat already accepted, the queue has a free slot and an entry
  is free. Its next value uses ``xbar_valid``, ``xbar_sop``, ``xbar_eop`` and ``xbar_class`` of the current cycle so
  that the count is exact. Inside a TLP only its own class ready is high, through eop.
* Region space is freed as each beat's read is issued, or when a dropped TLP is skipped.
* When a TLP's last beat is accepted, the input port reports its ingress credit release on ``release_``.

Credit gate
~~~~~~~~~~~

* Downstream credits are kept per class as available header (8 bits) and data (12 bits) credits, zero after reset.
  A ``link_credit_`` update is registered in x+1 and added at the end of x+1, so the check of x+2 counts it.
* A TLP needs one header credit and its data credits. Admission subtracts them, and the next cycle's check sees it.
* At most one TLP is admitted per cycle, and only when the staging read port is free (the previous TLP's last read is
  issued in this cycle or earlier) and ``align_ready`` is high. Admission assigns the 16-bit egress TLP number.

PCIe ordering at the credit gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each descriptor carries its arrival order, a 6-bit count compared modulo 64, which is enough for the 24 descriptors
that can be queued. The gate looks only at the three queue heads.

================ =========== ==========================================
waiting head     may pass    may not pass
================ =========== ==========================================
Posted           NP, Cpl     (nothing passes a waiting Posted TLP)
Completion       NP          P
Non-Posted       nothing     P, Cpl
================ =========== ==========================================

A head may be admitted when it has its credits and every older head is of a class that it may pass. Of the heads
that may go, the oldest goes. Within a class the queue is FIFO.

With the ready rule above, a class that waits for credits never holds the crossbar port in the middle of a TLP, so a
Posted TLP can always reach staging past a stalled Non-Posted one.

Replay buffer
-------------

* 32 flits in four ``fakeram_256x64`` macros, one per 64-bit lane, at row (sequence mod 32) x 8 + beat. The
  assembler writes each beat of a new flit as it passes, and the replay reads it back.
* The end pointer of the unacknowledged window advances only when a flit's last beat has been written.
* ``link_ready`` and ``link_ack_`` are registered by the assembler. A ``link_`` input at the pins in x reaches the
  flit start decision of d = x+1, so it acts on flits whose first beat is at the pins in x+3 or later.
* Ack N frees the unacknowledged flits up to N. Nak N does the same and then replays the remaining window, oldest
  first. A Nak registered by the cycle of a flit start decision d starts the replay with the flit decided at d, so
  a flit in progress delays it to the next flit boundary. A flit already started is always completed and replayed
  if still unacknowledged.
* A Nak during a replay restarts it from the oldest unacknowledged flit at the next flit boundary.
* New flits wait while a replay runs and while 32 flits are unacknowledged. Markers that fall due meanwhile wait for
  the first new flit.
* The block has no replay timer. The link layer reports a replay timeout as a Nak whose sequence is that of the last
  flit acknowledged, which replays the whole window.

Protocol models
---------------

Replay and marker handling is a main job of the block, so we checked both protocols with two small Murphi models
(model/murphi) before the tracker and replay RTL were final. ``make model`` runs them with rumur (verifier compiled
with ``-O2 -mcx16``, four threads), and ``make model-faults`` seeds one fault at a time and requires each run to fail
on the named check. Idle fields are undefined, so that they do not multiply states.

The link model
~~~~~~~~~~~~~~

The link model has the partition's flit transmitter with its tracker and replay buffer, and the link partner's
receiver, joined by in-order channels that lose flits and Acks or Naks and deliver corrupted flits. It checks that
the receiver takes every TLP once and in order, that a marker names only a TLP that failed after admission and ended
in an earlier flit, that no Ack names a flit never sent, and (as a liveness property) that every TLP can always reach
its final outcome at the receiver. A message that a state does not expect is an error.

* Sizes: window of 2 flits, sequence space 8, TLP numbers 4, 2 tracker entries, 2 messages in flight each way.
* Left out: the cycle timing (covered by the tracker model), DW packing, and more than one TLP per flit. A flit
  carries at most one TLP and the markers due when it starts.

We had to decide three points that the interface document now states:

* The block has no replay timer, so the link layer turns a timeout into a Nak for the last acknowledged flit.
* A Nak whose sequence lies outside the window frees nothing and replays the whole window.
* A flit freed by an Ack while a replay is under way may be replayed or skipped. The model tries both.

The tracker model
~~~~~~~~~~~~~~~~~

The tracker model is cycle by cycle. Each rule is one ``clk_core`` cycle of the input register, descriptor queue,
tracker, verdict pipeline, credit gate with its read stream, aligner stages and skid, assembler and marker list, with
the tables and timing above and no stall or bypass that this plan does not state. Its environment is two ingress
ports that follow the verdict contract (in order, failing until the replay, verdict before any TLP of the replayed
copy), a link partner that chooses at each flit boundary between no start, a new flit and a replayed flit, and a
receiver whose buffer equals the credits it advertised and which returns a credit when it frees a passed TLP.

It checks:

* ownership: a queued TLP owns its entry, no credit is returned twice, no entry is allocated when none is free.
* data: the receiver never holds more TLPs than its credits, and credits are conserved (counter plus credits in
  transit plus TLPs charged equals the receiver's buffer), so a rollback restores exactly what was charged.
* order: TLPs arrive once and in order, a marker never comes before the end of its TLP, and every new flit carries
  exactly the markers that the rule of the interface document puts there (s >= t+8, after the flit of the TLP's
  end, first such new flit). No TLP is admitted on returned credits ahead of the marker, which the receiver's
  buffer check catches.
* deadlock: with two TLPs, as a liveness property, the partition can always drain.

Sizes: 2 entries, 2 ingress ports, sequence space 2, one class, 1 or 2 credits, TLPs of 1 or 2 beats, staging
region of 4 beats with 2 descriptors, TLP numbers 2 (4 with 2 credits). A run offers at most 2 TLPs with the
liveness check, or 3 without it. The number-reuse assertion shows that the number space is large enough.

Left out, so covered by the testbench instead:

* three classes and the ordering rules between them, and data credits (one header credit per TLP),
* DW packing. TLPs are whole beats, beat 7 of a new flit carries only markers, and flit DW 56 to 58 are never TLP DWs,
* an aligner that stops in the middle of a TLP. The model's aligner accepts all beats of a TLP once it accepts the
  first read,
* more than one ingress flit awaiting its verdict on a port, and ingress flits that send this partition no TLP,
* the 32-flit window (a replay at any flit boundary stands for it), and the pins two cycles after the assembler
  (the receiver reads the assembler's output, and every check keeps that offset).

Results
~~~~~~~

These figures are from one ``make model`` run on this machine with four threads. The time is the verifier's own.

======================== ============================== =========== ========= =======
run                      configuration                  states      seconds   result
======================== ============================== =========== ========= =======
link                     as above, with liveness        15,154,112  166       pass
tracker                  1 credit, 2 TLPs, liveness     162,712     45        pass
tracker-3                1 credit, 3 TLPs               2,674,921   51        pass
tracker-credits-2        2 credits, 2 TLPs, liveness    475,898     171       pass
tracker-credits-2-3      2 credits, 3 TLPs, numbers 4   8,851,899   180       pass
======================== ============================== =========== ========= =======

rumur's liveness check does not finish within five minutes with three TLPs, so deadlock is checked with two.

Each seeded fault of ``make model-faults`` fails on its check:

======================== ======================================================= =========================================
fault                    change                                                  check that fails
======================== ======================================================= =========================================
rollback-at-s            credits returned in s                                   receiver overrun
keep-descriptor-link     passing verdict leaves the descriptor's link            a queued TLP owns its entry
marker-early             entry eligible one cycle early                          marker not in the first new flit allowed
match-after-fail         failed entries still take verdicts                      marker for a TLP that did not fail
ack-frees-window         an Ack frees the whole window                           receiver never ahead of the transmitter
replay-newest-only       a Nak replays only the newest flit                      liveness
======================== ======================================================= =========================================

Findings
~~~~~~~~

* The tracker model found that a passing verdict for a TLP that is still queued frees an entry that the queued
  descriptor still names. The entry can be given to a later TLP, and the gate then drops or numbers the wrong TLP.
  The fix is the rule above (the link runs from the entry to its descriptor slot). The model keeps a link in the
  descriptor and clears it when the entry is freed, which is the same rule. Keeping the entry until admission was
  rejected, because passed TLPs that wait for NP and Cpl credits could then hold every entry and stop the Posted
  TLPs that must pass them.
* With the rollback in s, the model reproduces the overrun of a waiting TLP that enters the marker flit's beat 6.
  With the rollback in s+2 it passes.
* With verdicts still taken by failed entries, the passing verdict of a replayed ingress flit erases a pending
  marker, and the model reports it.

Each counterexample is a testbench case: the waiting TLP on returned credits (markers), a queued TLP whose verdict
passes while credits are zero and a later TLP takes an entry (tracker), a replayed ingress flit that passes while
the marker of the first copy waits behind a replay (tracker), and the marker placement sweep against t+8 and the end
of the TLP (markers).

Floorplan
---------

Macro sizes are from the kit's LEF: ``fakeregfile_64x64`` is 8.36 x 28.0 um and ``fakeram_256x64`` 16.72 x 42.0 um.
Both have every signal pin on the west edge on M4 and block M1 to M4. The cell area rests on an estimate of
0.15 um2 per placed cell (7.5-track rows of 0.27 um, about a fifth of the cells flip-flops at 0.29 um2, the rest
gates and buffers near 0.115 um2), which the first synthesis replaces.

Partition
~~~~~~~~~

The partition is about four times as tall as wide. Its core area is the synthesized cell area at 54% plus the
macros with their halos, and its width follows from the 4:1 aspect.

* Macros stand flush with the west and east core edges with their pins facing the spine. East macros are placed R0
  and west macros mirrored (MY).
* Staging: two depth banks of four 64-bit lanes. Each side holds two lanes (bits 0 to 127 west, 128 to 255 east), one
  lane per row with the lower lane in the upper row, and a lane's two banks side by side (bank 0 next to the spine),
  so that the bank mux sits at the row's spine end. The outer macro of a row is 1.08 um (four rows) from the inner
  one, and its pins escape over the inner macro on M5 and M6. The group is 2 x 8.36 + 1.08 = 17.8 um wide and
  2 x 28 + 1.08 = 57.1 um tall.
* Replay: one macro per lane, two stacked on each side below the staging group, 16.7 um wide and 85.1 um tall.
* Halos are 1.5 um beside each group and 1.08 um above and below it, so the macros with halos block
  2 x 19.3 x 59.2 + 2 x 18.2 x 87.2 = 5,470 um2.
* With the estimated 3,300 um2 of cells (22,000 at 0.15 um2), the core is 3,300 / 0.54 + 5,470 = 11,580 um2, about
  53.8 x 215 um, and the die with its 0.54 um margin about 54.9 x 216 um. The first synthesis sets the real size.

================================ ========== ========== ================================================
zone (north to south)            height um  width um   contents
================================ ========== ========== ================================================
north zone                       25         53.8       feedthrough pins and buffers, verdict register,
                                                       input register
staging rows (spine)             59.2       15.2       tracker, input port, credit gate, bank muxes
middle band                      37.6       53.8       DW aligner, flit assembler
replay rows (spine)              87.2       17.4       replay control, marker list, counters
south zone                       6          53.8       egress output register, ``link_`` input registers
================================ ========== ========== ================================================

Size
~~~~

The specification estimated about 22,000 cells a partition and 15,000 at the top, with TRACKER_DEPTH the main
lever (8 to 24 entries accepted). The depth is set at the first placement to come nearest the estimate: at 16
entries the partition placed 39,114 cells before hold buffers, at 8 it placed 29,150 (runs, partition placement 2).
Eight is the smallest depth accepted, so TRACKER_DEPTH is 8, and the estimate is corrected from that synthesis
instead of missed. The function is neither padded nor cut to move the count.

================================= =============== =============== =============================================
cells                             partition       top             source
================================= =============== =============== =============================================
synthesized, macros aside         28,593          28,448          synthesis of the frozen RTL
port buffers, ties, repair, taps  2,665           8,529           placement (partition routing 7, top routing 5)
clock tree                        682             340             the tree stage (same runs)
setup repair                      25              0               the tree stage (same runs)
hold repair                       2,366           923             the tree stage (same runs)
planned, with tree and hold       about 32,000    about 37,000    final layouts: 32,373 and 35,960 (``make check-slvt``)
================================= =============== =============== =============================================

Most of the partition is the tracker and the DW aligner. At the top, 90% of the synthesized area is the 96
credit-release sums (one for each ingress port and class, each adding up to eight partitions' releases in a
cycle). The planned size of the block is 8 x 32,000 + 37,000, about 293,000 cells. Hold buffers that only make up
for a clock offset between the levels are not part of the planned size, and each run reports its hold buffers
apart.

Pins (partition routes on M1 to M6):

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - edge
     - pins
     - layer
     - capacity
   * - north
     - ``xbar_`` (293), ``release_`` (13), ``cfg_`` (18), ``rst``, scan (5)
     - M5
     - about 1,120 tracks over 54 um, pins on every second track
   * - west
     - ``verdict_in_`` (384) in the north zone
     - M4, M6
     - 574 places on every second track over the zone's height, 384 of them taken, spread evenly
   * - east
     - ``verdict_out_`` (384) in the north zone
     - M4, M6
     - as west
   * - south
     - ``egress_`` (258), ``link_`` (36), ``clk_core`` at the middle
     - M5
     - about 1,120 tracks

Top
~~~

* West to east: a margin of four rows (1.08 um), the clock spine of 15 um, half a channel, eight partitions at a
  pitch of one partition plus a 5 um channel, half a channel and the margin. With 54.9 um partitions that is about
  496 um.
* South to north: the margin, a strip of six rows (1.62 um) that holds only the buffers of the ``egress_`` and
  ``link_`` ports and the clock trunk to the partitions, the partitions with 1.08 um above and below, the band of at least 9 um, and the margin. That is
  about 231 um, so the outline is about 2.15:1.
* The band is sized by its own cells and the north and west port buffers at 52%, and is never lower than 9 um. At
  9 x 480 um it holds about 2,250 um2, or 15,000 cells at the estimated 0.15 um2.
* Channels (5 um, within the specification's 12 um) hold no cells. They carry the verdict hops on M4 and M6 and the
  top's M7 straps. The spine holds only clock buffers and the verdict repeaters.
* The band has 187 tracks on M4 and 140 on M6. Its long east-west wiring is budgeted at about 160 wires: the release
  broadcast (about 136), the configuration bus, the scan chains concatenated along the band and the reset.
* ``scan_en`` reaches the partitions' pins on a trunk of its own: one buffer in the band above each partition's pin,
  west to east from the port, each driving its partition's pin and the next buffer. The band's own scan enables
  (about 3,200) hang on a separate tree from the port buffer, whose chain of repair buffers along the band is too
  slow for the partitions' share of the shift cycle.
* The register port and the verdict pin register sit at the west end of the band, next to their pins. The verdict
  registers, their port buffers and the inverters that drive the bus stand in a region as wide as the spine, over
  the spine's top and the band above it, so that the bus drops straight into the spine (top clock trees 4 and 5).
  The region reaches down until its members fill 35% of it, 17.3 um below the band (top routing 4), so the
  registers and reset gates in its lower part stand outside the band. The floorplan check reports them, and the
  miss is listed. The register port stands east of that region.

Top pins:

============== ============================================================ ============================
edge           pins                                                         place
============== ============================================================ ============================
north          ``verdict_`` (384)                                           over the spine, on M3, M5
                                                                            and M7
north          per partition ``xbar_`` (293) and ``credit_release_`` of its above the partition, 437 in
               four ingress ports (144)                                     58 um on M5 and M7
south          per partition ``egress_`` (258) and ``link_`` (36)           below the partition
west           ``reg_`` (83), scan (8), ``clk_reg``, ``rst_core_n``,        along the band
               ``rst_reg_n``
south-west     ``clk_core``                                                 corner
============== ============================================================ ============================

Clocking
--------

======== ================================ =====================================================
clock    period                           domain
======== ================================ =====================================================
clk_core 0.909 ns (func), 10 ns (shift)   everything except the register port's front end
clk_reg  10 ns (func and shift)           register port, asynchronous to clk_core
======== ================================ =====================================================

``clk_core`` enters at the south-west corner. The first tree (top clock trees 1 to 10) carried it up the spine to
the band, east to the band's middle, back out along a binary tree to the eight partition pins at the middle of their
north edges, and down 227 um inside each partition to its south zone. A far sink saw more than 1,000 um of clock
wire, while the farthest sink from the entry (the band's north-east end) lies about 780 um away. Through both levels
it measured 735.6 ps of insertion and 218.1 ps of skew at SS (top routing 4), against 600 ps and 100 ps.

The second structure shortens the far paths and shares the trunk between the levels:

* The partition's clock pin is at the middle of its south edge. Inside the partition a strong buffer beside the pin
  drives the 100 um wire to the tree's root, with no repair buffers on it (three small ones took about 100 ps at SS
  in partition routing 5).
* The top's trunk runs east along the south strip from the corner to the strip's middle, below the channel between
  partitions 3 and 4, about 250 um. There a binary tree along the strip (legs of about 120, 60 and 30 um) drives a
  buffer straight below each partition pin. Every partition pin sees the same stages and wire, so the eight
  branches stay matched at every corner. Partition 7's pin is about 470 um of wire from the entry, as in a trunk
  straight along the strip, and its farthest sinks (the north zone) about 700 um.
* At the same split a wire runs up the channel to the band's middle, where the tree builder's register tree of the
  band is rooted. The channel holds no rows, so that wire has no repeater and takes double width on M7. The
  verdict registers are fed by a short trunk west along the band from there.
* The band and the partitions are matched at SS and FF by one chain of buffers ahead of whichever branch is early,
  the band's root or the partition tree's two halves. The partitions' internal latency is the mean clock arrival
  over their registers, as the port budgets count it, which each view session writes beside the view on sign-off's
  parasitics. The midpoint of the view's earliest and latest clock pin, taken before, stood 12.4 ps (SS) and 11.1 ps
  (FF) above that mean, and the top's registers then ran about 17 ps after the partitions' at FF through both
  levels, so that flat timing, whose reference register is among the partitions' registers, read the top's input
  hold 15 ps worse than the top's own run (closure run 3).
* A chain buffer moves its branch by 13 to 24 ps at SS, so the chains leave a branch up to half a buffer from its
  goal, and the verdict registers' lead pulls the top's mean forward: closure run 4's top registers, as the SDC's
  reference register counts them, stood 5.4 ps ahead of the partitions' at the tree stage and 8.9 ps ahead on
  sign-off's wires. The tree stage then sizes the roots, whose seven sizes step from 0 to 11 ps by at most 3 ps: the
  gated registers' root to the partitions' registers; the band's root, or one more chain buffer ahead of it, so that
  the mean over all of the top's registers meets the partitions' registers; then the verdict registers' chain and
  root toward their lead, and the band's root once more. Sized before the band's delay, the verdict registers stood
  41.2 ps ahead of the band's mean at SS and were the earliest sinks through both levels (closure run 5). The ECO
  round measures again on its extracted wires and sizes the buffer that feeds all of the band's branches, or the
  partition tree's two halves, when the top's registers stand more than 2 ps from the partitions'.
* The band's clock gates (the release sums' columns, the register port's read data and the top's registers) take
  their clock from the band's feed on a tree of their own, ahead of the band's chain, with a chain of their own
  that matches the gated registers to the same goal. Hung on the band's root with the other registers, the gates
  were clustered four at a time over up to 454 um, and the registers behind column 6's gate came 164 ps after the
  band's others at FF (top routing 6).
* There is no planned offset between the band, the verdict registers and the partitions, since any offset counts
  inside the 100 ps. The verdict registers run 15 ps ahead of the band's mean, which is inside their port window.
  A path that needs more time gets it from placement, repeaters, sizing or the RTL.
* Trunks take double width and spacing on M6 and M7, and three times the default spacing on M4 and M5, with BUFx16f
  buffers at most 120 um apart. The router puts the trunk in the strip on M4, where the forward and return nets run
  side by side in the west half. With their default spacing the west half of the partition tree came 25 ps after
  the east half on sign-off's parasitics (closure run 1).

=========================================== =========== ======== ===================================================
budget at SS                                insertion   skew     basis
=========================================== =========== ======== ===================================================
top: clk_core pin to partition pins         280 ps      10 ps    two trunk stages to the split, three tree stages
                                                                 and the pin buffer, about 55 ps a stage on
                                                                 sign-off's parasitics; the tree is symmetric
partition: clock pin to its sinks           290 ps      70 ps    mean register arrival 272.1 ps and skew 95.9 ps in
                                                                 partition routing 5; the skew share is not yet
                                                                 shown on a routed tree with the south pin
top's own registers                         matched     20 ps    band chain to the partitions' mean
through the hierarchy (specification)       600 ps      100 ps
=========================================== =========== ======== ===================================================

The stage delays are those read on the layouts of top routing 4 and partition routing 5 with sign-off's parasitics,
which make the long trunk wires three to four times slower than OpenROAD's extraction (16.6 ps against 55.0 ps on
one stage). Insertion and skew through both levels are measured after routing on sign-off's parasitics.

The levels share only the trunk up to the split, about 120 ps at SS. Below it, the 5% derates of the sign-off
timing apply to each side's own clock path: about 40 ps of a path between the band and a partition at SS, and
about 20 ps at FF (design review, C2). The partition's port budgets below do not yet carry that term, so flat
timing through both levels judges those paths.

* The partition's verdict registers hang on the feedthrough buffers' outputs, each behind a delay cell of its own,
  and the feedthrough buffers stand next to their west pins.
* The top's verdict pins have a minimum input delay of 0 from the mean clock arrival. Their hold at FF is short by
  the derates on the clock paths to the reference register and to the verdict register, 30 to 50 ps on global
  routes, so each input gets a delay cell, or a pair, at its register, sized on the global routes to leave 10 ps of
  hold and 20 ps of setup, and kept from the later repairs. Hold repair had put two HB4xp67 cells on each input
  instead, 377 ps at SS where setup allowed about 200 ps (top routing 5).
* Port registers must lie within 45.5 ps (5% of the period) of the mean clock arrival at their level.
* Clock-pin slew is held to 60 ps at the typical corner, and the tree is built to meet it at SS.

The register port crosses into ``clk_core`` through two-flop synchronizers (``egr_sync``) on the request and back on
the acknowledge, with the address and data held stable by the four-phase handshake. Both resets have their own
synchronizers (``egr_reset_sync``), bypassed when ``scan_mode`` is high.

Power
-----

* Partition: M1 and M2 rails, M5 vertical and M6 horizontal straps over the whole partition, macros connected from
  M5 to their M4 supply pins. The partition's supply pins are on M6.
* Top: M7 straps over everything, and a wide M8/M9 mesh. The chip feeds each rail at bump sites 40 um apart, each
  modelled as a pad-sized area (about 16 um) on the M9 straps.
* Macro power for IR is 5 mW per 256x64 and 3 mW per 64x64, 44 mW per partition and 352 mW for the block, about
  3 W/mm2 on 0.119 mm2 before the logic. We estimate the logic at about 30 mW per partition and 15 mW in the band,
  to be replaced by the workload's activity.
* The static drop of the specification (3% per rail) is shared out, since the levels add: 0.6% inside the partition
  (3.8 mV at 0.63 V) and 2.4% from the feed points to the partition pins (15.1 mV).
* Strap widths and pitches are set by the grid script from the IR runs. The partition has 0.216 um M5 straps at
  2.7 um pitch and 0.288 um M6 straps at 5.4 um (0.12 um M5 straps dropped 0.906% at the register files in partition
  routing 4). The top has 0.544 um M7 straps at 5.12 um and M8/M9 straps at their 2 um maximum width and 6 um
  pitch (1.6 um at 8 um dropped 2.526% at partition 7's centre in closure run 1; 2 um at 6 um dropped 1.81% on VSS
  and 1.85% on VDD in closure run 3).

Partition port budgets
----------------------

The top's budgets are the specification's (clock 909 ps, setup uncertainty 30 ps, input delays 410 ps for crossbar
beats, 500 ps for verdicts and 365 ps for ``link_`` inputs, output delays 455 ps for credit release and
``xbar_ready`` and 320 ps for egress beats). Port budgets count from the mean clock arrival at the port registers of
each level. A partition budget adds to the top's:

* the band's wire and port buffer between a top pin and the partition pin, 20 ps (estimate),
* the clock offset between the top's mean arrival and a partition's port registers, 30 ps.

The verdicts are registered at the top in the band's north-west corner, so the partition sees the top's register,
the spine and the feedthrough hops instead of the 500 ps budget. Partition 7 is the latest:

* top register clock-to-output, the spine and the route to partition 0's west pins: 170 ps (estimate),
* seven hops of 75 ps (partition input pin to output pin 70 ps, channel 5 ps): 525 ps,
* clock offset 30 ps,

so ``verdict_in_`` arrives at 725 ps and partition 7 keeps 154 ps to its verdict register for t+2. The output delay on
``verdict_out_`` (909 - 30 - 725 - 70 = 84 ps) makes the same SDC hold the 70 ps hop.

The earliest verdict arrival is partition 0's: the top register's clock-to-output and at least one repeater in the
spine. We give the partition a minimum input delay of 30 ps on ``verdict_in_`` in both modes, and the top holds it
in its own timing against the partition's hold arcs. With 0 ps, hold at the fast corner needed more delay ahead of
the verdict registers than the 725 ps arrival leaves setup slack for at the slow corner (partition clock tree 2).

Ports between a partition and the band (``release_``, ``cfg_``, ``rst``) run register to register over a few um.
We give the partition 400 ps of each cycle and the top the rest, except ``rst``, whose fanout tree inside the
partition gets 579 ps.

These are the partition's SDC values, in the ``func`` mode unless stated (minimum input and output delays are 0,
except 30 ps on ``verdict_in_``):

============================== ===== ============ =============== =============================================
ports                          dir   SDC delay    partition keeps derivation
============================== ===== ============ =============== =============================================
``xbar_`` inputs               in    460 ps       419 ps          410 + 20 + 30
``xbar_ready``                 out   505 ps       374 ps          455 + 20 + 30
``link_`` inputs               in    415 ps       464 ps          365 + 20 + 30
``egress_`` outputs            out   370 ps       509 ps          320 + 20 + 30
``verdict_in_``                in    725 ps       154 ps          170 + 7 x 75 + 30
``verdict_out_``               out   84 ps        70 ps (hop)     909 - 30 - 725 - 70
``release_``                   out   479 ps       400 ps          band register, split
``cfg_in_``                    in    479 ps       400 ps          band register, split
``cfg_out_``                   out   479 ps       400 ps          band register, split
``rst``                        in    300 ps       579 ps          second band stage, fanout tree
``scan_in`` (shift)            in    7.0 ns       2.97 ns         4 ns left for the band between partitions
``scan_out`` (shift)           out   7.0 ns       2.97 ns         as ``scan_in``
``scan_en`` (shift)            in    5.0 ns       4.97 ns         fanout tree, held low in ``func``
============================== ===== ============ =============== =============================================

The figures marked as estimates (band wire, verdict spine, clock split, cell area, logic power, strap sizes) are
checked by the first layout of each level and by the flat timing of the verdict bus, which joins the two levels'
netlists and parasitics.

RTL freeze
----------

The RTL is frozen at commit 322e5a4, the last change under ``rtl/``. The first routed partition, its full sign-off
run and the top's placement, scan and clock tree called for no RTL change: their misses are in the physical design.
From now on an RTL change needs a reason from a report, a review finding or a failing test, and coverage (90% of
lines and branches) is checked in CI with the bench.

Two repairs have changed the RTL since, each with a failing test or check behind it:

* The tracker frees the entry of a TLP whose failing verdict comes before admission, one cycle after the verdict is
  matched, and keeps a drop flag per class and descriptor slot until the credit gate drops it (dbbd06d). Such a TLP
  had held its entry until it reached its queue head, so heads without credits stalled every class, Posted too.
  The bench run early_drops failed before the repair.
* The register port's copy of the core reset, which qualifies the capture of ``reg_ack`` and ``reg_rdata``, passes a
  two-flop synchronizer on ``clk_reg`` instead of a reset synchronizer with asynchronous assertion (7a7d940), so that
  one flop decides. ``make check-reset-qualifiers`` failed before the repair on 35 flops of the register port.
