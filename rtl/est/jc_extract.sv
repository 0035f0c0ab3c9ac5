// Tap-to-estimate extraction shared by the group estimators.
module jc_extract
  import jc_rls_pkg::*;
  import jc_extract_pkg::*;
#(
  parameter int    REQUESTERS = 8,
  parameter string ROM_FILE   = "rtl/est/jc_extract_rom.hex"
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // REQUESTS
  input  logic     [REQUESTERS-1:0]  req_valid,
  input  ext_req_t [REQUESTERS-1:0]  req,
  output logic     [REQUESTERS-1:0]  req_ack,

  // RESULTS
  output logic     [REQUESTERS-1:0]  res_valid,   // one cycle, to the requester served
  output ext_result_t                res
);

  assign req_ack   = '0;
  assign res_valid = '0;
  assign res       = '0;

endmodule
