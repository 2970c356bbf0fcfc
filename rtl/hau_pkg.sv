// ==========================================================================
// hau_pkg.sv : geometry, widths and setting defaults
// ==========================================================================

package hau_pkg;

  // Stripe and stream geometry
  localparam int COLUMNS     = 64;
  localparam int ROWS        = 128;
  localparam int BINS        = 32;
  localparam int LANES       = 8;
  localparam int BEATS       = 4;
  localparam int COUNT_WIDTH = 10;
  localparam int PREFIX_WIDTH = 16;

  // Result fields
  localparam int FILTER_WIDTH = 22;
  localparam int RESULT_WIDTH = 64;

  // Ring words
  localparam int RING_WORDS    = 7;
  localparam int SETTING_WORDS = 6;

  // Setting defaults
  localparam logic [15:0] DEFAULT_CONTROL     = 16'h0003;
  localparam logic [15:0] DEFAULT_MULTIPLE    = 16'h0018;
  localparam logic [15:0] DEFAULT_RATIO       = 16'h0030;
  localparam logic [15:0] DEFAULT_FLOOR_SHIFT = 16'h0002;
  localparam logic [15:0] DEFAULT_COEF_LO     = 16'hEF99;
  localparam logic [15:0] DEFAULT_COEF_HI     = 16'h0005;

  localparam logic [SETTING_WORDS*16-1:0] DEFAULT_SETTINGS = {
    DEFAULT_COEF_HI,
    DEFAULT_COEF_LO,
    DEFAULT_FLOOR_SHIFT,
    DEFAULT_RATIO,
    DEFAULT_MULTIPLE,
    DEFAULT_CONTROL
  };

  // Datapath widths by scale
  function automatic int colsum_width(input int scale);
    return $clog2((2 * scale + 1) * 1023 + 1);
  endfunction

  function automatic int window_width(input int scale);
    return $clog2((2 * scale + 1) * (2 * scale + 1) * 1023 + 1);
  endfunction

  function automatic int ring_width(input int scale);
    return $clog2(8 * scale * 1023 + 1);
  endfunction

endpackage
