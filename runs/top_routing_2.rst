Top routing 2
=============

Global route of the database of top clock tree 3 (``flow/route/global_route.tcl``, 8 threads), with the layer
adjustments of top routing 1. The stage's run went into its rounds of extra iterations, as in routing 1, and had
not ended when this record was written. A second route of the same database with five iterations
(``build/top/dev/grt_probe.tcl``) gave the map read here::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_partition_1_1
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

================================================= ============== ==============
figure                                            routing 1      this probe
================================================= ============== ==============
congested gcells                                  795 (final)    70 (5 iterations)
of them with no capacity (detours over a block)   690            20
at the band's west end (x below 20 um)            92             38
================================================= ============== ==============

The delay cells that filled the corner in routing 1 are fewer (top clock tree 3), and the detours over the
partitions are mostly gone. What is left is the wiring of the corner itself. The gcells over capacity lie at
x 0 to 20 um and y 230 to 252 um, and name the verdict bus (``bus_seq``, ``bus_valid``, ``bus_fail``: 357 of their
920 net entries) and the register port (``access_rdata``, ``hold_wdata``, ``hold_addr``). The verdict registers stand
along the band's first 60 um, so their 384 outputs first run west inside the band and then turn down into the
spine toward partition 0's west pins. In the band they share its 15.7 um of horizontal tracks (about 570 on M4 and
M6) with the 92 west pins and the register port.

For the next run, in order of the wiring each removes from the corner:

* keep the verdict registers and their port buffers over the spine, in the band's first 17 um (a region; they
  need about 180 um2 of its 274 um2), so that each output drops straight into the spine,
* move the register port's logic east of the verdict registers, so that only its pins' wires cross the corner,
* size the verdict tree's delay chain at both corners, which removes most of the 504 delay cells left there.

The top has no detailed route, GDS, hand-off views or full sign-off run.
