// -----------------------------------------------------------------------------
// fdxec.sv
// Receive port top level
// -----------------------------------------------------------------------------

module fdxec
  import fdxec_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // West
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [45:0]  rx_data,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [31:0]  ref_data,

  // East
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic [57:0]  eq_data,

  // South
  input  logic         dsb_s_valid,
  output logic         dsb_s_ready,
  input  logic [129:0] dsb_s_data,
  input  logic         sb_cmd_valid,
  output logic         sb_cmd_ready,
  input  logic [19:0]  sb_cmd_data,
  output logic         sb_pe_valid,
  input  logic         sb_pe_ready,
  output logic [23:0]  sb_pe_data,

  // North
  output logic         dsb_n_valid,
  input  logic         dsb_n_ready,
  output logic [129:0] dsb_n_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan, stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // ===========================================================================
  // Resets and configuration
  // ===========================================================================

  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  fdxec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  fdxec_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_raw (apb_presetn),
    .rst_n     (apb_rst_sync_n)
  );

  logic [SHIFT_W-1:0] cfg_mu_e;
  logic [SHIFT_W-1:0] cfg_mu_w;
  logic [DELAY_W-1:0] cfg_ref_delay;
  logic [PHASE_W-1:0] cfg_slip_step;
  logic               mem_req;
  logic [2:0]         mem_op;
  logic [2:0]         mem_field;
  logic [TONE_W-1:0]  mem_tone;
  logic [WORD_W-1:0]  mem_wdata;
  logic               mem_done;
  logic [WORD_W-1:0]  mem_rdata;

  fdxec_apb u_apb (
    .apb_pclk      (apb_pclk),
    .apb_rst_n     (apb_rst_sync_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .cfg_mu_e      (cfg_mu_e),
    .cfg_mu_w      (cfg_mu_w),
    .cfg_ref_delay (cfg_ref_delay),
    .cfg_slip_step (cfg_slip_step),
    .mem_req       (mem_req),
    .mem_op        (mem_op),
    .mem_field     (mem_field),
    .mem_tone      (mem_tone),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done),
    .mem_rdata     (mem_rdata)
  );

  // ===========================================================================
  // Through-bus
  // ===========================================================================

  fdxec_thru u_thru (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .s_valid (dsb_s_valid),
    .s_ready (dsb_s_ready),
    .s_data  (dsb_s_data),
    .n_valid (dsb_n_valid),
    .n_ready (dsb_n_ready),
    .n_data  (dsb_n_data)
  );

  // ===========================================================================
  // Stall
  // ===========================================================================

  logic [STALL_COPIES-1:0] stall;
  logic                    output_full;
  logic                    access_busy;
  logic                    slip_wait;

  fdxec_stall u_stall (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .output_full (output_full),
    .access_busy (access_busy),
    .slip_wait   (slip_wait),
    .stall       (stall)
  );

  // ===========================================================================
  // Staging
  // ===========================================================================

  logic                              sum_full;
  logic                              step_loaded;
  logic                              step_request;
  logic [SLIP_W-1:0]                 head_slip;
  logic                              first_enter;
  logic [LAST_STAGE:1]               valid;
  logic [TONE_STAGES:1][TONE_W-1:0]  tone;
  logic [FIRST_STAGES:1]             first;
  logic [LAST_STAGES:1]              last;
  logic [2*Y_W-1:0]                  received;
  logic [2*X_W-1:0]                  reference;
  logic [2*TRIG_W-1:0]               op_phasor;
  logic                              op_slip;
  logic                              op_restart;
  logic                              op_update;
  logic [DELAY_W-1:0]                op_delay;
  logic [SHIFT_W-1:0]                op_mu_e;
  logic [SHIFT_W-1:0]                op_mu_w;

  assign sum_full = sb_pe_valid;

  fdxec_staging u_staging (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .stall         (stall[STALL_STAGING]),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .sb_cmd_valid  (sb_cmd_valid),
    .sb_cmd_ready  (sb_cmd_ready),
    .sb_cmd_data   (sb_cmd_data),
    .cfg_mu_e      (cfg_mu_e),
    .cfg_mu_w      (cfg_mu_w),
    .cfg_ref_delay (cfg_ref_delay),
    .sum_full      (sum_full),
    .step_loaded   (step_loaded),
    .step_request  (step_request),
    .head_slip     (head_slip),
    .first_enter   (first_enter),
    .valid         (valid),
    .tone          (tone),
    .first         (first),
    .last          (last),
    .received      (received),
    .reference     (reference),
    .op_phasor     (op_phasor),
    .op_slip       (op_slip),
    .op_restart    (op_restart),
    .op_update     (op_update),
    .op_delay      (op_delay),
    .op_mu_e       (op_mu_e),
    .op_mu_w       (op_mu_w)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  logic [4:0][WORD_W-1:0] rd_word;
  logic [4:0]             wr_valid;
  logic [4:0][TONE_W-1:0] wr_tone;
  logic [4:0][WORD_W-1:0] wr_data;
  logic [4:0]             rd_valid;
  logic [4:0][TONE_W-1:0] rd_tone;
  logic [4:0][WORD_W-1:0] acc_rdata;
  logic [4:0]             acc_own;
  logic [1:0]             acc_ce;
  logic                   acc_we;
  logic [ADDR_W-1:0]      acc_addr;
  logic [WORD_W-1:0]      acc_wdata;
  logic [TYPE_W-1:0]      xh_new_type;
  logic [2*X_W-1:0]       reference_s4;
  logic                   ec_write;
  logic                   eq_write;
  logic [WORD_W-1:0]      eg_data;
  logic [WORD_W-1:0]      ec_data;
  logic [WORD_W-1:0]      qg_data;
  logic [WORD_W-1:0]      eq_data_word;

  // Reads, offered one stage ahead of each field's read stage
  assign rd_valid[FIELD_XH] = valid[XH_READ-1];
  assign rd_tone[FIELD_XH]  = tone[XH_READ-1];
  assign rd_valid[FIELD_EC] = valid[EC_READ-1];
  assign rd_tone[FIELD_EC]  = tone[EC_READ-1];
  assign rd_valid[FIELD_EQ] = valid[EQ_READ-1];
  assign rd_tone[FIELD_EQ]  = tone[EQ_READ-1];
  assign rd_valid[FIELD_EG] = valid[EG_READ-1];
  assign rd_tone[FIELD_EG]  = tone[EG_READ-1];
  assign rd_valid[FIELD_QG] = valid[QG_READ-1];
  assign rd_tone[FIELD_QG]  = tone[QG_READ-1];

  // Write-backs, offered one stage ahead of each field's write stage
  assign wr_valid[FIELD_XH] = valid[XH_WRITE-1];
  assign wr_tone[FIELD_XH]  = tone[XH_WRITE-1];
  assign wr_data[FIELD_XH]  = {xh_new_type, reference_s4, rd_word[FIELD_XH][WORD_W-TYPE_W-1:2*X_W]};
  assign wr_valid[FIELD_EC] = ec_write;
  assign wr_tone[FIELD_EC]  = tone[EC_WRITE-1];
  assign wr_data[FIELD_EC]  = ec_data;
  assign wr_valid[FIELD_EQ] = eq_write;
  assign wr_tone[FIELD_EQ]  = tone[EQ_WRITE-1];
  assign wr_data[FIELD_EQ]  = eq_data_word;
  assign wr_valid[FIELD_EG] = valid[EG_WRITE-1];
  assign wr_tone[FIELD_EG]  = tone[EG_WRITE-1];
  assign wr_data[FIELD_EG]  = eg_data;
  assign wr_valid[FIELD_QG] = valid[QG_WRITE-1];
  assign wr_tone[FIELD_QG]  = tone[QG_WRITE-1];
  assign wr_data[FIELD_QG]  = qg_data;

  for (genvar field = 0; field < 5; field++) begin : g_field
    fdxec_field u_field (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .stall     (stall[STALL_FIELD+field]),
      .rd_valid  (rd_valid[field]),
      .rd_tone   (rd_tone[field]),
      .rd_word   (rd_word[field]),
      .wr_valid  (wr_valid[field]),
      .wr_tone   (wr_tone[field]),
      .wr_data   (wr_data[field]),
      .acc_own   (acc_own[field]),
      .acc_ce    (acc_ce),
      .acc_we    (acc_we),
      .acc_addr  (acc_addr),
      .acc_wdata (acc_wdata),
      .acc_rdata (acc_rdata[field])
    );
  end

  fdxec_access u_access (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .stall        (stall[STALL_ACCESS]),
    .mem_req      (mem_req),
    .mem_op       (mem_op),
    .mem_field    (mem_field),
    .mem_tone     (mem_tone),
    .mem_wdata    (mem_wdata),
    .mem_done     (mem_done),
    .mem_rdata    (mem_rdata),
    .valid        (valid[XH_WRITE:1]),
    .xh_tone      (tone[XH_WRITE-1]),
    .xh_type      (rd_word[FIELD_XH][WORD_W-1 -: TYPE_W]),
    .xh_new_type  (xh_new_type),
    .access_busy  (access_busy),
    .field_rdata  (acc_rdata),
    .acc_own      (acc_own),
    .acc_ce       (acc_ce),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata)
  );

  // ===========================================================================
  // Datapath
  // ===========================================================================

  logic [2*COEF_W-1:0] echo_coef;
  logic [2*COEF_W-1:0] tap;
  logic [2*Y_W-1:0]    residual;
  logic [2*X_W-1:0]    delayed;
  logic [TYPE_W-1:0]   tone_type;
  logic [2*ERR_W-1:0]  error;

  fdxec_rotator u_rotator (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .stall         (stall[STALL_ROTATOR]),
    .valid         (valid),
    .first         (first),
    .tone          (tone[2]),
    .step_request  (step_request),
    .head_slip     (head_slip),
    .cfg_slip_step (cfg_slip_step),
    .first_enter   (first_enter),
    .step_loaded   (step_loaded),
    .slip_wait     (slip_wait),
    .op_slip       (op_slip),
    .ec_word       (rd_word[FIELD_EC]),
    .eq_word       (rd_word[FIELD_EQ]),
    .echo_coef     (echo_coef),
    .tap           (tap)
  );

  fdxec_echo u_echo (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .stall        (stall[STALL_ECHO]),
    .valid        (valid),
    .first        (first),
    .received     (received),
    .reference    (reference),
    .op_delay     (op_delay),
    .xh_word      (rd_word[FIELD_XH]),
    .echo_coef    (echo_coef),
    .reference_s4 (reference_s4),
    .residual     (residual),
    .delayed      (delayed),
    .tone_type    (tone_type)
  );

  fdxec_equalizer u_equalizer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .stall       (stall[STALL_EQUALIZER]),
    .valid       (valid),
    .first       (first),
    .last        (last),
    .op_phasor   (op_phasor),
    .tap         (tap),
    .residual    (residual),
    .tone_type   (tone_type),
    .eq_valid    (eq_valid),
    .eq_ready    (eq_ready),
    .eq_data     (eq_data),
    .sb_pe_valid (sb_pe_valid),
    .sb_pe_ready (sb_pe_ready),
    .sb_pe_data  (sb_pe_data),
    .output_full (output_full),
    .error       (error)
  );

  fdxec_gradient u_gradient (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .stall      (stall[STALL_GRADIENT]),
    .valid      (valid),
    .first      (first),
    .op_phasor  (op_phasor),
    .op_slip    (op_slip),
    .op_restart (op_restart),
    .op_update  (op_update),
    .op_mu_e    (op_mu_e),
    .op_mu_w    (op_mu_w),
    .echo_coef  (echo_coef),
    .tap        (tap),
    .residual   (residual),
    .delayed    (delayed),
    .tone_type  (tone_type),
    .error      (error),
    .eg_word    (rd_word[FIELD_EG]),
    .qg_word    (rd_word[FIELD_QG]),
    .eg_data    (eg_data),
    .ec_write   (ec_write),
    .ec_data    (ec_data),
    .qg_data    (qg_data),
    .eq_write   (eq_write),
    .eq_data    (eq_data_word)
  );

endmodule
