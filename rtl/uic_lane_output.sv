// -----------------------------------------------------------------------------
// uic_lane_output.sv : 12-bit saturation and output register
// -----------------------------------------------------------------------------
module uic_lane_output
  import uic_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // residual pair of stage 4
  input  logic                             res_valid,
  input  logic signed [PRED_OUT_WIDTH-1:0] res0,
  input  logic signed [PRED_OUT_WIDTH-1:0] res1,

  // port, stage 5
  output logic [PAIR_WIDTH-1:0]            cln_data,
  output logic                             cln_valid
);

  localparam logic signed [PRED_OUT_WIDTH-1:0] SAMPLE_MAX = PRED_OUT_WIDTH'(2**(SAMPLE_WIDTH-1) - 1);
  localparam logic signed [PRED_OUT_WIDTH-1:0] SAMPLE_MIN = PRED_OUT_WIDTH'(-(2**(SAMPLE_WIDTH-1)));

  function automatic logic [SAMPLE_WIDTH-1:0] saturate_sample(
    input logic signed [PRED_OUT_WIDTH-1:0] value
  );
    if (value > SAMPLE_MAX) begin
      return SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end
    if (value < SAMPLE_MIN) begin
      return SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cln_valid <= 1'b0;
      cln_data  <= '0;
    end else begin
      cln_valid <= res_valid;
      cln_data  <= {saturate_sample(res1), saturate_sample(res0)};
    end
  end

endmodule
