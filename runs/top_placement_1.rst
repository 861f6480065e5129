Top placement 1
===============

First placement of ``egress_repacker`` with the partition's abstract (LEF and the SS and FF Liberty views written
from partition placement 1), ideal clocks, SS for setup and FF for hold. The top netlist was the synthesis of commit
51732dc with the partition instances' parameters removed by hand, because OpenROAD could not read the black box
instances that Yosys wrote with parameters (STA-0171).

Results
-------

==================================== =========================
synthesized top cells                28,444
placed top cells (no taps, endcaps)  34,735, of which 6,319 port buffers
outline                              556.4 x 269.7 um (2.06:1)
band                                 14.85 um high, 51.4% utilized
channels, spine                      5.56 um, 15.15 um
worst setup slack at SS              -75.7 ps, TNS -196.5 ps
worst hold slack at FF               +0.27 ps
global route                         0 overflow, 10.7% usage (scratch run)
SLVT share of cells                  26.6%
==================================== =========================

The failing paths all run from one reset register to the ``rst`` pins of partitions 5 to 7::

  core_rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)            83.10
  place7774/Y ... place7770/Y (BUFx6f_ASAP7_75t_L)    440.21
  g_partition[7].u_partition/rst (egress_partition)  442.38
  library setup time                                 -512.32

Cause
-----

Synthesis merged the per-column copies of the last reset stage into one flop, which then had to drive all eight
partitions across the 470 um band in one cycle.

Fix
---

The last reset stage is its own module (``egr_reset_stage``), instantiated once per partition, so that hierarchical
synthesis keeps each copy and placement puts it above its partition. The partition's internal widths moved to the
package, so that the black-boxed partition carries no parameters and the netlist reads unchanged (commit ef852f9).

The band is 14.85 um high, not 9 um, because the top synthesizes to 28,444 cells against the plan's 15,000. The
release sums (96 sums of eight 5-bit records with their class and port match) are 3,330 of the top's 3,725 um2.
