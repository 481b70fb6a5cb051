// ============================================================================
// llr_tb_channel.sv : one direction of the lanes, delay and faults
// ============================================================================

`timescale 1ns/1ps

module llr_tb_channel
  import llr_ref_pkg::*;
(
  input  logic         clk,

  // sender side
  input  logic [511:0] in_data,
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_start,

  // receiver side
  output logic [511:0] out_data,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_start,

  // faults
  input  int           delay,
  input  logic [7:0]   dead,
  input  int           error_ppm,
  input  logic         corrupt_request,
  input  logic [3:0]   corrupt_kinds,
  input  logic         gap_request,
  input  logic         cut_request,

  // faults on whole eight-lane flits at the receiver side
  input  logic         copy_request,
  input  logic         fall_request,
  input  logic [7:0]   fall_lanes,
  input  logic [3:0]   fall_kinds,
  input  logic         fall_garble,
  input  logic         rise_request,
  input  logic [3:0]   rise_kinds,
  input  logic         ack_hold,
  input  logic         forge_request,
  input  flit_t        forge_flit,
  output logic [7:0]   lanes_down,

  // corrupted flits that reach the receiver, by kind
  output int           corrupted_idle,
  output int           corrupted_data,
  output int           corrupted_nak,
  output int           corrupted_control,
  output int           corrupt_waiting
);

  localparam int SPAN = 512;

  logic [511:0] line_data  [SPAN];
  logic [7:0]   line_valid [SPAN];
  logic [7:0]   line_start [SPAN];
  int           write_ptr = 0;
  int           gaps_due  = 0;
  int           gaps_made = 0;
  int           cuts_due  = 0;
  bit           copy_due  = 0;
  bit           fall_due  = 0;
  bit           rise_due  = 0;
  bit           forge_due = 0;
  logic [7:0]   down      = '0;
  bit           held      = 0;
  logic [11:0]  held_ack  = '0;

  // flit tracking at the sender side
  int           words_left = 0;
  logic [7:0]   flit_mask  = '0;
  logic [3:0]   kinds      = '0;

  initial begin
    for (int i = 0; i < SPAN; i++) begin
      line_data[i]  = '0;
      line_valid[i] = '0;
      line_start[i] = '0;
    end
    corrupted_idle    = 0;
    corrupted_data    = 0;
    corrupted_nak     = 0;
    corrupted_control = 0;
    corrupt_waiting = 0;
    out_data  = '0;
    out_valid = '0;
    out_start = '0;
    lanes_down = '0;
  end

  function void count_corrupted(logic [1:0] kind);
    case (kind)
      REF_IDLE: corrupted_idle    = corrupted_idle + 1;
      REF_DATA: corrupted_data    = corrupted_data + 1;
      REF_NAK:  corrupted_nak     = corrupted_nak + 1;
      default:  corrupted_control = corrupted_control + 1;
    endcase
  endfunction

  function automatic int top_lane(logic [7:0] mask);
    int top;
    top = 0;
    for (int l = 0; l < 8; l++)
      if (mask[l])
        top = l;
    return top;
  endfunction

  function automatic int lowest_lane(logic [7:0] mask);
    for (int l = 0; l < 8; l++)
      if (mask[l])
        return l;
    return 0;
  endfunction

  always @(posedge clk) begin
    logic [511:0] data;
    logic [1:0]   kind;
    int           lane;
    int           bit_pos;
    int           read_ptr;
    bit           last_word;
    bit           copy_now;
    flit_t        whole;

    data = in_data;

    if (corrupt_request) begin
      corrupt_waiting = corrupt_waiting + 1;
      kinds = corrupt_kinds;
    end

    // Every fault lands in the last word cycle of a flit, where its kind is known
    last_word = 0;
    if (in_valid != '0) begin
      if ((in_start & in_valid) == in_valid && in_valid != '0) begin
        flit_mask  = in_valid;
        words_left = 8 / count_lanes(in_valid);
      end
      if (words_left > 0) begin
        words_left--;
        last_word = words_left == 0;
      end
    end

    if (last_word) begin
      lane = top_lane(flit_mask);
      kind = data[64*lane+6 +: 2];
      if (corrupt_waiting > 0 && kinds[kind]) begin
        data[64*lane+63] = ~data[64*lane+63];
        corrupt_waiting  = corrupt_waiting - 1;
        if (!dead[lane])
          count_corrupted(kind);
      end else if (error_ppm > 0 && int'($urandom_range(999_999)) < error_ppm) begin
        do
          lane = int'($urandom_range(7));
        while (!flit_mask[lane]);
        bit_pos = int'($urandom_range(63));
        data[64*lane+bit_pos] = ~data[64*lane+bit_pos];
        if (!dead[lane])
          count_corrupted(kind);
      end
    end

    line_data[write_ptr]  = data;
    line_valid[write_ptr] = in_valid;
    line_start[write_ptr] = in_start;

    // A gap is an empty cycle on every lane, and the words behind it move
    // one cycle later.
    if (gap_request)
      gaps_due++;
    if (copy_request)
      copy_due = 1;
    if (fall_request)
      fall_due = 1;
    if (forge_request)
      forge_due = 1;
    if (!ack_hold)
      held = 0;

    // Lanes come back with the flit of a kind in rise_kinds, or at once
    // when rise_kinds is empty.
    if (rise_request && rise_kinds == '0)
      down = '0;
    else if (rise_request)
      rise_due = 1;
    read_ptr = (write_ptr - delay - gaps_made + 1 + 2 * SPAN) % SPAN;
    copy_now = 0;

    // At eight lanes one word cycle holds the whole flit, slot l on lane l
    begin
      bit is_whole;
      whole    = line_data[read_ptr];
      is_whole = line_valid[read_ptr] == 8'hFF && line_start[read_ptr] == 8'hFF;
      kind     = kind_of(whole);

      // A copy with a bad CRC takes the place of a gap
      if (gaps_due == 0 && copy_due && is_whole && kind == REF_DATA) begin
        copy_due = 0;
        copy_now = 1;
        gaps_due++;
        count_corrupted(kind);
      end else if (gaps_due == 0 && is_whole) begin
        if (forge_due && kind == REF_IDLE) begin
          forge_due = 0;
          line_data[read_ptr] = forge_flit;
          whole = forge_flit;
        end
        if (ack_hold && !is_init(whole) && crc_ok(whole)) begin
          if (!held) begin
            held     = 1;
            held_ack = ack_of(whole);
          end
          whole[479:468] = held_ack;
          line_data[read_ptr] = seal(whole);
        end
        if (fall_due && fall_kinds[kind]) begin
          fall_due = 0;
          down     = down | fall_lanes;
          if (fall_garble)
            for (int l = 0; l < 8; l++)
              if (fall_lanes[l])
                line_data[read_ptr][64*l +: 64] = ~line_data[read_ptr][64*l +: 64];
        end else if (rise_due && down != '0 && rise_kinds[kind]) begin
          rise_due = 0;
          down     = '0;
        end
      end
    end
    lanes_down <= down;

    if (gaps_due > 0) begin
      gaps_due--;
      gaps_made++;
      out_data  <= copy_now ? whole ^ (512'd1 << 511) : '0;
      out_valid <= copy_now ? 8'hFF : '0;
      out_start <= copy_now ? 8'hFF : '0;
    end else begin
      logic [7:0] lost;
      lost = dead;

      // A cut takes the lowest lane out of the next word without start
      if (cut_request)
        cuts_due++;
      if (cuts_due > 0 && line_valid[read_ptr] != '0 && line_start[read_ptr] == '0) begin
        lost[lowest_lane(line_valid[read_ptr])] = 1'b1;
        cuts_due--;
      end

      for (int l = 0; l < 8; l++) begin
        out_data[64*l +: 64] <= lost[l] ? 64'd0 : line_data[read_ptr][64*l +: 64];
        out_valid[l]         <= lost[l] ? 1'b0  : line_valid[read_ptr][l];
        out_start[l]         <= lost[l] ? 1'b0  : line_start[read_ptr][l];
      end
    end
    write_ptr = (write_ptr + 1) % SPAN;
  end

endmodule
