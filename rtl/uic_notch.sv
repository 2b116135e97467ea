// -----------------------------------------------------------------------------
// uic_notch.sv : adaptive notch channel with NCO and LMS weight
// -----------------------------------------------------------------------------
module uic_notch
  import uic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // active settings
  input  logic [PHASE_WIDTH-1:0]        inc,
  input  logic [3:0]                    step,
  input  logic                          enable,
  input  logic                          clear,

  // error pair of stage 3
  input  logic                          err_valid,
  input  logic signed [ERROR_WIDTH-1:0] err0,
  input  logic signed [ERROR_WIDTH-1:0] err1,

  // estimate pair for stage 3
  output logic signed [13:0]            est0,
  output logic signed [13:0]            est1
);

  localparam int WEIGHT_INTEGER = NOTCH_WEIGHT_WIDTH - NOTCH_WEIGHT_FRACTION;
  localparam int PRODUCT_WIDTH  = 22;
  localparam int SUM_WIDTH      = 23;
  localparam int REF_STAGES     = 4;

  function automatic logic signed [NOTCH_WEIGHT_WIDTH-1:0] saturate_weight(
    input logic signed [NOTCH_WEIGHT_WIDTH:0] value
  );
    if (value[NOTCH_WEIGHT_WIDTH] == value[NOTCH_WEIGHT_WIDTH-1]) begin
      return value[NOTCH_WEIGHT_WIDTH-1:0];
    end
    return {value[NOTCH_WEIGHT_WIDTH], {(NOTCH_WEIGHT_WIDTH-1){~value[NOTCH_WEIGHT_WIDTH]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // Oscillator
  // ---------------------------------------------------------------------------
  logic [PHASE_WIDTH-1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + {inc[PHASE_WIDTH-2:0], 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------
  logic [8:0]                  angle0;
  logic [8:0]                  angle1;
  logic signed [REF_WIDTH-1:0] table_cos0;
  logic signed [REF_WIDTH-1:0] table_sin0;
  logic signed [REF_WIDTH-1:0] table_cos1;
  logic signed [REF_WIDTH-1:0] table_sin1;

  assign angle0 = phase[PHASE_WIDTH-1 -: 9];
  assign angle1 = 9'((phase + inc) >> (PHASE_WIDTH - 9));

  uic_sine_table u_cos0 (.angle(angle0 + 9'd128), .value(table_cos0));
  uic_sine_table u_sin0 (.angle(angle0),          .value(table_sin0));
  uic_sine_table u_cos1 (.angle(angle1 + 9'd128), .value(table_cos1));
  uic_sine_table u_sin1 (.angle(angle1),          .value(table_sin1));

  // Stage 0 feeds the estimate, stage 3 the update of the same pair.
  logic signed [REF_WIDTH-1:0] cos0 [REF_STAGES];
  logic signed [REF_WIDTH-1:0] sin0 [REF_STAGES];
  logic signed [REF_WIDTH-1:0] cos1 [REF_STAGES];
  logic signed [REF_WIDTH-1:0] sin1 [REF_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < REF_STAGES; i++) begin
        cos0[i] <= '0;
        sin0[i] <= '0;
        cos1[i] <= '0;
        sin1[i] <= '0;
      end
    end else begin
      cos0[0] <= table_cos0;
      sin0[0] <= table_sin0;
      cos1[0] <= table_cos1;
      sin1[0] <= table_sin1;
      for (int i = 1; i < REF_STAGES; i++) begin
        cos0[i] <= cos0[i-1];
        sin0[i] <= sin0[i-1];
        cos1[i] <= cos1[i-1];
        sin1[i] <= sin1[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate
  // ---------------------------------------------------------------------------
  logic signed [NOTCH_WEIGHT_WIDTH-1:0] weight_re;
  logic signed [NOTCH_WEIGHT_WIDTH-1:0] weight_im;
  logic signed [WEIGHT_INTEGER-1:0]     weight_re_integer;
  logic signed [WEIGHT_INTEGER-1:0]     weight_im_integer;

  assign weight_re_integer = weight_re[NOTCH_WEIGHT_WIDTH-1:NOTCH_WEIGHT_FRACTION];
  assign weight_im_integer = weight_im[NOTCH_WEIGHT_WIDTH-1:NOTCH_WEIGHT_FRACTION];

  logic signed [PRODUCT_WIDTH-1:0] est_re0;
  logic signed [PRODUCT_WIDTH-1:0] est_im0;
  logic signed [PRODUCT_WIDTH-1:0] est_re1;
  logic signed [PRODUCT_WIDTH-1:0] est_im1;

  // products, edge u-2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_re0 <= '0;
      est_im0 <= '0;
      est_re1 <= '0;
      est_im1 <= '0;
    end else begin
      est_re0 <= weight_re_integer * cos0[0];
      est_im0 <= weight_im_integer * sin0[0];
      est_re1 <= weight_re_integer * cos1[0];
      est_im1 <= weight_im_integer * sin1[0];
    end
  end

  logic signed [13:0] est_sum0;
  logic signed [13:0] est_sum1;

  assign est_sum0 = 14'((SUM_WIDTH'(est_re0) - SUM_WIDTH'(est_im0)) >>> 9);
  assign est_sum1 = 14'((SUM_WIDTH'(est_re1) - SUM_WIDTH'(est_im1)) >>> 9);

  // estimate, edge u-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est0 <= '0;
      est1 <= '0;
    end else if (!enable) begin
      est0 <= '0;
      est1 <= '0;
    end else begin
      est0 <= est_sum0;
      est1 <= est_sum1;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight update
  // ---------------------------------------------------------------------------
  logic                            product_valid;
  logic signed [PRODUCT_WIDTH-1:0] grad_re0;
  logic signed [PRODUCT_WIDTH-1:0] grad_re1;
  logic signed [PRODUCT_WIDTH-1:0] grad_im0;
  logic signed [PRODUCT_WIDTH-1:0] grad_im1;

  // products, edge t+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      grad_re0      <= '0;
      grad_re1      <= '0;
      grad_im0      <= '0;
      grad_im1      <= '0;
    end else begin
      product_valid <= err_valid & enable & ~clear;
      grad_re0      <= err0 * cos0[REF_STAGES-1];
      grad_re1      <= err1 * cos1[REF_STAGES-1];
      grad_im0      <= err0 * sin0[REF_STAGES-1];
      grad_im1      <= err1 * sin1[REF_STAGES-1];
    end
  end

  logic signed [SUM_WIDTH-1:0] grad_re;
  logic signed [SUM_WIDTH-1:0] grad_im;

  assign grad_re = SUM_WIDTH'(grad_re0) + SUM_WIDTH'(grad_re1);
  assign grad_im = SUM_WIDTH'(grad_im0) + SUM_WIDTH'(grad_im1);

  logic                        scaled_valid;
  logic signed [SUM_WIDTH-1:0] scaled_re;
  logic signed [SUM_WIDTH-1:0] scaled_im;

  // scaled sum, edge t+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_re    <= '0;
      scaled_im    <= '0;
    end else begin
      scaled_valid <= product_valid & ~clear;
      scaled_re    <= grad_re >>> step;
      scaled_im    <= grad_im >>> step;
    end
  end

  // weight, edge t+3
  // The imaginary step is subtracted here rather than negated at t+2, to keep
  // a second carry chain out of the scaled-sum stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_re <= '0;
      weight_im <= '0;
    end else if (clear || !enable) begin
      weight_re <= '0;
      weight_im <= '0;
    end else if (scaled_valid) begin
      weight_re <= saturate_weight((NOTCH_WEIGHT_WIDTH+1)'(weight_re) + (NOTCH_WEIGHT_WIDTH+1)'(scaled_re));
      weight_im <= saturate_weight((NOTCH_WEIGHT_WIDTH+1)'(weight_im) - (NOTCH_WEIGHT_WIDTH+1)'(scaled_im));
    end
  end

endmodule
