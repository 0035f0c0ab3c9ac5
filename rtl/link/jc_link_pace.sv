// Event pulses spread to one in GAP cycles, with none lost.
module jc_link_pace #(
  parameter int GAP = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic event_in,
  output logic event_out
);

  logic [3:0]             pending;     // saturates, far above any real burst
  logic [$clog2(GAP)-1:0] wait_count;
  logic [3:0]             pending_next;
  logic                   send;

  assign pending_next = pending + 4'(event_in && pending != '1);
  assign send         = wait_count == '0 && pending_next != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending    <= '0;
      wait_count <= '0;
      event_out  <= 1'b0;
    end else begin
      event_out  <= send;
      pending    <= pending_next - 4'(send);
      if (send)                 wait_count <= $clog2(GAP)'(GAP - 1);
      else if (wait_count != 0) wait_count <= wait_count - 1'b1;
    end

endmodule
