// ============================================================================
// braeburn_llr.sv : link-level retry and lane-degrade unit, top
// ============================================================================

module braeburn_llr
  import llr_pkg::*;
(
  // clock, reset and scan
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // switch transmit link
  input  logic                  sw_tx_valid,
  input  logic [FLIT_BITS-1:0]  sw_tx_flit,
  output logic                  sw_tx_credit,

  // switch receive link
  output logic                  sw_rx_valid,
  output logic [FLIT_BITS-1:0]  sw_rx_flit,
  input  logic                  sw_rx_credit,

  // PCS transmit lanes
  output logic [FLIT_BITS-1:0]  pcs_tx_data,
  output logic [LANES-1:0]      pcs_tx_valid,
  output logic [LANES-1:0]      pcs_tx_start,

  // PCS receive lanes and health
  input  logic [FLIT_BITS-1:0]  pcs_rx_data,
  input  logic [LANES-1:0]      pcs_rx_valid,
  input  logic [LANES-1:0]      pcs_rx_start,
  input  logic [LANES-1:0]      pcs_lane_ok,

  // AXI clock phase, reset and interrupt
  input  logic                  axi_clk_en,
  input  logic                  axi_rst_n,
  output logic                  axi_irq,

  // AXI4-Lite slave
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready
);

endmodule
