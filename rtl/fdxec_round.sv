// -----------------------------------------------------------------------------
// fdxec_round.sv
// Rounding to nearest, ties away, then saturation
// -----------------------------------------------------------------------------

// The limits are found from the quotient and the rounding carry, in
// parallel with the increment that adds the carry.
module fdxec_round #(
  parameter int IN_W  = 36,
  parameter int SHIFT = 15,
  parameter int OUT_W = 18
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  localparam int Q_W = IN_W - SHIFT;

  localparam logic [OUT_W-1:0] HIGHEST = {1'b0, {(OUT_W - 1){1'b1}}};
  localparam logic [OUT_W-1:0] LOWEST  = {1'b1, {(OUT_W - 1){1'b0}}};

  logic                  carry;
  logic signed [Q_W-1:0] quotient;

  assign quotient = value[IN_W-1:SHIFT];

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

  // Saturation
  if (Q_W < OUT_W) begin : g_fits
    assign result = OUT_W'(quotient) + OUT_W'(carry);
  end
  else if (Q_W == OUT_W) begin : g_top_only
    logic above;

    assign above  = ~quotient[Q_W-1] & carry & (&quotient[Q_W-2:0]);
    assign result = above ? HIGHEST : quotient + OUT_W'(carry);
  end
  else begin : g_clamp
    logic high_ones;
    logic high_zeros;
    logic low_ones;
    logic upper_ones;
    logic above;
    logic below;

    // Quotient bits above the output range, and the ones within it
    assign high_ones  = &quotient[Q_W-2:OUT_W-1];
    assign high_zeros = ~|quotient[Q_W-2:OUT_W-1];
    assign low_ones   = &quotient[OUT_W-2:0];

    if (Q_W - 2 >= OUT_W) begin : g_upper
      assign upper_ones = &quotient[Q_W-2:OUT_W];
    end
    else begin : g_no_upper
      assign upper_ones = 1'b1;
    end

    // Above when the quotient passes the highest value, or equals it and
    // carries. Below when it is under the lowest value, unless it is one
    // under and carries.
    assign above = ~quotient[Q_W-1] & (~high_zeros | (carry & low_ones));
    assign below = quotient[Q_W-1] & ~high_ones
                 & ~(carry & low_ones & ~quotient[OUT_W-1] & upper_ones);

    always_comb begin
      if (above) begin
        result = HIGHEST;
      end
      else if (below) begin
        result = LOWEST;
      end
      else begin
        result = quotient[OUT_W-1:0] + OUT_W'(carry);
      end
    end
  end

endmodule
