===========================================
Runs eco-2, pass-3 and pass-4: sign-off
===========================================

1. What was run
===============

The RTL of commit 82b1502 (the freeze) was taken through the flow of
commits 8d1e18c and 7e71358, with the fixes that pass-2's sign-off
misses called for:

* delay buffers that lift the early gated branches and leaves of the
  clock tree (``clock_balance.tcl``),
* repeaters on the ``scan_mode`` net, which repair skips because the net
  is held constant (``static_nets.tcl``),
* mode shift's hold window on the AXI inputs in the flow's constraints,
* a slew margin of 20% in place of 10%,
* a repair stage on the routed database, between detailed routing and
  the final database (``make eco``).

Placement ran on 8 threads, the stages from the clock tree on 12, and the
sign-off run on 8 cores. Three runs decided something.

* eco-2 tried the new repair stage on pass-2's routed database.
* pass-3 stopped in global routing.
* pass-4 went to GDS and passed the whole sign-off run.

2. eco-2: repair on pass-2's routed database
============================================

The stage extracts the routed database in a session of its own, repairs
slew, load and hold on those parasitics at SS and FF, legalises only the
new and resized cells with every other cell locked, and routes only the
nets whose pins changed. On pass-2 it added 690 cells, routed 1,263 nets
again and ended with no router violation after 40 minutes on 4 threads.
eco-1, which let the legaliser move any cell, had touched 12,074 nets
and stopped in global routing.

3. pass-3: lifting the gated branches to the free tree
======================================================

pass-3 lifted every gated branch to 14 ps above the free tree's mean. On
pass-2's tree this had brought the estimated spread of the ``clk``
registers from 360 to 492 ps down to 440 to 491 ps. In pass-3 the
registers behind the input ports moved later with their branches, so
they needed more hold delay. Hold repair after global routing ran 53
minutes, stalled at -129.6 ps on scan inputs of the transmit ingress
buffer, and legalisation then failed there:

::

   final |  0 |  527 |  0 | +3.5% | -129.602 | -11169.919 | u_tx_ingress.entry[3][70]$_DFFE_PP_/SI
   [INFO DPL-0034] Detailed placement failed on the following 17 instances:
   [ERROR DPL-0036] Detailed placement failed.

pass-4 lifts only the early side, to 12 ps below the ``clk`` mean, and
repairs hold to the flow's margin of 10 ps already after the clock tree.

4. pass-4: sign-off
===================

The clock balance added 6 buffers, 3 in front of clock gates and 3 on
leaf nets, and took the estimated spread from 374 to 492 ps to 403 to
492 ps. Hold repair added 13,502 buffers after the clock tree and 4,087
after global routing (22 minutes, to +10 ps). Detailed routing was clean
after five iterations. The repair stage then found 4 slew misses and 6
hold endpoints under its 5 ps margin, added 10 cells, routed 20 nets
again in 12 minutes, and left no router violation.

The whole sign-off run (``make signoff-run``) gave SIGNOFF PASS with 28
checks passed. The first run on the same database failed only because
the five rows of ``signoff/pending`` no longer matched any miss. The
rows were removed, and the second run passed.

.. table:: pass-2 and pass-4 compared

   ===========================  ==================  ==================
   Figure                       pass-2              pass-4
   ===========================  ==================  ==================
   setup at SS, func            +0.041 ns           +0.025 ns
   setup at SS, shift           +4.352 ns           +4.247 ns
   hold func at SS, TT, FF      +19, +5, -8 ps      +15, +11, +4 ps
   hold shift at SS, TT, FF     -99, -93, -90 ps    +15, +11, +4 ps
   port registers from the      80.0 ps             43.4 ps
   mean (limit 62.5)
   worst slew at SS (limit      444.9 ps            253.4 ps
   320)
   clock pin slew at TT         59.6 ps             42.1 ps
   (limit 60)
   clk skew at SS, own report   141.2 ps            106.9 ps
   (target 125)
   clk skew at FF, own report   85.3 ps             89.5 ps
   clk mean arrival at SS       368.5 ps            406.4 ps
   axi_clk after the clk mean   89.4 ps             26.0 ps
   hold buffers                 about 16,500        about 17,600
   cell area                    9,183 um2           9,269 um2
   utilization                  62.3% (sign-off)    62.6% (sign-off)
   wire length                  474,564 um          480,943 um
   power at TT, workload        101.2 mW            101.3 mW
   IR drop                      1.93%               1.93%
   ===========================  ==================  ==================

The worst paths of each mode, from sign-off's reports:

::

   setup func/SS  u_rx_collect.lane_taken[1]    -> u_rx_collect._16833_ (gate enable)  +0.0245 ns
   setup shift/SS s_axi_araddr[6]               -> u_csr.s_axi_rdata[0]/D              +4.2466 ns
   hold  func/SS  u_tx_framer.wr_data[124]      -> u_tx_ingress.entry[1][94]/SI        +0.0153 ns
   hold  func/FF  pcs_rx_data[64]               -> u_rx_collect.lane_data[64]/D        +0.0040 ns
   hold  shift/FF scan_in[1]                    -> u_rx_collect.lane_data[488]/SI      +0.0041 ns

Own checks on pass-4 (``make own-checks``): the scan-shift simulation
passes through all 16 chains of 509 flops, the four-state reset
simulation passes, no SLVT cell stands in any netlist or database, and
the clock report passes (``clk`` 362.9 to 469.7 ps at SS).

The layout is ``pass-4-layout.png`` and the global-route usage map
``pass-4-congestion.png``. Global routing reported no overflow (M3 at
45.6%, M2 at 35.6%).

Flow times on pass-4: clock tree 5 minutes, global route 28, detailed
route 36, repair stage 18, final database and GDS 5, sign-off run 13.
Placement was taken from pass-3, whose placement inputs were the same.

5. Flow timing with two corners
===============================

With both corners loaded in one session, OpenSTA gives ``axi_clk`` the
latency of one corner up to its clock gate at the other corner too. At
FF the flow then reads hold into ``axi_clk`` registers about 140 ps too
low, and at SS hold from ``axi_clk`` registers into ``clk`` registers
just as low. Repair after the clock tree and after global routing adds
hold buffers on those crossing paths that sign-off, which times one
corner a session, does not need. The repair stage's reports
(``5_4_eco_before.txt`` and ``5_4_eco_after.txt``) carry the same error
and judge nothing.

6. Not run or not checked
=========================

* ``make signoff`` was not run in one go from a clean checkout. pass-4's
  stages ran as ``make route`` and then ``make signoff``.
* About 17,600 hold buffers stand in the block. The registers behind the
  input ports, the scan paths and the crossing paths of section 5 take
  most of them. No run has tried to reduce them.
* The scan chains still mix ``clk`` and ``axi_clk`` flops without lockup
  latches. Mode shift times those hops, and they pass sign-off's hold.
* DRC ran on 63 of the die's 312 windows, as sign-off samples them.
* The memories' timing and power are estimates from typical-only views.
