// ============================================================================
// llr_rx_check.sv : receive CRC check, sequence decision and NAK
// ============================================================================

module llr_rx_check
  import llr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [1:0]             link_state,
  input  logic                   link_clear,

  input  logic                   flit_valid,
  input  logic [FLIT_BITS-1:0]   flit,
  input  logic                   malformed,
  input  logic                   width_change,

  output logic                   rx_info_valid,
  output logic [1:0]             rx_info_kind,
  output logic                   rx_info_init,
  output logic [SEQ_BITS-1:0]    rx_info_ack,
  output logic [CREDIT_BITS-1:0] rx_info_credit,
  output logic [31:0]            rx_info_ctl,

  output logic [SEQ_BITS-1:0]    my_ack,
  output logic                   nak_request,
  input  logic                   nak_waiting,

  output logic                   wr_valid,
  output logic [FLIT_BITS-1:0]   wr_flit,
  input  logic                   buffer_full,

  output logic                   rx_data_event,
  output logic                   crc_error_event,
  output logic                   seq_error_event,
  output logic                   rx_overflow_event
);

  // ------------------------------------------------------ CRC stage A --
  logic [4*CRC_BITS-1:0] partial;

  llr_crc32 u_crc (
    .data    (flit[CRC_SPAN-1:0]),
    .partial (partial)
  );

  logic [FLIT_BITS-1:0]  check_flit;
  logic [4*CRC_BITS-1:0] check_partial;
  logic                  check_valid;
  logic                  check_malformed;
  logic                  check_width_change;

  always_ff @(posedge clk) begin
    check_flit    <= flit;
    check_partial <= partial;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid        <= 1'b0;
      check_malformed    <= 1'b0;
      check_width_change <= 1'b0;
    end
    else begin
      check_valid        <= flit_valid;
      check_malformed    <= malformed;
      check_width_change <= width_change;
    end
  end

  // ------------------------------------------------------ CRC stage B --
  logic [CRC_BITS-1:0] syndrome;
  logic                intact;
  logic                damaged;

  assign syndrome = check_partial[0 +: CRC_BITS]
                  ^ check_partial[CRC_BITS +: CRC_BITS]
                  ^ check_partial[2*CRC_BITS +: CRC_BITS]
                  ^ check_partial[3*CRC_BITS +: CRC_BITS]
                  ^ check_flit[CRC_LSB +: CRC_BITS];

  assign intact  = check_valid && (syndrome == '0);
  assign damaged = check_valid && (syndrome != '0);

  // ------------------------------------------------- sequence decision --
  logic [1:0]          kind;
  logic [SEQ_BITS-1:0] seq;
  logic [SEQ_BITS-1:0] expected;
  logic [SEQ_BITS-1:0] behind;
  logic                linked;
  logic                link_up;
  logic                data;
  logic                in_order;
  logic                accept;
  logic                overflow;
  logic                gap;

  assign kind = check_flit[KIND_LSB +: 2];
  assign seq  = check_flit[SEQ_LSB +: SEQ_BITS];

  assign linked  = (link_state == LINK_UP) || (link_state == LINK_DOWN);
  assign link_up = (link_state == LINK_UP);

  assign data     = intact && linked && (kind == KIND_DATA);
  assign in_order = (seq == expected);

  // expected - seq - 1 has bit 11 clear exactly when expected - seq lies
  // in 1 to 2048, the duplicate window.
  assign behind = expected + ~seq;

  assign accept   = data && in_order && !buffer_full;
  assign overflow = data && in_order && buffer_full;
  assign gap      = data && !in_order && behind[SEQ_BITS-1];

  assign wr_valid = accept;
  assign wr_flit  = check_flit;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      expected <= '0;
      my_ack   <= '1;
    end
    else if (accept) begin
      expected <= expected + 1'b1;
      my_ack   <= expected;
    end
  end

  // --------------------------------------------------------------- NAK --
  // A malformed flit and a complete width-8 flit can come out of one lane
  // cycle. The malformed one is older, so its NAK and its error count are
  // taken first.
  // An accept or a width change allows the next NAK only once the last
  // one has been sent, including one decided in this cycle.
  logic nak_allowed;
  logic malformed_nak;
  logic nak_settled;
  logic allowed_after;
  logic flit_nak;
  logic accept_counts;

  assign malformed_nak = check_malformed && link_up && nak_allowed;
  assign nak_settled   = !nak_request && !nak_waiting && !malformed_nak;
  assign allowed_after = (nak_allowed && !malformed_nak) || (check_width_change && nak_settled);
  assign flit_nak      = (damaged || gap) && link_up && allowed_after;
  assign accept_counts = accept && nak_settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      nak_allowed <= 1'b1;
      nak_request <= 1'b0;
    end
    else begin
      nak_allowed <= link_clear || accept_counts || (allowed_after && !flit_nak);
      nak_request <= malformed_nak || flit_nak;
    end
  end

  // ------------------------------------------------------------ events --
  // When a malformed and a damaged flit are counted in one cycle, the
  // second count waits a cycle. The next malformed flit needs a lane cycle
  // without a complete flit first, so one waiting bit is enough.
  logic crc_waiting;
  logic early_error;

  assign early_error = check_malformed || crc_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_info_valid     <= 1'b0;
      rx_data_event     <= 1'b0;
      crc_error_event   <= 1'b0;
      seq_error_event   <= 1'b0;
      rx_overflow_event <= 1'b0;
      crc_waiting       <= 1'b0;
    end
    else begin
      rx_info_valid     <= intact;
      rx_data_event     <= accept;
      crc_error_event   <= early_error || damaged;
      seq_error_event   <= gap;
      rx_overflow_event <= overflow;
      crc_waiting       <= early_error && damaged;
    end
  end

  // -------------------------------------------------------- flit fields --
  always_ff @(posedge clk) begin
    rx_info_kind   <= kind;
    rx_info_init   <= (kind == KIND_CONTROL) && check_flit[PAYLOAD_LSB + CTL_INIT_BIT];
    rx_info_ack    <= check_flit[ACK_LSB +: SEQ_BITS];
    rx_info_credit <= check_flit[CREDIT_LSB +: CREDIT_BITS];
    rx_info_ctl    <= check_flit[PAYLOAD_LSB +: 32];
  end

  // ------------------------------------------------------- assertions --
  assert property (@(posedge clk) disable iff (reset)
    my_ack == expected - 1'b1);

  assert property (@(posedge clk) disable iff (reset)
    crc_waiting |-> !check_malformed);

endmodule
