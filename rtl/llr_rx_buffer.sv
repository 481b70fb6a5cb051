// ============================================================================
// llr_rx_buffer.sv : receive buffer and switch receive link
// ============================================================================

module llr_rx_buffer
  import llr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [1:0]             link_state,
  input  logic                   link_clear,

  input  logic                   wr_valid,
  input  logic [FLIT_BITS-1:0]   wr_flit,
  output logic                   buffer_full,
  output logic                   buffer_empty,

  output logic                   sw_rx_valid,
  output logic [FLIT_BITS-1:0]   sw_rx_flit,
  input  logic                   sw_rx_credit,

  output logic [CREDIT_BITS-1:0] freed_units
);

  localparam int ADDR_BITS   = 7;
  localparam int MACRO_BITS  = 64;
  localparam int MACRO_COUNT = FLIT_BITS / MACRO_BITS;

  // ---------------------------------------------------------- pointers --
  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic [ADDR_BITS-1:0] write_next;
  logic [ADDR_BITS-1:0] read_next;
  logic [7:0]           switch_credits;
  logic                 read;

  assign write_next = write_pointer + 1'b1;
  assign read_next  = read_pointer + 1'b1;

  assign read = (switch_credits != '0) && !buffer_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_full   <= 1'b0;
      buffer_empty  <= 1'b1;
    end
    else begin
      if (wr_valid)
        write_pointer <= write_next;

      if (read)
        read_pointer <= read_next;

      if (wr_valid && !read) begin
        buffer_empty <= 1'b0;
        buffer_full  <= (write_next == read_pointer);
      end
      else if (read && !wr_valid) begin
        buffer_full  <= 1'b0;
        buffer_empty <= (read_next == write_pointer);
      end
    end
  end

  // ---------------------------------------------------- switch credits --
  always_ff @(posedge clk) begin
    if (reset)
      switch_credits <= '0;
    else if (sw_rx_credit && !read && (switch_credits != 8'hFF))
      switch_credits <= switch_credits + 1'b1;
    else if (read && !sw_rx_credit)
      switch_credits <= switch_credits - 1'b1;
  end

  // ------------------------------------------------------------ macros --
  logic [FLIT_BITS-1:0] read_data;

  for (genvar slice = 0; slice < MACRO_COUNT; slice++) begin : g_slice
    llr_rf_128x64 u_rf (
      .clk   (clk),
      .wen   (wr_valid),
      .waddr (write_pointer),
      .wdata (wr_flit[slice*MACRO_BITS +: MACRO_BITS]),
      .ren   (read),
      .raddr (read_pointer),
      .rdata (read_data[slice*MACRO_BITS +: MACRO_BITS])
    );
  end

  // ----------------------------------------------------- switch output --
  // The macros hold their output between reads, so the output register
  // loads every cycle and needs no enable.
  logic read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      sw_rx_valid  <= 1'b0;
    end
    else begin
      read_pending <= read;
      sw_rx_valid  <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    sw_rx_flit <= read_data;
  end

  // ---------------------------------------------------- freed entries --
  logic [7:0] freed;

  always_ff @(posedge clk) begin
    if (reset || link_clear || (link_state == LINK_INIT))
      freed <= '0;
    else if (read)
      freed <= freed + 1'b1;
  end

  assign freed_units = freed[7:2];

  // ------------------------------------------------------- assertions --
  assert property (@(posedge clk) disable iff (reset)
    !(wr_valid && buffer_full));

  assert property (@(posedge clk) disable iff (reset)
    (wr_valid && read) |-> (write_pointer != read_pointer));

endmodule
