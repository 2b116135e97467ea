// -----------------------------------------------------------------------------
// uic_predictor.sv : four-tap sign-data LMS predictor
// -----------------------------------------------------------------------------
module uic_predictor
  import uic_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // active settings
  input  logic [3:0]                       step,
  input  logic                             enable,

  // error pair of stage 3
  input  logic                             err_valid,
  input  logic signed [ERROR_WIDTH-1:0]    err0,
  input  logic signed [ERROR_WIDTH-1:0]    err1,

  // residual pair, stage 4
  output logic                             res_valid,
  output logic signed [PRED_OUT_WIDTH-1:0] res0,
  output logic signed [PRED_OUT_WIDTH-1:0] res1
);

  localparam int TAP_WIDTH     = PRED_WEIGHT_WIDTH - 6;
  localparam int PRODUCT_WIDTH = TAP_WIDTH + ERROR_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 2;
  localparam int PREDICT_WIDTH = SUM_WIDTH - 12;
  localparam int UPDATE_WIDTH  = PRED_OUT_WIDTH + 2;
  localparam int SIGN_STAGES   = 3;

  localparam logic signed [PREDICT_WIDTH:0] RESIDUAL_MAX = (PREDICT_WIDTH+1)'(2**(PRED_OUT_WIDTH-1) - 1);
  localparam logic signed [PREDICT_WIDTH:0] RESIDUAL_MIN = (PREDICT_WIDTH+1)'(-(2**(PRED_OUT_WIDTH-1)));

  function automatic logic signed [PRED_OUT_WIDTH-1:0] saturate_residual(
    input logic signed [PREDICT_WIDTH:0] value
  );
    if (value > RESIDUAL_MAX) begin
      return RESIDUAL_MAX[PRED_OUT_WIDTH-1:0];
    end
    if (value < RESIDUAL_MIN) begin
      return RESIDUAL_MIN[PRED_OUT_WIDTH-1:0];
    end
    return value[PRED_OUT_WIDTH-1:0];
  endfunction

  function automatic logic signed [PRED_WEIGHT_WIDTH-1:0] saturate_weight(
    input logic signed [PRED_WEIGHT_WIDTH:0] value
  );
    if (value[PRED_WEIGHT_WIDTH] == value[PRED_WEIGHT_WIDTH-1]) begin
      return value[PRED_WEIGHT_WIDTH-1:0];
    end
    return {value[PRED_WEIGHT_WIDTH], {(PRED_WEIGHT_WIDTH-1){~value[PRED_WEIGHT_WIDTH]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  // Entry j holds the pair three clocks older than the stage-3 error, plus j.
  // The products for a pair are taken while its own error is two clocks away,
  // so entries 13 to 15 are the pairs 16 to 18 older than it.
  logic signed [ERROR_WIDTH-1:0] line0 [PRED_DELAY];
  logic signed [ERROR_WIDTH-1:0] line1 [PRED_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PRED_DELAY; j++) begin
        line0[j] <= '0;
        line1[j] <= '0;
      end
    end else begin
      line0[0] <= err0;
      line1[0] <= err1;
      for (int j = 1; j < PRED_DELAY; j++) begin
        line0[j] <= line0[j-1];
        line1[j] <= line1[j-1];
      end
    end
  end

  // taps of sample 0 and sample 1
  logic signed [ERROR_WIDTH-1:0] tap0 [PRED_TAPS];
  logic signed [ERROR_WIDTH-1:0] tap1 [PRED_TAPS];

  assign tap0[0] = line1[PRED_DELAY-2];
  assign tap0[1] = line0[PRED_DELAY-2];
  assign tap0[2] = line1[PRED_DELAY-1];
  assign tap0[3] = line0[PRED_DELAY-1];

  assign tap1[0] = line0[PRED_DELAY-3];
  assign tap1[1] = line1[PRED_DELAY-2];
  assign tap1[2] = line0[PRED_DELAY-2];
  assign tap1[3] = line1[PRED_DELAY-1];

  // ---------------------------------------------------------------------------
  // Prediction
  // ---------------------------------------------------------------------------
  logic signed [PRED_WEIGHT_WIDTH-1:0] weight [PRED_TAPS];
  logic signed [TAP_WIDTH-1:0]         coefficient [PRED_TAPS];
  logic signed [PRODUCT_WIDTH-1:0]     product0 [PRED_TAPS];
  logic signed [PRODUCT_WIDTH-1:0]     product1 [PRED_TAPS];
  logic [PRED_TAPS-1:0]                sign0 [SIGN_STAGES];
  logic [PRED_TAPS-1:0]                sign1 [SIGN_STAGES];

  always_comb begin
    for (int k = 0; k < PRED_TAPS; k++) begin
      coefficient[k] = weight[k][PRED_WEIGHT_WIDTH-1:6];
    end
  end

  // products, edge u-2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PRED_TAPS; k++) begin
        product0[k] <= '0;
        product1[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PRED_TAPS; k++) begin
        product0[k] <= coefficient[k] * tap0[k];
        product1[k] <= coefficient[k] * tap1[k];
      end
    end
  end

  // Carry the tap signs beside the pair until its update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SIGN_STAGES; i++) begin
        sign0[i] <= '0;
        sign1[i] <= '0;
      end
    end else begin
      for (int k = 0; k < PRED_TAPS; k++) begin
        sign0[0][k] <= tap0[k][ERROR_WIDTH-1];
        sign1[0][k] <= tap1[k][ERROR_WIDTH-1];
      end
      for (int i = 1; i < SIGN_STAGES; i++) begin
        sign0[i] <= sign0[i-1];
        sign1[i] <= sign1[i-1];
      end
    end
  end

  logic signed [SUM_WIDTH-1:0]     sum0;
  logic signed [SUM_WIDTH-1:0]     sum1;
  logic signed [PREDICT_WIDTH-1:0] predict0;
  logic signed [PREDICT_WIDTH-1:0] predict1;

  always_comb begin
    sum0 = '0;
    sum1 = '0;
    for (int k = 0; k < PRED_TAPS; k++) begin
      sum0 = sum0 + SUM_WIDTH'(product0[k]);
      sum1 = sum1 + SUM_WIDTH'(product1[k]);
    end
  end

  // prediction, edge u-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict0 <= '0;
      predict1 <= '0;
    end else if (!enable) begin
      predict0 <= '0;
      predict1 <= '0;
    end else begin
      predict0 <= PREDICT_WIDTH'(sum0 >>> 12);
      predict1 <= PREDICT_WIDTH'(sum1 >>> 12);
    end
  end

  // ---------------------------------------------------------------------------
  // Residual, stage 4
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res0      <= '0;
      res1      <= '0;
    end else begin
      res_valid <= err_valid;
      res0      <= saturate_residual((PREDICT_WIDTH+1)'(err0) - (PREDICT_WIDTH+1)'(predict0));
      res1      <= saturate_residual((PREDICT_WIDTH+1)'(err1) - (PREDICT_WIDTH+1)'(predict1));
    end
  end

  // ---------------------------------------------------------------------------
  // Weight update
  // ---------------------------------------------------------------------------
  logic signed [UPDATE_WIDTH-1:0] correlation [PRED_TAPS];

  always_comb begin
    for (int k = 0; k < PRED_TAPS; k++) begin
      correlation[k] = (sign0[SIGN_STAGES-1][k] ? -UPDATE_WIDTH'(res0) : UPDATE_WIDTH'(res0))
                     + (sign1[SIGN_STAGES-1][k] ? -UPDATE_WIDTH'(res1) : UPDATE_WIDTH'(res1));
    end
  end

  logic                           update_valid;
  logic signed [UPDATE_WIDTH-1:0] update [PRED_TAPS];

  // update, edge u+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      for (int k = 0; k < PRED_TAPS; k++) begin
        update[k] <= '0;
      end
    end else begin
      update_valid <= res_valid & enable;
      for (int k = 0; k < PRED_TAPS; k++) begin
        update[k] <= correlation[k] >>> step;
      end
    end
  end

  // weight, edge u+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PRED_TAPS; k++) begin
        weight[k] <= '0;
      end
    end else if (!enable) begin
      for (int k = 0; k < PRED_TAPS; k++) begin
        weight[k] <= '0;
      end
    end else if (update_valid) begin
      for (int k = 0; k < PRED_TAPS; k++) begin
        weight[k] <= saturate_weight((PRED_WEIGHT_WIDTH+1)'(weight[k]) + (PRED_WEIGHT_WIDTH+1)'(update[k]));
      end
    end
  end

endmodule
