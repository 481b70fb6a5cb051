// ============================================================================
// llr_replay_buffer.sv : replay store of four SRAM macros
// ============================================================================

module llr_replay_buffer
  import llr_pkg::*;
(
  input  logic                 clk,

  input  logic                 wr_en,
  input  logic [7:0]           wr_addr,
  input  logic [FLIT_BITS-1:0] wr_data,

  input  logic                 rd_en,
  input  logic [7:0]           rd_addr,
  input  logic                 rd_hold,
  output logic [FLIT_BITS-1:0] rd_data
);

  localparam int BANKS = FLIT_BITS / 128;

  // ------------------------------------------------------------ macros --
  // write before read
  logic                 access;
  logic [7:0]           address;
  logic [FLIT_BITS-1:0] macro_data;

  assign access  = wr_en | rd_en;
  assign address = wr_en ? wr_addr : rd_addr;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    llr_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (access),
      .we    (wr_en),
      .addr  (address),
      .wdata (wr_data[bank*128 +: 128]),
      .rdata (macro_data[bank*128 +: 128])
    );
  end

  // ----------------------------------------------------- read register --
  always_ff @(posedge clk) begin
    if (!rd_hold)
      rd_data <= macro_data;
  end

endmodule
