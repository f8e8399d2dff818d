// -----------------------------------------------------------------------------
// fdxec_pkg.sv
// Widths, codes and stage plan of the receive port
// -----------------------------------------------------------------------------

package fdxec_pkg;

  // Coefficient width, the sizing parameter (16 to 19)
  localparam int COEF_W = 19;

  // ===========================================================================
  // Word widths
  // ===========================================================================

  localparam int Y_W     = 22;
  localparam int X_W     = 9;
  localparam int TONE_W  = 12;
  localparam int PHASE_W = 16;
  localparam int TRIG_W  = 16;
  localparam int SLIP_W  = 4;
  localparam int TYPE_W  = 3;
  localparam int Z_W     = 20;
  localparam int D_W     = 7;
  localparam int ERR_W   = 20;
  localparam int SUM_W   = 19;
  localparam int PE_W    = 24;
  localparam int WORD_W  = 39;
  localparam int ADDR_W  = 11;
  localparam int SHIFT_W = 4;
  localparam int DELAY_W = 2;

  // ===========================================================================
  // Field and memory command codes
  // ===========================================================================

  localparam logic [2:0] FIELD_XH = 3'd0;
  localparam logic [2:0] FIELD_EC = 3'd1;
  localparam logic [2:0] FIELD_EQ = 3'd2;
  localparam logic [2:0] FIELD_EG = 3'd3;
  localparam logic [2:0] FIELD_QG = 3'd4;

  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_FILL  = 3'd3;
  localparam logic [2:0] OP_TYPE  = 3'd4;

  // ===========================================================================
  // Pipeline plan
  // ===========================================================================

  // Stage n holds a tone n edges after it was taken at rx_, without stalls
  // or parity bubbles. The last stage holds the last write-back.
  localparam int LAST_STAGE   = 25;
  localparam int OUTPUT_STAGE = 13;

  // Read and write stage of each field. Each write stage lies an odd number
  // of stages after its read stage.
  localparam int XH_READ  = 2;
  localparam int XH_WRITE = 5;
  localparam int EC_READ  = 2;
  localparam int EC_WRITE = 17;
  localparam int EQ_READ  = 2;
  localparam int EQ_WRITE = 25;
  localparam int EG_READ  = 10;
  localparam int EG_WRITE = 15;
  localparam int QG_READ  = 17;
  localparam int QG_WRITE = 22;

  // Stages that keep the tags of their tones
  localparam int TONE_STAGES  = LAST_STAGE - 1;
  localparam int FIRST_STAGES = LAST_STAGE - 2;
  localparam int LAST_STAGES  = OUTPUT_STAGE + 1;

  // Registered stall copies, one for each group of users. The five fields
  // take STALL_FIELD to STALL_FIELD + 4, in field code order.
  localparam int STALL_STAGING   = 0;
  localparam int STALL_ROTATOR   = 1;
  localparam int STALL_ECHO      = 2;
  localparam int STALL_EQUALIZER = 3;
  localparam int STALL_GRADIENT  = 4;
  localparam int STALL_FIELD     = 5;
  localparam int STALL_ACCESS    = 10;
  localparam int STALL_COPIES    = 11;

endpackage
