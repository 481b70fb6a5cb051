// ============================================================================
// llr_degrade_ctrl.sv : link state, init exchange and lane health
// ============================================================================

module llr_degrade_ctrl
  import llr_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [LANES-1:0] pcs_lane_ok,
  input  logic [LANES-1:0] cfg_lane_disable,

  input  logic             rx_info_valid,
  input  logic [1:0]       rx_info_kind,
  input  logic [31:0]      rx_info_ctl,
  input  logic             buffer_empty,

  output logic [1:0]       link_state,
  output logic             link_clear,
  output logic [LANES-1:0] rx_ok_now,

  output logic             ctl_request,
  output logic [31:0]      ctl_fields,
  output logic [LANES-1:0] ctl_lanes,
  input  logic             ctl_sent,

  output logic [LANES-1:0] tx_lane_mask,
  output logic             rewind_request,
  output logic             credit_hold,

  output logic [LANES-1:0] far_rx_ok,
  output logic             link_up_event,
  output logic             link_down_event,
  output logic             width_change_event
);

  // ------------------------------------------------------- lane helpers --

  // At least two bits set: clearing the lowest one leaves something.
  function automatic logic two_or_more(input logic [LANES-1:0] lanes);
    return (lanes & (lanes - 1'b1)) != '0;
  endfunction

  // Ordinary mask: the lowest usable lanes, 8, 4 or 2 of them, else none.
  function automatic logic [LANES-1:0] lowest_lanes(input logic [LANES-1:0] lanes);
    logic [3:0]       count;
    logic [3:0]       width;
    logic [3:0]       rank;
    logic [LANES-1:0] picked;
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + 4'(lanes[lane]);
    end
    width = (count == 4'd8) ? 4'd8 : (count >= 4'd4) ? 4'd4 : (count >= 4'd2) ? 4'd2 : 4'd0;
    rank   = '0;
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      picked[lane] = lanes[lane] && (rank < width);
      rank         = rank + 4'(lanes[lane]);
    end
    return picked;
  endfunction

  // ------------------------------------------------------- state decode --
  logic in_init;
  logic in_up;
  logic in_down;

  assign in_init = (link_state == LINK_INIT);
  assign in_up   = (link_state == LINK_UP);
  assign in_down = (link_state == LINK_DOWN);

  assign credit_hold = in_down;

  // -------------------------------------------------------- reset guard --
  // After its own reset the unit ignores control flits for longer than the
  // link's round trip, so that an init flit sent before the reset cannot
  // complete the new init exchange.
  logic [9:0] guard;
  logic       guard_active;

  assign guard_active = (guard != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      guard <= 10'(RESET_GUARD_CYCLES - 1);
    end else if (guard_active) begin
      guard <= guard - 1'b1;
    end
  end

  // ----------------------------------------------------- received flits --
  logic got_control;
  logic got_init;
  logic got_restart;
  logic got_report;

  assign got_control = rx_info_valid && (rx_info_kind == KIND_CONTROL) && !guard_active;
  assign got_init    = got_control && rx_info_ctl[CTL_INIT_BIT];
  assign got_restart = got_init && !rx_info_ctl[CTL_SEEN_BIT];
  assign got_report  = got_control && rx_info_ctl[CTL_REPORT_BIT];

  // -------------------------------------------------------- lane health --
  logic [LANES-1:0] rx_ok;
  logic [LANES-1:0] rx_ok_next;
  logic [LANES-1:0] far_echo;
  logic [LANES-1:0] usable;
  logic [LANES-1:0] mask_next;
  logic             rx_pair;
  logic             tx_pair;
  logic             rx_ok_changed;
  logic             report_pending;
  logic             report_seen;
  logic             width_changed;

  assign rx_ok_next    = pcs_lane_ok & ~cfg_lane_disable;
  assign rx_ok_changed = (rx_ok_next != rx_ok);
  assign rx_ok_now     = rx_ok_next;

  always_ff @(posedge clk) begin
    rx_ok <= rx_ok_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      far_rx_ok   <= '0;
      far_echo    <= '0;
      report_seen <= 1'b0;
    end else begin
      if (got_control) begin
        far_rx_ok <= rx_info_ctl[CTL_RXOK_LSB +: LANES];
        far_echo  <= rx_info_ctl[CTL_ECHO_LSB +: LANES];
      end
      report_seen <= got_report && in_up;
    end
  end

  // A report stays pending while the far end echoes anything but the
  // current rx_ok, which also covers a change during DOWN or INIT.
  assign report_pending = (far_echo != rx_ok);

  assign usable    = far_rx_ok & ~cfg_lane_disable;
  assign rx_pair   = two_or_more(rx_ok);
  assign tx_pair   = two_or_more(usable);
  assign mask_next = lowest_lanes(usable);

  // With fewer than two usable lanes the mask is zero, and the link is
  // DOWN or about to be, so only rotation pairs carry flits.
  assign width_changed = (mask_next != tx_lane_mask);

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_lane_mask <= '0;
    end else begin
      tx_lane_mask <= mask_next;
    end
  end

  // --------------------------------------------------------- link state --
  logic        init_heard;
  logic        init_heard_now;
  logic        far_ready;
  logic        far_ready_now;
  logic [11:0] silence;
  logic        silence_expired;
  logic [5:0]  init_quiet;
  logic        init_quiet_expired;
  logic        init_done;
  logic        recovered;
  logic        enter_init;
  logic        enter_up;
  logic        enter_down;

  assign silence_expired = (silence == 12'(LINK_DOWN_CYCLES - 1)) && !rx_info_valid;

  // The far end is ready once it sent seen = 1, or any non-init flit after
  // its first init flit. An init flit with seen = 0 withdraws both, since
  // the far end has restarted again. So does a quiet spell in INIT, where
  // the far end sends a flit in every slot: its flits may be lost because
  // it restarted, and once its guard has run out it would take this end's
  // stale seen = 1 for a current one. Both flags include the flit of this
  // cycle.
  assign init_quiet_expired = (init_quiet == 6'(INIT_QUIET_CYCLES - 1)) && !rx_info_valid;

  assign init_heard_now = init_heard || got_init;
  assign far_ready_now  = (far_ready && !got_restart && !init_quiet_expired)
                       || (got_init && rx_info_ctl[CTL_SEEN_BIT])
                       || (rx_info_valid && !got_init && init_heard);

  // INIT also waits for a transmit mask, which follows the far end's rx_ok
  // by two cycles, so that the first flit of UP has lanes to go on.
  assign init_done = in_init && init_heard_now && far_ready_now && buffer_empty && tx_lane_mask != '0;

  assign recovered = in_down && rx_info_valid && !got_init && rx_pair && tx_pair;

  assign enter_init = got_restart && !in_init;
  assign enter_up   = init_done || recovered;
  assign enter_down = in_up && !got_restart && (!rx_pair || !tx_pair || silence_expired);

  always_ff @(posedge clk) begin
    if (reset) begin
      link_state <= LINK_INIT;
    end else if (enter_init) begin
      link_state <= LINK_INIT;
    end else if (enter_up) begin
      link_state <= LINK_UP;
    end else if (enter_down) begin
      link_state <= LINK_DOWN;
    end
  end

  // The init flit that starts an episode counts as heard.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_heard <= 1'b0;
      far_ready  <= 1'b0;
    end else begin
      init_heard <= enter_init || (in_init && !enter_up && init_heard_now);
      far_ready  <= in_init && !enter_up && far_ready_now;
    end
  end

  // INIT quiet timer, held at its limit
  always_ff @(posedge clk) begin
    if (reset || !in_init || rx_info_valid) begin
      init_quiet <= '0;
    end else if (init_quiet != 6'(INIT_QUIET_CYCLES - 1)) begin
      init_quiet <= init_quiet + 1'b1;
    end
  end

  // Link-down timer
  always_ff @(posedge clk) begin
    if (reset || !in_up || rx_info_valid) begin
      silence <= '0;
    end else begin
      silence <= silence + 1'b1;
    end
  end

  // ----------------------------------------------------- events, pulses --
  always_ff @(posedge clk) begin
    if (reset) begin
      link_clear         <= 1'b0;
      link_up_event      <= 1'b0;
      link_down_event    <= 1'b0;
      width_change_event <= 1'b0;
      rewind_request     <= 1'b0;
    end else begin
      link_clear         <= enter_init;
      link_up_event      <= enter_up;
      link_down_event    <= enter_down;
      width_change_event <= width_changed;
      rewind_request     <= (width_changed && in_up) || recovered;
    end
  end

  // ------------------------------------------------------ control flits --
  logic [5:0] repeat_timer;
  logic       report_due;
  logic       answer_due;
  logic       repeat_due;
  logic       use_rotation;
  logic       sent_ordinary;
  logic       sent_rotation;
  logic       report_bit;

  assign use_rotation  = !in_up || !(report_due || answer_due);
  assign sent_ordinary = ctl_sent && !use_rotation;
  assign sent_rotation = ctl_sent && use_rotation;

  always_ff @(posedge clk) begin
    if (reset || !in_up || !report_pending) begin
      repeat_timer <= '0;
    end else begin
      repeat_timer <= repeat_timer + 1'b1;
    end
  end

  // Requests live in UP only, since every flit of INIT and DOWN is a
  // control flit that carries rx_ok and echo anyway.
  always_ff @(posedge clk) begin
    if (reset) begin
      report_due <= 1'b0;
      answer_due <= 1'b0;
      repeat_due <= 1'b0;
    end else begin
      report_due <= in_up && (rx_ok_changed || (report_due && !sent_ordinary));
      answer_due <= in_up && (report_seen || (answer_due && !sent_ordinary));
      repeat_due <= in_up && report_pending
                 && ((repeat_timer == 6'(HEALTH_RETRY_CYCLES - 1)) || (repeat_due && !sent_rotation));
    end
  end

  assign ctl_request = !in_up || report_due || answer_due || repeat_due;

  assign report_bit = in_down || (in_up && (report_due || !answer_due));

  always_comb begin
    ctl_fields                               = '0;
    ctl_fields[CTL_INIT_BIT]                 = in_init;
    ctl_fields[CTL_SEEN_BIT]                 = init_heard && buffer_empty;
    ctl_fields[CTL_REPORT_BIT]               = report_bit;
    ctl_fields[CTL_RXOK_LSB +: LANES]        = rx_ok;
    ctl_fields[CTL_TXMASK_LSB +: LANES]      = tx_lane_mask;
    ctl_fields[CTL_ECHO_LSB +: LANES]        = far_rx_ok;
  end

  // ------------------------------------------------------ lane rotation --
  logic [2:0] pair_low;
  logic [2:0] pair_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_low  <= 3'd0;
      pair_high <= 3'd1;
    end else if (sent_rotation) begin
      if (pair_high != 3'd7) begin
        pair_high <= pair_high + 1'b1;
      end else if (pair_low != 3'd6) begin
        pair_low  <= pair_low + 1'b1;
        pair_high <= pair_low + 3'd2;
      end else begin
        pair_low  <= 3'd0;
        pair_high <= 3'd1;
      end
    end
  end

  assign ctl_lanes = use_rotation ? (LANES'(1) << pair_low) | (LANES'(1) << pair_high)
                                  : tx_lane_mask;

  // --------------------------------------------------------- assertions --
  assert property (@(posedge clk) disable iff (reset)
    link_state != 2'd3);

  assert property (@(posedge clk) disable iff (reset)
    pair_low < pair_high);

  assert property (@(posedge clk) disable iff (reset)
    $countones(tx_lane_mask) inside {0, 2, 4, 8});

endmodule
