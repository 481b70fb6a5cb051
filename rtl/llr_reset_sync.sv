// ============================================================================
// llr_reset_sync.sv : two-flop reset synchronizer, held off in scan
// ============================================================================

module llr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  // Plain flops without asynchronous clear, so that an assertion never
  // disturbs a domain that stays live.
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n_in};
  end

  assign reset_n_out = stages[1] | scan_mode;

endmodule
