// -----------------------------------------------------------------------------
// fdxec_residual.sv
// Received value less the rounded echo estimate
// -----------------------------------------------------------------------------

// The estimate arrives as a reduced sum: its quotient, the bit below it and
// a bit that is set when any lower bit is set. Y - (q + carry) is formed as
// Y + ~q + ~carry. The quotient has the width of Y at every COEF_W.
module fdxec_residual
  import fdxec_pkg::*;
#(
  parameter int ESTIMATE_W = 24
) (
  input  logic [Y_W-1:0]        received,
  input  logic [ESTIMATE_W-1:0]      sum,
  output logic signed [Y_W-1:0] residual
);

  logic                          no_carry;
  logic signed [ESTIMATE_W-3:0]  inverse;
  logic signed [Y_W:0]           difference;

  assign no_carry = ~(sum[1] & (~sum[ESTIMATE_W-1] | sum[0]));
  assign inverse = ~sum[ESTIMATE_W-1:2];

  fdxec_add #(
    .WIDTH (Y_W + 1)
  ) u_difference (
    .a        ((Y_W + 1)'($signed(received))),
    .b        ((Y_W + 1)'(inverse)),
    .carry_in (no_carry),
    .sum      (difference)
  );

  fdxec_round #(
    .IN_W  (Y_W + 1),
    .SHIFT (0),
    .OUT_W (Y_W)
  ) u_saturate (
    .value  (difference),
    .result (residual)
  );

endmodule
