Partition routing 1
===================

First global route of ``egress_partition`` (``flow/route/global_route.tcl``), on the database of the clock tree
built with the verdict registers on an early branch of their own (partition clock tree 2). Layer adjustments were
0.45 on M2, 0.30 on M3 and 0.20 on M4 to M6.

The router did not converge. After the 50 extra iterations it disabled the tree's non-default rules net by net and
began again, and the run was stopped 15 minutes in, still iterating::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_22_clk_core

To see where, a short route of the same database with the platform's 0.25 on every layer and 5 iterations was run
by hand (``-allow_congestion``). It left 1,339 congested gcells, 629 horizontal and 710 vertical::

  violation type: Horizontal congestion
  	srcs: net:verdict_in_seq[290] net:verdict_in_seq[300] net:verdict_in_seq[301] net:u_input_port/_0614_ ...
  	comment: capacity:6 usage:8 overflow:2

=========================== =========== ============
gcell rows (y, um)          horizontal  vertical
=========================== =========== ============
140 to 180                  0           3
180 to 200                  26          258
200 to 220                  461         449
220 to 227                  142         0
=========================== =========== ============

Every congested gcell lies in the north zone (above y = 201.8 um) or at the top of the spine between the staging
macros. The nets named are the verdict bus, which crosses the zone from its west pins to its east pins, and the
tracker's match logic and the input register beside it. The 25 um zone holds the 384 feedthrough wires, their
buffers, the verdict and input registers and the tracker's first stage, and the staging macros close it at both
sides below.

Fix for the next run: the north zone is made 32 um high, with the staging macros moved down by 7 um, and global
placement runs routability-driven, so that it spreads the zone into the spine. Nothing below the north zone was
judged in this run.
