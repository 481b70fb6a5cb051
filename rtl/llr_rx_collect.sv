// ============================================================================
// llr_rx_collect.sv : receive lane registers and flit assembly
// ============================================================================

module llr_rx_collect
  import llr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic [FLIT_BITS-1:0]  pcs_rx_data,
  input  logic [LANES-1:0]      pcs_rx_valid,
  input  logic [LANES-1:0]      pcs_rx_start,
  input  logic [LANES-1:0]      rx_ok,

  output logic                  flit_valid,
  output logic [FLIT_BITS-1:0]  flit,
  output logic [LANES-1:0]      flit_lanes,
  output logic                  malformed,
  output logic                  width_change
);

  // ------------------------------------------------------- lane inputs --
  logic [FLIT_BITS-1:0] lane_data;
  logic [LANES-1:0]     lane_start;
  logic [LANES-1:0]     lane_taken;

  always_ff @(posedge clk) begin
    lane_data  <= pcs_rx_data;
    lane_start <= pcs_rx_start;
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_taken <= '0;
    else
      lane_taken <= pcs_rx_valid & rx_ok;
  end

  // ------------------------------------------------------ lane ranks --
  logic [2:0] lane_rank [LANES];
  logic [3:0] lane_count;

  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = lane_count[2:0];
      lane_count      = lane_count + 4'(lane_taken[lane]);
    end
  end

  // ------------------------------------------------- word classification --
  logic [LANES-1:0] starts;
  logic             any_taken;
  logic             all_start;
  logic             width8;
  logic             width4;
  logic             width2;
  logic             begin_word;
  logic             continue_word;
  logic             complete;

  logic             busy;
  logic [LANES-1:0] flit_mask;
  logic [1:0]       phase;
  logic [1:0]       last_word;
  logic [1:0]       previous_last;

  logic [1:0]       word;
  logic [1:0]       word_last;

  assign starts    = lane_start & lane_taken;
  assign any_taken = |lane_taken;
  assign all_start = any_taken && (starts == lane_taken);

  assign width8 = (lane_count == 4'd8);
  assign width4 = (lane_count == 4'd4);
  assign width2 = (lane_count == 4'd2);

  assign begin_word    = all_start && (width8 || width4 || width2);
  assign continue_word = busy && (starts == '0) && (lane_taken == flit_mask);

  // Index of this word cycle within its flit, and the index of the flit's
  // last word cycle (0, 1 or 3 at width 8, 4 or 2).
  assign word      = all_start ? 2'd0 : phase;
  assign word_last = all_start ? {width2, width2 || width4} : last_word;

  assign complete = (begin_word || continue_word) && (word == word_last);

  // ---------------------------------------------------------- control --
  // The previous width starts at 2, the width of init flits.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= 1'b0;
      flit_valid    <= 1'b0;
      malformed     <= 1'b0;
      width_change  <= 1'b0;
      previous_last <= 2'd3;
    end
    else begin
      if (any_taken)
        busy <= (begin_word || continue_word) && !complete;

      flit_valid   <= complete;
      malformed    <= busy && any_taken && !continue_word;
      width_change <= complete && (word_last != previous_last);

      if (complete)
        previous_last <= word_last;
    end
  end

  // The lanes are read only with flit_valid and the flit shape only while
  // busy, so neither needs a reset.
  always_ff @(posedge clk) begin
    flit_lanes <= lane_taken;

    if (begin_word) begin
      flit_mask <= lane_taken;
      last_word <= word_last;
    end

    if (any_taken)
      phase <= word + 2'd1;
  end

  // ---------------------------------------------------- inverse crossbar --
  // Slot of each taken lane in this word cycle. Cycles that are not a
  // begin or continue may write any slot, because they end the flit.
  logic [2:0]       lane_slot  [LANES];
  logic [LANES-1:0] slot_select [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (width8)
        lane_slot[lane] = 3'(lane);
      else if (width4)
        lane_slot[lane] = {word[0], lane_rank[lane][1:0]};
      else
        lane_slot[lane] = {word, lane_rank[lane][0]};
    end
  end

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++)
        slot_select[slot][lane] = lane_taken[lane] && (lane_slot[lane] == 3'(slot));
    end
  end

  // ------------------------------------------------- assembly register --
  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    logic [LANE_BITS-1:0] slot_word;

    always_comb begin
      slot_word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_select[slot][lane])
          slot_word = slot_word | lane_data[lane*LANE_BITS +: LANE_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (|slot_select[slot])
        flit[slot*LANE_BITS +: LANE_BITS] <= slot_word;
    end
  end

  // ------------------------------------------------------- assertions --
  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (reset)
      (begin_word || continue_word) |-> $onehot0(slot_select[slot]));
  end

  assert property (@(posedge clk) disable iff (reset)
    busy |-> (flit_mask != '0) && (phase != 2'd0) && (phase <= last_word));

endmodule
