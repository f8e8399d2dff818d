// -----------------------------------------------------------------------------
// fdxec_reset_sync.sv
// Two-stage synchronizer for an active-low reset
// -----------------------------------------------------------------------------

module fdxec_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n
);

  // Both edges of the reset pass through the chain, so assertion is
  // synchronous too and no register needs an asynchronous clear.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_raw;
    rst_n <= meta;
  end

endmodule
