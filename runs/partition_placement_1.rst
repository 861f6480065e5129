Partition placement 1
=====================

First placement of ``egress_partition`` from the first full synthesis, at the SS corner with 5% derates and
30 ps setup uncertainty, ideal clocks, no timing repair after placement. Commit 51732dc.

Results
-------

==================================== =========================
synthesized cells (no buffers, ties) 34,335
placed cells (no taps, endcaps)      38,482 and 12 macros
outline                              61.83 x 244.08 um
utilization of the placeable area    54.7%
worst setup slack at SS              -101.7 ps
total negative slack                 -2,103 ps over 371 endpoints
==================================== =========================

Every one of the worst paths starts at the assembler's ``ended_number`` register::

  u_replay_buffer/replay_seq[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  855.0  956.7 -101.7 (VIOLATED)
  u_replay_buffer/replay_seq[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  850.8  945.4  -94.6 (VIOLATED)
  u_flit_assembler/flit_running$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  855.7  938.4  -82.6 (VIOLATED)

Cause
-----

The flit start decision of cycle d needs to know, for every tracker entry, whether its TLP has ended in a beat
assembled before d. The compare of each entry's TLP number with ``ended_number``, the OR over the entries
(``marker_due``), the start decision and its fan-out into the replay pointers and the replay SRAM enables all sat in
one cycle.

Fix
---

The per-entry "ended" flag is computed one cycle ahead and registered, against both the current ``ended_number``
and the count the assembler adds if it takes the aligner's beat in that cycle, with the late "beat taken" select last.
The marker placement rule is unchanged to the cycle. The flow also gained a ``repair_timing`` step after placement.
The figures after the fix are in the next record.

Size
----

The partition is 75% over the plan's 22,000 placed cells before hold buffers. The tracker (about 10,700 cells at 16
entries) and the DW aligner (about 8,000) take half of it.
