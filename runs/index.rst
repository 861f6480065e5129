Runs
====

Each row is one run of a level through the stage named. Slack is at SS with placement estimates and ideal clocks,
hold at FF. Area is the standard-cell area over the placeable area. Cells exclude taps, endcaps, fill and decap.

========================= ========= ========= ========= ========== ======== ===== ======= ============= ========
run                       level     stage     WNS (ps)  TNS (ps)   hold     ovfl  DRC     utilization   cells
========================= ========= ========= ========= ========== ======== ===== ======= ============= ========
partition_placement_1     partition placed    -101.7    -2,102.9   n/a      n/a   n/a     54.7%         38,482
partition_placement_2     partition placed    +6.4      0.0        n/a      n/a   n/a     54.1%         29,150
partition_cts_1           partition clock     +4.6      0.0        -38.8    n/a   n/a     n/a           30,930
top_placement_1           top       placed    -75.7     -196.5     +0.27    0     n/a     51.4% (band)  34,735
top_placement_2           top       placed    +68.0     0.0        -0.05    n/a   n/a     50.9% (band)  34,331
========================= ========= ========= ========= ========== ======== ===== ======= ============= ========

n/a: the stage was not reached or the figure was not taken in that run. The overflow of top placement 1 comes from
a global route run outside the flow's stages. No run has reached detailed routing or DRC yet. The clock tree row counts the placed cells plus 719 tree and
1,061 repair cells, its clocks are propagated, and its hold is the worst over SS and FF; hold is not closed.

Records
-------

* partition_placement_1.rst: the first placement of the partition and its long marker path
* partition_placement_2.rst: the tracker fix, timing repair and the choice of TRACKER_DEPTH
* partition_scan_1.rst: the partition's scan chains and their shift simulation
* partition_cts_1.rst: the first partition clock tree, which misses its insertion and skew shares
* top_placement_1.rst: the first top placement and the shared reset flop
* top_placement_2.rst: the top on the partition of placement 2, with its picture
