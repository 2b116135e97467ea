// -----------------------------------------------------------------------------
// uic_scansim_tb.sv : scan shift and capture on the placed netlists
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module uic_scansim_tb;

  // ---------------------------------------------------------------------------
  // Limits and pattern kinds
  // ---------------------------------------------------------------------------
  localparam int  CHAINS         = 8;
  localparam int  MARKER_BITS    = 32;
  localparam int  HEAD_BITS      = 32;
  localparam int  LENGTH_LIMIT   = 4096;
  localparam int  MAX_PULSES     = 32768;
  localparam int  MAX_REPORTS    = 10;
  localparam int  CAPTURE_PULSES = 2;
  localparam int  FIRST_SHIFT    = 4;
  localparam real HALF_PERIOD    = 4.8828125;
  localparam real CORE_PERIOD    = 9.765625;
  localparam real WATCHDOG_TIME  = 2.0e6;

  localparam int PATTERN_ZEROS     = 0;
  localparam int PATTERN_ONES      = 1;
  localparam int PATTERN_RANDOM    = 2;
  localparam int PATTERN_ALTERNATE = 3;

  localparam int STAGE_LENGTH  = 0;
  localparam int STAGE_FLUSH   = 1;
  localparam int STAGE_CAPTURE = 2;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               scan_clk_out;

  wire  [23:0]       cln_data_0;
  wire  [23:0]       cln_data_1;
  wire  [23:0]       cln_data_2;
  wire  [23:0]       cln_data_3;
  wire               cln_valid_0;
  wire               cln_valid_1;
  wire               cln_valid_2;
  wire               cln_valid_3;
  wire               fb_ready;
  wire  [7:0]        ring_tx_data;
  wire               ring_tx_valid;
  wire               tdo;

  uic_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data_0    (24'h000000),
    .adc_data_1    (24'h000000),
    .adc_data_2    (24'h000000),
    .adc_data_3    (24'h000000),
    .adc_valid_0   (1'b0),
    .adc_valid_1   (1'b0),
    .adc_valid_2   (1'b0),
    .adc_valid_3   (1'b0),
    .cln_data_0    (cln_data_0),
    .cln_data_1    (cln_data_1),
    .cln_data_2    (cln_data_2),
    .cln_data_3    (cln_data_3),
    .cln_valid_0   (cln_valid_0),
    .cln_valid_1   (cln_valid_1),
    .cln_valid_2   (cln_valid_2),
    .cln_valid_3   (cln_valid_3),
    .fb_data       (16'h0000),
    .fb_valid      (1'b0),
    .fb_ready      (fb_ready),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .ring_rx_data  (8'h00),
    .ring_rx_valid (1'b0),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (1'b0),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_clk_out  (scan_clk_out)
  );

  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  initial begin
    #WATCHDOG_TIME;
    $display("SCANSIM FAIL time-out at %0t", $time);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  // Every pulse of scan_clk_out in shift has its driven and strobed bits and a
  // flag per chain that is cleared when a capture replaced the driven bit.
  logic [CHAINS-1:0] driven   [MAX_PULSES];
  logic [CHAINS-1:0] observed [MAX_PULSES];
  logic [CHAINS-1:0] intact   [MAX_PULSES];
  int                stage    [MAX_PULSES];

  int     lengths [CHAINS];
  int     longest;
  int     pulses;
  int     clock_pulses;
  int     seed;
  int     errors;
  int     captures;
  int     unknown_captured;
  real    shift_start;
  logic   shift_starting;
  int     current_stage;
  int     window_pulses;
  string  activity_file;
  string  fill;
  int     fill_kind;
  logic   alternate_bit;

  always @(posedge scan_clk_out) begin
    clock_pulses++;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("error: %s", what);
    end
  endtask

  function automatic logic [CHAINS-1:0] pattern_bits(input int kind);
    case (kind)
      PATTERN_ZEROS:     return '0;
      PATTERN_ONES:      return '1;
      PATTERN_ALTERNATE: begin
        alternate_bit = ~alternate_bit;
        return {CHAINS{alternate_bit}};
      end
      default:           return CHAINS'($random(seed));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_in is launched half a core period after a scan_clk_out edge and
  // scan_out is strobed on the edge. Top group 0 shifts three core edges ahead
  // of lane 3, so the strobe at pulse c already shows the bit driven for pulse
  // c - length + 1.
  task automatic shift_pulse(input logic [CHAINS-1:0] bits);
    real edges;

    scan_in         = bits;
    driven[pulses]  = bits;
    intact[pulses]  = '1;
    stage[pulses]   = current_stage;

    @(posedge scan_clk_out);
    observed[pulses] = scan_out;

    if (shift_starting) begin
      edges = ($realtime - shift_start - HALF_PERIOD) / CORE_PERIOD + 1.0;
      if (edges < FIRST_SHIFT - 0.5 || edges > FIRST_SHIFT + 0.5) begin
        fail($sformatf("first shift pulse after scan_en rose on core edge %0.2f, not %0d", edges, FIRST_SHIFT));
      end
      shift_starting = 1'b0;
    end

    pulses++;
    if (pulses >= MAX_PULSES) begin
      $display("SCANSIM FAIL record full at pulse %0d", pulses);
      $finish;
    end

    @(negedge clk);
  endtask

  task automatic start_shift();
    @(negedge clk);
    scan_en        = 1'b1;
    shift_start    = $realtime;
    shift_starting = 1'b1;
  endtask

  task automatic load(input int kind, input int count);
    for (int i = 0; i < count; i++) begin
      shift_pulse(pattern_bits(kind));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  // Called at the falling edge after a phase-3 pulse. The bits still inside a
  // chain are replaced by the capture, except the one already strobed.
  task automatic capture();
    int                pulses_before;
    logic [CHAINS-1:0] first_bits;

    scan_en       = 1'b0;
    pulses_before = clock_pulses;
    repeat (CAPTURE_PULSES) @(posedge clk);
    @(negedge clk);

    if (clock_pulses - pulses_before != CAPTURE_PULSES) begin
      fail($sformatf("capture %0d: %0d scan_clk_out pulses with scan_en low, not %0d",
                     captures, clock_pulses - pulses_before, CAPTURE_PULSES));
    end

    for (int j = 0; j < CHAINS; j++) begin
      for (int p = pulses - lengths[j] + 1; p < pulses; p++) begin
        intact[p][j] = 1'b0;
      end
    end

    // first captured bit, visible before the first shift edge
    first_bits = scan_out;
    for (int j = 0; j < CHAINS; j++) begin
      if (first_bits[j] !== 1'b0 && first_bits[j] !== 1'b1) begin
        unknown_captured++;
      end
    end

    captures++;
    scan_en        = 1'b1;
    shift_start    = $realtime;
    shift_starting = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Chain lengths from a marker
  // ---------------------------------------------------------------------------
  task automatic measure_lengths();
    logic [MARKER_BITS-1:0] marker [CHAINS];
    logic [MARKER_BITS-1:0] window [CHAINS];
    int                     first;
    int                     found;

    for (int j = 0; j < CHAINS; j++) begin
      marker[j]  = $random(seed);
      marker[j][0] = 1'b1;
      window[j]  = '0;
      lengths[j] = 0;
    end

    first = pulses;
    found = 0;
    for (int i = 0; i < LENGTH_LIMIT && found < CHAINS; i++) begin
      logic [CHAINS-1:0] bits;

      for (int j = 0; j < CHAINS; j++) begin
        bits[j] = (i < MARKER_BITS) ? marker[j][MARKER_BITS-1-i] : 1'b0;
      end
      shift_pulse(bits);

      for (int j = 0; j < CHAINS; j++) begin
        window[j] = {window[j][MARKER_BITS-2:0], observed[pulses-1][j]};
        if (lengths[j] == 0 && window[j] === marker[j]) begin
          lengths[j] = (pulses - 1) - (first + MARKER_BITS - 1) + 1;
          found++;
        end
      end
    end

    longest = 0;
    for (int j = 0; j < CHAINS; j++) begin
      if (lengths[j] == 0) begin
        $display("chain %0d: marker not seen within %0d pulses", j, LENGTH_LIMIT);
        $display("SCANSIM FAIL chain %0d broken", j);
        $finish;
      end
      $display("chain %0d: length %0d", j, lengths[j]);
      if (lengths[j] > longest) begin
        longest = lengths[j];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream check
  // ---------------------------------------------------------------------------
  task automatic check_stream(output int checked_flush, output int checked_unload, output int wrong_flush,
                              output int wrong_unload);
    checked_flush  = 0;
    checked_unload = 0;
    wrong_flush    = 0;
    wrong_unload   = 0;

    for (int j = 0; j < CHAINS; j++) begin
      for (int c = 0; c < pulses; c++) begin
        int source;

        source = c - lengths[j] + 1;
        if (source < 0 || !intact[source][j]) begin
          continue;
        end

        if (stage[source] == STAGE_CAPTURE) begin
          checked_unload++;
        end else begin
          checked_flush++;
        end

        if (observed[c][j] !== driven[source][j]) begin
          if (stage[source] == STAGE_CAPTURE) begin
            wrong_unload++;
          end else begin
            wrong_flush++;
          end
          fail($sformatf("chain %0d: pulse %0d strobed %b, bit of pulse %0d was %b",
                         j, c, observed[c][j], source, driven[source][j]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Chain check
  // ---------------------------------------------------------------------------
  task automatic check_chains();
    int checked_flush;
    int checked_unload;
    int wrong_flush;
    int wrong_unload;
    int rounds [4];

    // flush
    current_stage = STAGE_FLUSH;
    load(PATTERN_ONES, longest);
    load(PATTERN_ZEROS, longest);
    load(PATTERN_RANDOM, longest);

    // load, capture, unload
    current_stage = STAGE_CAPTURE;
    rounds = '{PATTERN_RANDOM, PATTERN_ZEROS, PATTERN_ONES, PATTERN_RANDOM};
    foreach (rounds[r]) begin
      load(rounds[r], longest + HEAD_BITS);
      capture();
    end
    load(PATTERN_RANDOM, longest + HEAD_BITS);

    check_stream(checked_flush, checked_unload, wrong_flush, wrong_unload);

    $display("flush: %0d bits checked, %0d wrong", checked_flush, wrong_flush);
    $display("capture: %0d rounds of %0d pulses, first shift pulse checked on core edge %0d",
             captures, CAPTURE_PULSES, FIRST_SHIFT);
    $display("unload: %0d bits checked, %0d wrong, %0d unknown first captured bits",
             checked_unload, wrong_unload, unknown_captured);
    $display("shift pulses: %0d, simulated time %0.1f us", pulses, $realtime / 1000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Activity window
  // ---------------------------------------------------------------------------
  // scan_in alternates from pulse to pulse through the fill and on into the
  // window, so every flop holds a delayed copy of that stream and toggles on
  // every pulse, even behind an inverting link. The random fill is kept for
  // the bad case of the toggle check. The dump starts and ends on a falling
  // core edge after a shift pulse, which makes the window exactly four core
  // periods per pulse long.
  task automatic record_activity();
    int  checked_flush;
    int  checked_unload;
    int  wrong_flush;
    int  wrong_unload;
    real window_start;

    current_stage = STAGE_FLUSH;
    load(fill_kind, longest);

`ifdef SCANSIM_ACTIVITY
    $dumpfile(activity_file);
    $dumpvars;
`else
    $fatal(1, "activity window needs the build with SCANSIM_ACTIVITY");
`endif
    window_start = $realtime;
    load(fill_kind, window_pulses);

    check_stream(checked_flush, checked_unload, wrong_flush, wrong_unload);
    $display("flush: %0d bits checked, %0d wrong", checked_flush, wrong_flush);
    $display("window: %0d shift pulses, %0.4f ns from %0.4f ns, %s fill", window_pulses,
             $realtime - window_start, window_start, fill);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("window=%d", window_pulses)) begin
      window_pulses = 0;
    end
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "shift.vcd";
    end
    if (!$value$plusargs("fill=%s", fill)) begin
      fill = "alternate";
    end
    case (fill)
      "alternate": fill_kind = PATTERN_ALTERNATE;
      "random":    fill_kind = PATTERN_RANDOM;
      default: begin
        $display("SCANSIM FAIL unknown fill %s", fill);
        $finish;
      end
    endcase

    errors           = 0;
    pulses           = 0;
    clock_pulses     = 0;
    captures         = 0;
    unknown_captured = 0;
    shift_starting   = 1'b0;
    alternate_bit    = 1'b0;
    current_stage    = STAGE_LENGTH;
    test_mode        = 1'b1;
    scan_en          = 1'b0;
    scan_in          = '0;
    rst_n            = 1'b0;

    // reset with the test clocking
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    start_shift();
    measure_lengths();

    if (window_pulses > 0) begin
      record_activity();
    end else begin
      check_chains();
    end

    if (errors == 0) begin
      $display("SCANSIM PASS");
    end else begin
      $display("SCANSIM FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
