Timing agreement 1
==================

Where the flow's own timing disagreed with sign-off's on release 1.0's layouts, why, and the flow changes that
followed (commits 30e600d, 3a2e861, f8c10a9 and c78c43c). The probes are OpenROAD sessions with the flow's own
session files on release 1.0's databases (build of commit 7bb1b9b) and on sign-off's SPEF or the ECO stage's; the
trials ran the changed stages on copies of those databases at 3 or 4 threads, at a lower priority than the release
run beside them. No trial result is in the hand-off, and no stage of ``make`` has yet run with all four changes.

Reference registers
-------------------

The constraints of both levels give the port budgets against the register whose clock arrives nearest the mean
(``at_mean_arrival``), which takes the arrivals of the moment the constraints are read. The flow read them before
any wire was estimated or extracted, so its reference register was not sign-off's, and every port path was off by
the difference:

======================================================================= ========== ============ ========
path (setup at SS)                                                      on no      on the       sign-off
                                                                        wires      extracted
                                                                                   wires
======================================================================= ========== ============ ========
top: ``verdict_fail[29]`` to ``verdict_fail_q[29]``                     -9.7 ps    -23.3 ps     -22.8 ps
top: ``xbar_class[7]`` to partition 3                                   -54.1 ps   -67.7 ps     -67.3 ps
partition: ``verdict_in_seq[218]`` to ``u_tracker/verdict_seq[1][58]``  -8.9 ps    -16.9 ps     -16.9 ps
======================================================================= ========== ============ ========

The top's probe read ``8_eco.odb`` with the ECO stage's SPEF; the reference moved from
``u_release_sum/g_column[0].u_column/data_sum[73]`` to ``.../g_column[7].u_column/hdr_count[28]``, 13 ps later at
SS. The partition's read ``final.odb`` with sign-off's SS SPEF at SS alone; the reference moved from
``u_regs/answer[0]`` to ``u_flit_assembler/egress_data[202]``. A hop (``verdict_out_seq[165]``, -8.8 ps) runs
from port to port and does not move.

Change: the clock-tree stages estimate the tree's wires before they read the constraints, the global-route stage
reads them again once the global routes are estimated, and the ECO stage reads them only after annotating the
extracted wires.

Registers behind a clock gate in shift mode
-------------------------------------------

OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so in shift mode the flow left the
gated registers untimed. Flat timing and the hand-off already read the flops' libraries as copies without the
condition on the gate's falling clock arc; the flow's sessions did not. On the top's ``8_eco.odb`` the flow found
no path from ``scan_in[2]`` into ``u_reg_port/hold_wdata[28]/SI``, which sign-off read at -12.4 ps at SS. With the
copies, and the constraints read on the extracted wires, the flow reads -12.2 ps on the same path.

Change: every session that repairs in shift mode reads the copies (``flow/clock_gate_liberty.tcl``), which stops
with an error on a flops' library without the conditional arc (tried on a made-up library).

Scan-port delays after shift mode
---------------------------------

``read_sdc`` adds to the constraints in place. The top's functional constraints bound the scan ports
(``set_max_delay 909 -ignore_clock_latency``) but give them no delays, so after a shift-mode step the shift mode's
4000 ps delays stayed on them: ``scan_out[1]`` read a required time of -3,091 ps and a slack of -3,813 ps. The ECO
stage's repair round reads shift mode for its report before it repairs, and its setup repair started at -3,974 ps on
``scan_out[1]``, resized 86 cells, most of them the six repeaters of the scan_out chain, and gave up with the
verdict inputs still at -22.6 ps. In a fresh session the same database reads +186.7 ps on ``scan_out[1]``.

