Partition hop 1
===============

What one verdict feedthrough hop of partition routing 9 is made of, against one repeater over the hop's width of
M6 at the same corner. The figures come from ``make hop-report`` on partition routing 9's final database and the
SS SPEF of its sign-off run, and from that run's setup report. No layout was changed for this record.

The worst hop
-------------

Sign-off's worst feedthrough output at SS in ``func`` (partition routing 9, -8.8 ps against the 70 ps hop)::

  Fanout  Cap     Slew    Delay   Time
       1   1.9421 0.0175  0.0045  0.9829 ^ verdict_in_seq[165] (in)
       2  29.2594 0.0554  0.0210  1.0039 ^ _201_/Y (BUFx6f_ASAP7_75t_SL)
                  0.1625  0.0534  1.0572 ^ verdict_out_seq[165] (out)

The hop is 78.8 ps: 4.5 ps of wire to the buffer, 21.0 ps in the buffer and 53.4 ps in the wire from the buffer to
the east pin. The buffer stands at the west edge (x = 1.8 um), beside its input pin, and its output net also feeds
the delay cell ahead of the verdict register (``verdict_hold_104`` at x = 5.0 um). The west and east pins are at
the same height, yet the router drew 115.5 um of wire::

  net                    length  M2    M3    M4    M5    M6    C (fF)  R (ohm)
  verdict_out_seq[165]   115.5   9.5   30.7  17.2  22.3  35.7  23.95   3481
  verdict_out_fail[20]    97.6   1.5   16.2  32.0  25.4  22.5  20.01   2837
  verdict_out_seq[130]    93.1   3.7   17.4  45.1  10.3  16.6  21.47   2958
  verdict_out_seq[218]    92.7   4.1   34.0  50.6   3.0   1.0  19.89   3462
  verdict_out_fail[0]     56.4   1.2   1.3   31.5   1.6   20.8  12.42   1278

The horizontal wire (M2, M4 and M6) of ``verdict_out_seq[165]`` adds up to 62.4 um, about the straight distance.
The other 53.0 um are vertical (M3 and M5), a detour of about 26 um south and back, and 40 um of the net lie on M2
and M3, which have about twice the resistance of M4 per um and four times that of M6. ``verdict_out_seq[218]`` is
the output of the setup miss's feedthrough net (-16.9 ps to ``u_tracker/verdict_seq[1][58]``).

Over all 384 outputs the length is 62.6 um on average and 58 nets are longer than 70 um. The long ones are spread
over the whole height of the pin column (204 to 226 um), more often on M4 pins (42 of 222) than on M6 pins (16 of
162).

Per-layer resistance and capacitance
------------------------------------

Fitted by least squares on the 768 feedthrough nets (inputs and outputs), each net's total from sign-off's SPEF
against its routed length on each layer:

===== ======== =========
layer fF/um    ohm/um
===== ======== =========
M2    0.202    52.5
M3    0.163    57.6
M4    0.236    26.6
M5    0.149    30.8
M6    0.264    14.5
===== ======== =========

The fit leaves 0.5 fF and 122 ohm of error per net (root mean square), which is small beside the long nets' totals.

One repeater over 57.5 um of M6
-------------------------------

The reference is one BUFx6f_ASAP7_75t_SL driving 57.5 um of M6 (the partition's width and the channel) as 20
equal segments, 836 ohm and 15.2 fF, into the SDC's 5 fF output load, with the SDC's input driver and 5% late
derate, at SS::

  Cap   Slew  Delay   Time
   1.2  15.4    2.6    2.6 ^ verdict_in (in)
  20.2  42.5   26.3   28.9 ^ repeater/Y (BUFx6f_ASAP7_75t_SL)
        51.0   10.3   39.2 ^ verdict_out (out)

===================================== ============= ============ ===========
hop                                   buffer (ps)   wire (ps)    total (ps)
===================================== ============= ============ ===========
``verdict_out_seq[165]``, routed      21.0          53.4         78.8
one repeater over 57.5 um of M6       26.3          10.3         39.2
===================================== ============= ============ ===========

A straight hop on M6 takes about half the 70 ps budget, so the misses come from the route, not from the number of
buffers or their size. The delay cell's tap near the west pin adds little (its input is under 1 fF).

Congestion in the north zone
----------------------------

The global route already holds the detour: ``verdict_out_seq[165]``'s guides in partition routing 9's global-route
database step down on M3 from 217 um to 203 um near the west pin, run east on M6 and M4 between 192 and 198 um,
below the zone, and climb back on M3 beside the east pin. ``make hop-report`` counts the horizontal guides that
cross the partition's middle (x = 28 um) in each gcell row (0.57 um) of the pin column, apart for the feedthrough
nets and the others. A row has 15.8 tracks on M2, 11.9 on M4 and 8.9 on M6, before the router's adjustments (0.40
on M2, 0.10 above M3) and the grid's M6 straps::

  row (um)   M2 other/feed  M4 other/feed  M6 other/feed
  206.34     16 / 0          5 / 3          0 / 2     M6 straps
  209.19      5 / 0          7 / 2          0 / 8
  214.32      8 / 0          6 / 3          0 / 9
  218.31      9 / 3          7 / 7          1 / 8
  224.58      8 / 3          0 / 12         0 / 9

