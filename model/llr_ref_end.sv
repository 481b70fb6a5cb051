// ============================================================================
// llr_ref_end.sv : behavioural reference model of one link end
// ============================================================================

`timescale 1ns/1ps

module llr_ref_end
  import llr_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // switch transmit link
  input  logic         sw_tx_valid,
  input  logic [511:0] sw_tx_flit,
  output logic         sw_tx_credit,

  // switch receive link
  output logic         sw_rx_valid,
  output logic [511:0] sw_rx_flit,
  input  logic         sw_rx_credit,

  // PCS lanes
  output logic [511:0] pcs_tx_data,
  output logic [7:0]   pcs_tx_valid,
  output logic [7:0]   pcs_tx_start,
  input  logic [511:0] pcs_rx_data,
  input  logic [7:0]   pcs_rx_valid,
  input  logic [7:0]   pcs_rx_start,
  input  logic [7:0]   pcs_lane_ok,

  // configuration
  input  logic [7:0]   cfg_lane_disable,
  input  logic [15:0]  cfg_replay_timer,
  input  logic         cfg_inject,

  // status
  output logic [1:0]   st_link,
  output logic [7:0]   st_tx_mask,
  output logic [7:0]   st_rx_lanes,
  output logic [7:0]   st_far_rx_ok,
  output logic [11:0]  st_next_seq,
  output logic [11:0]  st_oldest,
  output logic [11:0]  st_expected,
  output logic [7:0]   st_rx_fill,
  output ref_events_t  ev
);

  // ------------------------------------------------------- framer choices --
  typedef enum int {
    C_NONE, C_INIT, C_DOWN, C_ANSWER, C_REPORT, C_REPEAT,
    C_NAK, C_REPLAY, C_NEW, C_IDLE
  } choice_t;

  typedef struct {
    bit         valid;
    flit_t      flit;
    logic [7:0] mask;
  } stage_t;

  // ---------------------------------------------------------------- state --
  bit          sync_1;
  bit          sync_2;

  payload_t    fifo_q[$];
  int          switch_owed;
  int          reset_credits;

  logic [1:0]  link;
  logic [11:0] next_seq;
  logic [11:0] oldest;
  logic [11:0] expected;
  logic [11:0] ack;
  int          far_credits;
  logic [5:0]  last_credit;
  logic [7:0]  freed;

  payload_t    replay_mem [REF_REPLAY_DEPTH];
  bit          replay_active;
  logic [11:0] replay_ptr;
  int          replay_count;
  bit          timer_hold;
  logic [11:0] oldest_seen;

  bit          seen_init;
  bit          far_ready;
  int          quiet;
  int          init_quiet;
  int          guard;

  bit          nak_req;
  bit          nak_allowed;
  bit          nak_leaving;
  int          last_rx_width;
  int          crc_backlog;

  logic [7:0]  rx_ok;
  logic [7:0]  far_rx_ok;
  logic [7:0]  tx_mask;
  logic [7:0]  last_rx_mask;
  bit          report_pending;
  bit          report_first;
  int          report_timer;
  bit          answer_req;
  int          rotation;
  bit          inject_pending;

  // receive pipeline
  logic [511:0] lane_in_data;
  logic [7:0]   lane_in_valid;
  logic [7:0]   lane_in_start;
  logic [7:0]   lane_in_ok;
  bit           collecting;
  logic [7:0]   collect_mask;
  int           collect_width;
  int           collect_count;
  flit_t        collect_data;
  stage_t       assembly;
  bit           assembly_bad;
  stage_t       check_stage;
  bit           check_bad;

  flit_t        rxbuf_q[$];
  int           switch_credits;

  // transmit pipeline
  int          slot_wait;
  choice_t     choice;
  stage_t      framer_stage;
  stage_t      crc_a_stage;
  stage_t      crc_b_stage;
  bit          serial_on;
  flit_t       serial_flit;
  logic [7:0]  serial_mask;
  int          serial_k;

  ref_events_t events;

  // ---------------------------------------------------------------- helpers --
  function automatic logic [7:0] usable_lanes();
    return far_rx_ok & ~cfg_lane_disable;
  endfunction

  function automatic bit lanes_fit();
    return count_lanes(rx_ok) >= 2 && width_of(usable_lanes()) >= 2;
  endfunction

  // The timer holds from a rewind until its replay has issued a flit
  function void rewind();
    if (next_seq != oldest) begin
      replay_active = 1;
      replay_ptr    = oldest;
      timer_hold    = 1;
      events.replay    = 1'b1;
    end else begin
      timer_hold = 0;
    end
  endfunction

  function void clear_sequence();
    int lost;
    lost = seq_diff(next_seq, oldest);
    if (lost > 0) begin
      events.discard   = 1'b1;
      events.discarded = 8'(lost);
    end
    next_seq       = '0;
    oldest         = '0;
    oldest_seen    = '0;
    expected       = '0;
    ack            = 12'hFFF;
    far_credits    = REF_FAR_CREDITS;
    last_credit    = '0;
    freed          = '0;
    replay_active  = 0;
    replay_count   = 0;
    timer_hold     = 0;
    link           = REF_INIT;
    seen_init      = 0;
    far_ready      = 0;
    quiet          = 0;
    init_quiet     = 0;
    nak_req        = 0;
    nak_allowed    = 1;
    nak_leaving    = 0;
    answer_req     = 0;
    report_pending = 0;
    report_first   = 0;
    report_timer   = 0;
  endfunction

  function void go_up();
    link  = REF_UP;
    quiet = 0;
    events.link_up = 1'b1;
  endfunction

  function void bad_flit();
    crc_backlog++;
    if (link == REF_UP && nak_allowed) begin
      nak_req     = 1;
      nak_allowed = 0;
    end
  endfunction

  // ------------------------------------------------------- receive decision --
  function void intact_flit(flit_t f);
    logic [1:0] kind;
    int         span;
    int         window;
    int         behind;
    kind  = kind_of(f);
    quiet = 0;

    // reset guard
    if (kind == REF_CONTROL && guard > 0)
      return;

    if (kind == REF_CONTROL) begin
      far_rx_ok = rx_ok_of(f);
      if (echo_of(f) == rx_ok) begin
        report_pending = 0;
        report_first   = 0;
      end
    end

    // In INIT a later seen = 0 means that the far end has restarted again,
    // so it withdraws an earlier seen = 1 or non-init flit.
    if (is_init(f)) begin
      if (link == REF_INIT) begin
        seen_init = 1;
        far_ready = seen_of(f);
      end else if (!seen_of(f)) begin
        clear_sequence();
        seen_init = 1;
      end
      return;
    end

    if (link == REF_INIT) begin
      if (seen_init)
        far_ready = 1;
      return;
    end

    // acknowledge and credits
    span   = seq_diff(ack_of(f), oldest - 12'd1);
    window = seq_diff(next_seq, oldest);
    if (span <= window)
      oldest = ack_of(f) + 12'd1;
    far_credits += 4 * int'(6'(credit_of(f) - last_credit));
    last_credit  = credit_of(f);

    case (kind)
      REF_DATA: begin
        behind = seq_diff(expected, seq_of(f));
        if (seq_of(f) == expected) begin
          if (rxbuf_q.size() < REF_RX_DEPTH) begin
            rxbuf_q.push_back(f);
            ack         = expected;
            expected    = expected + 12'd1;
            // only an accept after the NAK has left the framer allows the next
            if (!nak_req && !nak_leaving)
              nak_allowed = 1;
            events.rx_data = 1'b1;
          end else begin
            events.protocol_error = 1'b1;
          end
        end else if (behind >= 1 && behind <= 2048) begin
          // duplicate, dropped silently
        end else begin
          events.seq_error = 1'b1;
          if (link == REF_UP && nak_allowed) begin
            nak_req     = 1;
            nak_allowed = 0;
          end
        end
      end
      REF_NAK: begin
        events.nak_received = 1'b1;
        if (link == REF_UP)
          rewind();
      end
      REF_CONTROL: begin
        if (report_of(f) && link == REF_UP)
          answer_req = 1;
      end
      default: ;
    endcase

    if (link == REF_DOWN && lanes_fit()) begin
      go_up();
      rewind();
    end
  endfunction

  // -------------------------------------------------------------- collection --
  function void place_words(int k);
    int rank;
    rank = 0;
    for (int l = 0; l < 8; l++)
      if (collect_mask[l]) begin
        collect_data[64*(k*collect_width + rank) +: 64] = lane_in_data[64*l +: 64];
        rank++;
      end
  endfunction

  function void collect();
    logic [7:0] taken;
    int         n;
    assembly.valid = 0;
    assembly_bad         = 0;
    taken = lane_in_valid & lane_in_ok;
    n     = count_lanes(taken);
    if (taken == '0)
      return;
    if ((lane_in_start & taken) == taken && (n == 2 || n == 4 || n == 8)) begin
      if (collecting)
        assembly_bad = 1;
      collecting = 1;
      collect_mask   = taken;
      collect_width  = n;
      collect_count  = 0;
      collect_data   = '0;
      place_words(0);
      collect_count  = 1;
    end else if ((lane_in_start & taken) == '0 && collecting && taken == collect_mask) begin
      place_words(collect_count);
      collect_count++;
    end else begin
      if (collecting)
        assembly_bad = 1;
      collecting = 0;
      return;
    end
    if (collect_count == 8 / collect_width) begin
      collecting      = 0;
      assembly.valid = 1;
      assembly.flit  = collect_data;
      assembly.mask  = collect_mask;
    end
  endfunction

  // ------------------------------------------------------------------ framer --
  function choice_t next_choice();
    if (slot_wait > 0)
      return C_NONE;
    case (link)
      REF_INIT: return C_INIT;
      REF_DOWN: return C_DOWN;
      default: begin
        if (answer_req)
          return C_ANSWER;
        if (report_first)
          return C_REPORT;
        if (report_pending && report_timer == 0)
          return C_REPEAT;
        if (nak_req)
          return C_NAK;
        if (replay_active)
          return C_REPLAY;
        if (fifo_q.size() > 0 && far_credits > 0)
          return C_NEW;
        return C_IDLE;
      end
    endcase
  endfunction

  function stage_t run_framer(choice_t c);
    stage_t   s;
    payload_t p;
    flit_t    f;
    logic [5:0] credit;
    s.valid = 0;
    s.flit  = '0;
    s.mask  = '0;
    if (c == C_NONE)
      return s;
    credit = freed[7:2];
    case (c)
      C_INIT: begin
        p = control_payload(1'b1, seen_init && rxbuf_q.size() == 0, 1'b0,
                            rx_ok, tx_mask, far_rx_ok);
        f = make_flit(p, 6'd0, REF_CONTROL, 12'd0, 12'hFFF);
        s.mask   = rotation_pair(rotation);
        rotation = (rotation + 1) % REF_PAIRS;
      end
      C_DOWN, C_REPEAT: begin
        p = control_payload(1'b0, 1'b0, 1'b1, rx_ok, tx_mask, far_rx_ok);
        f = make_flit(p, credit, REF_CONTROL, 12'd0, ack);
        s.mask   = rotation_pair(rotation);
        rotation = (rotation + 1) % REF_PAIRS;
        report_timer = REF_REPORT_CYCLES;
      end
      C_ANSWER: begin
        p = control_payload(1'b0, 1'b0, 1'b0, rx_ok, tx_mask, far_rx_ok);
        f = make_flit(p, credit, REF_CONTROL, 12'd0, ack);
        s.mask     = tx_mask;
        answer_req = 0;
      end
      C_REPORT: begin
        p = control_payload(1'b0, 1'b0, 1'b1, rx_ok, tx_mask, far_rx_ok);
        f = make_flit(p, credit, REF_CONTROL, 12'd0, ack);
        s.mask       = tx_mask;
        report_first = 0;
        report_timer = REF_REPORT_CYCLES;
      end
      C_NAK: begin
        f = make_flit('0, credit, REF_NAK, 12'd0, ack);
        s.mask      = tx_mask;
        nak_req     = 0;
        nak_leaving = 1;
        events.nak_sent = 1'b1;
      end
      C_REPLAY: begin
        f = make_flit(replay_mem[replay_ptr[7:0]], credit, REF_DATA, replay_ptr, ack);
        s.mask     = tx_mask;
        timer_hold = 0;
        replay_ptr = replay_ptr + 12'd1;
        if (replay_ptr == next_seq)
          replay_active = 0;
      end
      C_NEW: begin
        p = fifo_q.pop_front();
        replay_mem[next_seq[7:0]] = p;
        f = make_flit(p, credit, REF_DATA, next_seq, ack);
        s.mask      = tx_mask;
        next_seq    = next_seq + 12'd1;
        far_credits = far_credits - 1;
        events.tx_data = 1'b1;
      end
      default: begin
        f = make_flit('0, credit, REF_IDLE, 12'd0, ack);
        s.mask = tx_mask;
      end
    endcase
    if ((c == C_NEW || c == C_REPLAY) && inject_pending) begin
      f[480]         = ~f[480];
      inject_pending = 0;
    end
    s.valid   = 1;
    s.flit    = f;
    slot_wait = 8 / count_lanes(s.mask) - 1;
    return s;
  endfunction

  // ----------------------------------------------------------------- reset --
  function void reset_all();
    fifo_q.delete();
    rxbuf_q.delete();
    switch_owed    = 0;
    reset_credits  = REF_FIFO_DEPTH;
    switch_credits = 0;
    clear_sequence();
    guard          = REF_GUARD_CYCLES;
    events            = '0;
    crc_backlog    = 0;
    last_rx_width  = 0;
    rx_ok          = '0;
    far_rx_ok      = '0;
    tx_mask        = '0;
    last_rx_mask   = '0;
    rotation       = 0;
    inject_pending = 0;
    lane_in_data     = '0;
    lane_in_valid    = '0;
    lane_in_start    = '0;
    lane_in_ok       = '0;
    collecting     = 0;
    collect_mask       = '0;
    collect_width      = 8;
    collect_count      = 0;
    collect_data       = '0;
    assembly      = '{0, '0, '0};
    assembly_bad        = 0;
    check_stage      = '{0, '0, '0};
    check_bad        = 0;
    slot_wait      = 0;
    choice         = C_NONE;
    framer_stage   = '{0, '0, '0};
    crc_a_stage    = '{0, '0, '0};
    crc_b_stage    = '{0, '0, '0};
    serial_on         = 0;
    serial_flit       = '0;
    serial_mask       = '0;
    serial_k          = 0;
  endfunction

  // ------------------------------------------------------------ every cycle --
  always @(posedge clk) begin
    stage_t       framed;
    logic [511:0] out_data;
    logic [7:0]   out_valid;
    logic [7:0]   out_start;
    logic         rx_valid;
    flit_t        rx_flit;
    logic         credit_out;
    logic [7:0]   new_rx_ok;
    logic [7:0]   new_mask;
    bit           heard;

    sync_2 = sync_1;
    sync_1 = rst_n;

    if (!sync_2) begin
      reset_all();
      pcs_tx_data  <= '0;
      pcs_tx_valid <= '0;
      pcs_tx_start <= '0;
      sw_rx_valid  <= 1'b0;
      sw_rx_flit   <= '0;
      sw_tx_credit <= 1'b0;
      ev           <= '0;
    end else begin
      events      = '0;
      nak_leaving = 0;

      // framer, with the choice made at the end of the last cycle
      framed = run_framer(choice);
      if (slot_wait > 0 && choice == C_NONE)
        slot_wait--;

      // lane output registers
      out_data  = '0;
      out_valid = '0;
      out_start = '0;
      if (crc_b_stage.valid) begin
        if (serial_on)
          $error("flit slot overlap in the reference model");
        serial_on   = 1;
        serial_flit = crc_b_stage.flit;
        serial_mask = crc_b_stage.mask;
        serial_k    = 0;
      end
      if (serial_on) begin
        out_data  = lane_words(serial_flit, serial_mask, serial_k);
        out_valid = serial_mask;
        out_start = serial_k == 0 ? serial_mask : 8'h00;
        serial_k++;
        if (serial_k == 8 / count_lanes(serial_mask))
          serial_on = 0;
      end
      crc_b_stage  = crc_a_stage;
      crc_a_stage  = framer_stage;
      framer_stage = framed;

      // receive pipeline: decision, CRC stage, collection, lane inputs
      // A width change, like an accept, allows the next NAK only once the
      // last one has left the framer.
      heard = 0;
      if (check_bad)
        bad_flit();
      if (check_stage.valid) begin
        int width;
        width = count_lanes(check_stage.mask);
        if (width != last_rx_width) begin
          if (!nak_req && !nak_leaving)
            nak_allowed = 1;
          last_rx_width = width;
        end
        if (crc_ok(check_stage.flit)) begin
          heard        = 1;
          last_rx_mask = check_stage.mask;
          intact_flit(check_stage.flit);
        end else begin
          bad_flit();
        end
      end
      check_stage = assembly;
      check_bad   = assembly_bad;
      collect();
      lane_in_data  = pcs_rx_data;
      lane_in_valid = pcs_rx_valid;
      lane_in_start = pcs_rx_start;
      lane_in_ok    = pcs_lane_ok & ~cfg_lane_disable;

      if (crc_backlog > 0) begin
        events.crc_error = 1'b1;
        crc_backlog--;
      end

      // ingress FIFO
      if (sw_tx_valid) begin
        if (switch_owed > 0) begin
          fifo_q.push_back(sw_tx_flit[447:0]);
          switch_owed--;
        end else begin
          events.protocol_error = 1'b1;
        end
      end
      if (cfg_inject)
        inject_pending = 1;

      // receive buffer to the switch
      rx_valid = 1'b0;
      rx_flit  = '0;
      if (rxbuf_q.size() > 0 && switch_credits > 0) begin
        rx_valid = 1'b1;
        rx_flit  = rxbuf_q.pop_front();
        switch_credits--;
        if (link != REF_INIT)
          freed = freed + 8'd1;
      end
      if (sw_rx_credit && switch_credits < REF_SW_CREDITS)
        switch_credits++;

      // lane health and transmit mask
      new_rx_ok = pcs_lane_ok & ~cfg_lane_disable;
      if (new_rx_ok != rx_ok) begin
        rx_ok = new_rx_ok;
        if (link != REF_INIT) begin
          report_pending = 1;
          report_first   = 1;
          report_timer   = 0;
        end
      end
      new_mask = ordinary_mask(usable_lanes());
      if (new_mask != tx_mask) begin
        tx_mask          = new_mask;
        events.width_change = 1'b1;
        if (link == REF_UP)
          rewind();
      end

      // timers
      if (report_pending && report_timer > 0)
        report_timer--;
      if (link == REF_UP && next_seq != oldest) begin
        if (oldest != oldest_seen)
          replay_count = 0;
        else if (!timer_hold)
          replay_count++;
        if (!timer_hold && cfg_replay_timer != 0 && replay_count >= int'(cfg_replay_timer)) begin
          rewind();
          replay_count = 0;
        end
      end else begin
        replay_count = 0;
      end
      oldest_seen = oldest;
      if (link == REF_UP)
        quiet++;
      if (guard > 0)
        guard--;

      // A quiet spell in INIT withdraws far readiness, because the far end's
      // episode may have ended without an intact flit reaching this end.
      if (link != REF_INIT || heard)
        init_quiet = 0;
      else if (init_quiet < REF_INIT_QUIET)
        init_quiet++;
      if (init_quiet == REF_INIT_QUIET)
        far_ready = 0;

      // link state
      if (link == REF_INIT && seen_init && far_ready && rxbuf_q.size() == 0 && tx_mask != '0) begin
        go_up();
      end else if (link == REF_UP && (!lanes_fit() || quiet >= REF_QUIET_CYCLES)) begin
        link = REF_DOWN;
        events.link_down = 1'b1;
        nak_req       = 0;
        answer_req    = 0;
      end

      // next cycle's flit choice and switch credit
      choice     = next_choice();
      credit_out = choice == C_NEW;
      if (!credit_out && reset_credits > 0) begin
        credit_out = 1'b1;
        reset_credits--;
      end
      if (credit_out)
        switch_owed++;

      pcs_tx_data  <= out_data;
      pcs_tx_valid <= out_valid;
      pcs_tx_start <= out_start;
      sw_rx_valid  <= rx_valid;
      sw_rx_flit   <= rx_flit;
      sw_tx_credit <= credit_out;
      ev           <= events;
    end

    st_link      <= link;
    st_tx_mask   <= tx_mask;
    st_rx_lanes  <= last_rx_mask;
    st_far_rx_ok <= far_rx_ok;
    st_next_seq  <= next_seq;
    st_oldest    <= oldest;
    st_expected  <= expected;
    st_rx_fill   <= 8'(rxbuf_q.size());
  end

endmodule
