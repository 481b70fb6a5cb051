// ============================================================================
// slvt_cell.v : netlist with one SLVT cell, for slvt_check
// ============================================================================

module slvt_cell (input a, input b, input clk, output q);
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
