Verification
============

The egress repacker is verified at the top level by one self-checking testbench, ``egress_repacker_tb``
(``tb/egress_repacker_tb.sv`` with its runs in ``tb/egr_tests.svh``), against a transaction-level reference model
in ``model/egr_ref_pkg.sv``. Both were written from the requirements, the plan and the interface specification,
without reference to the RTL. The bench drives and observes only the pins of ``egress_repacker``. The partition is
tested where it stands, as ``dut.g_partition[0].u_partition`` and its seven neighbours, so both levels share the
bench and the same eleven runs.

Bench structure
---------------

Every rising edge of ``clk_core`` ends one cycle. The bench observes the pins of that cycle, updates the models and
then drives the inputs of the next cycle. The register master drives and samples on the falling edge of
``clk_reg``. The parts are:

* A crossbar model per egress port. It keeps a FIFO per class and offers the oldest first beat of a class whose
  ready it saw high, so a stalled class never blocks the others. Fields that are read on the first beat only carry
  random values on the other beats, and the unused DWs of a last beat are filled with junk.
* An ingress model per ingress port (verdict lane). Flits get TLPs from any egress port and present their verdict
  a random delay after they close, one per cycle, in sequence order and independent of acceptance. After a failing
  flit every later flit fails until the port replays from the failing flit, and a replayed flit's verdict is
  presented before any of its TLPs is offered. Lanes 20 to 31 are kept for directed flits.
* A link-layer model per egress port. It drives ``link_ready`` (always high, random, one-cycle pulses or forced),
  sends the initial credits once the port is out of reset, returns the credits of every passing TLP after it has
  been processed, and sends Acks every 8 cycles and Naks at random, at a planned cycle or at a chosen offset into
  a flit.
* A downstream receiver in the reference model. It holds each TLP's credits from its header DW until the TLP is
  processed, or for a cancelled TLP until the DW of its marker, and fails on any overrun of the credits it has
  advertised.

Reference model
---------------

The model checks every egress flit and TLP as it arrives, in order. Its rules are those of the interface
specification.

* Flit framing: eight consecutive beats, ``egress_sof`` on beat 0 only, zero data while ``egress_valid`` is low, the
  DLP header {0, k, seq} in beat 7, zero DLP, CRC and FEC bytes, k at most the tracker depth, no flit with neither
  TLP data nor a marker, and a flit only where ``link_ready`` was high three cycles before it.
* TLP stream: every TLP DW is compared with the TLP that was accepted (the first DW names the TLP, the rest is
  random payload). A TLP must be pending, never sent twice and never one that was accepted with a known failing
  verdict. TLPs are numbered by their order at the egress since the last core reset.
* Ordering: within a class, arrival order. A TLP seen ahead of an older one of a class that it may not pass is an
  error, unless the older one can have been dropped before admission (its failing verdict reached the pins at
  least 8 cycles before the younger TLP did). A TLP that passes an older queue head which surely had its credits
  and was not blocked is an error.
* Credits: at its admission, at least 5 cycles before the pins, a TLP must have had the credits granted 2 cycles
  earlier or rolled back 3 cycles earlier. The credit registers are compared with the grants, charges and
  rollbacks.
* Markers: a TLP admitted with a failing verdict at the pins in cycle t must be named in exactly one marker, in the
  first new flit that starts in t+8 or later and after the flit that holds its last DW. Early, late, repeated and
  unknown markers are counted in the figure ``marker_placement_errors``.
* Replay: Acks and Naks act on flits that start three cycles after them. New flits follow one another in sequence
  order, never more than 32 unacknowledged. After a Nak, the first flit in x+3 or later is the oldest flit of the
  window, and every replayed flit equals its first copy bit for bit. A Nak outside the window replays the whole
  window.
* Tracker: a lower bound of the entries in use is kept from the verdict and marker timing. An entry counts as in
  use up to the cycle its verdict is matched (t+2 for a verdict at the pins in t) or its marker flit frees it (s+2).
  No TLP may be accepted while the bound reaches the tracker depth, so an entry freed early by a marker shows as a
  TLP accepted too soon.
* Credit release: the sums at the top pins, per ingress port and class, never exceed the TLPs whose last beat was
  accepted, and equal them once traffic has settled.
* Registers: the map, with counters kept from the events seen at the pins. Counters are read after traffic has
  settled, except in the cases that write a counter while it counts.
* First-beat latency: a TLP is uncontended when, at its handshake in h, the partition holds nothing else, no marker
  is due, the egress is idle from h, ``link_ready`` is high, no Nak or replay is near and its class had the
  credits. Such a TLP must reach the pins within 8 cycles.

Runs
----

The runs are the ``plusargs`` entries of ``designs/egress_repacker.json``. Every run has a cycle watchdog, ends with
a drain that waits until every TLP, verdict, marker and release has settled, and fails on any mismatch.

================ ============================================================================================
run              contents
================ ============================================================================================
workload         all eight ports with long P and Cpl TLPs at full rate, full credits, ``link_ready`` high and
                 prompt Acks. Egress beats are counted over a 2,000-cycle window. The activity for power.
