// ============================================================================
// icg_unused.v : techmap removing clock gates whose enable is constant high
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  parameter _TECHMAP_CONSTMSK_ENA_ = 1'b0;
  parameter _TECHMAP_CONSTVAL_ENA_ = 1'b0;

  wire _TECHMAP_FAIL_ = !(_TECHMAP_CONSTMSK_ENA_ && _TECHMAP_CONSTVAL_ENA_);

  assign GCLK = CLK;

endmodule
