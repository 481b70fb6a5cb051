// ============================================================================
// fakeregfile_128x64.v : behavioural model of the 128 x 64 register file
// ============================================================================

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wclk,
  wdata_in,
  wen_in,
  wmask_in
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input             wclk;
  input      [63:0] wdata_in;
  input             wen_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:127];

  // ------------------------------------------------------------- read --
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // ------------------------------------------------------------ write --
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
