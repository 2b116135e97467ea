// -----------------------------------------------------------------------------
// uic_lane_tb.sv : bit-exact lane bench on model vectors
// -----------------------------------------------------------------------------
module uic_lane_tb;

  // ---------------------------------------------------------------------------
  // Limits and event kinds
  // ---------------------------------------------------------------------------
  localparam int      MAX_CLOCKS    = 4096;
  localparam int      MAX_EVENTS    = 512;
  localparam int      MAX_REPORTS   = 10;
  localparam realtime HALF_PERIOD   = 4.883ns;
  localparam realtime WATCHDOG_TIME = 200us;

  localparam logic [3:0] EVENT_WRITE   = 4'd1;
  localparam logic [3:0] EVENT_APPLY   = 4'd2;
  localparam logic [3:0] EVENT_REQUEST = 4'd3;
  localparam logic [3:0] EVENT_READ    = 4'd4;
  localparam logic [3:0] EVENT_TEST    = 4'd5;
  localparam logic [3:0] EVENT_DATA    = 4'd6;
  localparam logic [3:0] EVENT_END     = 4'd7;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic [23:0] adc_data;
  logic        adc_valid;
  logic [23:0] cln_data;
  logic        cln_valid;
  logic        cap_req;
  logic        cap_grant;
  logic        cap_rd_en;
  logic [8:0]  cap_rd_addr;
  logic [31:0] cap_rd_data;
  logic        cap_rd_valid;
  logic        ctl_wr;
  logic [3:0]  ctl_addr;
  logic [23:0] ctl_data;
  logic        ctl_apply;
  logic        bist_hold;
  logic        bist_en;
  logic        bist_port;
  logic        bist_we;
  logic        bist_re;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic [7:0]  scan_out;

  uic_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .cln_data     (cln_data),
    .cln_valid    (cln_valid),
    .cap_req      (cap_req),
    .cap_grant    (cap_grant),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data),
    .cap_rd_valid (cap_rd_valid),
    .ctl_wr       (ctl_wr),
    .ctl_addr     (ctl_addr),
    .ctl_data     (ctl_data),
    .ctl_apply    (ctl_apply),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  // adc: {valid, pair}; expected: {rd_valid, grant, cln_valid, cln_data}
  logic [24:0] adc_words [MAX_CLOCKS];
  logic [26:0] expected  [MAX_CLOCKS];
  logic [63:0] events    [MAX_EVENTS];

  string run_name;
  string cases;
  int    checks;
  int    errors;

  task automatic report(input int clock, input string what, input logic [31:0] seen, input logic [31:0] wanted);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("clock %0d: %s is %h, model %h", clock, what, seen, wanted);
    end
  endtask

  task automatic drive_idle();
    adc_data    = '0;
    adc_valid   = 1'b0;
    cap_req     = 1'b0;
    cap_rd_en   = 1'b0;
    cap_rd_addr = '0;
    ctl_wr      = 1'b0;
    ctl_addr    = '0;
    ctl_data    = '0;
    ctl_apply   = 1'b0;
    bist_hold   = 1'b0;
    bist_en     = 1'b0;
    bist_port   = 1'b0;
    bist_we     = 1'b0;
    bist_re     = 1'b0;
    bist_addr   = '0;
    bist_data   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------
  initial begin
    int          next_event;
    int          last_clock;
    logic        data_due;
    logic [31:0] data_wanted;
    logic [3:0]  kind;
    logic [9:0]  field;
    logic [31:0] value;
    logic [26:0] seen;

    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "notch";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end

    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = '0;
    end
    $readmemh({cases, "/lane_", run_name, "_adc.hex"}, adc_words);
    $readmemh({cases, "/lane_", run_name, "_cln.hex"}, expected);
    $readmemh({cases, "/lane_", run_name, "_ctl.hex"}, events);

    // the end event gives the length of the run
    last_clock = -1;
    for (int i = 0; i < MAX_EVENTS; i++) begin
      if (events[i][47:44] == EVENT_END && last_clock < 0) begin
        last_clock = int'(events[i][63:48]);
      end
    end
    if (last_clock < 0 || last_clock >= MAX_CLOCKS) begin
      $display("run %s: no vectors in %s", run_name, cases);
      $display("BENCH FAIL");
      $finish;
    end

    // reset
    drive_idle();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    checks     = 0;
    errors     = 0;
    next_event = 0;

    for (int clock = 0; clock <= last_clock; clock++) begin

      // inputs sampled by edge number clock
      ctl_wr    = 1'b0;
      ctl_apply = 1'b0;
      cap_rd_en = 1'b0;
      data_due  = 1'b0;
      while (next_event < MAX_EVENTS && events[next_event][47:44] != 4'd0 &&
             int'(events[next_event][63:48]) == clock) begin
        kind  = events[next_event][47:44];
        field = events[next_event][41:32];
        value = events[next_event][31:0];
        case (kind)
          EVENT_WRITE: begin
            ctl_wr   = 1'b1;
            ctl_addr = field[3:0];
            ctl_data = value[23:0];
          end
          EVENT_APPLY: begin
            ctl_apply = 1'b1;
          end
          EVENT_REQUEST: begin
            cap_req = value[0];
          end
          EVENT_READ: begin
            cap_rd_en   = 1'b1;
            cap_rd_addr = field[8:0];
          end
          EVENT_TEST: begin
            bist_hold = value[0];
            bist_en   = value[1];
            bist_port = value[2];
            bist_we   = value[3];
            bist_re   = value[4];
            bist_data = value[5];
            bist_addr = field[9:0];
          end
          EVENT_DATA: begin
            data_due    = 1'b1;
            data_wanted = value;
          end
          default: begin
          end
        endcase
        next_event++;
      end
      adc_valid = adc_words[clock][24];
      adc_data  = adc_words[clock][23:0];

      @(posedge clk);
      @(negedge clk);

      // outputs registered by that edge
      seen = {cap_rd_valid, cap_grant, cln_valid, cln_data};
      checks++;
      if (seen !== expected[clock]) begin
        report(clock, "rd_valid, grant, cln", 32'(seen), 32'(expected[clock]));
      end
      if (data_due) begin
        checks++;
        if (cap_rd_data !== data_wanted) begin
          report(clock, "cap_rd_data", cap_rd_data, data_wanted);
        end
      end
    end

    $display("run %s: %0d clocks, %0d checks, %0d mismatches", run_name, last_clock + 1, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #WATCHDOG_TIME;
    $display("run %s: watchdog expired", run_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