latency          one isolated TLP at a time on every port, every class, known and unknown verdicts and
                 lengths from 1 to 72 DW.
markers          failing verdicts 0 to 60 cycles after the handshake over background traffic, rollback timing
                 with one Posted header credit, groups of 6 markers, of three quarters of the tracker depth
                 and of the full depth, markers held by ``link_ready``.
ordering         NP credits at zero for 2,000 cycles with an MRd at the head while P and Cpl flow, each class
                 blocked in turn with the other two behind it, and random traffic on small credits.
tracker          20 TLPs of one ingress flit (passing and failing), crossed flits on two partitions, the
                 verdict swept from 3 cycles before to 3 cycles after the admission cycle, a two-flit TLP,
                 ingress replays, and 64 rounds that fill every entry of every partition (see below).
replay           Naks at every offset of a flit, Ack then Nak, Naks outside the window, a full window, Naks
                 during a replay, ``link_ready`` random and in one-cycle pulses, failing verdicts throughout.
                 Every port replays at least 8 flits, each compared bit for bit with its first copy.
staging          every length from 1 to 72 DW in every class, known failing TLPs, traffic across the staging
                 bank boundary and region wrap, and a full NP region with NP credits at zero.
resets           a core reset, a register port reset with a write in flight, both together, each at its
                 minimum length, a core reset with ``scan_mode`` high, and core resets from random traffic
                 states, each followed by an access. SCRATCH registers set before the first reset must read
                 zero after it, and the whole map of every partition is read once traffic has settled.
reset_transfer   a core reset started in every core cycle of a register write, and in every second cycle of
                 a register read, to the partitions and to the top. Each access counts as in flight when
                 ``reg_ack`` has not risen by the second ``clk_reg`` edge after ``rst_core_n`` falls, and then
                 its ``reg_ack`` must rise no earlier than the third edge after the rise. Then 35 cases that
                 hold ``reg_req`` until 4 ``clk_reg`` cycles after the reset, and 48 cases in which the master
                 holds ``reg_req`` with ``reg_ack`` high across a core reset, drops it 0 to 33 cycles after
                 ``rst_core_n`` rises and raises the next request as soon as ``reg_ack`` is low.
registers        every register of the map and of all eight partitions, unmapped addresses and offsets,
                 writes to read-only registers, counters written while they count. Every offset of every
                 partition and of the top is written with a value of its own and all are read back. Every
                 counter of every partition is loaded with 0x00FF_FFF0-like or 0xFFFF_FFF0-like values,
                 counts through traffic with failures and Naks on all ports, and is read back.
marker_ends      failing TLPs that end in beat 7 of a flit with the next flit back to back, and TLPs of 72 DW
                 that fail soon after their handshake, on every partition and with the TLP in each tracker
                 entry in turn (see below).
early_drops      on every partition, a Non-Posted and a Completion head without credits with eight unknown
                 TLPs of their classes behind them that fail before admission. ``TRACKER_USED`` must read 0
                 and known Posted TLPs must reach the pins within 32 cycles of their offer. Then only
                 Non-Posted blocked, with 48 unknown Posted TLPs accepted at the tracker's pace, and 16
                 rounds a class that move the blocked head through every descriptor slot.
================ ============================================================================================

Tracker entry rounds
~~~~~~~~~~~~~~~~~~~~

Each of the 64 rounds sends TRACKER_DEPTH + 2 one-beat TLPs to every partition, in all three classes. The TLPs of a
partition are all of one ingress flit with an unknown verdict, from ingress port (round + 3p) mod 32 for partition
p, so the eight partitions use eight different lanes in a round and each partition uses every lane once in the
first 32 rounds. There the flits of odd ingress ports fail and those of even ones pass, and the last 32 rounds
repeat the first with every verdict inverted. The first TRACKER_DEPTH TLPs fill the tracker and the last two must
wait at the crossbar until the verdict comes, 40 cycles later. In a failing round only the marker flit frees the
entries while the two wait. The verdicts of a round come in three consecutive cycles, that of partition p in cycle
(p + round) mod 3, and while a lane waits, its fail and sequence pins name its pending flit with the opposite
result.

A round checks that exactly TRACKER_DEPTH TLPs were accepted before the verdicts and that every ready was low in the
cycle before them, which also shows an entry lost in an earlier round. It then checks that every failing TLP was
cancelled and every passing one was delivered without a marker, and that the waiting TLPs were discarded or sent as
their known verdict says. TRACKER_USED must read zero on every partition at the end. The rounds also release
ingress credits for every partition, ingress port and class.

TLP ends and marker flits
~~~~~~~~~~~~~~~~~~~~~~~~~

A marker must go in the first new flit that starts after the flit holding the TLP's last DW. The run marker_ends
puts that last DW on both sides of a flit boundary, on all eight partitions at once. Before the cases,
TRACKER_DEPTH holders fill the tracker. A holder is a TLP of unknown verdict in an ingress flit of its own. Each case
gives the oldest holder its passing verdict and waits until every ready is high again, so that the case's failing
TLP takes the one free entry. Once that TLP is accepted a new holder is offered, which takes the entry when the
marker frees it. Every case therefore runs with the other seven entries in use. Every partition runs eight cases
of each kind, one after another:

