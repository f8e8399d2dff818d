// -----------------------------------------------------------------------------
// icg_model.sv
// Behavioural model of the kit's clock-gate cell, for the formal proof only
// -----------------------------------------------------------------------------

// The cell's function as the kit's own model gives it: a latch, open while
// CLK is low, holds ENA | SE, and GCLK is CLK and the latched value. The
// latch is closed while CLK is high, so GCLK can rise only with CLK and
// never glitches. Timing checks are left out.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
