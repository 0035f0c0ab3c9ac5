// Event counters in distributed RAM, updated in turn from per-counter accumulators.
module jc_ctl_counters
  import jc_ctl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [COUNTERS-1:0][7:0]  add,          // events in this cycle
  input  logic [4:0]                read_index,
  output logic [31:0]               read_data     // combinational from read_index
);

  // ACCUMULATORS
  // Each counter is visited once every 32 cycles. Between visits an
  // accumulator gathers at most four handshake deltas, each below 64 by the
  // event rates, so ten bits never wrap.
  logic [COUNTERS-1:0][9:0] pending;
  logic [4:0]               index;
  logic                     clearing;          // first pass after reset

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending  <= '0;
      index    <= '0;
      clearing <= 1'b1;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= ((5'(i) == index) ? 10'd0 : pending[i]) + 10'(add[i]);
      index <= index + 5'd1;
      if (index == 5'd31) clearing <= 1'b0;
    end

  // MEMORY
  // Two copies with one write port each, one read by the update and one by
  // the registers. Distributed RAM has no reset, so the first pass writes
  // every counter from zero and reads of counters not yet passed give zero.
  logic [31:0] update_copy [32];
  logic [31:0] read_copy [32];
  logic [31:0] current;
  logic [9:0]  taken;
  logic [31:0] next;

  assign current = clearing ? 32'h0 : update_copy[index];
  assign taken   = (index < 5'(COUNTERS)) ? pending[index] : 10'd0;
  assign next    = current + 32'(taken);

  always_ff @(posedge clk) begin
    update_copy[index] <= next;
    read_copy[index]   <= next;
  end

  assign read_data = (clearing && read_index >= index) ? 32'h0 : read_copy[read_index];

endmodule
