Egress repacker interface
=========================

The egress repacker (``egress_repacker``) serves eight x4 egress ports of the switch. Each port has its own
partition (``egress_partition``), which takes switched TLPs from the crossbar as 32-byte beats, stages them, packs
them DW-aligned into 256-byte flits and keeps the last 32 flits for replay. A TLP leaves before the CRC verdict of
its ingress flit is known. If that verdict fails, the partition cancels the TLP with a Flit Marker in a later flit
and gives its egress credits back. The top holds the verdict router, the credit-release sums and the register port.

This document specifies what is seen at the ports and registers of both levels. The plan (sections Partition
pipeline and Tracker and credit gate) describes how the partition meets it.

Conventions
-----------

* Cycle x is the ``clk_core`` cycle in which a value is at the pins. A partition registers its inputs, so an input
  at the pins in cycle x is seen inside in x+1.
* "The block pins" are the pins of ``egress_repacker``. The top adds no register on the ``xbar_``, ``egress_`` and
  ``link_`` paths, so these are in the same cycle at the top and at the partition. Verdicts pass one register at
  the top, so a verdict at the block pins in cycle t is at the partition's ``verdict_in_`` pins in t+1.
* Classes are encoded 0 Posted (P), 1 Non-Posted (NP), 2 Completion (Cpl). Code 3 is never sent on any port.
* A data credit is 4 DW of payload. A TLP always takes one header credit of its class.
* Multi-port buses are grouped by port number in ascending bit order. ``[n*p +: n]`` is the group of port p.

Clocks
------

=========== ================================= ==================================================
clock       period                            use
=========== ================================= ==================================================
clk_core    0.909 ns (func), 10 ns (shift)    every port except the register port
clk_reg     10 ns (func and shift)            register port, asynchronous to clk_core
=========== ================================= ==================================================

Top ports
---------

Index i is an ingress port (0 to 31), p an egress port and its partition (0 to 7), c a class.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - port
     - dir
     - clock
     - contents
   * - ``clk_core``
     - in
     -
     - core clock, enters at the south-west corner
   * - ``clk_reg``
     - in
     -
     - register port clock
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - async
     - register port reset, active low
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable, scan mode (bypasses the reset synchronizers)
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     -
     - chains 0 and 1 on clk_core, chain 2 on clk_reg
   * - ``verdict_valid[i]``
     - in
     - clk_core
     - ingress port i presents a flit verdict
   * - ``verdict_fail[i]``
     - in
     - clk_core
     - the flit failed its CRC check
   * - ``verdict_seq[10*i +: 10]``
     - in
     - clk_core
     - ingress flit sequence number
   * - ``xbar_valid[p]``
     - in
     - clk_core
     - a beat is offered to partition p
   * - ``xbar_ready[3*p + c]``
     - out
     - clk_core
     - partition p accepts a beat of class c
   * - ``xbar_sop[p]``, ``xbar_eop[p]``
     - in
     - clk_core
     - first and last beat of a TLP
   * - ``xbar_data[256*p +: 256]``
     - in
     - clk_core
     - beat data, DW j of the beat in bits ``32*j +: 32``
   * - ``xbar_len[7*p +: 7]``
     - in
     - clk_core
     - TLP length in DW, 1 to 72 (first beat only)
   * - ``xbar_class[2*p +: 2]``
     - in
     - clk_core
     - TLP class (every beat, since the handshake uses it)
   * - ``xbar_data_credits[5*p +: 5]``
     - in
     - clk_core
     - data credits of the TLP, 0 to 16 (first beat only)
   * - ``xbar_ingress_port[5*p +: 5]``
     - in
     - clk_core
     - ingress port of the TLP (first beat only)
   * - ``xbar_ingress_seq[10*p +: 10]``
     - in
     - clk_core
     - ingress flit sequence of the flit that holds the TLP's last DW (first beat only)
   * - ``xbar_known[p]``, ``xbar_fail[p]``
     - in
     - clk_core
     - the TLP's verdict, if known at the handshake (first beat only)
   * - ``credit_release_hdr[12*i + 4*c +: 4]``
     - out
     - clk_core
     - header credits released in this cycle for ingress port i, class c (0 to 8)
   * - ``credit_release_data[24*i + 8*c +: 8]``
     - out
     - clk_core
     - data credits released in this cycle for ingress port i, class c (0 to 128)
   * - ``egress_valid[p]``
     - out
     - clk_core
     - a flit beat of egress port p
   * - ``egress_sof[p]``
     - out
     - clk_core
     - beat 0 of a flit
   * - ``egress_data[256*p +: 256]``
     - out
     - clk_core
     - flit beat, DW j of the beat in bits ``32*j +: 32``
   * - ``link_ready[p]``
     - in
     - clk_core
     - the link layer permits a flit whose first beat is at the pins three cycles later
   * - ``link_credit_valid[p]``
     - in
     - clk_core
     - a downstream credit update
   * - ``link_credit_class[2*p +: 2]``
     - in
     - clk_core
     - class of the update
   * - ``link_credit_hdr[8*p +: 8]``, ``link_credit_data[12*p +: 12]``
     - in
     - clk_core
     - header and data credits added
   * - ``link_ack_valid[p]``, ``link_ack_nak[p]``
     - in
     - clk_core
     - an Ack (nak low) or a Nak (nak high)
   * - ``link_ack_seq[10*p +: 10]``
     - in
     - clk_core
     - sequence number of the Ack or Nak
   * - ``reg_req``, ``reg_write``
     - in
     - clk_reg
     - request, write (high) or read (low)
   * - ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - clk_reg
     - byte address (bits 1 and 0 ignored), write data
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - clk_reg
     - acknowledge, read data (zero while ``reg_ack`` is low)

