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
  input  logic [LAST_STAGE-2:1]     first,
  input  logic [OUTPUT_STAGE+1:1]   last,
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

  logic                phasor_gclk;
  logic [2*TRIG_W-1:0] phasor;
  logic signed [W-1:0] tap_re;
  logic signed [W-1:0] tap_im;
  logic [2*W-1:0]      tap_s9;
  logic [2*W-1:0]      tap_s10;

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
    .OUT_W (W),
    .CONJ  (1'b1)
  ) u_phase_tap (
    .clk  (stage_gclk[8]),
    .a_re (tap[W-1:0]),
    .a_im (tap[2*W-1:W]),
    .b_re (phasor[TRIG_W-1:0]),
    .b_im (phasor[2*TRIG_W-1:TRIG_W]),
    .y_re (tap_re),
    .y_im (tap_im)
  );

  always_ff @(posedge stage_gclk[9]) begin
    tap_s9 <= {tap_im, tap_re};
  end

  always_ff @(posedge stage_gclk[10]) begin
    tap_s10 <= tap_s9;
  end

  // ===========================================================================
  // Equalization, stages 11 and 12
  // ===========================================================================

  logic signed [Z_W-1:0] z_re;
  logic signed [Z_W-1:0] z_im;
  logic [2*Z_W-1:0]      z_s12;
  logic [TYPE_W-1:0]     type_s11;
  logic [TYPE_W-1:0]     type_s12;

  // R * wc
  fdxec_cmul #(
    .A_W   (Y_W),
    .B_W   (W),
    .SHIFT (W),
    .OUT_W (Z_W),
    .CONJ  (1'b0)
  ) u_equalize (
    .clk  (stage_gclk[11]),
    .a_re (residual[Y_W-1:0]),
    .a_im (residual[2*Y_W-1:Y_W]),
    .b_re (tap_s10[W-1:0]),
    .b_im (tap_s10[2*W-1:W]),
    .y_re (z_re),
    .y_im (z_im)
  );

  always_ff @(posedge stage_gclk[11]) begin
    type_s11 <= tone_type;
  end

  always_ff @(posedge stage_gclk[12]) begin
    z_s12 <= {z_im, z_re};
    type_s12 <= type_s11;
  end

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

    if (kind == 3'd0) begin
      return '0;
    end
    else if (z[19:18] == 2'b01) begin
      return outer;
    end
    else if (z[19:18] == 2'b10) begin
      return -outer;
    end
    return level;
  endfunction

  logic [D_W-1:0]   decision_re;
  logic [D_W-1:0]   decision_im;
  logic [OUT_W-1:0] out_word;

  assign decision_re = decide(z_s12[Z_W-1:0], type_s12);
  assign decision_im = decide(z_s12[2*Z_W-1:Z_W], type_s12);
  assign out_word = {first[12], type_s12, decision_im, decision_re, z_s12};

  // ===========================================================================
  // Output skid buffer
  // ===========================================================================

  // Three entries, because the pipeline advances on two more edges after
  // the source rises once two are held.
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

  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic shift_in;

    if (index < 2) begin : g_shift
      assign shift_in = pop & (count > 2'(index + 1));
    end
    else begin : g_last
      assign shift_in = 1'b0;
    end

    assign entry_load[index] = shift_in | (push & (count_left == 2'(index)));

    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk[index])
    );

    if (index < 2) begin : g_shift_data
      always_ff @(posedge entry_gclk[index]) begin
        entry[index] <= shift_in ? entry[index+1] : out_word;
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
    z_s13 <= z_s12;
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
  logic                  pilot_s14;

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

  always_ff @(posedge stage_gclk[14]) begin
    error <= {level_error(decision_s13[2*D_W-1:D_W], z_s13[2*Z_W-1:Z_W], type_s13),
              level_error(decision_s13[D_W-1:0], z_s13[Z_W-1:0], type_s13)};
    pilot_error_s14 <= pilot_error;
    pilot_s14 <= (type_s13 == 3'd1);
  end

  // ===========================================================================
  // Pilot sum, stage 15
  // ===========================================================================

  logic signed [PE_W-1:0] pilot_sum;
  logic signed [PE_W:0]   pilot_total;
  logic signed [PE_W-1:0] pilot_next;
  logic                   sum_gclk;
  logic                   finish;

  assign pilot_total = (first[14] ? '0 : (PE_W + 1)'(pilot_sum))
                     + (pilot_s14 ? (PE_W + 1)'(pilot_error_s14) : '0);

  fdxec_round #(
    .IN_W  (PE_W + 1),
    .SHIFT (0),
    .OUT_W (PE_W)
  ) u_pilot_sum (
    .value  (pilot_total),
    .result (pilot_next)
  );

  always_ff @(posedge stage_gclk[15]) begin
    pilot_sum <= pilot_next;
  end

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
