===========================================
Braeburn-LLR interface
===========================================

1. Ports
========

Ports are grouped by interface, and each group has one prefix and one
edge of the block. All ports are synchronous to ``clk`` except the AXI4-Lite
ports and ``axi_irq``, which are synchronous to ``axi_clk``, and the two
asynchronous reset inputs.

.. table:: Clock, reset and scan ports (east edge)

   ================  =====  =====  =========================================
   Port              Dir    Width  Function
   ================  =====  =====  =========================================
   clk               in     1      main clock, 800 MHz
   rst_n             in     1      ``clk`` domain reset, active low,
                                   asynchronous
   scan_en           in     1      scan shift enable, 0 in mode func
   scan_mode         in     1      scan mode, 0 in mode func
   scan_in           in     16     scan chain inputs
   scan_out          out    16     scan chain outputs, 0 in the RTL
   ================  =====  =====  =========================================

.. table:: Switch ports (north edge)

   ================  =====  =====  =========================================
   Port              Dir    Width  Function
   ================  =====  =====  =========================================
   sw_tx_valid       in     1      a flit is presented on ``sw_tx_flit``
   sw_tx_flit        in     512    payload in bits 447:0, bits 511:448 are
                                   not read
   sw_tx_credit      out    1      one ingress FIFO entry freed
   sw_rx_valid       out    1      a received data flit is on
                                   ``sw_rx_flit``
   sw_rx_flit        out    512    the flit as received on the lanes
   sw_rx_credit      in     1      the switch has freed one entry
   ================  =====  =====  =========================================

.. table:: PCS ports (south edge)

   ================  =====  =====  =========================================
   Port              Dir    Width  Function
   ================  =====  =====  =========================================
   pcs_tx_data       out    512    lane l in bits 64l+63:64l
   pcs_tx_valid      out    8      lane l is active
   pcs_tx_start      out    8      lane l carries the first word of a flit
   pcs_rx_data       in     512    lane l in bits 64l+63:64l
   pcs_rx_valid      in     8      lane l carries a word
   pcs_rx_start      in     8      the word is the first of a flit
   pcs_lane_ok       in     8      receive lane l is healthy
   ================  =====  =====  =========================================

.. table:: AXI ports (west edge)

   ================  =====  =====  =========================================
   Port              Dir    Width  Function
   ================  =====  =====  =========================================
   axi_clk_en        in     1      ``clk`` phase of ``axi_clk``, high in every
                                   second cycle
   axi_rst_n         in     1      ``axi_clk`` domain reset, active low,
                                   asynchronous
   axi_irq           out    1      interrupt, active high, level
   s_axi_aw*         in     12     AWADDR, AWVALID in, AWREADY out
   s_axi_w*          in     32     WDATA, WSTRB (4), WVALID in, WREADY out
   s_axi_b*          out    2      BRESP, BVALID out, BREADY in
   s_axi_ar*         in     12     ARADDR, ARVALID in, ARREADY out
   s_axi_r*          out    32     RDATA, RRESP (2), RVALID out, RREADY in
   ================  =====  =====  =========================================

1.1 Switch transmit link
------------------------

The switch may present one flit per cycle for each credit that it holds.
It starts with none, and the unit returns six credits, one pulse per
cycle, after ``rst_n``. A credit can be used from the cycle in which its
``sw_tx_credit`` pulse is at the pins. Each flit taken by the framer
frees one FIFO entry and returns one credit, except while the link is
DOWN, when returns wait. A flit presented without a credit is dropped and
counted in PROTOCOL_ERRORS. A flit presented in cycle 0 returns its
credit at the pins in cycle 2 when the framer takes it at once. The six
entries carry full rate when the switch presents the next flit on that
credit no later than cycle 6, which is 4 cycles after the credit pulse at
the pins, or a turnaround of 5 cycles counting the pulse's own cycle.

1.2 Switch receive link
-----------------------

The unit presents one flit in a cycle with ``sw_rx_valid`` high for each
credit that the switch has returned with ``sw_rx_credit``. The switch
shares ``rst_n`` with the unit. The unit takes ``sw_rx_credit`` pulses
from the cycle of its first ``sw_tx_credit`` pulse after ``rst_n``, and
the switch must not return credits before that cycle.

