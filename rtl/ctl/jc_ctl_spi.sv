// SPI target, mode 0, oversampled by ctl_clk.
module jc_ctl_spi
  import jc_ctl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  input  logic [7:0]  status_byte,
  output logic        frame_active,

  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  output logic        bus_read,
  input  logic        bus_rdone,
  input  logic [31:0] bus_rdata,
  input  cause_t      bus_rcause,

  output logic        error,          // one cycle, with error_cause and error_addr
  output cause_t      error_cause,
  output logic [15:0] error_addr,
  output logic        error_write
);

  // PIN SYNCHRONIZERS
  // The pins are synchronized without a reset and cs_n_last starts low, so a
  // CS that is already low when ctl_rst_n rises is no start. Its frame was cut
  // by the reset or began in it, and is ignored until CS rises.
  logic sck_s, cs_n_s, mosi_s;
  logic sck_last, cs_n_last;
  logic cs_seen_high;                  // CS high at least once since the reset

  jc_sync_bits #(.WIDTH(3)) sync_pins (
    .clk(clk), .rst_n(1'b1),
    .d({spi_sck, spi_cs_n, spi_mosi}),
    .q({sck_s, cs_n_s, mosi_s})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sck_last     <= 1'b0;
      cs_n_last    <= 1'b0;
      cs_seen_high <= 1'b0;
    end else begin
      sck_last     <= sck_s;
      cs_n_last    <= cs_n_s;
      if (cs_n_s) cs_seen_high <= 1'b1;
    end

  logic start, stop, rise;

  assign start = cs_n_last && !cs_n_s;
  assign stop  = !cs_n_last && cs_n_s;
  assign rise  = !cs_n_last && !cs_n_s && sck_s && !sck_last;

  // The frame and MISO enables take the reset flop as well, because the
  // synchronizer is unknown at power-up and holds a stale CS low while
  // ctl_clk is stopped in a reset.
  assign frame_active = cs_seen_high && !cs_n_s;

  // FRAME STATE
  typedef enum logic [2:0] {
    PH_COMMAND, PH_ADDRESS, PH_TURN, PH_DATA, PH_IGNORE
  } phase_t;

  phase_t      phase;
  logic [4:0]  bits;                   // bits taken in the current field
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        is_read;
  logic [31:0] word_in;

  assign word_in = {shift_in, mosi_s};

  // READ PREFETCH
  logic        want;                   // fetch for fetch_addr not yet issued
  logic        pending;                // request issued, data not back
  logic        stale;                  // pending request belongs to a word already sent
  logic        next_valid;
  logic [31:0] next_word;
  cause_t      next_cause;
  cause_t      word_cause;
  cause_t      sent_cause;             // refusal of the word now being sent
  logic [15:0] sent_addr;
  logic [15:0] fetch_addr;             // address of the word loaded at the next boundary
  logic        boundary;
  logic        arrived;

  assign arrived = next_valid || (bus_rdone && !stale);

  always_comb
    if (!arrived)        word_cause = CAUSE_LATE;
    else if (next_valid) word_cause = next_cause;
    else                 word_cause = bus_rcause;

  assign boundary = rise && is_read &&
                    ((phase == PH_TURN && bits == 5'd7) || (phase == PH_DATA && bits == 5'd31));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase       <= PH_IGNORE;
      bits        <= '0;
      shift_in    <= '0;
      shift_out   <= '0;
      is_read     <= 1'b0;
      bus_addr    <= '0;
      bus_write   <= 1'b0;
      bus_wdata   <= '0;
      bus_read    <= 1'b0;
      want        <= 1'b0;
      pending     <= 1'b0;
      stale       <= 1'b0;
      next_valid  <= 1'b0;
      next_word   <= '0;
      next_cause  <= CAUSE_NONE;
      sent_cause  <= CAUSE_NONE;
      sent_addr   <= '0;
      fetch_addr  <= '0;
      error       <= 1'b0;
      error_cause <= CAUSE_NONE;
      error_addr  <= '0;
      error_write <= 1'b0;
    end else begin
      bus_write <= 1'b0;
      bus_read  <= 1'b0;
      error     <= 1'b0;

      // Read data return
      if (bus_rdone) begin
        pending <= 1'b0;
        if (stale) begin
          stale <= 1'b0;
        end else begin
          next_word  <= bus_rdata;
          next_cause <= bus_rcause;
          next_valid <= 1'b1;
        end
      end

      // Fetch issue
      if (want && !pending && !start) begin
        bus_read <= 1'b1;
        bus_addr <= fetch_addr;
        pending  <= 1'b1;
        want     <= 1'b0;
      end

      // Frame start
      if (start) begin
        phase      <= PH_COMMAND;
        bits       <= '0;
        shift_out  <= {status_byte, 24'h0};
        next_valid <= 1'b0;
        want       <= 1'b0;
        if (pending && !bus_rdone) stale <= 1'b1;
      end

      // Frame end
      if (stop) begin
        phase <= PH_IGNORE;
        want  <= 1'b0;
        if (phase == PH_DATA && !is_read && bits != '0) begin
          error       <= 1'b1;
          error_cause <= CAUSE_SHORT;
          error_addr  <= bus_addr;
          error_write <= 1'b1;
        end
      end

      // Read refusal
      // A refused or late word counts only once its first bit is clocked out,
      // so the prefetch after the last word of a burst never raises an error.
      if (rise && sent_cause != CAUSE_NONE) begin
        error       <= 1'b1;
        error_cause <= sent_cause;
        error_addr  <= sent_addr;
        error_write <= 1'b0;
        sent_cause  <= CAUSE_NONE;
      end
      if (start) sent_cause <= CAUSE_NONE;

      // Bit taken
      if (rise) begin
        shift_in  <= word_in[30:0];
        shift_out <= {shift_out[30:0], 1'b0};
        bits      <= bits + 5'd1;

        unique case (phase)
          PH_COMMAND:
            if (bits == 5'd7) begin
              bits <= '0;
              if (word_in[7:0] == CMD_READ || word_in[7:0] == CMD_WRITE) begin
                phase   <= PH_ADDRESS;
                is_read <= word_in[7:0] == CMD_READ;
              end else begin
                phase <= PH_IGNORE;
                if (word_in[7:0] != 8'h00) begin
                  error       <= 1'b1;
                  error_cause <= CAUSE_COMMAND;
                  error_addr  <= 16'h0;
                  error_write <= 1'b0;
                end
              end
            end

          PH_ADDRESS:
            if (bits == 5'd15) begin
              bits       <= '0;
              fetch_addr <= word_in[15:0];
              if (is_read) begin
                phase <= PH_TURN;
                want  <= 1'b1;
              end else begin
                phase    <= PH_DATA;
                bus_addr <= word_in[15:0];
              end
            end

          PH_TURN:
            if (bits == 5'd7) begin
              bits  <= '0;
              phase <= PH_DATA;
            end

          PH_DATA:
            if (bits == 5'd31 && !is_read) begin
              bus_write <= 1'b1;
              bus_wdata <= word_in;
            end

          default: ;
        endcase
      end

      // Read word boundary
      // A word whose data is not back in time goes out as zero and the
      // request still pending is marked stale, so its data is dropped.
      if (boundary) begin
        shift_out  <= arrived ? (next_valid ? next_word : bus_rdata) : 32'h0;
        next_valid <= 1'b0;
        fetch_addr <= fetch_addr + 16'd1;
        want       <= 1'b1;
        sent_cause <= word_cause;
        sent_addr  <= fetch_addr;
        if ((pending && !bus_rdone) || (want && !pending)) stale <= 1'b1;
      end

      // Write address advance
      if (bus_write) bus_addr <= bus_addr + 16'd1;
    end

  // MISO
  // The next bit is driven after the rising edge that took the previous one,
  // because waiting for the falling edge would leave too little of the SCK
  // period after the synchronizer delay at 10 MHz.
  assign spi_miso    = shift_out[31];
  assign spi_miso_oe = frame_active;

endmodule
