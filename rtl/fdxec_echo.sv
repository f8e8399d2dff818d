// -----------------------------------------------------------------------------
// fdxec_echo.sv
// Reference delay, echo estimate and residual
// -----------------------------------------------------------------------------

module fdxec_echo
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

  // Stage 1 data and operand
  input  logic [2*Y_W-1:0]      received,
  input  logic [2*X_W-1:0]      reference,
  input  logic [DELAY_W-1:0]    op_delay,

  // Stored history at stage 4, rotated echo coefficient at stage 7
  input  logic [WORD_W-1:0]     xh_word,
  input  logic [2*COEF_W-1:0]   echo_coef,

  // Reference of stage 4, for the history write-back
  output logic [2*X_W-1:0]      reference_s4,

  // Stage 10 results
  output logic [2*Y_W-1:0]      residual,
  output logic [2*X_W-1:0]      delayed,
  output logic [TYPE_W-1:0]     tone_type
);

  localparam int W = COEF_W;

  logic advance;

  assign advance = ~stall;

  logic [10:2] stage_gclk;

  for (genvar stage = 2; stage <= 10; stage++) begin : g_stage
    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_gclk[stage])
    );
  end

  // ===========================================================================
  // Carried tone data
  // ===========================================================================

  logic [9:2][2*Y_W-1:0]   y_stage;
  logic [3:2][2*X_W-1:0]   x_stage;
  logic [10:5][2*X_W-1:0]  xd_stage;
  logic [10:5][TYPE_W-1:0] type_stage;

  for (genvar stage = 2; stage <= 9; stage++) begin : g_received
    logic [2*Y_W-1:0] y_q;

    if (stage == 2) begin : g_take
      always_ff @(posedge stage_gclk[stage]) begin
        y_q <= received;
      end
    end
    else begin : g_carry
      always_ff @(posedge stage_gclk[stage]) begin
        y_q <= y_stage[stage-1];
      end
    end

    assign y_stage[stage] = y_q;
  end

  always_ff @(posedge stage_gclk[2]) begin
    x_stage[2] <= reference;
  end

  always_ff @(posedge stage_gclk[3]) begin
    x_stage[3] <= x_stage[2];
  end

  always_ff @(posedge stage_gclk[4]) begin
    reference_s4 <= x_stage[3];
  end

  // ===========================================================================
  // Reference delay, stage 5
  // ===========================================================================

  logic               delay_gclk;
  logic [DELAY_W-1:0] delay;
  logic [2*X_W-1:0]   selected;

  // Stage 4 copy of the reference delay
  fdxec_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (advance & valid[3] & first[3]),
    .test_enable (scan_en),
    .gated_clk   (delay_gclk)
  );

  always_ff @(posedge delay_gclk) begin
    delay <= op_delay;
  end

  // A delay of 3 acts as 2
  always_comb begin
    case (delay)
      2'd0:    selected = reference_s4;
      2'd1:    selected = xh_word[4*X_W-1:2*X_W];
      default: selected = xh_word[2*X_W-1:0];
    endcase
  end

  for (genvar stage = 5; stage <= 10; stage++) begin : g_delayed
    logic [2*X_W-1:0]  xd_q;
    logic [TYPE_W-1:0] type_q;

    if (stage == 5) begin : g_select
      always_ff @(posedge stage_gclk[stage]) begin
        xd_q <= selected;
        type_q <= xh_word[WORD_W-1 -: TYPE_W];
      end
    end
    else begin : g_carry
      always_ff @(posedge stage_gclk[stage]) begin
        xd_q <= xd_stage[stage-1];
        type_q <= type_stage[stage-1];
      end
    end

    assign xd_stage[stage] = xd_q;
    assign type_stage[stage] = type_q;
  end

  assign delayed = xd_stage[10];
  assign tone_type = type_stage[10];

  // ===========================================================================
  // Echo estimate, stages 8 and 9
  // ===========================================================================

  // The estimate E = rnd(h * Xd, W - 12) lies within +-2^20, so its
  // saturation to 22 bits never acts and is left out.
  localparam int SHIFT = W - 12;
  localparam int ECHO_SUM_W = W + X_W + 3 - SHIFT;

  logic [ECHO_SUM_W-1:0] echo_sum_re;
  logic [ECHO_SUM_W-1:0] echo_sum_im;

  // h * Xd
  fdxec_cmul #(
    .A_W   (W),
    .B_W   (X_W),
    .SHIFT (SHIFT),
    .CONJ  (1'b0)
  ) u_echo (
    .clk_product (stage_gclk[8]),
    .clk_sum     (stage_gclk[9]),
    .a_re        (echo_coef[W-1:0]),
    .a_im        (echo_coef[2*W-1:W]),
    .b_re        (xd_stage[7][X_W-1:0]),
    .b_im        (xd_stage[7][2*X_W-1:X_W]),
    .sum_re      (echo_sum_re),
    .sum_im      (echo_sum_im)
  );

  // ===========================================================================
  // Residual, stage 10
  // ===========================================================================

  // R = Y - E with E = q + carry, the quotient and rounding carry of the
  // sum, so R = Y + ~q + ~carry in one adder.
  logic signed [Y_W-1:0] residual_re;
  logic signed [Y_W-1:0] residual_im;

  fdxec_residual #(
    .ESTIMATE_W (ECHO_SUM_W)
  ) u_residual_re (
    .received (y_stage[9][Y_W-1:0]),
    .sum      (echo_sum_re),
    .residual (residual_re)
  );

  fdxec_residual #(
    .ESTIMATE_W (ECHO_SUM_W)
  ) u_residual_im (
    .received (y_stage[9][2*Y_W-1:Y_W]),
    .sum      (echo_sum_im),
    .residual (residual_im)
  );

  always_ff @(posedge stage_gclk[10]) begin
    residual <= {residual_im, residual_re};
  end

endmodule
