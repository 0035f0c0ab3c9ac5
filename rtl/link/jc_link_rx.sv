// LVDS link receiver and deframer.
module jc_link_rx
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic        link_clk_in,
  input  logic        link_frame,
  input  logic [9:0]  link_data,
  input  logic        link_arst_n,

  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        est_clk,
  input  logic        est_rst_n,

  input  link_cfg_t   cfg,
  output link_stat_t  stat,
  output dfr_bus_t    dfr,
  output logic        link_up
);

  logic                        link_clk;
  logic [LINK_LANES-1:0][3:0]  nibble;
  logic                        eclk_stop;
  logic                        cdiv_rst;
  logic                        iddr_rst;
  logic                        delay_loadn;
  logic                        delay_direction;
  logic [LINK_LANES-1:0]       delay_move;

  jc_link_io io (
    .link_clk_in     (link_clk_in),
    .link_frame      (link_frame),
    .link_data       (link_data),
    .eclk_stop       (eclk_stop),
    .cdiv_rst        (cdiv_rst),
    .iddr_rst        (iddr_rst),
    .delay_loadn     (delay_loadn),
    .delay_direction (delay_direction),
    .delay_move      (delay_move),
    .link_clk        (link_clk),
    .nibble          (nibble)
  );

  jc_link_core core (
    .link_clk        (link_clk),
    .nibble          (nibble),
    .eclk_stop       (eclk_stop),
    .cdiv_rst        (cdiv_rst),
    .iddr_rst        (iddr_rst),
    .delay_loadn     (delay_loadn),
    .delay_direction (delay_direction),
    .delay_move      (delay_move),
    .link_arst_n     (link_arst_n),
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (ctl_rst_n),
    .est_clk         (est_clk),
    .est_rst_n       (est_rst_n),
    .cfg             (cfg),
    .stat            (stat),
    .dfr             (dfr),
    .link_up         (link_up)
  );

endmodule
