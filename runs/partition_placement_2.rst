Partition placement 2
=====================

Placement of ``egress_partition`` after the tracker's "TLP has ended" flag was moved one cycle ahead, with
``repair_timing`` after placement, TRACKER_DEPTH 8 and the derived partition port budgets of the plan (section
Partition port budgets) in place of the first fractions of the period. SS corner, 5% derates, 30 ps setup
uncertainty, ideal clocks.

Steps
-----

The tracker fix was judged on its own first, at TRACKER_DEPTH 16 and the first budgets:

================================ ========== ========== ========= ===========
run                              WNS (ps)   TNS (ps)   failing   cells
================================ ========== ========== ========= ===========
placement 1                      -101.7     -2,102.9   371       38,494
flag one cycle ahead             -57.2      -1,283.9   406       39,056
distance decoded first           -58.3      -1,271.6   367       39,337
two flags, registered select     -45.7      -869.0     393       39,113
the same with repair_timing      +8.6       0.0        0         39,114
================================ ========== ========== ========= ===========

After the first change the worst paths ran from the aligner's read pointer through its count of TLP ends into the
per-entry compare; after the third, into ``ended_if_taken``, limited by the late "beat taken" decision. Keeping two
registered flags per entry (beat not taken, beat taken) and picking one with a registered copy of that decision
removed it. A shadow copy of the old same-cycle flag was compared with the new one in every cycle of the ten bench
runs, with no difference. ``repair_timing`` then resized 787 cells and added no buffer.

TRACKER_DEPTH
-------------

At 16 entries the partition placed 39,114 cells before hold buffers; the tracker was about 10,700 of them. The
plan estimates about five hold buffers for each of the 920 SRAM inputs, so 16 entries come to about 44,000 placed
cells and 8 entries to about 34,000. Eight, the smallest depth accepted, comes nearest the planned 22,000, so
TRACKER_DEPTH is 8. A port then stalls once eight TLPs await their verdicts.

Result
------

==================================== =========================
placed cells (no taps, endcaps)      29,150 and 12 macros
SLVT share                           21.8%
outline                              57.51 x 226.8 um
utilization of the placeable area    54.1% at the floorplan
worst setup slack at SS              +6.4 ps, TNS 0
==================================== =========================

The worst paths are now the verdict feedthrough, which the 70 ps hop of the derived budgets binds::

  verdict_out_seq[319] (output)         795.0  788.6    6.4 (MET)
  verdict_out_seq[2] (output)           795.0  788.5    6.5 (MET)

The margin is thin for the clock tree and routing, and the figures are placement estimates with ideal clocks.
