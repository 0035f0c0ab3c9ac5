// Trial top that places the link receiver's input cells on bank 6 pins.
module jc_link_io_trial
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic        link_clk_in,
  input  logic        link_frame,
  input  logic [9:0]  link_data,
  input  logic        ctl_clk,
  input  logic        est_clk,
  input  logic        board_reset_n,
  output logic        dfr_parity,
  output logic        stat_parity,
  output logic        link_up
);

  // RESETS
  logic ctl_rst_n;
  logic est_rst_n;

  jc_reset_sync ctl_reset (.clk(ctl_clk), .arst_n(board_reset_n), .rst_n(ctl_rst_n));
  jc_reset_sync est_reset (.clk(est_clk), .arst_n(board_reset_n), .rst_n(est_rst_n));

  // RECEIVER
  link_stat_t stat;
  dfr_bus_t   dfr;

  jc_link_rx receiver (
    .link_clk_in (link_clk_in),
    .link_frame  (link_frame),
    .link_data   (link_data),
    .link_arst_n (board_reset_n),
    .ctl_clk     (ctl_clk),
    .ctl_rst_n   (ctl_rst_n),
    .est_clk     (est_clk),
    .est_rst_n   (est_rst_n),
    .cfg         (LINK_CFG_DEFAULT),
    .stat        (stat),
    .dfr         (dfr),
    .link_up     (link_up)
  );

  // Every output bit reaches a pin through a parity, so none is trimmed.
  link_stat_t stat_est;

  always_ff @(posedge est_clk) begin
    dfr_parity <= ^dfr;
    stat_est   <= stat;
    stat_parity <= ^stat_est;
  end

endmodule
