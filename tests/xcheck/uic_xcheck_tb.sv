// -----------------------------------------------------------------------------
// uic_xcheck_tb.sv : unknown outputs of uic_top from reset
// -----------------------------------------------------------------------------
module uic_xcheck_tb;

  timeunit      1ns;
  timeprecision 1fs;

  localparam realtime CORE_HALF    = 4.8828125ns;
  localparam realtime RING_HALF    = 20ns;
  localparam realtime TEST_HALF    = 40ns;
  localparam realtime RING_OFFSET  = 3.3ns;
  localparam realtime TEST_OFFSET  = 11.7ns;
  localparam realtime RELEASE_SKEW = 2ns;
  localparam int      RESET_CLOCKS = 48;
  localparam int      RUN_CLOCKS   = 800;
  localparam int      REPORT_LIMIT = 20;
  localparam int      PORTS        = 4;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic                   clk;
  logic                   rst_n;
  logic [PORTS-1:0][23:0] adc_data;
  logic [PORTS-1:0]       adc_valid;
  wire  [PORTS-1:0][23:0] cln_data;
  wire  [PORTS-1:0]       cln_valid;
  logic [15:0]            fb_data;
  logic                   fb_valid;
  wire                    fb_ready;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic [7:0]             ring_rx_data;
  logic                   ring_rx_valid;
  wire  [7:0]             ring_tx_data;
  wire                    ring_tx_valid;
  logic                   tck;
  logic                   tms;
  logic                   tdi;
  logic                   trst_n;
  wire                    tdo;
  logic                   test_mode;
  logic                   scan_en;
  logic [7:0]             scan_in;
  wire  [7:0]             scan_out;
  wire                    scan_clk_out;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  uic_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data_0    (adc_data[0]),
    .adc_data_1    (adc_data[1]),
    .adc_data_2    (adc_data[2]),
    .adc_data_3    (adc_data[3]),
    .adc_valid_0   (adc_valid[0]),
    .adc_valid_1   (adc_valid[1]),
    .adc_valid_2   (adc_valid[2]),
    .adc_valid_3   (adc_valid[3]),
    .cln_data_0    (cln_data[0]),
    .cln_data_1    (cln_data[1]),
    .cln_data_2    (cln_data[2]),
    .cln_data_3    (cln_data[3]),
    .cln_valid_0   (cln_valid[0]),
    .cln_valid_1   (cln_valid[1]),
    .cln_valid_2   (cln_valid[2]),
    .cln_valid_3   (cln_valid[3]),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .fb_ready      (fb_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_clk_out  (scan_clk_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Ring and test clocks are offset so that none of their edges meets a core
  // falling edge, where the outputs are sampled.
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    #(TEST_OFFSET);
    forever #(TEST_HALF) tck = ~tck;
  end

  // ---------------------------------------------------------------------------
  // Output inspection
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    POWER_UP,
    IN_RESET,
    RELEASED
  } stage_t;

  stage_t stage;
  int     samples;
  int     findings;
  string  first_finding;
  int     valid_pairs;
  int     ring_bytes;
  int     tdo_ones;

  function automatic string bit_string(input logic [23:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, $sformatf("%b", value[i])};
    end
    return text;
  endfunction

  task automatic inspect(
    input string       name,
    input logic [23:0] value,
    input int          width,
    input bit          zero
  );
    string problem;
    string moment;
    string finding;

    samples++;
    if ($isunknown(value)) begin
      problem = "unknown";
    end else if (zero && value != 24'd0) begin
      problem = "not 0";
    end else begin
      return;
    end

    moment = "after release";
    if (stage == IN_RESET) begin
      moment = "in reset";
    end
    finding = $sformatf("%s %s (%s) %s at %0.3f ns", name, problem, bit_string(value, width), moment, $realtime);
    findings++;
    if (findings == 1) begin
      first_finding = finding;
    end
    if (findings <= REPORT_LIMIT) begin
      $display("xcheck: %s", finding);
    end
  endtask

  // Values are checked only where the interface fixes them in reset. Every
  // other output must be known in reset as well.
  task automatic inspect_outputs(input bit in_reset);
    for (int port = 0; port < PORTS; port++) begin
      inspect($sformatf("cln_valid_%0d", port), 24'(cln_valid[port]), 1,  in_reset);
      inspect($sformatf("cln_data_%0d", port),  cln_data[port],       24, in_reset);
    end
    inspect("fb_ready",      24'(fb_ready),      1, in_reset);
    inspect("ring_tx_valid", 24'(ring_tx_valid), 1, in_reset);
    inspect("ring_tx_data",  24'(ring_tx_data),  8, 1'b0);
    inspect("tdo",           24'(tdo),           1, in_reset);
    inspect("scan_out",      24'(scan_out),      8, 1'b1);
    inspect("scan_clk_out",  24'(scan_clk_out),  1, 1'b0);
  endtask

  always @(negedge clk) begin
    if (stage != POWER_UP) begin
      inspect_outputs(stage == IN_RESET);
    end
    if (stage == RELEASED) begin
      for (int port = 0; port < PORTS; port++) begin
        valid_pairs += (cln_valid[port] === 1'b1);
      end
      tdo_ones += (tdo === 1'b1);
    end
  end

  always @(negedge ring_clk) begin
    if (stage == RELEASED) begin
      ring_bytes += (ring_tx_valid === 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Sample and feedback stimulus
  // ---------------------------------------------------------------------------
  logic [31:0] noise;

  always @(negedge clk) begin
    noise = {noise[30:0], 1'b0} ^ (noise[31] ? 32'h04C1_1DB7 : 32'h0);
    for (int port = 0; port < PORTS; port++) begin
      adc_valid[port] = noise[port * 7];
      adc_data[port]  = 24'({noise, noise} >> (port * 5));
    end
    fb_valid = noise[29];
    fb_data  = noise[27:12];
  end

  // ---------------------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------------------
  task automatic ring_idle(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_rx_valid = 1'b0;
      ring_rx_data  = 8'h00;
    end
  endtask

  task automatic ring_frame(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data);
    logic [55:0] frame;

    frame = {header, address, data};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_rx_valid = 1'b1;
      ring_rx_data  = frame[55 - 8 * index -: 8];
    end
    ring_idle(1);
  endtask

  // read ID, read an undecoded word, pass a frame for node 0x05
  task automatic ring_traffic();
    ring_idle(8);
    ring_frame(8'h41, 16'h0000, 32'h0000_0000);
    ring_idle(24);
    ring_frame(8'h41, 16'h0007, 32'h0000_0000);
    ring_idle(24);
    ring_frame(8'h05, 16'h1234, 32'hA5C3_0F96);
    ring_idle(8);
  endtask

  // ---------------------------------------------------------------------------
  // TAP scans
  // ---------------------------------------------------------------------------
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_shift(input int length, input logic [31:0] data);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data[index]);
    end
  endtask

  // IDCODE out, BYPASS in and through, back to Test-Logic-Reset
  task automatic tap_traffic();
    repeat (4) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(32, 32'h0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(4, 32'hF);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(8, 32'hB5);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    repeat (5) tap_step(1'b1, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    stage         = POWER_UP;
    samples       = 0;
    findings      = 0;
    first_finding = "";
    valid_pairs   = 0;
    ring_bytes    = 0;
    tdo_ones      = 0;
    noise         = 32'h1D87_2B41;

    adc_data      = '0;
    adc_valid     = '0;
    fb_data       = 16'h0000;
    fb_valid      = 1'b0;
    ring_rx_data  = 8'h00;
    ring_rx_valid = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;

    // The resets go low at 1 ns, not at time 0. The X-to-0 edge then reaches
    // every always_ff already waiting on it, which a time-0 write can race.
    #1ns;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;

    @(posedge clk);
    stage = IN_RESET;
    repeat (RESET_CLOCKS) @(posedge clk);

    #(RELEASE_SKEW);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    stage      = RELEASED;

    fork
      ring_traffic();
      tap_traffic();
    join_none

    repeat (RUN_CLOCKS) @(negedge clk);
    #(RELEASE_SKEW);

    $display("xcheck: activity %0d valid pairs, %0d ring bytes, %0d tdo-high samples",
             valid_pairs, ring_bytes, tdo_ones);
    if (findings == 0) begin
      $display("xcheck: PASS 0 findings in %0d output samples, %0d clocks in reset and %0d after release",
               samples, RESET_CLOCKS, RUN_CLOCKS);
    end else begin
      $display("xcheck: FAIL %0d findings in %0d output samples, first %s",
               findings, samples, first_finding);
    end
    $finish;
  end

endmodule
