// ============================================================================
// llr_ref_pkg.sv : reference model flit format and helpers
// ============================================================================

`timescale 1ns/1ps

package llr_ref_pkg;

  // ------------------------------------------------------------------ sizes --
  localparam int REF_FIFO_DEPTH    = 6;
  localparam int REF_REPLAY_DEPTH  = 256;
  localparam int REF_RX_DEPTH      = 128;
  localparam int REF_FAR_CREDITS   = 128;
  localparam int REF_SW_CREDITS    = 255;
  localparam int REF_REPORT_CYCLES = 64;
  localparam int REF_QUIET_CYCLES  = 4096;
  localparam int REF_PAIRS         = 28;
  localparam int REF_GUARD_CYCLES  = 512;
  localparam int REF_INIT_QUIET    = 64;

  // ------------------------------------------------------------ flit kinds --
  localparam logic [1:0] REF_IDLE    = 2'b00;
  localparam logic [1:0] REF_DATA    = 2'b01;
  localparam logic [1:0] REF_NAK     = 2'b10;
  localparam logic [1:0] REF_CONTROL = 2'b11;

  // ------------------------------------------------------------ link state --
  localparam logic [1:0] REF_INIT = 2'd0;
  localparam logic [1:0] REF_UP   = 2'd1;
  localparam logic [1:0] REF_DOWN = 2'd2;

  typedef logic [511:0] flit_t;
  typedef logic [447:0] payload_t;

  // One-cycle event pulses, the sources of the counters and interrupts
  typedef struct packed {
    logic       tx_data;
    logic       rx_data;
    logic       crc_error;
    logic       seq_error;
    logic       nak_sent;
    logic       nak_received;
    logic       replay;
    logic       width_change;
    logic       protocol_error;
    logic       link_up;
    logic       link_down;
    logic       discard;
    logic [7:0] discarded;
  } ref_events_t;

  // ------------------------------------------------------------ flit fields --
  function automatic logic [5:0] credit_of(flit_t f);
    return f[453:448];
  endfunction

  function automatic logic [1:0] kind_of(flit_t f);
    return f[455:454];
  endfunction

  function automatic logic [11:0] seq_of(flit_t f);
    return f[467:456];
  endfunction

  function automatic logic [11:0] ack_of(flit_t f);
    return f[479:468];
  endfunction

  function automatic logic [31:0] crc_of(flit_t f);
    return f[511:480];
  endfunction

  function automatic logic is_init(flit_t f);
    return kind_of(f) == REF_CONTROL && f[0];
  endfunction

  function automatic logic seen_of(flit_t f);
    return f[1];
  endfunction

  function automatic logic report_of(flit_t f);
    return f[2];
  endfunction

  function automatic logic [7:0] rx_ok_of(flit_t f);
    return f[15:8];
  endfunction

  function automatic logic [7:0] tx_mask_of(flit_t f);
    return f[23:16];
  endfunction

  function automatic logic [7:0] echo_of(flit_t f);
    return f[31:24];
  endfunction

  // ----------------------------------------------------------------- CRC-32 --
  function automatic logic [31:0] crc32_480(logic [479:0] bits);
    logic [31:0] crc;
    logic        fb;
    crc = 32'hFFFF_FFFF;
    for (int i = 479; i >= 0; i--) begin
      fb  = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (fb)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic flit_t seal(flit_t f);
    flit_t out;
    out          = f;
    out[511:480] = crc32_480(f[479:0]);
    return out;
  endfunction

  function automatic logic crc_ok(flit_t f);
    return crc32_480(f[479:0]) == f[511:480];
  endfunction

  function automatic flit_t make_flit(payload_t payload, logic [5:0] credit,
                                      logic [1:0] kind, logic [11:0] seq,
                                      logic [11:0] ack);
    flit_t f;
    f          = '0;
    f[447:0]   = payload;
    f[453:448] = credit;
    f[455:454] = kind;
    f[467:456] = seq;
    f[479:468] = ack;
    return seal(f);
  endfunction

  function automatic payload_t control_payload(logic init, logic seen, logic report,
                                               logic [7:0] rx_ok, logic [7:0] tx_mask,
                                               logic [7:0] echo);
    payload_t p;
    p        = '0;
    p[0]     = init;
    p[1]     = seen;
    p[2]     = report;
    p[15:8]  = rx_ok;
    p[23:16] = tx_mask;
    p[31:24] = echo;
    return p;
  endfunction

  // ------------------------------------------------------------ lane masks --
  function automatic int count_lanes(logic [7:0] mask);
    int n;
    n = 0;
    for (int l = 0; l < 8; l++)
      n += int'(mask[l]);
    return n;
  endfunction

  function automatic int width_of(logic [7:0] usable);
    int n;
    n = count_lanes(usable);
    if (n == 8)
      return 8;
    if (n >= 4)
      return 4;
    if (n >= 2)
      return 2;
    return 0;
  endfunction

  // Lowest-numbered usable lanes, as many as the width
  function automatic logic [7:0] ordinary_mask(logic [7:0] usable);
    logic [7:0] mask;
    int         want;
    int         taken;
    mask  = '0;
    want  = width_of(usable);
    taken = 0;
    for (int l = 0; l < 8; l++)
      if (usable[l] && taken < want) begin
        mask[l] = 1'b1;
        taken++;
      end
    return mask;
  endfunction

  // Pair number p of the two-lane rotation (0,1), (0,2) ... (6,7)
  function automatic logic [7:0] rotation_pair(int p);
    int n;
    n = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++) begin
        if (n == p)
          return 8'(1 << a) | 8'(1 << b);
        n++;
      end
    return 8'h03;
  endfunction

  function automatic int pair_index(logic [7:0] mask);
    for (int p = 0; p < REF_PAIRS; p++)
      if (rotation_pair(p) == mask)
        return p;
    return -1;
  endfunction

  // ------------------------------------------------------- lane word layout --
  // Word cycle k of a flit on the lanes of mask: slot k*W + rank goes on the
  // active lane of that rank.
  function automatic logic [511:0] lane_words(flit_t f, logic [7:0] mask, int k);
    logic [511:0] data;
    int           w;
    int           rank;
    data = '0;
    w    = count_lanes(mask);
    rank = 0;
    for (int l = 0; l < 8; l++)
      if (mask[l]) begin
        data[64*l +: 64] = f[64*(k*w + rank) +: 64];
        rank++;
      end
    return data;
  endfunction

  // ---------------------------------------------------- sequence arithmetic --
  function automatic logic [11:0] seq_add(logic [11:0] a, int b);
    return 12'(int'(a) + b);
  endfunction

  function automatic int seq_diff(logic [11:0] a, logic [11:0] b);
    return int'(12'(a - b));
  endfunction

endpackage
