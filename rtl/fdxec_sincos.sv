// -----------------------------------------------------------------------------
// fdxec_sincos.sv
// Phase table look-up by quarter-wave symmetry
// -----------------------------------------------------------------------------

module fdxec_sincos
  import fdxec_sincos_pkg::*;
(
  input  logic [9:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [14:0] rising;
  logic [14:0] falling;
  logic [14:0] cos_magnitude;
  logic [14:0] sin_magnitude;

  assign quadrant = index[9:8];
  assign offset   = index[7:0];

  // Both edges of the first quarter
  assign rising  = quarter_rising(offset);
  assign falling = quarter_falling(offset);

  // Quadrant
  assign sin_magnitude = quadrant[0] ? falling : rising;
  assign cos_magnitude = quadrant[0] ? rising : falling;

  assign sine   = quadrant[1] ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cos_magnitude})
                                              : $signed({1'b0, cos_magnitude});

endmodule
