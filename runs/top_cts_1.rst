Top clock tree 1
================

First clock trees of ``egress_repacker`` (``flow/top/cts.tcl``), on the top placed and stitched with the
partition's views written from its global-route database (``build/partition/grt_views``: propagated clock and
global-route estimates, clock tree path 177.4 to 247.8 ps at SS). Placement estimates, clock wires as M6.

Runs
----

========================================================== ============ ============ ========= ======== ========
tree                                                       partition    band         setup SS  hold FF  hold
                                                           pins (SS)    registers               buffers
========================================================== ============ ============ ========= ======== ========
trunk of 10 buffers 60 um apart, one tree for partitions,  435 to 501   462 to 494   -374.0    +7.4     11,547
gates and registers from the trunk's end
trunk of 4 buffers 120 um apart, a binary tree along the   379 (mean)   583 (8 delay -110.2    +8.3     2,881
partition row, band registers behind a delay chain                      buffers)
========================================================== ============ ============ ========= ======== ========

In the first run the tree builder took the partitions and the band's clock gates as one macro tree and gave the
partitions' pins the same latency as the band's registers, with no allowance for the 213 ps (mean, SS) inside a
partition. Every beat into a partition then needed the partition's internal latency as hold delay, which took
11,547 hold buffers and 374 ps of setup. Its trunk alone took 290 ps to the middle of the band::

  clkbuf_trunk_0/Y    BUFx16f_ASAP7_75t_SL     50.2
  ...
  clkbuf_trunk_9/Y    BUFx16f_ASAP7_75t_SL    290.7

The second run builds the partitions' tree by hand (two buffers at the quarter points of the row, four between
neighbouring pairs) and delays the band's register tree at its root until its mean arrival reaches the partitions'
mean pin arrival plus the middle of their view's clock tree path range. The remaining setup miss is on the
``xbar_`` inputs into the partitions (``xbar_class`` into partition 1, -139.8 ps on the full path): the reference
register of the band sat 20 to 30 ps later than the partitions' mean, because the mean that sized the chain also
counted the register port's ``clk_reg`` flops, and a hold buffer (HB4xp67, 122 ps at SS) had been added on the
same input. The reports of both runs after the shift-mode repair also kept the shift SDC's delays on the scan
ports, which gave the ``path delay`` group its -3.96 ns; the flow now removes them before reading the functional SDC
again.

Fix for the next run: the band's mean counts ``clk_core`` registers only and is aimed 20 ps ahead of the
partitions' mean.