The credit-release outputs carry counts for one cycle, not running totals. They are zero in every cycle without a
release.

Partition ports
---------------

The partition has the ``xbar_``, ``egress_`` and ``link_`` ports of one egress port, with the same meaning and
widths as one group of the top's buses (``xbar_ready[2:0]`` is indexed by class). The others are below.

.. list-table::
   :header-rows: 1
   :widths: 26 6 64

   * - port
     - dir
     - contents
   * - ``clk_core``
     - in
     - core clock, at the middle of the south edge
   * - ``rst``
     - in
     - synchronous reset, active high, from the top's reset distribution
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains (``scan_out`` is tied low in the RTL and connected when the chains are stitched)
   * - ``verdict_in_valid[31:0]``, ``verdict_in_fail[31:0]``, ``verdict_in_seq[319:0]``
     - in
     - verdict bus from the west, in the layout of the top's ``verdict_`` ports
   * - ``verdict_out_valid[31:0]``, ``verdict_out_fail[31:0]``, ``verdict_out_seq[319:0]``
     - out
     - the same bus to the east, buffered copies of ``verdict_in_`` in the same cycle, also during ``rst``
   * - ``release_valid``
     - out
     - one ingress credit release in this cycle
   * - ``release_port[4:0]``, ``release_class[1:0]``, ``release_data[4:0]``
     - out
     - its ingress port, class and data credits (the header count is 1)
   * - ``cfg_in_valid``, ``cfg_in_data[7:0]``
     - in
     - configuration request bytes
   * - ``cfg_out_valid``, ``cfg_out_data[7:0]``
     - out
     - configuration answer bytes (``cfg_out_data`` is zero while ``cfg_out_valid`` is low)

Every partition output except ``verdict_out_`` comes from a register.

Crossbar contract
-----------------

The crossbar holds to these rules, and the testbench's crossbar model enforces them.

* A beat moves in a cycle with ``xbar_valid`` and ``xbar_ready[xbar_class]`` both high.
* A TLP is 1 to 72 DW, so 1 to 9 beats. Beat n carries DW 8n to 8n+7. The last beat carries ((len-1) mod 8)+1 valid
  DWs in its low positions, and the rest are don't-care. ``sop`` and ``eop`` mark the first and last beat, and both
  are high on a one-beat TLP.
