// One lag correlator shared by two groups, granted a window at a time.
module jc_group_share
  import jc_group_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  corr_cfg_t  [1:0]       cfg,            // per side, side 0 is the lower group
  input  logic       [1:0][3:0][7:0] lag,

  input  logic       [1:0]       pending,
  output logic       [1:0]       free,
  input  logic       [1:0]       take,
  input  logic       [1:0][2:0]  take_index,
  output logic       [1:0]       finish,
  output corr_result_t           result,

  output logic       [1:0]       rd_request,
  output logic       [1:0]       rd_chain,
  output logic       [8:0]       rd_ref_addr,
  output logic       [8:0]       rd_fb_addr,
  input  logic       [1:0]       rd_grant,
  input  logic       [1:0][47:0] rd_ref,
  input  logic       [1:0][3:0]  rd_fb_signs
);

  // OWNERSHIP
  logic       running, owner, last, started, done;
  logic [1:0] grant, next_grant;

  assign started = |take;
  assign free    = grant;

  // A grant lasts one cycle and is given only while the correlator is idle or
  // finishing, so a take can never meet a running window. Both waiting, the
  // side that did not take last goes first.
  always_comb begin
    next_grant = '0;
    if ((!running || done) && grant == '0 && !started) begin
      if (pending == 2'b11) next_grant = last ? 2'b01 : 2'b10;
      else                  next_grant = pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      owner   <= 1'b0;
      last    <= 1'b1;
      grant   <= '0;
    end else begin
      grant <= next_grant;
      if (started) begin
        running <= 1'b1;
        owner   <= grant[1];
        last    <= grant[1];
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  // CORRELATOR
  // The take index and the lag come from the granted side, because owner
  // changes only at the edge that ends the take cycle.
  logic        corr_request;
  logic [1:0]  corr_chain;
  logic        corr_grant;
  logic [47:0] corr_ref;
  logic [3:0]  corr_fb_signs;

  jc_group_corr u_corr (
    .clk, .rst_n,
    .cfg(cfg[owner]), .lag(lag[grant[1]]),
    .take(started), .take_index(take_index[grant[1]]),
    .finish(done), .result,
    .rd_request(corr_request), .rd_chain(corr_chain),
    .rd_ref_addr, .rd_fb_addr,
    .rd_grant(corr_grant), .rd_ref(corr_ref), .rd_fb_signs(corr_fb_signs)
  );

  // OWNER'S PORTS
  // Reads run only between take and finish, so owner is steady from a grant
  // to its data two cycles later.
  assign rd_request = {corr_request && owner, corr_request && !owner};
  assign rd_chain   = corr_chain;
  assign finish     = {done && owner, done && !owner};

  assign corr_grant    = rd_grant[owner];
  assign corr_ref      = rd_ref[owner];
  assign corr_fb_signs = rd_fb_signs[owner];

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (started) assert (!running) else $error("window taken while the correlator runs");
      for (int s = 0; s < 2; s++) begin
        if (take[s]) assert (grant[s]) else $error("side %0d took without a grant", s);
        if (grant[s]) assert (take[s]) else $error("side %0d left its grant", s);
      end
    end
  end
`endif

endmodule
