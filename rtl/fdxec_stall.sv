// -----------------------------------------------------------------------------
// fdxec_stall.sv
// Stall sources and the registered stall copies
// -----------------------------------------------------------------------------

// Each copy is a register of its own with the same inputs, so that layout
// can place it beside its users. A copy reaches its users through buffers
// alone in the cycle after it is loaded.
module fdxec_stall
  import fdxec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    output_full,
  input  logic                    access_busy,
  input  logic                    slip_wait,
  output logic [STALL_COPIES-1:0] stall
);

  logic output_source;
  logic access_source;
  logic slip_source;

  // Sources
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_source <= 1'b0;
      access_source <= 1'b0;
      slip_source <= 1'b0;
    end
    else begin
      output_source <= output_full;
      access_source <= access_busy;
      slip_source <= slip_wait;
    end
  end

  // Copies
  for (genvar copy = 0; copy < STALL_COPIES; copy++) begin : g_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall[copy] <= 1'b0;
      end
      else begin
        stall[copy] <= output_source | access_source | slip_source;
      end
    end
  end

endmodule
