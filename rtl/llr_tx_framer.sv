// ============================================================================
// llr_tx_framer.sv : transmit flit choice, stamping, CRC and replay
// ============================================================================

module llr_tx_framer
  import llr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [1:0]              link_state,
  input  logic                    link_clear,

  input  logic                    head_valid,
  input  logic [PAYLOAD_BITS-1:0] head_payload,
  output logic                    pop,

  input  logic                    ctl_request,
  input  logic [31:0]             ctl_fields,
  input  logic [LANES-1:0]        ctl_lanes,
  output logic                    ctl_sent,
  input  logic [LANES-1:0]        tx_lane_mask,

  input  logic                    nak_request,
  output logic                    nak_waiting,
  input  logic [SEQ_BITS-1:0]     my_ack,
  input  logic [CREDIT_BITS-1:0]  freed_units,

  input  logic                    rx_info_valid,
  input  logic [1:0]              rx_info_kind,
  input  logic                    rx_info_init,
  input  logic [SEQ_BITS-1:0]     rx_info_ack,
  input  logic [CREDIT_BITS-1:0]  rx_info_credit,

  input  logic                    rewind_request,
  input  logic [15:0]             cfg_replay_timer,
  input  logic                    err_inject,

  output logic                    wr_en,
  output logic [7:0]              wr_addr,
  output logic [FLIT_BITS-1:0]    wr_data,
  output logic                    rd_en,
  output logic [7:0]              rd_addr,
  output logic                    rd_hold,
  input  logic [FLIT_BITS-1:0]    rd_data,

  output logic [FLIT_BITS-1:0]    flit,
  output logic [LANES-1:0]        flit_lanes,
  output logic [LANES-1:0]        next_lanes,
  input  logic                    advance,

  output logic                    tx_data_event,
  output logic                    nak_sent_event,
  output logic                    nak_received_event,
  output logic                    replay_event,
  output logic [8:0]              init_discarded_count,
  output logic                    init_discarded_event
);

  // ---------------------------------------------------- sequence state --
  logic                   link_up;
  logic                   link_init;
  logic [SEQ_BITS-1:0]    next_seq;
  logic [SEQ_BITS-1:0]    oldest;
  logic [SEQ_BITS-1:0]    replay_seq;
  logic [SEQ_BITS-1:0]    read_seq;
  logic                   read_issued;
  logic                   read_ready;
  logic [7:0]             far_credits;
  logic [CREDIT_BITS-1:0] last_credit;
  logic                   nak_pending;
  logic                   rewind_pending;
  logic [SEQ_BITS-1:0]    in_flight;
  logic                   replaying;

  assign link_up   = link_state == LINK_UP;
  assign link_init = link_state == LINK_INIT;
  assign in_flight = next_seq - oldest;
  assign replaying = replay_seq != next_seq;

  // ------------------------------------------------------ far end fields --
  logic                far_update;
  logic [SEQ_BITS-1:0] ack_step;
  logic                ack_taken;
  logic                oldest_moves;
  logic [7:0]          credit_gain;
  logic                nak_received;
  logic                rewind_cause;

  // Init flits carry no ack or credit of the far end's.
  assign far_update   = rx_info_valid && !rx_info_init && !link_init;
  assign ack_step     = rx_info_ack + 1'b1 - oldest;
  assign ack_taken    = far_update && ack_step <= in_flight;
  assign oldest_moves = ack_taken && ack_step != '0;
  assign credit_gain  = far_update ? {rx_info_credit - last_credit, 2'b00} : 8'd0;
  assign nak_received = rx_info_valid && rx_info_kind == KIND_NAK;
  assign rewind_cause = nak_received || rewind_request;

  // --------------------------------------------------------- flit choice --
  // A new flit waits in a cycle with a NAK or a rewind request, so that it
  // never goes out ahead of the replay that follows.
  logic pick_control;
  logic pick_nak;
  logic pick_replay;
  logic pick_new;
  logic pick_data;

  assign pick_control = !link_up || ctl_request;
  assign pick_nak     = link_up && !ctl_request && nak_pending;
  assign pick_replay  = link_up && !ctl_request && !nak_pending && read_ready;
  assign pick_new     = link_up && !ctl_request && !nak_pending && !replaying && !rewind_pending
                        && !rewind_cause && head_valid && far_credits != 8'd0;
  assign pick_data    = pick_replay || pick_new;

  assign pop      = advance && pick_new;
  assign ctl_sent = advance && pick_control;

  // ------------------------------------------------------------ stamping --
  logic [PAYLOAD_BITS-1:0] payload;
  logic [1:0]              kind;
  logic [SEQ_BITS-1:0]     seq;
  logic [LANES-1:0]        lanes;
  logic [SEQ_BITS-1:0]     ack_field;
  logic [CREDIT_BITS-1:0]  credit_field;

  always_comb begin
    payload = '0;
    kind    = KIND_IDLE;
    seq     = '0;
    lanes   = tx_lane_mask;
    if (pick_control) begin
      payload[31:0] = ctl_fields;
      kind          = KIND_CONTROL;
      lanes         = ctl_lanes;
    end
    else if (pick_nak) begin
      kind = KIND_NAK;
    end
    else if (pick_replay) begin
      payload = rd_data[PAYLOAD_BITS-1:0];
      kind    = KIND_DATA;
      seq     = replay_seq;
    end
    else if (pick_new) begin
      payload = head_payload;
      kind    = KIND_DATA;
      seq     = next_seq;
    end
  end

  assign ack_field    = link_init ? '1 : my_ack;
  assign credit_field = link_init ? '0 : freed_units;

  // ---------------------------------------------------- error injection --
  logic inject_pending;
  logic inject_now;

  assign inject_now = inject_pending || err_inject;

  always_ff @(posedge clk) begin
    if (reset)
      inject_pending <= 1'b0;
    else
      inject_pending <= inject_now && !(advance && pick_data);
  end

  // ------------------------------------------------------ framer stage --
  logic [CRC_SPAN-1:0] frame_data;
  logic [LANES-1:0]    frame_lanes;
  logic                frame_inject;
  logic                write_pending;

  always_ff @(posedge clk) begin
    if (advance) begin
      frame_data   <= {ack_field, seq, kind, credit_field, payload};
      frame_inject <= inject_now && pick_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_lanes   <= '0;
      write_pending <= 1'b0;
    end
    else begin
      if (advance)
        frame_lanes <= lanes;
      write_pending <= pop;
    end
  end

  // replay buffer write
  assign wr_en   = write_pending;
  assign wr_addr = frame_data[SEQ_LSB +: 8];
  assign wr_data = {{(FLIT_BITS-PAYLOAD_BITS){1'b0}}, frame_data[PAYLOAD_BITS-1:0]};

  // -------------------------------------------------------- CRC stage A --
  logic [4*CRC_BITS-1:0] frame_partial;
  logic [CRC_SPAN-1:0]   summed_data;
  logic [4*CRC_BITS-1:0] summed_partial;
  logic [LANES-1:0]      summed_lanes;
  logic                  summed_inject;

  llr_crc32 u_crc (
    .data    (frame_data),
    .partial (frame_partial)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      summed_data    <= frame_data;
      summed_partial <= frame_partial;
      summed_inject  <= frame_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      summed_lanes <= '0;
    else if (advance)
      summed_lanes <= frame_lanes;
  end

  assign next_lanes = summed_lanes;

  // -------------------------------------------------------- CRC stage B --
  logic [CRC_BITS-1:0] crc;

  assign crc = summed_partial[0 +: CRC_BITS]
             ^ summed_partial[CRC_BITS +: CRC_BITS]
             ^ summed_partial[2*CRC_BITS +: CRC_BITS]
             ^ summed_partial[3*CRC_BITS +: CRC_BITS]
             ^ CRC_BITS'(summed_inject);

  always_ff @(posedge clk) begin
    if (advance)
      flit <= {crc, summed_data};
  end

  always_ff @(posedge clk) begin
    if (reset)
      flit_lanes <= '0;
    else if (advance)
      flit_lanes <= summed_lanes;
  end

  // -------------------------------------------------------- replay timer --
  // The count holds from a rewind until its replay has issued a flit, so
  // that a short REPLAY_TIMER cannot discard every replay read. It expires
  // at or past the limit, so lowering REPLAY_TIMER takes effect at once.
  logic [15:0] replay_timer;
  logic        timer_counts;
  logic        timer_holds;
  logic        timer_expired;
  logic        first_pending;

  assign timer_counts  = link_up && in_flight != '0 && !oldest_moves;
  assign timer_holds   = rewind_pending || first_pending;
  assign timer_expired = timer_counts && !timer_holds && cfg_replay_timer != 16'd0
                         && {1'b0, replay_timer} + 17'd1 >= {1'b0, cfg_replay_timer};

  always_ff @(posedge clk) begin
    if (reset || !timer_counts || timer_expired)
      replay_timer <= 16'd0;
    else if (!timer_holds)
      replay_timer <= replay_timer + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      rewind_pending <= 1'b0;
    else
      rewind_pending <= rewind_cause || timer_expired;
  end

  // -------------------------------------------------------- replay reads --
  // Reads run up to two flits ahead of the framer. The read register holds
  // a flit until the framer takes it. A read that is still at the macro
  // outputs when the register holds is dropped and issued again, and so is
  // the read issued in that cycle.
  logic [SEQ_BITS-1:0] read_start;
  logic                consume;
  logic                read_lost;

  assign read_start = rewind_pending ? oldest : read_seq;
  assign rd_addr    = read_start[7:0];
  assign rd_en      = read_start != next_seq && !write_pending;
  assign consume    = advance && pick_replay;
  assign rd_hold    = read_ready && !consume;
  assign read_lost  = read_issued && rd_hold;

  always_ff @(posedge clk) begin
    if (reset || link_clear)
      first_pending <= 1'b0;
    else if (rewind_pending)
      first_pending <= in_flight != '0;
    else if (consume)
      first_pending <= 1'b0;
  end

  // Outside a replay, replay_seq and read_seq follow next_seq.
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      replay_seq  <= '0;
      read_seq    <= '0;
      read_issued <= 1'b0;
      read_ready  <= 1'b0;
    end
    else if (rewind_pending) begin
      replay_seq  <= oldest;
      read_seq    <= oldest + SEQ_BITS'(rd_en);
      read_issued <= rd_en;
      read_ready  <= 1'b0;
    end
    else begin
      if (advance && pick_data)
        replay_seq <= replay_seq + 1'b1;
      if (read_lost) begin
        read_seq    <= read_seq - 1'b1;
        read_issued <= 1'b0;
      end
      else begin
        read_seq    <= read_seq + SEQ_BITS'(rd_en || pop);
        read_issued <= rd_en;
      end
      if (!rd_hold)
        read_ready <= read_issued;
    end
  end

  // -------------------------------------------------------- sender state --
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      next_seq    <= '0;
      oldest      <= '0;
      far_credits <= 8'(FAR_CREDITS);
      last_credit <= '0;
      nak_pending <= 1'b0;
    end
    else begin
      if (pop)
        next_seq <= next_seq + 1'b1;
      if (ack_taken)
        oldest <= rx_info_ack + 1'b1;
      far_credits <= far_credits + credit_gain - 8'(pop);
      if (far_update)
        last_credit <= rx_info_credit;
      nak_pending <= nak_request || (nak_pending && !(advance && pick_nak));
    end
  end

  assign nak_waiting = nak_pending;

  // -------------------------------------------------------------- events --
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_data_event        <= 1'b0;
      nak_sent_event       <= 1'b0;
      nak_received_event   <= 1'b0;
      replay_event         <= 1'b0;
      init_discarded_event <= 1'b0;
    end
    else begin
      tx_data_event        <= pop;
      nak_sent_event       <= advance && pick_nak;
      nak_received_event   <= nak_received;
      replay_event         <= rewind_pending && in_flight != '0;
      init_discarded_event <= link_clear && in_flight != '0;
    end
  end

  always_ff @(posedge clk) begin
    init_discarded_count <= in_flight[8:0];
  end

  // ---------------------------------------------------------- assertions --
  assert property (@(posedge clk) disable iff (reset) !read_ready || replaying);
  assert property (@(posedge clk) disable iff (reset) !(pick_replay && pick_new));
  assert property (@(posedge clk) disable iff (reset) in_flight < SEQ_BITS'(REPLAY_DEPTH));
  assert property (@(posedge clk) disable iff (reset) !(rd_en && wr_en));

endmodule
