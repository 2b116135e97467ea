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


  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic [3:0] lane_clk;
  logic [3:0] group_clk;
  logic [3:0] lane_rst_n;
  logic       ring_domain_clk;
  logic       ring_domain_rst_n;
  logic       core_rst_n;

  uic_clkctl u_clkctl (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .lane_clk          (lane_clk),
    .group_clk         (group_clk),
    .ring_domain_clk   (ring_domain_clk),
    .core_rst_n        (core_rst_n),
    .lane_rst_n        (lane_rst_n),
    .ring_domain_rst_n (ring_domain_rst_n),
    .scan_clk_out      (scan_clk_out)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [3:0][23:0] adc_data;
  logic [3:0]       adc_valid;
  logic [3:0][23:0] cln_data;
  logic [3:0]       cln_valid;

  logic [3:0]       cap_req;
  logic [3:0]       cap_grant;
  logic [3:0]       cap_rd_en;
  logic [3:0][8:0]  cap_rd_addr;
  logic [3:0][31:0] cap_rd_data;
  logic [3:0]       cap_rd_valid;

  logic [3:0]       ctl_wr;
  logic [3:0][3:0]  ctl_addr;
  logic [3:0][23:0] ctl_data;
  logic [3:0]       ctl_apply;

  logic             lane_bist_hold;
  logic             lane_bist_en;
  logic             lane_bist_port;
  logic             lane_bist_we;
  logic             lane_bist_re;
  logic [9:0]       lane_bist_addr;
  logic             lane_bist_data;

  logic [3:0][7:0]  lane_scan_out;

  assign adc_data[0]  = adc_data_0;
  assign adc_data[1]  = adc_data_1;
  assign adc_data[2]  = adc_data_2;
  assign adc_data[3]  = adc_data_3;
  assign adc_valid[0] = adc_valid_0;
  assign adc_valid[1] = adc_valid_1;
  assign adc_valid[2] = adc_valid_2;
  assign adc_valid[3] = adc_valid_3;

  assign cln_data_0   = cln_data[0];
  assign cln_data_1   = cln_data[1];
  assign cln_data_2   = cln_data[2];
  assign cln_data_3   = cln_data[3];
  assign cln_valid_0  = cln_valid[0];
  assign cln_valid_1  = cln_valid[1];
  assign cln_valid_2  = cln_valid[2];
  assign cln_valid_3  = cln_valid[3];

  uic_lane u_lane0 (
    .clk          (lane_clk[0]),
    .rst_n        (lane_rst_n[0]),
    .adc_data     (adc_data[0]),
    .adc_valid    (adc_valid[0]),
    .cln_data     (cln_data[0]),
    .cln_valid    (cln_valid[0]),
    .cap_req      (cap_req[0]),
    .cap_grant    (cap_grant[0]),
    .cap_rd_en    (cap_rd_en[0]),
    .cap_rd_addr  (cap_rd_addr[0]),
    .cap_rd_data  (cap_rd_data[0]),
    .cap_rd_valid (cap_rd_valid[0]),
    .ctl_wr       (ctl_wr[0]),
    .ctl_addr     (ctl_addr[0]),
    .ctl_data     (ctl_data[0]),
    .ctl_apply    (ctl_apply[0]),
    .bist_hold    (lane_bist_hold),
    .bist_en      (lane_bist_en),
    .bist_port    (lane_bist_port),
    .bist_we      (lane_bist_we),
    .bist_re      (lane_bist_re),
    .bist_addr    (lane_bist_addr),
    .bist_data    (lane_bist_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (8'h00),
    .scan_out     (lane_scan_out[0])
  );

  uic_lane u_lane1 (
    .clk          (lane_clk[1]),
    .rst_n        (lane_rst_n[1]),
    .adc_data     (adc_data[1]),
    .adc_valid    (adc_valid[1]),
    .cln_data     (cln_data[1]),
    .cln_valid    (cln_valid[1]),
    .cap_req      (cap_req[1]),
    .cap_grant    (cap_grant[1]),
    .cap_rd_en    (cap_rd_en[1]),
    .cap_rd_addr  (cap_rd_addr[1]),
    .cap_rd_data  (cap_rd_data[1]),
    .cap_rd_valid (cap_rd_valid[1]),
    .ctl_wr       (ctl_wr[1]),
    .ctl_addr     (ctl_addr[1]),
    .ctl_data     (ctl_data[1]),
    .ctl_apply    (ctl_apply[1]),
    .bist_hold    (lane_bist_hold),
    .bist_en      (lane_bist_en),
    .bist_port    (lane_bist_port),
    .bist_we      (lane_bist_we),
    .bist_re      (lane_bist_re),
    .bist_addr    (lane_bist_addr),
    .bist_data    (lane_bist_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (8'h00),
    .scan_out     (lane_scan_out[1])
  );

  uic_lane u_lane2 (
    .clk          (lane_clk[2]),
    .rst_n        (lane_rst_n[2]),
    .adc_data     (adc_data[2]),
    .adc_valid    (adc_valid[2]),
    .cln_data     (cln_data[2]),
    .cln_valid    (cln_valid[2]),
    .cap_req      (cap_req[2]),
    .cap_grant    (cap_grant[2]),
    .cap_rd_en    (cap_rd_en[2]),
    .cap_rd_addr  (cap_rd_addr[2]),
    .cap_rd_data  (cap_rd_data[2]),
    .cap_rd_valid (cap_rd_valid[2]),
    .ctl_wr       (ctl_wr[2]),
    .ctl_addr     (ctl_addr[2]),
    .ctl_data     (ctl_data[2]),
    .ctl_apply    (ctl_apply[2]),
    .bist_hold    (lane_bist_hold),
    .bist_en      (lane_bist_en),
    .bist_port    (lane_bist_port),
    .bist_we      (lane_bist_we),
    .bist_re      (lane_bist_re),
    .bist_addr    (lane_bist_addr),
    .bist_data    (lane_bist_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (8'h00),
    .scan_out     (lane_scan_out[2])
  );

  uic_lane u_lane3 (
    .clk          (lane_clk[3]),
    .rst_n        (lane_rst_n[3]),
    .adc_data     (adc_data[3]),
    .adc_valid    (adc_valid[3]),
    .cln_data     (cln_data[3]),
    .cln_valid    (cln_valid[3]),
    .cap_req      (cap_req[3]),
    .cap_grant    (cap_grant[3]),
    .cap_rd_en    (cap_rd_en[3]),
    .cap_rd_addr  (cap_rd_addr[3]),
    .cap_rd_data  (cap_rd_data[3]),
    .cap_rd_valid (cap_rd_valid[3]),
    .ctl_wr       (ctl_wr[3]),
    .ctl_addr     (ctl_addr[3]),
    .ctl_data     (ctl_data[3]),
    .ctl_apply    (ctl_apply[3]),
    .bist_hold    (lane_bist_hold),
    .bist_en      (lane_bist_en),
    .bist_port    (lane_bist_port),
    .bist_we      (lane_bist_we),
    .bist_re      (lane_bist_re),
    .bist_addr    (lane_bist_addr),
    .bist_data    (lane_bist_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (8'h00),
    .scan_out     (lane_scan_out[3])
  );

  // Chains are stitched by the flow, which also drives the scan outputs.
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Register ring and register file (group 2)
  // ---------------------------------------------------------------------------
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        host_req;
  logic        host_we;
  logic        host_sel;
  logic [10:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        tw_host_ack;
  logic [31:0] tw_host_rdata;

  logic        det_enable;
  logic [4:0]  pred_cfg;
  logic [3:0]  dc_shift;
  logic [31:0] threshold;
  logic [3:0]  trim_init;
  logic [3:0]  trim_min;
  logic [3:0]  trim_max;
  logic [15:0] trim_hi;
  logic [15:0] trim_lo;
  logic        refresh_max_clear;

  logic                                       engine_busy;
  logic [3:0]                                 port_valid;
  logic [31:0]                                refresh_max;
  logic [31:0]                                refresh_cnt;
  logic [3:0][NOTCH_CHANNELS-1:0]             assign_valid;
  logic [3:0][NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0] assign_bin;
  logic [3:0][3:0]                            port_step;

  logic        bist_clear_enable;
  logic        bist_running;
  logic        bist_done;
  logic [8:0]  bist_fail;
  logic        bist_hold;
  logic        bist_start_toggle;

  uic_ring_node u_ring_node (
    .ring_clk      (ring_domain_clk),
    .ring_rst_n    (ring_domain_rst_n),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .clk           (group_clk[2]),
    .rst_n         (core_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  uic_regs u_regs (
    .clk               (group_clk[2]),
    .rst_n             (core_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .host_req          (host_req),
    .host_we           (host_we),
    .host_sel          (host_sel),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_rdata        (host_rdata),
    .det_enable        (det_enable),
    .pred_cfg          (pred_cfg),
    .dc_shift          (dc_shift),
    .threshold         (threshold),
    .trim_init         (trim_init),
    .trim_min          (trim_min),
    .trim_max          (trim_max),
    .trim_hi           (trim_hi),
    .trim_lo           (trim_lo),
    .refresh_max_clear (refresh_max_clear),
    .engine_busy       (engine_busy),
    .port_valid        (port_valid),
    .refresh_max       (refresh_max),
    .refresh_cnt       (refresh_cnt),
    .assign_valid      (assign_valid),
    .assign_bin        (assign_bin),
    .port_step         (port_step),
    .bist_clear_enable (bist_clear_enable),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Spectrum engine and its memories (group 0)
  // ---------------------------------------------------------------------------
  logic [1:0]       wb_men;
  logic [1:0]       wb_wen;
  logic [1:0]       wb_ren;
  logic [1:0][8:0]  wb_addr;
  logic [1:0][31:0] wb_din;
  logic [1:0][31:0] wb_rdata;
  logic             tw_men;
  logic             tw_wen;
  logic             tw_ren;
  logic [7:0]       tw_addr;
  logic [31:0]      tw_din;
  logic [31:0]      tw_rdata;

  logic                  bin_valid;
  logic                  bin_last;
  logic [1:0]            bin_port;
  logic [BIN_WIDTH-1:0]  bin_index;
  logic signed [17:0]    bin_re;
  logic signed [17:0]    bin_im;
  logic                  refresh_done;

  logic [4:0]       mem_bist_hold;
  logic [4:0]       mem_bist_en;
  logic [4:0]       mem_bist_we;
  logic [4:0]       mem_bist_re;
  logic [4:0][9:0]  mem_bist_addr;
  logic [4:0]       mem_bist_data;
  logic [4:0][31:0] mem_rdata;

  uic_fft u_fft (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_n),
    .det_enable        (det_enable),
    .bist_hold         (bist_hold),
    .refresh_done      (refresh_done),
    .refresh_max_clear (refresh_max_clear),
    .engine_busy       (engine_busy),
    .refresh_max       (refresh_max),
    .refresh_cnt       (refresh_cnt),
    .cap_req           (cap_req),
    .cap_grant         (cap_grant),
    .cap_rd_en         (cap_rd_en),
    .cap_rd_addr       (cap_rd_addr),
    .cap_rd_data       (cap_rd_data),
    .cap_rd_valid      (cap_rd_valid),
    .wb_men            (wb_men),
    .wb_wen            (wb_wen),
    .wb_ren            (wb_ren),
    .wb_addr           (wb_addr),
    .wb_din            (wb_din),
    .wb_rdata          (wb_rdata),
    .tw_men            (tw_men),
    .tw_wen            (tw_wen),
    .tw_ren            (tw_ren),
    .tw_addr           (tw_addr),
    .tw_din            (tw_din),
    .tw_rdata          (tw_rdata),
    .host_req          (host_req),
    .host_we           (host_we),
    .host_sel          (host_sel),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .tw_host_ack       (tw_host_ack),
    .tw_host_rdata     (tw_host_rdata),
    .bin_valid         (bin_valid),
    .bin_last          (bin_last),
    .bin_port          (bin_port),
    .bin_index         (bin_index),
    .bin_re            (bin_re),
    .bin_im            (bin_im)
  );

  uic_sram_1p512x32 u_work_bank0 (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .men       (wb_men[0]),
    .wen       (wb_wen[0]),
    .ren       (wb_ren[0]),
    .addr      (wb_addr[0]),
    .din       (wb_din[0]),
    .rdata     (wb_rdata[0]),
    .hold      (mem_bist_hold[0]),
    .bist_en   (mem_bist_en[0]),
    .bist_we   (mem_bist_we[0]),
    .bist_re   (mem_bist_re[0]),
    .bist_addr (mem_bist_addr[0][8:0]),
    .bist_data (mem_bist_data[0])
  );

  uic_sram_1p512x32 u_work_bank1 (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .men       (wb_men[1]),
    .wen       (wb_wen[1]),
    .ren       (wb_ren[1]),
    .addr      (wb_addr[1]),
    .din       (wb_din[1]),
    .rdata     (wb_rdata[1]),
    .hold      (mem_bist_hold[1]),
    .bist_en   (mem_bist_en[1]),
    .bist_we   (mem_bist_we[1]),
    .bist_re   (mem_bist_re[1]),
    .bist_addr (mem_bist_addr[1][8:0]),
    .bist_data (mem_bist_data[1])
  );

  uic_sram_1p256x32 u_twiddle (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .men       (tw_men),
    .wen       (tw_wen),
    .ren       (tw_ren),
    .addr      (tw_addr),
    .din       (tw_din),
    .rdata     (tw_rdata),
    .hold      (mem_bist_hold[2]),
    .bist_en   (mem_bist_en[2]),
    .bist_we   (mem_bist_we[2]),
    .bist_re   (mem_bist_re[2]),
    .bist_addr (mem_bist_addr[2][7:0]),
    .bist_data (mem_bist_data[2])
  );

  assign mem_rdata[0] = wb_rdata[0];
  assign mem_rdata[1] = wb_rdata[1];
  assign mem_rdata[2] = tw_rdata;

  // ---------------------------------------------------------------------------
  // Power average, peaks and notch assignment (group 1)
  // ---------------------------------------------------------------------------
  logic [1:0]       pb_men;
  logic [1:0]       pb_wen;
  logic [1:0]       pb_ren;
  logic [1:0][9:0]  pb_addr;
  logic [1:0][31:0] pb_din;
  logic [1:0][31:0] pb_rdata;

  logic                                      peak_done;
  logic [1:0]                                peak_port;
  logic [NOTCH_CHANNELS-1:0]                 peak_valid;
  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]  peak_bin;

  uic_power u_power (
    .clk           (group_clk[1]),
    .rst_n         (core_rst_n),
    .det_enable    (det_enable),
    .bist_hold     (bist_hold),
    .threshold     (threshold),
    .assign_valid  (assign_valid),
    .assign_bin    (assign_bin),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_port      (bin_port),
    .bin_index     (bin_index),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .pb_men        (pb_men),
    .pb_wen        (pb_wen),
    .pb_ren        (pb_ren),
    .pb_addr       (pb_addr),
    .pb_din        (pb_din),
    .pb_rdata      (pb_rdata),
    .host_req      (host_req),
    .host_sel      (host_sel),
    .host_addr     (host_addr),
    .tw_host_ack   (tw_host_ack),
    .tw_host_rdata (tw_host_rdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .port_valid    (port_valid),
    .peak_done     (peak_done),
    .peak_port     (peak_port),
    .peak_valid    (peak_valid),
    .peak_bin      (peak_bin)
  );

  uic_sram_1p1024x32 u_power_bank0 (
    .clk       (group_clk[1]),
    .rst_n     (core_rst_n),
    .men       (pb_men[0]),
    .wen       (pb_wen[0]),
    .ren       (pb_ren[0]),
    .addr      (pb_addr[0]),
    .din       (pb_din[0]),
    .rdata     (pb_rdata[0]),
    .hold      (mem_bist_hold[3]),
    .bist_en   (mem_bist_en[3]),
    .bist_we   (mem_bist_we[3]),
    .bist_re   (mem_bist_re[3]),
    .bist_addr (mem_bist_addr[3]),
    .bist_data (mem_bist_data[3])
  );

  uic_sram_1p1024x32 u_power_bank1 (
    .clk       (group_clk[1]),
    .rst_n     (core_rst_n),
    .men       (pb_men[1]),
    .wen       (pb_wen[1]),
    .ren       (pb_ren[1]),
    .addr      (pb_addr[1]),
    .din       (pb_din[1]),
    .rdata     (pb_rdata[1]),
    .hold      (mem_bist_hold[4]),
    .bist_en   (mem_bist_en[4]),
    .bist_we   (mem_bist_we[4]),
    .bist_re   (mem_bist_re[4]),
    .bist_addr (mem_bist_addr[4]),
    .bist_data (mem_bist_data[4])
  );

  assign mem_rdata[3] = pb_rdata[0];
  assign mem_rdata[4] = pb_rdata[1];

  uic_assign u_assign (
    .clk          (group_clk[1]),
    .rst_n        (core_rst_n),
    .det_enable   (det_enable),
    .bist_hold    (bist_hold),
    .pred_cfg     (pred_cfg),
    .dc_shift     (dc_shift),
    .port_step    (port_step),
    .peak_done    (peak_done),
    .peak_port    (peak_port),
    .peak_valid   (peak_valid),
    .peak_bin     (peak_bin),
    .ctl_wr       (ctl_wr),
    .ctl_addr     (ctl_addr),
    .ctl_data     (ctl_data),
    .ctl_apply    (ctl_apply),
    .assign_valid (assign_valid),
    .assign_bin   (assign_bin),
    .refresh_done (refresh_done)
  );

  // ---------------------------------------------------------------------------
  // Step trim (group 3)
  // ---------------------------------------------------------------------------
  uic_trim u_trim (
    .clk       (group_clk[3]),
    .rst_n     (core_rst_n),
    .det_enable(det_enable),
    .trim_init (trim_init),
    .trim_min  (trim_min),
    .trim_max  (trim_max),
    .trim_hi   (trim_hi),
    .trim_lo   (trim_lo),
    .fb_data   (fb_data),
    .fb_valid  (fb_valid),
    .port_step (port_step)
  );

  // fb_ready follows the synchronized core reset, so no word is taken in reset
  always_ff @(posedge group_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fb_ready <= 1'b0;
    end else begin
      fb_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test access and memory BIST (group 3)
  // ---------------------------------------------------------------------------
  uic_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .rst_n             (core_rst_n),
    .bist_start_toggle (bist_start_toggle),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  uic_mbist u_mbist (
    .clk               (group_clk[3]),
    .rst_n             (core_rst_n),
    .start_toggle      (bist_start_toggle),
    .bist_clear_enable (bist_clear_enable),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_hold         (bist_hold),
    .lane_bist_hold    (lane_bist_hold),
    .lane_bist_en      (lane_bist_en),
    .lane_bist_port    (lane_bist_port),
    .lane_bist_we      (lane_bist_we),
    .lane_bist_re      (lane_bist_re),
    .lane_bist_addr    (lane_bist_addr),
    .lane_bist_data    (lane_bist_data),
    .lane_rd_data      (cap_rd_data),
    .lane_rd_valid     (cap_rd_valid),
    .mem_bist_hold     (mem_bist_hold),
    .mem_bist_en       (mem_bist_en),
    .mem_bist_we       (mem_bist_we),
    .mem_bist_re       (mem_bist_re),
    .mem_bist_addr     (mem_bist_addr),
    .mem_bist_data     (mem_bist_data),
    .mem_rdata         (mem_rdata)
  );

endmodule
