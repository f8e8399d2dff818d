// -----------------------------------------------------------------------------
// fdxec_shift_round.sv
// Quotient and rounding carry of a variable shift
// -----------------------------------------------------------------------------

// rnd(value, shift) is quotient + carry. The carry is left to the adder
// that follows, as its carry in.
module fdxec_shift_round #(
  parameter int WIDTH   = 19,
  parameter int SHIFT_W = 4
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic [SHIFT_W-1:0]      shift,
  output logic signed [WIDTH-1:0] quotient,
  output logic                    carry
);

  logic [WIDTH-1:0] below_half;
  logic             half;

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

  // A tie rounds up for a positive value and down for a negative one
  assign carry = half & (~value[WIDTH-1] | (|below_half));

endmodule
