// -----------------------------------------------------------------------------
// fdxec_gradient.sv
// Gradients, gradient sums and coefficient update
// -----------------------------------------------------------------------------

module fdxec_gradient
  import fdxec_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  stall,
  // Tags of every stage, of which each unit reads its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LAST_STAGE:1]   valid,
  input  logic [LAST_STAGE-2:1] first,
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 1 copies of the symbol's operands
  input  logic [2*TRIG_W-1:0]   op_phasor,
  input  logic                  op_slip,
  input  logic                  op_restart,
  input  logic                  op_update,
  input  logic [SHIFT_W-1:0]    op_mu_e,
  input  logic [SHIFT_W-1:0]    op_mu_w,

  // Tone data
  input  logic [2*COEF_W-1:0]   echo_coef,
  input  logic [2*COEF_W-1:0]   tap,
  input  logic [2*Y_W-1:0]      residual,
  input  logic [2*X_W-1:0]      delayed,
  input  logic [TYPE_W-1:0]     tone_type,
  input  logic [2*ERR_W-1:0]    error,

  // Stored gradient sums at stages 11 and 17, whose top bit is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]     eg_word,
  input  logic [WORD_W-1:0]     qg_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // Write-backs
  output logic [WORD_W-1:0]     eg_data,
  output logic                  ec_write,
  output logic [WORD_W-1:0]     ec_data,
  output logic [WORD_W-1:0]     qg_data,
  output logic                  eq_write,
  output logic [WORD_W-1:0]     eq_data
);

  localparam int W = COEF_W;

  logic advance;

  assign advance = ~stall;

  logic [20:8] stage_gclk;

  for (genvar stage = 8; stage <= 20; stage++) begin : g_stage
    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_gclk[stage])
    );
  end

  // Operand copies, each loaded as the symbol's first tone enters its stage
  localparam int OPERAND_STAGES = 6;
  localparam int OPERAND_STAGE [OPERAND_STAGES] = '{12, 13, 14, 18, 19, 20};

  logic [OPERAND_STAGES-1:0] operand_gclk;

  for (genvar copy = 0; copy < OPERAND_STAGES; copy++) begin : g_operand
    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[OPERAND_STAGE[copy]-1] & first[OPERAND_STAGE[copy]-1]),
      .test_enable (scan_en),
      .gated_clk   (operand_gclk[copy])
    );
  end

  // ===========================================================================
  // Carried coefficients and residual
  // ===========================================================================

  logic [14:8][2*W-1:0]   h_stage;
  logic [20:8][2*W-1:0]   w_stage;
  logic [16:11][2*Y_W-1:0] r_stage;

  for (genvar stage = 8; stage <= 20; stage++) begin : g_tap
    logic [2*W-1:0] w_q;

    if (stage == 8) begin : g_take
      always_ff @(posedge stage_gclk[stage]) begin
        w_q <= tap;
      end
    end
    else begin : g_carry
      always_ff @(posedge stage_gclk[stage]) begin
        w_q <= w_stage[stage-1];
      end
    end

    assign w_stage[stage] = w_q;
  end

  for (genvar stage = 8; stage <= 14; stage++) begin : g_echo_coef
    logic [2*W-1:0] h_q;

    if (stage == 8) begin : g_take
      always_ff @(posedge stage_gclk[stage]) begin
        h_q <= echo_coef;
      end
    end
    else begin : g_carry
      always_ff @(posedge stage_gclk[stage]) begin
        h_q <= h_stage[stage-1];
      end
    end

    assign h_stage[stage] = h_q;
  end

  for (genvar stage = 11; stage <= 16; stage++) begin : g_residual
    logic [2*Y_W-1:0] r_q;

    if (stage == 11) begin : g_take
      always_ff @(posedge stage_gclk[stage]) begin
        r_q <= residual;
      end
    end
    else begin : g_carry
      always_ff @(posedge stage_gclk[stage]) begin
        r_q <= r_stage[stage-1];
      end
    end

    assign r_stage[stage] = r_q;
  end

  // ===========================================================================
  // Echo gradient and its sum, stages 11 to 13
  // ===========================================================================

  logic signed [SUM_W-1:0] ge_re;
  logic signed [SUM_W-1:0] ge_im;
  logic [2*SUM_W-1:0]      ge_s12;
  logic [2*SUM_W-1:0]      eg_base_s12;
  logic                    excluded_s11;
  logic                    eg_restart;

  // R * conj(Xd)
  fdxec_cmul #(
    .A_W   (Y_W),
    .B_W   (X_W),
    .SHIFT (12),
    .OUT_W (SUM_W),
    .CONJ  (1'b1)
  ) u_echo_gradient (
    .clk  (stage_gclk[11]),
    .a_re (residual[Y_W-1:0]),
    .a_im (residual[2*Y_W-1:Y_W]),
    .b_re (delayed[X_W-1:0]),
    .b_im (delayed[2*X_W-1:X_W]),
    .y_re (ge_re),
    .y_im (ge_im)
  );

  always_ff @(posedge stage_gclk[11]) begin
    excluded_s11 <= (tone_type == 3'd0);
  end

  always_ff @(posedge stage_gclk[12]) begin
    ge_s12 <= excluded_s11 ? '0 : {ge_im, ge_re};
    eg_base_s12 <= eg_word[2*SUM_W-1:0];
  end

  always_ff @(posedge operand_gclk[0]) begin
    eg_restart <= op_restart;
  end

  logic [2*SUM_W-1:0] eg_sum;

  fdxec_accumulate u_echo_sum (
    .restart  (eg_restart),
    .base     (eg_base_s12),
    .gradient (ge_s12),
    .sum      (eg_sum)
  );

  logic [2*SUM_W-1:0] eg_sum_s13;

  always_ff @(posedge stage_gclk[13]) begin
    eg_sum_s13 <= eg_sum;
  end

  assign eg_data = {1'b0, eg_sum_s13};

  // ===========================================================================
  // Echo coefficient update, stages 14 and 15
  // ===========================================================================

  logic [SHIFT_W-1:0]      mu_e;
  logic signed [SUM_W-1:0] eg_step_re;
  logic signed [SUM_W-1:0] eg_step_im;
  logic [2*SUM_W-1:0]      eg_step_s14;
  logic                    ec_update;
  logic                    ec_slip;

  always_ff @(posedge operand_gclk[1]) begin
    mu_e <= op_mu_e;
  end

  fdxec_shift_round #(
    .WIDTH   (SUM_W),
    .SHIFT_W (SHIFT_W)
  ) u_echo_step_re (
    .value  (eg_sum_s13[SUM_W-1:0]),
    .shift  (mu_e),
    .result (eg_step_re)
  );

  fdxec_shift_round #(
    .WIDTH   (SUM_W),
    .SHIFT_W (SHIFT_W)
  ) u_echo_step_im (
    .value  (eg_sum_s13[2*SUM_W-1:SUM_W]),
    .shift  (mu_e),
    .result (eg_step_im)
  );

  always_ff @(posedge stage_gclk[14]) begin
    eg_step_s14 <= {eg_step_im, eg_step_re};
  end

  always_ff @(posedge operand_gclk[2]) begin
    ec_update <= op_update;
    ec_slip <= op_slip;
  end

  logic [2*W-1:0] h_new;

  fdxec_update u_echo_update (
    .coef (h_stage[14]),
    .step (eg_step_s14),
    .sum  (h_new)
  );

  // Update symbols write the updated word, slip symbols the rotated one
  assign ec_write = valid[14] & (ec_update | ec_slip);
  assign ec_data  = {(WORD_W - 2 * W)'(0), ec_update ? h_new : h_stage[14]};

  // ===========================================================================
  // Error through the common phase, stages 15 and 16
  // ===========================================================================

  logic [2*TRIG_W-1:0]     phasor;
  logic signed [ERR_W-1:0] ec_re;
  logic signed [ERR_W-1:0] ec_im;
  logic [2*ERR_W-1:0]      ec_s16;

  always_ff @(posedge operand_gclk[2]) begin
    phasor <= op_phasor;
  end

  // e * conj(c), with c = conj(cos, sin)
  fdxec_cmul #(
    .A_W   (ERR_W),
    .B_W   (TRIG_W),
    .SHIFT (15),
    .OUT_W (ERR_W),
    .CONJ  (1'b0)
  ) u_error_phase (
    .clk  (stage_gclk[15]),
    .a_re (error[ERR_W-1:0]),
    .a_im (error[2*ERR_W-1:ERR_W]),
    .b_re (phasor[TRIG_W-1:0]),
    .b_im (phasor[2*TRIG_W-1:TRIG_W]),
    .y_re (ec_re),
    .y_im (ec_im)
  );

  always_ff @(posedge stage_gclk[16]) begin
    ec_s16 <= {ec_im, ec_re};
  end

  // ===========================================================================
  // Tap gradient and its sum, stages 17 to 19
  // ===========================================================================

  logic signed [SUM_W-1:0] gw_re;
  logic signed [SUM_W-1:0] gw_im;
  logic [2*SUM_W-1:0]      gw_s18;
  logic [2*SUM_W-1:0]      qg_base_s18;
  logic                    qg_restart;

  // ec * conj(R). An excluded tone has a zero error, so its gradient is zero.
  fdxec_cmul #(
    .A_W   (ERR_W),
    .B_W   (Y_W),
    .SHIFT (22),
    .OUT_W (SUM_W),
    .CONJ  (1'b1)
  ) u_tap_gradient (
    .clk  (stage_gclk[17]),
    .a_re (ec_s16[ERR_W-1:0]),
    .a_im (ec_s16[2*ERR_W-1:ERR_W]),
    .b_re (r_stage[16][Y_W-1:0]),
    .b_im (r_stage[16][2*Y_W-1:Y_W]),
    .y_re (gw_re),
    .y_im (gw_im)
  );

  always_ff @(posedge stage_gclk[18]) begin
    gw_s18 <= {gw_im, gw_re};
    qg_base_s18 <= qg_word[2*SUM_W-1:0];
  end

  always_ff @(posedge operand_gclk[3]) begin
    qg_restart <= op_restart;
  end

  logic [2*SUM_W-1:0] qg_sum;
  logic [2*SUM_W-1:0] qg_sum_s19;

  fdxec_accumulate u_tap_sum (
    .restart  (qg_restart),
    .base     (qg_base_s18),
    .gradient (gw_s18),
    .sum      (qg_sum)
  );

  always_ff @(posedge stage_gclk[19]) begin
    qg_sum_s19 <= qg_sum;
  end

  assign qg_data = {1'b0, qg_sum_s19};

  // ===========================================================================
  // Tap update, stages 20 and 21
  // ===========================================================================

  logic [SHIFT_W-1:0]      mu_w;
  logic signed [SUM_W-1:0] qg_step_re;
  logic signed [SUM_W-1:0] qg_step_im;
  logic [2*SUM_W-1:0]      qg_step_s20;
  logic                    eq_update;
  logic                    eq_slip;

  always_ff @(posedge operand_gclk[4]) begin
    mu_w <= op_mu_w;
  end

  fdxec_shift_round #(
    .WIDTH   (SUM_W),
    .SHIFT_W (SHIFT_W)
  ) u_tap_step_re (
    .value  (qg_sum_s19[SUM_W-1:0]),
    .shift  (mu_w),
    .result (qg_step_re)
  );

  fdxec_shift_round #(
    .WIDTH   (SUM_W),
    .SHIFT_W (SHIFT_W)
  ) u_tap_step_im (
    .value  (qg_sum_s19[2*SUM_W-1:SUM_W]),
    .shift  (mu_w),
    .result (qg_step_im)
  );

  always_ff @(posedge stage_gclk[20]) begin
    qg_step_s20 <= {qg_step_im, qg_step_re};
  end

  always_ff @(posedge operand_gclk[5]) begin
    eq_update <= op_update;
    eq_slip <= op_slip;
  end

  logic [2*W-1:0] w_new;

  fdxec_update u_tap_update (
    .coef (w_stage[20]),
    .step (qg_step_s20),
    .sum  (w_new)
  );

  assign eq_write = valid[20] & (eq_update | eq_slip);
  assign eq_data  = {(WORD_W - 2 * W)'(0), eq_update ? w_new : w_stage[20]};

endmodule
