// ============================================================================
// braeburn_llr_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module braeburn_llr_tb;
  import llr_ref_pkg::*;
  import llr_tb_pkg::*;

  // ----------------------------------------------------------- run set-up --
  string test_name       = "workload";
  real   period_ns       = 1.25;
  int    watchdog_cycles = 40000;
  int    errors          = 0;
  bit    finished        = 0;

  localparam int DUT_TAG = 1;
  localparam int FAR_TAG = 2;

  // -------------------------------------------------------------- registers --
  localparam logic [11:0] A_ID              = 12'h000;
  localparam logic [11:0] A_LANE_DISABLE    = 12'h004;
  localparam logic [11:0] A_REPLAY_TIMER    = 12'h008;
  localparam logic [11:0] A_ERROR_INJECT    = 12'h00C;
  localparam logic [11:0] A_STATUS          = 12'h010;
  localparam logic [11:0] A_IRQ_STATUS      = 12'h014;
  localparam logic [11:0] A_IRQ_ENABLE      = 12'h018;
  localparam logic [11:0] A_TX_DATA_FLITS   = 12'h020;
  localparam logic [11:0] A_RX_DATA_FLITS   = 12'h024;
  localparam logic [11:0] A_CRC_ERRORS      = 12'h028;
  localparam logic [11:0] A_SEQ_ERRORS      = 12'h02C;
  localparam logic [11:0] A_NAKS_SENT       = 12'h030;
  localparam logic [11:0] A_NAKS_RECEIVED   = 12'h034;
  localparam logic [11:0] A_REPLAYS         = 12'h038;
  localparam logic [11:0] A_INIT_DISCARDED  = 12'h03C;
  localparam logic [11:0] A_WIDTH_CHANGES   = 12'h040;
  localparam logic [11:0] A_PROTOCOL_ERRORS = 12'h044;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ----------------------------------------------------------------- clock --
  logic clk        = 1'b0;
  int   cycle        = 0;
  logic axi_clk_en = 1'b0;
  logic axi_en_was = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    axi_clk_en <= ~axi_clk_en;
  end

  // axi_clk runs at half rate, so its enable alternates in every clk cycle
  always @(posedge clk) begin
    axi_en_was <= axi_clk_en;
    if (cycle > 0)
      assert (axi_clk_en != axi_en_was)
      else begin
        $error("axi_clk_en held its level for two clk cycles");
        errors++;
      end
  end

  // ---------------------------------------------------------------- knobs --
  logic        rst_n        = 1'b0;
  logic        far_rst_n    = 1'b0;
  logic        axi_rst_n    = 1'b0;

  int          to_far_delay    = 12;
  int          to_dut_delay    = 12;
  logic [7:0]  to_far_dead     = '0;
  logic [7:0]  to_dut_dead     = '0;
  logic [7:0]  dut_lane_ok  = 8'hFF;
  logic [7:0]  far_lane_ok  = 8'hFF;
  int          to_far_ppm      = 0;
  int          to_dut_ppm      = 0;
  logic        to_far_corrupt  = 1'b0;
  logic        to_dut_corrupt  = 1'b0;
  logic [3:0]  to_far_kinds    = 4'b0010;
  logic [3:0]  to_dut_kinds    = 4'b0010;
  logic        to_dut_gap      = 1'b0;
  logic        to_dut_cut      = 1'b0;
  logic        to_dut_copy     = 1'b0;
  logic        to_dut_fall     = 1'b0;
  logic [7:0]  to_dut_fall_lanes = '0;
  logic [3:0]  to_dut_fall_kinds = '0;
  logic        to_dut_garble   = 1'b0;
  logic        to_dut_rise     = 1'b0;
  logic [3:0]  to_dut_rise_kinds = '0;
  logic        to_dut_ack_hold = 1'b0;
  logic        to_dut_forge    = 1'b0;
  flit_t       to_dut_forged   = '0;

  logic [7:0]  far_disable  = '0;
  logic [15:0] far_timer    = 16'd512;
  logic        far_inject   = 1'b0;

  int          dut_tx_mode  = 0;
  int          dut_tx_pct   = 100;
  int          far_tx_mode  = 0;
  int          far_tx_pct   = 100;
  int          dut_tx_at    = 0;
  int          far_tx_at    = 0;
  // A flit follows its credit pulse by 4 cycles at the pins, the longest
  // switch turnaround that the integration notes allow at full rate.
  int          turnaround   = 4;
  logic        dut_rogue    = 1'b0;
  logic        dut_rx_stall = 1'b0;
  logic        far_rx_stall = 1'b0;

  // ---------------------------------------------------------------- wires --
  logic         dut_sw_tx_valid;
  logic [511:0] dut_sw_tx_flit;
  logic         dut_sw_tx_credit;
  logic         dut_sw_rx_valid;
  logic [511:0] dut_sw_rx_flit;
  logic         dut_sw_rx_credit;
  logic [511:0] dut_tx_data;
  logic [7:0]   dut_tx_valid;
  logic [7:0]   dut_tx_start;
  logic [511:0] dut_rx_data;
  logic [7:0]   dut_rx_valid;
  logic [7:0]   dut_rx_start;
  logic [15:0]  scan_out;
  logic         axi_irq;
  logic [7:0]   to_dut_down;
  logic [7:0]   dut_pcs_lane_ok;

  assign dut_pcs_lane_ok = dut_lane_ok & ~to_dut_down;

  logic         far_sw_tx_valid;
  logic [511:0] far_sw_tx_flit;
  logic         far_sw_tx_credit;
  logic         far_sw_rx_valid;
  logic [511:0] far_sw_rx_flit;
  logic         far_sw_rx_credit;
  logic [511:0] far_tx_data;
  logic [7:0]   far_tx_valid;
  logic [7:0]   far_tx_start;
  logic [511:0] far_rx_data;
  logic [7:0]   far_rx_valid;
  logic [7:0]   far_rx_start;
  logic [1:0]   far_link;
  logic [7:0]   far_tx_mask;
  logic [7:0]   far_rx_lanes;
  logic [7:0]   far_far_rx_ok;
  logic [11:0]  far_next_seq;
  logic [11:0]  far_oldest;
  logic [11:0]  far_expected;
  logic [7:0]   far_rx_fill;
  ref_events_t  far_ev;

  // AXI master
  logic [11:0]  master_awaddr  = '0;
  logic         master_awvalid = 1'b0;
  logic [31:0]  master_wdata   = '0;
  logic [3:0]   master_wstrb   = '0;
  logic         master_wvalid  = 1'b0;
  logic         master_bready  = 1'b0;
  logic [11:0]  master_araddr  = '0;
  logic         master_arvalid = 1'b0;
  logic         master_rready  = 1'b0;
  logic         slave_awready;
  logic         slave_wready;
  logic [1:0]   slave_bresp;
  logic         slave_bvalid;
  logic         slave_arready;
  logic [31:0]  slave_rdata;
  logic [1:0]   slave_rresp;
  logic         slave_rvalid;

  // ---------------------------------------------------------- design under test --
  braeburn_llr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .sw_tx_valid   (dut_sw_tx_valid),
    .sw_tx_flit    (dut_sw_tx_flit),
    .sw_tx_credit  (dut_sw_tx_credit),
    .sw_rx_valid   (dut_sw_rx_valid),
    .sw_rx_flit    (dut_sw_rx_flit),
    .sw_rx_credit  (dut_sw_rx_credit),
    .pcs_tx_data   (dut_tx_data),
    .pcs_tx_valid  (dut_tx_valid),
    .pcs_tx_start  (dut_tx_start),
    .pcs_rx_data   (dut_rx_data),
    .pcs_rx_valid  (dut_rx_valid),
    .pcs_rx_start  (dut_rx_start),
    .pcs_lane_ok   (dut_pcs_lane_ok),
    .axi_clk_en    (axi_clk_en),
    .axi_rst_n     (axi_rst_n),
    .axi_irq       (axi_irq),
    .s_axi_awaddr  (master_awaddr),
    .s_axi_awvalid (master_awvalid),
    .s_axi_awready (slave_awready),
    .s_axi_wdata   (master_wdata),
    .s_axi_wstrb   (master_wstrb),
    .s_axi_wvalid  (master_wvalid),
    .s_axi_wready  (slave_wready),
    .s_axi_bresp   (slave_bresp),
    .s_axi_bvalid  (slave_bvalid),
    .s_axi_bready  (master_bready),
    .s_axi_araddr  (master_araddr),
    .s_axi_arvalid (master_arvalid),
    .s_axi_arready (slave_arready),
    .s_axi_rdata   (slave_rdata),
    .s_axi_rresp   (slave_rresp),
    .s_axi_rvalid  (slave_rvalid),
    .s_axi_rready  (master_rready)
  );

  // ------------------------------------------------------------- far end --
  llr_ref_end far (
    .clk              (clk),
    .rst_n            (far_rst_n),
    .sw_tx_valid      (far_sw_tx_valid),
    .sw_tx_flit       (far_sw_tx_flit),
    .sw_tx_credit     (far_sw_tx_credit),
    .sw_rx_valid      (far_sw_rx_valid),
    .sw_rx_flit       (far_sw_rx_flit),
    .sw_rx_credit     (far_sw_rx_credit),
    .pcs_tx_data      (far_tx_data),
    .pcs_tx_valid     (far_tx_valid),
    .pcs_tx_start     (far_tx_start),
    .pcs_rx_data      (far_rx_data),
    .pcs_rx_valid     (far_rx_valid),
    .pcs_rx_start     (far_rx_start),
    .pcs_lane_ok      (far_lane_ok),
    .cfg_lane_disable (far_disable),
    .cfg_replay_timer (far_timer),
    .cfg_inject       (far_inject),
    .st_link          (far_link),
    .st_tx_mask       (far_tx_mask),
    .st_rx_lanes      (far_rx_lanes),
    .st_far_rx_ok     (far_far_rx_ok),
    .st_next_seq      (far_next_seq),
    .st_oldest        (far_oldest),
    .st_expected      (far_expected),
    .st_rx_fill       (far_rx_fill),
    .ev               (far_ev)
  );

  // -------------------------------------------------------------- lanes --
  int to_far_bad_idle, to_far_bad_data, to_far_bad_nak, to_far_bad_ctl, to_far_waiting;
  int to_dut_bad_idle, to_dut_bad_data, to_dut_bad_nak, to_dut_bad_ctl, to_dut_waiting;

  llr_tb_channel lanes_to_far (
    .clk (clk),
    .in_data (dut_tx_data), .in_valid (dut_tx_valid), .in_start (dut_tx_start),
    .out_data (far_rx_data), .out_valid (far_rx_valid), .out_start (far_rx_start),
    .delay (to_far_delay), .dead (to_far_dead), .error_ppm (to_far_ppm),
    .corrupt_request (to_far_corrupt), .corrupt_kinds (to_far_kinds), .gap_request (1'b0),
    .cut_request (1'b0),
    .copy_request (1'b0), .fall_request (1'b0), .fall_lanes (8'h00), .fall_kinds (4'h0),
    .fall_garble (1'b0), .rise_request (1'b0), .rise_kinds (4'h0), .ack_hold (1'b0),
    .forge_request (1'b0), .forge_flit ('0), .lanes_down (),
    .corrupted_idle (to_far_bad_idle), .corrupted_data (to_far_bad_data),
    .corrupted_nak (to_far_bad_nak), .corrupted_control (to_far_bad_ctl),
    .corrupt_waiting (to_far_waiting)
  );

  llr_tb_channel lanes_to_dut (
    .clk (clk),
    .in_data (far_tx_data), .in_valid (far_tx_valid), .in_start (far_tx_start),
    .out_data (dut_rx_data), .out_valid (dut_rx_valid), .out_start (dut_rx_start),
    .delay (to_dut_delay), .dead (to_dut_dead), .error_ppm (to_dut_ppm),
    .corrupt_request (to_dut_corrupt), .corrupt_kinds (to_dut_kinds), .gap_request (to_dut_gap),
    .cut_request (to_dut_cut),
    .copy_request (to_dut_copy), .fall_request (to_dut_fall), .fall_lanes (to_dut_fall_lanes),
    .fall_kinds (to_dut_fall_kinds), .fall_garble (to_dut_garble), .rise_request (to_dut_rise),
    .rise_kinds (to_dut_rise_kinds), .ack_hold (to_dut_ack_hold), .forge_request (to_dut_forge),
    .forge_flit (to_dut_forged), .lanes_down (to_dut_down),
    .corrupted_idle (to_dut_bad_idle), .corrupted_data (to_dut_bad_data),
    .corrupted_nak (to_dut_bad_nak), .corrupted_control (to_dut_bad_ctl),
    .corrupt_waiting (to_dut_waiting)
  );

  // ------------------------------------------------------------ switches --
  int    sw_dut_next, sw_dut_credits, sw_dut_pulses, sw_dut_first, sw_dut_errors;
  int    sw_dut_rx_cycle, sw_dut_rx_count, sw_dut_rogue;
  logic  sw_dut_rx_done;
  flit_t sw_dut_rx_flit;
  int    sw_far_next, sw_far_credits, sw_far_pulses, sw_far_first, sw_far_errors;
  int    sw_far_rx_cycle, sw_far_rx_count;
  logic  sw_far_rx_done;
  flit_t sw_far_rx_flit;

  llr_tb_switch #(.NAME("dut switch"), .TAG(DUT_TAG)) sw_dut (
    .clk (clk), .cycle (cycle), .rst_n (rst_n),
    .sw_tx_valid (dut_sw_tx_valid), .sw_tx_flit (dut_sw_tx_flit), .sw_tx_credit (dut_sw_tx_credit),
    .sw_rx_valid (dut_sw_rx_valid), .sw_rx_flit (dut_sw_rx_flit), .sw_rx_credit (dut_sw_rx_credit),
    .tx_mode (dut_tx_mode), .tx_percent (dut_tx_pct), .tx_at (dut_tx_at), .turnaround (turnaround),
    .tx_rogue (dut_rogue), .rx_stall (dut_rx_stall), .rx_grant (32), .rx_return (2),
    .next_id (sw_dut_next), .credits (sw_dut_credits), .credit_pulses (sw_dut_pulses),
    .credit_first (sw_dut_first), .reset_credit_errors (sw_dut_errors),
    .rx_done (sw_dut_rx_done), .rx_flit (sw_dut_rx_flit), .rx_cycle (sw_dut_rx_cycle),
    .rx_count (sw_dut_rx_count), .rogue_sent (sw_dut_rogue)
  );

  llr_tb_switch #(.NAME("far switch"), .TAG(FAR_TAG)) sw_far (
    .clk (clk), .cycle (cycle), .rst_n (far_rst_n),
    .sw_tx_valid (far_sw_tx_valid), .sw_tx_flit (far_sw_tx_flit), .sw_tx_credit (far_sw_tx_credit),
    .sw_rx_valid (far_sw_rx_valid), .sw_rx_flit (far_sw_rx_flit), .sw_rx_credit (far_sw_rx_credit),
    .tx_mode (far_tx_mode), .tx_percent (far_tx_pct), .tx_at (far_tx_at), .turnaround (turnaround),
    .tx_rogue (1'b0), .rx_stall (far_rx_stall), .rx_grant (64), .rx_return (1),
    .next_id (sw_far_next), .credits (sw_far_credits), .credit_pulses (sw_far_pulses),
    .credit_first (sw_far_first), .reset_credit_errors (sw_far_errors),
    .rx_done (sw_far_rx_done), .rx_flit (sw_far_rx_flit), .rx_cycle (sw_far_rx_cycle),
    .rx_count (sw_far_rx_count), .rogue_sent ()
  );

  // ------------------------------------------------------ reset tracking --
  int dut_low  = 0;
  int dut_high = 0;
  int far_low  = 0;
  int far_high = 0;
  int dut_mode = 2;
  int far_mode = 2;

  always @(posedge clk) begin
    dut_low  <= rst_n ? 0 : dut_low + 1;
    dut_high <= rst_n ? dut_high + 1 : 0;
    far_low  <= far_rst_n ? 0 : far_low + 1;
    far_high <= far_rst_n ? far_high + 1 : 0;
    dut_mode <= !rst_n && dut_low >= 5 ? 0 : (!rst_n || dut_high < 3) ? 2 : 1;
    far_mode <= !far_rst_n && far_low >= 5 ? 0 : (!far_rst_n || far_high < 3) ? 2 : 1;
  end

  // ------------------------------------------------------------ monitors --
  logic       tx_mon_done, far_mon_done, rx_mon_done;
  flit_t      tx_mon_flit, far_mon_flit, rx_mon_flit;
  logic [7:0] tx_mon_mask, far_mon_mask, rx_mon_mask;
  int         tx_mon_first, far_mon_first, rx_mon_first;
  int         tx_mon_last, far_mon_last, rx_mon_last;
  logic       tx_mon_intact, far_mon_intact, rx_mon_intact;
  logic       tx_mon_dropped, far_mon_dropped, rx_mon_dropped;
  int         tx_mon_errors, far_mon_errors, rx_mon_errors;
  logic [7:0] shadow_lane_disable = '0;

  llr_tb_flit_mon #(.NAME("dut pcs_tx"), .STRICT(1'b1)) mon_dut_tx (
    .clk (clk), .cycle (cycle), .mode (dut_mode),
    .data (dut_tx_data), .valid (dut_tx_valid), .start (dut_tx_start), .lane_ok (8'hFF),
    .done (tx_mon_done), .flit (tx_mon_flit), .mask (tx_mon_mask), .first_cycle (tx_mon_first),
    .last_cycle (tx_mon_last), .intact (tx_mon_intact), .dropped (tx_mon_dropped), .errors (tx_mon_errors)
  );

  llr_tb_flit_mon #(.NAME("far pcs_tx")) mon_far_tx (
    .clk (clk), .cycle (cycle), .mode (far_mode),
    .data (far_tx_data), .valid (far_tx_valid), .start (far_tx_start), .lane_ok (8'hFF),
    .done (far_mon_done), .flit (far_mon_flit), .mask (far_mon_mask), .first_cycle (far_mon_first),
    .last_cycle (far_mon_last), .intact (far_mon_intact), .dropped (far_mon_dropped), .errors (far_mon_errors)
  );

  llr_tb_flit_mon #(.NAME("dut pcs_rx")) mon_dut_rx (
    .clk (clk), .cycle (cycle), .mode (dut_mode == 1 ? 1 : 2),
    .data (dut_rx_data), .valid (dut_rx_valid), .start (dut_rx_start),
    .lane_ok (dut_pcs_lane_ok & ~shadow_lane_disable),
    .done (rx_mon_done), .flit (rx_mon_flit), .mask (rx_mon_mask), .first_cycle (rx_mon_first),
    .last_cycle (rx_mon_last), .intact (rx_mon_intact), .dropped (rx_mon_dropped), .errors (rx_mon_errors)
  );

  // ------------------------------------------------------------ reporting --
  function void fail(string what);
    $display("CHECK FAIL %s cycle %0d: %s", test_name, cycle, what);
    errors++;
  endfunction

  function void check(bit ok, string what);
    if (ok)
      $display("CHECK pass %s: %s", test_name, what);
    else
      fail(what);
  endfunction

  // ============================================================ scoreboards ==
  typedef struct {
    int expect_id;
    int loss_upto;
    int lost;
    int count;
  } board_t;

  board_t to_far_board = '{0, 0, 0, 0};
  board_t to_dut_board = '{0, 0, 0, 0};
  bit          far_got [int];
  logic [11:0] to_dut_last_seq   = 12'hFFF;
  bit          to_dut_restart_ok = 1;
  int          to_dut_last_cycle = 0;
  int          to_far_last_cycle = 0;

  // first delivery to the far switch after resume_from
  int resume_from   = 0;
  int resume_at     = -1;

  // delivery gaps, for recovery times
  bit gap_on        = 0;
  int gap_from      = 0;
  int gap_best      = 0;
  int gap_best_end  = 0;

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic board_t score(string dir, flit_t f, int tag, board_t b);
    int id;
    id = payload_id(f[447:0]);
    b.count++;
    if (f[447:0] != make_payload(id, tag)) begin
      fail($sformatf("%s payload corrupted (id field %0d, expected id %0d)", dir, id, b.expect_id));
      return b;
    end
    if (id == b.expect_id) begin
      b.expect_id++;
    end else if (id > b.expect_id && id <= b.loss_upto) begin
      b.lost += id - b.expect_id;
      b.expect_id = id + 1;
    end else begin
      if (id < b.expect_id)
        fail($sformatf("%s payload %0d delivered again or out of order (next expected %0d)", dir, id, b.expect_id));
      else
        fail($sformatf("%s payloads %0d to %0d lost (got %0d)", dir, b.expect_id, id - 1, id));
      if (id >= b.expect_id)
        b.expect_id = id + 1;
    end
    return b;
  endfunction

  always @(posedge clk) begin
    if (sw_far_rx_done) begin
      far_got[payload_id(sw_far_rx_flit[447:0])] = 1;
      to_far_board = score("dut to far", sw_far_rx_flit, DUT_TAG, to_far_board);
      if (gap_on && sw_far_rx_cycle - max_of(to_far_last_cycle, gap_from) > gap_best) begin
        gap_best     = sw_far_rx_cycle - max_of(to_far_last_cycle, gap_from);
        gap_best_end = sw_far_rx_cycle;
      end
      to_far_last_cycle = sw_far_rx_cycle;
      if (resume_from > 0 && resume_at < 0 && sw_far_rx_cycle > resume_from)
        resume_at = sw_far_rx_cycle;
    end
    if (sw_dut_rx_done) begin
      flit_t f;
      f = sw_dut_rx_flit;
      if (kind_of(f) != REF_DATA)
        fail($sformatf("sw_rx_flit kind %0d is not data", kind_of(f)));
      if (!crc_ok(f))
        fail("sw_rx_flit CRC does not match");
      if (seq_of(f) != to_dut_last_seq + 12'd1 && !(seq_of(f) == 12'd0 && to_dut_restart_ok))
        fail($sformatf("sw_rx_flit seq %0d does not follow %0d", seq_of(f), to_dut_last_seq));
      to_dut_last_seq   = seq_of(f);
      to_dut_restart_ok = 0;
      to_dut_board      = score("far to dut", f, FAR_TAG, to_dut_board);
      if (gap_on && sw_dut_rx_cycle - max_of(to_dut_last_cycle, gap_from) > gap_best) begin
        gap_best     = sw_dut_rx_cycle - max_of(to_dut_last_cycle, gap_from);
        gap_best_end = sw_dut_rx_cycle;
      end
      to_dut_last_cycle = sw_dut_rx_cycle;
    end
  end

  // ============================================ DUT transmit flit checks ==
  int          seq_id [4096];
  logic [11:0] dut_seq_next      = '0;
  int          dut_frame_next    = 0;
  int          dut_new_flits     = 0;
  int          dut_naks_sent     = 0;
  int          dut_rewinds_seen  = 0;
  int          dut_rewind_cycle  = 0;
  logic [11:0] dut_rewind_seq    = '0;
  bit          dut_in_init       = 0;
  int          dut_init_episodes = 0;
  int          dut_init_flits    = 0;
  bit          dut_replaying     = 0;
  logic [11:0] dut_last_data_seq = '0;
  logic [11:0] dut_ack_prev      = 12'hFFF;
  int          prev_pair         = -1;
  int          inject_expected   = 0;
  int          injected_seen     = 0;
  int          dut_bad_crc       = 0;
  bit          latency_on            = 0;
  int          tx_latency_worst      = 0;
  int          tx_latency_count      = 0;
  int          ack_latency_worst     = 0;
  int          ack_latency_count     = 0;
  logic [11:0] dut_oldest_est    = '0;
  int          dut_oldest_cycle  = 0;
  int          discard_expect    = 0;
  bit          dut_was_reset     = 1;
  bit          expect_down       = 0;
  bit          require_unseen    = 0;
  int          dut_down_flits    = 0;
  int          dut_last_seen_bit = 0;
  logic [7:0]  dut_last_mask     = '0;
  int          dut_flits         = 0;
  int          dut_first_nak_ack = -1;
  int          dut_up_cycle      = 0;
  int          dut_slot_cycle    = 0;
  int          dut_first_rewind  = -1;
  int          dut_answer_cycle  = -1;
  logic [7:0]  dut_answer_echo   = '0;
  logic [7:0]  dut_answer_mask   = '0;
  int          dut_freed         = 0;
  logic [5:0]  dut_last_credit   = '0;
  int          credit_units      = 0;
  int          dut_flit_first    = 0;
  int          dut_new_cycle     = 0;
  int          dut_last_nak_ack  = -1;
  int          dut_last_nak_cycle = 0;
  int          discard_ids [$];

  // lane health as set
  logic [7:0]  dut_rx_ok_exp;
  logic [7:0]  far_rx_ok_exp;
  logic [7:0]  dut_mask_exp;
  int          health_changed    = 0;
  logic [23:0] health_was        = '0;

  assign dut_rx_ok_exp = dut_pcs_lane_ok & ~shadow_lane_disable;
  assign far_rx_ok_exp = far_lane_ok & ~far_disable;
  assign dut_mask_exp  = ordinary_mask(far_rx_ok_exp & ~shadow_lane_disable);

  logic [23:0] health_now;
  bit          health_settled;

  assign health_now     = {far_rx_ok_exp, dut_mask_exp, dut_rx_ok_exp};
  assign health_settled = health_now == health_was && cycle - health_changed > 600;

  always @(posedge clk) begin
    if (health_now != health_was || dut_mode != 1)
      health_changed <= cycle;
    health_was <= health_now;
  end

  // arrivals waiting for their ack
  int          ack_wait_seq [$];
  int          ack_wait_cycle [$];

  initial
    for (int s = 0; s < 4096; s++)
      seq_id[s] = -1;

  function void dut_enters_init();
    int lost;
    dut_in_init = 1;
    dut_init_episodes++;
    lost = seq_diff(dut_seq_next, dut_oldest_est);
    if (dut_was_reset)
      discard_expect = 0;
    else
      discard_expect += lost;
    if (!dut_was_reset)
      for (int k = 0; k < lost; k++)
        discard_ids.push_back(seq_id[seq_add(dut_oldest_est, k)]);
    dut_was_reset = 0;
    if (dut_frame_next > to_far_board.loss_upto)
      to_far_board.loss_upto = dut_frame_next;
    for (int s = 0; s < 4096; s++)
      seq_id[s] = -1;
    dut_seq_next   = '0;
    dut_oldest_est = '0;
    dut_freed      = 0;
    credit_units   = 0;
    dut_last_credit = '0;
    for (int i = 0; i < 32; i++) begin
      freed_history[i]  = 0;
      oldest_history[i] = '0;
    end
    dut_ack_prev   = 12'hFFF;
    dut_replaying  = 0;
  endfunction

  function void check_control_fields(flit_t f);
    if (f[447:32] != '0 || f[7:3] != '0)
      fail("control flit payload bits 447:32 or 7:3 not zero");
    if (health_now == health_was && cycle - health_changed > 64 && rx_ok_of(f) != dut_rx_ok_exp)
      fail($sformatf("control flit rx_ok %02h, lane health is %02h", rx_ok_of(f), dut_rx_ok_exp));
    if (health_settled && echo_of(f) != far_rx_ok_exp)
      fail($sformatf("control flit echo %02h, far end's lane health is %02h", echo_of(f), far_rx_ok_exp));
  endfunction

  function void check_dut_data(flit_t f, int first);
    int          id;
    logic [11:0] s;
    int          behind;
    id = payload_id(f[447:0]);
    s  = seq_of(f);
    if (f[447:0] != make_payload(id, DUT_TAG)) begin
      fail($sformatf("data flit seq %0d carries a payload that was never sent", s));
      return;
    end
    if (s == dut_seq_next) begin
      if (id != dut_frame_next)
        fail($sformatf("new data flit seq %0d carries payload %0d, expected %0d", s, id, dut_frame_next));
      dut_frame_next = id + 1;
      dut_new_cycle  = first;
      seq_id[s]      = id;
      dut_seq_next   = dut_seq_next + 12'd1;
      dut_new_flits++;
      dut_replaying  = 0;
      if (latency_on) begin
        int latency;
        latency = first - sw_dut.sent_cycle(id);
        tx_latency_count++;
        if (latency > tx_latency_worst)
          tx_latency_worst = latency;
      end
    end else begin
      behind = seq_diff(dut_seq_next, s);
      if (behind < 1 || behind > 128 || seq_id[s] < 0)
        fail($sformatf("data flit seq %0d outside the unacknowledged window (next %0d)", s, dut_seq_next));
      else if (seq_id[s] != id)
        fail($sformatf("replayed seq %0d carries payload %0d, first sent with %0d", s, id, seq_id[s]));
      if (!dut_replaying || s != dut_last_data_seq + 12'd1) begin
        dut_rewinds_seen++;
        dut_rewind_cycle = first;
        dut_rewind_seq   = s;
        if (seq_diff(s, oldest_history[(cycle + 16) % 32]) >= 2048)
          fail($sformatf("replay from seq %0d, but seq %0d was acknowledged 16 cycles earlier",
                         s, oldest_history[(cycle + 16) % 32] - 12'd1));
        if (dut_first_rewind < 0)
          dut_first_rewind = int'(s);
      end
      dut_replaying = 1;
    end
    dut_last_data_seq = s;
  endfunction

  always @(posedge clk) begin
    // rst_n starts a new episode even when it meets INIT
    if (dut_mode == 0) begin
      dut_in_init = 0;
      prev_pair   = -1;
    end
    if (tx_mon_done) begin
      flit_t       f;
      logic [1:0]  kind;
      logic [11:0] a;
      int          n;
      f    = tx_mon_flit;
      kind = kind_of(f);
      n    = count_lanes(tx_mon_mask);
      dut_flits++;

      if (!tx_mon_intact) begin
        dut_bad_crc++;
        if (inject_expected > 0 && kind == REF_DATA && crc_ok(f ^ (512'd1 << 480))) begin
          inject_expected = 0;
          injected_seen++;
        end else begin
          fail($sformatf("transmitted flit (kind %0d) has a bad CRC", kind));
        end
      end

      if (kind != REF_DATA && seq_of(f) != 12'd0)
        fail($sformatf("flit of kind %0d carries seq %0d", kind, seq_of(f)));

      if ((kind == REF_IDLE || kind == REF_NAK) && f[447:0] != '0)
        fail($sformatf("flit of kind %0d carries a payload", kind));
      if (kind == REF_CONTROL && f[447:32] != '0)
        fail("control flit carries payload bits above its fields");

      if (is_init(f)) begin
        if (!dut_in_init)
          dut_enters_init();
        dut_init_flits++;
        if (n != 2)
          fail($sformatf("init flit on %0d lanes", n));
        if (pair_index(tx_mon_mask) < 0)
          fail($sformatf("init flit lanes %02h are not a rotation pair", tx_mon_mask));
        else if (prev_pair >= 0 && pair_index(tx_mon_mask) != (prev_pair + 1) % REF_PAIRS)
          fail($sformatf("init flit on pair %0d after pair %0d", pair_index(tx_mon_mask), prev_pair));
        prev_pair      = pair_index(tx_mon_mask);
        dut_slot_cycle = tx_mon_first;
        if (ack_of(f) != 12'hFFF || credit_of(f) != 6'd0)
          fail($sformatf("init flit ack %0d credit %0d", ack_of(f), credit_of(f)));
        if (f[2])
          fail("init flit with report set");
        if (require_unseen && seen_of(f))
          fail("init flit says seen while the receive buffer still holds flits");
        dut_last_seen_bit = int'(seen_of(f));
        check_control_fields(f);
      end else begin
        if (dut_in_init) begin
          prev_pair    = -1;
          dut_up_cycle = tx_mon_first;
        end
        dut_in_init = 0;

        // the credit field follows the freed entries within the pipeline
        credit_units   += int'(6'(credit_of(f) - dut_last_credit));
        dut_last_credit = credit_of(f);
        if (4 * credit_units > dut_freed || 4 * credit_units < freed_history[(cycle + 16) % 32] - 3)
          fail($sformatf("credit field gives %0d units, %0d entries freed (%0d sixteen cycles earlier)",
                         credit_units, dut_freed, freed_history[(cycle + 16) % 32]));
        else if (cycle - to_dut_last_cycle > 24 && freed_history[(cycle + 8) % 32] == dut_freed
                 && credit_units != dut_freed / 4)
          fail($sformatf("credit field gives %0d units with %0d entries freed and none for 24 cycles",
                         credit_units, dut_freed));

        // acknowledge field
        a = ack_of(f);
        if (a != dut_ack_prev) begin
          if (seq_diff(a, dut_ack_prev) < 1 || seq_diff(a, dut_ack_prev) > 128)
            fail($sformatf("ack moved from %0d to %0d", dut_ack_prev, a));
          dut_ack_prev = a;
        end
        while (ack_wait_seq.size() > 0 && seq_diff(a, 12'(ack_wait_seq[0])) < 2048) begin
          if (latency_on) begin
            int latency;
            latency = tx_mon_first - ack_wait_cycle[0];
            ack_latency_count++;
            if (latency > ack_latency_worst)
              ack_latency_worst = latency;
          end
          void'(ack_wait_seq.pop_front());
          void'(ack_wait_cycle.pop_front());
        end

        if (expect_down) begin
          dut_down_flits++;
          if (kind != REF_CONTROL || n != 2)
            fail($sformatf("flit of kind %0d on %0d lanes while the link is down", kind, n));
          if (prev_pair >= 0 && pair_index(tx_mon_mask) != (prev_pair + 1) % REF_PAIRS)
            fail($sformatf("down report on pair %0d after pair %0d", pair_index(tx_mon_mask), prev_pair));
          prev_pair = pair_index(tx_mon_mask);
        end else begin
          prev_pair = -1;
        end

        case (kind)
          REF_DATA: check_dut_data(f, tx_mon_first);
          REF_NAK: begin
            dut_naks_sent++;
            if (dut_first_nak_ack < 0)
              dut_first_nak_ack = int'(ack_of(f));
            dut_last_nak_ack   = int'(ack_of(f));
            dut_last_nak_cycle = tx_mon_first;
          end
          REF_CONTROL: begin
            check_control_fields(f);
            if (!report_of(f)) begin
              dut_answer_cycle = tx_mon_first;
              dut_answer_echo  = echo_of(f);
              dut_answer_mask  = tx_mon_mask;
            end
          end
          default: ;
        endcase

        // ordinary lane mask once settled
        if ((kind == REF_DATA || kind == REF_NAK || kind == REF_IDLE) && health_settled
            && width_of(dut_mask_exp) >= 2 && tx_mon_mask != dut_mask_exp)
          fail($sformatf("ordinary flit on lanes %02h, expected %02h", tx_mon_mask, dut_mask_exp));
      end
      dut_last_mask = tx_mon_mask;
    end
  end

  always @(posedge clk)
    if (tx_mon_done)
      dut_flit_first <= tx_mon_first;

  // the far end's last credit field that the DUT uses
  logic [5:0] far_credit_seen = '0;

  always @(posedge clk)
    if (rx_mon_done && rx_mon_intact && !is_init(rx_mon_flit))
      far_credit_seen <= credit_of(rx_mon_flit);

  // entries freed outside INIT, the source of the credit field
  int          freed_history [32];
  logic [11:0] oldest_history [32];

  initial
    for (int i = 0; i < 32; i++) begin
      freed_history[i]  = 0;
      oldest_history[i] = '0;
    end

  always @(posedge clk) begin
    if (sw_dut_rx_done && !dut_in_init)
      dut_freed++;
    freed_history[cycle % 32]  <= dut_freed;
    oldest_history[cycle % 32] <= dut_oldest_est;
  end

  // ============================================ DUT receive side prediction ==
  logic [11:0] predicted_expected   = '0;
  int          predicted_accepts    = 0;
  int          predicted_gaps       = 0;
  int          rx_bad          = 0;
  int          rx_naks_intact  = 0;
  int          rx_reports      = 0;
  int          rx_report_cycle = 0;
  int          last_arrival    = 0;
  int          rx_seen_inits   = 0;
  int          rx_bad_cycle    = 0;

  always @(posedge clk) begin
    if (rx_mon_dropped)
      rx_bad++;
    if (rx_mon_done && !rx_mon_intact)
      rx_bad_cycle = rx_mon_last;
    if (rx_mon_done) begin
      flit_t       f;
      logic [11:0] s;
      int          span;
      f = rx_mon_flit;
      if (!rx_mon_intact) begin
        rx_bad++;
      end else if (is_init(f)) begin
        if (seen_of(f))
          rx_seen_inits++;
        predicted_expected  = '0;
        to_dut_restart_ok = 1;
        ack_wait_seq.delete();
        ack_wait_cycle.delete();
      end else begin
        span = seq_diff(ack_of(f), dut_oldest_est - 12'd1);
        if (span >= 1 && span <= seq_diff(dut_seq_next, dut_oldest_est)) begin
          dut_oldest_est   = ack_of(f) + 12'd1;
          dut_oldest_cycle = rx_mon_last;
        end
        case (kind_of(f))
          REF_DATA: begin
            s = seq_of(f);
            last_arrival = rx_mon_last;
            if (s == predicted_expected) begin
              predicted_accepts++;
              predicted_expected = predicted_expected + 12'd1;
              ack_wait_seq.push_back(int'(s));
              ack_wait_cycle.push_back(rx_mon_last);
            end else if (!(seq_diff(predicted_expected, s) >= 1 && seq_diff(predicted_expected, s) <= 2048)) begin
              predicted_gaps++;
            end
          end
          REF_NAK: rx_naks_intact++;
          REF_CONTROL:
            if (report_of(f)) begin
              rx_reports++;
              rx_report_cycle = rx_mon_last;
            end
          default: ;
        endcase
      end
    end
  end

  // Width of the flits at the DUT's pins, and malformed flits that leave the
  // collection together with a complete one
  int          rx_width        = 0;
  int          rx_width_cycle  = 0;
  int          rx_pairs        = 0;
  flit_t       rx_pair_flit    = '0;

  always @(posedge clk)
    if (rx_mon_done) begin
      if (count_lanes(rx_mon_mask) != rx_width)
        rx_width_cycle = rx_mon_last;
      rx_width = count_lanes(rx_mon_mask);
      if (rx_mon_dropped) begin
        rx_pairs++;
        rx_pair_flit = rx_mon_flit;
      end
    end

  // ============================================= flits at the guard's end ==
  // Flits whose last word reaches pcs_rx within a few flit slots of the end
  // of the DUT's reset guard, counted afresh at each release of rst_n. The
  // phase is the word cycle of the DUT's two-lane slot in which that last
  // word arrived. Flits of one stream all share it.
  int          dut_rise      = 0;
  int          guard_flits   = 0;
  int          guard_others  = 0;
  int          guard_phase   = -1;

  always @(posedge clk) begin
    if (rst_n && dut_high == 0) begin
      dut_rise     = cycle;
      guard_flits  = 0;
      guard_others = 0;
      guard_phase  = -1;
    end
    if (rx_mon_done && dut_mode == 1 && rx_mon_last >= dut_rise + REF_GUARD_CYCLES - 16
        && rx_mon_last < dut_rise + REF_GUARD_CYCLES + 24) begin
      int phase;
      phase = ((rx_mon_last - dut_slot_cycle) % 4 + 4) % 4;
      guard_flits++;
      if (!rx_mon_intact || !is_init(rx_mon_flit) || !seen_of(rx_mon_flit)
          || (guard_phase >= 0 && phase != guard_phase))
        guard_others++;
      if (guard_phase < 0)
        guard_phase = phase;
    end
  end

  // ============================================ far transmit flit tracking ==
  int far_frame_next  = 0;
  int far_rewinds     = 0;
  int far_rewind_cycle = 0;
  int far_naks        = 0;
  int far_nak_ack     = -1;
  bit far_in_init     = 0;
  logic [11:0] far_seq_next = '0;
  logic [11:0] far_last_seq = '0;
  bit far_replaying   = 0;
  int far_discarded   = 0;
  int far_crc_errors  = 0;
  int far_protocol    = 0;
  int far_clears      = 0;
  logic [11:0] far_oldest_was  = '0;
  logic [11:0] far_oldest_clear = '0;
  logic [11:0] to_dut_seq_clear    = '0;
  int          far_episode_base    = 0;
  int          far_episode_sent    = 0;
  int          far_acked_lost      = 0;

  always @(posedge clk) begin
    far_oldest_was <= far_oldest;
    if (far_mode == 1 && far_ev.discard) begin
      far_discarded   += int'(far_ev.discarded);
      far_oldest_clear = far_oldest_was;
      to_dut_seq_clear = to_dut_last_seq;
      if (far_episode_sent > 0)
        far_acked_lost += max_of(0, far_episode_sent - seq_diff(far_seq_next, far_oldest_was)
                                    - max_of(0, to_dut_board.expect_id - far_episode_base));
    end
    if (far_ev.crc_error && far_mode == 1)
      far_crc_errors++;
    if (far_ev.protocol_error && far_mode == 1)
      far_protocol++;
    if (far_mon_done) begin
      flit_t f;
      f = far_mon_flit;
      if (!far_mon_intact && kind_of(f) != REF_DATA)
        fail("far end sent a flit with a bad CRC");
      if (is_init(f)) begin
        if (!far_in_init) begin
          if (far_frame_next > to_dut_board.loss_upto)
            to_dut_board.loss_upto = far_frame_next;
          far_clears++;
          far_episode_sent = 0;
        end
        far_in_init  = 1;
        far_seq_next = '0;
      end else begin
        far_in_init = 0;
        if (kind_of(f) == REF_DATA) begin
          if (seq_of(f) == far_seq_next) begin
            if (far_episode_sent == 0)
              far_episode_base = payload_id(f[447:0]);
            far_episode_sent++;
            far_frame_next = payload_id(f[447:0]) + 1;
            far_seq_next   = far_seq_next + 12'd1;
            far_replaying  = 0;
          end else begin
            if (!far_replaying || seq_of(f) != far_last_seq + 12'd1) begin
              far_rewinds++;
              far_rewind_cycle = far_mon_first;
            end
            far_replaying = 1;
          end
          far_last_seq = seq_of(f);
        end else if (kind_of(f) == REF_NAK) begin
          far_naks++;
          if (far_nak_ack < 0)
            far_nak_ack = int'(ack_of(f));
        end
      end
    end
  end

  // ========================================== outputs held during reset ==
  always @(posedge clk) begin
    if (dut_mode == 0) begin
      if (dut_sw_rx_valid)
        fail("sw_rx_valid high during rst_n");
      if (dut_sw_tx_credit)
        fail("sw_tx_credit high during rst_n");
    end
  end

  // ========================================================= task sampling ==
  // Tasks read these copies, taken mid-cycle, so that a task resumed at a
  // clock edge sees the values of the cycle that just ended, whichever way
  // the simulator orders it against the design's updates.
  int          now           = 0;
  logic        last_en          = 1'b0;
  logic        last_awready     = 1'b0;
  logic        last_wready      = 1'b0;
  logic        last_bvalid      = 1'b0;
  logic [1:0]  last_bresp       = '0;
  logic        last_arready     = 1'b0;
  logic        last_rvalid      = 1'b0;
  logic [31:0] last_rdata       = '0;
  logic [1:0]  last_rresp       = '0;
  logic        last_irq         = 1'b0;
  logic        last_axi_rst_n   = 1'b0;
  logic [1:0]  last_far_link    = '0;
  logic [7:0]  last_far_tx_mask = '0;

  always @(negedge clk) begin
    now           = cycle;
    last_en          = axi_clk_en;
    last_awready     = slave_awready;
    last_wready      = slave_wready;
    last_bvalid      = slave_bvalid;
    last_bresp       = slave_bresp;
    last_arready     = slave_arready;
    last_rvalid      = slave_rvalid;
    last_rdata       = slave_rdata;
    last_rresp       = slave_rresp;
    last_irq         = axi_irq;
    last_axi_rst_n   = axi_rst_n;
    last_far_link    = far_link;
    last_far_tx_mask = far_tx_mask;
  end

  // ============================================================ AXI master ==
  // Tasks act a tenth of a cycle after the edge, so what they drive is
  // first sampled at the next edge.
  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic axi_edge();
    do
      tick();
    while (!last_en);
  endtask

  // Write with AW and W presented aw_wait and w_wait axi_clk cycles late.
  // resp 2'b11 marks an access dropped by axi_rst_n.
  task automatic axi_write_ex(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input int aw_wait, input int w_wait,
                              output logic [1:0] resp);
    bit aw_on;
    bit w_on;
    bit aw_done;
    bit w_done;
    int n;
    aw_on   = 0;
    w_on    = 0;
    aw_done = 0;
    w_done  = 0;
    n       = 0;
    resp    = 2'b11;
    master_bready <= 1'b1;
    forever begin
      if (!aw_done && !aw_on && n >= aw_wait) begin
        master_awaddr  <= addr;
        master_awvalid <= 1'b1;
        aw_on = 1;
      end
      if (!w_done && !w_on && n >= w_wait) begin
        master_wdata  <= data;
        master_wstrb  <= strb;
        master_wvalid <= 1'b1;
        w_on = 1;
      end
      axi_edge();
      n++;
      if (aw_on && last_awready) begin
        aw_on   = 0;
        aw_done = 1;
        master_awvalid <= 1'b0;
      end
      if (w_on && last_wready) begin
        w_on   = 0;
        w_done = 1;
        master_wvalid <= 1'b0;
      end
      if (last_bvalid) begin
        resp = last_bresp;
        master_bready <= 1'b0;
        return;
      end
      if (!last_axi_rst_n || n > 400) begin
        if (last_axi_rst_n)
          fail($sformatf("AXI write to %03h never completed", addr));
        master_awvalid <= 1'b0;
        master_wvalid  <= 1'b0;
        master_bready  <= 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read_ex(input logic [11:0] addr, input int ar_wait,
                             output logic [31:0] data, output logic [1:0] resp);
    bit ar_on;
    bit ar_done;
    int n;
    ar_on   = 0;
    ar_done = 0;
    n       = 0;
    resp    = 2'b11;
    data    = '0;
    master_rready <= 1'b1;
    forever begin
      if (!ar_done && !ar_on && n >= ar_wait) begin
        master_araddr  <= addr;
        master_arvalid <= 1'b1;
        ar_on = 1;
      end
      axi_edge();
      n++;
      if (ar_on && last_arready) begin
        ar_on   = 0;
        ar_done = 1;
        master_arvalid <= 1'b0;
      end
      if (last_rvalid) begin
        data = last_rdata;
        resp = last_rresp;
        master_rready <= 1'b0;
        return;
      end
      if (!last_axi_rst_n || n > 400) begin
        if (last_axi_rst_n)
          fail($sformatf("AXI read of %03h never completed", addr));
        master_arvalid <= 1'b0;
        master_rready  <= 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_edge();
    axi_write_ex(addr, data, strb, 0, 0, resp);
    if (resp != OKAY)
      fail($sformatf("write to %03h answered %0d", addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_edge();
    axi_read_ex(addr, 0, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("%s reads %08h (mask %08h, expected %08h)", what, data, mask, value));
  endtask

  // ===================================================== AXI slave checker ==
  // The slave's handshakes follow the interface description, section 1.3.
  bit          check_s1       = 0;
  bit          check_s2       = 0;
  int          check_settle   = 4;
  bit          check_aw_held  = 0;
  bit          check_w_held   = 0;
  bit          check_b_wait   = 0;
  bit          check_r_wait   = 0;
  bit          check_r_fresh  = 0;
  logic [11:0] check_aw_addr  = '0;
  logic [31:0] check_w_data   = '0;
  logic [3:0]  check_w_strb   = '0;
  logic [1:0]  check_b_resp   = '0;
  logic [31:0] check_r_value  = '0;
  bit          check_r_known  = 0;
  logic [1:0]  check_r_resp   = '0;
  logic [11:0] check_r_addr   = '0;
  logic [31:0] check_r_hold   = '0;
  int          check_effect_cycle = 0;
  int          check_effects  = 0;
  logic [15:0] shadow_replay_timer = 16'd512;
  logic [3:0]  shadow_irq_enable   = '0;
  int          irq_enable_cycle = 0;

  function automatic bit reg_mapped(logic [11:0] a);
    return a inside {A_ID, A_LANE_DISABLE, A_REPLAY_TIMER, A_ERROR_INJECT, A_STATUS,
                     A_IRQ_STATUS, A_IRQ_ENABLE, A_TX_DATA_FLITS, A_RX_DATA_FLITS,
                     A_CRC_ERRORS, A_SEQ_ERRORS, A_NAKS_SENT, A_NAKS_RECEIVED,
                     A_REPLAYS, A_INIT_DISCARDED, A_WIDTH_CHANGES, A_PROTOCOL_ERRORS};
  endfunction

  function automatic bit reg_known(logic [11:0] a, output logic [31:0] v);
    v = '0;
    case (a)
      A_ID:           v = 32'h4C4C_0001;
      A_LANE_DISABLE: v = {24'd0, shadow_lane_disable};
      A_REPLAY_TIMER: v = {16'd0, shadow_replay_timer};
      A_ERROR_INJECT: v = '0;
      A_IRQ_ENABLE:   v = {28'd0, shadow_irq_enable};
      default:        if (reg_mapped(a)) return 0;
    endcase
    return 1;
  endfunction

  function void shadow_write(logic [11:0] a, logic [31:0] d, logic [3:0] s);
    case (a)
      A_LANE_DISABLE: if (s[0]) shadow_lane_disable = d[7:0];
      A_REPLAY_TIMER: begin
        if (s[0]) shadow_replay_timer[7:0]  = d[7:0];
        if (s[1]) shadow_replay_timer[15:8] = d[15:8];
      end
      A_IRQ_ENABLE: if (s[0]) begin
        shadow_irq_enable    = d[3:0];
        irq_enable_cycle = cycle;
      end
      A_ERROR_INJECT: if (s[0] && d[0] && dut_mode == 1 && dut_high > 8)
        inject_expected = 1;
      default: ;
    endcase
  endfunction

  function void shadow_defaults();
    shadow_lane_disable  = '0;
    shadow_replay_timer  = 16'd512;
    shadow_irq_enable    = '0;
    irq_enable_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    if (axi_clk_en) begin
      bit         in_reset;
      bit         aw_hs;
      bit         w_hs;
      bit         ar_hs;
      logic [31:0] v;
      in_reset = !check_s2;
      aw_hs = master_awvalid && slave_awready;
      w_hs  = master_wvalid && slave_wready;
      ar_hs = master_arvalid && slave_arready;

      // outputs of the axi_clk cycle that ends here
      if (in_reset) begin
        if (check_settle == 0 && (slave_awready || slave_wready || slave_bvalid || slave_arready || slave_rvalid || axi_irq))
          fail("AXI ready, valid or axi_irq high while axi_rst_n holds the slave in reset");
        if (aw_hs || w_hs || ar_hs)
          fail("AXI handshake accepted while the slave is in reset");
      end else if (check_settle == 0) begin
        if (slave_awready != (!check_aw_held && !check_b_wait))
          fail($sformatf("AWREADY %0d, expected %0d", slave_awready, !check_aw_held && !check_b_wait));
        if (slave_wready != (!check_w_held && !check_b_wait))
          fail($sformatf("WREADY %0d, expected %0d", slave_wready, !check_w_held && !check_b_wait));
        if (slave_bvalid != check_b_wait)
          fail($sformatf("BVALID %0d, expected %0d", slave_bvalid, check_b_wait));
        if (slave_arready != !check_r_wait)
          fail($sformatf("ARREADY %0d, expected %0d", slave_arready, !check_r_wait));
        if (slave_rvalid != check_r_wait)
          fail($sformatf("RVALID %0d, expected %0d", slave_rvalid, check_r_wait));
        if (slave_bvalid && check_b_wait && slave_bresp != check_b_resp)
          fail($sformatf("BRESP %0d for %03h, expected %0d", slave_bresp, check_aw_addr, check_b_resp));
        if (slave_rvalid && check_r_wait) begin
          if (slave_rresp != check_r_resp)
            fail($sformatf("RRESP %0d for %03h, expected %0d", slave_rresp, check_r_addr, check_r_resp));
          if (check_r_known && slave_rdata != check_r_value)
            fail($sformatf("RDATA %08h for %03h, expected %08h", slave_rdata, check_r_addr, check_r_value));
          if (!check_r_fresh && slave_rdata != check_r_hold)
            fail("RDATA changed while RVALID waited for RREADY");
          check_r_hold  = slave_rdata;
          check_r_fresh = 0;
        end
        if (shadow_irq_enable == '0 && cycle - irq_enable_cycle > 4 && axi_irq)
          fail("axi_irq high with IRQ_ENABLE zero");
      end

      // slave state after this edge
      if (in_reset) begin
        check_aw_held = 0;
        check_w_held  = 0;
        check_b_wait  = 0;
        check_r_wait  = 0;
        shadow_defaults();
      end else begin
        if (ar_hs) begin
          check_r_wait  = 1;
          check_r_fresh = 1;
          check_r_addr  = master_araddr;
          check_r_known = reg_known(master_araddr, v);
          check_r_value = v;
          check_r_resp  = reg_mapped(master_araddr) ? OKAY : SLVERR;
        end else if (slave_rvalid && master_rready) begin
          check_r_wait = 0;
        end
        if (check_aw_held && check_w_held) begin
          check_aw_held = 0;
          check_w_held  = 0;
          check_b_wait  = 1;
          check_b_resp  = reg_mapped(check_aw_addr) ? OKAY : SLVERR;
          check_effect_cycle = cycle + 1;
          check_effects++;
          if (reg_mapped(check_aw_addr))
            shadow_write(check_aw_addr, check_w_data, check_w_strb);
        end else if (slave_bvalid && master_bready) begin
          check_b_wait = 0;
        end
        if (aw_hs) begin
          check_aw_held = 1;
          check_aw_addr = master_awaddr;
        end
        if (w_hs) begin
          check_w_held = 1;
          check_w_data = master_wdata;
          check_w_strb = master_wstrb;
        end
      end

      if (check_settle > 0)
        check_settle--;
      if (check_s2 != check_s1)
        check_settle = 1;
      check_s2 = check_s1;
      check_s1 = axi_rst_n;
    end
  end

  // ============================================================== helpers ==
  task automatic wait_cycles(input int n);
    repeat (n) tick();
  endtask

  task automatic pulse_d2f_corrupt(input logic [3:0] kinds);
    to_far_kinds   <= kinds;
    to_far_corrupt <= 1'b1;
    tick();
    to_far_corrupt <= 1'b0;
  endtask

  task automatic pulse_f2d_corrupt(input logic [3:0] kinds);
    to_dut_kinds   <= kinds;
    to_dut_corrupt <= 1'b1;
    tick();
    to_dut_corrupt <= 1'b0;
  endtask

  task automatic wait_dut_link(input logic [1:0] state, input int limit, input string what);
    logic [31:0] data;
    int          start;
    start = now;
    data  = '0;
    while (now - start < limit) begin
      reg_read(A_STATUS, data);
      if (data[1:0] == state)
        break;
      wait_cycles(16);
    end
    if (data[1:0] != state)
      fail($sformatf("%s: STATUS link state %0d after %0d cycles, expected %0d", what, data[1:0], now - start, state));
  endtask

  task automatic wait_far_link(input logic [1:0] state, input int limit, input string what);
    int start;
    start = now;
    while (last_far_link != state && now - start < limit)
      tick();
    if (last_far_link != state)
      fail($sformatf("%s: far end link state %0d after %0d cycles, expected %0d", what, last_far_link, now - start, state));
  endtask

  task automatic start_up(input int delay_d2f, input int delay_f2d);
    to_far_delay = delay_d2f;
    to_dut_delay = delay_f2d;
    rst_n     <= 1'b0;
    far_rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(16);
    rst_n     <= 1'b1;
    far_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_cycles(8);
    wait_dut_link(REF_UP, 2000, "start-up");
    wait_far_link(REF_UP, 2000, "start-up");
    $display("NOTE %s: link up at cycle %0d, delays %0d and %0d cycles", test_name, now, to_far_delay, to_dut_delay);
  endtask

  task automatic set_dead(input logic [7:0] to_far, input logic [7:0] to_dut);
    to_far_dead    <= to_far;
    far_lane_ok <= ~to_far;
    to_dut_dead    <= to_dut;
    dut_lane_ok <= ~to_dut;
  endtask

  // drain both streams
  task automatic drain(input int limit);
    int start;
    start = now;
    dut_tx_mode  = 0;
    far_tx_mode  = 0;
    dut_rx_stall <= 1'b0;
    far_rx_stall <= 1'b0;
    wait_cycles(20);
    while (now - start < limit &&
           (to_far_board.expect_id < sw_dut_next || to_dut_board.expect_id < sw_far_next))
      wait_cycles(8);
    wait_cycles(40);
  endtask

  function void close_boards();
    check(dut_last_credit == 6'(dut_freed >> 2),
          $sformatf("credit field %0d after %0d entries freed outside INIT", dut_last_credit, dut_freed));
    if (to_far_board.expect_id < sw_dut_next && sw_dut_next > to_far_board.loss_upto)
      fail($sformatf("dut to far: payloads %0d to %0d never delivered", to_far_board.expect_id, sw_dut_next - 1));
    if (to_dut_board.expect_id < sw_far_next && sw_far_next > to_dut_board.loss_upto)
      fail($sformatf("far to dut: payloads %0d to %0d never delivered", to_dut_board.expect_id, sw_far_next - 1));
    $display("NOTE %s: dut to far %0d delivered, %0d lost; far to dut %0d delivered, %0d lost",
             test_name, to_far_board.count, to_far_board.lost, to_dut_board.count, to_dut_board.lost);
  endfunction

  task automatic finish_run();
    int total;
    finished = 1;
    if (inject_expected != 0)
      fail("ERROR_INJECT was written but no data flit carried the inverted CRC bit");
    total = errors + tx_mon_errors + sw_dut_errors + sw_far_errors;
    $display("NOTE %s: %0d cycles, %0d DUT flits checked, %0d check failures", test_name, now, dut_flits, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // counter against bench count
  task automatic expect_counter(input logic [11:0] addr, input int value, input string name);
    logic [31:0] data;
    int          want;
    want = value > 65535 ? 65535 : value;
    reg_read(addr, data);
    check(data == 32'(want), $sformatf("%s reads %0d, bench counted %0d", name, data, want));
  endtask

  task automatic expect_counter_min(input logic [11:0] addr, input int value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    check(int'(data) >= value && data <= 32'hFFFF,
          $sformatf("%s reads %0d, bench saw at least %0d", name, data, value));
  endtask

  task automatic clear_counters();
    for (logic [11:0] a = A_TX_DATA_FLITS; a <= A_PROTOCOL_ERRORS; a += 12'd4)
      reg_write(a, 32'h0);
  endtask

  // bench counts
  typedef struct {
    int tx_data;
    int rx_data;
    int crc;
    int seq;
    int naks_sent;
    int naks_rx;
    int replays;
    int discard;
  } tally_t;

  function automatic tally_t tally_now();
    tally_t t;
    t.tx_data   = dut_new_flits;
    t.rx_data   = to_dut_board.count;
    t.crc       = rx_bad;
    t.seq       = predicted_gaps;
    t.naks_sent = dut_naks_sent;
    t.naks_rx   = rx_naks_intact;
    t.replays   = dut_rewinds_seen;
    t.discard   = discard_expect;
    return t;
  endfunction

  // counters after a drain
  task automatic check_counters(input tally_t base, input int protocol, input int widths);
    tally_t counted;
    counted = tally_now();
    expect_counter(A_TX_DATA_FLITS, counted.tx_data - base.tx_data, "TX_DATA_FLITS");
    expect_counter(A_RX_DATA_FLITS, counted.rx_data - base.rx_data, "RX_DATA_FLITS");
    expect_counter(A_CRC_ERRORS, counted.crc - base.crc, "CRC_ERRORS");
    expect_counter(A_SEQ_ERRORS, counted.seq - base.seq, "SEQ_ERRORS");
    expect_counter(A_NAKS_SENT, counted.naks_sent - base.naks_sent, "NAKS_SENT");
    expect_counter(A_NAKS_RECEIVED, counted.naks_rx - base.naks_rx, "NAKS_RECEIVED");
    if (counted.replays == base.replays)
      expect_counter(A_REPLAYS, 0, "REPLAYS");
    else
      expect_counter_min(A_REPLAYS, counted.replays - base.replays, "REPLAYS");
    expect_counter(A_INIT_DISCARDED, counted.discard - base.discard, "INIT_DISCARDED");
    if (widths >= 0)
      expect_counter(A_WIDTH_CHANGES, widths, "WIDTH_CHANGES");
    expect_counter(A_PROTOCOL_ERRORS, protocol, "PROTOCOL_ERRORS");
  endtask

  function automatic logic [31:0] status_word(logic [1:0] link, logic [7:0] tx_mask,
                                              logic [7:0] rx_lanes, logic [7:0] far_ok);
    return {far_ok, rx_lanes, tx_mask, 6'd0, link};
  endfunction

  // Largest pause in deliveries to either switch after the fault cycle
  task automatic gap_start();
    gap_on       = 1;
    gap_from     = now;
    gap_best     = 0;
    gap_best_end = now;
  endtask

  function automatic int gap_recovery();
    gap_on = 0;
    return gap_best > 8 ? gap_best_end - gap_from : 0;
  endfunction

  // ================================================================ tests ==
  function automatic tally_t no_tally();
    tally_t t;
    t.tx_data   = 0;
    t.rx_data   = 0;
    t.crc       = 0;
    t.seq       = 0;
    t.naks_sent = 0;
    t.naks_rx   = 0;
    t.replays   = 0;
    t.discard   = 0;
    return t;
  endfunction

  task automatic wait_until_rewind(input int seen, input int limit, input bit far_side);
    int start;
    start = now;
    while ((far_side ? far_rewinds : dut_rewinds_seen) == seen && now - start < limit)
      tick();
  endtask

  // ----------------------------------------------------------- workload --
  // Full-width traffic both ways, link delay 12 cycles each way, switch
  // turnaround 4 cycles after the credit pulse.
  task automatic test_workload();
    int to_far_start;
    int to_dut_start;
    int window;
    int tx_x10;
    int rx_x10;

    start_up(12, 12);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(1000);

    window    = 4000;
    to_far_start = to_far_board.count;
    to_dut_start = to_dut_board.count;
    latency_on    = 1;
    wait_cycles(window);
    latency_on    = 0;
    tx_x10 = gbps_x10(to_far_board.count - to_far_start, window);
    rx_x10 = gbps_x10(to_dut_board.count - to_dut_start, window);

    $display("FIGURE tx_gbps %s", gbps_text(tx_x10));
    $display("FIGURE rx_gbps %s", gbps_text(rx_x10));
    $display("FIGURE tx_latency_cycles %0d", tx_latency_worst);
    $display("FIGURE ack_latency_cycles %0d", ack_latency_worst);
    check(tx_x10 >= 4096, $sformatf("transmit rate %s Gb/s at full width", gbps_text(tx_x10)));
    check(rx_x10 >= 4096, $sformatf("receive rate %s Gb/s at full width", gbps_text(rx_x10)));
    check(tx_latency_count > 0 && tx_latency_worst <= 7,
          $sformatf("worst transmit latency %0d cycles over %0d flits", tx_latency_worst, tx_latency_count));
    check(ack_latency_count > 0 && ack_latency_worst <= 11,
          $sformatf("worst acknowledge latency %0d cycles over %0d flits", ack_latency_worst, ack_latency_count));

    expect_reg(A_STATUS, 32'hFFFF_FF03, status_word(REF_UP, 8'hFF, 8'hFF, 8'hFF), "STATUS at full width");
    expect_reg(A_IRQ_STATUS, 32'hFFFF_FFFB, 32'h1, "IRQ_STATUS link up only");
    check(!last_irq, "axi_irq low while IRQ_ENABLE is zero");
    reg_write(A_IRQ_ENABLE, 32'h1);
    wait_cycles(4);
    check(last_irq, "axi_irq high once the link-up bit is enabled");
    reg_write(A_IRQ_STATUS, 32'h1);
    wait_cycles(4);
    check(!last_irq, "axi_irq low after IRQ_STATUS bit 0 is written with 1");
    expect_reg(A_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS bit 0 cleared");
    reg_write(A_IRQ_ENABLE, 32'h0);

    drain(3000);
    close_boards();
    check(dut_init_episodes == 1, $sformatf("one init exchange (%0d seen)", dut_init_episodes));
    check_counters(no_tally(), 0, -1);
  endtask

  // ---------------------------------------------------------------- crc --
  task automatic test_crc();
    int naks;
    int seen;
    int far_seen;
    int injected;
    int far_crc;
    int start;
    int latency;

    // first data flit damaged both ways
    pulse_d2f_corrupt(4'b0010);
    pulse_f2d_corrupt(4'b0010);
    start_up(12, 12);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(500);
    check(to_far_bad_data == 1 && to_dut_bad_data == 1, "first data flit after init damaged in both directions");
    check(dut_first_nak_ack == 4095, $sformatf("NAK for a damaged first flit names ack %0d (4095 expected)", dut_first_nak_ack));
    check(far_nak_ack == 4095 && dut_first_rewind == 0,
          $sformatf("NAK with ack 4095 replays from seq %0d", dut_first_rewind));

    // random bit errors
    to_far_ppm = 4000;
    to_dut_ppm = 4000;
    wait_cycles(2500);
    to_far_ppm = 0;
    to_dut_ppm = 0;
    wait_cycles(1200);
    check(to_far_bad_data + to_far_bad_idle + to_far_bad_nak >= 2 && to_dut_bad_data + to_dut_bad_idle + to_dut_bad_nak >= 2,
          $sformatf("random bit errors: %0d flits to the far end and %0d to the DUT damaged",
                    to_far_bad_data + to_far_bad_idle + to_far_bad_nak + to_far_bad_ctl,
                    to_dut_bad_data + to_dut_bad_idle + to_dut_bad_nak + to_dut_bad_ctl));

    // lost NAK, far end's timer
    naks     = dut_naks_sent;
    far_seen = far_rewinds;
    pulse_d2f_corrupt(4'b0100);
    pulse_f2d_corrupt(4'b0010);
    start = now;
    wait_until_rewind(far_seen, 1500, 1);
    latency = far_rewind_cycle - start;
    check(far_rewinds > far_seen && latency >= 512 && latency <= 700,
          $sformatf("lost NAK to the far end recovered by its 512-cycle replay timer after %0d cycles", latency));
    check(dut_naks_sent == naks + 1,
          $sformatf("one NAK until the replay arrives (%0d sent)", dut_naks_sent - naks));
    wait_cycles(300);

    // lost NAK, DUT's timer
    reg_write(A_REPLAY_TIMER, 32'd300);
    wait_cycles(100);
    seen = dut_rewinds_seen;
    pulse_f2d_corrupt(4'b0100);
    pulse_d2f_corrupt(4'b0010);
    wait_until_rewind(seen, 1500, 0);
    latency = dut_rewind_cycle - dut_oldest_cycle;
    check(dut_rewinds_seen > seen && latency >= 300 && latency <= 324,
          $sformatf("REPLAY_TIMER 300: DUT replays %0d cycles after the last acknowledge arrived", latency));
    wait_cycles(300);

    // replay timer off
    reg_write(A_REPLAY_TIMER, 32'd0);
    wait_cycles(100);
    seen = dut_rewinds_seen;
    pulse_f2d_corrupt(4'b0100);
    pulse_d2f_corrupt(4'b0010);
    wait_cycles(1500);
    check(dut_rewinds_seen == seen, "REPLAY_TIMER 0: no replay in 1500 cycles after a lost NAK");
    far_disable <= 8'h80;
    wait_until_rewind(seen, 600, 0);
    check(dut_rewinds_seen > seen, "a transmit lane mask change rewinds the DUT");
    wait_cycles(400);
    far_disable <= 8'h00;
    reg_write(A_REPLAY_TIMER, 32'd512);
    wait_cycles(800);

    // error injection
    injected = injected_seen;
    far_crc  = far_crc_errors;
    reg_write(A_ERROR_INJECT, 32'h1);
    wait_cycles(400);
    check(injected_seen == injected + 1, "ERROR_INJECT: one data flit with CRC bit 0 inverted");
    check(far_crc_errors == far_crc + 1, "ERROR_INJECT: the far end counted one CRC error");
    dut_tx_mode = 0;
    wait_cycles(200);
    reg_write(A_ERROR_INJECT, 32'h1);
    reg_write(A_ERROR_INJECT, 32'h1);
    expect_reg(A_ERROR_INJECT, 32'hFFFF_FFFF, 32'h0, "ERROR_INJECT reads 0");
    wait_cycles(100);
    check(injected_seen == injected + 1, "ERROR_INJECT waits for a data flit");
    dut_tx_mode = 1;
    wait_cycles(400);
    check(injected_seen == injected + 2, "ERROR_INJECT written twice while waiting: one injection");

    drain(3000);
    close_boards();
    check_counters(no_tally(), 0, -1);
  endtask

  // ------------------------------------------------------------ degrade --
  // One lane change during a replay, recovery measured at the receiving switch
  task automatic degrade_step(input string what, input bit far_replays,
                              input logic [7:0] to_far, input logic [7:0] to_dut,
                              input logic [7:0] mask_after, input logic [7:0] far_ok_after);
    int seen;
    int recovery;
    int fault;
    seen = far_replays ? far_rewinds : dut_rewinds_seen;
    if (far_replays)
      pulse_f2d_corrupt(4'b0010);
    else
      pulse_d2f_corrupt(4'b0010);
    wait_until_rewind(seen, 800, far_replays);
    check((far_replays ? far_rewinds : dut_rewinds_seen) > seen, $sformatf("%s: replay running", what));
    wait_cycles(10);
    gap_start();
    fault = now;
    set_dead(to_far_dead | to_far, to_dut_dead | to_dut);
    wait_cycles(1400);
    recovery = gap_recovery();
    $display("NOTE %s: %s, deliveries resumed %0d cycles after the lane failed",
             test_name, what, recovery);
    check(recovery <= int'(shadow_replay_timer),
          $sformatf("%s: recovery in %0d cycles, within the replay timer", what, recovery));
    expect_reg(A_STATUS, 32'hFF00_FF03, status_word(REF_UP, mask_after, 8'h00, far_ok_after),
               $sformatf("STATUS after %s", what));
    if (to_far != '0)
      check(dut_answer_cycle > fault && dut_answer_echo == far_ok_after && dut_answer_mask == mask_after,
            $sformatf("%s: answer to the far end's report echoes %02h on lanes %02h", what, dut_answer_echo,
                      dut_answer_mask));
  endtask

  task automatic test_degrade();
    logic [31:0] widths;
    logic [31:0] later;

    start_up(40, 40);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(600);
    reg_read(A_WIDTH_CHANGES, widths);

    degrade_step("8 to 4 lanes, lane 6 lost toward the far end", 1'b0, 8'h40, 8'h00, 8'h0F, 8'hBF);
    degrade_step("lane 2 lost both ways", 1'b1, 8'h04, 8'h04, 8'h1B, 8'hBB);
    check(last_far_tx_mask == 8'h1B, $sformatf("far end transmits on lanes %02h after the DUT's report", last_far_tx_mask));
    degrade_step("4 to 2 lanes, lanes 3 to 5 lost toward the far end", 1'b0, 8'h38, 8'h00, 8'h03, 8'h83);
    wait_cycles(600);
    expect_reg(A_STATUS, 32'hFFFF_FF03, status_word(REF_UP, 8'h03, 8'h1B, 8'h83), "STATUS at 2 lanes");

    drain(4000);
    close_boards();
    check(dut_init_episodes == 1, "no init exchange during the lane changes");
    reg_read(A_WIDTH_CHANGES, later);
    check(later - widths == 3, $sformatf("WIDTH_CHANGES counted %0d changes, 3 expected", later - widths));
    expect_reg(A_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS transmit width changed");
    expect_counter(A_TX_DATA_FLITS, dut_new_flits, "TX_DATA_FLITS");
    expect_counter(A_RX_DATA_FLITS, to_dut_board.count, "RX_DATA_FLITS");
    expect_counter(A_INIT_DISCARDED, 0, "INIT_DISCARDED");
    expect_counter(A_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS");
    check(far_protocol == 0, "far end counted no protocol error");
  endtask

  // ----------------------------------------------------------- deadlane --
  task automatic test_deadlane();
    logic [31:0] widths;
    logic [31:0] later;

    set_dead(8'h08, 8'h00);
    start_up(12, 12);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(200);
    expect_reg(A_STATUS, 32'hFFFF_FF03, status_word(REF_UP, 8'h17, 8'hFF, 8'hF7),
               "lane 3 dead toward the far end from reset: STATUS");
    check(last_far_tx_mask == 8'hFF, "far end transmits on all lanes");
    wait_cycles(1000);
    check(health_settled && dut_last_mask == 8'h17, "ordinary flits on lanes 0, 1, 2 and 4");

    reg_read(A_WIDTH_CHANGES, widths);
    reg_write(A_LANE_DISABLE, 32'h02);
    wait_cycles(800);
    check(last_far_tx_mask == 8'h1D, $sformatf("LANE_DISABLE 02: far end uses lanes %02h (1D expected)", last_far_tx_mask));

    // empty cycles inside four-lane flits are skipped
    begin
      logic [31:0] crc_before;
      logic [31:0] crc_after;
      int          naks;
      int          bad;
      reg_read(A_CRC_ERRORS, crc_before);
      naks = dut_naks_sent;
      bad  = rx_bad;
      repeat (40) begin
        to_dut_gap <= 1'b1;
        tick();
        to_dut_gap <= 1'b0;
        wait_cycles(int'($urandom_range(12, 3)));
      end
      wait_cycles(100);
      reg_read(A_CRC_ERRORS, crc_after);
      check(crc_after == crc_before && dut_naks_sent == naks && rx_bad == bad,
            $sformatf("40 empty lane cycles: CRC_ERRORS %0d to %0d, %0d NAKs", crc_before, crc_after, dut_naks_sent - naks));
    end
    expect_reg(A_STATUS, 32'hFFFF_FF03, status_word(REF_UP, 8'h35, 8'h1D, 8'hF7), "LANE_DISABLE 02: STATUS");
    reg_write(A_LANE_DISABLE, 32'h00);
    wait_cycles(800);
    check(last_far_tx_mask == 8'hFF, "LANE_DISABLE 00: far end back on all lanes");
    expect_reg(A_STATUS, 32'hFFFF_FF03, status_word(REF_UP, 8'h17, 8'hFF, 8'hF7), "LANE_DISABLE 00: STATUS");
    reg_read(A_WIDTH_CHANGES, later);
    check(later - widths == 2, $sformatf("WIDTH_CHANGES counted %0d changes, 2 expected", later - widths));

    drain(3000);
    close_boards();
    check(dut_init_episodes == 1, "one init exchange");
    expect_counter(A_TX_DATA_FLITS, dut_new_flits, "TX_DATA_FLITS");
    expect_counter(A_RX_DATA_FLITS, to_dut_board.count, "RX_DATA_FLITS");
    expect_counter(A_INIT_DISCARDED, 0, "INIT_DISCARDED");
    expect_counter(A_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS");
  endtask

  // ----------------------------------------------------------- linkdown --
  task automatic test_linkdown();
    logic [31:0] data;
    int          start;
    int          pulses;
    int          news;

    start_up(12, 12);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    reg_write(A_IRQ_ENABLE, 32'h2);
    reg_write(A_IRQ_STATUS, 32'hF);
    wait_cycles(300);

    // every word lost while lane health stays good: the 4096-cycle rule.
    // The replay timer is off and no new flit follows, so only the rewind
    // on the way UP can recover the flits lost here.
    reg_write(A_REPLAY_TIMER, 32'd0);
    to_far_dead <= 8'hFF;
    wait_cycles(40);
    dut_tx_mode = 0;
    to_dut_dead <= 8'hFF;
    start = now;
    wait_cycles(3900);
    reg_read(A_STATUS, data);
    check(data[1:0] == REF_UP && !last_irq, $sformatf("still UP %0d cycles after the last flit", now - start));
    while (now - start < 4096 + 12 + 60)
      tick();
    reg_read(A_STATUS, data);
    check(data[1:0] == REF_DOWN, $sformatf("DOWN %0d cycles after the last flit", now - start));
    check(last_irq, "axi_irq raised for link down");
    wait_cycles(20);
    expect_down = 1;
    pulses = sw_dut_pulses;
    news   = dut_new_flits;
    wait_cycles(300);
    expect_down = 0;
    check(dut_down_flits > 20, $sformatf("%0d two-lane reports sent while DOWN", dut_down_flits));
    check(sw_dut_pulses == pulses && dut_new_flits == news, "no switch credit and no new data while DOWN");
    to_far_dead <= 8'h00;
    to_dut_dead <= 8'h00;
    resume_from = now;
    resume_at   = -1;
    wait_dut_link(REF_UP, 2000, "recovery after 4400 cycles without lanes");
    wait_cycles(300);
    check(resume_at > 0 && resume_at - resume_from < 300,
          resume_at < 0 ? "unacknowledged flits replayed on the way UP: none delivered" :
          $sformatf("unacknowledged flits replayed at once on the way UP, first delivered %0d cycles after the lanes returned",
                    resume_at - resume_from));
    reg_write(A_REPLAY_TIMER, 32'd512);
    dut_tx_mode = 1;
    expect_reg(A_IRQ_STATUS, 32'hB, 32'h3, "IRQ_STATUS link down and up again, nothing discarded");
    reg_write(A_IRQ_STATUS, 32'h3);
    wait_cycles(4);
    check(!last_irq, "axi_irq low after IRQ_STATUS cleared");
    wait_cycles(600);

    // lane health lost everywhere
    set_dead(8'hFF, 8'hFF);
    wait_cycles(20);
    reg_read(A_STATUS, data);
    check(data[1:0] == REF_DOWN, "DOWN at once when fewer than two lanes are usable");
    wait_cycles(20);
    expect_down = 1;
    wait_cycles(400);
    expect_down = 0;
    set_dead(8'h00, 8'h00);
    resume_from = now;
    resume_at   = -1;
    wait_dut_link(REF_UP, 2000, "recovery after lane health returns");
    wait_cycles(300);
    check(resume_at > 0 && resume_at - resume_from < 300,
          resume_at < 0 ? "lane health back: no flit delivered" :
          $sformatf("lane health back: first flit delivered %0d cycles after the lanes returned", resume_at - resume_from));
    wait_cycles(600);

    drain(3000);
    close_boards();
    check(dut_init_episodes == 1, "no init exchange, so nothing lost or repeated");
    expect_counter(A_INIT_DISCARDED, 0, "INIT_DISCARDED");
    expect_counter(A_TX_DATA_FLITS, dut_new_flits, "TX_DATA_FLITS");
    expect_counter(A_RX_DATA_FLITS, to_dut_board.count, "RX_DATA_FLITS");
    expect_counter(A_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS");
    check(far_protocol == 0, "far end counted no protocol error");
  endtask

  // ------------------------------------------------------------- resets --
  task automatic assert_dut_reset();
    rst_n <= 1'b0;
    to_far_board.loss_upto = sw_dut_next + 1;
    dut_was_reset   = 1;
    inject_expected = 0;
  endtask

  task automatic release_dut_reset();
    rst_n <= 1'b1;
    if (sw_dut_next > to_far_board.loss_upto)
      to_far_board.loss_upto = sw_dut_next;
    dut_frame_next = sw_dut_next;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] count_before;
    int          far_disc;
    int          to_dut_lost;
    int          acked_undelivered;
    int          far_sent;
    int          far_framed;
    int          episodes;
    int          discard_base;
    tally_t      base;

    start_up(12, 12);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    reg_write(A_IRQ_ENABLE, 32'h9);
    wait_cycles(300);

    // counts for rst_n to clear
    pulse_d2f_corrupt(4'b0010);
    pulse_f2d_corrupt(4'b0010);
    far_disable <= 8'h80;
    wait_cycles(400);
    far_disable <= 8'h00;
    wait_cycles(400);
    for (logic [11:0] a = A_TX_DATA_FLITS; a <= A_PROTOCOL_ERRORS; a += 12'd4) begin
      reg_read(a, data);
      $display("NOTE %s: counter %03h holds %0d before rst_n", test_name, a, data);
    end

    // rst_n alone in mid-traffic
    far_disc = far_discarded;
    to_dut_lost = to_dut_board.lost;
    episodes = far_clears;
    assert_dut_reset();
    wait_cycles(8);
    expect_reg(A_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS during rst_n reads its reset value");
    for (logic [11:0] a = A_TX_DATA_FLITS; a <= A_PROTOCOL_ERRORS; a += 12'd4)
      expect_reg(a, 32'hFFFF_FFFF, 32'h0, $sformatf("counter %03h during rst_n", a));
    reg_write(A_ERROR_INJECT, 32'h1);
    reg_write(A_RX_DATA_FLITS, 32'h0);
    expect_reg(A_IRQ_ENABLE, 32'hF, 32'h9, "IRQ_ENABLE keeps its value during rst_n");
    release_dut_reset();
    base = tally_now();
    wait_dut_link(REF_UP, 2000, "link up after rst_n");
    wait_cycles(400);
    check(far_clears == episodes + 1, "far end saw the DUT's init and cleared once");
    acked_undelivered = seq_diff(far_oldest_clear, to_dut_seq_clear + 12'd1);
    if (acked_undelivered > 2048)
      acked_undelivered -= 4096;
    $display("NOTE %s: rst_n: far end discarded %0d unacknowledged flits, %0d acknowledged ones were in the DUT",
             test_name, far_discarded - far_disc, acked_undelivered);
    check(far_discarded - far_disc > 0, "far end discarded and counted its unacknowledged flits");
    check(to_dut_board.lost - to_dut_lost == far_discarded - far_disc + acked_undelivered,
          $sformatf("far to DUT: %0d flits lost, the far end's %0d unacknowledged plus %0d in the emptied receive buffer",
                    to_dut_board.lost - to_dut_lost, far_discarded - far_disc, acked_undelivered));
    expect_reg(A_IRQ_ENABLE, 32'hF, 32'h9, "IRQ_ENABLE unchanged by rst_n");

    // far end reset, receive buffer full
    dut_rx_stall <= 1'b1;
    wait_cycles(600);
    reg_write(A_IRQ_STATUS, 32'hF);
    discard_base = discard_expect;
    far_sent   = sw_far_next;
    far_framed = far_frame_next;
    to_dut_lost   = to_dut_board.lost;
    far_rst_n <= 1'b0;
    if (sw_far_next > to_dut_board.loss_upto)
      to_dut_board.loss_upto = sw_far_next;
    wait_cycles(16);
    far_rst_n <= 1'b1;
    require_unseen = 1;

    // The far end ignores the DUT's init flits for its guard time, so the
    // wait covers that and several round trips after it.
    wait_cycles(REF_GUARD_CYCLES + 400);
    reg_read(A_STATUS, data);
    check(data[1:0] == REF_INIT && last_far_link == REF_INIT,
          "both ends stay in INIT while the DUT's receive buffer holds flits");
    check(dut_init_flits > 0 && dut_last_seen_bit == 0, "DUT's init flits say not seen while its buffer is full");
    require_unseen = 0;
    dut_rx_stall <= 1'b0;
    wait_dut_link(REF_UP, 2000, "link up after the far end's reset");
    wait_cycles(200);
    $display("NOTE %s: far end reset: DUT discarded %0d unacknowledged flits",
             test_name, discard_expect - discard_base);
    check(discard_expect - discard_base > 0, "the DUT had unacknowledged flits to discard");
    expect_counter(A_INIT_DISCARDED, discard_expect, "INIT_DISCARDED after the far end's reset");
    expect_reg(A_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS flits discarded at init");
    check(last_irq, "axi_irq raised for discarded flits");

    // no credit for entries drained in INIT
    dut_rx_stall <= 1'b1;
    wait_cycles(700);
    dut_rx_stall <= 1'b0;
    wait_cycles(300);
    expect_counter(A_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS after the receive buffer filled again");

    check(to_dut_board.lost - to_dut_lost <= far_sent - far_framed,
          $sformatf("far end reset lost %0d flits, only those it never sent (%0d)",
                    to_dut_board.lost - to_dut_lost, far_sent - far_framed));

    // far end reset in full traffic
    wait_cycles(int'($urandom_range(300, 100)));
    discard_base = discard_expect;
    far_rst_n <= 1'b0;
    if (sw_far_next > to_dut_board.loss_upto)
      to_dut_board.loss_upto = sw_far_next;
    wait_cycles(12);
    far_rst_n <= 1'b1;
    wait_dut_link(REF_UP, 2000, "link up after the second far end reset");
    wait_cycles(200);
    $display("NOTE %s: second far end reset: DUT discarded %0d unacknowledged flits",
             test_name, discard_expect - discard_base);
    expect_counter(A_INIT_DISCARDED, discard_expect, "INIT_DISCARDED after the second far end reset");

    // axi_rst_n alone in mid-traffic
    reg_write(A_LANE_DISABLE, 32'h80);
    reg_write(A_REPLAY_TIMER, 32'd1000);
    reg_write(A_IRQ_ENABLE, 32'hF);
    wait_cycles(800);
    expect_reg(A_STATUS, 32'h0000_FF03, status_word(REF_UP, 8'h0F, 8'h00, 8'h00), "LANE_DISABLE 80: STATUS");
    reg_read(A_TX_DATA_FLITS, count_before);
    episodes = dut_init_episodes;
    axi_rst_n <= 1'b0;
    wait_cycles(8);
    axi_rst_n <= 1'b1;
    wait_cycles(4);
    expect_reg(A_LANE_DISABLE, 32'hFFFF_FFFF, 32'h0, "LANE_DISABLE back to 0 after axi_rst_n");
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'd512, "REPLAY_TIMER back to 512 after axi_rst_n");
    expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE back to 0 after axi_rst_n");
    expect_reg(A_IRQ_STATUS, 32'hFFFF_FFFB, 32'h0, "IRQ_STATUS cleared by axi_rst_n");
    check(!last_irq, "axi_irq low after axi_rst_n");
    reg_read(A_TX_DATA_FLITS, data);
    check(data >= count_before && count_before > 0, $sformatf("TX_DATA_FLITS kept its count (%0d, then %0d)", count_before, data));
    wait_cycles(800);
    expect_reg(A_STATUS, 32'h0000_FF03, status_word(REF_UP, 8'hFF, 8'h00, 8'h00), "full width again after axi_rst_n");
    check(dut_init_episodes == episodes, "the link kept running through axi_rst_n");

    drain(3000);
    close_boards();
    expect_counter(A_TX_DATA_FLITS, dut_new_flits - base.tx_data, "TX_DATA_FLITS since rst_n");
    expect_counter(A_RX_DATA_FLITS, to_dut_board.count - base.rx_data, "RX_DATA_FLITS since rst_n");
    expect_counter(A_INIT_DISCARDED, discard_expect, "INIT_DISCARDED");
    check(far_protocol == 0, "far end counted no protocol error");
  endtask

  // ----------------------------------------------------------- lateinit --
  // The DUT is reset a few cycles after the far end goes UP, so the far
  // end's last init flits, which have seen set, reach the DUT after its
  // reset. They must not complete the DUT's new INIT. The first flit that
  // the DUT takes after its guard is then an init flit with seen set. It
  // completes INIT and is also the first to give the DUT a transmit mask,
  // and the four rounds meet it in each word cycle of the DUT's flit slot.
  task automatic test_lateinit();
    int          offsets [4];
    int          clears;
    int          seen_inits;
    int          release_at;
    int          far_disc;
    int          to_dut_lost;
    int          acked_lost;
    logic [3:0]  phases;

    offsets      = '{4, 10, 7, 13};
    phases       = '0;
    to_far_delay = 40;
    to_dut_delay = 40;
    dut_tx_mode  = 1;
    far_tx_mode  = 1;
    rst_n     <= 1'b0;
    far_rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    wait_cycles(16);
    far_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    reg_write(A_IRQ_ENABLE, 32'h8);

    // The far end's guard is over when the DUT's first init flits reach
    // it, so it answers them with seen set before it goes UP.
    wait_cycles(REF_GUARD_CYCLES + 8);
    rst_n <= 1'b1;

    far_disc    = far_discarded;
    to_dut_lost = to_dut_board.lost;
    acked_lost  = far_acked_lost;
    for (int round = 0; round < 4; round++) begin
      wait_far_link(REF_UP, 2000, $sformatf("round %0d: far end up", round));
      $display("NOTE %s: round %0d: far end UP at cycle %0d, rst_n in %0d cycles",
               test_name, round, now, offsets[round]);
      wait_cycles(offsets[round]);
      clears     = far_clears;
      seen_inits = rx_seen_inits;
      assert_dut_reset();

      // The far end restarts on the DUT's first init flit, so its flits
      // keep their phase against the DUT's slot from round to round. One
      // empty cycle toward the DUT moves them a word cycle later.
      to_dut_gap <= round > 0;
      tick();
      to_dut_gap <= 1'b0;
      wait_cycles(7);
      release_dut_reset();
      release_at = now;

      // Init flits that reach the DUT before the far end restarts are
      // all from the episode that ended.
      wait_far_link(REF_INIT, 200, $sformatf("round %0d: far end restarts", round));
      check(rx_seen_inits > seen_inits,
            $sformatf("round %0d: %0d init flits with seen set from before rst_n reached the DUT after it",
                      round, rx_seen_inits - seen_inits));
      wait_far_link(REF_UP, 1000, $sformatf("round %0d: far end up again", round));
      check(dut_up_cycle - release_at >= 512 && dut_up_cycle - release_at < 560,
            $sformatf("round %0d: DUT's first flit of UP at the pins %0d cycles after rst_n rose",
                      round, dut_up_cycle - release_at));
      check(guard_flits > 0 && guard_others == 0,
            $sformatf("round %0d: %0d flits reached pcs_rx at the guard's end, init with seen set, in word cycle %0d",
                      round, guard_flits - guard_others, guard_phase));
      if (guard_phase >= 0)
        phases[guard_phase] = 1'b1;
      check(far_clears == clears + 1,
            $sformatf("round %0d: far end cleared its state once (%0d clears)", round, far_clears - clears));
    end
    check(phases == 4'hF, $sformatf("INIT completed at the guard's end in every word cycle of the slot (%b)", phases));
    check(dut_init_episodes == 5,
          $sformatf("one DUT init exchange for each rst_n, five in all (%0d seen)", dut_init_episodes));

    wait_dut_link(REF_UP, 200, "DUT up");
    wait_cycles(600);
    drain(3000);
    close_boards();
    $display("NOTE %s: far to DUT: far end discarded %0d unacknowledged flits, %0d acknowledged ones were in the DUT",
             test_name, far_discarded - far_disc, far_acked_lost - acked_lost);
    check(far_discarded - far_disc > 0, "far end discarded and counted unacknowledged flits");
    check(to_dut_board.lost - to_dut_lost == far_discarded - far_disc + far_acked_lost - acked_lost,
          $sformatf("far to DUT: %0d flits lost, the far end's discarded plus the DUT's emptied buffer",
                    to_dut_board.lost - to_dut_lost));
    expect_counter(A_INIT_DISCARDED, discard_expect, "INIT_DISCARDED");
    expect_reg(A_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS no flits discarded at the DUT");
    expect_counter(A_PROTOCOL_ERRORS, 0, "PROTOCOL_ERRORS");
    check(far_protocol == 0, "far end counted no protocol error");

    // Fewer than two usable transmit lanes. The far end receives on lanes
    // 0 and 1 only, and LANE_DISABLE takes lane 0 from the DUT, so the DUT
    // has one usable lane and must stay in INIT while the far end goes UP.
    // The DUT still hears the far end on lanes 1 to 7.
    assert_dut_reset();
    far_rst_n <= 1'b0;
    set_dead(8'hFC, 8'h00);
    reg_write(A_LANE_DISABLE, 32'h01);
    wait_cycles(8);
    release_dut_reset();
    far_rst_n <= 1'b1;
    wait_far_link(REF_UP, 2000, "one usable lane at the DUT: far end up");
    wait_cycles(600);
    expect_reg(A_STATUS, 32'hFF00_FF03, status_word(REF_INIT, 8'h00, 8'h00, 8'h03),
               "one usable lane at the DUT: STATUS INIT with no transmit mask");
    check(last_far_link == REF_UP && dut_in_init, "far end UP, DUT still sends init flits");
  endtask

  // ----------------------------------------------------------- minreset --
  // Resets of exactly 8 clk cycles, alone and together, asserted and
  // released in either phase of axi_clk, around a register write that
  // crosses from axi_clk to clk.
  task automatic test_minreset();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          core;
    bit          axi;
    bit          late;
    int          offset;
    int          start;
    int          effects;
    bit          done;

    start_up(8, 8);
    for (int round = 0; round < 12; round++) begin
      core   = round % 3 != 1;
      axi    = round % 3 != 0;
      offset = round / 3;
      late   = round % 2 == 1;

      dut_tx_mode = 2;
      far_tx_mode = 2;
      dut_tx_pct  = int'($urandom_range(100, 30));
      far_tx_pct  = int'($urandom_range(100, 30));
      wait_cycles(int'($urandom_range(200, 60)));

      if (axi)
        reg_write(A_REPLAY_TIMER, 32'd900);

      // reset around a counter clear
      effects = check_effects;
      done    = 0;
      axi_edge();
      fork
        begin
          logic [1:0] clear_resp;
          axi_write_ex(A_TX_DATA_FLITS, 32'h0, 4'hF, 0, 0, clear_resp);
          done = 1;
        end
      join_none
      wait (check_effects != effects);
      #(period_ns * 0.1);
      repeat (offset) tick();
      if (late)
        #(period_ns * 0.3);
      if (core) begin
        dut_tx_mode = 0;
        assert_dut_reset();
      end
      if (axi)
        axi_rst_n <= 1'b0;
      start = now;
      repeat (8) tick();
      if (late)
        #(period_ns * 0.3);
      wait (done);
      if (core)
        release_dut_reset();
      if (axi)
        axi_rst_n <= 1'b1;

      // access right after the reset
      if (axi) begin
        axi_read_ex(A_REPLAY_TIMER, 0, data, resp);
        check(resp == OKAY && data == 32'd512,
              $sformatf("round %0d: read presented as axi_rst_n rose returns the default %0d", round, data));
        axi_write_ex(A_REPLAY_TIMER, 32'd700 + 32'(round), 4'hF, 0, 0, resp);
        check(resp == OKAY, $sformatf("round %0d: write presented as axi_rst_n rose completes", round));
        expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'd700 + 32'(round),
                   $sformatf("round %0d: REPLAY_TIMER written right after axi_rst_n", round));
        expect_reg(A_LANE_DISABLE, 32'hFFFF_FFFF, 32'h0, $sformatf("round %0d: LANE_DISABLE default", round));
        expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, $sformatf("round %0d: IRQ_ENABLE default", round));
      end else begin
        axi_read_ex(A_STATUS, 0, data, resp);
        check(resp == OKAY && data[1:0] == REF_INIT,
              $sformatf("round %0d: STATUS read right after rst_n shows INIT", round));
      end
      if (core) begin
        while (now - start < 8 + 40)
          tick();
        check(sw_dut_pulses == 6 && sw_dut_first >= 0 && sw_dut_first <= 4,
              $sformatf("round %0d: %0d sw_tx_credit pulses after rst_n, first in cycle %0d",
                        round, sw_dut_pulses, sw_dut_first));
        wait_dut_link(REF_UP, 2000, $sformatf("round %0d", round));
      end
      if (axi)
        reg_write(A_REPLAY_TIMER, 32'd512);
    end

    drain(3000);
    close_boards();
    expect_counter(A_INIT_DISCARDED, discard_expect, "INIT_DISCARDED");
    check(far_protocol == 0, "far end counted no protocol error");
  endtask

  // ----------------------------------------------------------- counters --
  // Malformed flits, the clear of each counter, and an idle link.
  task automatic pulse_cut();
    to_dut_cut <= 1'b1;
    tick();
    to_dut_cut <= 1'b0;
  endtask

  task automatic send_one(input bit from_far);
    if (from_far) begin
      far_tx_at   = now + 4;
      far_tx_mode = 4;
      wait_cycles(40);
      far_tx_mode = 0;
    end else begin
      dut_tx_at   = now + 4;
      dut_tx_mode = 4;
      wait_cycles(40);
      dut_tx_mode = 0;
    end
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [31:0] crc_before;
    logic [31:0] held [10];
    logic [11:0] addr;
    int          naks;
    int          bad;
    int          wrong;
    int          rewinds;
    tally_t      base;

    start_up(12, 12);
    reg_write(A_LANE_DISABLE, 32'h80);
    wait_cycles(400);
    check(last_far_tx_mask == 8'h0F, $sformatf("LANE_DISABLE 80: far end sends on lanes %02h", last_far_tx_mask));

    // flits cut short on an idle link
    for (int round = 0; round < 3; round++) begin
      reg_read(A_CRC_ERRORS, crc_before);
      naks = dut_naks_sent;
      bad  = rx_bad;
      pulse_cut();
      wait_cycles(60);
      reg_read(A_CRC_ERRORS, data);
      check(rx_bad == bad + 1 && data == crc_before + 1,
            $sformatf("round %0d: flit cut short: CRC_ERRORS %0d to %0d", round, crc_before, data));
      check(dut_naks_sent == naks + 1, $sformatf("round %0d: %0d NAK sent for the cut flit", round, dut_naks_sent - naks));
      send_one(1'b1);
    end

    // cut and lost data flits, a far end reset and a flit without a credit
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(200);
    for (int round = 0; round < 3; round++) begin
      pulse_cut();
      wait_cycles(100);
      pulse_d2f_corrupt(4'b0010);
      wait_cycles(100);
    end

    // The far end resets with its switch idle, so the flit that completes
    // the DUT's INIT, which the DUT does not use, is an idle flit.
    far_tx_mode = 0;
    wait_cycles(40);
    far_rst_n <= 1'b0;
    if (sw_far_next > to_dut_board.loss_upto)
      to_dut_board.loss_upto = sw_far_next;
    wait_cycles(12);
    far_rst_n <= 1'b1;
    wait_far_link(REF_UP, 2000, "far end up after its reset");
    wait_cycles(8);
    far_tx_mode = 1;
    wait_dut_link(REF_UP, 200, "DUT up after the far end's reset");
    wait_cycles(100);
    far_rx_stall <= 1'b1;
    begin
      int pulses;
      int quiet;
      quiet  = 0;
      pulses = sw_dut_pulses;
      for (int i = 0; i < 2000 && quiet < 30; i++) begin
        tick();
        quiet  = sw_dut_pulses == pulses ? quiet + 1 : 0;
        pulses = sw_dut_pulses;
      end
    end
    dut_rogue <= 1'b1;
    tick();
    dut_rogue <= 1'b0;
    wait_cycles(30);
    far_rx_stall <= 1'b0;
    drain(3000);
    check_counters(no_tally(), 1, -1);

    // every counter cleared by its own write, the others kept
    for (int index = 0; index < 10; index++) begin
      reg_read(A_TX_DATA_FLITS + 12'(4 * index), held[index]);
      check(held[index] != 0, $sformatf("counter %03h holds %0d before the clears", A_TX_DATA_FLITS + 12'(4 * index),
                                        held[index]));
    end
    wrong = 0;
    for (int index = 0; index < 10; index++) begin
      reg_write(A_TX_DATA_FLITS + 12'(4 * index), 32'h0);
      for (int other = 0; other < 10; other++) begin
        addr = A_TX_DATA_FLITS + 12'(4 * other);
        reg_read(addr, data);
        if (data != (other <= index ? 32'h0 : held[other])) begin
          fail($sformatf("counter %03h reads %0d after the clear of %03h", addr, data,
                         A_TX_DATA_FLITS + 12'(4 * index)));
          wrong++;
        end
      end
    end
    check(wrong == 0, "each counter cleared by its own write only");
    base = tally_now();

    // idle link with everything acknowledged, at two values of next_seq
    for (int phase = 0; phase < 2; phase++) begin
      while (dut_seq_next[3] != 1'(phase))
        send_one(1'b0);
      wait_cycles(40);
      rewinds = dut_rewinds_seen;
      wait_cycles(700);
      check(dut_rewinds_seen == rewinds && dut_seq_next == dut_oldest_est,
            $sformatf("next seq %0d, all acknowledged: no replay in 700 cycles", dut_seq_next));
      expect_counter(A_REPLAYS, 0, "REPLAYS on an idle link");
    end

    drain(1000);
    close_boards();
    check_counters(base, 0, 0);
    check(far_protocol == 0, "far end counted no protocol error");
  endtask

  // ---------------------------------------------------------------- axi --
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old;
    logic [1:0]  resp;
    logic [1:0]  resp2;
    logic [11:0] holes [4];
    int          ack_latency;
    int          tx_latency;
    int          effect;
    int          write_at;
    int          shot;
    int          lead;
    int          decide;
    int          seen;
    int          report_lead [2];
    int          irq_at;
    logic [7:0]  toggle;

    holes = '{12'h01C, 12'h048, 12'h100, 12'hFFC};
    start_up(12, 12);

    expect_reg(A_ID, 32'hFFFF_FFFF, 32'h4C4C_0001, "ID");
    foreach (holes[i]) begin
      axi_edge();
      axi_read_ex(holes[i], 0, data, resp);
      check(resp == SLVERR && data == 0, $sformatf("unmapped %03h reads 0 with SLVERR", holes[i]));
    end
    axi_edge();
    axi_write_ex(12'h01C, 32'hFFFF_FFFF, 4'hF, 0, 0, resp);
    check(resp == SLVERR, "write to unmapped 01C answers SLVERR");

    // address and data in either order
    axi_edge();
    axi_write_ex(A_REPLAY_TIMER, 32'h0000_1234, 4'hF, 0, 3, resp);
    check(resp == OKAY, "AW three cycles before W");
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'h1234, "REPLAY_TIMER after AW before W");
    axi_edge();
    axi_write_ex(A_REPLAY_TIMER, 32'h0000_0321, 4'hF, 3, 0, resp);
    check(resp == OKAY, "W three cycles before AW");
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'h0321, "REPLAY_TIMER after W before AW");

    // byte strobes
    reg_write(A_REPLAY_TIMER, 32'hFFFF_ABCD, 4'b0001);
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'h03CD, "WSTRB 0001 writes the low byte");
    reg_write(A_REPLAY_TIMER, 32'hFFFF_ABCD, 4'b0010);
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'hABCD, "WSTRB 0010 writes the second byte");
    reg_write(A_REPLAY_TIMER, 32'h0000_0000, 4'b1100);
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'hABCD, "WSTRB 1100 leaves the timer");
    reg_write(A_REPLAY_TIMER, 32'h0000_FFFF);
    reg_write(A_REPLAY_TIMER, 32'h0000_0000, 4'b0001);
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'hFF00, "WSTRB 0001 keeps all of the second byte");
    reg_write(A_REPLAY_TIMER, 32'h0000_FFFF);
    reg_write(A_REPLAY_TIMER, 32'h0000_0000, 4'b0010);
    expect_reg(A_REPLAY_TIMER, 32'hFFFF_FFFF, 32'h00FF, "WSTRB 0010 keeps all of the low byte");
    reg_write(A_LANE_DISABLE, 32'h0000_FFFF, 4'b0010);
    expect_reg(A_LANE_DISABLE, 32'hFFFF_FFFF, 32'h0, "WSTRB 0010 leaves LANE_DISABLE");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE keeps bits 3:0 only");
    reg_write(A_IRQ_ENABLE, 32'h0, 4'b0010);
    expect_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "WSTRB 0010 leaves IRQ_ENABLE");
    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_write(A_REPLAY_TIMER, 32'd512);
    reg_write(A_ID, 32'h0);
    expect_reg(A_ID, 32'hFFFF_FFFF, 32'h4C4C_0001, "ID ignores writes");

    // IRQ_STATUS bits cleared one at a time
    reg_write(A_LANE_DISABLE, 32'h80);
    wait_cycles(20);
    expect_reg(A_IRQ_STATUS, 32'hF, 32'h5, "IRQ_STATUS link up and transmit width changed");
    reg_write(A_IRQ_STATUS, 32'h1);
    expect_reg(A_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS written with 1 clears bit 0 only");
    reg_write(A_IRQ_STATUS, 32'h4);
    expect_reg(A_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS written with 4 clears bit 2");
    reg_write(A_LANE_DISABLE, 32'h0);
    wait_cycles(800);

    // RDATA held while RREADY is low and the counter moves on
    dut_tx_mode = 1;
    wait_cycles(50);
    axi_edge();
    master_araddr  <= A_TX_DATA_FLITS;
    master_arvalid <= 1'b1;
    master_rready  <= 1'b0;
    do
      axi_edge();
    while (!last_arready);
    master_arvalid <= 1'b0;
    repeat (8) axi_edge();
    check(last_rvalid, "RVALID waits for RREADY");
    master_rready <= 1'b1;
    axi_edge();
    master_rready <= 1'b0;
    dut_tx_mode = 0;

    // read meets write
    for (int wait_ar = 0; wait_ar < 3; wait_ar++) begin
      old = {24'd0, shadow_lane_disable};
      axi_edge();
      fork
        axi_write_ex(A_LANE_DISABLE, old ^ 32'h10, 4'hF, 0, 0, resp);
        axi_read_ex(A_LANE_DISABLE, wait_ar, data, resp2);
      join
      if (wait_ar == 1)
        check(data == old, $sformatf("read meeting the write of LANE_DISABLE returns the old value %02h", data));
      else
        $display("NOTE %s: read %0d cycles after the write returns %02h", test_name, wait_ar, data);
    end
    reg_write(A_LANE_DISABLE, 32'h0);
    wait_cycles(800);

    // clear meets counter event
    dut_tx_mode = 0;
    far_tx_mode = 0;
    wait_cycles(100);
    latency_on = 1;
    ack_latency_worst = 0;
    tx_latency_worst  = 0;
    shot        = now + 20;
    far_tx_at   = shot;
    far_tx_mode = 4;
    dut_tx_at   = shot;
    dut_tx_mode = 4;
    wait_cycles(120);
    latency_on = 0;
    ack_latency = ack_latency_worst;
    tx_latency  = tx_latency_worst;
    lead    = last_arrival - shot;
    decide  = ack_latency - tx_latency;
    $display("NOTE %s: single flit: %0d cycles from far switch to DUT pins, ack latency %0d, transmit latency %0d",
             test_name, lead, ack_latency, tx_latency);
    axi_edge();
    write_at = now;
    axi_write_ex(A_RX_DATA_FLITS, 32'h0, 4'hF, 0, 0, resp);
    effect = check_effect_cycle - write_at;
    for (int offset = -2; offset <= 1; offset++) begin
      far_tx_at = now + 10;
      wait_cycles(60);
      axi_edge();
      write_at  = now + 100;
      shot      = write_at + effect + offset - decide - lead;
      far_tx_at = shot;
      while (now < write_at)
        axi_edge();
      axi_write_ex(A_RX_DATA_FLITS, 32'h0, 4'hF, 0, 0, resp);
      wait_cycles(60);
      check(last_arrival + decide == check_effect_cycle + offset,
            $sformatf("clear in cycle %0d, receive decision in cycle %0d", check_effect_cycle, last_arrival + decide));
      reg_read(A_RX_DATA_FLITS, data);
      check(data == (offset >= 0 ? 1 : 0),
            $sformatf("RX_DATA_FLITS cleared with its event %0d cycles %s reads %0d", offset < 0 ? -offset : offset,
                      offset < 0 ? "earlier" : "later or together", data));
    end
    far_tx_mode = 0;
    dut_tx_mode = 0;

    // clear needs a strobe
    reg_write(A_TX_DATA_FLITS, 32'h0, 4'h0);
    expect_reg(A_TX_DATA_FLITS, 32'hFFFF_FFFF, 32'(dut_new_flits), "TX_DATA_FLITS write with no strobe keeps the count");
    reg_write(A_TX_DATA_FLITS, 32'hFFFF_FFFF, 4'h8);
    expect_reg(A_TX_DATA_FLITS, 32'hFFFF_FFFF, 32'h0, "TX_DATA_FLITS cleared by a write with one strobe");

    // write of 1 meets new event
    reg_write(A_IRQ_ENABLE, 32'h4);
    toggle = 8'h80;
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(A_IRQ_STATUS, 32'hF);
      wait_cycles(20);
      axi_edge();
      seen = rx_reports;
      far_disable <= far_disable ^ toggle;
      lead = now + 1;
      while (!last_irq && now - lead < 400)
        tick();
      irq_at = now;
      report_lead[trial] = irq_at - lead;
      wait_cycles(700);
      check(rx_reports > seen, $sformatf("far end's report reached the DUT, axi_irq after %0d cycles", report_lead[trial]));
    end
    for (int offset = -2; offset <= 2; offset += 2) begin
      reg_write(A_IRQ_STATUS, 32'hF);
      wait_cycles(20);
      axi_edge();
      write_at = now + 200;
      // irq rises in the first cycle after the set edge, as BVALID does after the write
      shot = write_at + effect + offset - report_lead[far_disable == 8'h00 ? 0 : 1];
      while (now + 1 < shot)
        tick();
      far_disable <= far_disable ^ toggle;
      while (now < write_at)
        axi_edge();
      axi_write_ex(A_IRQ_STATUS, 32'h4, 4'hF, 0, 0, resp);
      wait_cycles(20);
      reg_read(A_IRQ_STATUS, data);
      check(data[2] == (offset >= 0),
            $sformatf("IRQ_STATUS bit 2 written with 1, new event %0d cycles %s: reads %0d",
                      offset < 0 ? -offset : offset, offset < 0 ? "earlier" : "later or together", data[2]));
      wait_cycles(700);
    end
    reg_write(A_IRQ_ENABLE, 32'h0);
    far_disable <= 8'h00;
    wait_cycles(800);

    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(500);
    drain(3000);
    close_boards();
  endtask

  // ------------------------------------------------------- backpressure --
  task automatic measure_rates(input string what, output int tx_x10, output int rx_x10);
    int to_far_start;
    int to_dut_start;
    to_far_start = to_far_board.count;
    to_dut_start = to_dut_board.count;
    wait_cycles(1500);
    tx_x10 = gbps_x10(to_far_board.count - to_far_start, 1500);
    rx_x10 = gbps_x10(to_dut_board.count - to_dut_start, 1500);
    $display("NOTE %s: %s: transmit %s Gb/s, receive %s Gb/s", test_name, what, gbps_text(tx_x10), gbps_text(rx_x10));
  endtask

  task automatic test_backpressure();
    int tx_x10;
    int rx_x10;

    // beyond the credit loop
    start_up(70, 70);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(800);
    measure_rates("credit loop with 2F = 140 cycles, beyond the limit", tx_x10, rx_x10);
    check(tx_x10 < 4096 && tx_x10 > 2048 && rx_x10 < 4096 && rx_x10 > 2048,
          "beyond the credit loop the rate falls below full rate");

    // at the credit loop limit
    to_far_delay = 53;
    to_dut_delay = 53;
    wait_cycles(1500);
    measure_rates("credit loop with 2F = 106 cycles, at the limit", tx_x10, rx_x10);
    check(tx_x10 >= 4096 && rx_x10 >= 4096, "full rate both ways at 2F = 106 cycles");

    // switch back-pressure
    to_far_delay = 12;
    to_dut_delay = 12;
    dut_tx_mode = 3;
    wait_cycles(500);
    for (int round = 0; round < 4; round++) begin
      dut_rx_stall <= 1'b1;
      far_rx_stall <= round % 2 == 1;
      wait_cycles(400);
      dut_rx_stall <= 1'b0;
      far_rx_stall <= 1'b0;
      wait_cycles(150);
    end

    // flit without a credit
    far_rx_stall <= 1'b1;
    dut_tx_mode = 1;
    begin
      int pulses;
      int quiet;
      quiet  = 0;
      pulses = sw_dut_pulses;
      for (int i = 0; i < 2000 && quiet < 30; i++) begin
        tick();
        quiet  = sw_dut_pulses == pulses ? quiet + 1 : 0;
        pulses = sw_dut_pulses;
      end
    end
    dut_rogue <= 1'b1;
    tick();
    dut_rogue <= 1'b0;
    wait_cycles(30);
    far_rx_stall <= 1'b0;
    wait_cycles(200);

    drain(4000);
    close_boards();
    check(far_protocol == 0, "far end counted no protocol error, so the DUT's credits were right");
    check(sw_dut_rogue == 1, "one switch flit sent to the DUT without a credit");
    expect_counter(A_PROTOCOL_ERRORS, 1, "PROTOCOL_ERRORS: one switch flit without a credit");
    expect_counter(A_INIT_DISCARDED, 0, "INIT_DISCARDED");
    expect_counter(A_TX_DATA_FLITS, dut_new_flits, "TX_DATA_FLITS");
    expect_counter(A_RX_DATA_FLITS, to_dut_board.count, "RX_DATA_FLITS");
  endtask

  // ----------------------------------------------------- far flit pairs --
  // Two flits that leave the far switch in consecutive cycles
  task automatic far_pair();
    far_tx_mode = 1;
    tick();
    tick();
    far_tx_mode = 0;
  endtask

  // Each copy leaves the channel toward the DUT one cycle longer
  int copies_made = 0;

  // Cycles until the DUT's flit slot is at offset, counted from its start
  task automatic align_to_slot(input int slot, input int offset);
    while ((now - dut_flit_first) % slot != offset)
      tick();
  endtask

  // ---------------------------------------------------- NAK after a NAK --
  // A bad copy of the expected flit, then that flit and the next, all at
  // eight lanes while the DUT transmits at 4, 2 or 8 lanes. Both accepts
  // fall before the NAK leaves the framer when its ack field shows them.
  task automatic nak_round(input int lanes, input int offset, inout int shown);
    logic [11:0] expected;
    int          naks;
    int          bad;
    int          accepts;
    int          nak_at;
    string       what;

    what     = $sformatf("%0d lanes, offset %0d", lanes, offset);
    expected = predicted_expected;
    naks     = dut_naks_sent;
    bad      = rx_bad;
    accepts  = predicted_accepts;
    to_dut_copy <= 1'b1;
    tick();
    to_dut_copy <= 1'b0;
    align_to_slot(8 / lanes, (offset + 8 - copies_made % 8) % (8 / lanes));
    copies_made++;
    far_pair();
    nak_at = now;
    while (dut_naks_sent == naks && now - nak_at < 200)
      tick();
    wait_cycles(8);
    check(dut_naks_sent == naks + 1 && rx_bad == bad + 1 && predicted_accepts == accepts + 2,
          $sformatf("%s: bad copy of seq %0d and two good flits give one NAK (%0d sent, %0d accepted)",
                    what, expected, dut_naks_sent - naks, predicted_accepts - accepts));
    nak_at = dut_last_nak_cycle;
    check(last_arrival == rx_bad_cycle + 2,
          $sformatf("%s: bad flit and seq %0d and %0d at pcs_rx in consecutive cycles", what, expected,
                    expected + 12'd1));

    // second bad flit 20 cycles after the NAK, nothing accepted since
    while (now < nak_at + 20)
      tick();
    pulse_f2d_corrupt(4'b0001);
    wait_cycles(100);
    // An ack field of the first seq means that the second was accepted in
    // the cycle in which the framer took the NAK, which allows no NAK either.
    if (dut_last_nak_ack == int'(expected + 12'd1))
      shown++;
    check((dut_last_nak_ack == int'(expected) || dut_last_nak_ack == int'(expected + 12'd1))
          && dut_naks_sent == naks + 1 && rx_bad == bad + 2 && predicted_accepts == accepts + 2,
          $sformatf("%s: NAK ack %0d, no NAK for the next bad flit (%0d sent)",
                    what, dut_last_nak_ack, dut_naks_sent - naks - 1));

    // an accept after the NAK allows the next one
    naks = dut_naks_sent;
    send_one(1'b1);
    pulse_f2d_corrupt(4'b0001);
    wait_cycles(100);
    check(dut_naks_sent == naks + 1, $sformatf("%s: NAK again after an accept (%0d sent)", what, dut_naks_sent - naks));
    send_one(1'b1);
  endtask

  task automatic test_nak_wait();
    tally_t base;
    int     shown;

    dut_tx_mode = 0;
    far_tx_mode = 0;
    wait_cycles(100);
    base = tally_now();
    clear_counters();
    for (int step = 0; step < 3; step++) begin
      int         lanes;
      logic [7:0] dead;
      lanes = step == 0 ? 4 : step == 1 ? 2 : 8;
      dead  = step == 0 ? 8'hF0 : step == 1 ? 8'hFC : 8'h00;
      set_dead(dead, 8'h00);
      wait_cycles(500);
      check(count_lanes(dut_last_mask) == lanes && last_far_tx_mask == 8'hFF,
            $sformatf("DUT transmits on lanes %02h, far end on %02h", dut_last_mask, last_far_tx_mask));
      send_one(1'b1);
      shown = 0;
      for (int offset = 0; offset < 8 / lanes; offset++)
        nak_round(lanes, offset, shown);
      if (lanes < 8)
        check(shown > 0, $sformatf("%0d lanes: a NAK showed both accepts in %0d of %0d rounds", lanes, shown, 8 / lanes));
    end
    set_dead(8'h00, 8'h00);
    wait_cycles(500);
    drain(2000);
    close_boards();
    check_counters(base, 0, -1);
  endtask

  // -------------------------------------------------- replay timer hold --
  // A replay must issue its first flit before a timer rewind can discard
  // it, so with the far end's acks held every rewind shows on the wire.
  task automatic hold_round(input int lanes, input int timer);
    logic [31:0] replays;
    int          seen;
    string       what;

    what = $sformatf("REPLAY_TIMER %0d at %0d lanes, acks held", timer, lanes);
    to_dut_ack_hold <= 1'b1;
    wait_cycles(40);
    reg_write(A_REPLAYS, 32'h0);
    seen = dut_rewinds_seen;
    reg_write(A_REPLAY_TIMER, 32'(timer));
    dut_tx_mode = 1;
    repeat (3) tick();
    dut_tx_mode = 0;
    wait_cycles(300);
    reg_write(A_REPLAY_TIMER, 32'h0);
    wait_cycles(100);
    reg_read(A_REPLAYS, replays);
    check(dut_rewinds_seen - seen >= 3 && int'(replays) == dut_rewinds_seen - seen,
          $sformatf("%s: REPLAYS %0d, replays begun on the wire %0d", what, replays, dut_rewinds_seen - seen));
    to_dut_ack_hold <= 1'b0;
    wait_cycles(100);
    check(dut_seq_next == dut_oldest_est, $sformatf("%s: all acknowledged once the acks flow", what));
  endtask

  // The timer expires about when the ack of a lone flit arrives, so that
  // some rewinds meet the ack before their replay is out. The timer must
  // still replay a later flit that the far end never sees.
  task automatic expiry_meets_ack(input int timer);
    int    seen;
    int    sent;
    string what;

    what = $sformatf("REPLAY_TIMER %0d, expiry near the ack", timer);
    reg_write(A_REPLAY_TIMER, 32'(timer));
    send_one(1'b0);
    wait_cycles(100);
    to_far_dead <= 8'hFF;
    seen = dut_rewinds_seen;
    send_one(1'b0);
    sent = dut_new_cycle;
    to_far_dead <= 8'h00;
    wait_until_rewind(seen, 600, 0);
    check(dut_rewinds_seen > seen && dut_rewind_cycle - sent <= timer + 24,
          dut_rewinds_seen == seen ? $sformatf("%s: lost flit not replayed in 600 cycles", what)
          : $sformatf("%s: lost flit replayed %0d cycles after it was sent", what, dut_rewind_cycle - sent));
    reg_write(A_REPLAY_TIMER, 32'h0);
    wait_cycles(100);
    check(dut_seq_next == dut_oldest_est, $sformatf("%s: all acknowledged", what));
  endtask

  task automatic test_timer_hold();
    int first;
    int clean_at;
    int done_at;

    // timer 1 with 30% of the flits damaged
    dut_tx_mode = 0;
    far_tx_mode = 0;
    wait_cycles(200);
    reg_write(A_REPLAY_TIMER, 32'd1);
    first = sw_dut_next;
    to_far_ppm  = 300_000;
    dut_tx_mode = 1;
    clean_at    = now;
    while (sw_dut_next < first + 40 && now - clean_at < 2000)
      tick();
    dut_tx_mode = 0;
    wait_cycles(100);
    to_far_ppm = 0;
    clean_at   = now;
    while (to_far_board.expect_id < sw_dut_next && now - clean_at < 3000)
      tick();
    done_at = now;
    check(sw_dut_next == first + 40 && to_far_board.expect_id >= sw_dut_next,
          $sformatf("REPLAY_TIMER 1: %0d of 40 flits delivered %0d cycles after the channel came clean",
                    to_far_board.expect_id - first, done_at - clean_at));
    wait_cycles(100);
    reg_write(A_REPLAY_TIMER, 32'd512);
    wait_cycles(100);

    for (int timer = 30; timer <= 48; timer += 2)
      expiry_meets_ack(timer);
    hold_round(8, 1);
    hold_round(8, 3);
    set_dead(8'hFC, 8'h00);
    wait_cycles(500);
    hold_round(2, 1);
    hold_round(2, 4);
    hold_round(2, 24);
    set_dead(8'h00, 8'h00);
    reg_write(A_REPLAY_TIMER, 32'd512);
    wait_cycles(500);
    drain(2000);
    close_boards();
  endtask

  // ------------------------------------------------ NAK and a new width --
  // The DUT transmits on two lanes, so its NAK can wait a few cycles in
  // the framer. The far end sends a bad flit at eight lanes and goes to four
  // lanes, and sends a second bad flit 40 cycles after the NAK. The new
  // width allows that NAK only when it was decided after the framer sent the
  // first one. A decision falls 3 cycles after the flit's last word at the
  // pins, and the framer leads the pins by lag cycles.
  task automatic width_round(input int spare, input int offset, input int lag, inout int waited);
    int    naks;
    int    bad;
    int    accepts;
    int    start;
    int    nak_at;
    int    lead;
    bit    counts;
    string when;
    string what;

    what    = $sformatf("two lanes, %0d eight-lane flits after the bad one, offset %0d", spare, offset);
    naks    = dut_naks_sent;
    bad     = rx_bad;
    accepts = predicted_accepts;
    align_to_slot(4, offset);

    // The far end frames its last eight-lane flit in the first cycle of the
    // new LANE_DISABLE, and that flit enters the channel 4 cycles later. A
    // pulse spare cycles sooner damages an earlier flit.
    far_disable <= 8'h80;
    repeat (4 - spare) tick();
    pulse_f2d_corrupt(4'b0001);
    start = now;
    while (dut_naks_sent == naks && now - start < 200)
      tick();
    wait_cycles(8);
    nak_at = dut_last_nak_cycle;
    check(dut_naks_sent == naks + 1 && rx_bad == bad + 1 && rx_width == 4
          && rx_width_cycle == rx_bad_cycle + 2 + spare,
          $sformatf("%s: one NAK, first word %0d cycles after the bad flit", what, nak_at - rx_bad_cycle));
    lead   = (nak_at - lag) - (rx_width_cycle + 3);
    counts = lead < 0;
    when   = "after";
    if (!counts) begin
      when = "before or as";
      waited++;
    end

    // second bad flit, nothing accepted since the NAK
    while (now < nak_at + 40)
      tick();
    pulse_f2d_corrupt(4'b0001);
    wait_cycles(100);
    check(rx_bad == bad + 2 && predicted_accepts == accepts && dut_naks_sent == naks + 1 + int'(counts),
          $sformatf("%s: new width decided %0d cycles %s the framer took the NAK, %0d NAK for the next bad flit",
                    what, counts ? -lead : lead, when, dut_naks_sent - naks - 1));
    far_disable <= 8'h00;
    wait_cycles(300);
    send_one(1'b1);
  endtask

  // The DUT's answer to a report of the far end is damaged, so the far end
  // repeats the report on two lanes 64 cycles later, and one data flit
  // follows the repeat at eight lanes. The repeat's last word is lost, so
  // that the malformed repeat and the data flit leave the collection in one
  // cycle. That accept comes with the NAK's decision and allows no NAK.
  task automatic malformed_round(input int lead);
    int    naks;
    int    bad;
    int    accepts;
    int    pairs;
    int    start;
    int    nak_at;
    string what;

    what    = $sformatf("malformed repeat, data flit offset %0d", lead);
    naks    = dut_naks_sent;
    bad     = rx_bad;
    accepts = predicted_accepts;
    pairs   = rx_pairs;
    pulse_d2f_corrupt(4'b1000);
    far_lane_ok <= 8'h7F;
    start = now;
    while (!(far_tx_valid == 8'hFF && far_tx_start == 8'hFF && far_tx_data[455:454] == REF_CONTROL && far_tx_data[2])
           && now - start < 200)
      tick();

    // The switch flit reaches the far end's framer in the slot after the
    // repeat when it comes within 4 cycles before the repeat is framed.
    far_tx_at   = now + 64 + lead;
    far_tx_mode = 4;
    start = now;
    while (!(count_lanes(dut_rx_start) == 2 && dut_rx_valid == dut_rx_start) && now - start < 200)
      tick();

    // the last of the repeat's four word cycles
    repeat (2) tick();
    to_dut_dead <= 8'hFF;
    tick();
    to_dut_dead <= 8'h00;
    wait_cycles(40);
    far_tx_mode = 0;
    nak_at = dut_last_nak_cycle;
    check(rx_pairs == pairs + 1 && kind_of(rx_pair_flit) == REF_DATA && predicted_accepts == accepts + 1
          && rx_bad == bad + 1 && dut_naks_sent == naks + 1,
          $sformatf("%s: malformed flit and data flit leave the collection together, %0d NAK, %0d accepted",
                    what, dut_naks_sent - naks, predicted_accepts - accepts));

    // bad flit before any later accept
    while (now < nak_at + 20)
      tick();
    pulse_f2d_corrupt(4'b0001);
    wait_cycles(60);
    check(rx_bad == bad + 2 && predicted_accepts == accepts + 1 && dut_naks_sent == naks + 1,
          $sformatf("%s: %0d NAK for the next bad flit", what, dut_naks_sent - naks - 1));
    far_lane_ok <= 8'hFF;
    wait_cycles(600);
    send_one(1'b1);
  endtask

  task automatic test_nak_width();
    tally_t base;
    int     lag;
    int     waited;

    dut_tx_mode = 0;
    far_tx_mode = 0;
    wait_cycles(100);
    base = tally_now();
    clear_counters();
    set_dead(8'hFC, 8'h00);
    wait_cycles(500);
    check(count_lanes(dut_last_mask) == 2 && last_far_tx_mask == 8'hFF,
          $sformatf("DUT transmits on lanes %02h, far end on %02h", dut_last_mask, last_far_tx_mask));

    // The shortest acknowledge latency, less the 4 cycles from the last
    // word to the framer, is the framer's lead over the pins.
    lag = 1000;
    for (int offset = 0; offset < 4; offset++) begin
      align_to_slot(4, offset);
      ack_latency_worst = 0;
      latency_on = 1;
      send_one(1'b1);
      wait_cycles(20);
      latency_on = 0;
      if (ack_latency_worst > 4 && ack_latency_worst - 4 < lag)
        lag = ack_latency_worst - 4;
    end
    $display("NOTE %s: two lanes: framer %0d cycles ahead of the pins", test_name, lag);

    waited = 0;
    for (int spare = 0; spare <= 2; spare += 2)
      for (int offset = 0; offset < 4; offset++)
        width_round(spare, offset, lag, waited);
    check(waited > 0 && waited < 8, $sformatf("new width decided while the NAK waited in %0d of 8 rounds", waited));

    set_dead(8'h00, 8'h00);
    wait_cycles(500);
    malformed_round(-3);
    malformed_round(-1);
    wait_cycles(300);
    drain(2000);
    close_boards();
    check_counters(base, 0, -1);
  endtask

  // ------------------------------------------------- replay timer limit --
  // One flit unacknowledged while the far end's acks are held, then the
  // limit is lowered below the count.
  task automatic limit_round(input int timer, input int age, input bit by_reset, input int value);
    int    seen;
    int    from;
    string what;

    what = by_reset ? $sformatf("REPLAY_TIMER %0d, flit %0d cycles old, axi_rst_n", timer, age)
                    : $sformatf("REPLAY_TIMER %0d, flit %0d cycles old, written to %0d", timer, age, value);
    reg_write(A_REPLAY_TIMER, 32'(timer));
    to_dut_ack_hold <= 1'b1;
    wait_cycles(40);
    seen = dut_rewinds_seen;
    send_one(1'b0);
    while (now < dut_new_cycle + age)
      tick();
    check(dut_rewinds_seen == seen && dut_seq_next != dut_oldest_est,
          $sformatf("%s: no replay before the change", what));
    if (by_reset) begin
      axi_rst_n <= 1'b0;
      from = now;
      wait_cycles(8);
      axi_rst_n <= 1'b1;
    end else begin
      reg_write(A_REPLAY_TIMER, 32'(value));
      from = check_effect_cycle;
    end
    wait_until_rewind(seen, 2000, 0);
    check(dut_rewinds_seen > seen && dut_rewind_cycle - from <= 24,
          dut_rewinds_seen == seen ? $sformatf("%s: no replay within 2000 cycles", what)
          : $sformatf("%s: replay at the pins %0d cycles later", what, dut_rewind_cycle - from));
    // The timer stops before the acks flow again, so that no replay can
    // start just before the ack arrives.
    reg_write(A_REPLAY_TIMER, 32'h0);
    wait_cycles(40);
    to_dut_ack_hold <= 1'b0;
    wait_cycles(100);
    check(dut_seq_next == dut_oldest_est, $sformatf("%s: acknowledged once the acks flow", what));
    reg_write(A_REPLAY_TIMER, 32'd512);
  endtask

  task automatic test_timer_limit();
    dut_tx_mode = 0;
    far_tx_mode = 0;
    wait_cycles(200);
    limit_round(512, 162, 1'b0, 50);
    limit_round(0, 600, 1'b0, 100);
    limit_round(900, 600, 1'b1, 0);
    limit_round(0, 600, 1'b1, 0);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(300);
    drain(2000);
    close_boards();
  endtask

  // -------------------------------------------------- init flit credit --
  // An init flit with seen = 1 in UP carries credit 0. Its credit field
  // must not move the DUT's far_credits, so a DUT that has spent every far
  // end credit sends nothing more when it arrives.
  task automatic test_init_credit();
    int news;
    int quiet;
    int protocol;

    dut_tx_mode = 0;
    far_tx_mode = 0;
    reg_write(A_LANE_DISABLE, 32'h00);
    wait_cycles(600);
    check(last_far_tx_mask == 8'hFF, $sformatf("LANE_DISABLE 00: far end sends on lanes %02h", last_far_tx_mask));
    for (int i = 0; i < 8 && far_credit_seen == '0; i++)
      send_one(1'b0);
    check(far_credit_seen != '0, $sformatf("far end's credit field %0d", far_credit_seen));

    far_rx_stall <= 1'b1;
    dut_tx_mode = 1;
    news  = dut_new_flits;
    quiet = 0;
    for (int i = 0; i < 2000 && quiet < 60; i++) begin
      tick();
      quiet = dut_new_flits == news ? quiet + 1 : 0;
      news  = dut_new_flits;
    end
    protocol = far_protocol;
    to_dut_forged = make_flit(control_payload(1'b1, 1'b1, 1'b0, 8'hFF, 8'hFF, 8'hFF), 6'd0, REF_CONTROL,
                              12'd0, 12'hFFF);
    to_dut_forge <= 1'b1;
    tick();
    to_dut_forge <= 1'b0;
    wait_cycles(200);
    check(quiet >= 60 && dut_new_flits == news && far_protocol == protocol,
          $sformatf("init flit with credit 0 in UP after credit field %0d: %0d new flits, %0d far end protocol errors",
                    far_credit_seen, dut_new_flits - news, far_protocol - protocol));
    far_rx_stall <= 1'b0;
    wait_cycles(300);
    drain(2000);
    close_boards();
  endtask

  // -------------------------------------------- discard across seq 4095 --
  // The DUT streams while the far end's acks are held, so that the window
  // spans seq 4095 when the far end restarts. The init flit's ack 4095
  // must not acknowledge part of it.
  task automatic test_wrapped_discard();
    logic [11:0] oldest;
    logic [11:0] next;
    int          window;
    int          discard_base;
    int          start;

    dut_tx_mode = 0;
    far_tx_mode = 0;
    reg_write(A_LANE_DISABLE, 32'h00);
    wait_cycles(600);
    check(last_far_tx_mask == 8'hFF, $sformatf("LANE_DISABLE 00: far end sends on lanes %02h", last_far_tx_mask));
    reg_write(A_INIT_DISCARDED, 32'h0);
    discard_base = discard_expect;

    dut_tx_mode = 1;
    start = now;
    while (!(dut_oldest_est >= 12'd4040 && dut_oldest_est < 12'd4056) && now - start < 8000)
      tick();
    to_dut_ack_hold <= 1'b1;
    while (!(dut_seq_next >= 12'd30 && dut_seq_next < 12'd2048) && now - start < 8000)
      tick();
    dut_tx_mode = 0;
    wait_cycles(20);
    oldest = dut_oldest_est;
    next   = dut_seq_next;
    window = seq_diff(next, oldest);
    check(oldest > next && window >= 40 && window <= 128,
          $sformatf("unacknowledged window from seq %0d to %0d spans seq 4095", oldest, next - 12'd1));

    far_rst_n <= 1'b0;
    if (sw_far_next > to_dut_board.loss_upto)
      to_dut_board.loss_upto = sw_far_next;
    wait_cycles(12);
    far_rst_n <= 1'b1;
    wait_dut_link(REF_INIT, 200, "DUT restarts with the far end");
    wait_cycles(100);
    to_dut_ack_hold <= 1'b0;
    wait_dut_link(REF_UP, 2000, "DUT up after the far end's restart");
    check(discard_expect - discard_base == window,
          $sformatf("bench counts %0d discarded flits for the window of %0d", discard_expect - discard_base, window));
    expect_counter(A_INIT_DISCARDED, window, "INIT_DISCARDED for a window across seq 4095");
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(300);
    drain(2000);
    close_boards();
    expect_counter(A_INIT_DISCARDED, discard_expect - discard_base, "INIT_DISCARDED after the traffic");
  endtask

  // --------------------------------------------------------- lane edges --
  // pcs_lane_ok masks the words of its own cycle. The channel drops or
  // raises the lane at the DUT's pins in the cycle of a chosen flit.
  task automatic lane_fall(input int lane);
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    int          naks;
    int          bad;
    string       what;

    what = $sformatf("lane %0d falls under a garbled word", lane);
    reg_read(A_CRC_ERRORS, crc_before);
    naks = dut_naks_sent;
    bad  = rx_bad;
    to_dut_fall_lanes <= 8'(1 << lane);
    to_dut_fall_kinds <= 4'b0001;
    to_dut_garble     <= 1'b1;
    to_dut_fall       <= 1'b1;
    tick();
    to_dut_fall       <= 1'b0;
    wait_cycles(4);
    check(to_dut_down == 8'(1 << lane), $sformatf("%s: pcs_lane_ok %02h", what, dut_pcs_lane_ok));
    dut_lane_ok[lane] <= 1'b0;
    tick();
    to_dut_rise_kinds <= 4'b0000;
    to_dut_rise       <= 1'b1;
    tick();
    to_dut_rise       <= 1'b0;
    wait_cycles(500);
    reg_read(A_CRC_ERRORS, crc_after);
    check(crc_after == crc_before && dut_naks_sent == naks && rx_bad == bad,
          $sformatf("%s: CRC_ERRORS %0d to %0d, %0d NAKs", what, crc_before, crc_after, dut_naks_sent - naks));
    check(last_far_tx_mask == ordinary_mask(~8'(1 << lane)),
          $sformatf("%s: far end sends on lanes %02h", what, last_far_tx_mask));
    dut_lane_ok[lane] <= 1'b1;
    wait_cycles(500);
    check(last_far_tx_mask == 8'hFF, $sformatf("lane %0d back: far end on lanes %02h", lane, last_far_tx_mask));
  endtask

  task automatic lane_rise(input int lane);
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    int          naks;
    int          count;
    int          framed;
    int          fall_at;
    int          rise_at;
    int          start;
    string       what;

    what = $sformatf("lane %0d rises with a data flit", lane);
    reg_read(A_CRC_ERRORS, crc_before);
    naks   = dut_naks_sent;
    count  = to_dut_board.count;
    framed = far_frame_next;
    far_tx_at   = now + 4;
    far_tx_mode = 4;
    start = now;
    while (far_frame_next == framed && now - start < 40)
      tick();
    to_dut_fall_lanes <= 8'(1 << lane);
    to_dut_fall_kinds <= 4'b0001;
    to_dut_garble     <= 1'b0;
    to_dut_rise_kinds <= 4'b0010;
    to_dut_fall       <= 1'b1;
    to_dut_rise       <= 1'b1;
    tick();
    to_dut_fall <= 1'b0;
    to_dut_rise <= 1'b0;
    while (to_dut_down == '0 && now - start < 80)
      tick();
    fall_at = now;
    while (to_dut_down != '0 && now - start < 120)
      tick();
    rise_at = now;
    while (to_dut_board.count == count && now - start < 600)
      tick();
    far_tx_mode = 0;
    check(rise_at - fall_at >= 2 && to_dut_board.count == count + 1 && sw_dut_rx_cycle - rise_at <= 16,
          $sformatf("%s: lane down for %0d cycles, flit delivered %0d cycles after the lane rose",
                    what, rise_at - fall_at, sw_dut_rx_cycle - rise_at));
    wait_cycles(500);
    reg_read(A_CRC_ERRORS, crc_after);
    check(crc_after == crc_before && dut_naks_sent == naks,
          $sformatf("%s: CRC_ERRORS %0d to %0d, %0d NAKs", what, crc_before, crc_after, dut_naks_sent - naks));
  endtask

  task automatic test_lane_edges();
    tally_t base;

    dut_tx_mode = 0;
    far_tx_mode = 0;
    wait_cycles(200);
    base = tally_now();
    clear_counters();
    lane_fall(5);
    lane_fall(0);
    lane_rise(6);
    lane_rise(1);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(300);
    drain(2000);
    close_boards();
    check_counters(base, 0, -1);
  endtask

  // --------------------------------------------- second far end restart --
  // The far end answers the DUT's INIT with seen = 1 while the DUT's
  // receive buffer holds flits, and is then reset again. Its seen = 0 of
  // the new episode must withdraw the old seen = 1, so that the DUT waits
  // for the new episode. The buffer drains F cycles before the far end's
  // guard ends, when a DUT that kept the old seen = 1 would go UP on it.
  task automatic restart_both(input int delay);
    assert_dut_reset();
    far_rst_n <= 1'b0;
    if (sw_far_next > to_dut_board.loss_upto)
      to_dut_board.loss_upto = sw_far_next;
    dut_tx_mode  = 0;
    far_tx_mode  = 0;
    dut_rx_stall <= 1'b0;
    far_rx_stall <= 1'b0;
    to_far_delay = delay;
    to_dut_delay = delay;
    wait_cycles(64);
    release_dut_reset();
    far_rst_n <= 1'b1;
    wait_dut_link(REF_UP, 2000, $sformatf("flight %0d: link up", delay));
    wait_far_link(REF_UP, 200, $sformatf("flight %0d: far end up", delay));
  endtask

  // The DUT and far end up at the given flight, with at least eight far
  // end flits held in the DUT's receive buffer by a stalled switch
  task automatic hold_far_flits(input int delay, output int accepts, output int count, output int held);
    restart_both(delay);
    dut_tx_mode = 1;
    far_tx_mode = 1;
    wait_cycles(300);
    dut_tx_mode = 0;
    far_tx_mode = 0;
    wait_cycles(100);

    dut_rx_stall <= 1'b1;
    wait_cycles(20);
    accepts = predicted_accepts;
    count   = to_dut_board.count;
    far_tx_mode = 1;
    wait_cycles(60);
    far_tx_mode = 0;
    wait_cycles(100);
    held = predicted_accepts - accepts - (to_dut_board.count - count);
  endtask

  // A far end reset, until its seen = 1 has reached the DUT in INIT
  task automatic restart_far_answered(output int episodes, output int to_far_lost, output int to_dut_lost,
                                      output int seen);
    int start;

    episodes    = dut_init_episodes;
    to_far_lost = to_far_board.lost;
    to_dut_lost = to_dut_board.lost;
    discard_ids.delete();
    seen = rx_seen_inits;
    far_rst_n <= 1'b0;
    if (sw_far_next > to_dut_board.loss_upto)
      to_dut_board.loss_upto = sw_far_next;
    wait_cycles(12);
    far_rst_n <= 1'b1;
    start = now;
    while (!dut_in_init && now - start < 200)
      tick();
    dut_tx_mode = 1;
    while (rx_seen_inits == seen && now - start < 1500)
      tick();
    wait_cycles(20);
  endtask

  // One DUT init exchange for both far end resets, nothing lost, and only
  // undelivered flits counted in INIT_DISCARDED
  task automatic check_one_episode(input string what, input int episodes, input int to_far_lost,
                                   input int to_dut_lost);
    int undelivered;

    check(dut_init_episodes == episodes + 1,
          $sformatf("%s: one DUT init exchange for both far end resets (%0d seen)", what, dut_init_episodes - episodes));
    check(to_far_board.lost == to_far_lost && to_dut_board.lost == to_dut_lost,
          $sformatf("%s: nothing lost, %0d flits to the far end and %0d to the DUT", what,
                    to_far_board.lost - to_far_lost, to_dut_board.lost - to_dut_lost));
    undelivered = 0;
    foreach (discard_ids[k])
      if (!far_got.exists(discard_ids[k]))
        undelivered++;
    check(undelivered == discard_ids.size(),
          $sformatf("%s: INIT_DISCARDED counts %0d flits, %0d of them never delivered", what,
                    discard_ids.size(), undelivered));
    expect_counter(A_INIT_DISCARDED, discard_expect, "INIT_DISCARDED");
  endtask

  task automatic second_restart(input int delay);
    logic [31:0] data;
    int          accepts;
    int          count;
    int          held;
    int          episodes;
    int          to_far_lost;
    int          to_dut_lost;
    int          seen;
    int          second;
    int          start;
    int          up_at;
    string       what;

    what = $sformatf("flight %0d", delay);
    hold_far_flits(delay, accepts, count, held);
    check(held >= 8 && seq_diff(dut_seq_next, dut_oldest_est) == 0,
          $sformatf("%s: %0d flits in the DUT's receive buffer, nothing unacknowledged", what, held));

    // first far end reset, answered with seen = 1
    restart_far_answered(episodes, to_far_lost, to_dut_lost, seen);
    reg_read(A_STATUS, data);
    check(rx_seen_inits > seen && data[1:0] == REF_INIT && predicted_accepts - accepts - (to_dut_board.count - count) >= 8,
          $sformatf("%s: far end's seen = 1 reached the DUT in INIT with flits in its buffer", what));

    // second far end reset
    far_rst_n <= 1'b0;
    wait_cycles(12);
    far_rst_n <= 1'b1;
    second = now;
    while (now < second + REF_GUARD_CYCLES - delay - held)
      tick();
    dut_rx_stall <= 1'b0;
    start = now;
    while (dut_in_init && now - start < 2000)
      tick();
    wait_cycles(2);
    up_at = dut_up_cycle;
    wait_dut_link(REF_UP, 2000, $sformatf("%s: DUT up after the second reset", what));
    check(up_at - second >= REF_GUARD_CYCLES + delay,
          $sformatf("%s: DUT's first flit of UP %0d cycles after the far end's second reset", what,
                    up_at - second));
    far_tx_mode = 1;
    wait_cycles(300);
    drain(3000);
    close_boards();

    check_one_episode(what, episodes, to_far_lost, to_dut_lost);
  endtask

  task automatic test_second_restart();
    second_restart(10);
    second_restart(12);
    second_restart(24);
    second_restart(40);
  endtask

  // ---------------------------------------- far end restart heard late --
  // As in the second restart above, but from the far end's second reset on
  // every flit that it sends reaches the DUT damaged or not at all. The
  // DUT's buffer drains before the far end's guard ends, and the DUT must
  // then wait for the new episode instead of going UP on the old seen = 1.
  // The switch returns credits return_at cycles after the reset. The
  // channel comes clean when the DUT leaves INIT, 40 cycles after the far
  // end goes UP, or 700 cycles after the reset, whichever is first.
  task automatic quiet_restart(input int delay, input bit lose_whole, input int return_at);
    logic [31:0] data;
    int          accepts;
    int          count;
    int          held;
    int          episodes;
    int          to_far_lost;
    int          to_dut_lost;
    int          seen;
    int          second;
    int          far_up;
    int          clean_at;
    int          heard_at;
    string       what;

    what = $sformatf("flight %0d, credits at %0d, far end's flits damaged", delay, return_at);
    if (lose_whole)
      what = $sformatf("flight %0d, credits at %0d, far end's flits lost", delay, return_at);
    hold_far_flits(delay, accepts, count, held);
    check(held >= 8, $sformatf("%s: %0d flits in the DUT's receive buffer", what, held));

    // first far end reset, answered with seen = 1
    restart_far_answered(episodes, to_far_lost, to_dut_lost, seen);
    reg_read(A_STATUS, data);
    check(rx_seen_inits > seen && data[1:0] == REF_INIT,
          $sformatf("%s: far end's seen = 1 reached the DUT in INIT", what));

    // second far end reset, its flits spoiled from here on
    far_rst_n <= 1'b0;
    if (lose_whole)
      to_dut_dead <= 8'hFF;
    else
      to_dut_ppm = 1_000_000;
    wait_cycles(12);
    far_rst_n <= 1'b1;
    second = now;
    far_up = -1;
    while (dut_in_init && now < second + 700 && !(far_up >= 0 && now >= far_up + 40)) begin
      if (now >= second + return_at)
        dut_rx_stall <= 1'b0;
      if (far_up < 0 && last_far_link == REF_UP)
        far_up = now;
      tick();
    end
    to_dut_dead <= 8'h00;
    to_dut_ppm   = 0;
    clean_at     = now;
    $display("NOTE %s: %s: channel clean %0d cycles after the far end's second reset, far end %s", test_name,
             what, clean_at - second, far_up < 0 ? "not UP" : $sformatf("UP after %0d", far_up - second));

    // No intact init flit of the new episode reaches the DUT, so the bench
    // is told that the far end's stream starts again at seq 0.
    check(to_dut_board.count - count == predicted_accepts - accepts,
          $sformatf("%s: the DUT's receive buffer drained while the channel was spoiled", what));
    to_dut_restart_ok = 1;

    // Damage is done as the far end sends, a loss as the DUT receives.
    heard_at = lose_whole ? clean_at : clean_at + delay;
    while (dut_in_init && now - clean_at < 2000)
      tick();
    wait_cycles(2);
    check(dut_up_cycle > heard_at,
          $sformatf("%s: DUT's first flit of UP %0d cycles after the first intact flit could arrive", what,
                    dut_up_cycle - heard_at));
    wait_dut_link(REF_UP, 2000, $sformatf("%s: DUT up after the second reset", what));
    wait_far_link(REF_UP, 200, $sformatf("%s: far end up after the second reset", what));
    far_tx_mode = 1;
    wait_cycles(300);
    drain(3000);
    close_boards();

    check_one_episode(what, episodes, to_far_lost, to_dut_lost);
  endtask

  // At a flight of 10 the credits return in each word cycle of the DUT's
  // two-lane init slot.
  task automatic test_quiet_restart();
    for (int whole = 0; whole < 2; whole++) begin
      for (int return_at = 457; return_at < 461; return_at++)
        quiet_restart(10, whole == 1, return_at);
      quiet_restart(12, whole == 1, 457);
      quiet_restart(24, whole == 1, 457);
      quiet_restart(40, whole == 1, 457);
    end
  endtask

  // ================================================================= main ==
  initial begin
    wait (cycle > 2);
    case (test_name)
      "workload":     watchdog_cycles = 12000;
      "crc":          watchdog_cycles = 48000;
      "degrade":      watchdog_cycles = 14000;
      "deadlane":     watchdog_cycles = 14000;
      "linkdown":     watchdog_cycles = 16000;
      "resets":       watchdog_cycles = 80000;
      "lateinit":     watchdog_cycles = 12000;
      "minreset":     watchdog_cycles = 16000;
      "counters":     watchdog_cycles = 20000;
      "axi":          watchdog_cycles = 20000;
      "backpressure": watchdog_cycles = 16000;
      default: ;
    endcase
    fork
      begin
        wait (cycle >= watchdog_cycles);
        if (!finished) begin
          fail($sformatf("watchdog: test did not finish in %0d cycles", watchdog_cycles));
          finish_run();
        end
      end
    join_none
    check(crc32_480('0) == 32'hEF6E_B7DF, "CRC of all zeros");
    check(crc32_480('1) == 32'h4D70_CED0, "CRC of all ones");
    begin
      logic [479:0] bytes;
      for (int i = 0; i < 60; i++)
        bytes[8*i +: 8] = 8'(i);
      check(crc32_480(bytes) == 32'h2AF0_DC76, "CRC of bytes 0 to 59");
    end
    case (test_name)
      "workload":     test_workload();
      "crc": begin
        test_crc();
        test_nak_wait();
        test_timer_hold();
        test_nak_width();
      end
      "degrade":      test_degrade();
      "deadlane": begin
        test_deadlane();
        test_lane_edges();
      end
      "linkdown":     test_linkdown();
      "resets": begin
        test_resets();
        test_second_restart();
        test_quiet_restart();
      end
      "lateinit":     test_lateinit();
      "minreset":     test_minreset();
      "counters": begin
        test_counters();
        test_wrapped_discard();
        test_init_credit();
      end
      "axi": begin
        test_axi();
        test_timer_limit();
      end
      "backpressure": test_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
