// ============================================================================
// llr_csr.sv : AXI4-Lite registers, counters and interrupt
// ============================================================================

module llr_csr
  import llr_pkg::*;
(
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             reset,
  input  logic             axi_reset,
  input  logic             axi_clk_en,

  // AXI4-Lite slave
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic             axi_irq,

  // configuration
  output logic [LANES-1:0] cfg_lane_disable,
  output logic [15:0]      cfg_replay_timer,
  output logic             err_inject,

  // status
  input  logic [1:0]       link_state,
  input  logic [LANES-1:0] tx_lane_mask,
  input  logic             rx_lanes_valid,
  input  logic [LANES-1:0] rx_lanes,
  input  logic [LANES-1:0] far_rx_ok,

  // events
  input  logic             tx_data_event,
  input  logic             rx_data_event,
  input  logic             crc_error_event,
  input  logic             seq_error_event,
  input  logic             nak_sent_event,
  input  logic             nak_received_event,
  input  logic             replay_event,
  input  logic             init_discarded_event,
  input  logic [8:0]       init_discarded_count,
  input  logic             width_change_event,
  input  logic             tx_overflow_event,
  input  logic             rx_overflow_event,
  input  logic             link_up_event,
  input  logic             link_down_event
);

  // -------------------------------------------------------- address map --
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_LANE_DISABLE = 12'h004;
  localparam logic [11:0] ADDR_REPLAY_TIMER = 12'h008;
  localparam logic [11:0] ADDR_ERROR_INJECT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] ADDR_FIRST_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_LAST_COUNT   = 12'h044;

  localparam logic [31:0] ID_VALUE          = 32'h4C4C_0001;
  localparam int          COUNTERS          = 10;
  localparam int          IRQS              = 4;

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  function automatic logic is_counter(input logic [11:0] addr);
    return (addr[1:0] == 2'b00) && (addr >= ADDR_FIRST_COUNT) && (addr <= ADDR_LAST_COUNT);
  endfunction

  function automatic logic is_mapped(input logic [11:0] addr);
    return ((addr[1:0] == 2'b00) && (addr <= ADDR_IRQ_ENABLE)) || is_counter(addr);
  endfunction

  // ---------------------------------------------------------- clk phase --
  // High in the first clk cycle of every axi_clk cycle, where a strobe from
  // the AXI side becomes a clk pulse.
  logic axi_first;

  always_ff @(posedge clk) begin
    axi_first <= axi_clk_en;
  end

  // ========================================================================
  // AXI side
  // ========================================================================

  // ------------------------------------------------------ write channel --
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        write_now;
  logic [11:0] write_addr;
  logic [15:0] write_data;
  logic [3:0]  write_strb;
  logic [15:0] write_mask;

  assign aw_take      = s_axi_awvalid && s_axi_awready;
  assign w_take       = s_axi_wvalid && s_axi_wready;
  assign write_now    = aw_held && w_held;
  assign aw_held_next = aw_take || (aw_held && !w_held);
  assign w_held_next  = w_take || (w_held && !aw_held);
  assign bvalid_next  = write_now || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      write_data <= s_axi_wdata[15:0];
      write_strb <= s_axi_wstrb;
    end
    if (write_now) begin
      s_axi_bresp <= is_mapped(write_addr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_bvalid  <= bvalid_next;
      s_axi_awready <= !aw_held_next && !bvalid_next;
      s_axi_wready  <= !w_held_next && !bvalid_next;
    end
  end

  // Only the low half of the data is ever stored, and every strobe bit
  // clears a counter.
  assign write_mask = {{8{write_strb[1]}}, {8{write_strb[0]}}};

  // ------------------------------------------------------ configuration --
  logic            write_lane_disable;
  logic            write_replay_timer;
  logic            write_irq_enable;
  logic            write_irq_status;
  logic [IRQS-1:0] irq_enable;
  logic [IRQS-1:0] irq_enable_next;

  assign write_lane_disable = write_now && (write_addr == ADDR_LANE_DISABLE);
  assign write_replay_timer = write_now && (write_addr == ADDR_REPLAY_TIMER);
  assign write_irq_enable   = write_now && (write_addr == ADDR_IRQ_ENABLE);
  assign write_irq_status   = write_now && (write_addr == ADDR_IRQ_STATUS);

  assign irq_enable_next = write_irq_enable
                         ? (irq_enable & ~write_mask[IRQS-1:0]) | (write_data[IRQS-1:0] & write_mask[IRQS-1:0])
                         : irq_enable;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      cfg_lane_disable <= '0;
      cfg_replay_timer <= 16'(REPLAY_TIMER_DEFAULT);
      irq_enable       <= '0;
    end else begin
      if (write_lane_disable) begin
        cfg_lane_disable <= (cfg_lane_disable & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
      end
      if (write_replay_timer) begin
        cfg_replay_timer <= (cfg_replay_timer & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      irq_enable <= irq_enable_next;
    end
  end

  // --------------------------------------------------------- interrupts --
  logic [IRQS-1:0] irq_source;
  logic [IRQS-1:0] irq_held;
  logic [IRQS-1:0] irq_status;
  logic [IRQS-1:0] irq_status_next;
  logic [IRQS-1:0] irq_clear;

  assign irq_source = {init_discarded_event,
                       width_change_event,
                       link_down_event,
                       link_up_event};

  // An event in the first clk cycle of an axi_clk cycle is held one more
  // cycle, until the next axi_clk edge.
  always_ff @(posedge clk) begin
    irq_held <= irq_source & {IRQS{axi_first}};
  end

  assign irq_clear       = write_irq_status ? (write_data[IRQS-1:0] & write_mask[IRQS-1:0]) : '0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_source | irq_held;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      irq_status <= '0;
      axi_irq    <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      axi_irq    <= |(irq_status_next & irq_enable_next);
    end
  end

  // -------------------------------------------------------- clk strobes --
  // Each strobe lasts one axi_clk cycle, which is two clk cycles.
  logic [COUNTERS-1:0] clear_strobe;
  logic                inject_strobe;
  logic [COUNTERS-1:0] counter_select;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_select[index] = (write_addr == ADDR_FIRST_COUNT + 12'(4 * index));
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      clear_strobe  <= '0;
      inject_strobe <= 1'b0;
    end else begin
      clear_strobe  <= counter_select & {COUNTERS{write_now && (write_strb != '0)}};
      inject_strobe <= write_now && (write_addr == ADDR_ERROR_INJECT) && write_strb[0] && write_data[0];
    end
  end

  assign err_inject = inject_strobe && axi_first;

  // ------------------------------------------------------- read channel --
  logic        ar_take;
  logic        rvalid_next;
  logic [15:0] counter [COUNTERS];
  logic [7:0]  rx_lanes_last;
  logic [15:0] counter_value;
  logic [31:0] read_value;

  assign ar_take     = s_axi_arvalid && s_axi_arready;
  assign rvalid_next = ar_take || (s_axi_rvalid && !s_axi_rready);

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_value = counter_value | (counter[index] & {16{s_axi_araddr == ADDR_FIRST_COUNT + 12'(4 * index)}});
    end
  end

  always_comb begin
    case (s_axi_araddr)
      ADDR_ID           : read_value = ID_VALUE;
      ADDR_LANE_DISABLE : read_value = 32'(cfg_lane_disable);
      ADDR_REPLAY_TIMER : read_value = 32'(cfg_replay_timer);
      ADDR_STATUS       : read_value = {far_rx_ok, rx_lanes_last, tx_lane_mask, 6'd0, link_state};
      ADDR_IRQ_STATUS   : read_value = 32'(irq_status);
      ADDR_IRQ_ENABLE   : read_value = 32'(irq_enable);
      default           : read_value = 32'(counter_value);
    endcase
  end

  // Read data are taken before any write of the same edge, so a read that
  // meets a write returns the old value.
  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= is_mapped(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= !rvalid_next;
    end
  end

  // ========================================================================
  // clk side
  // ========================================================================

  // ------------------------------------------------------------- status --
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_lanes_last <= '0;
    end else if (rx_lanes_valid) begin
      rx_lanes_last <= rx_lanes;
    end
  end

  // ----------------------------------------------------------- counters --
  // PROTOCOL_ERRORS has two sources, which can fire in one cycle.
  logic [8:0]          increment [COUNTERS];
  logic [COUNTERS-1:0] clear_pulse;

  assign increment[0] = 9'(tx_data_event);
  assign increment[1] = 9'(rx_data_event);
  assign increment[2] = 9'(crc_error_event);
  assign increment[3] = 9'(seq_error_event);
  assign increment[4] = 9'(nak_sent_event);
  assign increment[5] = 9'(nak_received_event);
  assign increment[6] = 9'(replay_event);
  assign increment[7] = init_discarded_count & {9{init_discarded_event}};
  assign increment[8] = 9'(width_change_event);
  assign increment[9] = 9'(tx_overflow_event) + 9'(rx_overflow_event);

  // Every event input is a registered pulse one cycle after its cause, so
  // the clear pulse is registered as well to meet the events of its cycle.
  always_ff @(posedge clk) begin
    clear_pulse <= clear_strobe & {COUNTERS{axi_first}};
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter[index]} + 17'(increment[index]);

    // Saturates at 65535. A clear in the cycle of an event keeps the event.
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (clear_pulse[index]) begin
        counter[index] <= 16'(increment[index]);
      end else begin
        counter[index] <= sum[15:0] | {16{sum[16]}};
      end
    end
  end

  // --------------------------------------------------------- assertions --
  assert property (@(posedge axi_clk) disable iff (axi_reset)
    !(s_axi_awready && aw_held));

  assert property (@(posedge axi_clk) disable iff (axi_reset)
    !(s_axi_arready && s_axi_rvalid));

endmodule
