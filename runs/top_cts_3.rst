Top clock tree 3
================

The top placed and clocked again on the partition's views from partition routing 4, with two changes from top
routing 1: the verdict registers on a tree of their own, and a band offset of 20 ps over the partitions.
Placement and scan ran on 4 threads, the tree on 8.

Placement
---------

The first placement on the new views failed legalization::

  [INFO DPL-0034] Detailed placement failed on the following 8 instances:
  [INFO DPL-0035]  verdict_seq_q\[213\]$_DFF_P_
  [INFO DPL-0035]  u_reg_port/hold_wdata\[12\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

The global placement, written out before legalization, had these registers 15 to 35 um below the band, over the
spine and over partition 0, where the placer stops at its default overflow of 10%. The band's west end draws the
verdict registers, their port buffers and the register port to the verdict and west pins, and its overlap was the
last to clear. With the spine's blockage made hard during global placement too, the same eight failed. With the
placer's overflow target at 4% the band legalized (worst setup +102.2 ps, hold -0.33 ps on estimates).

Tree
----

From ``build/top/logs/cts.log``::

  verdict registers: 352 on their own tree
  band delay: 6 buffers, band registers at 525.2 ps, partition pins at 332.0 ps plus 174.0 ps inside
  verdict delay: 20 buffers, verdict registers at 499.9 ps
  cells: placed 36968, clock tree 344, setup repair 0, hold repair 1191

The verdict registers are found from the verdict pins through their port buffers, and hang on a tree fed from
the spine's trunk through a chain sized at SS to 25 ps ahead of the band's mean. The 32 ``verdict_valid_q``
registers sit behind their synchronous reset gate, so the search did not reach them, and they stayed on the band
tree, 30 to 55 ps after the mean.

============================================ ============== ============== ============
figure                                       clock tree 2   this run
============================================ ============== ============== ============
hold buffers                                 2,123          1,191
hold buffers in the band's west 20 um         869           504
band's west 20 um, cell area over rows       90%            81%
worst setup, SS                              -118.2 ps      -59.0 ps
worst hold, FF                               +7.1 ps        +8.4 ps
============================================ ============== ============== ============

Figures on placement estimates. The 504 delay cells left at the west end stand between the verdict pins and their
port buffers: the chain was sized at SS, and at FF the verdict tree no longer leads the band's reference register.
Sizing the chain at both corners, and taking the valid registers onto the verdict tree, are left for the next run.

Setup misses at the ``xbar_class`` inputs of every partition (-59.0 ps): hold repair put an HB4 delay cell
(123 ps at SS, 42 ps at FF) ahead of each one's port buffer, where hold at FF had 8.8 ps without it. The
partition's view asks 109.4 ps of setup and 89.1 ps of hold at this pin, so the window is narrow, and the delay
cell overshoots it. The ``path delay`` group in the reports (-3,886.6 ps at ``scan_out``) is the shift SDC's
reference-pin delays that OpenSTA keeps after the shift repair, and not a functional path.
