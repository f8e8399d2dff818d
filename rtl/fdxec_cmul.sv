// -----------------------------------------------------------------------------
// fdxec_cmul.sv
// Complex product over two stages, rounded and saturated
// -----------------------------------------------------------------------------

// The four real products are registered on clk. The sums, the rounding and
// the saturation follow the product registers and are left for the caller
// to register, so that a bypass or mask can sit in front of its register.
module fdxec_cmul #(
  parameter int A_W   = 18,
  parameter int B_W   = 16,
  parameter int SHIFT = 15,
  parameter int OUT_W = 18,
  parameter bit CONJ  = 1'b0
) (
  input  logic                    clk,
  input  logic signed [A_W-1:0]   a_re,
  input  logic signed [A_W-1:0]   a_im,
  input  logic signed [B_W-1:0]   b_re,
  input  logic signed [B_W-1:0]   b_im,
  output logic signed [OUT_W-1:0] y_re,
  output logic signed [OUT_W-1:0] y_im
);

  localparam int P_W = A_W + B_W;

  logic signed [P_W-1:0] re_re;
  logic signed [P_W-1:0] im_im;
  logic signed [P_W-1:0] re_im;
  logic signed [P_W-1:0] im_re;
  logic signed [P_W:0]   sum_re;
  logic signed [P_W:0]   sum_im;

  // Products
  always_ff @(posedge clk) begin
    re_re <= P_W'(a_re) * P_W'(b_re);
    im_im <= P_W'(a_im) * P_W'(b_im);
    re_im <= P_W'(a_re) * P_W'(b_im);
    im_re <= P_W'(a_im) * P_W'(b_re);
  end

  // Sums, a * b or a * conj(b)
  if (CONJ) begin : g_conj
    assign sum_re = (P_W + 1)'(re_re) + (P_W + 1)'(im_im);
    assign sum_im = (P_W + 1)'(im_re) - (P_W + 1)'(re_im);
  end
  else begin : g_plain
    assign sum_re = (P_W + 1)'(re_re) - (P_W + 1)'(im_im);
    assign sum_im = (P_W + 1)'(re_im) + (P_W + 1)'(im_re);
  end

  // Rounding and saturation
  fdxec_round #(
    .IN_W  (P_W + 1),
    .SHIFT (SHIFT),
    .OUT_W (OUT_W)
  ) u_round_re (
    .value  (sum_re),
    .result (y_re)
  );

  fdxec_round #(
    .IN_W  (P_W + 1),
    .SHIFT (SHIFT),
    .OUT_W (OUT_W)
  ) u_round_im (
    .value  (sum_im),
    .result (y_im)
  );

endmodule
