=====================================================================
Runs fp-1 to pass-20: protocol repairs, scan_en timing and a 2:1 die
=====================================================================

1. What was run
===============

Release 1.2.1 repairs six defects of the link protocol, the replay timer
and the receive lanes in the RTL, times ``scan_en`` in mode shift, and
makes the die, not the core, a 2:1 rectangle. Each change needed a new
layout, so every stage was run again from synthesis.

* fp-1: ``make signoff`` from a clean clone of commit b32607b (2.16 um
  margin, aspect ratio 0.4909), stopped after the floorplan (section 3).
* pass-17 and pass-18: ``make signoff`` from two clean clones of commit
  7dd125b (seven-row margin), each with empty build and home folders, as
  one command on the pinned 7 threads. pass-18 was started 67 minutes
  after pass-17 and ran beside it.
* pass-19: pass-17's build folder, with its clone brought to commit
  5d2b83f, which adds the early-sink stage (section 5), and
  ``make signoff`` run again. The stage hashes reran that stage and
  every later one, the sign-off run and the checks.
* pass-20: the same on pass-18's build folder.

2. RTL, testbench and models
============================

The repairs are in ``llr_degrade_ctrl.sv`` (an init flit with ``seen`` = 0
in INIT withdraws the far end's readiness; lane words masked with the
same cycle's ``pcs_lane_ok``), ``llr_tx_framer.sv`` (the replay timer
holds from a rewind until its replay has issued a flit and expires at or
past REPLAY_TIMER; init flits' ack and credit fields are not used) and
``llr_rx_check.sv`` (an accept allows the next NAK only after the last
NAK has left the framer). The specification states each rule once.

Each repair has a test in the testbench, added as a phase after the
existing sequence of one of the eleven runs, with the far end's model on
the new rules. Each phase fails on release 1.2's RTL (commit dfc1328,
with the new testbench and model copied in) and passes on the repaired
RTL. Coverage is 569 of 569 lines and 221 of 221 branches, and 30 of 30
and 20 of 20 mutants are caught (``make ci`` on a clean clone of 72851aa,
720 s).

.. table:: New test phases and release 1.2's failures

   ==========  ===========================  ==============================================
   Run         Phase                        Release 1.2
   ==========  ===========================  ==============================================
   resets      second far-end restart       at flights 12, 24 and 40: the unit's first
               in INIT, flights 10 to 40    flit of UP 515, 503 and 487 cycles after the
                                            second reset, one flit to the far end lost;
                                            flight 10 passes
   crc         REPLAY_TIMER 1, 30% damaged  6 of 40 flits delivered 3000 cycles after
                                            the channel came clean
   crc         rewinds with acks held       REPLAYS 305 against 1 replay begun on the wire
   crc         NAK after a NAK, 2, 4 and    a second NAK before any accept, in all 7
               8 lanes                      rounds
   axi         REPLAY_TIMER lowered below   no replay within 2000 cycles, three rounds
               the count, axi_rst_n
   counters    window across seq 4095       INIT_DISCARDED 37 against 90
   counters    init flit credit in UP       146 new flits without far-end credit
   deadlane    lane word as pcs_lane_ok     CRC_ERRORS 0 to 1 and a NAK; a flit
               falls or rises               delivered 42 cycles after the lane rose
   ==========  ===========================  ==============================================

The message model runs a second time as ``llr_link_restart``, with a
second reset of one end and a data flit held in the other end's receive
buffer. With the new rule option off it fails with the data-loss case
(credit conservation), and with every option on ``make model`` passes
(specification, section 10).

3. A 2:1 die
============

Release 1.2 made the core 2:1 and added a 2.16 um margin, so its die was
239.43 x 121.87 um (1.965:1). fp-1 sized the core for a 2:1 die with the
same margin:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 241.687 120.843 ) um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 239.490 118.530 ) um