* Beat 7 cases. A known Completion of 8 DW is offered first, with no Completion credits, then a known Posted TLP
  of 56, 48 or 40 DW and the failing TLP of 1, 10 or 19 DW. The failing TLP is the first to end in beat 7, at flit
  DW 56, 57 or 58. A grant at the pins 9 cycles after the first handshake lets the Completion follow it, so the
  next new flit starts back to back. The failing verdict comes in the handshake cycle of the TLP or up to 2 cycles
  later, and at least 8 cycles before that next flit, which must therefore carry the marker.
* Span case. A TLP of 72 DW reaches an idle egress, and its failing verdict comes 0 to 7 cycles after its
  handshake. Its last DW is in the second flit, which starts at least 8 cycles after the verdict, so the marker
  must wait for the third flit.

Each case checks at the pins that it took place as planned: the last DW in beat 7 and the marker flit in the next
cycle, or a second flit that the verdict could have reached. The reference model checks the marker itself. Every
ready must be low before each case, and the bench fails a holder whose verdict would come 1,024 cycles or more
after its handshake, the limit of the interface specification. MARKER_COUNT and TRACKER_USED are read on every
partition at the end.

Tracker fill order
~~~~~~~~~~~~~~~~~~

The interface specification does not say which free entry a TLP takes, and the bench cannot see it. Both runs
therefore reach every entry from what the pins show, and they do it in two ways.

* In an entry round the TRACKER_DEPTH TLPs of a partition are all of one ingress flit, so they share the ingress
  port and the result. Each holds an entry of its own until the verdict, and the readies show that no entry is
  free. With TRACKER_DEPTH entries, every entry holds one of them, whatever order the entries were filled in. Over
  the 64 rounds every entry of every partition takes a passing and a failing verdict from every ingress port.
* In marker_ends the holders first take every entry. From then on exactly one entry is free whenever a TLP is
  accepted, so a TLP can only take the entry that was freed last. The case's TLP takes the entry of the oldest
  holder, and the new holder takes that entry back after the marker. The n-th case of each kind therefore runs in
  the entry that the n-th holder of the fill took, and the eight cases of a kind use all eight entries. The holders
  pass oldest first, which keeps their verdicts in sequence order on their lane.

We ran tracker and marker_ends, built with Verilator outside the sign-off command, on scratch copies of the RTL in
which the tracker takes the highest free entry, the first free one after the entry it allocated last, or the first
free one after a start that an LFSR moves every cycle. Each copy prints every allocation and verdict match. The
table gives what the two runs reached with the bench before this scheme and with the present one:

============================ ========= ============================== ===================================
fill order                   bench     tracker: partition, entry,     marker_ends: partition, entry and
                                       ingress port and result        kind of the failing TLP
============================ ========= ============================== ===================================
lowest free (the RTL)        before    4,096 of 4,096                 256 of 256
highest free                 before    4,096 of 4,096                 256 of 256
after the last allocated     before    4,096 of 4,096                 160 of 256
after an LFSR start          before    2,722 of 4,096                 160 of 256
each of the four             present   4,096 of 4,096                 256 of 256
============================ ========= ============================== ===================================

A copy of the present bench with the other runs of tracker taken out reached all 4,096 in the entry rounds alone,
under the last two orders. The other nine runs passed on every copy with the present bench. On the same copies we
switched six entry mutants on in one entry of every partition at a time: bit 9 of the TLP number stuck at 0,
bits 5 and 7 of the distance-1 constant inverted, lane 31's select stuck at 1 in the verdict valid, lane 3's fail
term stuck at 0 and the inverted ended term of the mutants section. The present bench caught all 48 under the
lowest, the last-allocated and the LFSR order. The bench before missed 5 under the LFSR order (both constant bits
in entries 1 and 3, the ended term in entry 6) and 6 under the last-allocated order (the ended term in entries 0,
1, 2, 4, 5 and 6).

The lanes of one round are 3 apart, so a first version of the rounds, which timed each verdict by its lane, gave
most of a round's verdicts the same cycle. An entry that also takes another lane's valid then rarely saw that
valid while its own lane carried junk. The partition's mutant check showed it (lane 10's select stuck at 1 in the
verdict valid of entry 3, caught by resets instead of tracker), and with that select stuck for each lane in each
entry in turn the version missed 88 of 256 on the scratch copy with the lowest order. With the verdicts timed by
partition the present bench catches all 256 under the lowest and the LFSR order, as did the bench before.

The new ready checks were seen to fail on a scratch copy of the input port whose ready allows one TLP more than
the tracker holds (``port 0 round 0: ... xbar_ready 111`` and ``port 0, turn 0, kind 0: xbar_ready 111 with every
tracker entry held``). The holder's verdict limit was seen to fail on a copy of the bench with the limit set to
300 cycles.

Cases and the runs that cover them
----------------------------------

