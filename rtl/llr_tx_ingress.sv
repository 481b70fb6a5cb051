// ============================================================================
// llr_tx_ingress.sv : switch transmit FIFO and credit return
// ============================================================================

module llr_tx_ingress
  import llr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    sw_tx_valid,
  input  logic [PAYLOAD_BITS-1:0] sw_tx_payload,
  output logic                    sw_tx_credit,
  input  logic                    credit_hold,

  output logic                    head_valid,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  input  logic                    pop,

  output logic                    overflow_event
);

  // ----------------------------------------------------------- control --
  // The switch holds no credit when entries and owed credits add up to the
  // depth. no_credit has its own register because it gates every entry.
  logic [FIFO_DEPTH-1:0] write_select;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [2:0]            count;
  logic [2:0]            owed;
  logic                  no_credit;
  logic                  push;
  logic                  grant;

  assign push       = sw_tx_valid & ~no_credit;
  assign grant      = (owed != 3'd0 || pop) && !credit_hold;
  assign head_valid = count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= FIFO_DEPTH'(1);
      read_select  <= FIFO_DEPTH'(1);
      count        <= 3'd0;
      no_credit    <= 1'b1;
    end
    else begin
      if (push)
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      if (pop)
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      count     <= count + 3'(push) - 3'(pop);
      no_credit <= count + owed + 3'(push) - 3'(grant) == 3'(FIFO_DEPTH);
    end
  end

  // ----------------------------------------------------------- storage --
  // The entry at the write pointer is free whenever the switch holds a
  // credit, and it takes the pins in every such cycle. sw_tx_valid only
  // moves the pointer and stays off the enables of the 448-bit entries.
  logic [PAYLOAD_BITS-1:0] entry [FIFO_DEPTH];

  always_ff @(posedge clk) begin
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      if (write_select[index] && !no_credit)
        entry[index] <= sw_tx_payload;
    end
  end

  always_comb begin
    head_payload = '0;
    for (int index = 0; index < FIFO_DEPTH; index++)
      head_payload = head_payload | ({PAYLOAD_BITS{read_select[index]}} & entry[index]);
  end

  // ---------------------------------------------------- credit return --
  // A pop returns its credit in the same cycle, so the pulse is at the pins
  // two cycles after the flit and six entries cover the switch turnaround.
  always_ff @(posedge clk) begin
    if (reset) begin
      owed           <= 3'(FIFO_DEPTH);
      sw_tx_credit   <= 1'b0;
      overflow_event <= 1'b0;
    end
    else begin
      owed           <= owed + 3'(pop) - 3'(grant);
      sw_tx_credit   <= grant;
      overflow_event <= sw_tx_valid & no_credit;
    end
  end

  // -------------------------------------------------------- assertions --
  assert property (@(posedge clk) disable iff (reset) !pop || head_valid);
  assert property (@(posedge clk) disable iff (reset) 4'(owed) + 4'(count) <= 4'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (reset) no_credit == (owed + count == 3'(FIFO_DEPTH)));

endmodule
