Partition clock tree 3
======================

The partition of the RTL with the three repairs, rebuilt from an empty build folder at aced619 (the flow of closure
run 8 plus 98123b4, the leaf balance by levels), through its detailed route and finish stage, with its sign-off; and
two trials at the tree stage on the same placement, judged at the global route. The top was not run: this is a
partition-only run, and closure run 8 stays the last run at both levels.

Run
---

``make synth-partition`` and ``make partition-gds`` on 8 threads, then ``make signoff-partition`` on 8 threads, at
aced619, from an empty folder (synthesis included). The synthesized netlist, the floorplan, the placement and the scan
chains come out as closure run 8's partition did; the tree stage is 98123b4's.

========================== ============ ==========================================================================
stage                      time         figures
========================== ============ ==========================================================================
synthesis                  about 1 min  Yosys 41 s
floorplan to scan chains   139 s        placement 127 s
tree                       102 s        45 register leaves, 64 balance buffers (five rounds), 2,393 hold buffers
global route               828 s        no overflow; setup -10.0 ps at SS, hold -5.3 ps at FF (verdict registers)
detailed route             3,200 s      19,650 markers after the first pass, 988 after the 4th, 16 after the 11th,
                                        0 after the 17th
ECO stage                  55 s         setup -10.5 ps, hold -2.8 ps at FF on the stage's own extraction, both
                                        modes; the repair round is not run (``::eco_repair 0``)
finish                     15 s
========================== ============ ==========================================================================

The routed partition, M1 to M7, drawn from the run's GDS by ``scripts/gds_png.py``:

.. image:: partition_cts_3.png

Sign-off
--------

``make signoff-partition`` (8 threads), against closure run 8's partition::

  FAIL  electrical   fail slew/func/SS: 5 pins over; worst u_tracker/_10548_/A1 0.3291 ns (at most 0.32),
                     u_tracker/_12288_/B 0.3289 ns (the shift mode the same)
  OPEN  slack        fail setup/func/SS: -0.009688 ns, verdict_in_fail[18] to u_tracker/verdict_fail[18]$_DFF_P_/D;
                     4 of 9728 endpoints miss
                     fail output_setup/func/SS: -0.00601 ns, verdict_in_seq[214] to verdict_out_seq[214]; 2 of 669
                     fail hold/func/FF: -0.002672 ns, verdict_in_seq[3] to u_tracker/verdict_seq[0][3]$_DFF_P_/D;
                     7 of 9728 endpoints miss (the shift mode the same on the hop and on hold)
  OPEN  clocks       fail port_skew/func/SS/clk_core: 0.06479 ns (at most 0.04545),
                     u_replay_buffer/replay_seq[8]$_SDFF_PP0_/CLK at 0.3178, mean 0.253; 3 of 1740 port registers over
                     fail port_skew/func/TT/clk_core: 0.050655 ns; 2 of 1740 (FF passes)
                     fail slew/func/TT: 101.67 ps (at most 60), u_tracker/verdict_seq[0][2]$_DFF_P_/CLK; 17 of 4370
                     pins over (the shift mode the same)
  SIGNOFF FAIL egress_partition (not signed off): 26 passed; failed: electrical; open: slack, clocks

=============================== ========================= =========================
figure                          closure run 8 (eed5507)   this run (aced619)
=============================== ========================= =========================
setup at SS                     -19.6 ps, 2 endpoints     -9.7 ps, 4 endpoints
the hop at SS                   -5.0 ps, 2                -6.0 ps, 2
hold at FF                      -6.0 ps, 40 endpoints     -2.7 ps, 7 endpoints
port-register skew at SS        91.9 ps, 7 registers      64.8 ps, 3 registers
port-register skew at TT        69.6 ps                   50.7 ps
port-register skew at FF        56.9 ps                   passes
clock-pin slew at TT            98.9 ps, 14 pins          101.7 ps, 17 pins
data slew at SS                 passes                    329.1 ps against 320 ps, 5 pins
=============================== ========================= =========================

