// ============================================================================
// llr_crc32.sv : CRC-32 partial sums over four flit slices
// ============================================================================

module llr_crc32
  import llr_pkg::*;
(
  input  logic [CRC_SPAN-1:0]   data,
  output logic [4*CRC_BITS-1:0] partial
);

  localparam int SLICES     = 4;
  localparam int SLICE_BITS = CRC_SPAN / SLICES;

  // ------------------------------------------------------------ matrix --
  function automatic logic [CRC_BITS-1:0] shift_zero(input logic [CRC_BITS-1:0] state);
    logic [CRC_BITS-1:0] shifted;
    shifted = {state[CRC_BITS-2:0], 1'b0};
    if (state[CRC_BITS-1])
      shifted = shifted ^ CRC_POLY;
    return shifted;
  endfunction

  // A one in data bit j leaves the polynomial in the register, which then
  // shifts through the j zero bits below it.
  function automatic logic [SLICE_BITS-1:0] slice_mask(input int slice, input logic [4:0] crc_bit);
    logic [CRC_BITS-1:0] column;
    logic [SLICE_BITS-1:0] mask;
    column = CRC_POLY;
    mask   = '0;
    for (int j = 0; j < CRC_SPAN; j++) begin
      if (j / SLICE_BITS == slice)
        mask[j % SLICE_BITS] = column[crc_bit];
      column = shift_zero(column);
    end
    return mask;
  endfunction

  function automatic logic [CRC_BITS-1:0] zero_data_crc();
    logic [CRC_BITS-1:0] state;
    state = CRC_SEED;
    for (int j = 0; j < CRC_SPAN; j++)
      state = shift_zero(state);
    return state;
  endfunction

  localparam logic [CRC_BITS-1:0] SEED_TERM = zero_data_crc();

  // ---------------------------------------------------------- partials --
  // The seed term rides on the most significant slice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar crc_bit = 0; crc_bit < CRC_BITS; crc_bit++) begin : g_bit
      localparam logic [SLICE_BITS-1:0] MASK = slice_mask(slice, 5'(crc_bit));
      localparam logic OFFSET = (slice == SLICES - 1) ? SEED_TERM[crc_bit] : 1'b0;

      assign partial[slice*CRC_BITS + crc_bit] = ^(data[slice*SLICE_BITS +: SLICE_BITS] & MASK) ^ OFFSET;
    end
  end

endmodule