* The largest TLP of each class is P 9 beats, NP 2 beats (an AtomicOp CAS with 128-bit operands is 12 DW) and Cpl
  9 beats. The crossbar never sends a longer one.
* Before its first beat has moved, the crossbar may withdraw an offered TLP or offer one of another class instead.
  Once its first beat has moved, a TLP's beats are offered on consecutive cycles, and the partition keeps the ready
  of their class high until the last one (see below).
* ``xbar_len``, ``xbar_data_credits``, ``xbar_ingress_port``, ``xbar_ingress_seq``, ``xbar_known`` and
  ``xbar_fail`` are read on the first beat only. ``xbar_class`` is held on every beat.
* ``xbar_ingress_seq`` names the ingress flit that holds the TLP's last DW. A TLP takes that flit's verdict (see
  Verdicts for why this is safe for a TLP that spans ingress flits).
* ``xbar_known`` is high, with ``xbar_fail`` giving the verdict, exactly when the verdict of that flit was presented
  on the verdict pins in a cycle before the handshake of the first beat. A verdict presented in the handshake cycle or
  later is seen on the verdict pins only.

The partition holds to these rules on ``xbar_ready``.

* While a TLP is in progress (its first beat has moved and its last has not), the ready of its class stays high
  through its last beat and the other two readies are low.
* With no TLP in progress, ``xbar_ready[c]`` is high only when, counting every beat already accepted, the region of
  class c has room for the largest TLP of that class, the descriptor queue of class c has a free slot, and a tracker
  entry is free. A known TLP needs the entry too, because a ready cannot depend on the beat it admits. A class whose
  queue is stalled therefore never stops in the middle of a TLP.
* The cycle in which a ready rises after space frees is not fixed. The testbench checks the rules above, the
  sustained rate and the absence of hangs, and does not predict that cycle.
* A partition stalls all classes once TRACKER_DEPTH (8) TLPs with ``xbar_known`` low await their verdicts or
  markers.

What happens to an accepted TLP:

============================== ==============================================================================
first beat                     outcome
============================== ==============================================================================
known, passing                 staged and sent, with no tracker entry
known, failing                 accepted and discarded (never staged, never sent), DROP_COUNT + 1
not known                      staged and sent, with a tracker entry until its verdict or its marker
============================== ==============================================================================

Ingress credit release
----------------------

Every TLP whose last beat is accepted releases its ingress credits, whatever its verdict: one header credit and
``xbar_data_credits`` data credits of its class, to its ingress port.

* The partition reports one record per TLP on ``release_``, a register output, in the cycle after its input
  register holds the last beat or later. At most one record leaves a partition per cycle.
* The top sums the records of all eight partitions for each ingress port and class and presents them on
  ``credit_release_hdr`` and ``credit_release_data``. Records of several partitions for one port and class in one
  cycle add up.
* The latency from the last beat to the top pins is not fixed. Every release has reached the top pins within 32
  cycles after the crossbar stops offering beats, so the testbench compares totals per ingress port and class
  after a pause of that length.

Verdicts
--------

* Each ingress port i presents the verdict of every ingress flit on lane i (``verdict_valid``, ``verdict_fail``,
  ``verdict_seq``) as soon as the flit's CRC is checked, one per cycle at most, in sequence order.
* After a failing flit, the ingress port reports every later flit as failing until its replay. A TLP that spans
  ingress flits is therefore cancelled by a failure in any of its flits, though it takes the verdict of the last one.
* A flit's verdict is presented before any TLP of a replayed copy of that flit reaches the crossbar.
* The verdict of a TLP whose first beat arrives without it is at the block pins within 1,024 cycles of that beat's
  handshake. This keeps every TLP number unique among the TLPs that can still be cancelled.
* A verdict at the block pins in cycle t is at every partition's ``verdict_in_`` pins in t+1 and is matched against
  the tracker in t+2. It applies to every tracker entry of ingress port i and sequence ``verdict_seq`` that has not
  yet recorded a verdict.
* An entry whose TLP had its first beat handshake in cycle h exists from h+2. A verdict at the block pins in h or
  later therefore finds the entry, and one before h is carried on the first beat as ``xbar_known``.
