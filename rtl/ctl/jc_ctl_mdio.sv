// Clause 22 MDIO master with MDC at ctl_clk / 25.
module jc_ctl_mdio (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,          // ignored while busy
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic        done,           // one cycle, rdata valid for a read
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int DIVIDE = 25;
  localparam int LOW    = 13;         // MDC low for 13 cycles, high for 12
  localparam int BITS   = 64;

  logic       mdio_s;

  jc_sync_bits #(.WIDTH(1), .INIT(1'b1)) sync_mdio (
    .clk(clk), .rst_n(rst_n), .d(mdio_in), .q(mdio_s)
  );

  logic [4:0]  phase;                 // cycle within a bit period
  logic [6:0]  index;                 // bit period within the frame
  logic [63:0] frame;
  logic        is_read;

  // Output changes with MDC falling (phase 0). Read data is taken in the last
  // low cycle, which leaves 358 ns after the PHY's clock edge for the PHY's
  // 300 ns output delay and the two synchronizer flops.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      rdata    <= '0;
      phase    <= '0;
      index    <= '0;
      frame    <= '0;
      is_read  <= 1'b0;
      mdc      <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe  <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        mdc     <= 1'b0;
        mdio_oe <= 1'b0;
        if (start) begin
          busy    <= 1'b1;
          is_read <= read;
          phase   <= '0;
          index   <= '0;
          frame   <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                      read ? 2'b11 : 2'b10, read ? 16'hFFFF : wdata};
        end
      end else begin
        phase <= (phase == 5'(DIVIDE - 1)) ? '0 : phase + 5'd1;
        mdc   <= phase >= 5'(LOW - 1) && phase != 5'(DIVIDE - 1) && index != 7'(BITS);

        // Bit start
        if (phase == '0) begin
          if (index == 7'(BITS)) begin
            busy     <= 1'b0;
            done     <= 1'b1;
            mdio_oe  <= 1'b0;
            mdio_out <= 1'b1;
          end else begin
            mdio_out <= frame[63];
            mdio_oe  <= !(is_read && index >= 7'd46);
            frame    <= {frame[62:0], 1'b0};
          end
        end

        // Read sample
        if (phase == 5'(LOW - 1) && is_read && index >= 7'd48)
          rdata <= {rdata[14:0], mdio_s};

        if (phase == 5'(DIVIDE - 1)) index <= index + 7'd1;
      end
    end

endmodule
