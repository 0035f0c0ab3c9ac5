// Fixed delay of a word, in flip-flops, LUT RAM or block RAM.
module jc_rls_pipe_delay #(
  parameter int    W     = 8,
  parameter int    D     = 1,      // cycles, out(t) = in(t - D)
  parameter string STYLE = "ff"    // "ff", "lut" (D up to 33) or "block" (D from 3 to 33)
) (
  input  logic         clk,
  input  logic [W-1:0] in,
  output logic [W-1:0] out
);

  // The RAM styles address a ring with a free-running counter. The counter
  // starts at zero from configuration, since the datapath has no reset, and
  // the four-state simulations need a known address.
  if (STYLE == "ff" || D < 3) begin : g_ff
    logic [W-1:0] line [D];

    always_ff @(posedge clk) begin
      line[0] <= in;
      for (int i = 1; i < D; i++)
        line[i] <= line[i-1];
    end

    assign out = line[D-1];

  end else if (STYLE == "lut") begin : g_lut
    localparam int N  = (D <= 17) ? 16 : 32;
    localparam int AW = $clog2(N);

    /* verilator lint_off PROCASSINIT */
    logic [AW-1:0] write_addr = '0;
    /* verilator lint_on PROCASSINIT */
    logic [AW-1:0] read_addr;
    (* ram_style = "distributed" *) logic [W-1:0] ring [N];

    // The entry written D - 1 cycles ago is read and registered.
    assign read_addr = write_addr - AW'(D - 1);

    always_ff @(posedge clk) begin
      write_addr       <= write_addr + 1'b1;
      ring[write_addr] <= in;
      out              <= ring[read_addr];
    end

  end else begin : g_block
    /* verilator lint_off PROCASSINIT */
    logic [4:0]   write_addr = '0;
    /* verilator lint_on PROCASSINIT */
    logic [4:0]   read_addr;
    logic [W-1:0] read_word;
    (* ram_style = "block" *) logic [W-1:0] ring [32];

    // The block RAM registers the read, and one fabric register follows
    // to keep its slow output off the logic behind it.
    assign read_addr = write_addr - 5'(D - 2);

    always_ff @(posedge clk) begin
      write_addr       <= write_addr + 1'b1;
      ring[write_addr] <= in;
      read_word        <= ring[read_addr];
      out              <= read_word;
    end
  end

endmodule
