Top routing 1
=============

First global route of ``egress_repacker`` (``flow/route/global_route.tcl`` with ``flow/top/session.tcl``), on the
database of top clock tree 2. Layer adjustments 0.40 on M2, 0.20 on M3, 0.10 on M4 to M7, 50 extra iterations.

The router did not clear its overflow. After an hour (three rounds of extra iterations, the last ones with the
trunk's and the partition tree's non-default rules disabled) it left 795 congested gcells::

  [INFO GRT-0303] Global routing runtime = 01:00:57
  Total          4603922        526581           11.44%            14 / 15 / 988
  global route left 795 congested areas, see /work/main/build/top/reports/congestion.rpt

======== ========== ============ =================
layer    demand     usage        overflow
======== ========== ============ =================
M2       96,905     13.9%        372
M3       149,608    15.6%        156
M4       147,806    16.6%        255
M5       83,870     10.5%        89
M6       43,469     6.2%         103
M7       4,923      0.9%         13
======== ========== ============ =================

The usage over the whole die is low. Half of the congested gcells (395 of 795) lie at the west end of the band
(x below 40 um, y 220 to 240 um), where the register port, the top's verdict register and the start of the verdict
bus down the spine meet the register port's and the verdict pins. The nets named there are ``bus_seq`` (the
verdict bus), ``u_reg_port`` and the port buffers of the west pins. A column of gcells with no capacity over
partition 0 (x near 55 um) carries one band clock leaf net each.

The top was not detailed-routed, so it has no GDS, and its full ``signoff run`` has not been made. The fixes
that this record points to were not made in this session: spread the west end of the band (the register port
further east, or a taller band at the west end), keep the band's clock leaves off the partitions, and give the
verdict bus's turn from the north-west corner into the spine its own tracks.

One trial of the first fix was made by hand, outside the flow: a 35% density limit over the band's west 80 um
during global placement. Legalization then failed (DPL-0036) on 23 of the top's verdict registers, which the limit
had pushed out of the band's west end, so the trial reached no global route.
