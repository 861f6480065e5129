Partition routing 5
===================

The partition rebuilt from its floorplan with the wider M5 straps of the IR trial (0.216 um) and two changes to its
clock tree, into a folder of its own (``build/partition_g2``), beside the top's runs. Every stage ran on 4 threads.
The top was not rebuilt on it: the top's runs of this session use the views of partition routing 4.

Clock tree
----------

Partition routing 4 left 130.3 ps of skew at SS. Reading the arrival at every register clock pin of its routed
database, with sign-off's SPEF, gave three groups:

* the ungated leaves next to the clock pin, at 216 to 250 ps (``clknet_leaf_54_clk_core_regs`` and its
  neighbours, with ``u_tracker/entry_marked[*]``),
* the registers behind clock gates, three quarters of the 4,346 sinks, around the mean of 281 ps, and the
  aligner's lanes at 325 to 331 ps,
* two chains of long-wire buffers from ``repair_clock_nets`` on the tracker's credit counters, at 348 to 356 ps.

Two changes follow. The tree builder's clusters are held to 40 um, so that fewer leaves are long enough for a
repair buffer, and each ungated leaf more than half a buffer ahead of the registers' median arrival gets a
BUFx4f ahead of its driver, one round at a time. From ``build/partition_g2/logs/cts.log``::

  [INFO RSZ-0047] Found 16 long wires.
  [INFO RSZ-0048] Inserted 29 buffers in 16 nets.
  leaf balance round 0: 32 leaves more than 6.0 ps ahead of the median 288.2 ps
  ...
  leaf balance round 5: 2 leaves more than 6.0 ps ahead of the median 288.2 ps
  leaf balance: 86 buffers
  cells: placed 31234, clock tree 684, setup repair 17, hold repair 2176 (2176 named hold)

On placement estimates the spread of register clock arrivals fell from 85 ps (routing 4's tree) to 66 ps. The
``-balance_levels`` option that this run also passed is obsolete in this OpenROAD and did nothing
(``CTS-0132``); it is no longer in the script. The log's later part was written again by a run of the same
stage that was stopped, and the figures above are the ones it printed first.

The stage's paths show another cost that is not yet fixed: the clock pin's net to the root buffer is about
100 um long, and ``repair_clock_nets`` put three small buffers on it (BUFx4f, BUFx2, BUFx3), about 100 ps of
insertion before the root at SS.

Routing and sign-off
--------------------

Global route left no overflow, and the detailed route ended with no marker after 7,299 s on 4 threads. The GDS was
streamed, and ``signoff run signoff/egress_partition.toml`` ran in full on it from a second checkout whose
``build/partition`` points at this folder (``/var/cache/astoria-egr/signoff_g2``). It gives 23 checks passed:

============================== ================================ ================================
check                          routing 4                        this run
============================== ================================ ================================
setup, SS                      -19.4 ps (11 endpoints)          -21.6 ps (26 endpoints, verdict
                                                                input to tracker register)
verdict hop                    -16.9 ps (5 outputs)             -7.6 ps (3 outputs)
hold                           +1.6 ps                          +2.0 ps (FF)
electrical                     332 ps on 15 data pins           passes
clock skew (sign-off figure)   130.3 ps                         95.9 ps
mean register arrival, SS      261.4 ps                         272.1 ps
port skew, SS                  60.1 ps on 49 registers          65.0 ps on 47 registers (late
                                                                ``u_credit_gate/link_hdr[7]``)
ir, VDD                        0.906%                           0.561% (passes)
ir, VSS                        0.900%                           0.923% at ``clkbuf_macro_6``
drc, lvs, gatesim, equiv, rtl  pass                             pass
mutants                        not run                          pass
============================== ================================ ================================

The straps brought VDD under the partition's 0.6% share, as the trial said. VSS did not follow: its worst point
moved from the register files to one of the macro clock buffers beside the west staging macros, which points at a
weak VSS connection in the rows between the macros rather than at the straps. This was not analysed further.

The tree is better balanced, but the port registers' skew check now fails on late registers instead of early
ones, the latest being the credit gate's link registers. The electrical row of the pending list no longer applies
to this run. Setup moved to the verdict inputs' path into the tracker registers.

This run's figures are not those of the top's sign-off run, which uses partition routing 4, so the pending list
keeps routing 4's figures.

The routed GDS, M1 to M7 (``runs/partition_routing_5.png``, ``scripts/gds_png.py``):

.. image:: partition_routing_5.png
