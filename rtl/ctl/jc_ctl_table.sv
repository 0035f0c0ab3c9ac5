// Per-chain configuration table with a shadow bank, a per-group bank switch and a copy-back.
module jc_ctl_table
  import jc_pkg::*;
(
  // CTL SIDE
  input  logic             ctl_clk,
  input  logic             ctl_rst_n,          // ctl unit or est, released in ctl_clk
  input  logic             write,              // shadow bank, only while not busy
  input  logic [5:0]       write_addr,         // chain * 2 + word
  input  logic [31:0]      write_data,
  input  logic             read,               // only while not busy
  input  logic             read_active,        // active bank instead of shadow
  input  logic [5:0]       read_addr,
  output logic             read_done,
  output logic [31:0]      read_data,
  input  logic             commit,             // only while not busy
  output logic             busy,
  output logic [3:0]       state_bits,         // clearing, switching, copying, active bank
  output logic             commit_done,

  // EST SIDE
  input  logic             est_clk,
  input  logic             est_rst_n,          // ctl unit or est, released in est_clk
  input  logic             est_own_rst_n,      // est alone
  input  logic [GROUPS-1:0]      cfg_req,
  input  logic [GROUPS-1:0][4:0] cfg_chain,
  output logic [GROUPS-1:0]      cfg_ack,
  output cfg_row_t               cfg_row,      // shared, valid with any cfg_ack
  input  logic [GROUPS-1:0]      job_start,
  input  logic [GROUPS-1:0]      job_done
);

  localparam logic [31:0] WORD0_MASK = 32'h80FF_FFFF;

  // STORAGE
  // Two EBRs as 128 words of 32 bits, addressed {bank, chain, word}. Port A is
  // in ctl_clk and reads or writes, port B is in est_clk and only reads.
  logic [31:0] mem [128];

  logic        a_we;
  logic [6:0]  a_addr;
  logic [31:0] a_wdata;
  logic [31:0] a_rdata;

  always_ff @(posedge ctl_clk) begin
    if (a_we) mem[a_addr] <= a_wdata;
    a_rdata <= mem[a_addr];
  end

  logic [6:0]  b_addr;
  logic [31:0] b_rdata;

  always_ff @(posedge est_clk)
    b_rdata <= mem[b_addr];

  // CTL STATE
  typedef enum logic [1:0] {S_CLEAR, S_IDLE, S_SWITCH, S_COPY} state_t;

  state_t     state;
  logic       bank;                    // bank the groups are told to use
  logic [6:0] step;                    // clear and copy counter
  logic       read_wait;
  logic       ack_bank_s;
  logic       ready;
  logic       started;                 // first cycle out of reset has passed

  // SPI requests are registered before they reach port A
  logic        write_q;
  logic [5:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        read_q;
  logic        read_active_q;
  logic [5:0]  read_addr_q;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      write_q       <= 1'b0;
      write_addr_q  <= '0;
      write_data_q  <= '0;
      read_q        <= 1'b0;
      read_active_q <= 1'b0;
      read_addr_q   <= '0;
    end else begin
      write_q       <= write;
      write_addr_q  <= write_addr;
      write_data_q  <= write_data & (write_addr[0] ? 32'hFFFF_FFFF : WORD0_MASK);
      read_q        <= read;
      read_active_q <= read_active;
      read_addr_q   <= read_addr;
    end

  always_comb begin
    a_we    = 1'b0;
    a_addr  = {!bank, read_addr_q};
    a_wdata = write_data_q;
    unique case (state)
      S_CLEAR: begin
        a_we    = started;
        a_addr  = step;
        a_wdata = '0;
      end
      S_COPY: begin
        a_we    = step[0];
        a_addr  = {step[0] ? !bank : bank, step[6:1]};
        a_wdata = a_rdata;
      end
      default:
        if (write_q) begin
          a_we   = 1'b1;
          a_addr = {!bank, write_addr_q};
        end else begin
          a_addr = {read_active_q ? bank : !bank, read_addr_q};
        end
    endcase
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n)
    if (!ctl_rst_n) begin
      state       <= S_CLEAR;
      started     <= 1'b0;
      bank        <= 1'b0;
      step        <= '0;
      read_wait   <= 1'b0;
      read_done   <= 1'b0;
      read_data   <= '0;
      commit_done <= 1'b0;
      ready       <= 1'b0;
    end else begin
      read_done   <= read_wait;
      read_wait   <= 1'b0;
      commit_done <= 1'b0;
      started     <= 1'b1;
      if (read_wait) read_data <= a_rdata;

      unique case (state)
        S_CLEAR: if (started) begin
          step <= step + 7'd1;
          if (step == 7'd127) begin
            state <= S_IDLE;
            ready <= 1'b1;
          end
        end

        S_IDLE:
          if (commit) begin
            bank  <= !bank;
            state <= S_SWITCH;
          end else if (read_q && !write_q) begin
            read_wait <= 1'b1;
          end

        S_SWITCH:
          if (ack_bank_s == bank) begin
            state <= S_COPY;
            step  <= '0;
          end

        S_COPY: begin
          step <= step + 7'd1;
          if (step == 7'd127) begin
            state       <= S_IDLE;
            commit_done <= 1'b1;
          end
        end
      endcase
    end

  assign busy       = state != S_IDLE;
  assign state_bits = {bank, state == S_COPY, state == S_SWITCH, state == S_CLEAR};

  // EST SIDE
  logic bank_s;
  logic ready_s;

  jc_sync_bits #(.WIDTH(2)) sync_to_est (
    .clk(est_clk), .rst_n(est_rst_n), .d({bank, ready}), .q({bank_s, ready_s})
  );

  // Requests and jobs survive a ctl reset, so a group waiting for a row is
  // served once the table is ready again.
  logic [GROUPS-1:0]      pending;
  logic [GROUPS-1:0][4:0] chain_q;
  logic [GROUPS-1:0]      in_job;

  always_ff @(posedge est_clk or negedge est_own_rst_n)
    if (!est_own_rst_n) begin
      pending <= '0;
      chain_q <= '0;
      in_job  <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (job_start[g])    in_job[g] <= 1'b1;
        else if (job_done[g]) in_job[g] <= 1'b0;
        if (cfg_ack[g]) pending[g] <= 1'b0;
        if (cfg_req[g] && !pending[g]) begin
          pending[g] <= 1'b1;
          chain_q[g] <= cfg_chain[g];
        end
      end
    end

  // Bank switch per group
  // A group changes bank only between jobs, or in the cycle one job ends, and
  // with no request in flight, so the rows of one job come from one bank.
  logic [GROUPS-1:0] active;
  logic              ack_bank;

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      active   <= '0;
      ack_bank <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        if ((!in_job[g] || job_done[g]) && !pending[g])
          active[g] <= bank_s;
      if (active == {GROUPS{bank_s}}) ack_bank <= bank_s;
    end

  jc_sync_bits #(.WIDTH(1)) sync_to_ctl (
    .clk(ctl_clk), .rst_n(ctl_rst_n), .d(ack_bank), .q(ack_bank_s)
  );

  // Row reads
  // A pointer scans the groups, and a pending group is served with two port B
  // reads, word 0 then word 1. Every address comes from registers.
  logic [2:0]  scan;
  logic [2:0]  sel;
  logic [1:0]  phase;                  // 0 scanning, 1 word 0 on port B, 2 word 1 on port B
  logic        have_first;
  logic        have_second;
  logic [24:0] first;                  // enable, base lag, gain target

  assign b_addr = {active[sel], chain_q[sel], phase == 2'd2};

  always_ff @(posedge est_clk or negedge est_rst_n)
    if (!est_rst_n) begin
      scan        <= '0;
      sel         <= '0;
      phase       <= '0;
      have_first  <= 1'b0;
      have_second <= 1'b0;
      first       <= '0;
      cfg_ack     <= '0;
      cfg_row     <= '0;
    end else begin
      cfg_ack     <= '0;
      have_first  <= phase == 2'd1;
      have_second <= phase == 2'd2;

      unique case (phase)
        2'd0:
          if (ready_s && pending[scan] && !cfg_ack[scan]) begin
            sel   <= scan;
            phase <= 2'd1;
          end else begin
            scan  <= scan + 3'd1;
          end
        2'd1: phase <= 2'd2;
        default: begin
          phase <= 2'd0;
          scan  <= scan + 3'd1;
        end
      endcase

      if (have_first) first <= {b_rdata[31], b_rdata[23:0]};

      if (have_second) begin
        cfg_row.enable       <= first[24];
        cfg_row.base_lag     <= first[23:16];
        cfg_row.gain_target  <= first[15:0];
        cfg_row.phase_target <= b_rdata[31:16];
        cfg_row.delay_target <= b_rdata[15:0];
        cfg_ack[sel]         <= 1'b1;
      end
    end

endmodule
