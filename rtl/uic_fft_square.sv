// -----------------------------------------------------------------------------
// uic_fft_square.sv : unsigned squarer with folded cross products
// -----------------------------------------------------------------------------
module uic_fft_square #(
  parameter int WIDTH = 17
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  // Row i holds v[i] at bit 2i and the doubled cross products v[i] v[j], j > i,
  // so the array has about half the partial products of a general multiplier.
  logic [WIDTH-1:0][2*WIDTH-1:0] row;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      row[i] = '0;
      if (value[i]) begin
        row[i] = ((2 * WIDTH)'(1) << (2 * i)) | (((2 * WIDTH)'(value) >> (i + 1)) << (2 * i + 2));
      end
    end

    square = '0;
    for (int i = 0; i < WIDTH; i++) begin
      square = square + row[i];
    end
  end

endmodule
