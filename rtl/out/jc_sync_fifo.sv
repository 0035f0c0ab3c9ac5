// Single-clock FIFO in block RAM, its first word read one cycle after its address.
module jc_sync_fifo #(
  parameter int WIDTH = 32,
  parameter int AW    = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,    // first word, valid from the second cycle not empty
  output logic             empty
);

  // A word is read on every edge, so a write to the slot being read can only
  // meet that read while the FIFO is empty or full and the word is not used.
  // no_rw_check keeps Yosys from adding a bypass for that case.
  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [WIDTH-1:0] mem [2**AW];
  logic [AW:0]      wr_ptr;
  logic [AW:0]      rd_ptr;
  logic             push;
  logic             pop;

  assign push  = wr_en && !full;
  assign pop   = rd_en && !empty;
  assign full  = (wr_ptr[AW] != rd_ptr[AW]) && (wr_ptr[AW-1:0] == rd_ptr[AW-1:0]);
  assign empty = wr_ptr == rd_ptr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + (AW+1)'(push);
      rd_ptr <= rd_ptr + (AW+1)'(pop);
    end

  always_ff @(posedge clk)
    if (push) mem[wr_ptr[AW-1:0]] <= wr_data;

  always_ff @(posedge clk)
    rd_data <= mem[rd_ptr[AW-1:0]];

endmodule
