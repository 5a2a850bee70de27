// Tallapoosa-SD package

`ifndef TSD_K
`define TSD_K 8
`endif

package tsd_pkg;

  // list size and lanes
  localparam int K = `TSD_K;
  localparam int LANES = K / 8;
  localparam int PARENT_W = $clog2(K);
  localparam int TAG_W = PARENT_W + 3;

  // arithmetic widths
  localparam int Y_W = 14;
  localparam int R_W = 12;
  localparam int SCORE_W = 16;
  localparam int RESIDUAL_W = 8;
  localparam int LLR_W = 8;
  localparam int SYMBOL_W = 3;

  // window and vector counts
  localparam int MAX_L = 1024;
  localparam int VEC_W = 10;
  localparam int LEN_W = 11;
  localparam int WINDOW_W = 2;
  localparam int PASS_W = 2;
  localparam int RESTART_W = 4;
  localparam int PRI_TAG_W = RESTART_W + WINDOW_W + PASS_W;

  // port widths
  localparam int QR_W = 128;
  localparam int LLR_BUS_W = 192;
  localparam int SCAN_CHAINS = 24;
  localparam int MACROS = 34;

  // QR beat types, qr_data[127:124]
  localparam logic [3:0] BEAT_CONFIG = 4'h1;
  localparam logic [3:0] BEAT_R_FIRST = 4'h2;
  localparam logic [3:0] BEAT_R_SECOND = 4'h3;
  localparam logic [3:0] BEAT_VECTOR = 4'h4;

  // window start flag in an R_FIRST beat
  localparam int START_BIT = 96;

  // configuration defaults after reset
  localparam logic [1:0] DEFAULT_PASSES = 2'd1;
  localparam logic [LEN_W-1:0] DEFAULT_LENGTH = 11'd1024;
  localparam logic [3:0] DEFAULT_SHIFT = 4'd0;
  localparam logic DEFAULT_HALF = 1'b0;
  localparam logic [6:0] DEFAULT_CLIP = 7'd127;
  localparam logic [RESTART_W-1:0] DEFAULT_RESTART = 4'd0;
  localparam logic [3:0] MAX_SHIFT = 4'd11;

  // window configuration as held per bank
  typedef struct packed {
    logic [RESTART_W-1:0] restart;
    logic [6:0] clip;
    logic half;
    logic [3:0] shift;
    logic [LEN_W-1:0] length;
    logic [1:0] passes;
  } config_t;

  // configuration as held
  // A window length is a whole number of groups of eight vectors, so its
  // three low bits are always zero and are not held.
  localparam int HELD_CONFIG_W = $bits(config_t) - 3;

  function automatic logic [HELD_CONFIG_W-1:0] hold_config(config_t value);
    return {value.restart, value.clip, value.half, value.shift, value.length[LEN_W-1:3], value.passes};
  endfunction

  function automatic config_t release_config(logic [HELD_CONFIG_W-1:0] held);
    config_t value;
    {value.restart, value.clip, value.half, value.shift, value.length[LEN_W-1:3], value.passes} = held;
    value.length[2:0] = 3'd0;
    return value;
  endfunction

  // window error flags
  typedef struct packed {
    logic orphan;
    logic frame;
    logic long_window;
    logic short_window;
  } errors_t;

  // BIST macro indexes
  localparam int BIST_VECTOR_BASE = 0;
  localparam int BIST_RMATRIX_BASE = 16;
  localparam int BIST_PRIOR_BASE = 22;

endpackage