1.3 AXI4-Lite slave
-------------------

The slave handles one write and one read at a time. AWREADY and WREADY are
high when the slave holds no write address or no write data respectively
and no write response is waiting. Address and data can arrive in either
order. The write takes effect when both are held, and BVALID is asserted
in the next ``axi_clk`` cycle. ARREADY is high when no read response is
waiting, and RVALID is asserted in the cycle after the address handshake.
Writes honour WSTRB byte by byte. An address that is not in the register
map reads 0 and answers SLVERR (2'b10), and every other access answers
OKAY.

2. Registers
============

The register map is given below. Addresses are byte addresses of 32-bit
words, and an address with bits 1:0 not zero is not in the register map.
Bits not listed read 0 and ignore writes.

.. table:: Register map

   =======  ===============  ======  ========  ========================================
   Offset   Name             Access  Reset     Contents
   =======  ===============  ======  ========  ========================================
   0x000    ID               RO      4C4C0001  block identity and version
   0x004    LANE_DISABLE     RW      0         7:0 lanes taken out of use in both
                                               directions. Lane words within two
                                               ``clk`` cycles of the write taking
                                               effect may be taken with the old or
                                               the new ``rx_ok``.
   0x008    REPLAY_TIMER     RW      512       15:0 replay timer limit in cycles
                                               (specification, section 4.3), 0
                                               disables it
   0x00C    ERROR_INJECT     WO      0         0 write 1 to invert CRC bit 0 of the
                                               next data flit sent
   0x010    STATUS           RO      0         1:0 link state (0 INIT, 1 UP, 2 DOWN),
                                               15:8 transmit lane mask, 23:16 lanes
                                               of the last complete received flit,
                                               intact or not, 31:24 far end
                                               ``rx_ok``
   0x014    IRQ_STATUS       W1C     0         0 link up, 1 link down (entry into
                                               DOWN), 2 transmit width changed,
                                               3 flits discarded at init (one or
                                               more)
   0x018    IRQ_ENABLE       RW      0         3:0 enables for IRQ_STATUS
   0x020    TX_DATA_FLITS    RC      0         new data flits sent
   0x024    RX_DATA_FLITS    RC      0         data flits accepted
   0x028    CRC_ERRORS       RC      0         flits not intact
   0x02C    SEQ_ERRORS       RC      0         data flits dropped on a gap
   0x030    NAKS_SENT        RC      0         NAK flits sent
   0x034    NAKS_RECEIVED    RC      0         intact NAK flits received
   0x038    REPLAYS          RC      0         rewinds with flits unacknowledged
   0x03C    INIT_DISCARDED   RC      0         unacknowledged flits discarded by
                                               init exchanges
   0x040    WIDTH_CHANGES    RC      0         transmit lane mask changes
   0x044    PROTOCOL_ERRORS  RC      0         switch flits without credit and data
                                               flits with the receive buffer full
   =======  ===============  ======  ========  ========================================

The counters at 0x020 to 0x044 are 16 bits wide, saturate at 65535, and
are cleared by a write with any strobe set (access RC). ``axi_irq`` is the
OR of IRQ_STATUS bits whose enable is set.

2.1 Accesses that meet
----------------------

Where two requests meet on one register in the same cycle, the outcome is
fixed as below.

.. table:: Outcomes of meeting requests

   ===================================  =====================================
   Requests                             Outcome
   ===================================  =====================================
   read and write of one register       the read returns the value before
   taking effect in one ``axi_clk``     the write
   cycle
   counter clear and counter event in   the counter reads 1 afterwards, the
   one ``clk`` cycle                    event counting after the clear
   IRQ_STATUS write of 1 and a new      the bit stays set
   event for that bit
   a switch flit without credit and a   PROTOCOL_ERRORS counts both
   data flit with the receive buffer
   full in one cycle
   write of AW and W in one cycle, or   order is free, the write takes
   in either order                      effect once both are held
   ERROR_INJECT while an injection is   one injection, on the next data
   still waiting                        flit
   ===================================  =====================================
