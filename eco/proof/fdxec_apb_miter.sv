// -----------------------------------------------------------------------------
// fdxec_apb_miter.sv
// Release 1.1's APB block against the changed one, on the same inputs
// -----------------------------------------------------------------------------

// fdxec_apb_rel is release 1.1's block (rtl/fdxec_apb.sv with the change
// reversed) and fdxec_apb_chg rtl/fdxec_apb.sv, each renamed by a text copy
// made at build time
// (eco/proof/proof.mk). Every input is free and shared, both clocks
// included (SymbiYosys multiclock on). The assumptions are:
//
//   1. Both blocks power up in the same state: every register and clock-gate
//      latch of the released block has the value of its namesake in the
//      changed block until the first edge of either clock. The changed
//      block's own register (abandoned) may power up at any value.
//   2. apb_rst_n is low at the first apb_pclk edge.
//   3. APB's rule for psel, at apb_pclk edges: after an edge at which
//      apb_rst_n and psel are high and psel, penable and pready are not all
//      high, psel is high at the next edge, unless apb_rst_n is low there.
//      So once psel is high it stays high until the edge that ends the
//      transfer, or an APB reset.
//
// Assumption 3 is left out when NO_APB_RULE is defined: a master that
// abandons transfers. penable, pwrite, paddr, pwdata, scan_en, core_rst_n
// and the core side's inputs are never constrained, and apb_rst_n only at
// the first edge: the proof needs no more of APB's rule than psel's part.
//
// The assertion: every output of the two blocks is equal at every step.

