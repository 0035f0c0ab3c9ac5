// Request queue in front of the shared extraction unit.
module jc_extract_queue
  import jc_rls_pkg::*;
#(
  parameter int REQUESTERS = 8,
  parameter int DEPTH      = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // OFFERS OF THE GROUPS
  input  logic     [REQUESTERS-1:0]        req_valid,
  input  ext_req_t [REQUESTERS-1:0]        req,
  input  logic     [REQUESTERS-1:0][1:0]   req_chain,
  output logic     [REQUESTERS-1:0]        req_ack,

  // EXTRACTION UNIT
  output logic                             unit_valid,
  output ext_req_t                         unit_req,
  input  logic                             unit_ack,
  input  logic                             unit_res_valid,

  // RESULTS
  output logic     [REQUESTERS-1:0]        res_valid,
  output logic     [1:0]                   res_chain
);

  localparam int IW     = (REQUESTERS > 1) ? $clog2(REQUESTERS) : 1;
  localparam int AW     = $clog2(DEPTH);
  localparam int WORDS  = 5;
  localparam int WIDTH  = 72;
  localparam int BITS   = $bits(ext_req_t) + IW + 2;

  typedef logic [WORDS*WIDTH-1:0] entry_t;

  // ARBITER
  // As in the unit, the pick is registered and the offer is taken in the
  // next cycle if the input register is free, and the acknowledgement follows
  // from registers. An offer lasts two cycles (phases 6 and 0), so the pick
  // is made among offers in their first cycle only. One in its second cycle
  // would be gone at the take, and another group's offer would be passed
  // over for it. An offer that finds the register busy is not acknowledged,
  // and its group offers it again a round later.
  logic [REQUESTERS-1:0] valid_before;
  logic [IW-1:0]   pick, last;
  logic            picked;
  logic            in_free;
  logic            take, accepted;
  logic [AW:0]     count;          // entries taken and not yet read
  logic            read_start;

  // First valid requester above from, else the first valid one, else from
  function automatic logic [IW-1:0] after(input logic [REQUESTERS-1:0] valid, input logic [IW-1:0] from);
    logic [REQUESTERS-1:0] above;
    logic [IW-1:0]         chosen;
    for (int k = 0; k < REQUESTERS; k++)
      above[k] = valid[k] && k > int'(from);
    chosen = from;
    for (int k = REQUESTERS - 1; k >= 0; k--)
      if (valid[k])
        chosen = IW'(k);
    for (int k = REQUESTERS - 1; k >= 0; k--)
      if (above[k])
        chosen = IW'(k);
    return chosen;
  endfunction

  assign take = in_free && picked && req_valid[pick] && count != (AW+1)'(DEPTH);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pick         <= '0;
      last         <= IW'(REQUESTERS - 1);
      picked       <= 1'b0;
      accepted     <= 1'b0;
      valid_before <= '0;
    end else begin
      accepted     <= take;
      valid_before <= req_valid;

      if (take) begin
        last   <= pick;
        picked <= 1'b0;
      end else begin
        pick   <= after(req_valid & ~valid_before, last);
        picked <= |(req_valid & ~valid_before);
      end
    end

  // INPUT REGISTER
  // Loaded from the decoded pick in every free cycle, and held from the take
  // until its last word is written.
  ext_req_t       offer;
  logic [1:0]     offer_chain;
  logic [IW-1:0]  in_owner;
  logic [1:0]     in_chain;
  ext_req_t       in_req;
  logic [2:0]     in_word;
  logic           in_busy;

  always_comb begin
    offer       = '0;
    offer_chain = '0;
    for (int k = 0; k < REQUESTERS; k++) begin
      offer       = offer | (req[k] & {$bits(ext_req_t){pick == IW'(k)}});
      offer_chain = offer_chain | (req_chain[k] & {2{pick == IW'(k)}});
    end
  end

  always_ff @(posedge clk)
    if (in_free) begin
      in_owner <= pick;
      in_chain <= offer_chain;
      in_req   <= offer;
    end

  always_comb
    for (int k = 0; k < REQUESTERS; k++)
      req_ack[k] = accepted && in_owner == IW'(k);

  // WRITE
  // One word a cycle, five cycles an entry, starting in the accepted cycle.
  // An entry counts once its last word is written.
  entry_t          in_entry;
  logic [AW-1:0]   write_entry;
  logic            write_last;

  assign in_entry   = entry_t'({in_owner, in_chain, in_req});
  assign write_last = in_busy && in_word == 3'(WORDS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_free     <= 1'b1;
      in_busy     <= 1'b0;
      in_word     <= '0;
      write_entry <= '0;
    end else begin
      if (take)
        in_free <= 1'b0;
      if (accepted) begin
        in_busy <= 1'b1;
        in_word <= '0;
      end else if (in_busy) begin
        in_word <= in_word + 3'd1;
        if (write_last) begin
          in_busy     <= 1'b0;
          in_free     <= 1'b1;
          write_entry <= write_entry + AW'(1);
        end
      end
    end

  // Two EBRs as 512 x 36 side by side. Only 8 of every entry's word slots
  // are addressed, five of them used.
  logic [WIDTH-1:0] ram [DEPTH*8];
  logic [WIDTH-1:0] write_data, read_data;
  logic [AW+2:0]    write_address, read_address;

  always_comb begin
    write_data = '0;
    for (int w = 0; w < WORDS; w++)
      if (in_word == 3'(w))
        write_data = in_entry[w*WIDTH +: WIDTH];
  end

  assign write_address = {write_entry, in_word};

  always_ff @(posedge clk)
    if (in_busy)
      ram[write_address] <= write_data;

  // READ
  // The entry at the head is read word by word into the output register while
  // the unit works on the one before, and offered once it is whole.
  logic [AW-1:0]   read_entry;
  logic [2:0]      read_word;
  logic            reading, read_back;
  logic [2:0]      back_word;
  entry_t          out_entry;
  logic            out_full;

  assign read_address = {read_entry, read_word};

  // The head entry is whole unless it is the only one and still being written.
  assign read_start = !reading && !read_back && !out_full && count != 0 && (count != 1 || in_free);

  always_ff @(posedge clk)
    read_data <= ram[read_address];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count      <= '0;
      read_entry <= '0;
      read_word  <= '0;
      reading    <= 1'b0;
      read_back  <= 1'b0;
      back_word  <= '0;
      out_full   <= 1'b0;
    end else begin
      count <= count + (AW+1)'(take) - (AW+1)'(read_start);

      // One entry in the output register or on its way there at a time
      read_back <= reading;
      back_word <= read_word;
      if (read_start) begin
        reading   <= 1'b1;
        read_word <= '0;
      end else if (reading) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'(WORDS - 1)) begin
          reading    <= 1'b0;
          read_entry <= read_entry + AW'(1);
        end
      end
      if (read_back && back_word == 3'(WORDS - 1))
        out_full <= 1'b1;
      if (unit_ack)
        out_full <= 1'b0;
    end

  always_ff @(posedge clk)
    if (read_back)
      for (int w = 0; w < WORDS; w++)
        if (back_word == 3'(w))
          out_entry[w*WIDTH +: WIDTH] <= read_data;

  // The entry in the unit names the group and chain of its result.
  logic [IW-1:0]  flight_owner;
  logic [1:0]     flight_chain;
  ext_req_t       out_req;
  logic [IW-1:0]  out_owner;
  logic [1:0]     out_chain;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORDS*WIDTH-BITS-1:0] out_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {out_spare, out_owner, out_chain, out_req} = out_entry;
  assign unit_valid = out_full;
  assign unit_req   = out_req;

  always_ff @(posedge clk)
    if (unit_ack) begin
      flight_owner <= out_owner;
      flight_chain <= out_chain;
    end

  always_comb
    for (int k = 0; k < REQUESTERS; k++)
      res_valid[k] = unit_res_valid && flight_owner == IW'(k);

  assign res_chain = flight_chain;

endmodule
