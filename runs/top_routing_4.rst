Top clock tree 10 and routing 4
===============================

Placement, scan, tree and global route of the top on the views of partition routing 5, whose LEF is the same as
routing 4's (no line differs). Every stage ran on 8 threads.

Verdict region
--------------

The region now reaches down into the spine until its members fill 35% of it, against half before::

  verdict region: 1184 cells (384 registers), 188.8 um2 in 16.44 x 32.94 um

Placement met its timing on estimates (setup +99.7 ps at SS, hold +0.09 ps at FF, before the tree).

Tree 10
-------

The chains are sized as for tree 9, against the new views' internal latency (177.9 ps at SS, 112.4 ps at FF)::

  band delay: 11 buffers, band registers 72.5 47.0 ps behind the partitions' registers at SS and FF
  verdict delay: 23 buffers, verdict registers at 539.2 ps, 60.1 46.7 ps ahead of the band's mean at SS and FF
  cells: placed 36966, clock tree 365, setup repair 0, hold repair 1139

After the tree, setup is -1.6 ps at SS and hold +6.5 ps at FF (estimates, ``build/top/dev/cts_ct10.log``).

Global route
------------

The first route left no overflow, as in routing 3. The repair and its incremental routes then ran through, and no
incremental route reported congestion (``build/top/dev/global_route_r4.log``)::

  global route overflow areas: 0, and 0 inside a block's outline at its pins
  after global route: setup -138.8 ps at SS, hold -27.8 ps at FF
      final |       0 |     360 |        0 |      0 |     0 |    +0.0% |  -16.501 | ... | g_partition\[1\].u_partition/xbar_class[1]
      final |       3 |    1248 |            0 |    +0.1% |   5.002 |   0.000 | egress_data[1448]
  [INFO RSZ-0032] Inserted 13 hold buffers.

============================= ============= ============= ============ ==========
run                           setup SS      hold FF       hold cells   overflow
============================= ============= ============= ============ ==========
routing 3 (tree 9, 50% fill)  -3.4 ps       +5.1 ps       92           30
routing 4 (tree 10, 35% fill) -10.0 ps      +5.0 ps       1,261        0
============================= ============= ============= ============ ==========

The worst setup path at the stage's end is ``u_top_regs/group_count[1][1]`` (-10.0 ps), then the partitions'
``xbar_class`` inputs (+15.0 ps). The functional hold repair put 1,248 buffers on the egress outputs, which
routing 3 did not need. The top's port budgets count from the mean clock arrival of its own registers, which
``at_mean_arrival`` finds at ``u_reg_port/access_addr[0]`` (429.2 ps at FF on this stage's estimates). The
egress outputs come straight from the partitions, whose registers run 47 ps ahead of the band at FF, so with a
minimum output delay of 0 their data must be held past the band's clock. After repair ``egress_data[1448]``
arrives at 443.6 ps against 438.6 ps required (+5.0 ps), and its setup slack at SS is +527.4 ps, so the buffers
cost area only. Routing 3's tree had the same offset, and why its repair found no such miss was not looked into.

Routing 3's stage ended with a full route of every net after the repair. Its incremental routes had been allowed
to leave congestion, and the full route then left 30 gcells over capacity at the band's north-west corner. The
same script on the partition (partition routing 6) showed that an incremental route allowed to leave congestion
does leave it, where the same route without that permission cleared it. The incremental routes are now run
without it, so an incremental route that cannot clear its overflow stops the stage (GRT-0232), and the final full
route is gone. The guides that detailed routing reads are those of the last incremental route.

Checks on this placement
------------------------

The shift simulation through every chain of the stitched top passes (``make top-scan-sim``, Verilator)::

  scan simulation: compiled in 254 s, simulated in 13 s
  SCAN SHIFT PASS

The project's floorplan check of the placed top fails on one item::

  FAIL: 217 logic cells outside the band, the first _873_ (AND2x4_ASAP7_75t_SL)

The region reaches 17.3 um below the 15.66 um band into the spine, so the verdict registers and reset gates in its
lower part stand outside the band, where the floorplan allows only buffers and inverters. Routing 3's region
reached 7.6 um below and would have failed the same item; no run of the check on it is on record.
