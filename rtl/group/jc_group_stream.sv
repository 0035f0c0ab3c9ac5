// Row buffer that turns RAM rows into one sample a cycle for the correlator.
module jc_group_stream #(
  parameter int SAMPLE_BITS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        request,      // a row read was granted this cycle
  input  logic        push,         // that row arrives
  input  logic [2*SAMPLE_BITS-1:0] push_row,
  output logic        room,         // another row may be requested

  input  logic        pop,
  output logic        available,
  output logic [SAMPLE_BITS-1:0]   sample
);

  logic [2*SAMPLE_BITS-1:0] rows [4];
  logic [1:0]  write_pointer, read_pointer;
  logic [2:0]  count, in_flight;
  logic        second;               // next sample is the row's upper one

  assign available = count != 3'd0;
  assign sample    = second ? rows[read_pointer][2*SAMPLE_BITS-1:SAMPLE_BITS]
                            : rows[read_pointer][SAMPLE_BITS-1:0];
  assign room      = count + in_flight < 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_flight     <= '0;
      second        <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_flight     <= '0;
      second        <= 1'b0;
    end else begin
      logic row_done;
      row_done = pop && second;

      if (push) write_pointer <= write_pointer + 2'd1;
      if (row_done) read_pointer <= read_pointer + 2'd1;
      if (pop) second <= !second;
      count     <= count + 3'(push) - 3'(row_done);
      in_flight <= in_flight + 3'(request) - 3'(push);
    end
  end

  always_ff @(posedge clk)
    if (push) rows[write_pointer] <= push_row;

endmodule