module fdxec_apb_miter (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        mem_done,
  input  logic [38:0] mem_rdata
);

  // ===========================================================================
  // The two blocks
  // ===========================================================================

  logic [31:0] rel_prdata,        chg_prdata;
  logic        rel_pready,        chg_pready;
  logic        rel_pslverr,       chg_pslverr;
  logic [3:0]  rel_cfg_mu_e,      chg_cfg_mu_e;
  logic [3:0]  rel_cfg_mu_w,      chg_cfg_mu_w;
  logic [1:0]  rel_cfg_ref_delay, chg_cfg_ref_delay;
  logic [15:0] rel_cfg_slip_step, chg_cfg_slip_step;
  logic        rel_mem_req,       chg_mem_req;
  logic [2:0]  rel_mem_op,        chg_mem_op;
  logic [2:0]  rel_mem_field,     chg_mem_field;
  logic [11:0] rel_mem_tone,      chg_mem_tone;
  logic [38:0] rel_mem_wdata,     chg_mem_wdata;

  fdxec_apb_rel u_rel (
    .apb_pclk      (apb_pclk),
    .apb_rst_n     (apb_rst_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (rel_prdata),
    .pready        (rel_pready),
    .pslverr       (rel_pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cfg_mu_e      (rel_cfg_mu_e),
    .cfg_mu_w      (rel_cfg_mu_w),
    .cfg_ref_delay (rel_cfg_ref_delay),
    .cfg_slip_step (rel_cfg_slip_step),
    .mem_req       (rel_mem_req),
    .mem_op        (rel_mem_op),
    .mem_field     (rel_mem_field),
    .mem_tone      (rel_mem_tone),
    .mem_wdata     (rel_mem_wdata),
    .mem_done      (mem_done),
    .mem_rdata     (mem_rdata)
  );

  fdxec_apb_chg u_chg (
    .apb_pclk      (apb_pclk),
    .apb_rst_n     (apb_rst_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (chg_prdata),
    .pready        (chg_pready),
    .pslverr       (chg_pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cfg_mu_e      (chg_cfg_mu_e),
    .cfg_mu_w      (chg_cfg_mu_w),
    .cfg_ref_delay (chg_cfg_ref_delay),
    .cfg_slip_step (chg_cfg_slip_step),
    .mem_req       (chg_mem_req),
    .mem_op        (chg_mem_op),
    .mem_field     (chg_mem_field),
    .mem_tone      (chg_mem_tone),
    .mem_wdata     (chg_mem_wdata),
    .mem_done      (mem_done),
    .mem_rdata     (mem_rdata)
  );

  // ===========================================================================
  // Assumption 1: the same power-up state
  // ===========================================================================

  // Each register holds its power-up value until the first edge of its
  // clock, and a gated clock rises only with its clock, so equality is
  // assumed while neither clock has risen.
  logic pclk_first = 1'b1;
  logic core_first = 1'b1;

  always_ff @(posedge apb_pclk) pclk_first <= 1'b0;
  always_ff @(posedge core_clk) core_first <= 1'b0;

`define SAME(name) (u_rel.name == u_chg.name)

  logic same_state;

  assign same_state =
      // APB domain
      `SAME(pready_reg) && `SAME(pslverr_reg) && `SAME(waiting) && `SAME(aborted_reg) &&
      `SAME(request_valid) && `SAME(request_op) && `SAME(request_field) &&
      `SAME(request_tone) && `SAME(request_data) && `SAME(prdata) &&
      `SAME(config_reg) && `SAME(slip_step_reg) && `SAME(tone_reg) && `SAME(field_reg) &&
      `SAME(wdata_low_reg) && `SAME(wdata_high_reg) && `SAME(rdata_reg) &&
      `SAME(u_status_sync.meta) && `SAME(u_status_sync.sync_out) &&
      `SAME(u_request_gate.u_cell.enable_latch) && `SAME(u_prdata_gate.u_cell.enable_latch) &&
      `SAME(u_config_gate.u_cell.enable_latch) && `SAME(u_slip_step_gate.u_cell.enable_latch) &&
      `SAME(u_address_gate.u_cell.enable_latch) && `SAME(u_wdata0_gate.u_cell.enable_latch) &&
      `SAME(u_rdata_gate.u_cell.enable_latch) &&
      // Core domain
      `SAME(ack_valid) && `SAME(ack_abort) && `SAME(ack_rdata) && `SAME(armed) &&
      `SAME(busy) && `SAME(held) && `SAME(mem_req) && `SAME(cfg_lost) &&
      `SAME(cfg_mu_e) && `SAME(cfg_mu_w) && `SAME(cfg_ref_delay) && `SAME(cfg_slip_step) &&
      `SAME(mem_op) && `SAME(mem_field) && `SAME(mem_tone) && `SAME(mem_wdata) &&
      `SAME(u_request_sync.meta) && `SAME(u_request_sync.sync_out) &&
      `SAME(u_core_config_gate.u_cell.enable_latch) &&
      `SAME(u_core_slip_step_gate.u_cell.enable_latch) &&
      `SAME(u_memory_gate.u_cell.enable_latch) && `SAME(u_result_gate.u_cell.enable_latch);

`undef SAME

  always_comb begin
    if (pclk_first && core_first) begin
      assume (same_state);
    end
  end

  // ===========================================================================
  // Assumption 2: an APB reset first
  // ===========================================================================

  logic reset_seen = 1'b0;
  logic started_without_reset = 1'b0;

  always_ff @(posedge apb_pclk) begin
    reset_seen <= reset_seen | ~apb_rst_n;
    if (!reset_seen && apb_rst_n) begin
      started_without_reset <= 1'b1;
    end
  end

  always_comb assume (!started_without_reset);

  // ===========================================================================
  // Assumption 3: APB's rule for psel
  // ===========================================================================

  // open: the last edge had apb_rst_n and psel high and did not end the
  // transfer (psel, penable and pready all high). psel_dropped: an edge with
  // apb_rst_n high found psel low while a transfer was open. The flags are
  // sampled at apb_pclk edges, as the blocks' own registers are.
  logic open = 1'b0;
  logic psel_dropped = 1'b0;

  always_ff @(posedge apb_pclk) begin
    open <= apb_rst_n & psel & ~(penable & rel_pready);
    if (apb_rst_n && open && !psel) begin
      psel_dropped <= 1'b1;
    end
  end

`ifndef NO_APB_RULE
  always_comb assume (!psel_dropped);
`endif

  // ===========================================================================
  // Assertion: every output equal at every step
  // ===========================================================================

  always_comb begin
    assert (rel_prdata == chg_prdata);
    assert (rel_pready == chg_pready);
    assert (rel_pslverr == chg_pslverr);
    assert (rel_cfg_mu_e == chg_cfg_mu_e);
    assert (rel_cfg_mu_w == chg_cfg_mu_w);
    assert (rel_cfg_ref_delay == chg_cfg_ref_delay);
    assert (rel_cfg_slip_step == chg_cfg_slip_step);
    assert (rel_mem_req == chg_mem_req);
    assert (rel_mem_op == chg_mem_op);
    assert (rel_mem_field == chg_mem_field);
    assert (rel_mem_tone == chg_mem_tone);
    assert (rel_mem_wdata == chg_mem_wdata);
  end

endmodule
