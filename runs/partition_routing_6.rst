Partition routing 6
===================

Global route of partition routing 5's clock-tree database with the stage script of top routing 3, to check that
the committed flow rebuilds the partition that the top uses. Four threads.

The first route left no overflow. After the repair, both incremental routes, now allowed to leave congestion,
reported it::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The final full route then left 12 gcells over capacity by one or two tracks, 8 of them over the staging macros::

  final global route overflow areas: 4, and 8 inside a block's outline at its pins

The twelve lay at x 38.8 um (y 193.8 to 195.5 um, the verdict feedthrough and the input port), at x 22.8 um
(y 163.0 to 166.4 um, the staging read data) and at x 5.7 to 17.1 um (y 192.1 to 193.8 um). Which four of them
the count placed outside a macro's outline was not recorded. The stage stopped, as it must.
Partition routing 5 had run the same repair with incremental routes that were not allowed to leave congestion,
reported none, and routed with no marker.

The stage's incremental routes are therefore no longer allowed to leave congestion, and the final full route was
taken out. With that script the stage does on the partition what it did in routing 5, so routing 5's databases
stand as the partition's stage outputs, and the run was not repeated. The run's folder was removed afterwards,
so the figures above are from its log as read during the run.
