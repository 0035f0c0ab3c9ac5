// Sizes and the buses shared between the tracker's units.
package jc_pkg;

  // SIZES
  localparam int CHAINS           = 32;
  localparam int GROUPS           = 8;
  localparam int CHAINS_PER_GROUP = 4;
  localparam int WINDOW           = 512;
  localparam int ROWS             = WINDOW / 2;   // two samples a buffer row
  localparam int LANES            = 10;
  localparam int SAMPLE_BITS      = 12;

  localparam logic [39:0] LINK_SYNC    = 40'hC5A93E17D2;
  localparam logic [39:0] LINK_IDLE    = 40'h3333333333;
  localparam logic [3:0]  FRAME_FIRST  = 4'b0001;
  localparam logic [3:0]  FRAME_OTHER  = 4'b0011;
  localparam int          FRAME_WORDS  = 620;     // header, payload, trailer
  localparam logic [15:0] COR_SYNC     = 16'hF628;

  // FRAME HEADER
  typedef struct packed {
    logic [9:0]  offset;     // capture offset, samples
    logic [9:0]  sfn;        // radio frame number
    logic [3:0]  symbol;
    logic [4:0]  slot;
    logic [15:0] event_id;
    logic [1:0]  carrier;
    logic [4:0]  chain;
  } frame_hdr_t;

  // DEFRAMER OUTPUT
  // A row is two consecutive samples, sample 2r in bits 23:0 as {q, i}.
  typedef struct packed {
    logic        start;      // header accepted, hdr valid
    logic        row_valid;
    logic        done;       // frame finished, ok tells the outcome
    logic        ok;         // CRC-32 and length good
    frame_hdr_t  hdr;
    logic [7:0]  row;
    logic [47:0] ref_row;
    logic [47:0] fb_row;
  } dfr_bus_t;

  // PER-CHAIN CONFIGURATION ROW
  typedef struct packed {
    logic               enable;
    logic signed [7:0]  base_lag;
    logic signed [15:0] gain_target;   // dB, LSB 2^-10
    logic signed [15:0] phase_target;  // binary angle
    logic signed [15:0] delay_target;  // samples, LSB 2^-10
  } cfg_row_t;

  // ESTIMATE RECORD FLAGS
  typedef struct packed {
    logic reacq;       // chain re-acquired at this window
    logic lag_moved;   // lag moved by one at this window
    logic held;        // correction held while acquiring
    logic no_window;   // no valid window this event, frozen slot
    logic frozen;      // window failed the excitation check
    logic updated;     // window ran RLS updates
    logic [1:0] spare;
  } est_flags_t;

  // ESTIMATE RECORD
  typedef struct packed {
    logic [4:0]         chain;
    logic [1:0]         carrier;
    est_flags_t         flags;
    logic [15:0]        event_id;
    logic signed [15:0] gain;
    logic signed [15:0] phase;
    logic signed [15:0] delay;
    logic signed [15:0] cor_gain;
    logic signed [15:0] cor_phase;
    logic signed [15:0] cor_delay;
    logic signed [7:0]  lag;
    logic signed [7:0]  p_exp;
    logic [15:0]        skipped;
    logic [31:0]        p_diag_max;
  } est_rec_t;

  // CORRECTION TO THE FRAMER
  typedef struct packed {
    logic [4:0]         chain;
    logic [1:0]         carrier;
    logic               held;
    logic [15:0]        event_id;
    logic signed [15:0] gain;
    logic signed [15:0] phase;
    logic signed [15:0] delay;
  } correction_t;

  // GROUP SCHEDULER TO ESTIMATOR
  typedef struct packed {
    logic signed [3:0][6:0]      rho1_re;   // signed parts of 64 r1 / r0, for the change of load
    logic signed [3:0][6:0]      rho1_im;
    logic [15:0]                 event_id;
    logic [1:0]                  carrier;
    logic [3:0]                  present;   // a valid window is in the buffer
    logic [3:0]                  excite;    // the window passed the excitation check
    logic [3:0]                  half;      // buffer half of each chain's window
    logic [3:0]                  peak_far;  // peak two or more lags from the lag in use
    logic [3:0][7:0]             peak_lag;  // correlator peak, absolute lag
  } est_job_t;

endpackage
