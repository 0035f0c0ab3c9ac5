// Extraction queue and shared unit, as jc_top joins them, for their testbench.
module tb_extract_queue_top
  import jc_rls_pkg::*;
#(
  parameter string ROM_FILE = "rtl/est/jc_extract_rom.hex"
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic     [7:0]        req_valid,
  input  ext_req_t [7:0]        req,
  input  logic     [7:0][1:0]   req_chain,
  output logic     [7:0]        req_ack,

  output logic     [7:0]        res_valid,
  output logic     [1:0]        res_chain,
  output ext_result_t           res,

  output logic                  unit_taken
);

  logic     unit_valid, unit_ack, unit_res_valid;
  ext_req_t unit_req;

  jc_extract_queue #(.REQUESTERS(8)) extract_queue (
    .clk,
    .rst_n,
    .req_valid,
    .req,
    .req_chain,
    .req_ack,
    .unit_valid,
    .unit_req,
    .unit_ack,
    .unit_res_valid,
    .res_valid,
    .res_chain
  );

  jc_extract #(.REQUESTERS(1), .ROM_FILE(ROM_FILE)) extraction (
    .clk,
    .rst_n,
    .req_valid (unit_valid),
    .req       (unit_req),
    .req_ack   (unit_ack),
    .res_valid (unit_res_valid),
    .res
  );

  assign unit_taken = unit_ack;

endmodule
