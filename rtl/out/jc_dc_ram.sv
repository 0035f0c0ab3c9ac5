// Simple dual-port block RAM with its own write and read clocks.
module jc_dc_ram #(
  parameter int WIDTH = 32,
  parameter int AW    = 9
) (
  input  logic             wr_clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data     // two rd_clk cycles after rd_addr
);

  (* syn_ramstyle = "block_ram" *)
  logic [WIDTH-1:0] mem [2**AW];
  logic [WIDTH-1:0] ram_q;

  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  // The EBR output is slow without its output register, so the read data is
  // registered once more in the fabric before any logic.
  always_ff @(posedge rd_clk) begin
    ram_q   <= mem[rd_addr];
    rd_data <= ram_q;
  end

endmodule
