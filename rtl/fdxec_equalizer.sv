// -----------------------------------------------------------------------------
// fdxec_equalizer.sv
// Equalization, slicing, output buffer and pilot sum
// -----------------------------------------------------------------------------

module fdxec_equalizer
  import fdxec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      stall,
  // Tags of every stage, of which each unit reads its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LAST_STAGE:1]       valid,
  input  logic [FIRST_STAGES:1]     first,
  input  logic [LAST_STAGES:1]      last,
  /* verilator lint_on UNUSEDSIGNAL */

  // Operand, rotated tap at stage 7, residual and type at stage 10
  input  logic [2*TRIG_W-1:0]       op_phasor,
  input  logic [2*COEF_W-1:0]       tap,
  input  logic [2*Y_W-1:0]         residual,
  input  logic [TYPE_W-1:0]         tone_type,

  // Equalized tones
  output logic                      eq_valid,
  input  logic                      eq_ready,
  output logic [2*Z_W+2*D_W+TYPE_W:0] eq_data,

  // Pilot phase-error sum
  output logic                      sb_pe_valid,
  input  logic                      sb_pe_ready,
  output logic [PE_W-1:0]           sb_pe_data,

  // Stall source and the error for the tap gradient
  output logic                      output_full,
  output logic [2*ERR_W-1:0]        error
);

  localparam int W     = COEF_W;
  localparam int OUT_W = 2 * Z_W + 2 * D_W + TYPE_W + 1;
  localparam int Q_W   = Z_W + 2 - 8 + 1;

  logic advance;

  assign advance = ~stall;

  logic [15:8] stage_gclk;

  for (genvar stage = 8; stage <= 15; stage++) begin : g_stage
    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_gclk[stage])
    );
  end

  // ===========================================================================
  // Phase-corrected tap, stages 8 to 10
  // ===========================================================================

  localparam int TAP_SUM_W = W + TRIG_W + 3 - 15;

  logic                    phasor_gclk;
  logic [2*TRIG_W-1:0]     phasor;
  logic [TAP_SUM_W-1:0]    tap_sum_re;
  logic [TAP_SUM_W-1:0]    tap_sum_im;
  logic signed [W-1:0]     tap_re;
  logic signed [W-1:0]     tap_im;
  logic [2*W-1:0]          tap_s10;

  // Stage 7 copy of the common-phase phasor (cos, sin)
  fdxec_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (advance & valid[6] & first[6]),
    .test_enable (scan_en),
    .gated_clk   (phasor_gclk)
  );

  always_ff @(posedge phasor_gclk) begin
    phasor <= op_phasor;
  end

  // w * c, with c = conj(cos, sin)
  fdxec_cmul #(
    .A_W   (W),
    .B_W   (TRIG_W),
    .SHIFT (15),
    .CONJ  (1'b1)
  ) u_phase_tap (
    .clk_product (stage_gclk[8]),
    .clk_sum     (stage_gclk[9]),
    .a_re        (tap[W-1:0]),
    .a_im        (tap[2*W-1:W]),
    .b_re        (phasor[TRIG_W-1:0]),
    .b_im        (phasor[2*TRIG_W-1:TRIG_W]),
    .sum_re      (tap_sum_re),
    .sum_im      (tap_sum_im)
  );

  fdxec_round #(.IN_W(TAP_SUM_W), .SHIFT(2), .OUT_W(W)) u_tap_re (.value(tap_sum_re), .result(tap_re));
  fdxec_round #(.IN_W(TAP_SUM_W), .SHIFT(2), .OUT_W(W)) u_tap_im (.value(tap_sum_im), .result(tap_im));

  always_ff @(posedge stage_gclk[10]) begin
    tap_s10 <= {tap_im, tap_re};
  end

  // ===========================================================================
  // Equalization, stages 11 and 12
  // ===========================================================================

  localparam int Z_SUM_W = Y_W + 3;

  logic [Z_SUM_W-1:0]    z_sum_re;
  logic [Z_SUM_W-1:0]    z_sum_im;
  logic signed [Z_W-1:0] z_re;
  logic signed [Z_W-1:0] z_im;
  logic [2*Z_W-1:0]      equalized;
  logic [TYPE_W-1:0]     type_s11;
  logic [TYPE_W-1:0]     type_s12;

  // R * wc
  fdxec_cmul #(
    .A_W   (Y_W),
    .B_W   (W),
    .SHIFT (W),
    .CONJ  (1'b0)
  ) u_equalize (
    .clk_product (stage_gclk[11]),
    .clk_sum     (stage_gclk[12]),
    .a_re        (residual[Y_W-1:0]),
    .a_im        (residual[2*Y_W-1:Y_W]),
    .b_re        (tap_s10[W-1:0]),
    .b_im        (tap_s10[2*W-1:W]),
    .sum_re      (z_sum_re),
    .sum_im      (z_sum_im)
  );

  always_ff @(posedge stage_gclk[11]) begin
    type_s11 <= tone_type;
  end

  always_ff @(posedge stage_gclk[12]) begin
    type_s12 <= type_s11;
  end

  // Rounding and saturation ahead of the slicer
  fdxec_round #(.IN_W(Z_SUM_W), .SHIFT(2), .OUT_W(Z_W)) u_z_re (.value(z_sum_re), .result(z_re));
  fdxec_round #(.IN_W(Z_SUM_W), .SHIFT(2), .OUT_W(Z_W)) u_z_im (.value(z_sum_im), .result(z_im));

  assign equalized = {z_im, z_re};

  // ===========================================================================
  // Slicing, stage 13
  // ===========================================================================

  // Decision of one axis. A value at or beyond 2^18 in magnitude takes the
  // outer level of every type, and any other value takes the odd level
  // formed from its top m + 1 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [D_W-1:0] decide(input logic [Z_W-1:0] z, input logic [TYPE_W-1:0] kind);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [D_W-1:0] outer;
    logic [D_W-1:0] level;

    case (kind)
      3'd1, 3'd2: begin
        outer = 7'd1;
        level = {{6{z[18]}}, 1'b1};
      end
      3'd3: begin
        outer = 7'd3;
        level = {{5{z[18]}}, z[17], 1'b1};
      end
      3'd4: begin
        outer = 7'd7;
        level = {{4{z[18]}}, z[17:16], 1'b1};
      end
      3'd5: begin
        outer = 7'd15;
        level = {{3{z[18]}}, z[17:15], 1'b1};
      end
      3'd6: begin
        outer = 7'd31;
        level = {{2{z[18]}}, z[17:14], 1'b1};
      end
      3'd7: begin
        outer = 7'd63;
        level = {z[18], z[17:13], 1'b1};
      end
      default: begin
        outer = 7'd0;
        level = 7'd0;
      end
    endcase

    if (z[19:18] == 2'b01) begin
      level = outer;
    end
    else if (z[19:18] == 2'b10) begin
      level = -outer;
    end
    return level;
  endfunction

  logic [D_W-1:0]   decision_re;
  logic [D_W-1:0]   decision_im;
  logic [OUT_W-1:0] out_word;

  assign decision_re = decide(equalized[Z_W-1:0], type_s12);
  assign decision_im = decide(equalized[2*Z_W-1:Z_W], type_s12);
  assign out_word = {first[12], type_s12, decision_im, decision_re, equalized};

  // ===========================================================================
  // Output skid buffer
  // ===========================================================================

  // Three entries. The source rises with the edge that leaves two tones
  // held, and the stall copies one edge later, so one more tone can arrive.
  logic                  push;
  logic                  pop;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [1:0]            count_left;
  logic [2:0]            entry_load;
  logic [2:0]            entry_gclk;
  logic [2:0][OUT_W-1:0] entry;

  assign push = advance & valid[12];
  assign pop = eq_valid & eq_ready;
  assign count_left = count - 2'(pop);
  assign count_next = count_left + 2'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      eq_valid <= 1'b0;
    end
    else begin
      count <= count_next;
      eq_valid <= (count_next != 2'd0);
    end
  end

  assign output_full = (count_next >= 2'd2);

  // An entry that holds a tone behind it can only be loaded by a shift, so
  // the data select does not wait for eq_ready.
  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic behind;

    if (index < 2) begin : g_shift
      assign behind = (count > 2'(index + 1));
    end
    else begin : g_last
      assign behind = 1'b0;
    end

    assign entry_load[index] = (pop & behind) | (push & (count_left == 2'(index)));

    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk[index])
    );

    if (index < 2) begin : g_shift_data
      always_ff @(posedge entry_gclk[index]) begin
        entry[index] <= behind ? entry[index+1] : out_word;
      end
    end
    else begin : g_tail_data
      always_ff @(posedge entry_gclk[index]) begin
        entry[index] <= out_word;
      end
    end
  end

  assign eq_data = entry[0];

  // ===========================================================================
  // Error and pilot phase error, stage 14
  // ===========================================================================

  logic [2*D_W-1:0]  decision_s13;
  logic [2*Z_W-1:0]  z_s13;
  logic [TYPE_W-1:0] type_s13;

  always_ff @(posedge stage_gclk[13]) begin
    decision_s13 <= {decision_im, decision_re};
    z_s13 <= equalized;
    type_s13 <= type_s12;
  end

  // Decision times level unit U = 2^(18 - m). The error always fits 20 bits,
  // because the decision lies within one level of the equalized value.
  function automatic logic [ERR_W-1:0] level_error(input logic [D_W-1:0] decision,
                                                   input logic [Z_W-1:0] z,
                                                   input logic [TYPE_W-1:0] kind);
    logic signed [ERR_W-1:0] scaled;

    scaled = ERR_W'($signed(decision));
    case (kind)
      3'd1, 3'd2: scaled = scaled <<< 17;
      3'd3:       scaled = scaled <<< 16;
      3'd4:       scaled = scaled <<< 15;
      3'd5:       scaled = scaled <<< 14;
      3'd6:       scaled = scaled <<< 13;
      3'd7:       scaled = scaled <<< 12;
      default:    scaled = '0;
    endcase
    return (kind == 3'd0) ? '0 : ERR_W'(scaled - $signed(z));
  endfunction

  logic signed [Z_W+1:0] pilot_cross;
  logic signed [Q_W-1:0] pilot_error;
  logic signed [Q_W-1:0] pilot_error_s14;

  // Z_Q * D_I - Z_I * D_Q, with both decisions of a pilot at +1 or -1
  assign pilot_cross = (decision_s13[D_W-1] ? -(Z_W + 2)'($signed(z_s13[2*Z_W-1:Z_W]))
                                            : (Z_W + 2)'($signed(z_s13[2*Z_W-1:Z_W])))
                     - (decision_s13[2*D_W-1] ? -(Z_W + 2)'($signed(z_s13[Z_W-1:0]))
                                              : (Z_W + 2)'($signed(z_s13[Z_W-1:0])));

  fdxec_round #(
    .IN_W  (Z_W + 2),
    .SHIFT (8),
    .OUT_W (Q_W)
  ) u_pilot_round (
    .value  (pilot_cross),
    .result (pilot_error)
  );

  // Only pilots add to the sum
  always_ff @(posedge stage_gclk[14]) begin
    error <= {level_error(decision_s13[2*D_W-1:D_W], z_s13[2*Z_W-1:Z_W], type_s13),
              level_error(decision_s13[D_W-1:0], z_s13[Z_W-1:0], type_s13)};
    pilot_error_s14 <= (type_s13 == 3'd1) ? pilot_error : '0;
  end

  // ===========================================================================
  // Pilot sum, stage 15
  // ===========================================================================

  // The error moves the upper part of the sum by one at most, so the upper
  // part is chosen from its neighbours, which are formed from the register
  // alone, by the carry out of the lower part.
  localparam int LOW_W  = Q_W - 1;
  localparam int HIGH_W = PE_W - LOW_W;

  logic signed [PE_W-1:0]   pilot_sum;
  logic [LOW_W:0]           low_total;
  logic signed [1:0]        high_step;
  logic [HIGH_W-1:0]        high;
  logic [HIGH_W-1:0]        high_up;
  logic [HIGH_W-1:0]        high_down;
  logic                     at_top;
  logic                     at_bottom;
  logic signed [PE_W-1:0]   pilot_saturated;
  logic signed [PE_W-1:0]   pilot_next;
  logic                     sum_gclk;
  logic                     finish;

  assign high      = pilot_sum[PE_W-1:LOW_W];
  assign high_up   = high + 1'b1;
  assign high_down = high - 1'b1;
  assign at_top    = (high == {1'b0, {(HIGH_W - 1){1'b1}}});
  assign at_bottom = (high == {1'b1, {(HIGH_W - 1){1'b0}}});

  // Lower part plus the error, whose sign bit weighs -2^(LOW_W)
  fdxec_add #(
    .WIDTH (LOW_W + 1)
  ) u_low_total (
    .a        ({1'b0, pilot_sum[LOW_W-1:0]}),
    .b        ({1'b0, pilot_error_s14[LOW_W-1:0]}),
    .carry_in (1'b0),
    .sum      (low_total)
  );
  assign high_step = $signed({1'b0, low_total[LOW_W]}) - $signed({1'b0, pilot_error_s14[Q_W-1]});

  always_comb begin
    if (high_step == 2'sd1) begin
      pilot_saturated = at_top ? {1'b0, {(PE_W - 1){1'b1}}} : {high_up, low_total[LOW_W-1:0]};
    end
    else if (high_step == -2'sd1) begin
      pilot_saturated = at_bottom ? {1'b1, {(PE_W - 1){1'b0}}} : {high_down, low_total[LOW_W-1:0]};
    end
    else begin
      pilot_saturated = {high, low_total[LOW_W-1:0]};
    end
  end

  always_ff @(posedge stage_gclk[15]) begin
    pilot_sum <= pilot_next;
  end

  // The first tone starts the sum from zero
  assign pilot_next = first[14] ? PE_W'(pilot_error_s14) : pilot_saturated;

  // The symbol's sum is held until taken. The last tone of the next symbol
  // waits at the head while it is held, so it is never overwritten.
  assign finish = advance & valid[14] & last[14];

  fdxec_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sb_pe_data <= pilot_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_pe_valid <= 1'b0;
    end
    else if (finish) begin
      sb_pe_valid <= 1'b1;
    end
    else if (sb_pe_ready) begin
      sb_pe_valid <= 1'b0;
    end
  end

endmodule
