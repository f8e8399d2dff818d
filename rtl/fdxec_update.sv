// -----------------------------------------------------------------------------
// fdxec_update.sv
// Coefficient plus its rounded step, unsaturated
// -----------------------------------------------------------------------------

// The step arrives as its quotient and rounding carry, and the carry goes
// in as the carry of the sum. The caller saturates in the next stage.
module fdxec_update
  import fdxec_pkg::*;
#(
  parameter int TOTAL_W = ((COEF_W > SUM_W) ? COEF_W : SUM_W) + 1
) (
  input  logic [2*COEF_W-1:0]  coef,
  input  logic [2*SUM_W-1:0]   quotient,
  input  logic [1:0]           carry,
  output logic [2*TOTAL_W-1:0] total
);

  for (genvar part = 0; part < 2; part++) begin : g_part
    fdxec_add #(
      .WIDTH (TOTAL_W)
    ) u_total (
      .a        (TOTAL_W'($signed(coef[part*COEF_W +: COEF_W]))),
      .b        (TOTAL_W'($signed(quotient[part*SUM_W +: SUM_W]))),
      .carry_in (carry[part]),
      .sum      (total[part*TOTAL_W +: TOTAL_W])
    );
  end

endmodule