Design review cases:

====================================================================================== ==============================
case                                                                                   run
====================================================================================== ==============================
More TLPs in one ingress flit than tracker entries                                     tracker
Crossed traffic to two partitions                                                      tracker
Receiver that holds a cancelled TLP's credits until its marker                         every run (reference model)
NP credits at zero for 2,000 cycles while P and Cpl flow                               ordering
Failing first flit of a two-flit TLP, ingress model that follows the contract          tracker, every run
Ingress replay between the first and second copy of a TLP                              tracker, markers, replay
Nak in each cycle of a flit                                                            replay
Verdict swept across the admission cycle                                               tracker
Credit release checked per ingress port and class                                      every run
``link_ready`` throttled                                                               replay, markers, resets
Traffic through the staging wrap and the bank mux at address 63/64                     staging
Access to an unmapped address                                                          registers
A two-beat NP TLP against a nearly full NP region with NP credits at zero              staging
Passing verdict of a replayed flit while the first copy's marker waits on link_ready   tracker
A TLP waiting only for rolled-back credits reaches the pins in s+8                     markers
``link_ready`` falling in s-2 of a committed flit                                      replay (port 6), markers
====================================================================================== ==============================

Requirement 4 and the sustained rate are checked in every run where they apply. A run fails on an uncontended TLP
slower than 8 cycles or a misplaced marker, and the workload run fails below 1,000 egress beats per 1,000 cycles.

Reset cases:

================================================================ =========================
case                                                             run
================================================================ =========================
Core reset alone in mid-traffic, then an access at once          resets
Register port reset alone in mid-traffic, write in flight        resets
Each reset at its minimum length, both together                  resets
From random traffic states                                       resets
Core reset in each cycle of a register transfer                  reset_transfer
Request held across a core reset, dropped during the repeat      reset_transfer
Core reset through the synchronizer bypass (``scan_mode`` high)  resets
No port accepts a transfer in reset                              resets, reset_transfer
``xbar_ready`` within 8 cycles after ``rst_core_n`` rises        every run
================================================================ =========================

Figures
-------

================================== ========= ============ =========
figure                             run       measured     goal
================================== ========= ============ =========
egress_beats_per_kcycle            workload  1000         >= 1000
first_beat_latency_cycles          latency   7            <= 8
marker_placement_errors            markers   0            0
================================== ========= ============ =========

The figures are from ``signoff run signoff/egress_repacker.toml -j 4 --only lock,design,bench`` on the RTL with
TRACKER_DEPTH 8, where all eleven runs passed. Every uncontended TLP in every run reached the pins in exactly 7
cycles. ``signoff run signoff/egress_repacker.toml -j 4 --only bench --out build/h_bench`` took 41 s, of which the
eleven runs took 8.0 s of simulation together. Before the entry rounds and marker_ends were made independent of the
fill order the same check took 49 s and 10.1 s, on a machine that was busier. The cycle counts show the change
better: tracker takes 7,578 cycles (7,534 before) and marker_ends 4,057 (4,002 before).
The marker and latency checks were seen to fail on a copy of the model with the marker delay set to 9 and the
latency limit to 6.

Routed netlists
---------------

``make routed-bench`` runs all eleven runs on the routed netlists of both levels together: the top's final netlist
with the partition's final netlist in all eight places, the kit's cell models, the memory models and functional
models of the clock gate, scan flop and set/reset flop (``tb/cells``), whose table models Verilator cannot build.
Those functional models are compared with the kit's own in Icarus under random inputs before each build. The
simulation has no delays. Each run starts from three random states and from all ones, and a monitor at the pins
fails a run whose start state never reaches them or whose core outputs are not at their reset values by cycle 16,
where the bench first judges them. The target fails on a BENCH FAIL, a missing BENCH PASS or FIGURE line, a
simulator error or a time-out. ``make routed-bench-bad`` shows it failing on a missing netlist, a stuck data bit, an
unreset partition, a zero start, a 1 s time limit and swapped scan model inputs.

On top routing 5 with partition routing 7, on top routing 6 with partition routing 7, and on top routing 7 with
partition routing 9, all 44 runs passed, with the same figures from every start:

================================== =========== ============ =========
figure                             run         measured     goal
================================== =========== ============ =========
egress_beats_per_kcycle            workload    1000         >= 1000
first_beat_latency_cycles          latency     7            <= 8
marker_placement_errors            markers     0            0
================================== =========== ============ =========

