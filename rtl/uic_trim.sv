// -----------------------------------------------------------------------------
// uic_trim.sv : feedback error power and notch step trim
// -----------------------------------------------------------------------------
module uic_trim (
  input  logic            clk,
  input  logic            rst_n,

  // control
  input  logic            det_enable,
  input  logic [3:0]      trim_init,
  input  logic [3:0]      trim_min,
  input  logic [3:0]      trim_max,
  input  logic [15:0]     trim_hi,
  input  logic [15:0]     trim_lo,

  // decision-error feedback
  input  logic [15:0]     fb_data,
  input  logic            fb_valid,

  // step per port
  output logic [3:0][3:0] port_step
);

  // Matches the reset value of TRIM_CFG.init.
  localparam logic [3:0] STEP_RESET = 4'd4;

  // ---------------------------------------------------------------------------
  // Feedback input and square
  // ---------------------------------------------------------------------------
  logic                feedback_valid;
  logic [1:0]          feedback_port;
  logic signed [13:0]  feedback_error;
  logic                magnitude_valid;
  logic [1:0]          magnitude_port;
  logic [13:0]         magnitude;
  logic [27:0]         error_square;
  logic                square_valid;
  logic [1:0]          square_port;
  logic [14:0]         square;

  uic_fft_square #(.WIDTH(14)) u_square (
    .value  (magnitude),
    .square (error_square)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_valid  <= 1'b0;
      feedback_port   <= '0;
      feedback_error  <= '0;
      magnitude_valid <= 1'b0;
      magnitude_port  <= '0;
      magnitude       <= '0;
      square_valid    <= 1'b0;
      square_port     <= '0;
      square          <= '0;
    end else begin
      feedback_valid  <= fb_valid;
      feedback_port   <= fb_data[15:14];
      feedback_error  <= fb_data[13:0];
      magnitude_valid <= feedback_valid;
      magnitude_port  <= feedback_port;
      magnitude       <= feedback_error[13] ? 14'(-feedback_error) : feedback_error;
      square_valid    <= magnitude_valid;
      square_port     <= magnitude_port;
      square          <= 15'(error_square >> 12);
    end
  end

  // ---------------------------------------------------------------------------
  // Sums over 256 words per port
  // ---------------------------------------------------------------------------
  logic [3:0][22:0] error_sum;
  logic [3:0][7:0]  word_count;
  logic [22:0]      sum_next;
  logic             mean_valid;
  logic [1:0]       mean_port;
  logic [14:0]      mean;

  assign sum_next = error_sum[square_port] + 23'(square);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum  <= '0;
      word_count <= '0;
      mean_valid <= 1'b0;
      mean_port  <= '0;
      mean       <= '0;
    end else begin
      mean_valid <= 1'b0;

      if (square_valid) begin
        word_count[square_port] <= word_count[square_port] + 8'd1;
        if (word_count[square_port] == 8'hff) begin
          error_sum[square_port] <= '0;
          mean_valid             <= 1'b1;
          mean_port              <= square_port;
          mean                   <= sum_next[22:8];
        end else begin
          error_sum[square_port] <= sum_next;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step update
  // ---------------------------------------------------------------------------
  logic det_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_enable_q <= 1'b0;
      port_step    <= {4{STEP_RESET}};
    end else begin
      det_enable_q <= det_enable;

      if (det_enable && !det_enable_q) begin
        port_step <= {4{trim_init}};
      end else if (mean_valid) begin
        if (16'(mean) > trim_hi && port_step[mean_port] > trim_min) begin
          port_step[mean_port] <= port_step[mean_port] - 4'd1;
        end else if (16'(mean) < trim_lo && port_step[mean_port] < trim_max) begin
          port_step[mean_port] <= port_step[mean_port] + 4'd1;
        end
      end
    end
  end

endmodule
