// -----------------------------------------------------------------------------
// fdxec_rotator.sv
// Slip phase step, phasor look-up and coefficient rotation
// -----------------------------------------------------------------------------

module fdxec_rotator
  import fdxec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     stall,
  // Tags of every stage, of which each unit reads its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LAST_STAGE:1]      valid,
  input  logic [FIRST_STAGES:1]    first,
  /* verilator lint_on UNUSEDSIGNAL */

  // Tone index at stage 2
  input  logic [TONE_W-1:0]        tone,

  // Phase step of the queued command
  input  logic                     step_request,
  input  logic [SLIP_W-1:0]        head_slip,
  input  logic [PHASE_W-1:0]       cfg_slip_step,
  input  logic                     first_enter,
  output logic                     step_loaded,
  output logic                     slip_wait,

  // Stage 1 operand
  input  logic                     op_slip,

  // Stored words at stage 4, whose top bits are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]        ec_word,
  input  logic [WORD_W-1:0]        eq_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // Rotated coefficients at stage 7
  output logic [2*COEF_W-1:0]      echo_coef,
  output logic [2*COEF_W-1:0]      tap
);

  localparam int W = COEF_W;

  logic advance;

  assign advance = ~stall;

  // ===========================================================================
  // Phase step
  // ===========================================================================

  // The step of a slip symbol is (slip * SLIP_STEP) mod 2^16. It is formed
  // while the symbol's first tone waits at the head, and counts as loaded
  // on the second edge, while the slip stall holds the port.
  logic               loading;
  logic               start;
  logic [PHASE_W-1:0] product;
  logic               product_gclk;

  assign start     = step_request & ~step_loaded & ~loading;
  assign slip_wait = step_request & ~step_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      step_loaded <= 1'b0;
    end
    else begin
      loading <= start;
      if (first_enter) begin
        step_loaded <= 1'b0;
      end
      else if (loading) begin
        step_loaded <= 1'b1;
      end
    end
  end

  fdxec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    product <= PHASE_W'(PHASE_W'($signed(head_slip)) * cfg_slip_step);
  end

  // ===========================================================================
  // Slip phasor, stages 3 and 4
  // ===========================================================================

  logic                     step_gclk;
  logic [PHASE_W-1:0]       step;
  logic [4:3]               stage_gclk;
  // The low bits of the phase only carry into the table index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PHASE_W-1:0]       theta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]               index_s3;
  logic signed [TRIG_W-1:0] cos_s3;
  logic signed [TRIG_W-1:0] sin_s3;
  logic signed [TRIG_W-1:0] cos_s4;
  logic signed [TRIG_W-1:0] sin_s4;

  // Stage 2 copy of the phase step
  fdxec_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance & valid[1] & first[1]),
    .test_enable (scan_en),
    .gated_clk   (step_gclk)
  );

  always_ff @(posedge step_gclk) begin
    step <= product;
  end

  for (genvar stage = 3; stage <= 4; stage++) begin : g_stage
    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_gclk[stage])
    );
  end

  // Phase of the tone, mod 2^16
  assign theta = PHASE_W'(PHASE_W'(tone) * step);

  always_ff @(posedge stage_gclk[3]) begin
    index_s3 <= theta[PHASE_W-1 -: 10];
  end

  fdxec_sincos u_slip_phase (
    .index  (index_s3),
    .cosine (cos_s3),
    .sine   (sin_s3)
  );

  always_ff @(posedge stage_gclk[4]) begin
    cos_s4 <= cos_s3;
    sin_s4 <= sin_s3;
  end

  // ===========================================================================
  // Rotation, stages 5 to 7
  // ===========================================================================

  // The products take the bank-selected words straight from the captures,
  // because their select settles while the Booth digits of the phasor are
  // formed.
  localparam int ROT_SUM_W = W + TRIG_W + 3 - 15;

  logic                  s5_gclk;
  logic                  s6_gclk;
  logic                  s7_gclk;
  logic                  rotate_gclk;
  logic                  rotate;
  logic [2*W-1:0]        h_s5;
  logic [2*W-1:0]        w_s5;
  logic [2*W-1:0]        h_s6;
  logic [2*W-1:0]        w_s6;
  logic [ROT_SUM_W-1:0]  h_sum_re;
  logic [ROT_SUM_W-1:0]  h_sum_im;
  logic [ROT_SUM_W-1:0]  w_sum_re;
  logic [ROT_SUM_W-1:0]  w_sum_im;
  logic signed [W-1:0]   h_rot_re;
  logic signed [W-1:0]   h_rot_im;
  logic signed [W-1:0]   w_rot_re;
  logic signed [W-1:0]   w_rot_im;

  fdxec_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (advance & valid[4]),
    .test_enable (scan_en),
    .gated_clk   (s5_gclk)
  );

  fdxec_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (advance & valid[5]),
    .test_enable (scan_en),
    .gated_clk   (s6_gclk)
  );

  fdxec_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (advance & valid[6]),
    .test_enable (scan_en),
    .gated_clk   (s7_gclk)
  );

  // Stage 6 copy of the slip flag
  fdxec_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (advance & valid[5] & first[5]),
    .test_enable (scan_en),
    .gated_clk   (rotate_gclk)
  );

  always_ff @(posedge rotate_gclk) begin
    rotate <= op_slip;
  end

  // h * p
  fdxec_cmul #(
    .A_W   (W),
    .B_W   (TRIG_W),
    .SHIFT (15),
    .CONJ  (1'b0)
  ) u_echo_rotation (
    .clk_product (s5_gclk),
    .clk_sum     (s6_gclk),
    .a_re        (ec_word[W-1:0]),
    .a_im        (ec_word[2*W-1:W]),
    .b_re        (cos_s4),
    .b_im        (sin_s4),
    .sum_re      (h_sum_re),
    .sum_im      (h_sum_im)
  );

  // w * conj(p)
  fdxec_cmul #(
    .A_W   (W),
    .B_W   (TRIG_W),
    .SHIFT (15),
    .CONJ  (1'b1)
  ) u_tap_rotation (
    .clk_product (s5_gclk),
    .clk_sum     (s6_gclk),
    .a_re        (eq_word[W-1:0]),
    .a_im        (eq_word[2*W-1:W]),
    .b_re        (cos_s4),
    .b_im        (sin_s4),
    .sum_re      (w_sum_re),
    .sum_im      (w_sum_im)
  );

  // Stored words, kept for a symbol without a slip
  always_ff @(posedge s5_gclk) begin
    h_s5 <= ec_word[2*W-1:0];
    w_s5 <= eq_word[2*W-1:0];
  end

  always_ff @(posedge s6_gclk) begin
    h_s6 <= h_s5;
    w_s6 <= w_s5;
  end

  // Rounding and saturation
  fdxec_round #(.IN_W(ROT_SUM_W), .SHIFT(2), .OUT_W(W)) u_h_re (.value(h_sum_re), .result(h_rot_re));
  fdxec_round #(.IN_W(ROT_SUM_W), .SHIFT(2), .OUT_W(W)) u_h_im (.value(h_sum_im), .result(h_rot_im));
  fdxec_round #(.IN_W(ROT_SUM_W), .SHIFT(2), .OUT_W(W)) u_w_re (.value(w_sum_re), .result(w_rot_re));
  fdxec_round #(.IN_W(ROT_SUM_W), .SHIFT(2), .OUT_W(W)) u_w_im (.value(w_sum_im), .result(w_rot_im));

  always_ff @(posedge s7_gclk) begin
    echo_coef <= rotate ? {h_rot_im, h_rot_re} : h_s6;
    tap <= rotate ? {w_rot_im, w_rot_re} : w_s6;
  end

endmodule
