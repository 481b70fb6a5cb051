// ============================================================================
// braeburn_llr.sv : link-level retry and lane-degrade unit, top
// ============================================================================

module braeburn_llr
  import llr_pkg::*;
(
  // clock, reset and scan
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // switch transmit link
  input  logic                  sw_tx_valid,
  input  logic [FLIT_BITS-1:0]  sw_tx_flit,
  output logic                  sw_tx_credit,

  // switch receive link
  output logic                  sw_rx_valid,
  output logic [FLIT_BITS-1:0]  sw_rx_flit,
  input  logic                  sw_rx_credit,

  // PCS transmit lanes
  output logic [FLIT_BITS-1:0]  pcs_tx_data,
  output logic [LANES-1:0]      pcs_tx_valid,
  output logic [LANES-1:0]      pcs_tx_start,

  // PCS receive lanes and health
  input  logic [FLIT_BITS-1:0]  pcs_rx_data,
  input  logic [LANES-1:0]      pcs_rx_valid,
  input  logic [LANES-1:0]      pcs_rx_start,
  input  logic [LANES-1:0]      pcs_lane_ok,

  // AXI clock phase, reset and interrupt
  input  logic                  axi_clk_en,
  input  logic                  axi_rst_n,
  output logic                  axi_irq,

  // AXI4-Lite slave
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic axi_clk;
  logic rst_sync_n;
  logic axi_rst_sync_n;
  logic reset;
  logic axi_reset;

  llr_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  llr_reset_sync u_rst_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (rst_sync_n)
  );

  llr_reset_sync u_axi_rst_sync (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (axi_rst_sync_n)
  );

  assign reset     = ~rst_sync_n;
  assign axi_reset = ~axi_rst_sync_n;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // link control
  logic [1:0]              link_state;
  logic                    link_clear;
  logic [LANES-1:0]        rx_ok_now;
  logic [LANES-1:0]        far_rx_ok;
  logic [LANES-1:0]        tx_lane_mask;
  logic                    ctl_request;
  logic [31:0]             ctl_fields;
  logic [LANES-1:0]        ctl_lanes;
  logic                    ctl_sent;
  logic                    rewind_request;
  logic                    credit_hold;

  // configuration
  logic [LANES-1:0]        cfg_lane_disable;
  logic [15:0]             cfg_replay_timer;
  logic                    err_inject;

  // ingress to framer
  logic                    head_valid;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic                    pop;

  // replay buffer
  logic                    replay_wr_en;
  logic [7:0]              replay_wr_addr;
  logic [FLIT_BITS-1:0]    replay_wr_data;
  logic                    replay_rd_en;
  logic [7:0]              replay_rd_addr;
  logic                    replay_rd_hold;
  logic [FLIT_BITS-1:0]    replay_rd_data;

  // framer to lanes
  logic [FLIT_BITS-1:0]    tx_flit;
  logic [LANES-1:0]        tx_flit_lanes;
  logic [LANES-1:0]        tx_next_lanes;
  logic                    advance;

  // collection to check
  logic                    rx_flit_valid;
  logic [FLIT_BITS-1:0]    rx_flit;
  logic [LANES-1:0]        rx_flit_lanes;
  logic                    rx_malformed;
  logic                    rx_width_change;

  // received flit information
  logic                    rx_info_valid;
  logic [1:0]              rx_info_kind;
  logic                    rx_info_init;
  logic [SEQ_BITS-1:0]     rx_info_ack;
  logic [CREDIT_BITS-1:0]  rx_info_credit;
  logic [31:0]             rx_info_ctl;
  logic [SEQ_BITS-1:0]     my_ack;
  logic                    nak_request;
  logic                    nak_waiting;

  // receive buffer
  logic                    rx_wr_valid;
  logic [FLIT_BITS-1:0]    rx_wr_flit;
  logic                    buffer_full;
  logic                    buffer_empty;
  logic [CREDIT_BITS-1:0]  freed_units;

  // events
  logic                    tx_overflow_event;
  logic                    tx_data_event;
  logic                    nak_sent_event;
  logic                    nak_received_event;
  logic                    replay_event;
  logic                    init_discarded_event;
  logic [8:0]              init_discarded_count;
  logic                    rx_data_event;
  logic                    crc_error_event;
  logic                    seq_error_event;
  logic                    rx_overflow_event;
  logic                    link_up_event;
  logic                    link_down_event;
  logic                    width_change_event;

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------
  llr_tx_ingress u_tx_ingress (
    .clk            (clk),
    .reset          (reset),
    .sw_tx_valid    (sw_tx_valid),
    .sw_tx_payload  (sw_tx_flit[PAYLOAD_BITS-1:0]),
    .sw_tx_credit   (sw_tx_credit),
    .credit_hold    (credit_hold),
    .head_valid     (head_valid),
    .head_payload   (head_payload),
    .pop            (pop),
    .overflow_event (tx_overflow_event)
  );

  llr_tx_framer u_tx_framer (
    .clk                  (clk),
    .reset                (reset),
    .link_state           (link_state),
    .link_clear           (link_clear),
    .head_valid           (head_valid),
    .head_payload         (head_payload),
    .pop                  (pop),
    .ctl_request          (ctl_request),
    .ctl_fields           (ctl_fields),
    .ctl_lanes            (ctl_lanes),
    .ctl_sent             (ctl_sent),
    .tx_lane_mask         (tx_lane_mask),
    .nak_request          (nak_request),
    .nak_waiting          (nak_waiting),
    .my_ack               (my_ack),
    .freed_units          (freed_units),
    .rx_info_valid        (rx_info_valid),
    .rx_info_kind         (rx_info_kind),
    .rx_info_init         (rx_info_init),
    .rx_info_ack          (rx_info_ack),
    .rx_info_credit       (rx_info_credit),
    .rewind_request       (rewind_request),
    .cfg_replay_timer     (cfg_replay_timer),
    .err_inject           (err_inject),
    .wr_en                (replay_wr_en),
    .wr_addr              (replay_wr_addr),
    .wr_data              (replay_wr_data),
    .rd_en                (replay_rd_en),
    .rd_addr              (replay_rd_addr),
    .rd_hold              (replay_rd_hold),
    .rd_data              (replay_rd_data),
    .flit                 (tx_flit),
    .flit_lanes           (tx_flit_lanes),
    .next_lanes           (tx_next_lanes),
    .advance              (advance),
    .tx_data_event        (tx_data_event),
    .nak_sent_event       (nak_sent_event),
    .nak_received_event   (nak_received_event),
    .replay_event         (replay_event),
    .init_discarded_count (init_discarded_count),
    .init_discarded_event (init_discarded_event)
  );

  llr_replay_buffer u_replay_buffer (
    .clk     (clk),
    .wr_en   (replay_wr_en),
    .wr_addr (replay_wr_addr),
    .wr_data (replay_wr_data),
    .rd_en   (replay_rd_en),
    .rd_addr (replay_rd_addr),
    .rd_hold (replay_rd_hold),
    .rd_data (replay_rd_data)
  );

  llr_tx_lanes u_tx_lanes (
    .clk          (clk),
    .reset        (reset),
    .flit         (tx_flit),
    .flit_lanes   (tx_flit_lanes),
    .next_lanes   (tx_next_lanes),
    .advance      (advance),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_valid (pcs_tx_valid),
    .pcs_tx_start (pcs_tx_start)
  );

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------
  llr_rx_collect u_rx_collect (
    .clk          (clk),
    .reset        (reset),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .pcs_rx_start (pcs_rx_start),
    .rx_ok        (rx_ok_now),
    .flit_valid   (rx_flit_valid),
    .flit         (rx_flit),
    .flit_lanes   (rx_flit_lanes),
    .malformed    (rx_malformed),
    .width_change (rx_width_change)
  );

  llr_rx_check u_rx_check (
    .clk               (clk),
    .reset             (reset),
    .link_state        (link_state),
    .link_clear        (link_clear),
    .flit_valid        (rx_flit_valid),
    .flit              (rx_flit),
    .malformed         (rx_malformed),
    .width_change      (rx_width_change),
    .rx_info_valid     (rx_info_valid),
    .rx_info_kind      (rx_info_kind),
    .rx_info_init      (rx_info_init),
    .rx_info_ack       (rx_info_ack),
    .rx_info_credit    (rx_info_credit),
    .rx_info_ctl       (rx_info_ctl),
    .my_ack            (my_ack),
    .nak_request       (nak_request),
    .nak_waiting       (nak_waiting),
    .wr_valid          (rx_wr_valid),
    .wr_flit           (rx_wr_flit),
    .buffer_full       (buffer_full),
    .rx_data_event     (rx_data_event),
    .crc_error_event   (crc_error_event),
    .seq_error_event   (seq_error_event),
    .rx_overflow_event (rx_overflow_event)
  );

  llr_rx_buffer u_rx_buffer (
    .clk          (clk),
    .reset        (reset),
    .link_state   (link_state),
    .link_clear   (link_clear),
    .wr_valid     (rx_wr_valid),
    .wr_flit      (rx_wr_flit),
    .buffer_full  (buffer_full),
    .buffer_empty (buffer_empty),
    .sw_rx_valid  (sw_rx_valid),
    .sw_rx_flit   (sw_rx_flit),
    .sw_rx_credit (sw_rx_credit),
    .freed_units  (freed_units)
  );

  // --------------------------------------------------------------------------
  // Lane degrade control
  // --------------------------------------------------------------------------
  llr_degrade_ctrl u_degrade_ctrl (
    .clk                (clk),
    .reset              (reset),
    .pcs_lane_ok        (pcs_lane_ok),
    .cfg_lane_disable   (cfg_lane_disable),
    .rx_info_valid      (rx_info_valid),
    .rx_info_kind       (rx_info_kind),
    .rx_info_ctl        (rx_info_ctl),
    .buffer_empty       (buffer_empty),
    .link_state         (link_state),
    .link_clear         (link_clear),
    .rx_ok_now          (rx_ok_now),
    .ctl_request        (ctl_request),
    .ctl_fields         (ctl_fields),
    .ctl_lanes          (ctl_lanes),
    .ctl_sent           (ctl_sent),
    .tx_lane_mask       (tx_lane_mask),
    .rewind_request     (rewind_request),
    .credit_hold        (credit_hold),
    .far_rx_ok          (far_rx_ok),
    .link_up_event      (link_up_event),
    .link_down_event    (link_down_event),
    .width_change_event (width_change_event)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  llr_csr u_csr (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .reset                (reset),
    .axi_reset            (axi_reset),
    .axi_clk_en           (axi_clk_en),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .axi_irq              (axi_irq),
    .cfg_lane_disable     (cfg_lane_disable),
    .cfg_replay_timer     (cfg_replay_timer),
    .err_inject           (err_inject),
    .link_state           (link_state),
    .tx_lane_mask         (tx_lane_mask),
    .rx_lanes_valid       (rx_flit_valid),
    .rx_lanes             (rx_flit_lanes),
    .far_rx_ok            (far_rx_ok),
    .tx_data_event        (tx_data_event),
    .rx_data_event        (rx_data_event),
    .crc_error_event      (crc_error_event),
    .seq_error_event      (seq_error_event),
    .nak_sent_event       (nak_sent_event),
    .nak_received_event   (nak_received_event),
    .replay_event         (replay_event),
    .init_discarded_event (init_discarded_event),
    .init_discarded_count (init_discarded_count),
    .width_change_event   (width_change_event),
    .tx_overflow_event    (tx_overflow_event),
    .rx_overflow_event    (rx_overflow_event),
    .link_up_event        (link_up_event),
    .link_down_event      (link_down_event)
  );

endmodule
