Top clock tree 4
================

The top placed and clocked again on the partition's views of partition routing 4, with the three fixes that top
routing 2 listed for the band's west end. Placement, scan and the tree ran on 8 threads.

Verdict region
--------------

The verdict registers, their input port buffers, the reset gates of the valid lanes and the inverters on their
outputs stand in an exclusive region above the spine (``flow/top/verdict_region.tcl``). Its width is set so that
its members fill half of it::

  verdict region: 1184 cells (384 registers), 188.8 um2 in 24.12 x 15.66 um

With the region in place before global placement, the placer set the region's target density below zero and
diverged::

  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  Automatically adjusting to uniform density -0.0100.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The region is therefore made after global placement. Its members are drawn into it with their east-west order
kept, and the other cells that the placer had put there (the register port's and the west pins' buffers) stand
just east of it for the legalizer. A first version that let every cell inside the region join it when wired to a
member took in the whole register port through the reset net; a cell now joins only if it drives a member or is
driven by members alone. Legalization then moved no cell further than 12.9 um::

  verdict region: 365 other cells moved east of it
  verdict region: 7 new cells joined, 0 others left to the legalizer
  max displacement           12.9 u

The 32 valid registers, which sit behind their reset gate, are now found too, and all 384 hang on the verdict
tree.

Tree
----

The verdict chain is sized at both corners against the band's mean, and stops once either corner is within half
a buffer of 20 ps ahead of it. From ``build/top/logs/cts.log``::

  band delay: 9 buffers, band registers at 566.9 ps, partition pins at 332.1 ps plus 174.0 ps inside
  verdict delay: 24 buffers, verdict registers at 554.4 ps, 21.3 19.8 ps ahead of the band's mean at SS and FF
  cells: placed 36966, clock tree 350, setup repair 0, hold repair 968

The band chain is now sized first, while the verdict registers are still early on their short tree, and they
pulled the mean that it measures down. Once the verdict chain was grown, the band's mean rose, so the band runs
40 ps later than its goal of 526.1 ps (the partitions' mean register arrival plus 20 ps). Timing closes on
estimates with it, but the band's measure should leave the verdict registers out. This is not yet changed.

============================================ ============== ==============
figure                                       clock tree 3   this run
============================================ ============== ==============
verdict registers on the verdict tree        352            384
hold buffers                                 1,191          968
hold cell area in the band's west 20 um      68.8 um2       42.0 um2
worst setup, SS                              -59.0 ps       +22.7 ps
worst hold, FF                               +8.4 ps        +7.9 ps
============================================ ============== ==============

Figures on placement estimates, after the tree and its repair. The setup miss at the ``xbar_class`` inputs is gone
with the later band. The worst setup endpoints are now the partitions' ``xbar_known`` and ``xbar_fail`` pins
(+22.7 ps). The ``path delay`` group (-3,911.7 ps) is the shift SDC's reference-pin artefact of earlier runs.
