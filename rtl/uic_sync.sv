// -----------------------------------------------------------------------------
// uic_sync.sv : two-flop synchronizer for one bit
// -----------------------------------------------------------------------------
module uic_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule
