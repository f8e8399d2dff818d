// -----------------------------------------------------------------------------
// fdxec_field.sv
// Two SRAM banks of one field and their registers
// -----------------------------------------------------------------------------

// Bank 0 holds the even tones and bank 1 the odd tones. The pipeline reads
// and writes a bank only at an edge on which it advances. The access engine
// takes the pins in cycles in which no pipeline access of the field waits.
module fdxec_field
  import fdxec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              stall,

  // Pipeline read, offered by the stage before the read stage
  input  logic              rd_valid,
  input  logic [TONE_W-1:0] rd_tone,
  output logic [WORD_W-1:0] rd_word,

  // Pipeline write, offered by the stage before the write stage
  input  logic              wr_valid,
  input  logic [TONE_W-1:0] wr_tone,
  input  logic [WORD_W-1:0] wr_data,

  // Memory access engine
  input  logic              acc_own,
  input  logic [1:0]        acc_ce,
  input  logic              acc_we,
  input  logic [ADDR_W-1:0] acc_addr,
  input  logic [WORD_W-1:0] acc_wdata,
  output logic [WORD_W-1:0] acc_rdata
);

  logic              advance;
  logic [1:0]        rd_bank;
  logic [1:0]        wr_bank;
  logic [1:0]        access;
  logic [1:0]        access_q;
  logic [1:0]        write_q;
  logic [1:0]        read_done;
  logic [1:0]        acc_read_done;
  logic [2:0]        parity;
  logic              wr_gclk;
  logic [WORD_W-1:0] wdata_q;
  logic              acc_gclk;

  assign advance = ~stall;

  // ===========================================================================
  // Requests into the banks
  // ===========================================================================

  assign rd_bank = {rd_valid & rd_tone[0], rd_valid & ~rd_tone[0]};
  assign wr_bank = {wr_valid & wr_tone[0], wr_valid & ~wr_tone[0]};
  assign access  = rd_bank | wr_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= '0;
      write_q <= '0;
    end
    else if (advance) begin
      access_q <= access;
      write_q <= wr_bank;
    end
  end

  // Write data, shared by both banks
  fdxec_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (advance & wr_valid),
    .test_enable (scan_en),
    .gated_clk   (wr_gclk)
  );

  always_ff @(posedge wr_gclk) begin
    wdata_q <= wr_data;
  end

  // Parity of the tones in the read stage and the two stages behind it. The
  // last one picks the capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= '0;
    end
    else if (advance) begin
      parity <= {parity[1:0], rd_tone[0]};
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [1:0][WORD_W-1:0] capture;
  logic [1:0][WORD_W-1:0] rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic              addr_gclk;
    logic              capture_gclk;
    logic [ADDR_W-1:0] addr_q;
    logic              ce;
    logic              we;
    logic [ADDR_W-1:0] addr;
    logic [WORD_W-1:0] wdata;

    // Address, from the read or the write of this bank
    fdxec_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (advance & access[bank]),
      .test_enable (scan_en),
      .gated_clk   (addr_gclk)
    );

    always_ff @(posedge addr_gclk) begin
      addr_q <= rd_bank[bank] ? rd_tone[TONE_W-1:1] : wr_tone[TONE_W-1:1];
    end

    // Pins
    assign ce    = acc_own ? acc_ce[bank] : access_q[bank] & advance;
    assign we    = acc_own ? acc_we : write_q[bank];
    assign addr  = acc_own ? acc_addr : addr_q;
    assign wdata = acc_own ? acc_wdata : wdata_q;

    fdxec_sram u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[bank])
    );

    // Read capture
    // Only a pipeline read of this bank loads its capture, whatever the
    // stall, so a word waiting for its tone is never overwritten.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done[bank] <= 1'b0;
        acc_read_done[bank] <= 1'b0;
      end
      else begin
        read_done[bank] <= ~acc_own & access_q[bank] & ~write_q[bank] & advance;
        acc_read_done[bank] <= acc_own & acc_ce[bank] & ~acc_we;
      end
    end

    fdxec_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_gclk)
    );

    always_ff @(posedge capture_gclk) begin
      capture[bank] <= rdata[bank];
    end
  end

  assign rd_word = parity[2] ? capture[1] : capture[0];

  // ===========================================================================
  // Access engine read
  // ===========================================================================

  fdxec_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (|acc_read_done),
    .test_enable (scan_en),
    .gated_clk   (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    acc_rdata <= acc_read_done[1] ? rdata[1] : rdata[0];
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The checks wait for the first reset. From a random start the reset
  // synchronizer can hold rst_n high on the first edges, before the port's
  // reset reaches it, while every register still holds its start value.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The reset is sampled with the other terms rather than given as disable
  // iff, which reads current values. At an edge where rst_n rises, the
  // sampled terms still hold the values from before it.

  // A read and a write never meet in one bank, by the slot parity rule
  assert property (@(posedge clk) (rst_n && reset_seen && advance) |-> ((rd_bank & wr_bank) == '0));

  // The access engine takes the pins only when no pipeline access waits
  assert property (@(posedge clk) (rst_n && reset_seen && acc_own && !stall) |-> (access_q == '0));

endmodule
