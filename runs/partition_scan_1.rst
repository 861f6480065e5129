Partition scan 1
================

Scan chains stitched on partition placement 2 (``make scan``) and the shift simulation through both chains
(``make scan-sim``), with the partition at TRACKER_DEPTH 8.

================================ ==========================================
scan flops                       4,346 SDFH, all swapped at placement
chains                           2 of 2,173 flops, by location, serpentine
chain wire (placed positions)    about 4,330 um each
stitch stage                     10 to 17 s
setup slack at SS after stitch   +0.4 ps (+6.5 ps before), TNS 0
shift simulation                 both chains PASS, 2,237 bits each, 2.5 to 3.2 min
================================ ==========================================

Lines from the simulation log::

  scan trace: 2 chains of 2173, 2173 flops, 4346 scan flops in all
  scan chain 0: PASS, 2173 flops, output inverted, 2237 bits compared
  scan chain 1: PASS, 2173 flops, output inverted, 2237 bits compared
  SCAN SHIFT PASS

The simulation was seen to fail on a copy of the netlist with one scan input cut (``make scan-sim
SCAN_SIM_CUT=0:1500`` and ``1:1000``): the cut chain read 2,237 of 2,237 bits wrong and make stopped.

The simulated copy uses the kit's RVT models for every flavour and gives flop outputs 10 ps of delay, so that a flop
behind a clock gate does not take its neighbour's new value in the same time step.

Open: in shift mode at FF, with ideal clocks and before any hold repair, ``scan_in[0]`` into the first flop of chain
0 misses hold by 9.9 ps, and 149 D pins miss hold. The clock-tree stage must repair hold with the shift mode loaded.
The top's chains are not stitched yet.
