// -----------------------------------------------------------------------------
// fdxec_apb.sv
// APB registers and their crossing to the core
// -----------------------------------------------------------------------------

module fdxec_apb (
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic [3:0]  cfg_mu_e,
  output logic [3:0]  cfg_mu_w,
  output logic [1:0]  cfg_ref_delay,
  output logic [15:0] cfg_slip_step,
  output logic        mem_req,
  output logic [2:0]  mem_op,
  output logic [2:0]  mem_field,
  output logic [11:0] mem_tone,
  output logic [38:0] mem_wdata,
  input  logic        mem_done,
  input  logic [38:0] mem_rdata
);

  // ===========================================================================
  // Register map and request codes
  // ===========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_SLIP_STEP  = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_MEM_ADDR   = 12'h010;
  localparam logic [11:0] ADDR_MEM_WDATA0 = 12'h014;
  localparam logic [11:0] ADDR_MEM_WDATA1 = 12'h018;
  localparam logic [11:0] ADDR_MEM_CMD    = 12'h01C;
  localparam logic [11:0] ADDR_MEM_RDATA0 = 12'h020;
  localparam logic [11:0] ADDR_MEM_RDATA1 = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4644_5843;

  // Memory commands pass to mem_op unchanged. Codes 5 and 6 carry the two
  // configuration writes, which never leave this block.
  localparam logic [2:0] OP_READ       = 3'd1;
  localparam logic [2:0] OP_FILL       = 3'd3;
  localparam logic [2:0] OP_TYPE_WRITE = 3'd4;
  localparam logic [2:0] OP_CONFIG     = 3'd5;
  localparam logic [2:0] OP_SLIP_STEP  = 3'd6;

  localparam logic [2:0]  LAST_FIELD = 3'd4;
  localparam logic [11:0] LAST_TONE  = 12'd3839;

  // ===========================================================================
  // Crossing
  // ===========================================================================

  // Four-phase handshake. The request fields are held from the rise of
  // request_valid until the acknowledge is seen, and the response fields
  // from the rise of ack_valid until the request falls, so only the two
  // handshake bits and the status flags pass through synchronizers. The
  // field paths between the two clocks need a maximum delay of one core
  // period, because the core samples them two core cycles after the
  // request can first be seen.
  logic        request_valid;
  logic [2:0]  request_op;
  logic [2:0]  request_field;
  logic [11:0] request_tone;
  logic [38:0] request_data;

  logic        ack_valid;
  logic        ack_abort;
  logic [38:0] ack_rdata;

  logic        cfg_lost;

  logic request_sync;
  logic ack_sync;
  logic cfg_lost_sync;
  logic core_rst_n_sync;

  fdxec_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_valid),
    .sync_out (request_sync)
  );

  fdxec_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (apb_pclk),
    .async_in ({ack_valid, cfg_lost, core_rst_n}),
    .sync_out ({ack_sync, cfg_lost_sync, core_rst_n_sync})
  );

  // ===========================================================================
  // APB domain
  // ===========================================================================

  // Decode
  logic        sel_config;
  logic        sel_slip_step;
  logic        sel_mem_addr;
  logic        sel_mem_wdata0;
  logic        sel_mem_wdata1;
  logic        sel_mem_cmd;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_data;

  logic [9:0]  config_reg;
  logic [15:0] slip_step_reg;
  logic [11:0] tone_reg;
  logic [2:0]  field_reg;
  logic [31:0] wdata_low_reg;
  logic [6:0]  wdata_high_reg;
  logic [38:0] rdata_reg;
  logic        aborted_reg;

  assign sel_config = paddr == ADDR_CONFIG;
  assign sel_slip_step = paddr == ADDR_SLIP_STEP;
  assign sel_mem_addr = paddr == ADDR_MEM_ADDR;
  assign sel_mem_wdata0 = paddr == ADDR_MEM_WDATA0;
  assign sel_mem_wdata1 = paddr == ADDR_MEM_WDATA1;
  assign sel_mem_cmd = paddr == ADDR_MEM_CMD;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = '0;
    case (paddr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_data = ID_VALUE;
      end
      ADDR_CONFIG: read_data = {22'd0, config_reg};
      ADDR_SLIP_STEP: read_data = {16'd0, slip_step_reg};
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_data = {29'd0, cfg_lost_sync, aborted_reg, ~core_rst_n_sync};
      end
      ADDR_MEM_ADDR: read_data = {13'd0, field_reg, 4'd0, tone_reg};
      ADDR_MEM_WDATA0: read_data = wdata_low_reg;
      ADDR_MEM_WDATA1: read_data = {25'd0, wdata_high_reg};
      ADDR_MEM_CMD: read_data = '0;
      ADDR_MEM_RDATA0: begin
        read_only = 1'b1;
        read_data = rdata_reg[31:0];
      end
      ADDR_MEM_RDATA1: begin
        read_only = 1'b1;
        read_data = {25'd0, rdata_reg[38:32]};
      end
      default: mapped = 1'b0;
    endcase
  end

  // Command check
  logic [2:0] command;
  logic       command_legal;

  assign command = pwdata[2:0];

  always_comb begin
    command_legal = field_reg <= LAST_FIELD;
    if (command == 3'd0 || command > OP_TYPE_WRITE) begin
      command_legal = 1'b0;
    end
    if (command != OP_FILL && tone_reg > LAST_TONE) begin
      command_legal = 1'b0;
    end
  end

  // Transfer control
  logic        core_write;
  logic        local_error;
  logic        pending;
  logic        waiting;
  logic        launch;
  logic        answer_local;
  logic        answer_core;
  logic        transfer_end;
  logic        pready_reg;
  logic        pslverr_reg;
  logic        abandoned;

  assign core_write = pwrite & (sel_config | sel_slip_step | (sel_mem_cmd & command_legal));
  assign local_error = ~mapped | (pwrite & (read_only | sel_mem_cmd));
  assign pending = psel & ~pready_reg & ~waiting;
  assign launch = apb_rst_n & pending & core_write & ~request_valid & ~ack_sync;
  assign answer_local = apb_rst_n & pending & ~core_write;
  assign answer_core = apb_rst_n & waiting & ack_sync;
  assign transfer_end = psel & penable & pready_reg;

  assign pready = pready_reg;
  assign pslverr = pslverr_reg;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      waiting <= 1'b0;
      aborted_reg <= 1'b0;
    end
    else begin
      if (transfer_end) begin
        pready_reg <= 1'b0;
        pslverr_reg <= 1'b0;
      end
      if (answer_local) begin
        pready_reg <= 1'b1;
        pslverr_reg <= local_error;
      end
      if (launch) begin
        waiting <= 1'b1;
      end
      if (answer_core) begin
        pready_reg <= 1'b1;
        pslverr_reg <= ack_abort;
        waiting <= 1'b0;
        aborted_reg <= ack_abort;
      end
      // A transfer that the master abandons (psel low before it completes)
      // gets no answer: the answer falls, and one still to come from the
      // core is dropped.
      if (!psel || abandoned) begin
        pready_reg <= 1'b0;
        pslverr_reg <= 1'b0;
      end
    end
  end

  // Marks a core operation whose transfer was abandoned while it waited.
  // The operation is carried out; the mark falls with the wait.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      abandoned <= 1'b0;
    end
    else begin
      abandoned <= (launch | (waiting & ~answer_core)) & (abandoned | ~psel);
    end
  end

  // An APB reset alone leaves a raised request up until its acknowledge,
  // so the core never sees it drop early, and no new one is raised until
  // the acknowledge has fallen. The request is cleared only while both
  // domains are in reset, which also gives it a value at power-up.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n && !core_rst_n_sync) begin
      request_valid <= 1'b0;
    end
    else if (launch) begin
      request_valid <= 1'b1;
    end
    else if (ack_sync) begin
      request_valid <= 1'b0;
    end
  end

  // Request fields
  logic request_clk;

  fdxec_clock_gate u_request_gate (
    .clk         (apb_pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_field <= field_reg;
    request_tone <= tone_reg;
    if (sel_mem_cmd) begin
      request_op <= command;
      request_data <= {wdata_high_reg, wdata_low_reg};
    end
    else begin
      request_op <= sel_config ? OP_CONFIG : OP_SLIP_STEP;
      request_data <= {23'd0, pwdata[15:0]};
    end
  end

  // Read data
  logic prdata_clk;

  fdxec_clock_gate u_prdata_gate (
    .clk         (apb_pclk),
    .enable      (answer_local),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    prdata <= read_data;
  end

  // Configuration copies, updated when the core has taken the write
  logic config_update;
  logic slip_step_update;
  logic config_clk;
  logic slip_step_clk;

  assign config_update = answer_core & ~ack_abort & (request_op == OP_CONFIG);
  assign slip_step_update = answer_core & ~ack_abort & (request_op == OP_SLIP_STEP);

  fdxec_clock_gate u_config_gate (
    .clk         (apb_pclk),
    .enable      (config_update | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  fdxec_clock_gate u_slip_step_gate (
    .clk         (apb_pclk),
    .enable      (slip_step_update | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (slip_step_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!apb_rst_n) begin
      config_reg <= '0;
    end
    else begin
      config_reg <= request_data[9:0];
    end
  end

  always_ff @(posedge slip_step_clk) begin
    if (!apb_rst_n) begin
      slip_step_reg <= '0;
    end
    else begin
      slip_step_reg <= request_data[15:0];
    end
  end

  // Memory address and write data
  logic address_write;
  logic wdata0_write;
  logic wdata1_write;
  logic address_clk;
  logic wdata0_clk;

  assign address_write = transfer_end & pwrite & sel_mem_addr;
  assign wdata0_write = transfer_end & pwrite & sel_mem_wdata0;
  assign wdata1_write = transfer_end & pwrite & sel_mem_wdata1;

  fdxec_clock_gate u_address_gate (
    .clk         (apb_pclk),
    .enable      (address_write | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  fdxec_clock_gate u_wdata0_gate (
    .clk         (apb_pclk),
    .enable      (wdata0_write | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata0_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!apb_rst_n) begin
      tone_reg <= '0;
      field_reg <= '0;
    end
    else begin
      tone_reg <= pwdata[11:0];
      field_reg <= pwdata[18:16];
    end
  end

  always_ff @(posedge wdata0_clk) begin
    if (!apb_rst_n) begin
      wdata_low_reg <= '0;
    end
    else begin
      wdata_low_reg <= pwdata;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      wdata_high_reg <= '0;
    end
    else if (wdata1_write) begin
      wdata_high_reg <= pwdata[6:0];
    end
  end

  // Read result
  logic rdata_update;
  logic rdata_clk;

  assign rdata_update = answer_core & ~ack_abort & (request_op == OP_READ);

  fdxec_clock_gate u_rdata_gate (
    .clk         (apb_pclk),
    .enable      (rdata_update | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!apb_rst_n) begin
      rdata_reg <= '0;
    end
    else begin
      rdata_reg <= ack_rdata;
    end
  end

  // ===========================================================================
  // Core domain
  // ===========================================================================

  // A request is carried out only once the core has seen the request low
  // since its reset (armed). A request that is up during the reset, or
  // still up after it, is answered with the abort flag and never carried
  // out, however short the reset. The abort flag changes only while the
  // acknowledge is low, so the APB side can sample it with the acknowledge.
  logic armed;
  logic busy;
  logic held;
  logic own_finish;
  logic request_is_config;
  logic request_is_slip_step;
  logic accept;
  logic config_load;
  logic slip_step_load;
  logic memory_load;
  logic finish;

  assign request_is_config = request_op == OP_CONFIG;
  assign request_is_slip_step = request_op == OP_SLIP_STEP;
  assign accept = core_rst_n & armed & ~ack_valid & ~busy & request_sync;
  assign config_load = accept & request_is_config;
  assign slip_step_load = accept & request_is_slip_step;
  assign memory_load = accept & ~request_is_config & ~request_is_slip_step;
  assign finish = busy & mem_done;
  assign own_finish = finish & held;

  always_ff @(posedge core_clk) begin
    if (!request_sync) begin
      ack_valid <= 1'b0;
    end
    else if (!core_rst_n || !armed) begin
      ack_valid <= 1'b1;
      if (!ack_valid) begin
        ack_abort <= 1'b1;
      end
    end
    else if (config_load || slip_step_load || own_finish) begin
      ack_valid <= 1'b1;
      ack_abort <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      held <= 1'b0;
      mem_req <= 1'b0;
      cfg_lost <= 1'b1;
    end
    else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      // The core sees its reset end up to two APB cycles before the APB
      // side does, so an APB reset in that window drops a request that the
      // core has taken. A request stays low for an APB cycle before the
      // next rises, so an access is acknowledged only if its request has
      // stood since it was taken, and never answers a later request.
      if (memory_load) begin
        busy <= 1'b1;
        held <= 1'b1;
      end
      if (!request_sync) begin
        held <= 1'b0;
      end
      if (finish) begin
        busy <= 1'b0;
      end
      mem_req <= memory_load;
      if (config_load || slip_step_load) begin
        cfg_lost <= 1'b0;
      end
    end
  end

  // Core copies of the configuration
  logic core_config_clk;
  logic core_slip_step_clk;

  fdxec_clock_gate u_core_config_gate (
    .clk         (core_clk),
    .enable      (config_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_config_clk)
  );

  fdxec_clock_gate u_core_slip_step_gate (
    .clk         (core_clk),
    .enable      (slip_step_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_slip_step_clk)
  );

  always_ff @(posedge core_config_clk) begin
    if (!core_rst_n) begin
      cfg_mu_e <= '0;
      cfg_mu_w <= '0;
      cfg_ref_delay <= '0;
    end
    else begin
      cfg_mu_e <= request_data[3:0];
      cfg_mu_w <= request_data[7:4];
      cfg_ref_delay <= request_data[9:8];
    end
  end

  always_ff @(posedge core_slip_step_clk) begin
    if (!core_rst_n) begin
      cfg_slip_step <= '0;
    end
    else begin
      cfg_slip_step <= request_data[15:0];
    end
  end

  // Memory access, held until mem_done
  logic memory_clk;
  logic result_clk;

  fdxec_clock_gate u_memory_gate (
    .clk         (core_clk),
    .enable      (memory_load),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fdxec_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge memory_clk) begin
    mem_op <= request_op;
    mem_field <= request_field;
    mem_tone <= request_tone;
    mem_wdata <= request_data;
  end

  always_ff @(posedge result_clk) begin
    ack_rdata <= mem_rdata;
  end

endmodule
