// ============================================================================
// llr_tb_pkg.sv : testbench payloads and shared helpers
// ============================================================================

`timescale 1ns/1ps

package llr_tb_pkg;
  import llr_ref_pkg::*;

  // Payload number id of stream tag: the receiver rebuilds it from bits 31:0
  function automatic payload_t make_payload(int id, int tag);
    payload_t    p;
    logic [31:0] word;
    word     = 32'(id) * 32'h9E37_79B9 ^ 32'(tag) * 32'h85EB_CA6B;
    p[31:0]  = 32'(id);
    p[63:32] = 32'(id) ^ 32'(tag << 28) ^ 32'h5A5A_A5A5;
    for (int i = 2; i < 14; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      p[32*i +: 32] = word;
    end
    return p;
  endfunction

  function automatic int payload_id(payload_t p);
    return int'(p[31:0]);
  endfunction

  // Gb/s times ten for count flits in cycles at 512 bits and 0.8 GHz
  function automatic int gbps_x10(int count, int cycles);
    longint num;
    if (cycles <= 0)
      return 0;
    num = longint'(count) * 4096;
    return int'(num / longint'(cycles));
  endfunction

  function automatic string gbps_text(int x10);
    return $sformatf("%0d.%0d", x10 / 10, x10 % 10);
  endfunction

endpackage
