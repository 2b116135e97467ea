// -----------------------------------------------------------------------------
// uic_lane_input.sv : port register and DC removal
// -----------------------------------------------------------------------------
module uic_lane_input
  import uic_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // port
  input  logic [PAIR_WIDTH-1:0]          adc_data,
  input  logic                           adc_valid,

  // active setting
  input  logic [3:0]                     dc_shift,

  // DC-free pair, stage 2
  output logic                           dc_valid,
  output logic signed [SAMPLE_WIDTH-1:0] dc_data0,
  output logic signed [SAMPLE_WIDTH-1:0] dc_data1
);

  localparam int MEAN_WIDTH = 24;

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate_sample(
    input logic signed [SAMPLE_WIDTH:0] value
  );
    if (value[SAMPLE_WIDTH] == value[SAMPLE_WIDTH-1]) begin
      return value[SAMPLE_WIDTH-1:0];
    end
    return {value[SAMPLE_WIDTH], {(SAMPLE_WIDTH-1){~value[SAMPLE_WIDTH]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // Port register, stage 1
  // ---------------------------------------------------------------------------
  logic                           port_valid;
  logic signed [SAMPLE_WIDTH-1:0] port_sample0;
  logic signed [SAMPLE_WIDTH-1:0] port_sample1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      port_sample0 <= '0;
      port_sample1 <= '0;
    end else begin
      port_valid   <= adc_valid;
      port_sample0 <= adc_data[SAMPLE_WIDTH-1:0];
      port_sample1 <= adc_data[PAIR_WIDTH-1:SAMPLE_WIDTH];
    end
  end

  // ---------------------------------------------------------------------------
  // DC removal, stage 2
  // ---------------------------------------------------------------------------
  logic signed [MEAN_WIDTH-1:0]   mean;
  logic signed [SAMPLE_WIDTH-1:0] mean_level;
  logic signed [MEAN_WIDTH-1:0]   pair_level;
  logic signed [MEAN_WIDTH:0]     mean_error;
  logic signed [MEAN_WIDTH-1:0]   mean_step;

  assign mean_level = mean[MEAN_WIDTH-1 -: SAMPLE_WIDTH];
  assign pair_level = {(SAMPLE_WIDTH+1)'(port_sample0) + (SAMPLE_WIDTH+1)'(port_sample1), 11'd0};
  assign mean_error = (MEAN_WIDTH+1)'(pair_level) - (MEAN_WIDTH+1)'(mean);
  assign mean_step  = MEAN_WIDTH'(mean_error >>> dc_shift);

  // The new mean always lies between the old mean and the pair level, so the
  // step and the sum are kept modulo 2^24 without saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
    end else if (port_valid) begin
      mean <= mean + mean_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_valid <= 1'b0;
      dc_data0 <= '0;
      dc_data1 <= '0;
    end else begin
      dc_valid <= port_valid;
      dc_data0 <= saturate_sample((SAMPLE_WIDTH+1)'(port_sample0) - (SAMPLE_WIDTH+1)'(mean_level));
      dc_data1 <= saturate_sample((SAMPLE_WIDTH+1)'(port_sample1) - (SAMPLE_WIDTH+1)'(mean_level));
    end
  end

endmodule
