===========================================
Braeburn-LLR integration notes
===========================================

1. Block
========

Braeburn-LLR is one flat hard block, ``braeburn_llr``, on ASAP7 with RVT
and LVT cells and twelve memory macros. Its outline is 239.16 x 119.59 um
with the long edge to the south (run pass-21). It abuts the port's PCS on
its south edge and the switch buffers on its north edge. The AXI4-Lite
pins are on the west edge, and the clock, reset and scan pins on the
east edge. Every figure below comes from the signed-off run pass-21 of
commit aee847a or from the check of its hand-off views in that run.
A second clean build of the same commit, pass-22, gave the same final
database checksum.

2. Pins and layers
==================

Every signal pin is a 0.024 x 0.384 um rectangle on the die edge, on M5
along the north and south edges and on M4 along the east and west edges.
A pin is reached from outside the block on its own layer. The pins of
each edge are listed below (pass-21's views check, from the LEF).

.. table:: Signal pins by edge

   ======  =====  =====  ==============================================
   Edge    Layer  Pins   Ports
   ======  =====  =====  ==============================================
   south   M5     1064   ``pcs_tx_*``, ``pcs_rx_*``, ``pcs_lane_ok``
   north   M5     1028   ``sw_tx_*``, ``sw_rx_*``
   west    M4     109    ``s_axi_*``, ``axi_clk_en``, ``axi_rst_n``,
                         ``axi_irq``
   east    M4     36     ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,
                         ``scan_in``, ``scan_out``
   ======  =====  =====  ==============================================

The block routes on M1 to M7, which the abstract obstructs over the whole
outline except for a notch of the layer's spacing around each pin. M8
and M9 carry only the block's supply straps, which are its VDD and VSS
pins (section 7). Chip-level routing may cross the block on M8 and M9
between the straps.

3. Clocks
=========

``clk`` runs at 800 MHz (1.25 ns). The AXI side runs on ``axi_clk``,
which the block's own clock gate derives from ``clk`` with the enable
``axi_clk_en``. The port's clock controller must drive ``axi_clk_en``
high in every second ``clk`` cycle, as a ``clk`` input within the budget
of section 6, and must gate the AXI master's clock with the same phase,
so that both ends of the AXI link see the same ``axi_clk`` edge. Both
clocks, and therefore ``axi_clk_en``, must run while either reset is
asserted.

The block's clock tree adds the insertion delays below between the
``clk`` pin and its registers. They are the mean arrivals against which
the port budgets count (pass-21, sign-off, mode func). The port registers
lie within 27.8 ps of the ``clk`` mean at SS, against the
specification's 62.5 ps (5% of the period).

.. table:: Mean clock arrival at the registers, from the clk pin

   =========  ========  ========  ========
   Clock      SS        TT        FF
   =========  ========  ========  ========
   clk        348.9 ps  255.7 ps  203.6 ps
   axi_clk    335.7 ps  247.8 ps  198.4 ps
   =========  ========  ========  ========

4. Resets
=========

Each domain has an active-low asynchronous reset, which the block
synchronizes with two flip-flops in that domain. The resets may be
asserted and released at any time and in either order. The switch
shares ``rst_n`` with the block. In mode shift ``scan_mode`` holds both
synchronized resets inactive.

.. table:: Reset inputs

   =============  ==================  =====================================
   Reset          Minimum length      Effect
   =============  ==================  =====================================
   ``rst_n``      8 ``clk`` cycles    every ``clk`` register: link in
                                      INIT, buffers empty, counters
                                      cleared, no lane active
   ``axi_rst_n``  8 ``clk`` cycles    AXI slave idle, configuration and
                  (4 ``axi_clk``      interrupt state at their defaults,
                  edges)              ``axi_irq`` low
   =============  ==================  =====================================

For 512 cycles after ``rst_n`` the block ignores received control flits
(the specification, section 3.2). The link's round trip, 19 + 2F cycles
where F is the one-way flight outside the two units, plus the 64-cycle
quiet bound of INIT must therefore stay below 512 cycles, which allows
2F of at most 428 cycles (535 ns). The testbench runs flights of up to
40 cycles each way. The
128 far-end credits carry full rate up to 2F = 106 cycles (132 ns).

5. PCS and switch
=================

The receiver derives width, lane order and flit alignment from the
per-lane valid and start bits alone, so the PCS must meet the rules
below (the specification, sections 5.2 and 5.3).

* Each active transmit lane has ``pcs_tx_valid`` high in every word
  cycle and ``pcs_tx_start`` high in the first word of a flit. Inactive
  lanes have valid, start and data at 0.
* The PCS carries each lane word's valid and start bits to the far end
  in its block header and delivers them on ``pcs_rx_valid`` and
  ``pcs_rx_start`` with the word.
* Words of one lane keep their order, and the words of one flit reach
  the receive pins in the same cycle on every lane that carries them.
* ``pcs_lane_ok`` is low for a lane whose receive path cannot be
  trusted. The block takes no word from the lane in a cycle in which its
  ``pcs_lane_ok`` is low, and reports the lane to the far end.

Both switch links are credit based. The switch sends on ``sw_tx_*`` only
with a credit in hand, and the six ingress entries carry full rate when
``sw_tx_valid`` follows a ``sw_tx_credit`` pulse by at most 4 cycles at
the pins. On ``sw_rx_*`` the switch returns one ``sw_rx_credit`` pulse
for each entry that it frees, with at most 255 outstanding. It must not
return credits before the cycle of the block's first ``sw_tx_credit``
pulse after ``rst_n``, because earlier pulses are lost (the interface
description, section 1.2).

6. Port timing
==============

Every port budget counts from the mean clock arrival at the block's
registers (section 3), not from the ``clk`` pin. Hold was closed
against a minimum input delay of 0 from that mean arrival: an input may
change no earlier than the mean arrival, and an output changes no
earlier than it. A neighbour that launches or captures on a clock
skewed from the block's mean must absorb that skew itself. The budgets
below are those of the signed-off constraints, with a BUFx4_ASAP7_75t_R
driving every input and 5 fF on every output. A port that a mode does not
list is not timed in that mode.

.. table:: Port budgets

   =====  ========  =========  =====  ==============================================
   Mode   Clock     Max delay  Min    Ports
   =====  ========  =========  =====  ==============================================
   func   clk       550 ps     0      ``pcs_rx_*`` and ``pcs_lane_ok`` in,
                                      ``pcs_tx_*`` out
   func   clk       600 ps     0      ``sw_tx_valid``, ``sw_tx_flit`` and
                                      ``sw_rx_credit`` in, ``sw_tx_credit``,
                                      ``sw_rx_valid`` and ``sw_rx_flit`` out
   func   axi_clk   1100 ps    0      ``s_axi_*`` in and out, ``axi_irq`` out
   func   clk       550 ps     0      ``axi_clk_en``
   func   none      550 ps     none   ``rst_n``
   func   none      1100 ps    none   ``axi_rst_n``
   shift  clk       4400 ps    0      ``scan_en`` to every scan-enable pin,
                                      ``scan_in``, ``scan_out`` and every
                                      other port except ``clk``, ``scan_mode``
                                      and the resets
   shift  none      4400 ps    none   ``rst_n`` and ``axi_rst_n``
   =====  ========  =========  =====  ==============================================

The resets are bounded from the pin to the first synchronizer stage only.
``axi_clk`` has a period of 2.5 ns, and mode shift runs ``clk`` at a 10 ns
period, so its 4400 ps are 44% of the shift period. Mode func holds
``scan_en`` and ``scan_mode`` at 0 by case analysis and treats
``scan_in`` and ``scan_out`` as false paths. ``scan_mode`` is a static
pin, held at 1 for the whole test in mode shift, so no budget applies to
it.

7. Power
========

The block's supply pins are its VDD and VSS straps, 1.6 um wide at a
21.6 um pitch, vertical on M9 and horizontal on M8, and the power comes
from above. Alone, with ideal supplies at its M9 pins, the block drops
1.94% (13.6 mV) on VSS and 1.50% (10.5 mV) on VDD, against the
specification's 3% per rail (pass-21, sign-off, static). A chip-level
grid adds its own drop from the bumps to those pins, so the sum must fit
the chip's budget.

The block draws 98.5 mW at the activity of the workload test, in mode
func at TT (pass-21, sign-off). The memories take 73.0 mW of it, the clock
network 5.0 mW, registers 9.4 mW and logic 11.3 mW. The memories have
typical-only timing and power views, and the activity leaves out
glitches, so the power and the IR drop are estimates.

8. Spare cells
==============

The block carries 27 groups of spare cells for changes to metal and via
layers only, 378 cells and 48.0 um2 in all, RVT throughout. Each group
holds NAND2x1, NOR2x1, AND2x2, OR2x2, two INVx1, BUFx2, AO22x1 (a 2:1
mux with the second inverter on its select), AOI22x1, XOR2x1, two
SDFHx1 scan flops, TIEHIx1 and TIELOx1, named ``spare_gNN_<function>``
(``spare_g20_nand2``). Every input is tied to its own group's tie net
(``spare_gNN_hi`` or ``spare_gNN_lo``), including the flops' clock, scan
input, scan enable and data pins, and every output is open. The gates,
tie cells and tie nets are dont_touch, and the cells are fixed in place.
A change that takes a spare flop must join it to its clock leaf and to
the scan chain of its clock group, with ``SE`` on ``scan_en``.

Every point of the standard-cell rows lies within 30 um of a group
centre, the worst at 27.9 um (pass-21's spare check). The table below
gives each group's centre in um from the die's lower left corner, from
pass-21's spare map of the final database, which holds the same spares
as the placed database, master for master.

.. table:: Spare groups

   =========  ========  ========  ========================
   Group        x (um)    y (um)  Place
   =========  ========  ========  ========================
   spare_g00     21.71     21.20  grid
   spare_g01     60.62     21.20  grid
   spare_g02     99.87     21.20  grid
   spare_g03    139.24     21.06  grid
   spare_g04    178.39     21.33  grid
   spare_g05    217.75     21.20  grid
   spare_g06     11.93     59.67  grid
   spare_g07     71.90     59.67  grid
   spare_g08    104.03     59.53  grid
   spare_g09    139.32     59.40  grid
   spare_g10    170.75     59.53  grid
   spare_g11    217.65     59.53  grid
   spare_g12     12.04     98.28  grid
   spare_g13     71.60     98.42  grid
   spare_g14    104.14     97.74  grid
   spare_g15    139.24     98.14  grid
   spare_g16    170.86     98.14  grid
   spare_g17    218.21     98.28  grid
   spare_g18      5.37     31.86  register block
   spare_g19     21.57     30.91  register block
   spare_g20    136.70     46.30  degrade controller
   spare_g21    147.64     43.74  degrade controller
   spare_g22     42.39     78.84  row points out of reach
   spare_g23     42.71    116.50  row points out of reach
   spare_g24    194.26     78.70  row points out of reach
   spare_g25    194.16    116.50  row points out of reach
   spare_g26     44.09     49.55  row points out of reach
   =========  ========  ========  ========================

9. Views
========

``make views`` writes the hand-off views to ``build/flow/views``, and
``make signoff-vt`` adds the threshold mix. Each file says what wrote it,
and ``braeburn_llr_views.md5`` lists their checksums. ``make signoff``
ends with ``make views-check``, which in pass-21 read the LEF, the
timing models, the netlist and the SDC back once, on sign-off's
parasitics; the table says how each file was checked.

.. table:: Hand-off views

   ============================== ======================================== ========================================
   File                           Contents                                 Check (pass-21)
   ============================== ======================================== ========================================
   ``braeburn_llr.gds``           the layout as signed off, memories as    the same bytes as pass-21's sign-off
                                  empty cells as the kit ships them        input (md5 of both, not by the check)
   ``braeburn_llr.lef``           abstract: pins, M1 to M7 obstructions,   read beside a top that holds the block:
                                  VDD and VSS on M8 and M9                 2237 pins, each on its edge and
                                                                           uncovered, every netlist port present
   ``braeburn_llr_<corner>.lib``  timing models at SS, TT and FF, arcs     three arcs within 2.1 ps of the flat
                                  from the ``clk`` pin                     block at SS and FF
   ``braeburn_llr.v``             netlist without fill, decap and taps     56,531 instances of 127 masters, as
                                                                           in the database
   ``braeburn_llr_<corner>.spef`` parasitics of the final database at SS,  not read back; the views check times
                                  TT and FF                                on sign-off's own extraction
   ``braeburn_llr_<mode>.sdc``    constraints of modes func and shift,     no warning, worst slacks within 2.2 ps
                                  read without sign-off's procedures       of the committed SDC at every corner
   ``braeburn_llr_vt_mix.txt``    cells and area by threshold, synthesis   no SLVT cell in any of 29 files
                                  to the final database
   ``6_final.sha256``             checksum of the final database's         equal in pass-21 and pass-22, two
                                  canonical dump (``6_final_dump.txt.gz``) clean builds of commit aee847a
   ============================== ======================================== ========================================

The timing models hold the block as timed from its ``clk`` pin with an
ideal edge there, without derates, clock uncertainty or input drivers,
so the chip's own clock driver and margins apply on top. At SS the
sign-off settings (5% derates and a BUFx4 on ``clk``) make the
clock-to-output arcs 66 to 73 ps longer than the model's (pass-21). The
AXI arcs also count from ``clk``, since a model cannot name the block's
inner ``axi_clk``: the chip must time the AXI ports as two-cycle paths,
with ``axi_clk`` generated from the same ``axi_clk_en`` phase. Arcs
through the memories rest on their typical-only views and are estimates.

ASAP7 has one set of extraction rules, so the three SPEF files hold the
same extraction under each corner's name, as sign-off times them. The
hand-off SDC is for timing the block's netlist with its SPEF. It names
one reference register for all three corners, where sign-off picks the
one nearest the mean at each corner, so port slacks differ from
sign-off's by up to 2.2 ps (pass-21). The clock gates should be read
without the condition ``(ENA) + (!ENA * SE)`` on their clock delay arcs,
as sign-off and the views stage read them, because OpenSTA leaves every
gated register unclocked where ``scan_en`` is held at 1 by case analysis.
