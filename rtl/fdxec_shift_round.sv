// -----------------------------------------------------------------------------
// fdxec_shift_round.sv
// Rounding by a variable shift, ties away from zero
// -----------------------------------------------------------------------------

module fdxec_shift_round #(
  parameter int WIDTH   = 19,
  parameter int SHIFT_W = 4
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic [SHIFT_W-1:0]      shift,
  output logic signed [WIDTH-1:0] result
);

  logic signed [WIDTH-1:0] quotient;
  logic [WIDTH-1:0]        below_half;
  logic                    half;
  logic                    carry;

  assign quotient = value >>> shift;

  // Bits under the rounding position
  always_comb begin
    half = 1'b0;
    below_half = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (shift != '0 && bit_index == int'(shift) - 1) begin
        half = value[bit_index];
      end
      if (bit_index < int'(shift) - 1) begin
        below_half[bit_index] = value[bit_index];
      end
    end
  end

  assign carry = half & (~value[WIDTH-1] | (|below_half));

  // A rounded value never leaves the input range, because it is divided by
  // two or more whenever it is rounded.
  assign result = quotient + WIDTH'(carry);

endmodule
