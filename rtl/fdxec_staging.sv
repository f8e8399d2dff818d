// -----------------------------------------------------------------------------
// fdxec_staging.sv
// Input skid buffers, join, command queue and tone tags
// -----------------------------------------------------------------------------

module fdxec_staging
  import fdxec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                stall,

  // Receive and reference tones
  input  logic                                rx_valid,
  output logic                                rx_ready,
  input  logic [2*Y_W+1:0]                    rx_data,
  input  logic                                ref_valid,
  output logic                                ref_ready,
  input  logic [2*X_W+TONE_W+1:0]             ref_data,

  // Sideband commands
  input  logic                                sb_cmd_valid,
  output logic                                sb_cmd_ready,
  // The common phase below its table index is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PHASE_W+SLIP_W-1:0]           sb_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Core copy of the configuration
  input  logic [SHIFT_W-1:0]                  cfg_mu_e,
  input  logic [SHIFT_W-1:0]                  cfg_mu_w,
  input  logic [DELAY_W-1:0]                  cfg_ref_delay,

  // Holds
  input  logic                                sum_full,
  input  logic                                step_loaded,
  output logic                                step_request,
  output logic [SLIP_W-1:0]                   head_slip,
  output logic                                first_enter,

  // Tone tags of every stage
  output logic [LAST_STAGE:1]                 valid,
  output logic [TONE_STAGES:1][TONE_W-1:0]    tone,
  output logic [FIRST_STAGES:1]               first,
  output logic [LAST_STAGES:1]                last,

  // Stage 1 data
  output logic [2*Y_W-1:0]                    received,
  output logic [2*X_W-1:0]                    reference,

  // Stage 1 copy of the symbol's operands
  output logic [2*TRIG_W-1:0]                 op_phasor,
  output logic                                op_slip,
  output logic                                op_restart,
  output logic                                op_update,
  output logic [DELAY_W-1:0]                  op_delay,
  output logic [SHIFT_W-1:0]                  op_mu_e,
  output logic [SHIFT_W-1:0]                  op_mu_w
);

  localparam int RX_W  = 2 * Y_W + 2;
  localparam int REF_W = 2 * X_W + TONE_W + 2;
  // The queue keeps the slip and the table index of the common phase
  localparam int CMD_W = SLIP_W + 10;

  logic advance;

  assign advance = ~stall;

  // ===========================================================================
  // Receive skid buffer
  // ===========================================================================

  // After a core reset, each tone port drops tones until it takes one with
  // the first flag, and counts what it dropped.
  logic             rx_seek;
  logic [TONE_W-1:0] rx_dropped;
  logic             rx_take;
  logic             rx_push;
  logic             rx_pop;
  logic [1:0]       rx_count;
  logic [1:0]       rx_count_next;
  logic [RX_W-1:0]  rx_head;
  logic [RX_W-1:0]  rx_tail;
  logic             rx_head_gclk;
  logic             rx_tail_gclk;
  logic             rx_head_load;
  logic             rx_tail_load;

  assign rx_take = rx_valid & rx_ready;
  assign rx_push = rx_take & (~rx_seek | rx_data[2*Y_W]);
  assign rx_count_next = rx_count + 2'(rx_push) - 2'(rx_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_seek <= 1'b1;
      rx_dropped <= '0;
      rx_count <= '0;
      rx_ready <= 1'b0;
    end
    else begin
      if (rx_take && rx_data[2*Y_W]) begin
        rx_seek <= 1'b0;
      end
      if (rx_take && rx_seek && !rx_data[2*Y_W] && !(&rx_dropped)) begin
        rx_dropped <= rx_dropped + 1'b1;
      end
      rx_count <= rx_count_next;
      rx_ready <= (rx_count_next != 2'd2);
    end
  end

  assign rx_head_load = (rx_push & (rx_count == 2'd0 || (rx_count == 2'd1 && rx_pop)))
                      | (rx_pop & rx_count == 2'd2);
  assign rx_tail_load = rx_push & (rx_count == 2'd1) & ~rx_pop;

  fdxec_clock_gate u_rx_head_gate (
    .clk         (clk),
    .enable      (rx_head_load),
    .test_enable (scan_en),
    .gated_clk   (rx_head_gclk)
  );

  fdxec_clock_gate u_rx_tail_gate (
    .clk         (clk),
    .enable      (rx_tail_load),
    .test_enable (scan_en),
    .gated_clk   (rx_tail_gclk)
  );

  always_ff @(posedge rx_head_gclk) begin
    rx_head <= (rx_count == 2'd2) ? rx_tail : rx_data;
  end

  always_ff @(posedge rx_tail_gclk) begin
    rx_tail <= rx_data;
  end

  // ===========================================================================
  // Reference skid buffer
  // ===========================================================================

  logic             ref_seek;
  logic [TONE_W-1:0] ref_dropped;
  logic             ref_take;
  logic             ref_push;
  logic             ref_pop;
  logic [1:0]       ref_count;
  logic [1:0]       ref_count_next;
  logic [REF_W-1:0] ref_head;
  logic [REF_W-1:0] ref_tail;
  logic             ref_head_gclk;
  logic             ref_tail_gclk;
  logic             ref_head_load;
  logic             ref_tail_load;

  assign ref_take = ref_valid & ref_ready;
  assign ref_push = ref_take & (~ref_seek | ref_data[REF_W-2]);
  assign ref_count_next = ref_count + 2'(ref_push) - 2'(ref_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_seek <= 1'b1;
      ref_dropped <= '0;
      ref_count <= '0;
      ref_ready <= 1'b0;
    end
    else begin
      if (ref_take && ref_data[REF_W-2]) begin
        ref_seek <= 1'b0;
      end
      if (ref_take && ref_seek && !ref_data[REF_W-2] && !(&ref_dropped)) begin
        ref_dropped <= ref_dropped + 1'b1;
      end
      ref_count <= ref_count_next;
      ref_ready <= (ref_count_next != 2'd2);
    end
  end

  assign ref_head_load = (ref_push & (ref_count == 2'd0 || (ref_count == 2'd1 && ref_pop)))
                       | (ref_pop & ref_count == 2'd2);
  assign ref_tail_load = ref_push & (ref_count == 2'd1) & ~ref_pop;

  fdxec_clock_gate u_ref_head_gate (
    .clk         (clk),
    .enable      (ref_head_load),
    .test_enable (scan_en),
    .gated_clk   (ref_head_gclk)
  );

  fdxec_clock_gate u_ref_tail_gate (
    .clk         (clk),
    .enable      (ref_tail_load),
    .test_enable (scan_en),
    .gated_clk   (ref_tail_gclk)
  );

  always_ff @(posedge ref_head_gclk) begin
    ref_head <= (ref_count == 2'd2) ? ref_tail : ref_data;
  end

  always_ff @(posedge ref_tail_gclk) begin
    ref_tail <= ref_data;
  end

  // ===========================================================================
  // Command queue
  // ===========================================================================

  // Commands taken while the receive side seeks its first tone are dropped
  logic             cmd_push;
  logic             cmd_pop;
  logic [1:0]       cmd_count;
  logic [1:0]       cmd_count_next;
  logic [CMD_W-1:0] cmd_head;
  logic [CMD_W-1:0] cmd_tail;
  logic             cmd_head_load;
  logic             cmd_tail_load;
  logic             phasor_pending;
  logic             phasor_gclk;
  logic [2*TRIG_W-1:0] head_phasor;
  logic [TRIG_W-1:0] head_cos;
  logic [TRIG_W-1:0] head_sin;
  logic             command_ready;

  assign cmd_push = sb_cmd_valid & sb_cmd_ready & ~rx_seek;
  assign cmd_count_next = cmd_count + 2'(cmd_push) - 2'(cmd_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_count <= '0;
      sb_cmd_ready <= 1'b0;
      phasor_pending <= 1'b0;
    end
    else begin
      cmd_count <= cmd_count_next;
      sb_cmd_ready <= (cmd_count_next != 2'd2);
      phasor_pending <= cmd_head_load;
    end
  end

  assign cmd_head_load = (cmd_push & (cmd_count == 2'd0 || (cmd_count == 2'd1 && cmd_pop)))
                       | (cmd_pop & cmd_count == 2'd2);
  assign cmd_tail_load = cmd_push & (cmd_count == 2'd1) & ~cmd_pop;

  // The command queue's registers sit by their pins along one edge, so they
  // load by enable on the free clock: a clock gate for them would lead them
  // by the tree that spans the edge, and sb_cmd_valid reaches its enable.
  always_ff @(posedge clk) begin
    if (cmd_head_load) begin
      cmd_head <= (cmd_count == 2'd2) ? cmd_tail : sb_cmd_data[PHASE_W+SLIP_W-1:PHASE_W-10];
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_tail_load) begin
      cmd_tail <= sb_cmd_data[PHASE_W+SLIP_W-1:PHASE_W-10];
    end
  end

  // Common-phase phasor of the queued command, looked up once per symbol
  fdxec_sincos u_common_phase (
    .index  (cmd_head[9:0]),
    .cosine (head_cos),
    .sine   (head_sin)
  );

  fdxec_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (phasor_pending),
    .test_enable (scan_en),
    .gated_clk   (phasor_gclk)
  );

  always_ff @(posedge phasor_gclk) begin
    head_phasor <= {head_sin, head_cos};
  end

  assign head_slip = cmd_head[CMD_W-1 -: SLIP_W];

  // A slip command also waits until the rotator holds its phase step
  assign command_ready = (cmd_count != 2'd0) & ~phasor_pending
                       & ((head_slip == '0) | step_loaded);

  // ===========================================================================
  // Join
  // ===========================================================================

  // A head without the first flag facing one with it is dropped, so the two
  // streams realign at the next symbol start. After a core reset the joined
  // tones are dropped up to the second first flag.
  //
  // The first heads after a core reset both carry the first flag. If the
  // drop counts differ by more than half the shortest symbol, the stream that
  // dropped fewer tones stopped one symbol early, so its head is dropped
  // and the mismatch rule then drops the rest of that symbol. A receive
  // symbol dropped this way stands in for the skipped joined symbol, since
  // the commands queued since its first tone belong to the symbols after it.
  localparam int PAIR_SLACK = 16;

  logic              pair_check;
  logic              rx_early;
  logic              ref_early;
  logic              both;
  logic              mismatch;
  logic              joined;
  logic              join_first;
  logic              join_last;
  logic [TONE_W-1:0] join_tone;
  logic              skip;
  logic              skip_seen;
  logic              drop_joined;
  logic              normal;
  logic              window_empty;
  logic              slot_parity;
  logic              parity_ok;
  logic              enter;

  assign both       = (rx_count != 2'd0) & (ref_count != 2'd0);
  assign rx_early   = pair_check & both & (13'(rx_dropped) + 13'(PAIR_SLACK) < 13'(ref_dropped));
  assign ref_early  = pair_check & both & (13'(ref_dropped) + 13'(PAIR_SLACK) < 13'(rx_dropped));
  assign mismatch   = both & (rx_head[2*Y_W] != ref_head[REF_W-2]);
  assign joined     = both & ~mismatch & ~rx_early & ~ref_early;
  assign join_first = rx_head[2*Y_W];
  assign join_last  = rx_head[2*Y_W+1];
  assign join_tone  = ref_head[2*X_W +: TONE_W];

  assign drop_joined = joined & skip & ~(join_first & skip_seen);
  assign normal      = joined & ~drop_joined;

  // Slot parity is realigned only when no tone is in the pipeline
  assign window_empty = ~|valid;
  assign parity_ok    = (join_tone[0] == slot_parity) | window_empty;

  assign enter = normal & advance & parity_ok
               & (~join_first | command_ready)
               & (~join_last | ~sum_full);

  assign rx_pop  = (mismatch & ~rx_head[2*Y_W]) | drop_joined | enter | rx_early;
  assign ref_pop = (mismatch & ~ref_head[REF_W-2]) | drop_joined | enter | ref_early;
  assign cmd_pop = enter & join_first;

  assign first_enter  = cmd_pop;
  assign step_request = normal & join_first & (cmd_count != 2'd0) & (head_slip != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_check <= 1'b1;
      skip <= 1'b1;
      skip_seen <= 1'b0;
      slot_parity <= 1'b0;
    end
    else begin
      if (both) begin
        pair_check <= 1'b0;
      end
      if ((drop_joined && join_first) || rx_early) begin
        skip_seen <= 1'b1;
      end
      if (first_enter) begin
        skip <= 1'b0;
      end
      if (advance) begin
        slot_parity <= enter ? ~join_tone[0] : ~slot_parity;
      end
    end
  end

  // ===========================================================================
  // Tone tags
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else if (advance) begin
      valid <= {valid[LAST_STAGE-1:1], enter};
    end
  end

  // Stage 1 takes the joined tone, every later stage the one before it
  logic [TONE_STAGES:1]              tag_gclk;
  logic [TONE_STAGES:1]              tag_load;
  logic [TONE_STAGES:1][TONE_W-1:0]  tone_in;
  logic [FIRST_STAGES:1]             first_in;
  logic [LAST_STAGES:1]              last_in;

  assign tag_load = {valid[TONE_STAGES-1:1] & {(TONE_STAGES - 1){advance}}, enter};
  assign tone_in  = {tone[TONE_STAGES-1:1], join_tone};
  assign first_in = {first[FIRST_STAGES-1:1], join_first};
  assign last_in  = {last[LAST_STAGES-1:1], join_last};

  // Each flag is kept as far as the last stage that reads it
  for (genvar stage = 1; stage <= TONE_STAGES; stage++) begin : g_tag
    logic [TONE_W-1:0] tone_q;

    fdxec_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (tag_gclk[stage])
    );

    always_ff @(posedge tag_gclk[stage]) begin
      tone_q <= tone_in[stage];
    end

    assign tone[stage] = tone_q;

    if (stage <= FIRST_STAGES) begin : g_first
      logic first_q;

      always_ff @(posedge tag_gclk[stage]) begin
        first_q <= first_in[stage];
      end

      assign first[stage] = first_q;
    end

    if (stage <= LAST_STAGES) begin : g_last
      logic last_q;

      always_ff @(posedge tag_gclk[stage]) begin
        last_q <= last_in[stage];
      end

      assign last[stage] = last_q;
    end
  end

  // Stage 1 data
  always_ff @(posedge tag_gclk[1]) begin
    received <= rx_head[2*Y_W-1:0];
    reference <= ref_head[2*X_W-1:0];
  end

  // ===========================================================================
  // Symbol operands
  // ===========================================================================

  // Position of the symbol in its update block, counted from the core reset
  logic [2:0] position;
  logic       operand_gclk;
  logic       slip_nonzero;

  assign slip_nonzero = (head_slip != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end
    else if (first_enter) begin
      position <= position + 1'b1;
    end
  end

  fdxec_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (first_enter),
    .test_enable (scan_en),
    .gated_clk   (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    op_phasor <= head_phasor;
    op_slip <= slip_nonzero;
    op_restart <= (position == 3'd0) | slip_nonzero;
    op_update <= (position == 3'd7);
    op_delay <= cfg_ref_delay;
    op_mu_e <= cfg_mu_e;
    op_mu_w <= cfg_mu_w;
  end

endmodule