M6 is full across most of the column (8 to 9 feedthrough guides a row), and M4 is at or near its adjusted capacity
of about 10.7 in many rows. The grid's M6 straps (a VSS and a VDD strap 288 nm wide every 5.4 um) take about half of
M6 in the gcell rows they cross (206.34, 211.47, 217.17 and 222.30 um), where the feedthrough guides on M6 drop to
one or two and those on M4 rise.

The other guides across the middle of the column are nearly all the tracker's. By the module of each net's driver,
the horizontal guides across x = 28 um between 204 and 226 um are 471 of the tracker, 423 of the feedthrough nets,
125 of cells at the partition's own level (the verdict delay cells among them) and 5 of the input port. The tracker's
verdict registers and the match logic of its entries sit in and below the zone, and their wiring crosses the
partition east to west.

Trial: pins spread over the whole zone
--------------------------------------

To test whether the pin column's density alone sends the nets round, partition routing 9's flow was run to its
global route from a second checkout with the verdict pins placed in the grid stage instead of the floorplan, on
every second free track of M4 and M6 (clear of the straps and of the via pads at every rail) and spread evenly over
the whole north zone: 384 pins on 445 free tracks from 225.74 to 194.32 um (206 on M4, 178 on M6), on 4 threads.
No layout was kept.

========================================= ======================= =======================
figure on global routes                   partition routing 9     pins spread
========================================= ======================= =======================
overflow                                  0                       0
setup at SS                               -14.8 ps                -2.2 ps
hold at FF                                +4.6 ps                 -12.2 ps (136 hold cells
                                                                  could not repair it)
feedthrough outputs: mean guide length    62.8 um                 63.7 um
feedthrough outputs over 70 um            58                      80
guides across x = 28 um, 194 to 226 um    tracker 931, feed 449   tracker 1,068, feed 361
========================================= ======================= =======================

The detours did not shrink: the tracker's wiring spread over the taller column with the pins. Setup on global
routes improved, and that was not traced further. Hold at the tracker's second verdict stage
(``u_tracker/verdict_seq[1][*]``) got worse with the new placement and tree. The trial was not taken further.

Trials: the feedthrough nets through the global-route stage
-----------------------------------------------------------

Three more runs of the global-route stage from partition routing 9's clock-tree database, with a probe that sums
each feedthrough output's guides after the first route and after each incremental route of the repairs (not kept
in the flow):

========================================= ============ =================== =====================
outputs over 70 um of guides              first route  after slew repair   after timing repairs
========================================= ============ =================== =====================
stage as committed (3 threads)            21           30                  60
outputs loaded with 200 fF for the first  24           37                  62
route, to put them among the critical nets
feedthrough nets and buffers dont_touch   21           30                  stopped (ODB-0372)
during the repairs
========================================= ============ =================== =====================

The committed stage gives the same figures as partition routing 9 (setup -14.8 ps, total -32.0 ps), so the global
route is the same at 3 and 8 threads. Most detours come with the repairs' incremental routes, which reroute a
feedthrough net that a repair touched among the routes already laid, and only a third with the first route. Making
the nets critical for the first route changed nothing. With the nets held the setup repair stopped at once::

  [ERROR ODB-0372] Attempt to disconnect iterm u_tracker/_08164_/B of dont_touch net verdict_out_valid[26]

since tracker logic reads the feedthrough nets directly (the valid bits), and the repair rewires such loads.

Cause and next step
-------------------

The feedthrough nets lose their straight tracks to the tracker's own wiring across the north zone, where the
feedthrough wires, the grid's M6 straps and the tracker's verdict registers and match logic fill the horizontal
tracks. A feedthrough net that is routed or rerouted once its row is full is sent below the zone and back, and
most are rerouted by the repairs on the global routes. Spreading the
pins does not help, since the tracker spreads with them. What remains to try keeps the feedthrough nets ahead of the
tracker's and out of the repairs' reroutes: the tracker's loads moved off the feedthrough nets behind their own
delay cells (as the verdict registers already are), so that the nets can be held through the repairs, straight M4
and M6 wires fixed for the 384 feedthrough nets before the global route, or the tracker's match logic placed so
that its wiring runs north to south. None of these was built,
and the hop misses stand as in partition routing 9.