An input delay with a reference pin can only be replaced (sign-off's SDC procedures stop on a removal), and a
removed output delay also took ``scan_out`` out of the functional bound (no path found). Change: ``read_func_sdc``
first sets the scan ports' delays to 0 ps on the shift mode's clocks, and then reads the functional constraints.
On the probe every scan-port path then reads as in a fresh functional session (``scan_out[0]`` to ``[2]``: 184.65,
186.75, 782.93 ps; from ``scan_in[0]`` to ``[2]``: 665.17, 768.00, 815.50 ps).

Hold cells of the ECO stage
---------------------------

Release 1.0's top setup miss (-67.3 ps at SS on the crossbar class inputs of partitions 0 to 3) and its flat
setup miss (-103.2 ps, ``xbar_class[7]`` into partition 3's input port) come from HB4xp67 cells on those inputs.
The hold repair's setup guard takes the delay it adds to be the hold miss it repairs, but an HB4xp67 adds 48.9 ps at
FF and 122.7 ps at SS. The cells' names count up in insertion order, which places them in the shift-mode pass:
``hold9527`` on ``xbar_class[7]`` in the first trial below, where only the functional pass was kept from the large
cells.

============================================ ==================== ==================== ====================
ECO stage on release 1.0's routed top        release 1.0          trial 1              trial 2
============================================ ==================== ==================== ====================
constraints read on extracted wires          no                   yes                  yes
delay cells above HB1xp67 in hold repair     both passes          shift pass only      none
functional setup at SS after the stage       -67.7 ps (stage),    -67.7 ps             -22.4 ps
                                             -67.3 ps (sign-off)
functional hold at FF after the stage        +1.9 ps              +1.9 ps              +1.9 ps
shift-mode hold at SS and FF                 passes, with gated   +12.7, +1.9 ps       +12.8, +2.0 ps
                                             registers untimed
router markers after the repair round        0                    0                    17
============================================ ==================== ==================== ====================

The stage's figures after its repair read the functional constraints over the shift mode's, so its path-delay
group there reads about -3,900 ps (section above); its clock groups are those of a fresh session (trial 2's
-22.4 ps against -22.57 ps read fresh). Both trials used the flops' copies of the section above. Trial 1 ran the whole stage at 4 threads (73 minutes,
markers 21, then 82 after routing 709 nets again, then the repair round). Trial 2's first run was ended by the
kernel's out-of-memory killer in its repair round; its repair round was then run again on its own at 4 threads from
the database and SPEF that the first run had kept, which the stage now keeps as ``eco_markers.odb``. Its 17 markers
are left where trial 1 and release 1.0 left none; the cause was not looked into. The worst functional setup of
trial 2 is the top's verdict inputs (``verdict_fail_q[29]``, -22.6 ps), which the setup repair never reached, since
it spent itself on the scan-port path of the section above.

Trials of the partition's clock tree and global route
-----------------------------------------------------

The partition's clock-tree and global-route stages ran with the first two changes on release 1.0's scanned
partition, at 3 threads:

=================================== ======================= =======================
partition                           release 1.0 (8 threads) trial (3 threads)
=================================== ======================= =======================
clock tree: setup endpoints         75                      73
clock tree: hold buffers            1,330                   1,352
global route, first route: setup    -18.5 ps                -43.6 ps
global route, end: setup (TNS)      -14.8 ps (-32.0 ps)     -5.4 ps (-6.5 ps)
global route, end: hold at FF       +6.0 ps                 +8.2 ps
global route, end: worst endpoint   verdict_out_seq[195]    verdict_out_fail[12]
=================================== ======================= =======================

With the reference taken on the global routes the repairs saw the verdict inputs 25 ps worse after the first route,
and the stage ended 9.4 ps better on the same reference. The worst endpoints left are hops. A first detailed route
of it, on 4 threads, was ended by the out-of-memory killer at the 11th stubborn-tiles iteration with 1 marker. A
second one on 8 threads, with the machine otherwise idle, ended with no marker in 3,402 s. Its wires, extracted in
an OpenROAD session, written as SPEF and read back, with the constraints read after them, give at SS (release 1.0's
sign-off figures beside them):

=================================== ======================= =======================
routed partition                    release 1.0, sign-off   trial, flow's session
=================================== ======================= =======================
setup at SS                         -16.9 ps (9 endpoints)  -8.6 ps
setup TNS at SS                     -31.1 ps                -15.2 ps
worst endpoint                      verdict_seq[1][58]      verdict_out_fail[20]
                                    (-16.9), hop -8.8 ps    (hop), verdict_fail[7]
                                                            -3.5 ps
hold at FF                          +5.4 ps                 +4.4 ps
=================================== ======================= =======================

The trial's figures are the flow's own, on the extraction that equals sign-off's SPEF, and not sign-off's run;
slew was not read. The hops still miss, on feedthrough nets as in ``runs/partition_hop_1.rst``.

A trial of the top's clock-tree and global-route stages
-------------------------------------------------------

The top's clock-tree and global-route stages ran with all four changes on release 1.0's scanned top (``4_scan.odb``)
at 4 threads, to see them through the top's flow before a full run. Both ran to their end (277 s and 501 s) with
no overflow. Against the clean run of release 1.0 at commit 2f7f018 (8 threads):

====================================== ======================= =======================
top                                    release 1.0, 2f7f018    trial
====================================== ======================= =======================
clock tree: hold buffers               492                     493
clock tree, end: path-delay group      -3,978.7 ps             +21.3 ps
global route, end: setup at SS         -20.7 ps                -9.8 ps
global route, end: hold at FF          +5.4 ps                 +5.4 ps
global route, end: setup TNS           -22,596.8 ps            -24.6 ps
====================================== ======================= =======================

The clean run's path-delay group and TNS carry the scan ports' shift delays of the section above.

Memory
------

The two runs killed above had ``oom_score_adj`` 1000, and the release run beside them went on. The release run's
top ECO stage held three OpenROAD sessions at once, about 30 GB: the first session waits for the repair round,
which waited for a retry on a pin without an access point (``verdict_seq_q[121]/SI``). Each waiting session keeps
its whole database.
