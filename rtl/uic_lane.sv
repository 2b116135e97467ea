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

  // estimate sum of up to four channels
  localparam int ESTIMATE_WIDTH = 14;
  localparam int TOTAL_WIDTH    = ESTIMATE_WIDTH + 2;

  localparam logic signed [TOTAL_WIDTH:0] ERROR_MAX = (TOTAL_WIDTH+1)'(2**(ERROR_WIDTH-1) - 1);
  localparam logic signed [TOTAL_WIDTH:0] ERROR_MIN = (TOTAL_WIDTH+1)'(-(2**(ERROR_WIDTH-1)));

  function automatic logic signed [ERROR_WIDTH-1:0] saturate_error(
    input logic signed [TOTAL_WIDTH:0] value
  );
    if (value > ERROR_MAX) begin
      return ERROR_MAX[ERROR_WIDTH-1:0];
    end
    if (value < ERROR_MIN) begin
      return ERROR_MIN[ERROR_WIDTH-1:0];
    end
    return value[ERROR_WIDTH-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  logic [NOTCH_CHANNELS-1:0][PHASE_WIDTH-1:0] notch_inc;
  logic [NOTCH_CHANNELS-1:0][3:0]             notch_step;
  logic [NOTCH_CHANNELS-1:0]                  notch_enable;
  logic [NOTCH_CHANNELS-1:0]                  notch_clear;
  logic [3:0]                                 pred_step;
  logic                                       pred_enable;
  logic [3:0]                                 dc_shift;

  uic_lane_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_wr       (ctl_wr),
    .ctl_addr     (ctl_addr),
    .ctl_data     (ctl_data),
    .ctl_apply    (ctl_apply),
    .notch_inc    (notch_inc),
    .notch_step   (notch_step),
    .notch_enable (notch_enable),
    .notch_clear  (notch_clear),
    .pred_step    (pred_step),
    .pred_enable  (pred_enable),
    .dc_shift     (dc_shift)
  );

  // ---------------------------------------------------------------------------
  // Stages 1 and 2: port register, DC removal
  // ---------------------------------------------------------------------------
  logic                           dc_valid;
  logic signed [SAMPLE_WIDTH-1:0] dc_data0;
  logic signed [SAMPLE_WIDTH-1:0] dc_data1;

  uic_lane_input u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .dc_shift  (dc_shift),
    .dc_valid  (dc_valid),
    .dc_data0  (dc_data0),
    .dc_data1  (dc_data1)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: notch subtraction
  // ---------------------------------------------------------------------------
  logic                          err_valid;
  logic signed [ERROR_WIDTH-1:0] err0;
  logic signed [ERROR_WIDTH-1:0] err1;

  logic signed [ESTIMATE_WIDTH-1:0] est0 [NOTCH_CHANNELS];
  logic signed [ESTIMATE_WIDTH-1:0] est1 [NOTCH_CHANNELS];

  for (genvar c = 0; c < NOTCH_CHANNELS; c++) begin : g_notch
    uic_notch u_notch (
      .clk       (clk),
      .rst_n     (rst_n),
      .inc       (notch_inc[c]),
      .step      (notch_step[c]),
      .enable    (notch_enable[c]),
      .clear     (notch_clear[c]),
      .err_valid (err_valid),
      .err0      (err0),
      .err1      (err1),
      .est0      (est0[c]),
      .est1      (est1[c])
    );
  end

  logic signed [TOTAL_WIDTH-1:0] total0;
  logic signed [TOTAL_WIDTH-1:0] total1;

  always_comb begin
    total0 = '0;
    total1 = '0;
    for (int c = 0; c < NOTCH_CHANNELS; c++) begin
      total0 = total0 + TOTAL_WIDTH'(est0[c]);
      total1 = total1 + TOTAL_WIDTH'(est1[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err0      <= '0;
      err1      <= '0;
    end else begin
      err_valid <= dc_valid;
      err0      <= saturate_error((TOTAL_WIDTH+1)'(dc_data0) - (TOTAL_WIDTH+1)'(total0));
      err1      <= saturate_error((TOTAL_WIDTH+1)'(dc_data1) - (TOTAL_WIDTH+1)'(total1));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: predictor
  // ---------------------------------------------------------------------------
  logic                             res_valid;
  logic signed [PRED_OUT_WIDTH-1:0] res0;
  logic signed [PRED_OUT_WIDTH-1:0] res1;

  uic_predictor u_predictor (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (pred_step),
    .enable    (pred_enable),
    .err_valid (err_valid),
    .err0      (err0),
    .err1      (err1),
    .res_valid (res_valid),
    .res0      (res0),
    .res1      (res1)
  );

  // ---------------------------------------------------------------------------
  // Stage 5: output
  // ---------------------------------------------------------------------------
  uic_lane_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res0      (res0),
    .res1      (res1),
    .cln_data  (cln_data),
    .cln_valid (cln_valid)
  );

  // ---------------------------------------------------------------------------
  // Capture memory
  // ---------------------------------------------------------------------------
  logic       test_hold;
  logic       test_enable;
  logic       test_port;
  logic       test_write;
  logic       test_read;
  logic [9:0] test_addr;
  logic       test_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_hold   <= 1'b0;
      test_enable <= 1'b0;
      test_port   <= 1'b0;
      test_write  <= 1'b0;
      test_read   <= 1'b0;
      test_addr   <= '0;
      test_data   <= 1'b0;
    end else begin
      test_hold   <= bist_hold;
      test_enable <= bist_en;
      test_port   <= bist_port;
      test_write  <= bist_we;
      test_read   <= bist_re;
      test_addr   <= bist_addr;
      test_data   <= bist_data;
    end
  end

  logic        write_en;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic        read_en;
  logic [9:0]  read_addr;

  uic_capture u_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .dc_valid    (dc_valid),
    .dc_data0    (dc_data0),
    .dc_data1    (dc_data1),
    .cap_req     (cap_req),
    .cap_grant   (cap_grant),
    .cap_rd_en   (cap_rd_en),
    .cap_rd_addr (cap_rd_addr),
    .hold        (test_hold),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_en     (read_en),
    .read_addr   (read_addr)
  );

  uic_sram_2p1024x32 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .hold       (test_hold),
    .bist_en    (test_enable),
    .bist_port  (test_port),
    .bist_we    (test_write),
    .bist_re    (test_read),
    .bist_addr  (test_addr),
    .bist_data  (test_data),
    .rdata      (cap_rd_data),
    .rvalid     (cap_rd_valid)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched by the flow. The ports stay open in the RTL.
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_en, scan_in};
  assign scan_out    = '0;

endmodule
