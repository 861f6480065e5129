Parasitics 1
============

Top routing 4 found OpenROAD's extraction three to four times faster than sign-off's on the trunk's long clock
wires, and the partition's views, written from that extraction, put the partition's clock tree about 94 ps early.
This record compares the two on the final database of partition routing 7.

Cause
-----

The SPEF that ``extract_parasitics`` writes and the SPEF of sign-off's parasitics check (``signoff run
signoff/egress_partition.toml --only parasitics``) hold the same totals on every net compared
(``scripts/compare_spef.py``)::

  net, R ohm (sign-off), C fF (sign-off), R ohm (extraction), C fF (extraction)
  clknet_0_clk_core_regs, 1539.7, 8.13, 1539.7, 8.13
  clknet_leaf_16_clk_core_regs, 2584.5, 5.55, 2584.5, 5.55
  clknet_pin, 2012.6, 11.52, 2012.6, 11.52
  net4264, 3115.2, 7.76, 3115.2, 7.76
  verdict_in_seq[214], 141.1, 0.33, 141.1, 0.33

The difference is in how the session uses them. Timed in the session that ran the extraction, the clock root wire
``clknet_pin`` carries 2.3 fF in all (pins included), against 13.8 fF once a SPEF is read, so every clock stage
and every long data wire comes out fast (``report_net``, ``report_checks -format full_clock_expanded``, SS):

=============================================== ===================== ===================== =====================
figure                                          extraction in session extraction, SPEF read sign-off's SPEF read
=============================================== ===================== ===================== =====================
``clknet_pin`` total capacitance                2.3 to 3.0 fF         13.8 to 14.5 fF       13.8 to 14.5 fF
clock at ``u_tracker/verdict_seq[0][75]``       202.3 ps              280.1 ps              280.1 ps
one tree stage (``clkbuf_0_clk_core``)          16.2 ps               26.8 ps               26.8 ps
view's clock tree path, minimum to maximum      136.3 to 210.4 ps     not written           199.6 to 318.8 ps
=============================================== ===================== ===================== =====================

Writing the extraction's SPEF and reading it back in the same session gives exactly sign-off's arrival (280.1 ps).
The placement and global-route estimates agree within about 10 ps: views written from the global route gave a clock
tree path of 208.7 to 329.2 ps at SS, and 138.4 to 216.1 ps at FF against sign-off's 133.5 to 212.6 ps.

Fix
---

* The partition's final views are timed on sign-off's own SPEF of each corner (``make abstract``), and the SPEF
  handed off is that file.
* The ECO stage and the top's views write the extraction's SPEF and read it back before any timing.
* The top's tree is sized on placement estimates, which agree with sign-off within the figures above on the
  partition. The top's trunk is not compared here; its figures come with top routing 5.

Not done: the comparison covers five nets and one register's clock path of the partition at SS, not the top's
trunk or a data path at FF.
