// Histogram engine constants

package hst_pkg;

  // filter length, 6 to 12
  localparam int TAPS = 7;

  // cycles from the last guard to readout start
  localparam int DRAIN = 10;

  localparam int ZONE_BITS = 2;
  localparam int COARSE_BITS = 7;
  localparam int COUNT_BITS = 16;
  localparam int FILTER_BITS = 28;
  localparam int RESULT_BITS = 48;

endpackage
