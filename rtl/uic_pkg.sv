// -----------------------------------------------------------------------------
// uic_pkg.sv : sizing constants and shared widths
// -----------------------------------------------------------------------------
package uic_pkg;

  // sizing
  localparam int NOTCH_CHANNELS = 1;

  // sample path widths
  localparam int SAMPLE_WIDTH   = 12;
  localparam int PAIR_WIDTH     = 24;
  localparam int ERROR_WIDTH    = 13;
  localparam int PRED_OUT_WIDTH = 14;

  // notch channel
  localparam int PHASE_WIDTH    = 24;
  localparam int REF_WIDTH      = 10;
  localparam int NOTCH_WEIGHT_WIDTH = 25;
  localparam int NOTCH_WEIGHT_FRACTION = 12;

  // predictor
  localparam int PRED_TAPS      = 4;
  localparam int PRED_DELAY     = 16;
  localparam int PRED_WEIGHT_WIDTH = 20;

  // detector
  localparam int FFT_POINTS     = 1024;
  localparam int BIN_WIDTH      = 9;
  localparam int PEAK_GUARD     = 2;

  // ring node
  localparam logic [5:0] RING_NODE_ID = 6'h01;

  // TAP
  localparam logic [31:0] IDCODE = 32'h1055_4943;

  // memory index for BIST status
  localparam int MEMORY_COUNT   = 9;

endpackage
