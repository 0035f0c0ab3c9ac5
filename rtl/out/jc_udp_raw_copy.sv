// Copy of the chosen chain's window rows, released when its frame ends good.
module jc_udp_raw_copy
  import jc_pkg::*;
  import jc_out_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,
  input  logic [4:0]    chain,

  input  dfr_bus_t      dfr,

  output udp_raw_desc_t desc,
  output logic          desc_push,
  input  logic          desc_full,

  output logic          ram_write,
  output logic [8:0]    ram_addr,       // {slot, row}
  output logic [95:0]   ram_data,

  output logic          window_drop
);

  logic        active;         // copying the current frame
  logic        dropping;       // no free slot at the frame start
  logic        slot;
  frame_hdr_t  hdr;
  logic [23:0] counter;

  // The descriptor is pushed in the cycle of done itself, so that the full
  // flag seen by the next frame already counts it. A start in that same
  // cycle cannot know whether the push took the last slot, and is dropped.
  assign desc_push = dfr.done && dfr.ok && active && !dropping && !desc_full;
  assign desc      = {slot, hdr.chain, hdr.carrier, hdr.event_id, hdr.slot,
                       hdr.symbol, hdr.sfn, hdr.offset, counter};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active      <= 1'b0;
      dropping    <= 1'b0;
      slot        <= 1'b0;
      hdr         <= '0;
      counter     <= '0;
      window_drop <= 1'b0;
    end else begin
      window_drop <= 1'b0;

      // Frame end
      if (dfr.done && active) begin
        active <= 1'b0;
        if (dfr.ok) begin
          counter <= counter + 24'(UDP_RAW_PARTS);
          if (desc_push) slot <= !slot;
          else           window_drop <= 1'b1;
        end
      end

      // Frame start, which also abandons a frame that never ended
      if (dfr.start) begin
        active   <= enable && dfr.hdr.chain == chain;
        dropping <= desc_full || desc_push;
        hdr      <= dfr.hdr;
      end
    end

  // ROW WRITE
  // Pair 2r is {fb[23:0], ref[23:0]} of row r and goes first.
  assign ram_write = dfr.row_valid && active && !dropping;
  assign ram_addr  = {slot, dfr.row};
  assign ram_data  = {dfr.fb_row[23:0], dfr.ref_row[23:0], dfr.fb_row[47:24], dfr.ref_row[47:24]};

endmodule
