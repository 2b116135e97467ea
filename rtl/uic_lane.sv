// -----------------------------------------------------------------------------
// uic_lane.sv : one port's canceller partition
// -----------------------------------------------------------------------------
module uic_lane
  import uic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // samples, west edge
  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  output logic [23:0] cln_data,
  output logic        cln_valid,

  // capture read port
  input  logic        cap_req,
  output logic        cap_grant,
  input  logic        cap_rd_en,
  input  logic [8:0]  cap_rd_addr,
  output logic [31:0] cap_rd_data,
  output logic        cap_rd_valid,

  // settings
  input  logic        ctl_wr,
  input  logic [3:0]  ctl_addr,
  input  logic [23:0] ctl_data,
  input  logic        ctl_apply,

  // SRAM test
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
