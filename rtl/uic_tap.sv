// -----------------------------------------------------------------------------
// uic_tap.sv : IEEE 1149.1 TAP with memory BIST registers
// -----------------------------------------------------------------------------
module uic_tap
  import uic_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // memory BIST
  input  logic       rst_n,
  output logic       bist_start_toggle,
  input  logic       bist_running,
  input  logic       bist_done,
  input  logic [8:0] bist_fail
);

  // controller states, IEEE 1149.1 encoding
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IR_CAPTURE    = 4'b0001;
  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  // The instruction and the MBIST_CTRL update take effect on the rising edge
  // that leaves the Update states rather than on the falling edge inside them.
  // Nothing outside the TAP observes the half-clock difference.
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir       <= ir_shift;
        default:          ir       <= ir;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------
  logic       running_seen;
  logic       done_seen;
  logic       done_held;
  logic [8:0] fail_held;

  uic_sync u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_running),
    .q     (running_seen)
  );

  uic_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  // bist_fail is stable from the rise of bist_done until the next start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_held <= 1'b0;
      fail_held <= 9'd0;
    end else begin
      done_held <= done_seen;

      if (!done_seen) begin
        fail_held <= 9'd0;
      end else if (!done_held) begin
        fail_held <= bist_fail;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:     dr_shift <= IDCODE;
        IR_MBIST_STAT: dr_shift <= {21'd0, fail_held, done_held, running_seen};
        default:       dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:     dr_shift        <= {tdi, dr_shift[31:1]};
        IR_MBIST_STAT: dr_shift[10:0]  <= {tdi, dr_shift[10:1]};
        default:       dr_shift[0]     <= tdi;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start
  // ---------------------------------------------------------------------------
  // The toggle is cleared by the core reset, not by trst_n, together with its
  // synchronizer in the BIST controller. A test reset therefore never looks
  // like a start.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL && dr_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
