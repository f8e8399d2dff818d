// -----------------------------------------------------------------------------
// fdxec_clock_gate.sv
// Integrated clock gate from the cell library
// -----------------------------------------------------------------------------

module fdxec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Latch-based gate cell, kept whole by synthesis
  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
