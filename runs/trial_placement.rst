===========================================
Run trial-1: first full-size placement
===========================================

1. What was run
===============

The full RTL of commit f30f349 was synthesized with clock gating to LVT
and RVT cells, floorplanned, given scan flops, placed globally and in
detail, and stitched into 16 scan chains, with ``make place`` on 8
threads. Timing was read at SS after placement with the func constraints,
and a trial global route was run with ``make place-congestion``. The
layout picture is ``trial-placement.png``, coloured by unit.

2. Results
==========

The table below gives the figures of this run.

.. table:: Trial placement

   ============================  ===========================
   Figure                        Value
   ============================  ===========================
   synthesized cells             52,736 (12 macros)
   flops                         8,138, all scan but 4
   clock gates                   18 inferred and 1 in RTL
   placed cells                  54,286
   cell area                     7,723 um2
   macro area                    7,865 um2
   core                          234.90 x 117.45 um
   utilization                   56.5%
   setup WNS, TNS                +0.068 ns, 0
   hold WNS (ideal clocks)       +0.017 ns
   global route overflow         0 (M3 at 41% usage)
   worst slack after global      +0.011 ns
   route
   Vt mix (area)                 LVT 56.5%, RVT 43.5%, no SLVT
   ============================  ===========================

Synthesis gave the cell counts by unit below.

.. table:: Cells by unit after synthesis

   ===================  ======  =====  ===========
   Unit                 Cells   Flops  Clock gates
   ===================  ======  =====  ===========
   u_tx_framer          14,001  1,723  1
   u_rx_check           10,430    714  0
   u_rx_collect          9,473  1,066  8
   u_tx_lanes            7,671    559  0
   u_tx_ingress          5,817  2,709  6
   u_csr                 1,998    300  2
   u_rx_buffer           1,822    546  0
   u_replay_buffer         930    448  1
   u_degrade_ctrl          547     69  0
   top and synchronizers    47      4  1
   ===================  ======  =====  ===========

The worst path runs from ``u_rx_collect.lane_taken[1]`` to the assembly
register (``flit[55]``) through about 18 levels, the lane rank and slot
select of the inverse crossbar.

3. Decisions
============

The crossbar granule stays at 64 bits. The same RTL was synthesized with
the granule at 32, 64 and 128 (the flow's synthesis script on copies of
the RTL with only the package value changed), with the totals below.

.. table:: Cells by granule

   =======  ======  =====
   Granule  Cells   Flops
   =======  ======  =====
   32       52,899  8,166
   64       52,736  8,138
   128      52,736  8,138
   =======  ======  =====

At 128 one select register drives a lane pair, which synthesis maps to the
same netlist as 64. All three lie within 6% of the planned 50,000, and 64
and 128 are nearest, so the plan's 64 stands. Only the lane crossbar's
select copies change with the granule.

Two faults of the first attempts were fixed in the flow before this run.
Yosys made 10 clock gates in ``u_csr`` whose enables ABC proved constant,
and OpenSTA then left 160 counter flops untimed, so synthesis now removes
such gates. About 8,600 buffers added during placement had no supply
connection, so a ``global_connect`` now follows detailed placement and
the run stops on any open supply pin.

4. Not run
==========

No clock tree, routing, hold repair, IR or power analysis was run. The
shift mode was judged only by the early sign-off run, not timed by the
flow. The scan chains mix ``clk`` and ``axi_clk`` flops without lockup
latches, which hold repair after the clock tree must cover.
