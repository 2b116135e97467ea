// -----------------------------------------------------------------------------
// uic_tb.sv : self-checking top-level testbench of uic_top
// -----------------------------------------------------------------------------
module uic_tb;
  import uic_pkg::NOTCH_CHANNELS;
  import uic_tb_pkg::*;

  localparam int  HISTORY        = 65536;
  localparam int  SLOTS          = 16;
  localparam int  REFRESH_LIMIT  = 6000;
  localparam int  POLL_CLOCKS    = 400;
  localparam int  TRIM_WINDOWS   = 3;
  localparam real SUPPRESSION_DB = 30.0;
  localparam real CHANNEL_DB     = 0.5;
  localparam real MODEL_DB       = 40.0;

  localparam logic [31:0] ID_VALUE  = {24'h55_4943, 8'(NOTCH_CHANNELS)};

  // Settings of the step change: TRIM_CFG init 0, then det_enable with a DC
  // shift of 2 (bench scenarios and vectors, section 3.7)
  localparam logic [31:0] STEP_TRIM_CFG = 32'h0000_0F00;
  localparam logic [31:0] STEP_CTRL     = 32'h0000_0281;
  localparam int          STEP_WORDS    = 3 + 4 * (1 + 64);

  // Twiddle word outside the documented table, {32767, -32768}
  localparam logic [31:0] SPLIT_TWIDDLE = 32'h7FFF_8000;
  localparam int          NO_LIMIT  = 32'h7FFF_FFFF;

  // Pairs without adc_valid carry full scale, which must move no estimate.
  localparam logic [23:0] IDLE_PAIR = 24'h7FF_7FF;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic [23:0] adc_data  [PORTS];
  logic        adc_valid [PORTS];
  logic [23:0] cln_data  [PORTS];
  logic        cln_valid [PORTS];
  logic [15:0] fb_data;
  logic        fb_valid;
  logic        fb_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_rx_data;
  logic        ring_rx_valid;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_valid;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_clk_out;

  // ---------------------------------------------------------------------------
  // Design and agents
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

  uic_tb_ring ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .rx_data    (ring_rx_data),
    .rx_valid   (ring_rx_valid),
    .tx_data    (ring_tx_data),
    .tx_valid   (ring_tx_valid),
    .test_mode  (test_mode)
  );

  uic_tb_tap tap (
    .tck    (tck),
    .tdo    (tdo),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  real           period_ns;
  bit            clock_hold;
  realtime       core_half;
  realtime       core_quarter;
  scenario_t     scene;
  int            edge_count;
  int            quiet_edges;
  bit            reported [string];

  // sample streams
  stream_state_t stream       [PORTS];
  bit            stream_on    [PORTS];
  bit            started      [PORTS];
  bit            reset_seen = 1'b0;
  bit            scanned    = 1'b0;
  int            pair_count   [PORTS];
  int            pair_limit   [PORTS];
  int            first_edge   [PORTS];
  int            latency      [PORTS];
  bit            slot_valid   [PORTS][SLOTS];
  int            slot_index   [PORTS][SLOTS];
  logic [23:0]   input_pairs  [PORTS][HISTORY];
  logic [23:0]   output_pairs [PORTS][HISTORY];
  int            output_stamp [PORTS][HISTORY];
  int            last_output  [PORTS];
  bit            feedback_on;
  int            feedback_words;

  // bit-exact comparison
  logic [23:0]   expected_cln [PORTS * CLN_PAIRS];
  bit            compare_on;
  int            compare_pairs[PORTS];
  int            compared     [PORTS];
  int            mismatches   [PORTS];

  // A port with a notch on bin 256 after a pause has two expected streams,
  // one for each parity of the clocks from the apply to the resume.
  logic [23:0]   expected_odd [PORTS * CLN_PAIRS];
  bit            two_streams  [PORTS];
  int            odd_mismatches [PORTS];
  int            first_even   [PORTS];
  int            first_odd    [PORTS];

  // Step change on port 0's running stream. The odd history holds adc_valid
  // low for one clock before pair step_gap. Past the history files the
  // output repeats their last two pairs until the first pair that differs,
  // and from there it must equal a transient of the model whose first pair
  // has the same parity.
  bit            step_on;
  bit            step_armed;
  bit            step_gap_done;
  bit            step_odd;
  bit            step_done;
  int            step_gap;
  int            step_shown;
  int            step_length;
  int            step_deviation;
  int            step_bad     [2];
  int            step_first_bad [2];
  logic [23:0]   step_seen    [64];
  logic [31:0]   step_words   [STEP_WORDS];

  // Model words: first refresh at 4 p + c, after three refreshes at
  // 16 + 4 p + c, and flags at 32 + p (order fixed, assignment kept).
  logic [31:0]   expected_assign [ASSIGN_WORDS];
  logic [31:0]   expected_power  [POWER_WORDS];
  logic [31:0]   frozen_power    [FROZEN_WORDS];
  bit            power_ports     [PORTS];
  logic [31:0]   assign_now    [PORTS][NOTCH_CHANNELS];
  logic [31:0]   first_seen    [PORTS][NOTCH_CHANNELS];
  bit            port_assigned [PORTS];
  int            refresh_base;
  int            next_report;
  bit            tracking;
  bit            traffic_stop;

  // measurements
  real           model_db     [PORTS][int];
  real           tone_level   [PORTS][MAX_TONES];
  real           worst_db     [PORTS][MAX_TONES];
  int            windows      [PORTS];
  real           mean_level   [PORTS];
  real           power_out    [PORTS];
  real           power_in     [PORTS];

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // ring and test clocks, offset against clk
  initial begin
    ring_clk = 1'b0;
    #3.3ns;
    forever #20ns ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    #11.7ns;
    forever #40ns tck = ~tck;
  end

  task automatic core_clock();
    clk = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(core_half);
      /* verilator lint_on ZERODLY */
      if (clk || !clock_hold)
        clk = ~clk;
    end
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic quarter_delay();
    /* verilator lint_off ZERODLY */
    #(core_quarter);
    /* verilator lint_on ZERODLY */
  endtask

  initial begin
    edge_count = 0;
    forever begin
      @(posedge clk);
      edge_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void fail_once(input string key, input string message);
    if (reported.exists(key))
      return;
    reported[key] = 1'b1;
    fail(message);
  endfunction

  task automatic finish_run();
    if (ring.pending() != 0)
      fail($sformatf("%0d unexpected frames left on the ring output", ring.pending()));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    $finish;
    wait (1'b0);
  endtask

  function automatic int watchdog_clocks(input string name);
    case (name)
      "passthrough", "rst_tap":      return 20_000;
      "shift", "capture_shift":      return 5_000;
      "workload", "tone_hold":       return 200_000;
      "mbist", "det_first":          return 200_000;
      "tone_nyquist":                return 200_000;
      default:                       return 120_000;
    endcase
  endfunction

  task automatic watchdog(input int limit);
    clocks(limit);
    $display("BENCH FAIL %s: watchdog expired after %0d core clocks", test_name, limit);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sample path
  // ---------------------------------------------------------------------------
  function automatic void record_output(input int p, input int index, input logic [23:0] data);
    output_pairs[p][index % HISTORY] = data;
    output_stamp[p][index % HISTORY] = index;
    last_output[p]                   = index;

    if (compare_on && index < compare_pairs[p] && two_streams[p]) begin
      if (data !== expected_cln[p * CLN_PAIRS + index]) begin
        if (mismatches[p] == 0)
          first_even[p] = index;
        mismatches[p]++;
      end
      if (data !== expected_odd[p * CLN_PAIRS + index]) begin
        if (odd_mismatches[p] == 0)
          first_odd[p] = index;
        odd_mismatches[p]++;
      end
      compared[p]++;
    end else if (compare_on && index < compare_pairs[p]) begin
      if (data !== expected_cln[p * CLN_PAIRS + index]) begin
        mismatches[p]++;
        if (mismatches[p] <= 4)
          fail($sformatf("port %0d pair %0d: cln_data 0x%06h, model 0x%06h", p, index, data,
                         expected_cln[p * CLN_PAIRS + index]));
      end
      compared[p]++;
    end else if (step_on && p == 0) begin
      step_record(index, data);
    end
  endfunction

  // Entry e of the step file: parity word at 3 + e (1 + length), then the pairs.
  function automatic int step_entry(input int history, input int k);
    return 3 + (2 * history + k) * (1 + step_length);
  endfunction

  function automatic string step_history();
    return step_odd ? "odd" : "even";
  endfunction

  function automatic logic [23:0] step_steady(input int index);
    int offset;

    offset = step_shown - 2 + (index - step_shown) % 2;
    return step_odd ? expected_odd[offset] : expected_cln[offset];
  endfunction

  function automatic void step_record(input int index, input logic [23:0] data);
    int entry;
    int offset;

    if (step_done)
      return;
    if (step_deviation < 0) begin
      if (data === step_steady(index))
        return;
      step_deviation = index;
      if (!step_armed)
        fail($sformatf("port 0 pair %0d: cln_data 0x%06h left the steady output 0x%06h before det_enable was set again (section 5.1)",
                       index, data, step_steady(index)));
    end
    offset = index - step_deviation;
    step_seen[offset] = data;
    for (int k = 0; k < 2; k++) begin
      entry = step_entry(step_odd, k);
      if (int'(step_words[entry]) != step_deviation % 2)
        continue;
      if (data !== 24'(step_words[entry + 1 + offset])) begin
        if (step_bad[k] == 0)
          step_first_bad[k] = index;
        step_bad[k]++;
      end
    end
    if (offset == step_length - 1)
      step_done = 1'b1;
  endfunction

  function automatic void check_port(input int p);
    int slot;
    bit expected_valid;

    if (!started[p]) begin
      if (cln_valid[p] === 1'b1)
        fail_once($sformatf("early_%0d", p), $sformatf("cln_valid_%0d high before any pair was sampled", p));
      return;
    end

    // latency from the first pair of the stream
    if (latency[p] == 0) begin
      if (cln_valid[p] !== 1'b1) begin
        if (edge_count - first_edge[p] + 1 > 12)
          fail_once($sformatf("silent_%0d", p),
                    $sformatf("port %0d: no cleaned pair within 12 clocks of the first pair (section 3.1)", p));
        return;
      end
      latency[p] = edge_count - first_edge[p] + 1;
      if (latency[p] != LATENCY)
        fail($sformatf("port %0d: latency %0d clocks, section 3.1 gives %0d", p, latency[p], LATENCY));
      if (latency[p] < 1 || latency[p] >= SLOTS)
        latency[p] = LATENCY;
    end

    // valid follows adc_valid; right after a core reset a pair may be missing
    slot           = (edge_count - latency[p] + 1) % SLOTS;
    expected_valid = slot_valid[p][slot];
    if (cln_valid[p] === 1'b1 && !expected_valid)
      fail_once($sformatf("extra_%0d", p),
                $sformatf("port %0d: cln_valid high %0d clocks after a clock without adc_valid (section 3.1)",
                          p, latency[p]));
    else if (cln_valid[p] !== 1'b1 && expected_valid && quiet_edges >= latency[p] + 4)
      fail_once($sformatf("missing_%0d", p),
                $sformatf("port %0d: cln_valid low %0d clocks after a valid pair (section 3.1)", p, latency[p]));

    if (cln_valid[p] === 1'b1 && expected_valid)
      record_output(p, slot_index[p][slot], cln_data[p]);
  endfunction

  function automatic void check_pins();
    for (int p = 0; p < PORTS; p++)
      if ($isunknown(cln_data[p]) || $isunknown(cln_valid[p]))
        fail_once($sformatf("unknown_%0d", p), $sformatf("cln_data_%0d or cln_valid_%0d is unknown", p, p));
    if ($isunknown(fb_ready))
      fail_once("unknown_fb", "fb_ready is unknown");
    if ($isunknown(scan_clk_out))
      fail_once("unknown_scan_clk", "scan_clk_out is unknown");

    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++)
        if (cln_valid[p] !== 1'b0 || cln_data[p] !== '0)
          fail_once($sformatf("reset_%0d", p), $sformatf("cln_*_%0d not 0 in core reset (section 3.1)", p));
      if (fb_ready !== 1'b0)
        fail_once("reset_fb", "fb_ready not 0 in core reset (section 4)");
    end else if (!test_mode && quiet_edges > 4 && fb_ready !== 1'b1) begin
      fail_once("fb_ready", "fb_ready low outside core reset (section 4)");
    end
  endfunction

  function automatic void drive_port(input int p);
    int s0;
    int s1;
    int     slot;

    slot = (edge_count + 1) % SLOTS;
    if (!stream_on[p] || pair_count[p] >= pair_limit[p] || step_gap_now(p)) begin
      adc_data[p]         = IDLE_PAIR;
      adc_valid[p]        = 1'b0;
      slot_valid[p][slot] = 1'b0;
      return;
    end

    s0 = next_sample(scene.port[p], stream[p]);
    s1 = next_sample(scene.port[p], stream[p]);
    adc_data[p]  = {s1[11:0], s0[11:0]};
    adc_valid[p] = 1'b1;
    input_pairs[p][pair_count[p] % HISTORY] = adc_data[p];
    slot_valid[p][slot] = 1'b1;
    slot_index[p][slot] = pair_count[p];
    if (!started[p]) begin
      started[p]    = 1'b1;
      first_edge[p] = edge_count + 1;
    end
    pair_count[p]++;
  endfunction

  // Before pair step_gap of port 0 the output so far tells the two histories
  // of the step change apart, and the odd one takes one clock without
  // adc_valid here.
  function automatic bit step_gap_now(input int p);
    if (!step_on || p != 0 || step_gap_done || pair_count[p] != step_gap)
      return 1'b0;
    step_gap_done = 1'b1;
    step_odd      = mismatches[p] != 0 && odd_mismatches[p] == 0;
    if (mismatches[p] == 0 && odd_mismatches[p] == 0)
      fail($sformatf("port 0 output up to pair %0d equals both step_change histories", last_output[p]));
    else if (mismatches[p] != 0 && odd_mismatches[p] != 0)
      fail($sformatf("port 0 output up to pair %0d differs from both step_change histories, first from pair %0d and %0d",
                     last_output[p], first_even[p], first_odd[p]));
    $display("port 0 follows the %s history at pair %0d", step_history(), step_gap);
    return step_odd;
  endfunction

  // Words go to the ports in turn, TRIM_WINDOWS windows of 256 each. The
  // error spans put the mean error power of port 0 under TRIM_LO, of port 1
  // over TRIM_HI and of ports 2 and 3 between them.
  function automatic void drive_feedback();
    int port;
    int span;
    int error;

    if (!feedback_on || feedback_words == PORTS * 256 * TRIM_WINDOWS) begin
      fb_valid = 1'b0;
      fb_data  = '0;
      return;
    end
    port     = feedback_words % PORTS;
    span     = port == 0 ? 127 : port == 1 ? 4095 : 2047;
    error    = int'($urandom_range(2 * span)) - span;
    fb_valid = 1'b1;
    fb_data  = {2'(port), 14'(error)};
    feedback_words++;
  endfunction

  initial begin
    quiet_edges = 0;
    forever begin
      @(negedge clk);
      quiet_edges = !rst_n ? 0 : quiet_edges + 1;
      check_pins();
      // outputs are undefined until the first reset, as in a gate-level start,
      // and hold chain data from the first shift until the next reset
      if (rst_n === 1'b1 && reset_seen && !scanned)
        for (int p = 0; p < PORTS; p++)
          check_port(p);
      for (int p = 0; p < PORTS; p++)
        drive_port(p);
      drive_feedback();
    end
  end

  // ---------------------------------------------------------------------------
  // Stream control
  // ---------------------------------------------------------------------------
  // The first frame waits four ring clocks after ring_rst_n rises, which
  // covers a release synchronizer in the node.
  task automatic power_on();
    #1ns;
    rst_n = 1'b0;
    reset_seen = 1'b1;
    scanned    = 1'b0;
    forget_streams();
    clocks(48);
    #1ns;
    rst_n = 1'b1;
    ring.release_reset();
    tap.release_reset();
    repeat (4) @(posedge ring_clk);
    clocks(8);
  endtask

  task automatic start_streams();
    @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      stream[p]    = stream_start(scene.port[p]);
      stream_on[p] = 1'b1;
    end
  endtask

  // Stops the streams at once and clears what the checks know of them, so
  // that the next start counts from pair 0 again.
  function automatic void forget_streams();
    for (int p = 0; p < PORTS; p++) begin
      stream_on[p]   = 1'b0;
      started[p]     = 1'b0;
      pair_count[p]  = 0;
      pair_limit[p]  = NO_LIMIT;
      latency[p]     = 0;
      last_output[p] = -1;
      compared[p]    = 0;
      mismatches[p]  = 0;
      odd_mismatches[p] = 0;
    end
  endfunction

  task automatic stop_streams();
    @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      stream_on[p] = 1'b0;
    clocks(16);
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit          ok;
    logic [31:0] echo;

    ring.access(CMD_WRITE, address, data, ok, echo);
    if (!ok)
      fail($sformatf("write of 0x%08h to register 0x%04h answered with an error", data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit ok;

    ring.access(CMD_READ, address, '0, ok, data);
    if (!ok)
      fail($sformatf("read of register 0x%04h answered with an error", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string reason);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (%s)", address, value, expected, reason));
  endtask

  task automatic expect_error(input logic [1:0] command, input logic [15:0] address, input string reason);
    bit          ok;
    logic [31:0] data;

    ring.access(command, address, 32'h5A5A_A5A5, ok, data);
    if (ok)
      fail($sformatf("%s of register 0x%04h answered with success, %s (section 7.2)",
                     command == CMD_READ ? "read" : "write", address, reason));
    else if (command == CMD_READ && data !== '0)
      fail($sformatf("error response to a read of 0x%04h carries 0x%08h, not 0 (section 7.2)", address, data));
  endtask

  task automatic check_register_map();
    expect_register(REG_ID, ID_VALUE, "section 8");
    expect_register(REG_CTRL, CTRL_RESET, "reset value, section 8");
    expect_register(REG_STATUS, 32'h0, "reset value, section 8");
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, "reset value, section 8");
    expect_register(REG_TRIM_CFG, TRIM_CFG_RESET, "reset value, section 8");
    expect_register(REG_TRIM_HI, TRIM_HI_RESET, "reset value, section 8");
    expect_register(REG_TRIM_LO, TRIM_LO_RESET, "reset value, section 8");
    expect_register(REG_REFRESH_MAX, 32'h0, "reset value, section 8");
    expect_register(REG_REFRESH_CNT, 32'h0, "reset value, section 8");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(REG_STEP + 16'(p), 32'h4, "reset value, section 8");
      for (int c = 0; c < NOTCH_CHANNELS; c++)
        expect_register(REG_ASSIGN + 16'(4 * p + c), 32'h0, "reset value, section 8");
    end

    // read and write back, unused bits read as 0
    write_register(REG_THRESHOLD, 32'hC3A5_5A3C);
    expect_register(REG_THRESHOLD, 32'hC3A5_5A3C, "readback");
    write_register(REG_TRIM_CFG, 32'hFFFF_F5A3);
    expect_register(REG_TRIM_CFG, 32'h0000_05A3, "unused bits read as 0, section 8");
    write_register(REG_TRIM_LO, 32'hFFFF_3C5A);
    expect_register(REG_TRIM_LO, 32'h0000_3C5A, "unused bits read as 0, section 8");
    write_register(REG_CTRL, 32'hFFFF_F05E);
    expect_register(REG_CTRL, 32'h0000_0052, "unused bits read as 0, section 8");
    write_register(REG_CTRL, 32'h0000_05A2);
    write_register(REG_TRIM_HI, 32'h0000_A55A);
    expect_register(REG_THRESHOLD, 32'hC3A5_5A3C, "second readback");
    expect_register(REG_TRIM_CFG, 32'h0000_05A3, "second readback");
    expect_register(REG_TRIM_LO, 32'h0000_3C5A, "second readback");
    expect_register(REG_TRIM_HI, 32'h0000_A55A, "readback");
    expect_register(REG_CTRL, 32'h0000_05A2, "readback");

    // The lanes never see these values, because det_enable stays 0.
    write_register(REG_CTRL, CTRL_RESET);
    write_register(REG_THRESHOLD, THRESHOLD_RESET);
    write_register(REG_TRIM_CFG, TRIM_CFG_RESET);
    write_register(REG_TRIM_HI, TRIM_HI_RESET);
    write_register(REG_TRIM_LO, TRIM_LO_RESET);

    expect_error(CMD_READ, 16'h0007, "address not decoded");
    expect_error(CMD_READ, 16'h0200, "address not decoded");
    expect_error(CMD_READ, REG_ASSIGN + 16'(NOTCH_CHANNELS), "no such notch channel");
    expect_error(CMD_WRITE, REG_ID, "register is read-only");
    expect_error(CMD_WRITE, REG_REFRESH_CNT, "register is read-only");
    expect_register(REG_ID, ID_VALUE, "a refused write changes nothing");
  endtask

  task automatic write_settings();
    if (scene.threshold != THRESHOLD_RESET)
      write_register(REG_THRESHOLD, scene.threshold);
    if (scene.trim_cfg != TRIM_CFG_RESET)
      write_register(REG_TRIM_CFG, scene.trim_cfg);
    if (scene.trim_hi != TRIM_HI_RESET)
      write_register(REG_TRIM_HI, scene.trim_hi);
    if (scene.trim_lo != TRIM_LO_RESET)
      write_register(REG_TRIM_LO, scene.trim_lo);
  endtask

  task automatic load_twiddles();
    for (int k = 0; k < 256; k++)
      write_register(REG_TWIDDLE + 16'(k), twiddle(k));
  endtask

  task automatic check_twiddles(input int count);
    int k;

    for (int i = 0; i < count; i++) begin
      k = (i * 97 + 13) % 256;
      expect_register(REG_TWIDDLE + 16'(k), twiddle(k), "TW readback, section 8");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Expected files
  // ---------------------------------------------------------------------------
  function automatic bit file_exists(input string name);
    int fd;

    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic require_file(input string name);
    if (!file_exists(name)) begin
      fail($sformatf("expected file %s is missing", name));
      finish_run();
    end
  endtask

  task automatic load_expected_assign();
    string name;

    name = {"tests/cases/", test_name, "_assign.hex"};
    require_file(name);
    $readmemh(name, expected_assign);
    load_suppression();
  endtask

  task automatic load_expected_power(input bit [PORTS-1:0] ports);
    string name;

    name = {"tests/cases/", test_name, "_power.hex"};
    require_file(name);
    $readmemh(name, expected_power);
    for (int p = 0; p < PORTS; p++)
      power_ports[p] = ports[p];
  endtask

  // Port p compares its first compare_pairs[p] pairs, at most CLN_PAIRS.
  task automatic load_expected_cln(input string prefix = test_name);
    string name;

    for (int p = 0; p < PORTS; p++) begin
      two_streams[p] = 1'b0;
      if (compare_pairs[p] == 0)
        continue;
      name = $sformatf("tests/cases/%s_cln_p%0d.hex", prefix, p);
      require_file(name);
      $readmemh(name, expected_cln, p * CLN_PAIRS, p * CLN_PAIRS + compare_pairs[p] - 1);
      name = $sformatf("tests/cases/%s_cln_p%0d_odd.hex", prefix, p);
      if (file_exists(name)) begin
        $readmemh(name, expected_odd, p * CLN_PAIRS, p * CLN_PAIRS + compare_pairs[p] - 1);
        two_streams[p] = 1'b1;
      end
    end
    compare_on = 1'b1;
  endtask

  task automatic check_twiddle_file();
    logic [31:0] table_words [256];

    require_file("tests/cases/twiddle.hex");
    $readmemh("tests/cases/twiddle.hex", table_words);
    for (int k = 0; k < 256; k++)
      if (table_words[k] !== twiddle(k)) begin
        fail($sformatf("TW[%0d] 0x%08h differs from the model table 0x%08h", k, twiddle(k), table_words[k]));
        break;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Notch assignments
  // ---------------------------------------------------------------------------
  function automatic bit order_fixed(input int p);
    return expected_assign[32 + p][0];
  endfunction

  function automatic bit assignment_kept(input int p);
    return expected_assign[32 + p][1];
  endfunction

  function automatic string bins_text(input logic [31:0] word [NOTCH_CHANNELS]);
    string text;

    text = "";
    for (int c = 0; c < NOTCH_CHANNELS; c++)
      text = {text, word[c][31] ? $sformatf(" %0d", word[c][8:0]) : " -"};
    return {"{", text, " }"};
  endfunction

  function automatic string expected_text(input int offset, input int p);
    logic [31:0] word [NOTCH_CHANNELS];

    for (int c = 0; c < NOTCH_CHANNELS; c++)
      word[c] = expected_assign[offset + 4 * p + c];
    return bins_text(word);
  endfunction

  // The channel order is compared only where the model finds it
  // independent of the captured block.
  function automatic bit assignment_matches(input int offset, input int p);
    logic [31:0] expected;
    bit          used [NOTCH_CHANNELS];
    bit          found;
    int          valid_count;

    if (order_fixed(p)) begin
      for (int c = 0; c < NOTCH_CHANNELS; c++) begin
        expected = expected_assign[offset + 4 * p + c];
        if (expected[31] != assign_now[p][c][31])
          return 1'b0;
        if (expected[31] && expected[8:0] != assign_now[p][c][8:0])
          return 1'b0;
      end
      return 1'b1;
    end

    valid_count = 0;
    for (int c = 0; c < NOTCH_CHANNELS; c++) begin
      used[c] = 1'b0;
      if (assign_now[p][c][31])
        valid_count++;
    end
    for (int c = 0; c < NOTCH_CHANNELS; c++) begin
      expected = expected_assign[offset + 4 * p + c];
      if (!expected[31])
        continue;
      valid_count--;
      found = 1'b0;
      for (int k = 0; k < NOTCH_CHANNELS && !found; k++)
        if (!used[k] && assign_now[p][k][31] && assign_now[p][k][8:0] == expected[8:0]) begin
          used[k] = 1'b1;
          found   = 1'b1;
        end
      if (!found)
        return 1'b0;
    end
    return valid_count == 0;
  endfunction

  // A tone must be cancelled where the lane model takes it down by at least
  // MODEL_DB, whether by its notch or by the predictor.
  function automatic bit must_cancel(input int p, input int bin);
    return model_db[p].exists(bin) && model_db[p][bin] >= MODEL_DB;
  endfunction

  task automatic load_suppression();
    string name;
    string line;
    string run;
    string kind;
    int    fd;
    int    port;
    int    count;
    int    tones;
    real   bin;
    real   level_in;
    real   level_out;
    real   level_db;

    name = "tests/cases/suppression.txt";
    require_file(name);
    fd    = $fopen(name, "r");
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d %s %f %f %f %f", run, port, kind, bin, level_in, level_out, level_db) != 7)
        continue;
      if (run != test_name || kind != "tone" || port < 0 || port >= PORTS)
        continue;
      model_db[port][$rtoi(bin)] = level_db;
      count++;
    end
    $fclose(fd);
    tones = 0;
    for (int p = 0; p < PORTS; p++)
      tones += scene.port[p].tones;
    if (count != tones)
      fail($sformatf("%s lists %0d tones of run %s, the scenario has %0d", name, count, test_name, tones));
  endtask

  function automatic bit bin_assigned(input int p, input int bin);
    for (int c = 0; c < NOTCH_CHANNELS; c++)
      if (assign_now[p][c][31] && int'(assign_now[p][c][8:0]) == bin)
        return 1'b1;
    return 1'b0;
  endfunction

  // Entries are {port and bin, least, greatest} over the model's trial blocks.
  task automatic check_first_power(input int p);
    logic [31:0] value;

    int checked;

    checked = 0;
    for (int e = 0; e < POWER_WORDS; e += 3) begin
      if (int'(expected_power[e][10:9]) != p)
        continue;
      read_register(REG_POWER + 16'(expected_power[e][10:0]), value);
      checked++;
      if (value < expected_power[e + 1] || value > expected_power[e + 2])
        fail($sformatf("port %0d bin %0d: first average %0d outside the model's %0d to %0d (sections 6.3, 6.4)", p,
                       expected_power[e][8:0], value, expected_power[e + 1], expected_power[e + 2]));
    end
    $display("port %0d: %0d first averages read back", p, checked);
  endtask

  task automatic read_assignment(input int p);
    for (int c = 0; c < NOTCH_CHANNELS; c++)
      read_register(REG_ASSIGN + 16'(4 * p + c), assign_now[p][c]);
  endtask

  // Refresh r of port p is counted at base + 4 r + p + 1. Its ASSIGN words
  // are read once the next port's refresh has also completed, which leaves
  // a whole refresh of margin before they can change again.
  task automatic check_refresh(input int p, input int r);
    bit moved;

    read_assignment(p);
    if (r == 0) begin
      if (!assignment_matches(0, p))
        fail($sformatf("port %0d first assignment %s, model %s (section 6.5)", p, bins_text(assign_now[p]),
                       expected_text(0, p)));
      first_seen[p]    = assign_now[p];
      port_assigned[p] = 1'b1;
      $display("port %0d refresh 1: bins %s", p, bins_text(assign_now[p]));
      if (power_ports[p])
        check_first_power(p);
      return;
    end

    moved = 1'b0;
    for (int c = 0; c < NOTCH_CHANNELS; c++)
      if (assign_now[p][c] !== first_seen[p][c])
        moved = 1'b1;
    if (moved && assignment_kept(p))
      fail_once($sformatf("moved_%0d", p),
                $sformatf("port %0d assignment changed from %s to %s at refresh %0d (section 6.5)", p,
                          bins_text(first_seen[p]), bins_text(assign_now[p]), r + 1));
    if (r >= 2 && !assignment_matches(16, p))
      fail_once($sformatf("later_%0d", p),
                $sformatf("port %0d assignment %s after refresh %0d, model %s (section 6.5)", p,
                          bins_text(assign_now[p]), r + 1, expected_text(16, p)));
  endtask

  task automatic restart_follow(input int base);
    refresh_base = base;
    next_report  = 2;
    for (int p = 0; p < PORTS; p++)
      port_assigned[p] = 1'b0;
  endtask

  task automatic start_detection();
    logic [31:0] count;

    read_register(REG_REFRESH_CNT, count);
    restart_follow(int'(count));
    write_register(REG_CTRL, scene.ctrl);
  endtask

  task automatic follow_refreshes(input int last);
    logic [31:0] count;
    int          done;
    int          progress;
    int          progress_edge;

    progress      = -1;
    progress_edge = edge_count;
    while (next_report <= last) begin
      read_register(REG_REFRESH_CNT, count);
      done = int'(count) - refresh_base;
      if (done != progress) begin
        progress      = done;
        progress_edge = edge_count;
      end

      while (next_report <= done && next_report <= last) begin
        check_refresh((next_report - 2) % PORTS, (next_report - 2) / PORTS);
        next_report++;
      end
      if (next_report > last)
        break;

      if (edge_count - progress_edge > REFRESH_LIMIT + 2 * WINDOW_PAIRS) begin
        fail($sformatf("REFRESH_CNT stayed at %0d for %0d clocks, a refresh takes at most %0d (section 6.1)",
                       count, edge_count - progress_edge, REFRESH_LIMIT));
        finish_run();
      end
      clocks(POLL_CLOCKS);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output measurements over 512 pairs aligned to the 32-sample symbol grid
  // ---------------------------------------------------------------------------
  task automatic measure(input int p, output bit complete);
    int     start;
    int     waited;
    int     slot;
    int     y;
    int     x;
    real    n;
    real    angle;
    real    sum_out;
    real    sum_in;
    real    square_out;
    real    square_in;
    real    cosine_sum [MAX_TONES];
    real    sine_sum   [MAX_TONES];

    complete = 1'b0;
    start    = ((last_output[p] + 16) / 16) * 16;
    waited   = 0;
    while (last_output[p] < start + WINDOW_PAIRS - 1) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * WINDOW_PAIRS) begin
        fail($sformatf("port %0d: cleaned pairs stopped at pair %0d", p, last_output[p]));
        return;
      end
    end

    sum_out    = 0.0;
    sum_in     = 0.0;
    square_out = 0.0;
    square_in  = 0.0;
    for (int i = 0; i < MAX_TONES; i++) begin
      cosine_sum[i] = 0.0;
      sine_sum[i]   = 0.0;
    end

    for (int m = start; m < start + WINDOW_PAIRS; m++) begin
      slot = m % HISTORY;
      if (output_stamp[p][slot] != m) begin
        fail($sformatf("port %0d: pair %0d missing from the cleaned stream", p, m));
        return;
      end
      for (int s = 0; s < 2; s++) begin
        y           = int'($signed(output_pairs[p][slot][12 * s +: 12]));
        x           = int'($signed(input_pairs[p][slot][12 * s +: 12]));
        n           = real'(2 * m + s);
        sum_out    += real'(y);
        sum_in     += real'(x);
        square_out += real'(y) * real'(y);
        square_in  += real'(x) * real'(x);
        for (int i = 0; i < scene.port[p].tones; i++) begin
          angle          = 2.0 * PI * scene.port[p].tone_bin[i] * n / 1024.0;
          cosine_sum[i] += real'(y) * $cos(angle);
          sine_sum[i]   += real'(y) * $sin(angle);
        end
      end
    end

    for (int i = 0; i < scene.port[p].tones; i++)
      tone_level[p][i] = 2.0 / 1024.0 * $sqrt(cosine_sum[i] * cosine_sum[i] + sine_sum[i] * sine_sum[i]);
    mean_level[p] = sum_out / 1024.0;
    power_out[p]  = square_out / 1024.0 - mean_level[p] * mean_level[p];
    power_in[p]   = square_in / 1024.0 - (sum_in / 1024.0) * (sum_in / 1024.0);
    complete      = 1'b1;
  endtask

  function automatic real suppression_db(input int p, input int i);
    if (tone_level[p][i] <= 0.0)
      return 200.0;
    return 20.0 * $log10(scene.port[p].tone_amplitude[i] / tone_level[p][i]);
  endfunction

  task automatic check_cancellation(input int p, input string when, input bit verbose);
    bit    complete;
    real   level_db;
    int    bin;
    string text;

    measure(p, complete);
    if (!complete)
      return;
    windows[p]++;
    text = "";
    for (int i = 0; i < scene.port[p].tones; i++) begin
      bin = $rtoi(scene.port[p].tone_bin[i]);
      if (!must_cancel(p, bin))
        continue;
      level_db = suppression_db(p, i);
      if (level_db < worst_db[p][i])
        worst_db[p][i] = level_db;
      text = {text, $sformatf("  bin %0d %.1f dB", bin, level_db)};
      if (level_db < SUPPRESSION_DB)
        fail_once($sformatf("tone_%0d_%0d", p, i),
                  $sformatf("port %0d tone at bin %0d only %.1f dB down %s, %.0f dB required", p, bin, level_db,
                            when, SUPPRESSION_DB));
    end
    if (verbose)
      $display("port %0d %s:%s", p, when, text);
  endtask

  task automatic check_dc(input int p);
    real allowed;

    if (scene.port[p].dc == 0)
      return;
    allowed = $itor(scene.port[p].dc < 0 ? -scene.port[p].dc : scene.port[p].dc) * $pow(10.0, -SUPPRESSION_DB / 20.0);
    $display("port %0d: output mean %.2f with input offset %0d", p, mean_level[p], scene.port[p].dc);
    if (mean_level[p] > allowed || mean_level[p] < -allowed)
      fail($sformatf("port %0d: output mean %.2f, offset %0d not removed by %.0f dB (section 3.2)", p,
                     mean_level[p], scene.port[p].dc, SUPPRESSION_DB));
  endtask

  task automatic check_channel_power(input int p, input int count);
    bit  complete;
    real total_in;
    real total_out;
    real ratio_db;

    total_in  = 0.0;
    total_out = 0.0;
    for (int w = 0; w < count; w++) begin
      measure(p, complete);
      if (!complete)
        return;
      total_in  += power_in[p];
      total_out += power_out[p];
    end
    ratio_db = 10.0 * $log10(total_out / total_in);
    $display("port %0d: channel power %.2f dB from input to output", p, ratio_db);
    if (ratio_db > CHANNEL_DB || ratio_db < -CHANNEL_DB)
      fail($sformatf("port %0d: wanted channel power changed by %.2f dB, limit %.1f dB (section 3.4)", p,
                     ratio_db, CHANNEL_DB));
  endtask

  task automatic track_cancellation(input int p);
    while (tracking && !port_assigned[p])
      clocks(64);
    clocks(2 * WINDOW_PAIRS);
    while (tracking)
      check_cancellation(p, "while tracking", 1'b0);
  endtask

  task automatic report_worst();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < scene.port[p].tones; i++)
        if (must_cancel(p, $rtoi(scene.port[p].tone_bin[i])))
          $display("port %0d bin %0d: worst %.1f dB over %0d windows", p, $rtoi(scene.port[p].tone_bin[i]),
                   worst_db[p][i], windows[p]);
  endtask

  task automatic check_all_ports(input string when);
    fork
      check_cancellation(0, when, 1'b1);
      check_cancellation(1, when, 1'b1);
      check_cancellation(2, when, 1'b1);
      check_cancellation(3, when, 1'b1);
    join
  endtask

  task automatic wait_compared();
    int     waited;

    waited = 0;
    for (int p = 0; p < PORTS; p++)
      while (compared[p] < compare_pairs[p]) begin
        clocks(64);
        waited += 64;
        if (waited > 4 * CLN_PAIRS) begin
          fail($sformatf("port %0d: only %0d of %0d cleaned pairs compared", p, compared[p], compare_pairs[p]));
          return;
        end
      end
  endtask

  task automatic report_compared();
    for (int p = 0; p < PORTS; p++) begin
      if (two_streams[p]) begin
        $display("port %0d: %0d pairs compared, %0d and %0d differ from the even and odd streams", p, compared[p],
                 mismatches[p], odd_mismatches[p]);
        if (mismatches[p] != 0 && odd_mismatches[p] != 0)
          fail($sformatf("port %0d: %0d pairs differ from the model's even stream from pair %0d, %0d from its odd stream from pair %0d",
                         p, mismatches[p], first_even[p], odd_mismatches[p], first_odd[p]));
        continue;
      end
      $display("port %0d: %0d pairs compared, %0d differ", p, compared[p], mismatches[p]);
      if (mismatches[p] > 4)
        fail($sformatf("port %0d: %0d of %0d pairs differ from the model", p, mismatches[p], compared[p]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Edge e counts from the first core edge with scan_en high. Lane 3's
  // clock, and so scan_clk_out, runs on every fourth edge, and scan_out
  // comes from top group 0, which moves only on the phase-0 edges.
  task automatic scan_shift(input int rounds);
    logic [7:0] previous;

    for (int e = 1; e <= 4 * rounds; e++) begin
      previous = scan_out;
      @(posedge clk);
      quarter_delay();
      if (scan_clk_out !== (e % 4 == 0))
        fail_once($sformatf("scan_clk_%0d", e % 4),
                  $sformatf("scan_clk_out %b after shift edge %0d, pulses belong on every fourth edge (section 12)",
                            scan_clk_out, e));
      if (scan_out !== previous && e % 4 != 1)
        fail_once("scan_out_phase",
                  $sformatf("scan_out changed on shift edge %0d, phase %0d instead of phase 0 (section 12)", e,
                            (e - 1) % 4));

      @(negedge clk);
      quarter_delay();
      if (scan_clk_out !== 1'b0)
        fail_once("scan_clk_low", $sformatf("scan_clk_out high in the low phase of clk after edge %0d", e));
      if (e % 4 == 0)
        scan_in = 8'($urandom);
    end
  endtask

  task automatic scan_begin();
    @(negedge clk);
    quarter_delay();
    scan_in = 8'($urandom);
    scan_en = 1'b1;
    scanned = 1'b1;
  endtask

  task automatic scan_capture(input int pulses);
    scan_en = 1'b0;
    repeat (pulses) begin
      @(posedge clk);
      @(negedge clk);
    end
    quarter_delay();
    scan_en = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] trim_move(input int moves);
    int step;

    step = int'(scene.trim_cfg[3:0]) + moves;
    if (step > int'(scene.trim_cfg[11:8]))
      step = int'(scene.trim_cfg[11:8]);
    if (step < int'(scene.trim_cfg[7:4]))
      step = int'(scene.trim_cfg[7:4]);
    return 4'(step);
  endfunction

  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] refresh_max;
    logic [3:0]  step;
    int          worst_latency;

    load_expected_assign();
    check_twiddle_file();
    power_on();
    start_streams();
    write_settings();
    load_twiddles();
    start_detection();
    feedback_on = 1'b1;
    check_twiddles(16);
    follow_refreshes(10);
    check_all_ports("after two rounds");

    read_register(REG_STATUS, status);
    if (status[7:4] != 4'hF)
      fail($sformatf("STATUS 0x%08h, every port should have a valid average (section 8)", status));
    read_register(REG_REFRESH_MAX, refresh_max);

    worst_latency = 0;
    for (int p = 0; p < PORTS; p++)
      if (latency[p] > worst_latency)
        worst_latency = latency[p];
    $display("FIGURE refresh_cycles %0d", refresh_max);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (refresh_max == 0 || refresh_max > REFRESH_LIMIT)
      fail($sformatf("REFRESH_MAX %0d, a refresh takes at most %0d clocks (section 6.1)", refresh_max,
                     REFRESH_LIMIT));

    // step trim, one move per window from TRIM_CFG.init
    for (int p = 0; p < PORTS; p++) begin
      step = p == 0 ? trim_move(TRIM_WINDOWS) : p == 1 ? trim_move(-TRIM_WINDOWS) : trim_move(0);
      expect_register(REG_STEP + 16'(p), 32'(step), "step trim, section 6.6");
    end

    // stop the detector, then clear REFRESH_MAX
    write_register(REG_CTRL, scene.ctrl & ~32'h1);
    clocks(64);
    read_register(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS 0x%08h, engine still busy after det_enable was cleared (section 6.1)", status));
    write_register(REG_REFRESH_MAX, 32'h0);
    expect_register(REG_REFRESH_MAX, 32'h0, "a write clears it, section 8");
  endtask

  // The second pass follows a core reset in mid-stream and must repeat the
  // first, so that no lane register escapes the reset.
  task automatic run_passthrough();
    load_expected_cln();
    power_on();
    start_streams();
    check_register_map();
    wait_compared();
    report_compared();

    @(posedge clk);
    rst_n = 1'b0;
    forget_streams();
    repeat (6) @(posedge ring_clk);
    #1ns;
    rst_n = 1'b1;
    clocks(8);
    start_streams();
    wait_compared();
    stop_streams();
    report_compared();
  endtask

  // In test mode the reset pins act directly, so a core reset can begin and
  // end between two clock edges. The clock stops low over the pulse, which
  // keeps rst_n low for 200 ns, and a pair still in the pipeline must not
  // leave with cln_valid afterwards.
  task automatic stopped_clock_reset();
    start_streams();
    clocks(40);
    for (int p = 0; p < PORTS; p++)
      stream_on[p] = 1'b0;
    clocks(1);
    clock_hold = 1'b1;
    @(negedge clk);

    rst_n = 1'b0;
    forget_streams();
    #200ns;
    rst_n = 1'b1;
    #20ns;
    clock_hold = 1'b0;
    clocks(3 * LATENCY);
  endtask

  task automatic run_shift();
    power_on();
    stopped_clock_reset();
    scan_begin();
    scan_shift(64);
  endtask

  task automatic run_capture_shift();
    int pulses [3] = '{2, 1, 3};

    power_on();
    scan_begin();
    scan_shift(8);
    foreach (pulses[i]) begin
      scan_capture(pulses[i]);
      scan_shift(8);
    end
  endtask

  // The interrupted write must come back with an error and must not reach
  // THRESHOLD later. The access right after release may go either way, but
  // CTRL must then read accordingly.
  task automatic run_rst_core();
    bit          ok;
    logic [31:0] data;

    load_expected_assign();
    power_on();
    start_streams();
    write_settings();
    load_twiddles();
    write_register(REG_TRIM_CFG, 32'h0000_0B25);
    write_register(REG_TRIM_HI, 32'h0000_1234);
    write_register(REG_TRIM_LO, 32'h0000_0011);
    start_detection();
    follow_refreshes(2);
    clocks(1000);

    // core reset inside a frame for the core
    fork
      ring.access(CMD_WRITE, REG_THRESHOLD, 32'h00AB_CDE0, ok, data);
      begin
        wait (ring.byte_index == 3);
        rst_n = 1'b0;
      end
    join
    if (ok)
      fail("write interrupted by a core reset answered with success (section 7.2)");
    ring.access(CMD_READ, REG_CTRL, '0, ok, data);
    if (ok)
      fail("read during core reset answered with success (section 7.2)");

    // release, then an access in the next ring clock
    repeat (2) @(posedge ring_clk);
    #2ns;
    rst_n = 1'b1;
    ring.access(CMD_WRITE, REG_CTRL, scene.ctrl, ok, data);
    restart_follow(0);
    $display("access in the first ring clock after release: %s", ok ? "success" : "error");
    if (ok)
      expect_register(REG_CTRL, scene.ctrl, "write answered with success");
    else begin
      expect_register(REG_CTRL, CTRL_RESET, "write answered with an error, section 7.2");
      clocks(200);
      expect_register(REG_CTRL, CTRL_RESET, "no late write, section 7.2");
      write_register(REG_CTRL, scene.ctrl);
    end
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, "interrupted write must not be performed later, section 7.2");
    expect_register(REG_TRIM_CFG, TRIM_CFG_RESET, "reset value, section 11");
    expect_register(REG_TRIM_HI, TRIM_HI_RESET, "reset value, section 11");
    expect_register(REG_TRIM_LO, TRIM_LO_RESET, "reset value, section 11");
    expect_register(REG_REFRESH_MAX, 32'h0, "reset value, section 11");
    expect_register(REG_REFRESH_CNT, 32'h0, "reset value, section 11");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(REG_STEP + 16'(p), 32'h4, "reset value, section 11");
      for (int c = 0; c < NOTCH_CHANNELS; c++)
        expect_register(REG_ASSIGN + 16'(4 * p + c), 32'h0, "reset value, section 11");
    end
    follow_refreshes(5);
    reset_in_window_write(200);
  endtask

  // The core reset falls just after the last byte of a TWIDDLE write, while
  // the node waits for the core. The table survives the reset, so the word
  // must hold either the old or the new value.
  task automatic reset_in_window_write(input int k);
    bit          ok;
    logic [31:0] data;
    logic [31:0] value;

    value = ~twiddle(k);
    fork
      ring.access(CMD_WRITE, REG_TWIDDLE + 16'(k), value, ok, data);
      begin
        wait (ring.byte_index == 6);
        wait (ring.byte_index == -1);
        @(posedge ring_clk);
        #5ns;
        rst_n = 1'b0;
      end
    join
    if (ok)
      fail("write answered with success although the core entered reset during the access (section 7.2)");

    repeat (6) @(posedge ring_clk);
    #2ns;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    read_register(REG_TWIDDLE + 16'(k), data);
    if (data !== twiddle(k) && data !== value)
      fail($sformatf("TW[%0d] 0x%08h after a write cut by the core reset, neither 0x%08h nor 0x%08h (section 7.2)",
                     k, data, twiddle(k), value));
    write_register(REG_TWIDDLE + 16'(k), twiddle(k));
  endtask

  task automatic run_rst_ring();
    bit          ok;
    logic [31:0] data;
    logic [55:0] response;
    int          cycle;

    load_expected_assign();
    power_on();
    start_streams();
    write_settings();
    load_twiddles();
    start_detection();
    follow_refreshes(2);
    clocks(2 * WINDOW_PAIRS);
    check_cancellation(0, "before the ring reset", 1'b1);
    ring.forward(6'h07, 48'h0123_4567_89AB);

    // ring reset asserted with byte 2 and released with byte 4 of a write
    ring.send({CMD_WRITE, NODE, REG_THRESHOLD, 32'h0000_1234}, 2, 4);
    ring.access(CMD_READ, REG_THRESHOLD, '0, ok, data);
    if (!ok)
      fail("read in the first ring clock after the broken frame answered with an error (section 7.3)");
    else if (data !== scene.threshold)
      fail($sformatf("THRESHOLD 0x%08h after the broken frame, expected 0x%08h (section 7.3)", data,
                     scene.threshold));

    ring.forward(6'h3E, 48'hFEDC_BA98_7654);
    expect_register(REG_CTRL, scene.ctrl, "ring reset leaves the core registers, section 7.3");

    // a frame that ends early, then a request behind a pending response
    ring.send({CMD_WRITE, NODE, REG_THRESHOLD, 32'h0000_5678}, -1, -1, 5);
    ring.expect_silence(40, "answer to a frame that ended early (section 7.1)");
    ring.send({CMD_READ, NODE, REG_ID, 32'h0});
    ring.send({CMD_WRITE, NODE, REG_THRESHOLD, 32'h0000_9ABC});
    ring.receive(response, cycle, ok);
    if (!ok || response !== {CMD_OK, NODE, REG_ID, ID_VALUE})
      fail($sformatf("response %014h to a read of ID followed by a second request (section 7.2)", response));
    ring.expect_silence(40, "answer to a request behind a pending response (section 7.2)");
    expect_register(REG_THRESHOLD, scene.threshold, "dropped requests write nothing, sections 7.1, 7.2");
    request_behind_window(16'h00B4, 91);

    // a write whose header meets the second ring edge after the release
    ring.pulse_reset(3);
    ring.send({CMD_WRITE, NODE, REG_THRESHOLD, 32'h0000_4321});
    ring.expect_silence(40, "answer to a frame that started before the node left reset (section 7.3)");
    expect_register(REG_THRESHOLD, scene.threshold, "a frame that starts before the release is ignored, section 7.3");
    busy_output_frames();
    ring_reset_in_access(77);
    check_cancellation(0, "after the ring reset", 1'b1);
  endtask

  // A POWER read, which the detector may hold back for up to 520 clocks,
  // and at once a TWIDDLE write. The write arrives while the read's response
  // is pending, so only the read is answered and the table keeps its word.
  task automatic request_behind_window(input logic [10:0] offset, input int k);
    logic [55:0] response;
    int          cycle;
    bit          ok;

    ring.send({CMD_READ, NODE, REG_POWER + 16'(offset), 32'h0});
    ring.send({CMD_WRITE, NODE, REG_TWIDDLE + 16'(k), ~twiddle(k)});
    ring.receive(response, cycle, ok);
    if (!ok || response[55:32] !== {CMD_OK, NODE, REG_POWER + 16'(offset)})
      fail($sformatf("response %014h to a POWER read followed by a TWIDDLE write (section 7.2)", response));
    ring.expect_silence(40, "answer to a request behind a window access (section 7.2)");
    expect_register(REG_TWIDDLE + 16'(k), twiddle(k), "a request behind a window access writes nothing, section 7.2");
  endtask

  // Headers that meet the first and the last byte of a response on the
  // output, a request to this node and then a frame for another node.
  task automatic busy_output_frames();
    logic [55:0] response;
    int          cycle;
    bit          ok;

    ring.send({CMD_READ, NODE, REG_ID, 32'h0});
    ring.wait_output(1);
    ring.send({CMD_READ, NODE, REG_CTRL, 32'h0}, -1, -1, 7, 1'b1);
    ring.receive(response, cycle, ok);
    if (!ok || response !== {CMD_OK, NODE, REG_ID, ID_VALUE})
      fail($sformatf("response %014h to a read of ID (section 7.2)", response));
    ring.expect_silence(40, "answer to a request whose header met a response on the output (section 7.2)");

    ring.send({CMD_READ, NODE, REG_THRESHOLD, 32'h0});
    ring.wait_output(7);
    ring.send({CMD_WRITE, 6'h2A, 48'h5A5A_0F0F_C3C3}, -1, -1, 7, 1'b1);
    ring.receive(response, cycle, ok);
    if (!ok || response !== {CMD_OK, NODE, REG_THRESHOLD, scene.threshold})
      fail($sformatf("response %014h to a read of THRESHOLD (section 7.2)", response));
    ring.expect_silence(40, "frame for another node whose header met the last byte of a response (section 7.2)");
    after_response_frames();
  endtask

  // Headers in the ring clock after the last byte of a response, a frame for
  // another node and then a request to this node. Both are taken as usual.
  task automatic after_response_frames();
    logic [55:0] passing;
    logic [55:0] response;
    logic [55:0] seen;
    int          cycle;
    int          seen_cycle;
    bit          ok;

    // frame for another node
    passing = {CMD_WRITE, 6'h15, 48'hA5C3_3C5A_0FF0};
    ring.send({CMD_READ, NODE, REG_ID, 32'h0});
    ring.wait_output(7);
    @(negedge ring_clk);
    ring.send(passing, -1, -1, 7, 1'b1);
    ring.receive(response, cycle, ok);
    if (!ok || response !== {CMD_OK, NODE, REG_ID, ID_VALUE})
      fail($sformatf("response %014h to a read of ID (section 7.2)", response));
    if (ring.sent_cycle != cycle + 7)
      fail($sformatf("header of the next frame sent %0d ring clocks after the response started, not 7",
                     ring.sent_cycle - cycle));
    ring.receive(seen, seen_cycle, ok);
    if (!ok)
      fail("frame for another node in the clock after the last byte of a response not forwarded (section 7.2)");
    else if (seen !== passing)
      fail($sformatf("frame %014h after the last byte of a response forwarded as %014h (section 7.2)", passing,
                     seen));
    else if (seen_cycle != ring.sent_cycle + 1)
      fail($sformatf("frame after the last byte of a response forwarded %0d ring clocks later, not 1 (section 7.2)",
                     seen_cycle - ring.sent_cycle));
    else if (seen_cycle < cycle + 8)
      fail("forwarded frame follows the response without a clock with ring_tx_valid low (section 7.1)");

    // request to this node
    ring.send({CMD_READ, NODE, REG_ID, 32'h0});
    ring.wait_output(7);
    @(negedge ring_clk);
    ring.send({CMD_READ, NODE, REG_THRESHOLD, 32'h0}, -1, -1, 7, 1'b1);
    ring.receive(response, cycle, ok);
    if (!ok || response !== {CMD_OK, NODE, REG_ID, ID_VALUE})
      fail($sformatf("response %014h to a read of ID (section 7.2)", response));
    ring.receive(response, cycle, ok);
    if (!ok)
      fail("request whose header followed the last byte of a response was not answered (section 7.2)");
    else if (response !== {CMD_OK, NODE, REG_THRESHOLD, scene.threshold})
      fail($sformatf("response %014h to a read of THRESHOLD sent after the last byte of a response (section 7.2)",
                     response));
  endtask

  // A ring reset while the core is still reading a TWIDDLE word. The next
  // request must receive its own response, not the result of the dropped one.
  task automatic ring_reset_in_access(input int k);
    bit          ok;
    logic [31:0] data;

    ring.reset_after_request({CMD_READ, NODE, REG_TWIDDLE + 16'(k), 32'h0}, 30ns, 3);
    repeat (4) @(posedge ring_clk);
    ring.access(CMD_READ, REG_THRESHOLD, '0, ok, data);
    if (!ok || data !== scene.threshold)
      fail($sformatf("read of THRESHOLD after a ring reset inside an access: %s, 0x%08h (sections 7.2, 7.3)",
                     ok ? "success" : "error", data));
    expect_register(REG_TWIDDLE + 16'(k), twiddle(k), "a ring reset leaves the core unchanged, section 7.3");
  endtask

  task automatic ring_traffic();
    logic [31:0] value;

    value = 32'h0000_0100;
    while (!traffic_stop) begin
      write_register(REG_THRESHOLD, value);
      expect_register(REG_THRESHOLD, value, "register readback");
      write_register(REG_TRIM_HI, value);
      expect_register(REG_TRIM_HI, value & 32'h0000_FFFF, "unused bits read as 0, section 8");
      expect_register(REG_ID, ID_VALUE, "section 8");
      value += 32'h0001_0203;
    end
  endtask

  task automatic run_rst_tap();
    logic [3:0]  captured;
    logic [63:0] out;
    logic [63:0] again;

    load_expected_cln();
    power_on();
    start_streams();
    traffic_stop = 1'b0;
    fork
      ring_traffic();
      begin
        tap.idle_from_any();
        tap.shift_ir(IR_BYPASS, captured);
        if (captured !== IR_CAPTURE)
          fail($sformatf("instruction register captured %b, expected 0001 (section 9)", captured));
        tap.shift_dr(8, 64'hA5, out);
        if (out[7:0] !== 8'h4A)
          fail($sformatf("BYPASS returned 0x%02h for 0xA5, expected 0x4A (section 9)", out[7:0]));
        tap.shift_ir(4'b0110, captured);
        tap.shift_dr(8, 64'h3C, out);
        if (out[7:0] !== 8'h78)
          fail($sformatf("unknown instruction returned 0x%02h for 0x3C, BYPASS gives 0x78 (section 9)", out[7:0]));
        clocks(600);

        // test reset inside Shift-DR, then IDCODE from Test-Logic-Reset
        tap.reset_in_shift_dr(5);
        tap.move(1'b0);
        tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE 0x%08h after trst_n, expected 0x%08h (sections 9, 11)", out[31:0], IDCODE_VALUE));
        tap.shift_ir(IR_IDCODE, captured);
        tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE instruction returned 0x%08h (section 9)", out[31:0]));
        tap.paused_scans(IR_IDCODE, 32, 12, out, again);
        if (out[31:0] !== IDCODE_VALUE || again[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE 0x%08h through Pause-DR and 0x%08h from Update-DR (section 9)", out[31:0],
                         again[31:0]));

        // instruction scans through Pause-IR
        tap.shift_ir(IR_BYPASS, captured);
        tap.paused_ir(IR_IDCODE, 2, captured);
        if (captured !== IR_CAPTURE)
          fail($sformatf("instruction register captured %b in a paused scan, expected 0001 (section 9)", captured));
        tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE 0x%08h after an instruction scan through Pause-IR (section 9)", out[31:0]));
        tap.paused_ir(IR_BYPASS, 4, captured);
        tap.shift_dr(8, 64'hC3, out);
        if (out[7:0] !== 8'h86)
          fail($sformatf("BYPASS returned 0x%02h for 0xC3 after Exit2-IR to Update-IR, expected 0x86 (section 9)",
                         out[7:0]));

        // updates with nothing shifted: the captured 0001 selects IDCODE,
        // and the captured 0 of MBIST_CTRL starts nothing
        tap.update_ir_unshifted();
        tap.shift_dr(32, '0, out);
        if (out[31:0] !== IDCODE_VALUE)
          fail($sformatf("DR scan returned 0x%08h after an unshifted IR update, IDCODE expected (section 9)",
                         out[31:0]));
        tap.shift_ir(IR_MBIST_CTRL, captured);
        tap.update_dr_unshifted();
        tap.shift_ir(IR_MBIST_STAT, captured);
        tap.shift_dr(11, '0, out);
        if (out[10:0] !== '0)
          fail($sformatf("MBIST_STAT 0x%03h after an unshifted MBIST_CTRL update, BIST must not start (section 9)",
                         out[10:0]));
        clocks(300);
        traffic_stop = 1'b1;
      end
    join
    wait_compared();
    stop_streams();
    report_compared();
  endtask

  // With +mbist_fault=M, which only make mbist-netlist gives together with
  // its bound fault module, one read bit of memory M is stuck and exactly
  // that memory's fail flag is expected.
  task automatic run_mbist();
    logic [3:0]  captured;
    logic [63:0] status;
    logic [31:0] value;
    logic [8:0]  expected_fail;
    int          started_edge;
    int          faulty;

    expected_fail = '0;
    if ($value$plusargs("mbist_fault=%d", faulty))
      expected_fail[faulty] = 1'b1;

    if (expected_fail == '0)
      load_expected_assign();
    power_on();
    start_streams();
    write_settings();
    load_twiddles();
    start_detection();
    clocks(2000);

    // start through MBIST_CTRL, poll MBIST_STAT
    tap.idle_from_any();
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(1, 64'h1, status);
    started_edge = edge_count;
    if (status[0] !== 1'b0)
      fail("MBIST_CTRL captured 1, expected 0 (section 9)");
    read_register(REG_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h just after the BIST start, running expected (section 8)", value));
    tap.shift_ir(IR_MBIST_STAT, captured);
    tap.shift_dr(11, '0, status);
    if (status[1:0] !== 2'b01 || status[10:2] !== '0)
      fail($sformatf("MBIST_STAT 0x%03h just after the start, running alone expected (section 9)", status[10:0]));
    do begin
      clocks(1000);
      tap.shift_dr(11, '0, status);
      if (edge_count - started_edge > 100_000) begin
        fail($sformatf("MBIST_STAT 0x%03h, BIST not done after %0d clocks", status[10:0], edge_count - started_edge));
        finish_run();
      end
    end while (status[1] !== 1'b1);
    $display("memory BIST done within %0d clocks, MBIST_STAT 0x%03h", edge_count - started_edge, status[10:0]);
    if (status[0] !== 1'b0)
      fail("MBIST_STAT shows running together with done (section 9)");
    for (int m = 0; m < 9; m++)
      if (status[2 + m] !== expected_fail[m])
        fail($sformatf("memory %0d fail flag %b, expected %b (section 9)", m, status[2 + m], expected_fail[m]));

    read_register(REG_CTRL, value);
    if (value[0] !== 1'b0)
      fail($sformatf("CTRL 0x%08h after BIST, det_enable must be 0 (section 10)", value));
    read_register(REG_STATUS, value);
    if (value[3:1] !== {expected_fail != '0, 2'b10})
      fail($sformatf("STATUS 0x%08h after BIST, expected done with failure %b (section 8)", value,
                     expected_fail != '0));

    // A memory with a stuck bit gives wrong spectra, so the run ends here
    if (expected_fail != '0)
      return;

    // detection again from a reloaded table
    load_twiddles();
    start_detection();
    follow_refreshes(5);
    check_all_ports("after BIST");
    reset_in_bist();
  endtask

  // March C- writes ones over the whole twiddle table within 1,536 clocks of
  // BIST_EN rising and starts writing zeros again at 3,072 (section 10). A
  // core reset in between ends the run and keeps what it wrote (section 11).
  task automatic reset_in_bist();
    logic [3:0]  captured;
    logic [63:0] status;
    int          started_edge;
    int          reset_edge;

    tap.idle_from_any();
    tap.shift_ir(IR_MBIST_CTRL, captured);
    tap.shift_dr(1, 64'h1, status);
    started_edge = edge_count;
    clocks(2300);
    @(posedge clk);
    rst_n = 1'b0;
    reset_edge = edge_count;
    forget_streams();
    repeat (6) @(posedge ring_clk);
    #2ns;
    rst_n = 1'b1;
    clocks(20);
    $display("core reset %0d clocks after the BIST start", reset_edge - started_edge);

    expect_register(REG_STATUS, 32'h0, "a core reset ends memory BIST, section 11");
    for (int k = 0; k < 256; k += 85)
      expect_register(REG_TWIDDLE + 16'(k), 32'hFFFF_FFFF, "ones of the second March element kept over a core reset, sections 10 and 11");
  endtask

  // Port 0 captures the first 512 pairs of the stream, so its first
  // averages are those of the model's first block.
  task automatic run_det_first();
    bit          ok;
    logic [31:0] data;

    load_expected_assign();
    load_expected_power(4'b0001);
    power_on();
    write_settings();
    load_twiddles();
    start_streams();
    clocks(64);

    // core reset alone in mid-stream, then enable at once and start the
    // samples again from pair 0 only after the enable, so that port 0's
    // request comes before any block is complete and must wait for the
    // first one (section 6.2)
    @(posedge clk);
    rst_n = 1'b0;
    forget_streams();
    repeat (6) @(posedge ring_clk);
    #2ns;
    rst_n = 1'b1;
    restart_follow(0);
    ring.access(CMD_WRITE, REG_CTRL, scene.ctrl, ok, data);
    if (!ok)
      write_register(REG_CTRL, scene.ctrl);
    clocks(64);
    start_streams();
    follow_refreshes(5);
    run_frozen("det_frozen");
    run_block_lock();
  endtask

  // Port 0 carries one tone whose bin changes at every block boundary, so a
  // block's bin names it. The detector is enabled 128 pairs into block 3 and
  // reads block 2 while the writer ends block 3, which must then be written
  // again (section 6.2). The stream stops before that block is complete, so
  // port 0's next refresh must read block 2 again and bin 136 (block 3) must
  // stay empty.
  task automatic run_block_lock();
    int          block_bins [5] = '{40, 72, 104, 136, 168};
    logic [31:0] read_power;
    logic [31:0] ended_power;

    restart_core("det_first");
    compare_on = 1'b0;
    scene.port[0].tones       = 0;
    scene.port[0].has_channel = 1'b0;
    scene.port[0].has_noise   = 1'b0;
    add_tone(scene.port[0], real'(block_bins[0]), 1500.0, 0.0);
    pair_limit[0] = 2400;
    clocks(8);
    start_streams();
    fork
      for (int b = 1; b < 5; b++) begin
        wait (pair_count[0] == 512 * b);
        scene.port[0].tone_bin[0] = real'(block_bins[b]);
      end
    join_none

    wait (pair_count[0] == 3 * 512 + 128);
    write_register(REG_CTRL, scene.ctrl);
    if (pair_count[0] >= 4 * 512 - 64)
      fail($sformatf("detector enabled at port 0 pair %0d, too late for the test", pair_count[0]));
    wait_refreshes(5);

    read_register(REG_POWER + 16'(block_bins[2]), read_power);
    read_register(REG_POWER + 16'(block_bins[3]), ended_power);
    $display("port 0 after two refreshes: bin %0d power %0d, bin %0d power %0d", block_bins[2], read_power,
             block_bins[3], ended_power);
    if (read_power == 0 || ended_power > read_power / 64)
      fail($sformatf("port 0 bin %0d power %0d against bin %0d power %0d: the second refresh must read block 2 again (section 6.2)",
                     block_bins[3], ended_power, block_bins[2], read_power));
  endtask

  // ---------------------------------------------------------------------------
  // Frozen capture blocks
  // ---------------------------------------------------------------------------
  // Power words are {port and bin, average}, the same number per port in
  // port order. Reads take the ports in turn, and a TWIDDLE or CTRL read
  // follows most of them, so that a window access held back by the detector
  // must still return its own word and not that of the access before it.
  task automatic check_frozen_windows(input int entries, input int ports);
    int entry;
    int k;

    for (int i = 0; i < entries; i++) begin
      entry = 2 * ((i % ports) * (entries / ports) + i / ports);
      expect_register(REG_POWER + 16'(frozen_power[entry][10:0]), frozen_power[entry + 1],
                      $sformatf("port %0d bin %0d, first average of the newest complete block, sections 6.2, 6.4",
                                frozen_power[entry][10:9], frozen_power[entry][8:0]));
      k = (i * 41 + 7) % 256;
      case (i % 3)
        0:       expect_register(REG_TWIDDLE + 16'(k), twiddle(k), "TW between POWER reads, section 8");
        1:       expect_register(REG_CTRL, scene.ctrl, "CTRL between POWER reads, section 8");
        default: ;
      endcase
    end
  endtask

  // Power words of a file. An entry's first word is a POWER offset, so the
  // fill value of all ones marks the end of the file.
  task automatic load_frozen_power(input string name, output int words);
    for (int i = 0; i < FROZEN_WORDS; i++)
      frozen_power[i] = '1;
    require_file(name);
    $readmemh(name, frozen_power);
    words = 0;
    while (words < FROZEN_WORDS && frozen_power[words] != '1)
      words += 2;
  endtask

  // Core reset in mid-stream, then the next scenario from pair 0.
  task automatic restart_core(input string name);
    @(posedge clk);
    rst_n = 1'b0;
    forget_streams();
    repeat (6) @(posedge ring_clk);
    #2ns;
    rst_n = 1'b1;
    scene = scenario(name);
  endtask

  task automatic wait_frozen();
    bit stopped;

    do begin
      clocks(64);
      stopped = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (pair_count[p] < pair_limit[p])
          stopped = 1'b0;
    end while (!stopped);
  endtask

  task automatic wait_refreshes(input int count);
    logic [31:0] value;
    int          started_edge;

    started_edge = edge_count;
    do begin
      clocks(POLL_CLOCKS);
      read_register(REG_REFRESH_CNT, value);
      if (edge_count - started_edge > count * (REFRESH_LIMIT + 2 * WINDOW_PAIRS)) begin
        fail($sformatf("REFRESH_CNT %0d after %0d clocks, %0d refreshes expected (section 6.1)", value,
                       edge_count - started_edge, count));
        finish_run();
      end
    end while (value < count);
  endtask

  // Every stream stops at a known pair before det_enable is set, so each
  // refresh reads the port's last complete block and every average equals
  // its power. A port without a stream stops the detector at its refresh.
  // The detector stays on during the reads and is then cleared. The resumed
  // streams run on the settings of the refresh, predictor and DC shift
  // included, which the model predicts bit for bit.
  task automatic run_frozen(input string name);
    logic [31:0] value;
    logic [31:0] assigned [16];
    logic [3:0]  streamed;
    int          words;
    string       file;

    restart_core(name);
    streamed = '0;
    for (int p = 0; p < PORTS; p++) begin
      compare_pairs[p] = scene.port[p].freeze + scene.port[p].resume;
      streamed[p]      = scene.port[p].freeze > 0;
    end
    load_expected_cln(name);
    load_frozen_power({"tests/cases/", name, "_power.hex"}, words);
    for (int i = 0; i < 16; i++)
      assigned[i] = '0;
    file = {"tests/cases/", name, "_assign.hex"};
    if (file_exists(file))
      $readmemh(file, assigned);
    clocks(8);

    // streams up to their freeze points
    for (int p = 0; p < PORTS; p++)
      pair_limit[p] = scene.port[p].freeze;
    start_streams();
    wait_frozen();

    // one refresh of every port with a stream
    write_settings();
    write_register(REG_CTRL, scene.ctrl);
    wait_refreshes($countones(streamed));

    check_frozen_windows(words / 2, $countones(streamed));
    read_register(REG_STATUS, value);
    if (value[7:4] !== streamed)
      fail($sformatf("STATUS 0x%08h, ports %b should have a valid average (section 8)", value, streamed));
    for (int p = 0; p < PORTS; p++) begin
      expect_register(REG_STEP + 16'(p), 32'(scene.trim_cfg[3:0]), "TRIM_CFG.init after det_enable, section 6.6");
      for (int c = 0; c < NOTCH_CHANNELS; c++)
        expect_register(REG_ASSIGN + 16'(4 * p + c), assigned[4 * p + c], "assignment of the model, section 6.5");
    end

    // detector off, then the rest of every stream
    write_register(REG_CTRL, scene.ctrl & ~32'h1);
    for (int p = 0; p < PORTS; p++)
      pair_limit[p] = compare_pairs[p];
    wait_compared();
    report_compared();
  endtask

  // Port 0 stops after a tone at bin 511, and every TWIDDLE word is written
  // with a value outside the documented table. Split butterfly 1 then gives
  // bin 1 an imaginary part between 2^15 and 2^16, whose power the first
  // refresh must store exactly (sections 6.3, 6.4).
  task automatic run_split_table();
    int words;

    restart_core("split_table");
    compare_on = 1'b0;
    load_frozen_power("tests/cases/split_table_power.hex", words);
    clocks(8);
    for (int p = 0; p < PORTS; p++)
      pair_limit[p] = scene.port[p].freeze;
    start_streams();
    for (int k = 0; k < 256; k++)
      write_register(REG_TWIDDLE + 16'(k), SPLIT_TWIDDLE);
    wait_frozen();

    write_settings();
    write_register(REG_CTRL, scene.ctrl);
    wait_refreshes(1);
    for (int i = 0; i < words; i += 2)
      expect_register(REG_POWER + 16'(frozen_power[i][10:0]), frozen_power[i + 1],
                      $sformatf("port 0 bin %0d of the table 0x%08h, sections 6.3, 6.4", frozen_power[i][8:0],
                                SPLIT_TWIDDLE));
    write_register(REG_CTRL, scene.ctrl & ~32'h1);
  endtask

  // A notch's step changes while port 0's stream runs (interface
  // specification, sections 5.1, 5.2 and 6.6). A frozen first refresh clears
  // a channel onto the tone at bin 256 with step 15 (TRIM_CFG.init), under
  // which the lane settles into a state that repeats every two clocks with
  // errors that move no weight. det_enable is then cleared and set again
  // with TRIM_CFG.init 0 and a DC shift of 2, and port 0's next refresh keeps
  // the channel and applies both while the stream runs. The new DC shift
  // marks the apply's clock in the output, and the step must act from that
  // same apply: a lane that takes the step from its shadow register, one to
  // three clocks early, gives a stream that equals no transient of the model.
  task automatic run_step_change();
    int          words;
    int          started_edge;
    int          entry;
    bit          matched;
    bit          eligible;

    restart_core("step_change");
    for (int p = 0; p < PORTS; p++)
      compare_pairs[p] = 0;
    require_file("tests/cases/step_change_step.hex");
    for (int i = 0; i < STEP_WORDS; i++)
      step_words[i] = '1;
    $readmemh("tests/cases/step_change_step.hex", step_words);
    step_gap    = int'(step_words[0]);
    step_shown  = int'(step_words[1]);
    step_length = int'(step_words[2]);
    if (step_length < 1 || step_length > 64 || step_shown > CLN_PAIRS || step_words[step_entry(1, 1) + step_length] === '1) begin
      fail($sformatf("tests/cases/step_change_step.hex: %0d transient pairs, %0d history pairs", step_length, step_shown));
      finish_run();
    end
    compare_pairs[0] = step_shown;
    load_expected_cln("step_change");
    if (!two_streams[0])
      fail("tests/cases/step_change_cln_p0_odd.hex is missing");
    load_frozen_power("tests/cases/step_change_power.hex", words);
    step_on        = 1'b1;
    step_armed     = 1'b0;
    step_gap_done  = 1'b0;
    step_odd       = 1'b0;
    step_done      = 1'b0;
    step_deviation = -1;
    step_bad       = '{0, 0};
    clocks(8);

    // frozen first refresh: a cleared channel on bin 256 at step 15
    for (int p = 0; p < PORTS; p++)
      pair_limit[p] = scene.port[p].freeze;
    start_streams();
    wait_frozen();
    write_settings();
    write_register(REG_CTRL, scene.ctrl);
    wait_refreshes(1);
    for (int i = 0; i < words; i += 2)
      expect_register(REG_POWER + 16'(frozen_power[i][10:0]), frozen_power[i + 1],
                      $sformatf("port 0 bin %0d, first average of block 0, sections 6.2, 6.4", frozen_power[i][8:0]));
    expect_register(REG_ASSIGN, 32'h8000_0100, "assignment of the model, section 6.5");
    expect_register(REG_STEP, 32'(scene.trim_cfg[3:0]), "TRIM_CFG.init after det_enable, section 6.6");

    // the rest of the stream, through the histories into the steady state
    pair_limit[0] = NO_LIMIT;
    wait_compared();
    report_compared();

    // step 0 and DC shift 2 at port 0's next refresh, on the running stream
    write_register(REG_CTRL, scene.ctrl & ~32'h1);
    write_register(REG_TRIM_CFG, STEP_TRIM_CFG);
    step_armed   = 1'b1;
    started_edge = edge_count;
    write_register(REG_CTRL, STEP_CTRL);
    while (!step_done) begin
      clocks(64);
      if (edge_count - started_edge > REFRESH_LIMIT + 2 * WINDOW_PAIRS + 2000) begin
        fail($sformatf("port 0 output unchanged %0d clocks after det_enable was set with a new step and DC shift (sections 6.1, 8)",
                       edge_count - started_edge));
        break;
      end
    end
    expect_register(REG_STEP, 32'(STEP_TRIM_CFG[3:0]), "TRIM_CFG.init after det_enable, section 6.6");
    expect_register(REG_ASSIGN, 32'h8000_0100, "channel kept on its bin, section 6.5");
    write_register(REG_CTRL, STEP_CTRL & ~32'h1);
    step_on = 1'b0;
    stop_streams();

    if (step_done) begin
      matched  = 1'b0;
      eligible = 1'b0;
      for (int k = 0; k < 2; k++) begin
        entry = step_entry(step_odd, k);
        if (int'(step_words[entry]) != step_deviation % 2)
          continue;
        eligible = 1'b1;
        $display("port 0: output left the steady pattern at pair %0d, %0d of %0d pairs differ from the %s history's transient %0d",
                 step_deviation, step_bad[k], step_length, step_history(), k);
        if (step_bad[k] == 0)
          matched = 1'b1;
      end
      if (!eligible)
        fail($sformatf("port 0: output left the steady pattern at pair %0d, a parity without a transient of the model",
                       step_deviation));
      else if (!matched) begin
        for (int k = 0; k < 2; k++) begin
          entry = step_entry(step_odd, k);
          if (int'(step_words[entry]) != step_deviation % 2)
            continue;
          fail($sformatf("port 0: %0d of %0d pairs from pair %0d differ from the model's stream with the step and DC shift applied together, first at pair %0d (sections 5.1, 5.2)",
                         step_bad[k], step_length, step_deviation, step_first_bad[k]));
          for (int i = 0; i < step_length && i < 12; i++)
            $display("  pair %0d: cln_data 0x%06h, model 0x%06h%s", step_deviation + i, step_seen[i],
                     24'(step_words[entry + 1 + i]), step_seen[i] === 24'(step_words[entry + 1 + i]) ? "" : " differs");
        end
      end
    end
  endtask

  task automatic run_tone_nyquist();
    load_expected_assign();
    power_on();
    start_streams();
    write_settings();
    load_twiddles();
    start_detection();
    follow_refreshes(5);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < scene.port[p].tones; i++)
        if ($rtoi(scene.port[p].tone_bin[i]) == 256) begin
          read_assignment(p);
          if (!bin_assigned(p, 256))
            fail($sformatf("port %0d: no notch on bin 256, assignment %s (section 6.4)", p, bins_text(assign_now[p])));
        end
    check_all_ports("after one round");
    for (int p = 0; p < PORTS; p++)
      check_dc(p);
    run_frozen("nyquist_sat");
    run_step_change();
    run_split_table();
  endtask

  task automatic run_wanted_channel();
    load_expected_assign();
    power_on();
    start_streams();
    write_settings();
    load_twiddles();
    start_detection();
    follow_refreshes(5);
    for (int p = 0; p < PORTS; p++) begin
      read_assignment(p);
      for (int c = 0; c < NOTCH_CHANNELS; c++)
        if (assign_now[p][c][31])
          fail($sformatf("port %0d channel %0d assigned to bin %0d below THRESHOLD", p, c, assign_now[p][c][8:0]));
    end
    clocks(2 * WINDOW_PAIRS);
    fork
      check_channel_power(0, 4);
      check_channel_power(1, 4);
      check_channel_power(2, 4);
      check_channel_power(3, 4);
    join
  endtask

  task automatic run_tone_hold();
    load_expected_assign();
    power_on();
    start_streams();
    write_settings();
    load_twiddles();
    start_detection();
    tracking = 1'b1;
    fork
      begin
        follow_refreshes(14);
        tracking = 1'b0;
      end
      track_cancellation(0);
      track_cancellation(1);
      track_cancellation(2);
      track_cancellation(3);
    join
    report_worst();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    period_ns = 9.765625;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    core_half    = period_ns / 2.0 * 1ns;
    core_quarter = period_ns / 4.0 * 1ns;
    scene        = scenario(test_name);

    rst_n       = 1'b1;
    clock_hold  = 1'b0;
    fb_valid    = 1'b0;
    fb_data     = '0;
    test_mode   = test_name == "shift" || test_name == "capture_shift";
    scan_en     = 1'b0;
    scan_in     = '0;
    feedback_on    = 1'b0;
    feedback_words = 0;
    compare_on  = 1'b0;
    tracking    = 1'b0;
    step_on     = 1'b0;
    restart_follow(0);
    for (int p = 0; p < PORTS; p++) begin
      power_ports[p] = 1'b0;
      adc_data[p]    = IDLE_PAIR;
      adc_valid[p]   = 1'b0;
      stream_on[p]   = 1'b0;
      started[p]     = 1'b0;
      pair_count[p]  = 0;
      pair_limit[p]  = NO_LIMIT;
      first_edge[p]  = 0;
      compare_pairs[p] = CLN_PAIRS;
      two_streams[p] = 1'b0;
      latency[p]     = 0;
      last_output[p] = -1;
      compared[p]    = 0;
      mismatches[p]  = 0;
      windows[p]     = 0;
      for (int i = 0; i < MAX_TONES; i++)
        worst_db[p][i] = 200.0;
      for (int s = 0; s < SLOTS; s++)
        slot_valid[p][s] = 1'b0;
      for (int m = 0; m < HISTORY; m++)
        output_stamp[p][m] = -1;
    end

    fork
      core_clock();
      watchdog(watchdog_clocks(test_name));
    join_none

    if (!scene.known) begin
      fail($sformatf("unknown run '%s'", test_name));
      finish_run();
    end
    $display("run %s, core clock %.6f ns", test_name, period_ns);

    case (test_name)
      "workload":       run_workload();
      "passthrough":    run_passthrough();
      "shift":          run_shift();
      "capture_shift":  run_capture_shift();
      "rst_core":       run_rst_core();
      "rst_ring":       run_rst_ring();
      "rst_tap":        run_rst_tap();
      "mbist":          run_mbist();
      "det_first":      run_det_first();
      "tone_nyquist":   run_tone_nyquist();
      "wanted_channel": run_wanted_channel();
      "tone_hold":      run_tone_hold();
      default:          fail($sformatf("no sequence for run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
