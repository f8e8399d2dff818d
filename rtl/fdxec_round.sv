// -----------------------------------------------------------------------------
// fdxec_round.sv
// Rounding to nearest, ties away, then saturation
// -----------------------------------------------------------------------------

module fdxec_round #(
  parameter int IN_W  = 36,
  parameter int SHIFT = 15,
  parameter int OUT_W = 18
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  // One bit above the quotient takes the carry of the rounding
  localparam int Q_W = IN_W - SHIFT + 1;

  logic                  carry;
  logic signed [Q_W-1:0] quotient;

  // Rounding carry
  // A tie rounds up for a positive value and down for a negative one, so a
  // negative value carries only when a bit below the half is set.
  if (SHIFT == 0) begin : g_exact
    assign carry = 1'b0;
  end
  else if (SHIFT == 1) begin : g_half
    assign carry = value[0] & ~value[IN_W-1];
  end
  else begin : g_round
    assign carry = value[SHIFT-1] & (~value[IN_W-1] | (|value[SHIFT-2:0]));
  end

  assign quotient = {value[IN_W-1], value[IN_W-1:SHIFT]} + Q_W'(carry);

  // Saturation
  if (Q_W <= OUT_W) begin : g_fits
    assign result = OUT_W'(quotient);
  end
  else begin : g_clamp
    logic overflow;

    assign overflow = (quotient[Q_W-1:OUT_W-1] != {(Q_W - OUT_W + 1){quotient[Q_W-1]}});

    always_comb begin
      if (!overflow) begin
        result = quotient[OUT_W-1:0];
      end
      else if (quotient[Q_W-1]) begin
        result = {1'b1, {(OUT_W - 1){1'b0}}};
      end
      else begin
        result = {1'b0, {(OUT_W - 1){1'b1}}};
      end
    end
  end

endmodule
