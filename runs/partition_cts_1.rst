Partition clock tree 1
======================

First clock tree of ``egress_partition``, built by ``make cts`` (``flow/partition/cts.tcl``) on the database of
partition placement 2 and measured by ``make clock-report`` (``scripts/clock_report.tcl``). Placement estimates
with clock wires as M5, SS for setup and FF for hold, both corners in the tree's session, propagated clocks and the
port budgets against the mean clock arrival. The partition's shares of the clock targets are 200 ps of insertion and
40 ps of skew (Egress repacker plan, Clocking).

The tree misses both shares at SS and the skew share at FF, and hold is not repaired. It is a first measurement,
not a result to build on.

Tree
----

The clock enters at the middle of the north edge and reaches 4,366 sinks: 1,326 registers on the free clock, 3,020
behind 70 clock gates, and the 20 clock pins of the 12 macros. The register files' write clocks have timing checks
only, so OpenSTA leaves them out of ``all_registers`` and the report takes every macro input that the clock reaches.

* The macro clock pins are taken off the net before the tree is built and joined to it afterwards, each macro
  through a buffer of its own fed from the net that feeds the nearest leaf. Hung on the leaves themselves (first
  run), the register files were the latest sinks.
* The tree builder takes the 70 clock gates for macros (``Clock net "clk_core" for macros has 70 sinks``). It
  gives the free registers a tree of their own (``clk_core_regs``) and delays it with buffers to match the gated
  branches, so the free registers in the north zone (the input and verdict registers) end up among the latest
  sinks.
* The clock gates were swapped from ICGx1 RVT to ICGx2 SLVT, and every tree buffer is BUFx12f SLVT. With the
  macro buffers this took about 100 ps off the insertion at SS.

Runs
----

Insertion is counted from the first pins of the tree on the clock port's net, so the SDC's port driver (50 ps at
SS, 24 ps at FF), which stands for the top's last buffer, stays in the top's share. Skew is the latest minus the
earliest late latency over all sinks. Hold and setup are worst slack after repair and detailed placement.

=========================================== ========== ======== ========== ======== ========= ========= ========
tree                                        SS insert  SS skew  FF insert  FF skew  setup SS  hold SS   hold FF
=========================================== ========== ======== ========== ======== ========= ========= ========
LVT buffers, root BUFx16f, macros on leaves 339.5      98.0     221.9      72.2     -1.0      -95.0     -64.1
SLVT buffers and gates, a buffer a macro    238.7      55.7     n/a        n/a      +4.0      -48.8     -49.7
the same with root BUFx12f                  241.2      48.2     168.8      41.2     +4.0      -54.5     -52.0
the same with verdict delay cells (chosen)  241.2      48.2     168.7      41.1     +4.6      -27.9     -38.8
clusters of 10 sinks, 25 um                 248.9      68.0     172.0      49.5     +6.9      -52.6     -52.8
gates with 40 sinks or fewer left untreed   217.3      75.5     148.4      58.6     +5.3      -46.7     -47.5
the same, ``-no_insertion_delay``           252.8      135.6    174.7      98.6     -7.3      +17.9     -10.8
=========================================== ========== ======== ========== ======== ========= ========= ========

Every row was measured by ``scripts/clock_report.tcl`` as it stands, except the second, whose measurement counted
the register files' read clocks only (12 of the 20 macro clock pins, each write clock on the same buffer as its
read clock). Its FF figures were not taken. The last row has the verdict delay cells described below.

``-no_insertion_delay`` lets hold repair go further, because the north zone's registers then come early, but it
more than doubles the skew. With it, clusters of 12 sinks and a 40 um buffer distance were no better (251.5 to
259.6 ps, skew 128 to 137 ps). The ICGx4 gate gave the same figures as ICGx2 to 0.1 ps.

