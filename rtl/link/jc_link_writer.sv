// Frame words into the link FIFO in pairs, with lane monitoring and frame lock.
module jc_link_writer
  import jc_pkg::*;
  import jc_link_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        trained,
  input  logic [39:0] word,
  input  logic [3:0]  frame_nibble,
  input  logic [7:0]  lane_error_limit,

  output logic        wr_en,
  output link_pair_t  wr_data,
  input  logic        wr_full,

  output logic        locked,
  output logic        lane_fail
);

  // WORD CLASSES
  // The word compares get a register stage of their own, and trained is
  // taken with them. The last word before trained rises still comes from
  // the windows of the training step and must not be judged.
  logic        trained_d;
  logic [39:0] word_d;
  logic        first_d;
  logic        other_d;
  logic        idle_d;
  logic        sync_d;
  logic        start;
  logic        nibble_bad;
  logic        idle_bad;
  logic        in_frame;

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n) trained_d <= 1'b0;
    else             trained_d <= trained;

  always_ff @(posedge link_clk) begin
    word_d  <= word;
    first_d <= frame_nibble == FRAME_FIRST;
    other_d <= frame_nibble == FRAME_OTHER;
    idle_d  <= word == LINK_IDLE;
    sync_d  <= word == LINK_SYNC;
  end

  assign start      = trained_d && first_d;
  assign nibble_bad = !first_d && !other_d;
  assign idle_bad   = !in_frame && other_d && !idle_d;

  // FRAME WRITER
  // The FIFO can only be full while the est side is held in reset, which
  // flushes it. The writer sees full a cycle late, drops the rest of the frame
  // and then writes one cut entry, which the deframer ignores outside a frame.
  // The frame is still followed on the link, so the lane monitor knows where
  // idle words are.
  // Every entry takes the last two words as its data, and a cut entry's
  // data carry no meaning, so only the two flags depend on the frame state.
  logic [9:0]  count;          // word index of the next word in the frame
  logic        odd;            // next word is odd
  logic        second;         // next word is word 1
  logic        last;           // next word is the trailer
  logic        begun;          // the first pair has been written
  logic [39:0] low;
  logic [39:0] high;
  logic        entry_start;
  logic        entry_cut;
  logic        writing;
  logic        cut_pending;
  logic        full_seen;

  assign wr_data = {entry_start, entry_cut, high, low};

  always_ff @(posedge link_clk) begin
    high <= word_d;
    low  <= high;
  end

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      in_frame    <= 1'b0;
      writing     <= 1'b0;
      count       <= '0;
      odd         <= 1'b0;
      second      <= 1'b0;
      last        <= 1'b0;
      begun       <= 1'b0;
      cut_pending <= 1'b0;
      full_seen   <= 1'b1;
      wr_en       <= 1'b0;
      entry_start <= 1'b0;
      entry_cut   <= 1'b0;
    end else begin
      wr_en     <= 1'b0;
      full_seen <= wr_full;

      if (full_seen) begin
        writing     <= 1'b0;
        cut_pending <= 1'b1;
      end else if (cut_pending) begin
        wr_en       <= 1'b1;
        entry_start <= 1'b0;
        entry_cut   <= 1'b1;
        cut_pending <= 1'b0;
      end

      if (start) begin
        // Cut the frame in progress once its first pair is written
        if (writing && begun && !full_seen) begin
          wr_en       <= 1'b1;
          entry_start <= 1'b0;
          entry_cut   <= 1'b1;
        end
        in_frame <= 1'b1;
        writing  <= !full_seen;
        count    <= 10'd1;
        odd      <= 1'b1;
        second   <= 1'b1;
        last     <= 1'b0;
        begun    <= 1'b0;
      end else if (in_frame) begin
        if (writing && !full_seen && odd) begin
          wr_en       <= 1'b1;
          entry_start <= second;
          entry_cut   <= 1'b0;
        end
        count  <= count + 10'd1;
        odd    <= !odd;
        second <= 1'b0;
        begun  <= 1'b1;
        last   <= count == 10'(FRAME_WORDS - 2);
        if (last) begin
          in_frame <= 1'b0;
          writing  <= 1'b0;
        end
      end
    end

  // LANE MONITOR
  // A frame-lane nibble other than the two patterns, or a data word other
  // than idle between frames, is a bad word. Any checked word that is good
  // clears the run.
  logic       bad;
  logic       good;
  logic [7:0] bad_run;

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      bad       <= 1'b0;
      good      <= 1'b0;
      bad_run   <= '0;
      lane_fail <= 1'b0;
      locked    <= 1'b0;
    end else begin
      bad  <= trained_d && (nibble_bad || idle_bad);
      good <= trained_d && !(nibble_bad || idle_bad);

      if (good)                     bad_run <= '0;
      else if (bad && bad_run != '1) bad_run <= bad_run + 8'd1;

      // A limit of 1 acts as 2. A lane one word off gives one bad word at
      // each frame edge, and a lock in the wrong skew range must last until
      // its failed headers have stepped the range.
      if (lane_error_limit != '0 && bad_run >= lane_error_limit && bad_run >= 8'd2) lane_fail <= 1'b1;
      if (start && sync_d)                        locked    <= 1'b1;
    end

endmodule
