// -----------------------------------------------------------------------------
// fdxec_accumulate.sv
// Gradient sum of one tone, saturated to 19 bits
// -----------------------------------------------------------------------------

module fdxec_accumulate
  import fdxec_pkg::*;
(
  input  logic [2*SUM_W-1:0] base,
  input  logic [2*SUM_W-1:0] gradient,
  output logic [2*SUM_W-1:0] sum
);

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [SUM_W:0] total;

    fdxec_add #(
      .WIDTH (SUM_W + 1)
    ) u_total (
      .a        ((SUM_W + 1)'($signed(base[part*SUM_W +: SUM_W]))),
      .b        ((SUM_W + 1)'($signed(gradient[part*SUM_W +: SUM_W]))),
      .carry_in (1'b0),
      .sum      (total)
    );

    fdxec_round #(
      .IN_W  (SUM_W + 1),
      .SHIFT (0),
      .OUT_W (SUM_W)
    ) u_saturate (
      .value  (total),
      .result (sum[part*SUM_W +: SUM_W])
    );
  end

endmodule
