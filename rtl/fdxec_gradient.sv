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
  input  logic [FIRST_STAGES:1]  first,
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

  logic [24:8] stage_gclk;

  for (genvar stage = 8; stage <= 24; stage++) begin : g_stage
    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_gclk[stage])
    );
  end

  // Operand copies, each loaded as the symbol's first tone enters its stage
  localparam int OPERAND_STAGES = 6;
  localparam int OPERAND_STAGE [OPERAND_STAGES] = '{13, 14, 15, 20, 21, 23};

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

  logic [15:8][2*W-1:0]    h_stage;
  logic [23:8][2*W-1:0]    w_stage;
  logic [17:11][2*Y_W-1:0] r_stage;

  for (genvar stage = 8; stage <= 23; stage++) begin : g_tap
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

  for (genvar stage = 8; stage <= 15; stage++) begin : g_echo_coef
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

  for (genvar stage = 11; stage <= 17; stage++) begin : g_residual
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
  // Echo gradient and its sum, stages 11 to 14
  // ===========================================================================

  localparam int GE_SUM_W = Y_W + X_W + 3 - 12;

  logic [GE_SUM_W-1:0]     ge_sum_re;
  logic [GE_SUM_W-1:0]     ge_sum_im;
  logic signed [SUM_W-1:0] ge_re;
  logic signed [SUM_W-1:0] ge_im;
  logic [2*SUM_W-1:0]      ge_s13;
  logic [2*SUM_W-1:0]      eg_base_s13;
  logic                    excluded_s11;
  logic                    excluded_s12;
  logic                    eg_restart;

  // R * conj(Xd)
  fdxec_cmul #(
    .A_W   (Y_W),
    .B_W   (X_W),
    .SHIFT (12),
    .CONJ  (1'b1)
  ) u_echo_gradient (
    .clk_product (stage_gclk[11]),
    .clk_sum     (stage_gclk[12]),
    .a_re        (residual[Y_W-1:0]),
    .a_im        (residual[2*Y_W-1:Y_W]),
    .b_re        (delayed[X_W-1:0]),
    .b_im        (delayed[2*X_W-1:X_W]),
    .sum_re      (ge_sum_re),
    .sum_im      (ge_sum_im)
  );

  fdxec_round #(.IN_W(GE_SUM_W), .SHIFT(2), .OUT_W(SUM_W)) u_ge_re (.value(ge_sum_re), .result(ge_re));
  fdxec_round #(.IN_W(GE_SUM_W), .SHIFT(2), .OUT_W(SUM_W)) u_ge_im (.value(ge_sum_im), .result(ge_im));

  always_ff @(posedge stage_gclk[11]) begin
    excluded_s11 <= (tone_type == 3'd0);
  end

  always_ff @(posedge stage_gclk[12]) begin
    excluded_s12 <= excluded_s11;
  end

  // Stage 13 copy of the restart flag. The stored sum is dropped as it is
  // taken, so the sum stage adds without a select.
  logic eg_restart_now;

  always_ff @(posedge operand_gclk[0]) begin
    eg_restart <= op_restart;
  end

  assign eg_restart_now = first[12] ? op_restart : eg_restart;

  always_ff @(posedge stage_gclk[13]) begin
    ge_s13 <= excluded_s12 ? '0 : {ge_im, ge_re};
    eg_base_s13 <= eg_restart_now ? '0 : eg_word[2*SUM_W-1:0];
  end

  logic [2*SUM_W-1:0] eg_sum;
  logic [2*SUM_W-1:0] eg_sum_s14;

  fdxec_accumulate u_echo_sum (
    .base     (eg_base_s13),
    .gradient (ge_s13),
    .sum      (eg_sum)
  );

  always_ff @(posedge stage_gclk[14]) begin
    eg_sum_s14 <= eg_sum;
  end

  assign eg_data = {1'b0, eg_sum_s14};

  // ===========================================================================
  // Echo coefficient update, stages 15 and 16
  // ===========================================================================

  logic [SHIFT_W-1:0]      mu_e;
  logic [2*SUM_W-1:0]      eg_quotient;
  logic [1:0]              eg_carry;
  logic [2*SUM_W-1:0]      eg_quotient_s15;
  logic [1:0]              eg_carry_s15;
  logic                    ec_update;
  logic                    ec_slip;

  always_ff @(posedge operand_gclk[1]) begin
    mu_e <= op_mu_e;
  end

  for (genvar part = 0; part < 2; part++) begin : g_echo_step
    fdxec_shift_round #(
      .WIDTH   (SUM_W),
      .SHIFT_W (SHIFT_W)
    ) u_step (
      .value    (eg_sum_s14[part*SUM_W +: SUM_W]),
      .shift    (mu_e),
      .quotient (eg_quotient[part*SUM_W +: SUM_W]),
      .carry    (eg_carry[part])
    );
  end

  always_ff @(posedge stage_gclk[15]) begin
    eg_quotient_s15 <= eg_quotient;
    eg_carry_s15 <= eg_carry;
  end

  always_ff @(posedge operand_gclk[2]) begin
    ec_update <= op_update;
    ec_slip <= op_slip;
  end

  localparam int TOTAL_W = ((W > SUM_W) ? W : SUM_W) + 1;

  logic [2*TOTAL_W-1:0] h_total;
  logic [2*W-1:0]       h_new;
  logic [2*W-1:0]       ec_word_s16;
  logic                 ec_write_s16;

  fdxec_update u_echo_update (
    .coef     (h_stage[15]),
    .quotient (eg_quotient_s15),
    .carry    (eg_carry_s15),
    .total    (h_total)
  );

  for (genvar part = 0; part < 2; part++) begin : g_echo_new
    fdxec_round #(
      .IN_W  (TOTAL_W),
      .SHIFT (0),
      .OUT_W (W)
    ) u_saturate (
      .value  (h_total[part*TOTAL_W +: TOTAL_W]),
      .result (h_new[part*W +: W])
    );
  end

  // Update symbols write the updated word, slip symbols the rotated one
  always_ff @(posedge stage_gclk[16]) begin
    ec_word_s16 <= ec_update ? h_new : h_stage[15];
    ec_write_s16 <= ec_update | ec_slip;
  end

  assign ec_write = valid[16] & ec_write_s16;
  assign ec_data  = {(WORD_W - 2 * W)'(0), ec_word_s16};

  // ===========================================================================
  // Error through the common phase, stages 15 to 17
  // ===========================================================================

  localparam int EC_SUM_W = ERR_W + TRIG_W + 3 - 15;

  logic [2*TRIG_W-1:0]     phasor;
  logic [EC_SUM_W-1:0]     ec_sum_re;
  logic [EC_SUM_W-1:0]     ec_sum_im;
  logic signed [ERR_W-1:0] ec_re;
  logic signed [ERR_W-1:0] ec_im;
  logic [2*ERR_W-1:0]      ec_s17;

  always_ff @(posedge operand_gclk[1]) begin
    phasor <= op_phasor;
  end

  // e * conj(c), with c = conj(cos, sin)
  fdxec_cmul #(
    .A_W   (ERR_W),
    .B_W   (TRIG_W),
    .SHIFT (15),
    .CONJ  (1'b0)
  ) u_error_phase (
    .clk_product (stage_gclk[15]),
    .clk_sum     (stage_gclk[16]),
    .a_re        (error[ERR_W-1:0]),
    .a_im        (error[2*ERR_W-1:ERR_W]),
    .b_re        (phasor[TRIG_W-1:0]),
    .b_im        (phasor[2*TRIG_W-1:TRIG_W]),
    .sum_re      (ec_sum_re),
    .sum_im      (ec_sum_im)
  );

  fdxec_round #(.IN_W(EC_SUM_W), .SHIFT(2), .OUT_W(ERR_W)) u_ec_re (.value(ec_sum_re), .result(ec_re));
  fdxec_round #(.IN_W(EC_SUM_W), .SHIFT(2), .OUT_W(ERR_W)) u_ec_im (.value(ec_sum_im), .result(ec_im));

  always_ff @(posedge stage_gclk[17]) begin
    ec_s17 <= {ec_im, ec_re};
  end

  // ===========================================================================
  // Tap gradient and its sum, stages 18 to 21
  // ===========================================================================

  localparam int GW_SUM_W = ERR_W + Y_W + 3 - 22;

  logic [GW_SUM_W-1:0]     gw_sum_re;
  logic [GW_SUM_W-1:0]     gw_sum_im;
  logic signed [SUM_W-1:0] gw_re;
  logic signed [SUM_W-1:0] gw_im;
  logic [2*SUM_W-1:0]      gw_s20;
  logic [2*SUM_W-1:0]      qg_base_s20;
  logic                    qg_restart;
  logic                    qg_restart_now;

  // ec * conj(R). An excluded tone has a zero error, so its gradient is zero.
  fdxec_cmul #(
    .A_W   (ERR_W),
    .B_W   (Y_W),
    .SHIFT (22),
    .CONJ  (1'b1)
  ) u_tap_gradient (
    .clk_product (stage_gclk[18]),
    .clk_sum     (stage_gclk[19]),
    .a_re        (ec_s17[ERR_W-1:0]),
    .a_im        (ec_s17[2*ERR_W-1:ERR_W]),
    .b_re        (r_stage[17][Y_W-1:0]),
    .b_im        (r_stage[17][2*Y_W-1:Y_W]),
    .sum_re      (gw_sum_re),
    .sum_im      (gw_sum_im)
  );

  fdxec_round #(.IN_W(GW_SUM_W), .SHIFT(2), .OUT_W(SUM_W)) u_gw_re (.value(gw_sum_re), .result(gw_re));
  fdxec_round #(.IN_W(GW_SUM_W), .SHIFT(2), .OUT_W(SUM_W)) u_gw_im (.value(gw_sum_im), .result(gw_im));

  always_ff @(posedge operand_gclk[3]) begin
    qg_restart <= op_restart;
  end

  assign qg_restart_now = first[19] ? op_restart : qg_restart;

  always_ff @(posedge stage_gclk[20]) begin
    gw_s20 <= {gw_im, gw_re};
    qg_base_s20 <= qg_restart_now ? '0 : qg_word[2*SUM_W-1:0];
  end

  logic [2*SUM_W-1:0] qg_sum;
  logic [2*SUM_W-1:0] qg_sum_s21;

  fdxec_accumulate u_tap_sum (
    .base     (qg_base_s20),
    .gradient (gw_s20),
    .sum      (qg_sum)
  );

  always_ff @(posedge stage_gclk[21]) begin
    qg_sum_s21 <= qg_sum;
  end

  assign qg_data = {1'b0, qg_sum_s21};

  // ===========================================================================
  // Tap update, stages 22 to 24
  // ===========================================================================

  logic [SHIFT_W-1:0]   mu_w;
  logic [2*SUM_W-1:0]   qg_quotient;
  logic [1:0]           qg_carry;
  logic [2*SUM_W-1:0]   qg_quotient_s22;
  logic [1:0]           qg_carry_s22;
  logic [2*TOTAL_W-1:0] w_total;
  logic [2*TOTAL_W-1:0] w_total_s23;
  logic [2*W-1:0]       w_new;
  logic [2*W-1:0]       eq_word_s24;
  logic                 eq_write_s24;
  logic                 eq_update;
  logic                 eq_slip;

  always_ff @(posedge operand_gclk[4]) begin
    mu_w <= op_mu_w;
  end

  for (genvar part = 0; part < 2; part++) begin : g_tap_step
    fdxec_shift_round #(
      .WIDTH   (SUM_W),
      .SHIFT_W (SHIFT_W)
    ) u_step (
      .value    (qg_sum_s21[part*SUM_W +: SUM_W]),
      .shift    (mu_w),
      .quotient (qg_quotient[part*SUM_W +: SUM_W]),
      .carry    (qg_carry[part])
    );
  end

  always_ff @(posedge stage_gclk[22]) begin
    qg_quotient_s22 <= qg_quotient;
    qg_carry_s22 <= qg_carry;
  end

  fdxec_update u_tap_update (
    .coef     (w_stage[22]),
    .quotient (qg_quotient_s22),
    .carry    (qg_carry_s22),
    .total    (w_total)
  );

  always_ff @(posedge stage_gclk[23]) begin
    w_total_s23 <= w_total;
  end

  for (genvar part = 0; part < 2; part++) begin : g_tap_new
    fdxec_round #(
      .IN_W  (TOTAL_W),
      .SHIFT (0),
      .OUT_W (W)
    ) u_saturate (
      .value  (w_total_s23[part*TOTAL_W +: TOTAL_W]),
      .result (w_new[part*W +: W])
    );
  end

  always_ff @(posedge operand_gclk[5]) begin
    eq_update <= op_update;
    eq_slip <= op_slip;
  end

  always_ff @(posedge stage_gclk[24]) begin
    eq_word_s24 <= eq_update ? w_new : w_stage[23];
    eq_write_s24 <= eq_update | eq_slip;
  end

  assign eq_write = valid[24] & eq_write_s24;
  assign eq_data  = {(WORD_W - 2 * W)'(0), eq_word_s24};

endmodule