The chosen run, from ``build/partition/logs/clock_report_SS.log`` and ``clock_report_FF.log``::

  corner       SS
  insertion    241.2 ps (limit 200 ps)
  earliest     193.0 ps
  skew         48.2 ps (limit 40 ps)
      241.2   208.7  u_staging_ram/g_bank[1].g_lane[2].u_regfile/wclk
      235.6   200.7  u_tracker/verdict_seq[1][148]$_DFF_P_/CLK
      193.0   166.7  u_tracker/g_entry[3].seq_field[5]$_DFF_P_/CLK
  worst clock slew 145.1 ps, and the SDC sets no clock slew limit
  FAIL SS: insertion 241.2 ps over 200 ps
  FAIL SS: skew 48.2 ps over 40 ps

  corner       FF
  insertion    168.7 ps (limit 200 ps)
  skew         41.1 ps (limit 40 ps)
  FAIL FF: skew 41.1 ps over 40 ps

The worst clock slew is at the root buffer's input, driven by the SDC's BUFx4 at the port, and the next at the
inputs of the register tree's leaves (110 ps), whose feeding nets are long.

Hold
----

The port budgets count from the mean arrival, and the north zone's registers are clocked about 25 ps after it at SS,
so the input paths to them missed hold by 40 to 55 ps before repair. The verdict bus runs from its pins to the verdict
registers and the feedthrough buffer on one net, so ``repair_timing -hold`` could not delay it without delaying the
hop, stopped with RSZ-0064 at the first such endpoint, and left the rest (1,399 endpoints before repair). A delay cell
(HB1xp67) of its own in front of the verdict registers' data pins on each of the 352 nets took the worst hold from
-52.0 to -38.8 ps at FF, but repair still stops at the same endpoint, and why it gives up on the delay cell's own
net was not found::

  [INFO RSZ-0046] Found 1399 endpoints with hold violations.
      final |       0 |      38 |            0 |    +0.8% | -54.291 | -16039.245 | u_tracker/verdict_seq[1][148]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Larger delay cells (HB3xp67, HB4xp67) moved the stop to ``u_tracker/verdict_valid[0]``, whose data comes through
its reset gate, and cost setup (-0.4 and -14.9 ps at SS). The cause is the skew at the port registers, and the fix
belongs in the tree.

Result
------

==================================== =====================================================================
cells added by the tree              719: 453 tree buffers, 23 delay buffers, 231 dummy loads, 12 macro
                                     buffers
cells added by repair                1 at setup, 1,060 at hold (352 verdict delay cells, 708 hold buffers)
design area                          8,965 um2 (70% utilization in report_design_area)
worst setup slack at SS              +4.6 ps, TNS 0 (verdict_out_seq[8])
worst hold slack                     -27.9 ps at SS, -38.8 ps at FF, TNS -10,372 ps
wall time, 4 threads                 cts 53 to 65 s over three runs (tree 8 to 10 s, setup repair 7 s,
                                     hold repair 3 to 4 s), clock report 16 s a corner
==================================== =====================================================================

Failed or not done:

* insertion at SS (241.2 ps against 200), skew at SS (48.2 against 40) and at FF (41.1 against 40).
* hold at both corners. Hold repair stops at the verdict registers.
* the plan's 60 ps clock-pin slew at the typical corner was not measured, and the SDC sets no clock slew limit, so
  the report checks none. The TT corner can be given to the report (``CLOCK_REPORT_CORNER=TT``).
* 231 of the tree's cells are dummy loads that the tree builder adds to balance its branches
  (``-dont_use_dummy_load`` was not tried).
* figures are from placement estimates, not from routed parasitics.
* the macros' typical view is read for both corners of the tree's session, and OpenSTA warns on the second read
  (STA-1140). Whether the fast corner times the macro pins from it was not checked.

The report script was seen to fail on a lower limit. ``make clock-report CLOCK_MAX_SLEW_PS=60`` fails at both
corners on the clock slew (51 pins over at SS, 43 at FF) as well as on insertion and skew.