The build took 445 s on 4 threads and the 44 runs 132 s. The traffic is the same in every start (the bench's seed 1),
scan mode is not exercised, and the netlists carry none of the layout's shorts. The sign-off command's ``gatesim``
check is a different run, each level's netlist beside the other's RTL.

Coverage
--------

``signoff run signoff/egress_repacker.toml -j 4 --only coverage`` builds the bench with Verilator line coverage and
runs the eleven runs on the RTL. Over the RTL of both levels, with each module counted once, it measured:

========== ============ ======== ======
measure    covered      result   goal
========== ============ ======== ======
lines      813 of 813   100%     90%
branches   380 of 380   100%     90%
========== ============ ======== ======

The ten runs before marker_ends gave the same figures, so nothing was left unreached and no exclusion is needed. The
one point that the command leaves out lies in code that the constants switch off (the arm of the tracker's count of
unmarked entries for an index past TRACKER_DEPTH). Line and branch coverage shows only that every statement and
every arm ran, not that its effect was checked at the pins. The mutants measure that.

Mutants
-------

``signoff run signoff/egress_repacker.toml -j 4 --only mutants`` on the RTL with TRACKER_DEPTH 8 and the eleven runs
caught 28 of 30 mutants over all modules (93%, 26 needed) and 20 of 20 in control logic (100%, 14 needed), with 2
more proved equivalent. It took 9 minutes 20 seconds. The draw was that of the run before, and marker_ends caught
its two tracker survivors. Both change the cycle in which the tracker takes a failing TLP's last DW as having
passed the assembler:

* Bit 7 of the distance-1 constant inverted in the end compare of entry 1 in partition 3 (``rtl/egr_tracker.sv``,
  line 237). The entry misses the end of its TLP when the TLP is the first to end in the beat that the assembler
  takes, and sees it a cycle later from the registered ended number. That cycle matters only when the beat is
  beat 7 and the next new flit is decided in the cycle after it. The marker then slips one flit and is late. The
  beat 7 cases in that entry catch it.
* ``entry_admitted[e] & ended_held`` inverted in partition 5 (line 283). The entry takes its TLP as ended in the
  first cycle in which the assembler takes no beat, which at an idle egress comes right after the entry is
  allocated. A TLP that spans two flits and fails early then gets its marker in the flit that still holds its last
  DW, which is early. The span cases catch it.

Before the run, both mutants were put into a scratch copy of the tracker and switched on in one entry of every
partition. marker_ends failed for each of the 8 entries with either mutant, and its own case checks failed
together with the model's marker check. The ten older runs passed with the compare mutant in entry 1 and with the
inverted term in entry 5, apart from one mismatch of resets with the compare mutant, which its random traffic
happened to reach.

The checks added for survivors of earlier runs were each seen to catch their mutant:

============================================================ =====================================================
mutant                                                       check that catches it
============================================================ =====================================================
DROP_COUNT write enable of partition 3 stuck at 1            registers: every offset written, all read back
Bit 21 of partition 0's MARKER_COUNT inverted                registers: every offset written, large counter values
Core reset synchronizer bypass stuck inactive                resets: core reset with ``scan_mode`` high
Bit 246 of partition 5's replay RAM write data stuck at 1    replay: Naks on every port
Entry freed by its marker flit too early in partition 5      tracker: entries held up to s+2, entry rounds
End compare of entry 1 in partition 3 at distance 1          marker_ends: beat 7 cases
Ended bit of partition 5 set with no end passed              marker_ends: span cases
============================================================ =====================================================

Two further survivors of the run before (a verdict lane select of tracker entry 12 and the hit of entry 14) were
caught by the entry rounds when the new bench was run against that run's mutated netlist, which had 16 entries.
With 8 entries those mutants are no longer drawn.

The two survivors of the run above are those of the run before:

* A release class bit stuck at 0 in the sum of Completion credits. It differs only for class code 3, which the
  crossbar contract never sends, so no run that follows the contract can show it.
* Bit 0 of the configuration master's answer count inverted while no answer arrives. From the RTL, the end of a
  partition access then comes one cycle early inside the core, but the read data is complete before the
  acknowledge crosses to ``clk_reg``, so we expect the pins to show nothing.

Partition draw
~~~~~~~~~~~~~~

The partition's own sign-off run draws its mutants from the partition's modules alone and puts each one into all
eight partitions of the bench. Its first full run (``signoff run signoff/egress_partition.toml``, on the routed
partition) caught 24 of 30 over all modules against 26 needed, with 2 more proved equivalent, and 15 of 20 in
control logic. The partition's run list lacked marker_ends then. It now has the top's eleven runs, and the
survivors were answered as below.

========= =============================================================== ===========================================
draw      mutant                                                          outcome
========= =============================================================== ===========================================
all       TLP number bit 9 of tracker entry 2 stuck at 0                  caught by marker_ends (TLP numbers from
          (``rtl/egr_tracker.sv``, line 323)                              768)
all       bit 5 of the distance-1 constant in the end compare of entry 2  caught by marker_ends (beat 7 cases)
          (line 237)
all       ``accept_first & xbar_eop`` stuck at 1 in the ready's tracker   caught by marker_ends (every case
          space (``rtl/egr_input_port.sv``, line 224)                     with 7 entries held)
all       ``~in_data[7]`` stuck at 1 in the answer load of the partition  caught by reset_transfer (held write of
          registers (``rtl/egr_partition_regs.sv``, line 127)             partition 7, then a read of the ID)
control   lane 31 select stuck at 1 in the verdict valid of entry 2       caught by tracker (junk on idle lanes in
          (``rtl/egr_tracker.sv``, line 206)                              the entry rounds)
