// ============================================================================
// llr_pkg.sv : Braeburn-LLR flit format and sizes
// ============================================================================

package llr_pkg;

  // -------------------------------------------------------------- sizes --
  localparam int FLIT_BITS     = 512;
  localparam int PAYLOAD_BITS  = 448;
  localparam int LANES         = 8;
  localparam int LANE_BITS     = 64;
  localparam int SEQ_BITS      = 12;
  localparam int CREDIT_BITS   = 6;
  localparam int CRC_BITS      = 32;
  localparam int CRC_SPAN      = 480;

  // Crossbar slice width, 32, 64 or 128
  localparam int GRANULE       = 64;

  localparam int SCAN_CHAINS   = 16;

  localparam int FIFO_DEPTH    = 6;
  localparam int REPLAY_DEPTH  = 256;
  localparam int RX_DEPTH      = 128;
  localparam int FAR_CREDITS   = 128;

  // ------------------------------------------------------- flit fields --
  localparam int PAYLOAD_LSB   = 0;
  localparam int CREDIT_LSB    = 448;
  localparam int KIND_LSB      = 454;
  localparam int SEQ_LSB       = 456;
  localparam int ACK_LSB       = 468;
  localparam int CRC_LSB       = 480;

  typedef enum logic [1:0] {
    KIND_IDLE    = 2'b00,
    KIND_DATA    = 2'b01,
    KIND_NAK     = 2'b10,
    KIND_CONTROL = 2'b11
  } kind_t;

  // ---------------------------------------- control flit payload fields --
  localparam int CTL_INIT_BIT   = 0;
  localparam int CTL_SEEN_BIT   = 1;
  localparam int CTL_REPORT_BIT = 2;
  localparam int CTL_RXOK_LSB   = 8;
  localparam int CTL_TXMASK_LSB = 16;

  // ------------------------------------------------------------- CRC-32 --
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_SEED = 32'hFFFF_FFFF;

  // ----------------------------------------------------------- defaults --
  localparam int REPLAY_TIMER_DEFAULT = 512;
  localparam int HEALTH_RETRY_CYCLES  = 64;
  localparam int LINK_DOWN_CYCLES     = 4096;
  localparam int RESET_GUARD_CYCLES   = 512;
  localparam int INIT_QUIET_CYCLES    = 64;

  // -------------------------------------------------------- link states --
  localparam logic [1:0] LINK_INIT = 2'd0;
  localparam logic [1:0] LINK_UP   = 2'd1;
  localparam logic [1:0] LINK_DOWN = 2'd2;

  // ------------------------------------------------- control echo field --
  localparam int CTL_ECHO_LSB   = 24;

endpackage