That die is 29,206 um2, over the outline's goal of 29,200 um2, since the
repaired RTL's cells raised the area at 56% by about 19 um2. The margin
went to seven rows (1.89 um), which keeps rows and sites on the die's
grid, and the core's aspect ratio to 0.4920. The PDN offsets grew by the
same 0.27 um, so that the M5 and M7 straps stay on their tracks. pass-17's
floorplan:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 240.881 120.434 ) um
   [INFO IFP-0101] Core BBox: (  1.890  1.890 ) ( 238.950 118.530 ) um

The floorplan check now measures the die's ratio (2.0001), and its bad
case widens the die by 2 um.

4. scan_en timed in mode shift
==============================

Mode shift had held ``scan_en`` at 1 by case analysis, and mode func at
0, so no mode timed the tree from the port to the scan-enable pins, and
the flow's false path of its setup at the functional period had no
sign-off behind it. Mode shift now leaves ``scan_en`` free, which times
that tree, and the functional paths with it, at the 10 ns shift period.
In pass-17 the worst path of mode shift at SS is that tree. The flow had
built it as a chain, since nothing bounded it: the input buffer, a hold
cell and 26 buffers in series, which reach the last scan-enable pin
4.27 ns after the port:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_tx_lanes.pcs_tx_data[21]$_SDFF_PP0_
                                 4.4000    4.7580 ^ input external delay
        39   45.3047    0.1546    0.1525    9.0102 ^ place9497/Y (BUFx5_ASAP7_75t_R)
                       0.1672    0.0246    9.0348 ^ u_tx_lanes.pcs_tx_data[21]$_SDFF_PP0_/SE
                                          1.1938   slack (MET)

Setup in mode shift at SS went from +4.355 ns (release 1.2, the reset
pins' bound) to +1.194 ns. Hold in mode shift now covers the functional
paths too, and its worst at FF equals mode func's (+0.003 ns).

5. Early registers on upper clock nets
======================================

pass-17 gave SIGNOFF PASS, and its Vt, scan, reset and spare checks and
the views check passed, but the clock report failed:

.. code-block:: text

   Corner SS
     clk      registers   8051    282.7    332.1    362.2     79.5
     earliest clk sink: 282.7 ps at u_tx_ingress.entry[2][434]$_DFFE_PP_/CLK
     FAIL clk skew 79.5 ps over 62.5 ps

Only two registers of ``clk`` arrived before 299.7 ps, the latest less
the target. A probe on the databases of the split, balance, repair and
trim stages found the same two at each, so no stage after the split
moved them. The tree builder had hung ``u_tx_ingress.entry[2][434]`` on
a level-two net of its clock gate beside five leaf buffers. The split
stage then gave that net a copy of its driver for the far half of its
loads, and the register, now one of six loads of a BUFx12 fed from the
gate's root net, arrived at 282.7 ps. The balance stage delays a net
only when its whole subtree ends early, and the leaves below that net
switch at 314 to 319 ps, so it left the register alone. ``entry[3][434]``
(297.2 ps) and ``entry[4][434]`` (302.1 ps) hung the same way.

The early-sink stage (``eco_sinks.tcl``, after the hold touch-up) moves
each register that arrives before the balance stage's floor (the latest
sink less 62.5 ps plus the 5 ps guard) and hangs on a net that also
drives buffers, onto the nearest buffer of that net whose output is
later than the floor. On pass-17's database the D and SI pins of the
first two had 74 to 140 ps of hold slack at SS and 31 to 55 ps at FF,
and the next earliest register arrived at 302.8 ps. In pass-19:

.. code-block:: text

   [INFO FLW-1043] ECO sinks: 3 registers to move
   [INFO FLW-1044] ECO sinks: u_tx_ingress.entry\[2\]\[434\]$_DFFE_PP_ at 282.7 ps moved from
     clknet_2_2_0_u_tx_ingress._2169__split to clknet_leaf_30_u_tx_ingress._2169_ (316.7 ps at its output)