control   ``ack_seq != last_acked`` stuck at 0 in the window-full term    caught by replay (Ack that opens a full
          (``rtl/egr_replay_buffer.sv``, line 94)                         window)
all       bit 2 of the window distance stuck at 0 in                      equivalent (below)
          ``distance_high == 4'd0`` (``rtl/egr_replay_buffer.sv``,
          line 66)
all       bit 7 of the distance-8 constant in the end compare of entry 6  equivalent (below)
          (``rtl/egr_tracker.sv``, line 237)
control   ``ended_valid | ends_at_least[1]`` inverted in the ended bit    equivalent (below)
          of entry 1 (line 241)
control   reset of the P queue's tail pointer lost against a push         equivalent under the specified reset
          (``rtl/egr_input_port.sv``, line 303)                           length (below)
control   reset of the answer valid lost in the partition registers       not visible at the top's pins (below)
          (``rtl/egr_partition_regs.sv``, line 130)
========= =============================================================== ===========================================

The mutant check names the last two by the net ``u_regs.u_drop_counter.rst``, which is the partition's ``rst``
under one of its names after flattening. Neither touches the drop counter.

``signoff run signoff/egress_partition.toml -j 4 --only mutants --out build/h_mutants`` on the RTL with TRACKER_DEPTH
8 and the eleven runs then caught 28 of 30 over all modules (93%, with the same 2 proved equivalent) and 17 of 20 in
control logic (85%), in 3 minutes 38 seconds, and the check passed. The five survivors are those below the caught
ones in the table. With the same bench, ``signoff run signoff/egress_repacker.toml -j 4 --only mutants --out
build/h_mutants_top`` caught 28 of 30 in the top's draw (93%) and 20 of 20 in control logic, with 2 more proved
equivalent, in 7 minutes 51 seconds. Its two survivors are the release class bit and the answer count bit described
above. Both runs were made with the entry rounds and marker_ends of the present bench, which do not depend on the
fill order. The same two runs with the bench before gave the same counts, and every mutant was caught by the same
run in both, apart from the early free of partition 5's entries in the top's draw, now first reported by
marker_ends and still caught by tracker.

Checks added for these survivors
""""""""""""""""""""""""""""""""

* TLP numbers. marker_ends first sends 768 known passing TLPs to each partition, in 48 flits of 16, so that the
  failing TLPs of its cases have numbers 777 to 886 and every entry in turn holds a number with bits 8 and 9 set.
  With bit 9 lost in entry 2, the marker of TLP number 785 names number 273, which the model reports as a marker for
  a passing TLP, and the expected marker as missing.
* Tracker space of the ready. With ``accept_first & xbar_eop`` stuck at 1, the input port reserves an entry for a
  one-beat TLP whenever ``xbar_known`` is low at the pins, so all readies fall with 7 entries in use although one is
  free. Every marker_ends case runs with 7 entries in use, so its failing TLP, which comes with ``xbar_known`` low,
  stays at the crossbar and the case's own check fails.
* Answer to a write. With ``~in_data[7]`` stuck at 1, a partition answers a write header as if it were a read (four
  bytes of the addressed register) and answers again after the last data byte. The core takes the access as done
  after the first answer and the second one as stray bytes. In normal operation the next access starts far too late
  to meet them. The held-request cases of reset_transfer reach the one order in which they meet: the master holds a
  write with ``reg_ack`` high across a core reset, drops ``reg_req`` while the core repeats the write and raises the
  next request at once. The first answer ends the repeat early, the waiting request starts, and the second answer
  shifts into its read data. Kind 4 of these cases holds a write of partition 7's SCRATCH, drops it 0 to 11 cycles
  after ``rst_core_n`` rises and then reads the top's ID, which must read 0x45475231. On the mutated partition the
  drops of 0 to 5 cycles read 0x00454752. Partition 7 is used because its answers take longest to cross the band.
  A first version that took partitions 7, 6 and 5 in turn showed the mutant only with partition 7.
* Junk on idle verdict lanes. In the tracker entry rounds each lane's verdict now comes in one of three cycles that
  changes from round to round. While a lane waits for its verdict, its ``verdict_fail`` and ``verdict_seq`` pins
  carry the sequence of its pending flit with the opposite result and ``verdict_valid`` is low, which the
  specification allows. An entry that takes the valid of another lane then records the wrong result for its TLP.
  With lane 31's select stuck at 1 in entry 2, passing TLPs received markers and the model reported them.
