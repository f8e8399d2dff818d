// -----------------------------------------------------------------------------
// fdxec_cmul.sv
// Complex product in carry-save form, then its sum
// -----------------------------------------------------------------------------

// The partial products of each part are reduced to two rows, registered on
// clk_product. Their carry-propagate sum is registered on clk_sum, reduced
// to the bits that rounding by SHIFT (2 or more) needs: those from the
// rounding position up, and one bit that is set when any bit below it is
// set. The caller rounds and saturates in the stage after.
module fdxec_cmul #(
  parameter int A_W   = 18,
  parameter int B_W   = 16,
  parameter int SHIFT = 15,
  parameter bit CONJ  = 1'b0,
  parameter int SUM_W = A_W + B_W + 3 - SHIFT
) (
  input  logic                  clk_product,
  input  logic                  clk_sum,
  input  logic signed [A_W-1:0] a_re,
  input  logic signed [A_W-1:0] a_im,
  input  logic signed [B_W-1:0] b_re,
  input  logic signed [B_W-1:0] b_im,
  output logic [SUM_W-1:0]      sum_re,
  output logic [SUM_W-1:0]      sum_im
);

  localparam int N = A_W + B_W + 1;

  logic [N-1:0] re_sum;
  logic [N-1:0] re_carry;
  logic [N-1:0] im_sum;
  logic [N-1:0] im_carry;
  logic [N-1:0] re_sum_q;
  logic [N-1:0] re_carry_q;
  logic [N-1:0] im_sum_q;
  logic [N-1:0] im_carry_q;

  // a * b:       (ar br - ai bi, ar bi + ai br)
  // a * conj(b): (ar br + ai bi, ai br - ar bi)
  fdxec_product_sum #(
    .A_W      (A_W),
    .B_W      (B_W),
    .NEGATE_1 (1'b0),
    .NEGATE_2 (!CONJ)
  ) u_real (
    .a1    (a_re),
    .b1    (b_re),
    .a2    (a_im),
    .b2    (b_im),
    .sum   (re_sum),
    .carry (re_carry)
  );

  fdxec_product_sum #(
    .A_W      (A_W),
    .B_W      (B_W),
    .NEGATE_1 (1'b0),
    .NEGATE_2 (CONJ)
  ) u_imag (
    .a1    (CONJ ? a_im : a_re),
    .b1    (CONJ ? b_re : b_im),
    .a2    (CONJ ? a_re : a_im),
    .b2    (CONJ ? b_im : b_re),
    .sum   (im_sum),
    .carry (im_carry)
  );

  always_ff @(posedge clk_product) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
  end

  // Carry-propagate sums, exact modulo 2^N
  logic [N-1:0] total_re;
  logic [N-1:0] total_im;

  fdxec_add #(.WIDTH(N)) u_total_re (.a(re_sum_q), .b(re_carry_q), .carry_in(1'b0), .sum(total_re));
  fdxec_add #(.WIDTH(N)) u_total_im (.a(im_sum_q), .b(im_carry_q), .carry_in(1'b0), .sum(total_im));

  always_ff @(posedge clk_sum) begin
    sum_re <= {total_re[N-1:SHIFT-1], |total_re[SHIFT-2:0]};
    sum_im <= {total_im[N-1:SHIFT-1], |total_im[SHIFT-2:0]};
  end

endmodule
