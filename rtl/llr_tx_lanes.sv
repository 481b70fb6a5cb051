// ============================================================================
// llr_tx_lanes.sv : transmit lane crossbar and lane output registers
// ============================================================================

module llr_tx_lanes
  import llr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [FLIT_BITS-1:0] flit,
  input  logic [LANES-1:0]     flit_lanes,
  input  logic [LANES-1:0]     next_lanes,
  output logic                 advance,

  output logic [FLIT_BITS-1:0] pcs_tx_data,
  output logic [LANES-1:0]     pcs_tx_valid,
  output logic [LANES-1:0]     pcs_tx_start
);

  // select copies per lane word
  localparam int COPIES    = (GRANULE < LANE_BITS) ? LANE_BITS / GRANULE : 1;
  localparam int COPY_BITS = LANE_BITS / COPIES;
  localparam int SLOTS     = FLIT_BITS / LANE_BITS;

  // ------------------------------------------------------- word plan --
  function automatic logic [LANES-1:0][2:0] lane_slots(input logic [LANES-1:0] lanes, input logic [1:0] phase);
    logic [3:0]              width;
    logic [LANES-1:0][2:0]   rank;
    logic [LANES-1:0][2:0]   slots;
    width = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = width[2:0];
      width      = width + 4'(lanes[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      case (width)
        4'd2:    slots[lane] = {phase, rank[lane][0]};
        4'd4:    slots[lane] = {phase[0], rank[lane][1:0]};
        default: slots[lane] = rank[lane];
      endcase
    end
    return slots;
  endfunction

  // An empty stage counts as one word cycle, so the pipeline fills.
  function automatic logic [1:0] last_phase(input logic [LANES-1:0] lanes);
    logic [3:0] width;
    width = 4'd0;
    for (int lane = 0; lane < LANES; lane++)
      width = width + 4'(lanes[lane]);
    case (width)
      4'd2:    return 2'd3;
      4'd4:    return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // ------------------------------------------------- next word cycle --
  // Both plans are worked out from registers and advance only picks one,
  // which keeps the select path short.
  logic [1:0]            phase;
  logic [1:0]            coming_phase;
  logic [LANES-1:0]      coming_lanes;
  logic [LANES-1:0][2:0] coming_slot;
  logic [1:0]            coming_last;

  assign coming_phase = advance ? 2'd0 : phase + 2'd1;
  assign coming_lanes = advance ? next_lanes : flit_lanes;
  assign coming_slot  = advance ? lane_slots(next_lanes, 2'd0) : lane_slots(flit_lanes, phase + 2'd1);
  assign coming_last  = advance ? last_phase(next_lanes) : last_phase(flit_lanes);

  // --------------------------------------------------- select registers --
  logic [LANES-1:0][COPIES-1:0][2:0] select;
  logic [LANES-1:0][COPIES-1:0]      active;

  // Odd copies hold the complement of select and active, because synthesis
  // merges identical registers. The crossbar wiring undoes the inversion at
  // no cost. GRANULE 32 gives two copies per lane, the most this allows.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase   <= 2'd0;
      advance <= 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        for (int copy = 0; copy < COPIES; copy++)
          active[lane][copy] <= 1'(copy);
    end
    else begin
      phase   <= coming_phase;
      advance <= coming_phase == coming_last;
      for (int lane = 0; lane < LANES; lane++)
        for (int copy = 0; copy < COPIES; copy++)
          active[lane][copy] <= coming_lanes[lane] ^ 1'(copy);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int copy = 0; copy < COPIES; copy++)
        select[lane][copy] <= coming_slot[lane] ^ {3{1'(copy)}};
  end

  // ---------------------------------------------------------- crossbar --
  logic [SLOTS-1:0][LANE_BITS-1:0] flit_slots;
  logic [FLIT_BITS-1:0]             crossbar;

  assign flit_slots = flit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        crossbar[lane*LANE_BITS + copy*COPY_BITS +: COPY_BITS] = '0;
        if (active[lane][copy] ^ 1'(copy))
          crossbar[lane*LANE_BITS + copy*COPY_BITS +: COPY_BITS] = flit_slots[select[lane][copy] ^ {3{1'(copy)}}][copy*COPY_BITS +: COPY_BITS];
      end
    end
  end

  // ------------------------------------------------------ lane outputs --
  always_ff @(posedge clk) begin
    if (reset) begin
      pcs_tx_data  <= '0;
      pcs_tx_valid <= '0;
      pcs_tx_start <= '0;
    end
    else begin
      pcs_tx_data <= crossbar;
      for (int lane = 0; lane < LANES; lane++) begin
        pcs_tx_valid[lane] <= active[lane][0];
        pcs_tx_start[lane] <= active[lane][0] && phase == 2'd0;
      end
    end
  end

  // -------------------------------------------------------- assertions --
  assert property (@(posedge clk) disable iff (reset) $countones(flit_lanes) inside {0, 2, 4, 8});
  assert property (@(posedge clk) disable iff (reset) $countones(next_lanes) inside {0, 2, 4, 8});

endmodule
