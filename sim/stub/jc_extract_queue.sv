// Stand-in extraction queue that takes no offer.
module jc_extract_queue
  import jc_rls_pkg::*;
#(
  parameter int REQUESTERS = 8,
  parameter int DEPTH      = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic     [REQUESTERS-1:0]        req_valid,
  input  ext_req_t [REQUESTERS-1:0]        req,
  input  logic     [REQUESTERS-1:0][1:0]   req_chain,
  output logic     [REQUESTERS-1:0]        req_ack,
  output logic                             unit_valid,
  output ext_req_t                         unit_req,
  input  logic                             unit_ack,
  input  logic                             unit_res_valid,
  output logic     [REQUESTERS-1:0]        res_valid,
  output logic     [1:0]                   res_chain
);

  logic unused;
  assign unused = ^{clk, rst_n, req_valid, req, req_chain, unit_ack, unit_res_valid, DEPTH[0]};

  assign req_ack    = '0;
  assign unit_valid = 1'b0;
  assign unit_req   = '0;
  assign res_valid  = '0;
  assign res_chain  = '0;

endmodule
