// -----------------------------------------------------------------------------
// fdxec_access.sv
// Memory access engine for the APB memory commands
// -----------------------------------------------------------------------------

// A read or write owns the pins of one field for one stalled cycle, and a
// fill owns both banks of a field for 2,048 stalled cycles. A type write
// waits to be merged into its tone's next XH write-back. When no tone is
// between the head and the XH write stage, it is done at once instead. Its
// read takes a cycle in which the XH pins are known to be free, and the
// capture and the merged write follow under a two-cycle stall.
module fdxec_access
  import fdxec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,

  // Requests from the APB crossing
  input  logic                    mem_req,
  input  logic [2:0]              mem_op,
  input  logic [2:0]              mem_field,
  input  logic [TONE_W-1:0]       mem_tone,
  input  logic [WORD_W-1:0]       mem_wdata,
  output logic                    mem_done,
  output logic [WORD_W-1:0]       mem_rdata,

  // Pipeline view
  input  logic [XH_WRITE:1]       valid,
  input  logic [TONE_W-1:0]       xh_tone,
  input  logic [TYPE_W-1:0]       xh_type,
  output logic [TYPE_W-1:0]       xh_new_type,
  output logic                    access_busy,

  // Field pins
  input  logic [4:0][WORD_W-1:0]  field_rdata,
  output logic [4:0]              acc_own,
  output logic [1:0]              acc_ce,
  output logic                    acc_we,
  output logic [ADDR_W-1:0]       acc_addr,
  output logic [WORD_W-1:0]       acc_wdata
);

  typedef enum logic [3:0] {
    IDLE,
    ISSUE,
    ACCESS,
    CAPTURE,
    FILL,
    TYPE_WAIT,
    MERGE_READ,
    MERGE_CAPTURE,
    MERGE_WRITE
  } state_t;

  state_t            state;
  state_t            state_next;
  logic              busy;
  logic              merged;
  logic              window_empty;
  logic [4:0]        field_select;
  logic              last_address;
  logic [4:0]        own_next;
  logic [1:0]        ce_next;
  logic              we_next;
  logic [ADDR_W-1:0] addr_next;
  logic              done_next;

  assign field_select = 5'(1) << mem_field;
  assign last_address = (acc_addr == {ADDR_W{1'b1}});

  // The tone of the pending type write reaches the XH write stage
  assign merged = (state == TYPE_WAIT) & ~stall & valid[XH_WRITE-1] & (xh_tone == mem_tone);
  assign xh_new_type = merged ? mem_wdata[WORD_W-1 -: TYPE_W] : xh_type;

  // No tone from the head to the XH write stage
  assign window_empty = ~|valid;

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Unused state codes fall back to IDLE
  always_comb begin
    state_next = IDLE;
    busy = 1'b0;
    own_next = '0;
    ce_next = '0;
    we_next = 1'b0;
    addr_next = mem_tone[TONE_W-1:1];
    done_next = 1'b0;

    /* verilator lint_off CASEINCOMPLETE */
    case (state)
      IDLE: begin
        if (mem_req) begin
          if (mem_op == OP_TYPE) begin
            state_next = TYPE_WAIT;
          end
          else begin
            busy = 1'b1;
            state_next = ISSUE;
          end
        end
      end

      ISSUE: begin
        own_next = field_select;
        if (mem_op == OP_FILL) begin
          busy = 1'b1;
          ce_next = 2'b11;
          we_next = 1'b1;
          addr_next = '0;
          state_next = FILL;
        end
        else begin
          ce_next = {mem_tone[0], ~mem_tone[0]};
          we_next = (mem_op == OP_WRITE);
          state_next = ACCESS;
        end
      end

      // A write is done with the edge that ends this cycle, a read once its
      // word is captured
      ACCESS: begin
        if (acc_we) begin
          done_next = 1'b1;
          state_next = IDLE;
        end
        else begin
          state_next = CAPTURE;
        end
      end

      CAPTURE: begin
        done_next = 1'b1;
        state_next = IDLE;
      end

      FILL: begin
        if (last_address) begin
          done_next = 1'b1;
          state_next = IDLE;
        end
        else begin
          busy = (acc_addr != {{(ADDR_W - 1){1'b1}}, 1'b0});
          own_next = field_select;
          ce_next = 2'b11;
          we_next = 1'b1;
          addr_next = acc_addr + 1'b1;
          state_next = FILL;
        end
      end

      TYPE_WAIT: begin
        if (merged) begin
          done_next = 1'b1;
          state_next = IDLE;
        end
        else if (window_empty) begin
          busy = 1'b1;
          own_next = 5'(1) << FIELD_XH;
          ce_next = {mem_tone[0], ~mem_tone[0]};
          state_next = MERGE_READ;
        end
        else begin
          state_next = TYPE_WAIT;
        end
      end

      MERGE_READ: begin
        busy = 1'b1;
        own_next = 5'(1) << FIELD_XH;
        state_next = MERGE_CAPTURE;
      end

      MERGE_CAPTURE: begin
        own_next = 5'(1) << FIELD_XH;
        ce_next = {mem_tone[0], ~mem_tone[0]};
        we_next = 1'b1;
        state_next = MERGE_WRITE;
      end

      MERGE_WRITE: begin
        done_next = 1'b1;
        state_next = IDLE;
      end

    endcase
    /* verilator lint_on CASEINCOMPLETE */
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acc_own <= '0;
      acc_ce <= '0;
      acc_we <= 1'b0;
      mem_done <= 1'b0;
    end
    else begin
      state <= state_next;
      acc_own <= own_next;
      acc_ce <= ce_next;
      acc_we <= we_next;
      mem_done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (own_next != '0) begin
      acc_addr <= addr_next;
    end
  end

  assign access_busy = busy;

  // ===========================================================================
  // Data
  // ===========================================================================

  // The merged word keeps the history read in the first cycle
  assign acc_wdata = (state == MERGE_WRITE)
                   ? {mem_wdata[WORD_W-1 -: TYPE_W], field_rdata[FIELD_XH][WORD_W-TYPE_W-1:0]}
                   : mem_wdata;

  assign mem_rdata = field_rdata[mem_field];

endmodule
