// ============================================================================
// llr_rf_128x64.sv : wrapper of the 128 x 64 register file macro
// ============================================================================

module llr_rf_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wclk      (clk),
    .wdata_in  (wdata),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}})
  );

endmodule
