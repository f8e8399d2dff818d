// -----------------------------------------------------------------------------
// fdxec_thru.sv
// Through-bus from south to north edge
// -----------------------------------------------------------------------------

module fdxec_thru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [129:0] s_data,
  output logic         n_valid,
  input  logic         n_ready,
  output logic [129:0] n_data
);

  // Word flow: south port into the first stage, or into the skid register
  // while the first stage is held, then the second stage drives the north
  // port. The skid register is only full while the first stage is full.
  logic         first_valid;
  logic [129:0] first_data;
  logic         skid_valid;
  logic [129:0] skid_data;
  logic         second_valid;

  logic s_fire;
  logic second_free;
  logic first_free;
  logic second_load;
  logic skid_load;
  logic skid_valid_next;
  logic first_enable;
  logic skid_enable;

  assign s_fire = s_valid & s_ready;
  assign second_free = ~second_valid | n_ready;
  assign first_free = ~first_valid | second_free;
  assign second_load = first_valid & second_free;
  assign skid_load = s_fire & ~first_free;
  assign skid_valid_next = ~second_free & (skid_valid | skid_load);

  // The clock gates' enables keep n_ready and s_valid one gate from the
  // pins, since the gates are clocked ahead of the registers. s_ready always
  // equals ~skid_valid, so the first stage's enable drops s_ready, and the
  // skid stage loads on every offer while it is empty; its data is read only
  // once skid_valid is set, on the cycle that the offer was held.
  assign first_enable = first_free & (skid_valid | s_valid);
  assign skid_enable = s_valid & s_ready;

  assign n_valid = second_valid;

  // Valid bits and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      skid_valid <= 1'b0;
      second_valid <= 1'b0;
      s_ready <= 1'b0;
    end
    else begin
      first_valid <= ~first_free | skid_valid | s_fire;
      skid_valid <= skid_valid_next;
      second_valid <= first_valid | ~second_free;
      s_ready <= ~skid_valid_next;
    end
  end

  // Data registers, each behind its own clock gate
  logic first_clk;
  logic skid_clk;
  logic second_clk;

  fdxec_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  fdxec_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  fdxec_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= skid_valid ? skid_data : s_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_data;
  end

  always_ff @(posedge second_clk) begin
    n_data <= first_data;
  end

endmodule
