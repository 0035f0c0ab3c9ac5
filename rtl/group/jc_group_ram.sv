// Window RAM of one stream for the four chains of a group, 512 rows of two samples per chain.
module jc_group_ram (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [47:0] write_data,

  input  logic        read_enable,
  input  logic [10:0] read_address,
  output logic [47:0] read_data
);

  // The ownership rules keep reads off the half being written, so the two
  // ports never meet on one address and need no collision logic.
  (* no_rw_check *) logic [47:0] memory [2048];

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  // A RAM that is not read returns zero in the next cycle, through the
  // synchronous reset of the block RAM output.
  always_ff @(posedge clk)
    if (read_enable) read_data <= memory[read_address];
    else read_data <= '0;

endmodule
