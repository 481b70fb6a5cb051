// ============================================================================
// llr_tb_flit_mon.sv : lane word collection into flits
// ============================================================================

`timescale 1ns/1ps

module llr_tb_flit_mon
  import llr_ref_pkg::*;
#(
  parameter string NAME   = "mon",
  parameter bit    STRICT = 1'b0   // adds the transmitter's lane word rules
) (
  input  logic         clk,
  input  int           cycle,
  input  int           mode,     // 0 quiet in reset, 1 running, 2 ignored
  input  logic [511:0] data,
  input  logic [7:0]   valid,
  input  logic [7:0]   start,
  input  logic [7:0]   lane_ok,

  output logic         done,
  output flit_t        flit,
  output logic [7:0]   mask,
  output int           first_cycle,
  output int           last_cycle,
  output logic         intact,
  output logic         dropped,
  output int           errors
);

  bit         collecting = 0;
  bit         started    = 0;
  logic [7:0] collect_mask   = '0;
  int         collect_width  = 8;
  int         collect_count  = 0;
  int         collect_first  = 0;
  flit_t      collect_data   = '0;

  initial begin
    done        = 1'b0;
    flit        = '0;
    mask        = '0;
    first_cycle = 0;
    last_cycle  = 0;
    intact      = 1'b0;
    dropped     = 1'b0;
    errors      = 0;
  end

  function void fail(string what);
    $display("CHECK FAIL %s cycle %0d: %s (valid %02h start %02h)", NAME, cycle, what, valid, start);
    errors = errors + 1;
  endfunction

  function void place(logic [7:0] lanes, int k);
    int rank;
    rank = 0;
    for (int l = 0; l < 8; l++)
      if (lanes[l]) begin
        collect_data[64*(k*collect_width + rank) +: 64] = data[64*l +: 64];
        rank++;
      end
  endfunction

  always @(posedge clk) begin
    logic [7:0] taken;
    int         n;
    bit         complete;
    bit         lost;

    complete = 0;
    lost     = 0;
    taken    = valid & lane_ok;
    n        = count_lanes(taken);

    if (mode != 1) begin
      collecting = 0;
      started    = 0;
      if (STRICT && mode == 0 && (valid != '0 || start != '0 || data != '0))
        fail("lanes active during reset");
    end else begin
      if (STRICT) begin
        if ((start & ~valid) != '0)
          fail("start without valid");
        for (int l = 0; l < 8; l++)
          if (!valid[l] && data[64*l +: 64] != '0)
            fail($sformatf("data on inactive lane %0d", l));
        if (valid == '0 && started)
          fail("no valid lane between flit slots");
        if (collecting && (start != '0 || valid != collect_mask))
          fail($sformatf("flit cut short after %0d of %0d word cycles", collect_count, 8 / collect_width));
        if (!collecting && valid != '0 && (start != valid || !(n == 2 || n == 4 || n == 8)))
          fail("flit does not open with start on 2, 4 or 8 lanes");
      end

      if (taken != '0) begin
        if ((start & taken) == taken && (n == 2 || n == 4 || n == 8)) begin
          lost       = collecting;
          collecting = 1;
          started    = 1;
          collect_mask   = taken;
          collect_width  = n;
          collect_count  = 1;
          collect_first  = cycle;
          collect_data   = '0;
          place(taken, 0);
        end else if ((start & taken) == '0 && collecting && taken == collect_mask) begin
          place(taken, collect_count);
          collect_count++;
        end else begin
          lost       = collecting;
          collecting = 0;
        end
        if (collecting && collect_count == 8 / collect_width) begin
          collecting = 0;
          complete   = 1;
        end
      end
    end

    done    <= complete;
    dropped <= lost;
    if (complete) begin
      flit        <= collect_data;
      mask        <= collect_mask;
      first_cycle <= collect_first;
      last_cycle  <= cycle;
      intact      <= crc_ok(collect_data);
    end
  end

endmodule
