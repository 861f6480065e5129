Top placement 2
===============

Placement of ``egress_repacker`` with the abstract of partition placement 2 (TRACKER_DEPTH 8) and a reset stage per
partition, commit 322e5a4. SS for setup, FF for hold, ideal clocks, 5% derates.

==================================== =========================
outline                              530.1 x 253.3 um (2.09:1)
partitions                           8 in one row, channels 6.43 um, spine 16.42 um
band                                 15.66 um high, 50.9% utilized
placed top cells (no taps, endcaps)  34,331
SLVT share of the top's cells        29.0%
worst setup slack at SS              +68.0 ps, TNS 0
worst hold slack at FF               -0.05 ps (ideal clocks, before any hold repair)
wall time, 4 threads                 floorplan 2 s, grid 57 s, placement 158 s
==================================== =========================

The reset paths of placement 1 now start at each partition's own stage and meet. The floorplan check passes all ten
items, and the early sign-off (lock, placement taps, sdc, constrained, exceptions) passes at both levels.

.. image:: top_placement_2.png

The picture draws each partition's own placement inside its instance: tracker red, input port green, credit gate
orange, DW aligner blue, flit assembler purple, replay buffer brown, partition registers pink, the top's release sums
cyan. The macros are hatched.

The hold figure is taken before the clock tree and before hold repair, so it is not a result. The whole block holds
8 x 29,150 + 34,331 = 267,531 placed cells before clock and hold buffers, 40% over the specification's estimate of
191,000. The partition's share is discussed in partition placement 2. The top is more than twice the estimate of
15,000 because of the 96 release sums.
