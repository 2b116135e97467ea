// -----------------------------------------------------------------------------
// uic_tb_pkg.sv : bench stimulus, scenarios and register map
// -----------------------------------------------------------------------------
package uic_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PORTS          = 4;
  localparam int MAX_TONES      = 4;
  localparam int LATENCY        = 5;
  localparam int CLN_PAIRS      = 4096;
  localparam int ASSIGN_WORDS   = 36;
  localparam int POWER_WORDS    = 96;
  localparam int FROZEN_WORDS   = 256;
  localparam int WINDOW_PAIRS   = 512;
  localparam int FAILURE_LIMIT  = 40;

  localparam real PI            = 3.141592653589793;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0001;
  localparam logic [15:0] REG_STATUS      = 16'h0002;
  localparam logic [15:0] REG_THRESHOLD   = 16'h0003;
  localparam logic [15:0] REG_TRIM_CFG    = 16'h0004;
  localparam logic [15:0] REG_TRIM_HI     = 16'h0005;
  localparam logic [15:0] REG_TRIM_LO     = 16'h0006;
  localparam logic [15:0] REG_REFRESH_MAX = 16'h0008;
  localparam logic [15:0] REG_REFRESH_CNT = 16'h0009;
  localparam logic [15:0] REG_ASSIGN      = 16'h0010;
  localparam logic [15:0] REG_STEP        = 16'h0020;
  localparam logic [15:0] REG_TWIDDLE     = 16'h0100;
  localparam logic [15:0] REG_POWER       = 16'h0800;

  localparam logic [31:0] CTRL_RESET      = 32'h0000_0A80;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0001_0000;
  localparam logic [31:0] TRIM_CFG_RESET  = 32'h0000_0A14;
  localparam logic [31:0] TRIM_HI_RESET   = 32'h0000_0400;
  localparam logic [31:0] TRIM_LO_RESET   = 32'h0000_0040;

  // ---------------------------------------------------------------------------
  // Ring and TAP
  // ---------------------------------------------------------------------------
  localparam logic [1:0]  CMD_WRITE       = 2'b00;
  localparam logic [1:0]  CMD_READ        = 2'b01;
  localparam logic [1:0]  CMD_OK          = 2'b10;
  localparam logic [5:0]  NODE            = 6'h01;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT   = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1055_4943;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  string test_name = "";
  int    failures  = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s", test_name, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------
  typedef struct {
    int  tones;
    real tone_bin       [MAX_TONES];
    real tone_amplitude [MAX_TONES];
    real tone_phase     [MAX_TONES];
    bit  has_channel;
    real channel_bin;
    real channel_amplitude;
    int  channel_seed;
    bit  has_noise;
    int  noise_shift;
    int  noise_seed;
    int  dc;
    int  freeze;
    int  resume;
    int  flip_from;
    int  flip_pairs;
  } port_stimulus_t;

  typedef struct {
    bit             known;
    port_stimulus_t port [PORTS];
    logic [31:0]    ctrl;
    logic [31:0]    threshold;
    logic [31:0]    trim_cfg;
    logic [31:0]    trim_hi;
    logic [31:0]    trim_lo;
  } scenario_t;

  function automatic void add_tone(inout port_stimulus_t port, input real bin, input real amplitude,
                                   input real phase);
    port.tone_bin[port.tones]       = bin;
    port.tone_amplitude[port.tones] = amplitude;
    port.tone_phase[port.tones]     = phase;
    port.tones++;
  endfunction

  function automatic void add_channel(inout port_stimulus_t port, input real bin, input real amplitude,
                                      input int seed);
    port.has_channel       = 1'b1;
    port.channel_bin       = bin;
    port.channel_amplitude = amplitude;
    port.channel_seed      = seed;
  endfunction

  function automatic void add_noise(inout port_stimulus_t port, input int shift, input int seed);
    port.has_noise   = 1'b1;
    port.noise_shift = shift;
    port.noise_seed  = seed;
  endfunction

  function automatic void add_flip(inout port_stimulus_t port, input int from, input int pairs);
    port.flip_from  = from;
    port.flip_pairs = pairs;
  endfunction

  // Entries mirror tests/cases/scenarios.json and the runs that
  // scripts/gen_vectors.py defines itself, which the expected files are
  // generated from.
  function automatic scenario_t scenario(input string name);
    scenario_t scene;

    scene.known = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      scene.port[p].tones       = 0;
      scene.port[p].has_channel = 1'b0;
      scene.port[p].has_noise   = 1'b0;
      scene.port[p].dc          = 0;
      scene.port[p].freeze      = 0;
      scene.port[p].resume      = 0;
      scene.port[p].flip_from   = 0;
      scene.port[p].flip_pairs  = 0;
    end
    scene.ctrl      = CTRL_RESET;
    scene.threshold = THRESHOLD_RESET;
    scene.trim_cfg  = TRIM_CFG_RESET;
    scene.trim_hi   = TRIM_HI_RESET;
    scene.trim_lo   = TRIM_LO_RESET;

    case (name)
      "workload": begin
        add_tone   (scene.port[0],   96.0,  1000.0,   0.0);
        add_channel(scene.port[0],  224.0,   500.0, 44257);
        add_noise  (scene.port[0], 5,  7467);
        add_tone   (scene.port[1],   64.0,   950.0,   0.5);
        add_channel(scene.port[1],  160.0,   500.0, 14940);
        add_noise  (scene.port[1], 5, 32321);
        add_tone   (scene.port[2],  128.0,  1000.0,   2.5);
        add_channel(scene.port[2],  448.0,   500.0, 23319);
        add_noise  (scene.port[2], 5, 11411);
        add_tone   (scene.port[3],  192.0,   980.0,   1.5);
        add_channel(scene.port[3],  320.0,   500.0, 25842);
        add_noise  (scene.port[3], 5,  2925);
        scene.ctrl      = 32'h00000A83;
        scene.threshold = 32'h003D0900;
        scene.trim_cfg  = 32'h00000A26;
      end

      "passthrough": begin
        add_tone   (scene.port[0],   37.0,   700.0,  0.25);
        add_noise  (scene.port[0], 3,  4660);
        add_channel(scene.port[1],  150.0,   600.0, 11359);
        add_noise  (scene.port[1], 4, 22136);
        scene.port[1].dc = -180;
        add_tone   (scene.port[2],  401.0,   350.0,  1.75);
        add_noise  (scene.port[2], 2, 39321);
        scene.port[2].dc = 300;
        add_tone   (scene.port[3],   12.0,  1500.0,   0.0);
        add_tone   (scene.port[3],   97.0,   500.0,   2.5);
        scene.port[3].dc = 250;
      end

      "shift", "capture_shift": begin
        scene.known = 1'b1;
      end

      "rst_core": begin
        add_tone   (scene.port[0],  120.0,   600.0,   0.3);
        add_tone   (scene.port[1],  250.0,   500.0,   1.1);
        add_tone   (scene.port[1],  400.0,   650.0,   2.2);
        add_tone   (scene.port[2],  300.0,   700.0,   0.0);
        add_tone   (scene.port[3],   60.0,   550.0,   1.7);
        add_tone   (scene.port[3],  470.0,   600.0,   0.9);
        scene.ctrl      = 32'h00000A81;
      end

      "rst_ring": begin
        add_tone   (scene.port[0],  180.0,   700.0,   0.4);
        add_noise  (scene.port[0], 6, 21845);
        add_tone   (scene.port[1],   90.0,   600.0,   0.1);
        add_noise  (scene.port[1], 6, 26214);
        add_tone   (scene.port[2],  330.0,   650.0,   1.2);
        add_noise  (scene.port[2], 6, 30583);
        add_tone   (scene.port[3],  410.0,   620.0,   2.3);
        add_noise  (scene.port[3], 6, 34952);
        scene.ctrl      = 32'h00000A81;
        scene.threshold = 32'h003D0900;
      end

      "rst_tap": begin
        add_tone   (scene.port[0],   37.0,   700.0,  0.25);
        add_noise  (scene.port[0], 3,  4660);
        add_channel(scene.port[1],  150.0,   600.0, 11359);
        add_noise  (scene.port[1], 4, 22136);
        scene.port[1].dc = -180;
        add_tone   (scene.port[2],  401.0,   350.0,  1.75);
        add_noise  (scene.port[2], 2, 39321);
        scene.port[2].dc = 300;
        add_tone   (scene.port[3],   12.0,  1500.0,   0.0);
        add_tone   (scene.port[3],   97.0,   500.0,   2.5);
        scene.port[3].dc = 250;
      end

      "mbist": begin
        add_tone   (scene.port[0],  100.0,   650.0,   0.6);
        add_tone   (scene.port[1],  220.0,   700.0,   1.9);
        add_tone   (scene.port[1],  380.0,   560.0,   0.2);
        add_tone   (scene.port[2],  140.0,   600.0,   2.7);
        add_tone   (scene.port[3],  260.0,   640.0,   1.0);
        add_tone   (scene.port[3],  500.0,   600.0,   2.0);
        scene.ctrl      = 32'h00000A81;
        scene.threshold = 32'h003D0900;
      end

      "det_first": begin
        add_tone   (scene.port[0],   48.0,   700.0,   0.2);
        add_tone   (scene.port[0],  300.0,   600.0,   1.4);
        add_channel(scene.port[0],  176.0,   400.0, 15420);
        add_noise  (scene.port[0], 5, 24929);
        add_tone   (scene.port[1],  110.0,   650.0,   2.1);
        add_tone   (scene.port[1],  390.0,   720.0,   0.8);
        add_tone   (scene.port[1],  250.0,   300.0,   1.0);
        add_noise  (scene.port[1], 5, 25186);
        add_tone   (scene.port[2],   16.0,   600.0,   0.0);
        add_tone   (scene.port[2],  496.0,   650.0,   1.1);
        add_channel(scene.port[2],  256.0,   400.0, 15677);
        add_noise  (scene.port[2], 5, 25443);
        add_tone   (scene.port[3],  333.0,   680.0,   2.6);
        add_tone   (scene.port[3],  200.0,   610.0,   0.4);
        add_channel(scene.port[3],  448.0,   350.0, 15934);
        add_noise  (scene.port[3], 5, 25700);
        scene.ctrl      = 32'h00000A81;
      end

      "det_frozen": begin
        add_tone   (scene.port[0],   40.0,   900.0,   0.3);
        add_noise  (scene.port[0], 5,  4097);
        scene.port[0].dc     = 400;
        scene.port[0].freeze = 1536;
        add_tone   (scene.port[1],  200.0,   700.0,   1.2);
        add_tone   (scene.port[1],  333.0,   400.0,   2.0);
        add_noise  (scene.port[1], 5,  8191);
        scene.port[1].dc     = -350;
        scene.port[1].freeze = 1539;
        add_tone   (scene.port[2],  420.0,   800.0,   0.9);
        add_channel(scene.port[2],  100.0,   300.0, 21011);
        add_noise  (scene.port[2], 6, 12289);
        scene.port[2].dc     = 500;
        scene.port[2].freeze = 1024;
        add_tone   (scene.port[3],    7.0,   600.0,   2.4);
        add_noise  (scene.port[3], 4, 16411);
        scene.port[3].dc     = -250;
        scene.port[3].freeze = 2048;
        for (int p = 0; p < PORTS; p++)
          scene.port[p].resume = 2048;
        scene.ctrl      = 32'h00000633;
        scene.threshold = 32'hFFFFFFFF;
      end

      "tone_nyquist": begin
        add_tone   (scene.port[0],  256.0,   800.0,   0.7);
        scene.port[0].dc = 300;
        add_tone   (scene.port[1],  256.0,   650.0,   2.0);
        add_tone   (scene.port[1],  100.0,   600.0,   0.3);
        add_noise  (scene.port[1], 6, 29041);
        add_tone   (scene.port[2],    1.0,   600.0,   0.6);
        add_tone   (scene.port[2],  511.0,   640.0,   1.3);
        add_noise  (scene.port[2], 6, 29298);
        add_tone   (scene.port[3],  257.0,   620.0,   0.5);
        scene.port[3].dc = -400;
        scene.ctrl      = 32'h00000A81;
        scene.threshold = 32'h003D0900;
      end

      "wanted_channel": begin
        add_channel(scene.port[0],  150.0,   600.0, 11359);
        add_channel(scene.port[1],  150.0,   600.0, 24301);
        add_noise  (scene.port[1], 4,  8888);
        add_channel(scene.port[2],  150.0,   600.0, 31337);
        add_noise  (scene.port[2], 4,  9999);
        add_channel(scene.port[3],  150.0,   600.0, 40503);
        add_noise  (scene.port[3], 4, 12345);
        scene.ctrl      = 32'h00000A83;
        scene.threshold = 32'h00800000;
      end

      "tone_hold": begin
        add_tone   (scene.port[0],  180.0,   700.0,   0.4);
        add_noise  (scene.port[0], 5, 13579);
        add_tone   (scene.port[1],  100.0,   600.0,   0.0);
        add_tone   (scene.port[1],  300.0,   560.0,   1.0);
        add_noise  (scene.port[1], 5,  4321);
        add_tone   (scene.port[2],   64.0,   650.0,   2.0);
        add_tone   (scene.port[2],  448.0,   610.0,   0.3);
        add_noise  (scene.port[2], 5,  8765);
        add_tone   (scene.port[3],  416.0,   720.0,   0.9);
        add_channel(scene.port[3],  224.0,   400.0, 33410);
        add_noise  (scene.port[3], 5,  2468);
        scene.ctrl      = 32'h00000A03;
        scene.threshold = 32'h003D0900;
      end

      "nyquist_sat": begin
        add_noise  (scene.port[0], 4, 16'h1357);
        scene.port[0].freeze = 512;
        scene.port[0].resume = 64;
        add_noise  (scene.port[1], 4, 16'h2468);
        scene.port[1].freeze = 515;
        scene.port[1].resume = 64;
        add_tone   (scene.port[2],  256.0,  2047.0,   0.0);
        add_flip   (scene.port[2], 1056, 16);
        scene.port[2].freeze = 1024;
        scene.port[2].resume = 512;
        scene.ctrl      = 32'h00000A81;
        scene.threshold = 32'h003D0900;
        scene.trim_cfg  = 32'h00000A00;
      end

      "split_table": begin
        add_tone   (scene.port[0],  511.0,  2047.0,   2.0);
        scene.port[0].freeze = 1536;
        scene.ctrl      = 32'h00000A81;
        scene.threshold = 32'hFFFFFFFF;
      end

      "step_change": begin
        add_tone   (scene.port[0],  256.0,    80.0,   2.356194490192345);
        scene.port[0].freeze = 512;
        scene.ctrl      = 32'h00000A81;
        scene.trim_cfg  = 32'h00000F0F;
      end
      default: scene.known = 1'b0;
    endcase

    return scene;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample streams
  // ---------------------------------------------------------------------------
  typedef struct {
    longint      index;
    logic [15:0] noise_lfsr;
    logic [15:0] channel_lfsr;
    real         symbol_i;
    real         symbol_q;
  } stream_state_t;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state, output bit out);
    out = state[0];
    return (state >> 1) ^ (out ? 16'hB400 : 16'h0000);
  endfunction

  function automatic int sat12(input int value);
    if (value < -2048) return -2048;
    if (value > 2047) return 2047;
    return value;
  endfunction

  function automatic stream_state_t stream_start(input port_stimulus_t port);
    stream_state_t state;

    state.index        = 0;
    state.noise_lfsr   = 16'(port.noise_seed);
    state.channel_lfsr = 16'(port.channel_seed);
    state.symbol_i     = 0.0;
    state.symbol_q     = 0.0;
    return state;
  endfunction

  // The expression order matches the reference model so that both produce the same doubles.
  function automatic int next_sample(input port_stimulus_t port, inout stream_state_t state);
    real         n;
    real         tone_sum;
    real         channel;
    real         angle;
    real         wave;
    longint      pair;
    int          noise;
    bit          bit_i;
    bit          bit_q;
    logic [11:0] raw;

    n = real'(state.index);

    // tones
    tone_sum = 0.0;
    for (int i = 0; i < port.tones; i++)
      tone_sum = tone_sum + port.tone_amplitude[i]
                 * $cos(2.0 * PI * port.tone_bin[i] * n / 1024.0 + port.tone_phase[i]);

    // channel
    channel = 0.0;
    if (port.has_channel) begin
      if (state.index % 32 == 0) begin
        state.channel_lfsr = lfsr_step(state.channel_lfsr, bit_i);
        state.channel_lfsr = lfsr_step(state.channel_lfsr, bit_q);
        state.symbol_i     = bit_i ? 1.0 : -1.0;
        state.symbol_q     = bit_q ? 1.0 : -1.0;
      end
      angle   = 2.0 * PI * port.channel_bin * n / 1024.0;
      channel = port.channel_amplitude * (state.symbol_i * $cos(angle) - state.symbol_q * $sin(angle));
    end

    // noise
    noise = 0;
    if (port.has_noise) begin
      state.noise_lfsr = lfsr_step(state.noise_lfsr, bit_i);
      raw              = state.noise_lfsr[11:0];
      noise            = int'($signed(raw)) >>> port.noise_shift;
    end

    // flip
    wave = tone_sum + channel;
    pair = state.index / 2;
    if (port.flip_pairs > 0 && pair >= port.flip_from && ((pair - port.flip_from) / port.flip_pairs) % 2 == 1)
      wave = -wave;

    state.index++;
    return sat12($rtoi($floor(wave + 0.5)) + noise + port.dc);
  endfunction

  // ---------------------------------------------------------------------------
  // Twiddle table
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] twiddle(input int k);
    logic [15:0] cosine;
    logic [15:0] sine;

    cosine = 16'($rtoi($floor(32767.0 * $cos(2.0 * PI * k / 1024.0) + 0.5)));
    sine   = 16'($rtoi($floor(32767.0 * $sin(2.0 * PI * k / 1024.0) + 0.5)));
    return {cosine, sine};
  endfunction

endpackage
