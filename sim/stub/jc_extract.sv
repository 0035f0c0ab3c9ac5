// Stand-in extraction unit that takes no request.
module jc_extract
  import jc_rls_pkg::*;
#(
  parameter int    REQUESTERS = 8,
  parameter string ROM_FILE   = "rtl/est/jc_extract_rom.hex"
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic     [REQUESTERS-1:0]  req_valid,
  input  ext_req_t [REQUESTERS-1:0]  req,
  output logic     [REQUESTERS-1:0]  req_ack,
  output logic     [REQUESTERS-1:0]  res_valid,
  output ext_result_t                res
);

  logic unused;
  assign unused = ^{clk, rst_n, req_valid, req};

  assign req_ack   = '0;
  assign res_valid = '0;
  assign res       = '0;

endmodule