* A passing verdict frees the entry. A failing verdict is kept by the entry, which then ignores every later verdict
  until its marker has been sent (an ingress replay reuses sequence numbers).
* A failing verdict matched in t+2 counts as before admission if the credit gate admitted the TLP after t+2, and as
  after admission if the TLP was admitted in t+2 or earlier. With no contention (see First beat), a TLP is admitted
  in h+2, so any failing verdict at the block pins in h or later counts as after admission.
* Before admission, the TLP is removed from staging when it reaches the head of its queue. It is never sent, never
  charged and takes no TLP number. DROP_COUNT counts it.
* After admission, the TLP is sent in full and cancelled by a marker (see Cycle rules).

Flit format
-----------

A flit is 256 bytes, sent as eight beats on consecutive cycles. Byte b of the flit is in beat b/32, at
``egress_data[8*(b mod 32) +: 8]``. DW j of the flit (bytes 4j to 4j+3) is in beat j/8, at
``egress_data[32*(j mod 8) +: 32]``.

============== ================ ======================================================================
flit DW        bytes            contents
============== ================ ======================================================================
0 to 58-k      0 to 235-4k      TLP DWs, and IDLE (zero) DWs between TLPs
59-k to 58     236-4k to 235    k Flit Marker DWs
59             236 to 239       DLP bytes 0 to 3, with {1'b0, k[4:0], seq[9:0]} in bits 15:0
60             240 to 243       DLP bytes 4 and 5, then the first two CRC bytes
61 to 63       244 to 255       CRC and FEC bytes
============== ================ ======================================================================

DLP bytes 2 to 5 and the CRC and FEC bytes are zero. The link layer fills the CRC and FEC bytes.

The DLP header fields and the sequence numbering from 0 are the block's own, not those that PCIe 6.0 defines for the
DLP bytes. The link layer maps them to the standard DLP, sequence number included, and maps the sequence number of
each Ack and Nak back to the block's numbering.

* In beat 7 the DLP header is ``egress_data[111:96]``, with the sequence number in bits 105:96 and k in bits 110:106.
* A Flit Marker DW is {16'h8100, N[15:0]} (the code in bits 31:16), where N is the egress TLP number of the
  cancelled TLP. The order of the k markers within a flit is free. k is at most TRACKER_DEPTH.
* TLPs are numbered in the order the credit gate admits them, by a 16-bit count that is 0 after reset and wraps.
  Known passing TLPs take numbers, and discarded or dropped TLPs take none.
* TLP DWs appear in admission order, and the egress never reorders TLPs. So the n-th TLP at the egress after reset
  (counting from 0) has number n mod 65536.
* A TLP may span beats and flits. IDLE DWs appear only between TLPs, never inside one.
* Sequence numbers are 10 bits. The first new flit after reset has sequence 0, and each new flit adds 1, wrapping.
* ``egress_valid`` is high on all eight beats of a flit and ``egress_sof`` on beat 0. Between flits
  ``egress_valid`` is low and ``egress_data`` is zero. Flits may follow back to back.
* A replayed flit is sent exactly as it was first sent (same sequence, k, markers and data).

Link contract
-------------

Flit start
~~~~~~~~~~

* A flit whose first beat is at the pins in cycle s starts only if ``link_ready`` was high in s-3. A high
  ``link_ready`` in x commits the link layer to accept all eight beats of a flit whose first beat is at the pins in
  x+3. If no flit starts then, the permission lapses.
* A new flit starts only when it has TLP data or a due marker to carry. A replayed flit needs ``link_ready`` in s-3
  as well. Replayed flits follow one another back to back while ``link_ready`` allows.
* New flits wait while a replay runs and while 32 flits are unacknowledged.
* Sustained rate: while data to be sent is offered and ``link_ready`` stays high, the egress carries eight beats
  every eight cycles. With full input beats the crossbar side then runs at about 59/64 of a beat per cycle, since a
  flit holds 59 TLP DWs. Beats of TLPs discarded or dropped before admission take crossbar cycles and give the
  egress no DWs, so they are not data to be sent.

Downstream credits
~~~~~~~~~~~~~~~~~~

* The partition keeps, for each class, the available header credits (8 bits) and data credits (12 bits). Both are
  zero after reset, and the partition admits nothing of a class until the link layer has given it credits.
* An update at the pins in cycle x adds ``link_credit_hdr`` and ``link_credit_data`` to its class. The credit check
  of x+2 counts it.
* Admitting a TLP subtracts one header credit and its data credits, and the next cycle's check sees the subtraction.
* The link partner returns no credits for a cancelled TLP, since its credits are rolled back inside the block. The
  link layer never makes a counter exceed 255 or 4095, counting the rollbacks.
* A TLP can be cancelled until the first new flit that starts 1,025 or more cycles after the beat that carries its
  DW 0, and the link partner returns its credits only after that flit. The figure is the 1,024 cycles from the
  handshake to the verdict, less the 7 from the handshake to DW 0 at the earliest, plus the 8 from the verdict to
  the marker flit.
* There is no infinite-credit setting.

Ack and Nak
~~~~~~~~~~~

* At most one Ack or Nak arrives per cycle on a port, so an Ack and a Nak never meet.
* For an Ack or Nak at the pins in cycle x, the unacknowledged window holds every flit whose first beat is at the
  pins in x+2 or earlier and that has not been freed, from the oldest to the newest (sequence numbers taken modulo
  1024).
* Ack N frees every unacknowledged flit up to and including N. An N outside the window is ignored.
* Nak N frees the same flits, then replays every remaining unacknowledged flit, oldest first, exactly as first sent.
  A Nak whose N is outside the window frees nothing and replays the whole window. A Nak with an empty window starts no
  replay.
* An Ack or Nak at the pins in cycle x acts on flits whose first beat is at the pins in x+3 or later. A flit with its
  first beat in x+2 or earlier has been committed. It is always completed, and it is part of the replay if it is
  still unacknowledged.
* A Nak during a replay restarts the replay from the oldest unacknowledged flit. The flit in progress is completed,
  and the restart begins with the first flit whose first beat is at the pins in x+3 or later.
* A flit freed by an Ack after its replay has been decided may still be replayed or may be skipped (free). The
  receiver discards it as a duplicate by its sequence number.
* The link partner acknowledges a flit only after all eight of its beats have been at the pins.
* The block has no replay timer. The link layer reports a replay timeout as a Nak whose sequence is that of the last
  flit acknowledged, which replays the whole window.

Cycle rules
-----------

These are the fixed latencies of the block, at the block pins. Each is exact for the stated conditions.

First beat
~~~~~~~~~~

* The first beat of a TLP is the egress beat that carries its DW 0.
* No contention means that, at the handshake of the TLP's first beat in cycle h, the partition holds no other TLP
  that still has DWs to send, no marker is due and ``egress_valid`` is low from h to h+6, no replay runs or is due,
  fewer than 32 flits are unacknowledged, the TLP's class has the credits at the check of h+2, ``link_ready`` is
  high in h+4, and no TLP waits to be dropped.
* Then the TLP's DW 0 is flit DW 0 of a new flit whose first beat is at the pins in h+7, one cycle inside the
  specification's limit of 8 cycles.
* A drop takes the credit gate's cycle ahead of an admission, so each drop in the cycle of the TLP's check makes the
  TLP one cycle later.
* A credit update at the pins in x lets a TLP of that class that waits for it reach the pins in exactly x+7, under
  the conditions above with x in place of h.

Marker placement
~~~~~~~~~~~~~~~~

For an admitted TLP with number N and a failing verdict at the block pins in cycle t that counts as after admission:

* The marker {16'h8100, N} is carried exactly once in a new flit, namely the first new flit whose first beat is at
  the pins in a cycle s with s >= t+8 and which starts after the flit that holds the TLP's last DW.
* It is never in an earlier flit, never in a replayed flit as a new marker, and never in a second new flit.
* A marker that falls due during a replay, or while 32 flits are unacknowledged, goes in the first new flit after
  that, under the same rule.
* A due marker needs no TLP data. With none waiting, its flit starts in the first cycle that the rules of Flit
  start allow.
* At the partition pins the rule reads s >= u+7 for a verdict at ``verdict_in_`` in cycle u.

Credit rollback
~~~~~~~~~~~~~~~

* The cancelled TLP's credits (one header credit and its data credits, of its class) are returned to the counters in
  s+2, where s is the cycle of the marker flit's first beat at the pins. The credit check of s+3 counts them.
* A TLP admitted on the returned credits therefore reaches the pins in s+8 at the earliest, in a later flit than the
  marker. A TLP that waits for them is at the pins in exactly s+8 under the conditions of First beat with s+1 in
  place of h, except that the marker flit is at the pins until s+7.
* The tracker entry is freed in s+2 as well.

Ordering
~~~~~~~~

The credit gate admits at most one TLP per cycle and follows the PCIe ordering rules across the three classes.

* Within a class, TLPs leave in arrival order.
* A Posted TLP may pass a Non-Posted or Completion TLP that waits for credits or behind an older TLP that it may
  not pass, and a Completion may pass a waiting Non-Posted TLP. Nothing passes a waiting Posted TLP, and a
  Non-Posted TLP passes nothing.
* Among the queue heads that may go, the oldest goes.
* Which of two permitted orders occurs depends on the cycle at which credits arrive. The testbench checks that every
  pair of TLPs seen out of arrival order is of a permitted pair of classes.

Where requests meet
-------------------

================================================== =================================================================
meeting                                            outcome
================================================== =================================================================
Verdict in the handshake cycle of its TLP          seen on the verdict pins only, and matched against the new entry
Verdict one or more cycles before the handshake    must come as ``xbar_known`` on the first beat, and matches no entry
Verdict in the admission cycle                     counts as after admission, so the TLP is sent and cancelled
Failing verdict before admission                   TLP dropped from staging, never sent, never charged
Two failing verdicts for one entry                 the first is kept, the second ignored, one marker is sent
Passing verdict after a failing one                ignored (ingress replay of the same sequence)
Verdict for an entry being freed                   ignored, since the entry has already recorded its verdict
Verdict that matches several entries               taken by all of them in the same cycle
Verdict that matches no entry                      no effect in the partition
Verdicts on all 32 lanes in one cycle              all are matched in the same cycle
Marker due during a replay or a full window        carried by the first new flit after it
Markers of several TLPs due together               all in one flit, in free order within it
Credit update, admission and rollback, one class   all take effect, and the next check sees their sum
Rollbacks of several TLPs in one cycle             all are returned in s+2
Nak in each cycle of a flit                        see the table below
Ack and Nak in one cycle                           cannot happen (one port)
Ack or Nak outside the window                      an Ack is ignored, a Nak replays the whole window
Nak with nothing unacknowledged                    no replay
Ack for a flit of a replay in progress             the flit may be replayed or skipped (free)
``link_ready`` low during a flit                   no effect, a started flit sends all eight beats
Release records of several partitions, one port    added in the same cycle
Register counter written in a cycle it counts      the written value is kept, that cycle's count is lost
Read of a counter while it counts                  the value of one cycle between request and acknowledge (free)
Write to a read-only or undefined offset           ignored, acknowledged
Access to an unmapped address                      reads zero, writes ignored, acknowledged
================================================== =================================================================

A Nak that arrives while new flits run back to back, with a new flit whose first beat is at the pins in s0:

================ ======================================================================
Nak at pins in   first replayed flit at the pins
================ ======================================================================
s0-2 to s0+5     s0+8 (the flit at s0 is completed and replayed last)
s0+6, s0+7       s0+16 (the new flit at s0+8 has been committed and is replayed too)
================ ======================================================================

In general the replay's first flit is the first flit with its first beat at the pins in x+3 or later for a Nak in
x, given ``link_ready`` in the cycle three before it.

Registers
---------

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake in the ``clk_reg`` domain.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block raises ``reg_ack``. ``reg_rdata`` holds the read data while ``reg_ack`` is high (zero for a write) and
   is zero otherwise.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``.

* The block accepts a new request only after the previous acknowledge has fully closed inside the block. A request
  raised earlier waits, with ``reg_ack`` low.
* With neither domain in reset, ``reg_ack`` rises within 32 ``clk_reg`` cycles after ``reg_req`` rises and falls
  within 32 ``clk_reg`` cycles after it falls.
* A write has taken effect when ``reg_ack`` rises.
* ``reg_addr[15:12]`` selects partition 0 to 7 or the top (8). Values 9 to 15 are unmapped. For a partition,
  ``reg_addr[11:8]`` must be zero, or the address is unmapped.
* Unmapped addresses read zero, ignore writes and are acknowledged.

Register map
~~~~~~~~~~~~

Partition p's registers are at 0xp000 plus the offset. Every counter counts by one per event except where stated,
wraps at 2^32 and can be written. Every register is zero after reset except the read-only constants.

.. list-table::
   :header-rows: 1
   :widths: 12 18 6 64

   * - address
     - name
     - access
     - contents
   * - 0xp000
     - CAPS
     - RO
     - {TRACKER_DEPTH[7:0], 8'd32, 16'd128}, 0x08200080 with 8 entries
   * - 0xp004
     - SCRATCH
     - RW
     - no function
   * - 0xp008
     - FLIT_COUNT
     - RW
     - new flits started (replays not counted)
   * - 0xp00C
     - MARKER_COUNT
     - RW
     - marker DWs in new flits, adds k once per new flit
   * - 0xp010
     - REPLAY_COUNT
     - RW
     - replayed flits sent
   * - 0xp014
     - DROP_COUNT
     - RW
     - TLPs discarded, known failing or dropped before admission
   * - 0xp018
     - TRACKER_USED
     - RO
     - tracker entries in use, in bits 4:0
   * - 0xp020
     - CREDIT_P
     - RO
     - available Posted header credits in bits 23:16, data credits in bits 11:0
   * - 0xp024
     - CREDIT_NP
     - RO
     - the same for Non-Posted
   * - 0xp028
     - CREDIT_CPL
     - RO
     - the same for Completions
   * - 0x8000
     - ID
     - RO
     - 0x45475231
   * - 0x8004
     - SCRATCH
     - RW
     - no function
   * - 0x8008
     - VERDICT_FAIL_COUNT
     - RW
     - failing verdicts at the block pins, adds the number of lanes with valid and fail high in each cycle

Other offsets read zero. A counter shows a new or replayed flit from the cycle of its first beat at the pins, the
flit's markers from the cycle after, a failing verdict from the 4th cycle after the verdict pins, a known failing TLP
from the 3rd cycle after its handshake and a drop from the 2nd cycle after its removal from staging. DROP_COUNT takes
one event per cycle, so an event that meets others waits one cycle for each event ahead of it. While events wait,
each cycle brings at most one first beat, and every drop beyond that empties a descriptor slot that was in use when
the wait began. The three classes have 24 slots (8 each), so at most 24 events are ahead and every counter shows an
event at most 27 cycles after it.

Configuration bus
~~~~~~~~~~~~~~~~~

The top reaches each partition's registers over its own byte-serial bus.

* A request is a frame of consecutive cycles with ``cfg_in_valid`` high. Byte 0 is {write, 1'b0, word[5:0]}, with
  word = ``reg_addr[7:2]``. A write follows with the four bytes of write data, least significant first.
* The partition answers with four bytes on ``cfg_out_valid`` in consecutive cycles (read data, least significant
  first, zero for a write). The answer starts at least one cycle after the request's last byte.
* The top sends a frame only to the partition that is addressed and ORs the answers of all eight.

Resets
------

Both resets are asynchronous and active low. Each is synchronized in its own domain (asserted at once, released on
the clock), and the synchronizers are bypassed when ``scan_mode`` is high. ``rst_core_n`` then passes two registered
stages in the top band and drives each partition's synchronous ``rst``.

============== ================================= ===================================================
reset          minimum low time                  what it must clear
============== ================================= ===================================================
rst_core_n     16 clk_core cycles                synchronizer, two band stages, every core register
rst_reg_n      4 clk_reg cycles                  synchronizer and the register port's clk_reg side
============== ================================= ===================================================

A partition's ``rst`` is high for at least 16 cycles when ``rst_core_n`` is held for its minimum.

No port accepts a transfer while the logic behind it is in reset.

* While the core is in reset, ``xbar_ready`` is low, ``egress_valid`` is low with ``egress_data`` zero, the credit
  release outputs are zero, and verdicts and ``link_`` inputs are ignored. These outputs are quiet from the 4th
  ``clk_core`` cycle after the one in which ``rst_core_n`` falls. ``reg_ack`` does not rise for a new request.
* ``xbar_ready`` rises within 8 cycles after ``rst_core_n`` rises. Verdicts and ``link_`` inputs are ignored until
  the cycle before ``xbar_ready`` first rises and are acted on from that cycle, so the link partner must send nothing
  before then.
* An access may start in the first ``clk_reg`` cycle after ``rst_reg_n`` rises, and a crossbar transfer in the first
  cycle that ``xbar_ready`` is high.

A core reset alone:

* drops every staged TLP, every tracker entry, the credit counters (to zero), the TLP number (to zero), the sequence
  number (to zero) and the replay window. A TLP whose first beat was accepted is lost and its ingress credits are not
  released. The crossbar and the link partner must restart the egress port with the block.
* leaves a register access in flight to complete after the reset. The register port sees the core reset from the
  second ``clk_reg`` edge after ``rst_core_n`` falls. An access is in flight when ``reg_req`` is high and
  ``reg_ack`` has not risen by that edge. Its ``reg_ack`` rises no earlier than the third ``clk_reg`` edge after
  ``rst_core_n`` rises. A write takes effect after the reset, and a read returns the register's value after the
  reset (its reset value, unless traffic has been counted since).
* leaves a ``reg_ack`` that has risen by that edge high until the master drops ``reg_req``. Such an access was
  performed before the reset, and ``reg_rdata`` keeps the value it had when ``reg_ack`` rose. If the master still
  holds ``reg_req`` when the core leaves reset, the core performs the access again, with the same outcome as above.
  The repeat raises no new acknowledge, since ``reg_ack`` is already high. The master may drop ``reg_req`` while
  the core repeats the access and start the next access at once. A drop that reaches the core before the repeat
  cancels it, so a held write then reads back either its value or the reset value. The next access is performed in
  full before its ``reg_ack`` rises.

The register port takes the core's acknowledge only while its own copy of the core reset is deasserted. That copy
passes a two-flop synchronizer on ``clk_reg``, so it is asserted on the second ``clk_reg`` edge after
``rst_core_n`` falls and released on the second edge after ``rst_core_n`` rises, and a single flop decides for
``reg_ack``, ``reg_rdata`` and the repeat. An acknowledge that the port has synchronized before the copy is
asserted completes its access. The core holds its acknowledge low from the 3rd ``clk_core`` cycle after the one in
which ``rst_core_n`` falls until it has performed the access again, at the earliest 14 cycles after ``rst_core_n``
rises, because it waits 8 cycles before it takes a request. The reset lasts at least 16 ``clk_core`` cycles and the
acknowledge passes two ``clk_reg`` stages, so an acknowledge taken once the copy is released was sampled after
``rst_core_n`` rose and comes from the access performed after the reset.

A register port reset alone:

* drops ``reg_ack`` and the request. ``reg_ack`` and ``reg_rdata`` are low from the first ``clk_reg`` edge after
  ``rst_reg_n`` falls. A write in flight may or may not take effect, so a later read returns either the old or the
  new value.
* does not disturb traffic, which runs on in the core.

Scan
----

The block has full scan, with two chains in each partition and three at the top (chains 0 and 1 on ``clk_core``,
which run through the partitions in order 0 to 7, and chain 2 on ``clk_reg``). In shift mode both clocks run at
100 MHz with ``scan_en`` and ``scan_mode`` high. Clock gates are open while ``scan_en`` is high and while their
domain is in reset.
