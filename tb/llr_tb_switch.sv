// ============================================================================
// llr_tb_switch.sv : switch buffers on the north side of one end
// ============================================================================

`timescale 1ns/1ps

module llr_tb_switch
  import llr_ref_pkg::*;
  import llr_tb_pkg::*;
#(
  parameter string NAME = "switch",
  parameter int    TAG  = 0
) (
  input  logic         clk,
  input  int           cycle,
  input  logic         rst_n,

  // the unit's switch ports
  output logic         sw_tx_valid,
  output logic [511:0] sw_tx_flit,
  input  logic         sw_tx_credit,
  input  logic         sw_rx_valid,
  input  logic [511:0] sw_rx_flit,
  output logic         sw_rx_credit,

  // traffic: mode 0 off, 1 saturated, 2 random at tx_percent, 3 bursts,
  // 4 one flit in cycle tx_at
  input  int           tx_mode,
  input  int           tx_percent,
  input  int           tx_at,
  input  int           turnaround,
  input  logic         tx_rogue,
  input  logic         rx_stall,
  input  int           rx_grant,
  input  int           rx_return,

  output int           next_id,
  output int           credits,
  output int           credit_pulses,
  output int           credit_first,
  output int           reset_credit_errors,
  output logic         rx_done,
  output flit_t        rx_flit,
  output int           rx_cycle,
  output int           rx_count,
  output int           rogue_sent
);

  int   ready_at[$];
  int   return_at[$];
  int   grant_left  = 0;
  bit   live        = 0;
  int   low_cycles  = 0;
  int   high_cycles = 0;
  int   burst_left  = 0;
  bit   burst_on    = 0;
  bit   rogue_due   = 0;
  int   sent_at [int];

  initial begin
    sw_tx_valid         = 1'b0;
    sw_tx_flit          = '0;
    sw_rx_credit        = 1'b0;
    next_id             = 0;
    credits             = 0;
    credit_pulses       = 0;
    credit_first        = -1;
    reset_credit_errors = 0;
    rx_done             = 1'b0;
    rx_flit             = '0;
    rx_cycle            = 0;
    rx_count            = 0;
    rogue_sent          = 0;
  end

  function automatic int sent_cycle(int id);
    return sent_at.exists(id) ? sent_at[id] : -1;
  endfunction

  function automatic bit want_send();
    case (tx_mode)
      1: return 1;
      4: return cycle + 1 == tx_at;
      2: return int'($urandom_range(99)) < tx_percent;
      3: begin
        if (burst_left == 0) begin
          burst_on   = !burst_on;
          burst_left = int'($urandom_range(200, 20));
        end
        burst_left--;
        return burst_on;
      end
      default: return 0;
    endcase
  endfunction

  always @(posedge clk) begin
    bit send;
    bit give;

    // reset shared with the unit
    if (!rst_n) begin
      low_cycles++;
      high_cycles = 0;
      if (sw_tx_credit && low_cycles > 3) begin
        $display("CHECK FAIL %s cycle %0d: sw_tx_credit while rst_n is low", NAME, cycle);
        reset_credit_errors = reset_credit_errors + 1;
      end
      ready_at.delete();
      return_at.delete();
      credits       = 0;
      grant_left    = 0;
      live          = 0;
      credit_pulses = 0;
      credit_first  = -1;
      sw_tx_valid  <= 1'b0;
      sw_rx_credit <= 1'b0;
    end else begin
      low_cycles = 0;
      high_cycles++;

      // transmit side: credits arrive after the turnaround
      if (sw_tx_credit) begin
        ready_at.push_back(cycle + turnaround);
        credit_pulses = credit_pulses + 1;
        if (credit_first < 0)
          credit_first = high_cycles - 1;
        if (!live) begin
          live       = 1;
          grant_left = rx_grant;
        end
      end
      while (ready_at.size() > 0 && ready_at[0] <= cycle + 1) begin
        void'(ready_at.pop_front());
        credits = credits + 1;
      end
      send = want_send() && credits > 0;
      if (tx_rogue)
        rogue_due = 1;
      if (send) begin
        sw_tx_valid <= 1'b1;
        sw_tx_flit  <= {64'h0, make_payload(next_id, TAG)};
        sent_at[next_id] = cycle + 1;
        next_id = next_id + 1;
        credits = credits - 1;
      end else if (rogue_due && credits == 0 && ready_at.size() == 0) begin
        // no credit held or on its way: the unit must drop and count it
        sw_tx_valid <= 1'b1;
        sw_tx_flit  <= {64'h0, make_payload(-1, TAG)};
        rogue_due  = 0;
        rogue_sent = rogue_sent + 1;
      end else begin
        sw_tx_valid <= 1'b0;
      end

      // receive side: one credit back per flit taken, after rx_return cycles
      if (sw_rx_valid)
        return_at.push_back(cycle + rx_return);
      give = 0;
      if (live && grant_left > 0) begin
        give       = 1;
        grant_left = grant_left - 1;
      end else if (!rx_stall && return_at.size() > 0 && return_at[0] <= cycle + 1) begin
        give = 1;
        void'(return_at.pop_front());
      end
      sw_rx_credit <= give;
    end

    rx_done <= sw_rx_valid && rst_n;
    if (sw_rx_valid && rst_n) begin
      rx_flit  <= sw_rx_flit;
      rx_cycle <= cycle;
      rx_count <= rx_count + 1;
    end
  end

endmodule
