// -----------------------------------------------------------------------------
// uic_top.sv : four-port upstream ingress canceller
// -----------------------------------------------------------------------------
module uic_top
  import uic_pkg::*;
(
  // core
  input  logic        clk,
  input  logic        rst_n,

  // ADC samples
  input  logic [23:0] adc_data_0,
  input  logic [23:0] adc_data_1,
  input  logic [23:0] adc_data_2,
  input  logic [23:0] adc_data_3,
  input  logic        adc_valid_0,
  input  logic        adc_valid_1,
  input  logic        adc_valid_2,
  input  logic        adc_valid_3,

  // cleaned samples
  output logic [23:0] cln_data_0,
  output logic [23:0] cln_data_1,
  output logic [23:0] cln_data_2,
  output logic [23:0] cln_data_3,
  output logic        cln_valid_0,
  output logic        cln_valid_1,
  output logic        cln_valid_2,
  output logic        cln_valid_3,

  // decision-error feedback
  input  logic [15:0] fb_data,
  input  logic        fb_valid,
  output logic        fb_ready,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_valid,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_valid,

  // TAP
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        scan_clk_out
);

endmodule
