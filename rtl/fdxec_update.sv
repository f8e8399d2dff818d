// -----------------------------------------------------------------------------
// fdxec_update.sv
// Coefficient plus its rounded step, saturated
// -----------------------------------------------------------------------------

module fdxec_update
  import fdxec_pkg::*;
(
  input  logic [2*COEF_W-1:0] coef,
  input  logic [2*SUM_W-1:0]  step,
  output logic [2*COEF_W-1:0] sum
);

  // Wide enough for either operand plus the carry
  localparam int T_W = ((COEF_W > SUM_W) ? COEF_W : SUM_W) + 1;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [T_W-1:0] total;

    assign total = T_W'($signed(coef[part*COEF_W +: COEF_W]))
                 + T_W'($signed(step[part*SUM_W +: SUM_W]));

    fdxec_round #(
      .IN_W  (T_W),
      .SHIFT (0),
      .OUT_W (COEF_W)
    ) u_saturate (
      .value  (total),
      .result (sum[part*COEF_W +: COEF_W])
    );
  end

endmodule