* Both results in every entry from every ingress port. The entry rounds now run 64 times instead of 32. The second
  32 rounds repeat the first with every verdict inverted, so that each entry of each partition takes a passing and
  a failing verdict from each ingress port. With the other changes above and 32 rounds, the top's draw had a new
  survivor (lane 3's fail term of entry 4 in partition 7 stuck at 0), which the replay run had caught by chance
  before. In the present rounds lane 3 fails in the first 32, and on a scratch copy of the RTL with the mutant in
  entry 4 of partition 7, round 14 caught it.
* Ack that opens a full window. In the replay run, port 5's window is held full for 100 cycles with data waiting and
  ``link_ready`` high. An Ack of the oldest flit (then of the second oldest) at the pins in x then opens it. The Ack
  acts on the flit whose first beat is at the pins in x+3, so that flit must start in x+3. With the mutant the full
  window holds the flit back for one more cycle and it starts in x+4.

Before the measured runs, each check was seen to fail on the mutated netlist of its draw (the mutant check's own
``mutated.v``, built with the changed bench) with its mutant switched on, and to pass with none. The measured runs
then caught each mutant with the run named in the table.

Equivalent and hidden survivors
"""""""""""""""""""""""""""""""

* Window distance bit in the replay buffer. ``in_window`` needs the upper bits of both ``ack_seq - last_acked`` and
  ``newest_seq - ack_seq`` (modulo 1024) at zero. The window never holds more than 32 flits, so
  ``newest_seq - last_acked`` stays within 0 to 32. With bit 8 ignored, the first difference may also be 256 to 319,
  but then the second one is 705 to 800, whose upper bits are not zero. The window test is therefore false for such
  an Ack or Nak with and without the mutant. The proof from a start of zeros has no bound on the window, which is
  why it left the mutant undecided.
* Distance-8 compare of entry 6. With bit 7 of the constant inverted, the entry misses the end of its TLP when the
  TLP is the eighth to end in the beat that the assembler takes, and the registered ended number sets the ended bit
  one cycle later. Eight TLP ends need eight TLP DWs in one beat, so the beat is one of beats 0 to 6 (beat 7 holds at
  most 3 TLP DWs). A flit runs its eight beats without a pause and the ended bit is read only when a new flit is
  decided, with no flit running, which after beat j taken in cycle m is cycle m+8-j or later, at least m+2. By then
  both versions of the ended bit are set, and from m+2 on the two designs have the same state. The changed constant
  matches when the ended number is 120 past the entry's number. That holds only for a TLP that ended long before,
  whose ended bit is already set, or before the first end after reset for a TLP numbered 135, which cannot be
  admitted by then (see the next item).
* Inverted term in the ended bit of entry 1. The term marks the TLP as ended once the registered ended number
  covers it. The distance compares already set the ended bit in the cycle after the beat with the TLP's last DW is
  taken, because that beat is always followed by a registered take. The entry is admitted by then, since the first
  beat of a TLP reaches the assembler no earlier than the second cycle after its admission, when the entry has
  recorded the admission. So the term never sets a bit that the compares have not set, and the inverted term can
  only add a false end while no TLP has ended since reset (``ended_valid`` low) for an entry whose number is 128 or
  more. The staging read in flight, the three-beat skid and the 16 DW packing register of the aligner hold at most
  56 DWs, and only one more TLP can be partly unread, so fewer than 128 TLPs can be admitted before the first one
  ends.
* Tail pointer reset of the P queue. The reset loses to a push only in the first cycle of a reset, when the input
  register still holds a first beat accepted before it. From the second cycle the input register is reset, no push
  happens and the pointer is cleared. Nothing reads the pointer in that cycle except logic whose own registers are
  held in reset (no credits, no failed head and no allocation), so the state after a reset of two or more cycles is
  the same. The partition's ``rst`` lasts at least 16 cycles, and the proof, which allows a reset of one cycle,
  left the mutant undecided.
* Answer valid reset in the partition registers. This changes the partition's pins: when a core reset starts while
  the partition sends an answer, ``cfg_out_valid`` stays high through the reset and for four cycles after it, with
  zero data. The top's pins show none of it. The band passes the stray answer, and it ends the access that the core
  repeats after the reset 10 + p cycles before that access's own answer has fully arrived (p is the partition). But
  ``reg_rdata`` takes the read data at least two ``clk_reg`` cycles (22 core cycles) after the core's acknowledge,
  so the data is complete, and the next access starts only after the master has seen ``reg_ack``, or after a
  register port reset of at least 44 core cycles. A scratch run on the mutated netlist read CAPS of partitions 3 to
  7 with a core reset starting in each of the 70 cycles after ``reg_req`` rose, each followed by a read of the ID.
  Every read returned its value, and only the acknowledges came earlier. The mutant can only be caught by a bench
  at the partition's own pins, where an answer without a request breaks the configuration bus rules. It stays a
  survivor.

Open mismatches
---------------

None. Every run passes on the current RTL.

The held-request cases of reset_transfer failed on the register port as it was before its repeat of an
acknowledged access was made to complete without an acknowledge. When the master held a read of the top's ID
register (0x8000) across a core reset, dropped ``reg_req`` at the first falling edge of ``clk_reg`` after
``rst_core_n`` rose and raised a read of 0x1000 (CAPS, 0x10200080) as soon as ``reg_ack`` was low, that read was
acknowledged with 0x80000000, the first answer byte only. With the drop 3 cycles later a read of 0x4000 returned
zero. 2 of the 48 cases failed, against the rule that the next access is performed in full before its
``reg_ack`` rises.

Limits of the bench
-------------------

* Whether a TLP with a late failing verdict is dropped or sent and cancelled depends on its admission cycle, which
  is not visible at the pins under contention. Random traffic accepts either outcome within the timing bounds
  above. The tracker run checks the exact outcome where admission follows a credit grant by 2 cycles.
* The cycle in which a register write takes effect is not visible at the pins. The counter written while it counts
  is therefore checked against the range of cycles between request and acknowledge, which cannot tell the lost
  count from a count made in the cycle after the write.
* Staging region occupancy is checked only while NP credits are zero, where no NP beat can leave.
* Acks are held while a Nak is outstanding, so an Ack that frees a flit of a running replay is not exercised.
* A release that belongs to a TLP accepted in the first 4 cycles of a core reset may appear or not.
* The random start state comes from traffic. Random initial register values are left to the gate-level runs.
* marker_ends ends its failing TLP first in beat 7. A TLP that ends second or third there (distances 2 and 3 of the
  end compare) needs the aligner to run ahead of the flit, which the specification does not fix, so no run aims at
  it. Beat 7 holds at most 3 TLP DWs and the ended bit is read only while no flit runs, so a fault that makes the
  compare miss an end at distances 4 to 8 only delays the bit inside a running flit. From the RTL we expect such a
  fault to show nothing at the pins.
* In an entry round all TLPs of one partition pass or fail together, so the rounds never give a partition's
  entries both results in one cycle. The markers, registers and replay runs do, with random traffic and no
  control of the entry. Every marker_ends case runs with seven entries held, which the rotation needs, so a
  marker with an emptier tracker comes only from the runs with random traffic.
* In the held-request cases of reset_transfer, a held write may read back with its old or its new value, because a
  drop that reaches the core before it repeats the access can cancel the repeat. Only the next access is checked
  exactly.

Reset simulation
----------------

A short four-state simulation in Icarus shows that no control output of ``egress_repacker`` is unknown after
reset. Every flop and memory row starts unknown. Both clocks run at their functional periods (``clk_core`` 909 ps,
``clk_reg`` 10 ns, at an unrelated phase). The control inputs are held at their idle values, which is low for every
``_valid`` input, ``reg_req``, ``scan_en`` and ``scan_mode``, and high for ``link_ready``. Every other input is
unknown for the whole run. Both resets fall together before the first clock edge and are held for their minimum
length, 16 ``clk_core`` cycles and 4 ``clk_reg`` cycles.

The outputs are sampled in the middle of each of the 128 ``clk_core`` cycles after ``rst_core_n`` rises. That
length comes from the reset timing of the interface specification. On the core side ``xbar_ready`` rises and the
inputs are acted on within 8 cycles. The register port settles last, because ``rst_reg_n`` rises 28 core cycles
after ``rst_core_n``, its synchronizer releases on the second ``clk_reg`` edge after that (up to 22 cycles) and
``reg_ack`` is registered on the next edge (11 cycles). That makes 61 cycles, and the check runs about twice as
long.

* ``scripts/reset_sim.tcl`` reads the port list of ``rtl/egress_repacker.sv``. Every output is a control output,
  which must be 0 or 1 in every sampled cycle, except the data outputs named in the script (``egress_data``,
  ``reg_rdata`` and ``scan_out``). A data bit may be unknown only while its valid (``egress_valid[p]``, ``reg_ack``,
  ``scan_en``) is low, and such bits are counted in a note. A new output port is therefore checked as a control.
* An input named like a control (``_valid``, ``_ready``, ``_req``, ``_en`` and similar) that has no idle value in the
  script stops the run.
* The RTL run takes the kit's model of the clock gate cell. The netlist run takes the synthesized netlists of the
  top and the partition (before scan insertion) with the kit's typical RVT cell models, every flavour mapped to RVT.
* ``make reset-sim-bad`` applies ``tests/cases/reset_sim_running_no_reset.patch`` to a copy of the RTL. The patch
  removes the reset of the flit assembler's ``running`` flag, and the target passes only when the simulation names
  an unknown output.

================================================= ================== ========================================= ============
run                                               target             result                                    run time
================================================= ================== ========================================= ============
RTL                                               reset-sim          pass, 1,193 control bits, 0 unknown data  3 s
synthesized netlists of the top and partition     reset-sim          pass, 1,193 control bits, 0 unknown data  38 s
RTL with the reset of ``running`` removed         reset-sim-bad      fail, ``egress_valid[0]`` unknown in      2 s
                                                                     cycle 6 (all 8 bits)
================================================= ================== ========================================= ============

The figures are from ``make reset-sim reset-sim-bad`` on the current RTL and its synthesized netlists. In the bad
case ``egress_valid`` itself is still reset, so the unknown reaches the pins only in cycle 6, after the
partition's reset has ended. The netlist run showed no unknown from gate pessimism, so none had to be argued away.

Not covered:

* In the RTL an unknown condition of an ``if`` takes the ``else`` branch, which can hide an unknown. The netlist run
  does not have this optimism, but the SRAM models behave the same way in both runs.
* The cycles inside the reset are not checked, nor the placed, scan-stitched or routed netlists.
