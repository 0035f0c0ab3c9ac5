// Event counters in distributed RAM, updated in passes from the crossing deltas.
module jc_ctl_counters
  import jc_ctl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      est_update,   // est_delta has just changed
  input  logic [COUNTERS-1:0][7:0]  est_delta,    // held for at least 64 cycles
  input  logic                      cor_update,
  input  logic [COUNTERS-1:0][7:0]  cor_delta,
  input  logic [COUNTERS-1:0]       ctl_event,    // events in ctl_clk
  input  logic [4:0]                read_index,
  output logic [31:0]               read_data     // combinational from read_index
);

  // PASSES
  // A pass visits every counter in 32 cycles and adds the deltas that had
  // arrived when it started. A new delta set cannot arrive before the pass
  // that takes the previous one has ended, because the far sides reload at
  // most every 128 cycles of their clocks.
  logic [4:0] index;
  logic       clearing;                // first pass after reset
  logic       est_waiting, cor_waiting;
  logic       est_taken, cor_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      index       <= '0;
      clearing    <= 1'b1;
      est_waiting <= 1'b0;
      cor_waiting <= 1'b0;
      est_taken   <= 1'b0;
      cor_taken   <= 1'b0;
    end else begin
      index <= index + 5'd1;
      if (index == 5'd31) clearing <= 1'b0;

      if (index == 5'd31) begin
        est_taken   <= est_waiting || est_update;
        cor_taken   <= cor_waiting || cor_update;
        est_waiting <= 1'b0;
        cor_waiting <= 1'b0;
      end else begin
        if (est_update) est_waiting <= 1'b1;
        if (cor_update) cor_waiting <= 1'b1;
      end
    end

  // CTL EVENTS
  logic [COUNTERS-1:0][1:0] ctl_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ctl_pending <= '0;
    else
      for (int i = 0; i < COUNTERS; i++)
        ctl_pending[i] <= ((5'(i) == index) ? 2'd0 : ctl_pending[i]) + 2'(ctl_event[i]);

  // MEMORY
  // Two copies with one write port each, one read by the pass and one by the
  // registers. The pass copy is block RAM read one cycle ahead at the next
  // index, which is never the row written in that cycle. Neither copy has a
  // reset, so the first pass writes every counter from zero, and reads of
  // counters it has not yet passed give zero.
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [31:0] pass_copy [32];
  logic [31:0] read_copy [32];
  logic [31:0] pass_q;
  logic [31:0] current;
  logic [7:0]  delta;
  logic [31:0] next;

  always_comb begin
    delta = '0;
    if (index < 5'(COUNTERS)) begin
      if (est_taken) delta = delta | est_delta[index];
      if (cor_taken) delta = delta | cor_delta[index];
      delta = delta + 8'(ctl_pending[index]);
    end
  end

  assign current = clearing ? 32'h0 : pass_q;
  assign next    = current + 32'(delta);

  always_ff @(posedge clk) begin
    pass_copy[index] <= next;
    read_copy[index] <= next;
  end

  always_ff @(posedge clk)
    pass_q <= pass_copy[index + 5'd1];

  assign read_data = (clearing && read_index >= index) ? 32'h0 : read_copy[read_index];

endmodule
