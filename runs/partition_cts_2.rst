Partition clock tree 2
======================

Clock tree of ``egress_partition`` on the stitched database (``scanned.odb``), with hold repaired in both modes.
Partition clock tree 1 left hold at -38.8 ps at FF, all of it at the verdict registers, whose input budget (725 ps)
leaves too little setup slack at SS for the hold buffers that FF needs. Placement estimates throughout, clock wires
as M5.

Attempts
--------

======================================================= =========== ========== =================================
attempt                                                 setup SS    hold FF    note
======================================================= =========== ========== =================================
verdict registers on their own early branch, fed from   -0.1 ps     -0.6 ps    skew at SS 92 ps (earliest 159,
the tree net chosen by timing (7 candidates timed)                             latest 251), 2,181 hold buffers
registers back on the register tree, 30 ps minimum      +3.2 ps     -21.4 ps   hold repair stops at the verdict
input delay on ``verdict_in_``                                                 registers (RSZ-0064)
the same, with an HB1 delay cell ahead of each          n/a         -10.6 ps   repair stops at verdict_seq
verdict register                                                               (RSZ-0064)
the same, HB2 cells, HB1 behind the valid bits' gate    +0.3 ps     -1.4 ps    chosen; 2,476 hold buffers
======================================================= =========== ========== =================================

The early branch met hold and setup at the verdict pins, but only inside a window of about 25 ps: the branch's
latency scales less than the tree's mean between SS and FF, because its wires are long against its cells. It
also made the verdict registers the earliest sinks by 48 ps, which more than doubled the partition's skew. It was
dropped.

The chosen tree keeps every register on the tree builder's register tree. The verdict bus now has a minimum input
delay of 30 ps in both modes, for the top register's clock-to-output and the spine repeater ahead of partition 0
(plan, Partition port budgets); the top holds it against the partition's hold arcs. Each verdict register gets its
own delay cell ahead of its data pin, so that repair has a net of its own to buffer and the feedthrough is left
alone. Shift-mode hold is repaired afterwards with the data pins set false for hold in that session only, since
their hold is the same in both modes and was repaired against the functional setup.

Result
------

From ``build/partition/logs/cts.log`` (32 um north zone, routability-driven placement)::

  cells: placed 31220, clock tree 742, setup repair 7, hold repair 2476 (2476 named hold)
  corner slow   hold 18.2   setup 0.3
  corner fast   hold -1.4   setup 31.4

The skew and insertion of this tree are measured with the routed layout (partition routing 3).
