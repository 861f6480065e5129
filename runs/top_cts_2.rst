Top clock tree 2
================

The top's tree after top clock tree 1: a trunk of four BUFx16f 120 um apart, a binary tree along the partition row
(two buffers at the quarter points, four between neighbouring pairs), and the band's registers on a tree of their
own behind a delay chain at its root. The chain is sized by timing: buffers are added until the band's mean clock
arrival at SS, taken as the SDC takes it, reaches the partitions' mean pin arrival plus the middle of their view's
clock tree path range (177.4 to 247.8 ps, mean 212.6 ps). Partition views from the global-route database.

From ``build/top/logs/cts.log``::

  trunk: 4 buffers from the clock pin to the middle of the band
  band delay: 9 buffers, band registers at 571.4 ps, partition pins at 360.5 ps plus 212.6 ps inside
  cells: placed 37072, clock tree 319, setup repair 1, hold repair 2123

===================================== ============== ============
figure                                clock tree 1   this run
===================================== ============== ============
partition pins, SS late               435 to 501 ps  360.5 ps (mean of midpoints)
hold buffers                          11,547         2,123
worst setup, SS                       -374.0 ps      -118.2 ps
worst hold, FF                        +7.4 ps        +7.1 ps
===================================== ============== ============

Setup misses only on the ``xbar_class`` and ``xbar_valid`` inputs into the partitions, after hold repair put delay
cells on them: the partition's view asks up to 143.7 ps of setup and 105 ps of hold (FF) at these pins, and with
the 5% derates on both clock branches below the trunk the hold at SS is short by about 20 ps, which an HB cell of
about 100 ps at SS repairs at the cost of setup. The tree was not reworked further in this session; the window at
these pins is recorded as a miss of the top (signoff/pending). The top's reports after its shift-mode repair keep
the shift SDC's delays on the scan ports (the ``path delay`` group), because OpenSTA can neither replace nor unset
a delay given with a reference pin; the sign-off runs read each mode in a session of its own.