Every other check passes, the record among them: equivalence, LVS, drc, routing with no marker, the grid and static drop, crossings, the bench, gatesim,
coverage and mutants, the constraints and the macros. The leaf balance by levels halves the late port registers
and takes the port-register skew at FF within its window, but three registers behind the long-wire repair's buffers
are still up to 65 ps after the mean (``replay_seq[8]``). The slew miss at the verdict registers' leaf
(``clkbuf_leaf_13_clk_core_regs``) is unchanged, and five data pins in the tracker now read 9 ps over the slew limit
at SS, which closure run 8's partition passed; the electrical row had been taken out of the pending list, so the
sign-off FAILs on it.

Cause of the leaf's slew
------------------------

On this run's global route (``estimate_parasitics -global_routing``, SS), the leaf's driver gives 29.1 ps of slew and
its farthest register ``u_tracker/verdict_seq[0][2]`` reads 91.0 ps after 26.6 ps of wire delay. The leaf's 30
registers span 12.6 by 32.4 um; its guides hold 43 um of M2, 74 um of M3 and 25 um of M4, so the global router took
the leaf net to its registers on the signal layers and not on the clock layers M4 to M6 that the session sets. Other
leaves of 30 registers run mostly on M2 and M3 too. This leaf (102.9 ps at SS) and the net above it, from the
long-wire repair buffer ``wire4243`` (98.2 ps), are the worst clock nets; the next is 63.8 ps
(``clknet_0_u_tracker/list_clk``) and the rest are at 54 ps or less. Why this leaf alone is so much slower was not
found. The leaf is fed through two long-wire repair buffers (``wire4244``, ``wire4243``) below the tree's
second level.

Smaller leaves (trials)
-----------------------

Both trials start from this run's scanned database, run a copy of the tree stage and then the flow's global route,
on 4 threads.

* H: ``clock_tree_synthesis -sink_clustering_max_diameter 30 -sink_clustering_size 20`` in place of a 40 um
  diameter and the builder's default size.
* I: H, and a leaf balance buffer goes below the leaf's driver, taking only the leaf's own registers, where the leaf
  net also feeds a long-wire repair buffer (two such leaves in the first round). In H, ``u_tracker/drop_flag[0][5]``
  was the latest register (334.7 ps) behind two balance buffers given to the leaf above it and then two repair
  buffers below that leaf.

================================== ================ ================ ================
figure at the global route         this run         H                I
================================== ================ ================ ================
register leaves                    45               69               69
balance buffers                    64               35               35
mean register clock arrival, SS    278.5 ps         270.3 ps         277.4 ps
latest register                    353.2 ps         334.7 ps         332.0 ps
registers > 45 ps after the mean   8                11               6
registers > 45 ps before the mean  0                3                3
worst clock-pin slew, SS           102.9 ps         67.6 ps          62.9 ps
clock pins over 60 ps, SS          17               14               8
setup at SS                        -10.0 ps         -7.0 ps          -15.6 ps
setup TNS at SS                    -14.3 ps         -14.1 ps         -44.5 ps
hold at FF                         -5.3 ps          -13.0 ps         -12.0 ps
hold TNS at FF                     -75.1 ps         -313.5 ps        -367.8 ps
overflow                           0                0                0
================================== ================ ================ ================

Smaller leaves take the leaf slew nearly within its limit (the limit is at TT, these figures at SS), but leave
registers early as well as late and more than double the hold misses at FF: H's worst is the scan input of
``u_tracker/verdict_fail[5]`` from ``u_input_port/stage_wdata[247]``, launched from a leaf at 159.4 ps and captured
at one at 208.7 ps, and the verdict registers' own misses grow to -10.6 ps. I brings the late registers down to six,
but its setup at SS is worse than this run's. Neither was taken into the flow; the tree stage stays 98123b4's.
Neither trial was routed.
