===========================================
Runs scan-1 and pass-5: a clean make signoff
===========================================

1. What was run
===============

* pass-5: ``make signoff`` from a clean clone of commit bcec1b7, with an
  empty home folder and an empty build folder, as one command. Placement
  ran on 8 threads, the stages from the clock tree on 12, and the
  sign-off run on 8 cores.
* A first clean run of commit 0925f32 stopped in the routed-database
  repair (section 3).
* scan-1: a trial of scan chains stitched clock gate by clock gate, from
  synthesis to global routing on 4 and 6 threads, stopped there
  (section 4). Its stitching is not in the flow.

Commit 0925f32 also changed the hand-off views (section 5).

2. pass-5: sign-off
===================

``make signoff`` passed its four steps (flow, sign-off run, Vt check,
own checks) in 5,824 s. The sign-off run gave SIGNOFF PASS with 27
checks passed; the command listed lock, frozen, antenna, rebuilt, levels,
faults and record as not applicable. Stage times from the logs: global
placement 2:42, clock tree 4:52, global route 25:20, detailed route
27:36, final report 2:07 (minutes:seconds).

The tree and repair gave the same counts as pass-4: 13,502 hold buffers
after the tree and 4,087 after global routing (17,599 ``hold`` cells in
the final database). The repair stage added 15 cells and routed 30 nets
again.

.. table:: pass-5, from sign-off's report and the own checks

   ====================================  ========================
   Figure                                pass-5
   ====================================  ========================
   setup, func, SS / TT / FF             +0.026 / +0.295 / +0.361 ns
   setup, shift, SS                      +4.249 ns
   hold, func, SS / TT / FF              +0.015 / +0.011 / +0.005 ns
   hold, shift, FF                       +0.005 ns
   port registers around the mean        42.9 ps (limit 62.5)
   clock pin slew at TT                  41.0 ps
   own clock report, clk skew            106.7 ps SS, 89.9 ps FF
   axi_clk mean against clk mean, SS     432.5 against 406.0 ps
   power / IR drop                       101.3 mW / 1.93% (13.5 mV)
   wire length                           480,929 um
   cell area / placed cells              9,269 um2 / 73,473
   utilization (own)                     62.05%, 62.65% with taps
   router / judged DRC markers           0 / 0
   scan shift                            16 chains, 8,144 flops, pass
   ====================================  ========================

3. First clean run: DRT-1231 in the repair stage
================================================

The run of commit 0925f32 reached the repair stage after 27 minutes of
detailed routing. The stage added 18 cells and destroyed the wires of 36
nets; its detailed route then stopped two minutes in:

::

   [ERROR DRT-1231] Pin u_rx_check.wr_flit\[489\]$_DFF_P_/SE does not have access point

The pin's net was not among those touched. Commit bcec1b7 keeps such a
pin in a list and runs the stage's repair session again, destroying that
net's wires as well. On that run's database the second try routed clean
(0 violations, 0 antenna violations). That first run also built another
tree from the same placement and tree inputs: 13,934 hold buffers after
the tree and 1,467 after global routing. The cause was not found.

4. scan-1: chains stitched by clock gate
========================================

In pass-4's database, 7,965 hold buffers lie on the paths into scan
inputs; 7,167 of them lie on the 3,437 of 8,126 flop-to-flop hops that
run from one clock gate's branch to another's, since chains are stitched
by location alone (18 clock groups: the free tree, the AXI gate and 16
register gates). scan-1 ordered the flops group by group, in strips
across each group's bounding box, and cut the order into 16 chains of
509: 17 hops between groups.

* After the tree, 9,649 hold buffers (13,934 in the first clean run, on 8
  and 12 threads).
* The first global route grew from 572,631 um (first clean run) to 603,070 um, with no
  overflow (``scan-1-congestion.png``).
* Repair at global routing ran 1,368 s and added about 4,500 cells
  (65,620 to 70,135). It left setup at -224 ps on ``scan_out[15]``,
  whose chain ended in the AXI group by the west edge, 230 um from its
  port, and hold at -78 ps on transmit-framer registers.
* Timed alone on the global routes, the worst hold was -83 ps at SS and
  -15 ps at FF: the transmit framer's gated branch arrives late against
  the replay buffer's at SS only.

Chain ends must lie by their ports, and the tree's skew between gated
branches at SS needs reading before such a stitch can serve.

5. Hand-off timing models
=========================

``views.tcl`` wrote each corner's model in a session of its own, but set
the inputs' drive to 0 after the SDC's ``set_driving_cell``, which OpenSTA
does not take back. pass-4's TT model so counted the clock port's BUFx4
into its clock arcs (187.0 against 167.5 ps on one arc). The model is now
written from a copy of the SDC without that line; the TT model so
written equals one written from an SDC with the line removed by hand.
