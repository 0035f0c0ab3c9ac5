// Correction framer with the held table and repeats, two bits a cycle.
module jc_cor_framer
  import jc_pkg::*;
  import jc_out_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cor_cfg_t    cfg,

  input  correction_t queue_data,
  input  logic        queue_empty,
  output logic        queue_pop,

  output logic [1:0]  lane,          // cor_data[1:0] for this cycle
  output logic        sent,
  output logic [4:0]  sent_chain,
  output logic [15:0] sent_event,
  output logic [31:0] known,
  output logic [15:0] fresh_count,
  output logic [15:0] repeat_count
);

  localparam int FRAME_CYCLES   = 48;
  localparam int REPEAT_MIN_GAP = 5;     // the gap flags need one idle cycle to settle

  typedef enum logic [2:0] {
    IDLE, WRITE_FIRST, WRITE_SECOND, READ_FIRST, READ_SECOND, READ_LOAD, SEND
  } state_t;

  // HELD TABLE
  // Row {chain, 0} holds {held, carrier, event, gain} and row {chain, 1}
  // holds {phase, delay}.
  (* syn_ramstyle = "block_ram" *)
  logic [33:0] table_mem [64];
  logic        table_write;
  logic [5:0]  table_write_addr;
  logic [33:0] table_write_data;
  logic [5:0]  table_read_addr;
  logic [33:0] table_read_data;
  logic [33:0] table_read_reg;
  logic        table_write_q;
  logic [5:0]  table_write_addr_q;
  logic [33:0] table_write_data_q;

  // The write port is registered, so each row is written one cycle after the
  // cycle that selects it: out of context at ab1e857 plus the known change,
  // the state decode through the address and data selects into the EBR was
  // the worst cor_clk path on seed 1 (6.14 ns, four levels). The EBR output
  // is slow without its output register, so the read data is registered once
  // more in the fabric before any logic.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) table_write_q <= 1'b0;
    else        table_write_q <= table_write;

  always_ff @(posedge clk) begin
    table_write_addr_q <= table_write_addr;
    table_write_data_q <= table_write_data;
    if (table_write_q) table_mem[table_write_addr_q] <= table_write_data_q;
    if (!table_write_q) table_read_data <= table_mem[table_read_addr];
    table_read_reg <= table_read_data;
  end

  // FRAME STATE
  state_t      state;
  logic [5:0]  cycle;            // bit pair within the frame
  logic [15:0] gap;              // idle cycles since the last frame
  logic        gap_fresh;        // gap long enough for a fresh frame
  logic        gap_repeat;       // gap long enough for a repeat frame
  logic [4:0]  candidate;        // next chain to repeat
  logic [31:0] known_rot;        // known rotated so that bit 0 is known[candidate]
  logic [95:0] shift;
  logic [7:0]  crc;
  logic        is_repeat;
  correction_t fresh;
  logic [33:0] first_word;

  logic        fresh_ready;
  logic        repeat_ready;

  // The load states add two idle cycles before a fresh frame and four before
  // a repeat, so the thresholds are lowered by that much to make the idle
  // time on the lanes exactly the minimum or the configured gap.
  //
  // gap + 1 >= repeat_gap - 4 is gap >= repeat_gap - 5, with repeat_gap
  // clamped to at least 5. One 17-bit subtraction does both: its borrow
  // means a repeat_gap below 5, and the threshold is then 0, which is
  // max(repeat_gap, 5) - 5. The threshold is a register of its own, so the
  // subtraction is not on the path into gap_repeat: in the routed image at
  // ca86b8e that path (clamp, subtraction, increment and comparison, 22
  // carry steps) missed cor_clk by 0.096 ns on seed 2, and in the placement
  // walk of 7df40c9 seeds 3 and 4 the clamp and the subtraction in series
  // took 7.90 ns of the 8.14 ns period. A new repeat_gap takes effect one
  // cycle later; after a reset the threshold is 0 for one cycle, while no
  // chain is known and no repeat can be sent.
  logic [16:0] repeat_less;
  logic [15:0] repeat_threshold;

  assign repeat_less = {1'b0, cfg.repeat_gap} - 17'(REPEAT_MIN_GAP);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) repeat_threshold <= '0;
    else        repeat_threshold <= repeat_less[16] ? 16'd0 : repeat_less[15:0];


  assign fresh_ready  = !queue_empty && gap_fresh;
  // A repeat reads its first row in the IDLE cycle that starts it, so it
  // waits while a row write is pending there (the second row after
  // WRITE_SECOND, which blocks that read).
  assign repeat_ready = queue_empty && cfg.enable && cfg.repeat_enable &&
                        known_rot[0] && gap_repeat && !table_write_q;

  assign queue_pop = (state == IDLE) && fresh_ready;

  // CRC-8, two bits a cycle, earlier bit in bits[1]
  function automatic logic [7:0] crc_step(input logic [7:0] c, input logic [1:0] bits);
    logic [7:0] r;
    r = c;
    for (int i = 1; i >= 0; i--)
      r = {r[6:0], 1'b0} ^ ((r[7] ^ bits[i]) ? 8'h07 : 8'h00);
    return r;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      cycle        <= '0;
      gap          <= '0;
      gap_fresh    <= 1'b0;
      gap_repeat   <= 1'b0;
      candidate    <= '0;
      shift        <= '0;
      crc          <= '0;
      is_repeat    <= 1'b0;
      fresh        <= '0;
      first_word   <= '0;
      known        <= '0;
      known_rot    <= '0;
      lane         <= '0;
      sent         <= 1'b0;
      sent_event   <= '0;
      fresh_count  <= '0;
      repeat_count <= '0;
    end else begin
      sent <= 1'b0;
      lane <= '0;

      case (state)
        IDLE: begin
          if (gap != '1) gap <= gap + 16'd1;
          gap_fresh  <= gap >= 16'(COR_MIN_GAP - 3);
          gap_repeat <= gap >= repeat_threshold;

          // Scan one chain a cycle so that a chain never corrected is
          // skipped. The scan reads known_rot[0], a flip-flop: in the placed
          // image at d93c540 the 32-way select of known[candidate] into the
          // state was among the worst cor_clk paths (8.0 to 8.5 ns in the
          // placement walk on seeds 2 and 3).
          if (!known_rot[0]) begin
            candidate <= candidate + 5'd1;
            known_rot <= {known_rot[0], known_rot[31:1]};
          end

          // The queue's read data goes only into fresh; the chain is marked
          // known from fresh in the next cycle. In the routed image at
          // 0733b10 the read decoded straight into known missed cor_clk by
          // 0.554 and 0.795 ns on seeds 3 and 4.
          if (fresh_ready) begin
            fresh <= queue_data;
            state <= WRITE_FIRST;
          end else if (repeat_ready) begin
            state <= READ_FIRST;
          end
        end

        // Fresh correction, table rows and frame load
        WRITE_FIRST: begin
          known[fresh.chain]                <= 1'b1;
          known_rot[fresh.chain - candidate] <= 1'b1;
          is_repeat <= 1'b0;
          shift     <= {COR_SYNC, fresh.chain, fresh.carrier[0], 1'b0, fresh.held,
                        fresh.event_id, fresh.gain, fresh.phase, fresh.delay, 8'h00};
          crc       <= '0;
          cycle     <= '0;
          if (cfg.enable) state <= SEND;
          else            state <= WRITE_SECOND;
        end

        // Second table row when sending is off
        WRITE_SECOND: state <= IDLE;

        // Repeat, two table reads and frame load
        READ_FIRST: begin
          state <= READ_SECOND;
        end

        READ_SECOND: begin
          first_word <= table_read_reg;
          state      <= READ_LOAD;
        end

        READ_LOAD: begin
          is_repeat <= 1'b1;
          shift     <= {COR_SYNC, candidate, first_word[32], 1'b1, first_word[33],
                        first_word[31:0], table_read_reg[31:0], 8'h00};
          crc       <= '0;
          cycle     <= '0;
          state     <= SEND;
        end

        // Bit pairs, most significant first, F[95-2t] on lane 0
        SEND: begin
          shift <= shift << 2;
          cycle <= cycle + 6'd1;

          if (cycle >= 6'd44) begin
            lane <= {crc[6], crc[7]};
            crc  <= {crc[5:0], 2'b00};
          end else begin
            lane <= {shift[94], shift[95]};
            if (cycle >= 6'd8) crc <= crc_step(crc, shift[95:94]);
          end

          if (cycle == 6'(FRAME_CYCLES - 1)) begin
            state      <= IDLE;
            gap        <= '0;
            gap_fresh  <= 1'b0;
            gap_repeat <= 1'b0;
            if (is_repeat) begin
              repeat_count <= repeat_count + 16'd1;
              candidate    <= candidate + 5'd1;
              known_rot    <= {known_rot[0], known_rot[31:1]};
            end else begin
              fresh_count <= fresh_count + 16'd1;
              sent        <= 1'b1;
              sent_event  <= fresh.event_id;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end

  // Chain of the last fresh frame sent. Nothing in the image reads it, so it
  // is kept through synthesis for the netlist testbench, which matches each
  // sent correction to its window by it.
  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sent_chain <= '0;
    else if (state == SEND && cycle == 6'(FRAME_CYCLES - 1) && !is_repeat)
      sent_chain <= fresh.chain;

`ifndef SYNTHESIS
  // known_rot is known rotated right by candidate. Sampling the reset on
  // the clock here is only a check.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (rst_n) assert (known_rot == ((known >> candidate) | (known << (6'd32 - {1'b0, candidate}))))
      else $error("jc_cor_framer: known_rot is not known rotated by candidate");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // TABLE PORTS
  // The rows are selected from the registered correction in the load cycle
  // and the first frame cycle (or WRITE_SECOND), and written one cycle
  // later, where no repeat read can be under way: a repeat starts only from
  // IDLE with no write pending.
  always_comb begin
    table_write      = 1'b0;
    table_write_addr = {fresh.chain, 1'b0};
    table_write_data = {fresh.held, fresh.carrier[0], fresh.event_id, fresh.gain};
    table_read_addr  = (state == READ_FIRST) ? {candidate, 1'b1} : {candidate, 1'b0};

    if (state == WRITE_FIRST) begin
      table_write = 1'b1;
    end else if (state == WRITE_SECOND || (state == SEND && cycle == 6'd0 && !is_repeat)) begin
      table_write      = 1'b1;
      table_write_addr = {fresh.chain, 1'b1};
      table_write_data = {2'b00, fresh.phase, fresh.delay};
    end
  end

endmodule