The stage routed its six nets with no violation, and the clock report
passed:

.. code-block:: text

   Corner SS
     clk      registers   8051    302.8    332.1    362.2     59.4
   Corner FF
     clk      registers   8051    174.5    193.8    213.5     39.0

6. Results
==========

.. table:: Release 1.2 against pass-17 and pass-19

   ==================================  ==================  ==================  ==================
   Figure                              pass-15             pass-17             pass-19
   ==================================  ==================  ==================  ==================
   Die (um)                            239.43 x 121.87     240.88 x 120.43     240.88 x 120.43
   Die area (um2)                      29,179.6            29,010.3            29,010.3
   Setup, func SS (ns)                 +0.044              +0.055              +0.055
   Setup, shift SS (ns)                +4.355              +1.194              +1.194
   Hold, func FF (ns)                  +0.003              +0.003              +0.002
   Hold, shift FF (ns)                 +0.0002             +0.003              +0.002
   Port registers around the mean      27.8 ps             49.5 ps             37.8 ps
   Clock skew SS, FF (ps)              51.6, 39.4          79.5, 50.3          59.4, 39.0
   Hold cells                          2,508               2,566               2,566
   Input ports over 20 ps              161 of 1,010        --                  232 of 1,006
   Cell area (um2)                     8,255.5             8,247.5             8,247.5
   Utilization with taps               58.99%              58.87%              58.87%
   Power (mW), IR drop                 99.1, 1.92%         99.0, 2.23%         99.0, 2.23%
   Own checks                          passed              clock report        passed
                                                           failed
   ==================================  ==================  ==================  ==================

pass-17 took 12,956 s and pass-19 3,412 s. The trim removed 973 of
3,539 hold cells and sized 1,130 down to HB1xp67, 445 to HB2xp67 and 396
to HB3xp67, and the touch-up added none. The early-sink stage lowered
the worst hold at FF from +2.96 to +2.40 ps, on the scan hop from
``u_tx_ingress.entry[3][410]`` to ``entry[3][414]``, and the spread of
the port registers around the mean fell from 49.5 to 37.8 ps, since the
three moved registers are port registers of ``sw_tx_flit[434]``.

pass-18's final database gave pass-17's checksum
(``cbefab108a225a3d0bb87bb8413db99f9bd475bf5884ba39f2aa9f57c7c0738b``),
and pass-20's gave pass-19's
(``516248f2aa820105c694a3920696618c17eaa7a695cd4f2500ca333c586a81a7``).
pass-20's sign-off gave SIGNOFF PASS with every figure of pass-19's
report but the RTL simulation's time, and its own checks and views
check passed, with the same clock report. pass-20 took 3,383 s.

7. What failed or was not checked
=================================

* fp-1's die was over the outline's goal, and pass-17's skew over the
  target (sections 3 and 5).
* CI on a clean clone of 4005f90 failed in ``flow-selftest``: with the new
  floorplan the first INVx1 of the placed database is a spare, which is
  dont_touch, so the SLVT and supply bad cases stopped on ODB-0368 and
  ODB-0370. They now take the first cell that is not a spare, and CI on
  a clean clone of 72851aa passed in 720 s.
* No clean ``make signoff`` of 5d2b83f from an empty build folder was
  run; pass-19 and pass-20 continued from the touched-up databases of
  two clean builds of 7dd125b, whose stages up to there have the same
  inputs at 5d2b83f.
* The early-sink stage runs after hold repair, so its moves are covered
  by sign-off's hold check only.
* The testbench did not reproduce one case of the replay-timer report
  (a NAK's replay slot lost at REPLAY_TIMER 24 or 40 on two lanes), and
  its second-restart phase fails on release 1.2 at flights 12, 24 and
  40 only.
* The hold class table's input-port count rose from 161 to 232 ports
  over 20 ps; the trim's gap was not examined port by port.
