// ============================================================================
// axe_pkg.sv: Sugarbird-AXE sizes, opcodes and shared types
// ============================================================================

// Set-field slots of the configuration, 4 to 8
`ifndef AXE_SET_FIELD_SLOTS
`define AXE_SET_FIELD_SLOTS 4
`endif

package axe_pkg;

  // Sizing
  localparam int SET_FIELD_SLOTS = `AXE_SET_FIELD_SLOTS;
  localparam int SLOT_BITS       = 40;
  localparam int FIXED_BITS      = 176;
  localparam int CONTEXT_BITS    = FIXED_BITS + SLOT_BITS * SET_FIELD_SLOTS;
  localparam int CONTEXT_BANKS   = (CONTEXT_BITS + 63) / 64;

  localparam int HDR_BITS        = 512;
  localparam int HDR_BYTES       = HDR_BITS / 8;
  localparam int HANDLES         = 128;

  // Action opcodes
  localparam logic [7:0] OP_NOP          = 8'h00;
  localparam logic [7:0] OP_OUTPUT       = 8'h01;
  localparam logic [7:0] OP_GROUP        = 8'h02;
  localparam logic [7:0] OP_SET_QUEUE    = 8'h03;
  localparam logic [7:0] OP_SET_FIELD    = 8'h04;
  localparam logic [7:0] OP_PUSH_TAG     = 8'h05;
  localparam logic [7:0] OP_POP_TAG      = 8'h06;
  localparam logic [7:0] OP_COPY_TTL_OUT = 8'h07;
  localparam logic [7:0] OP_COPY_TTL_IN  = 8'h08;
  localparam logic [7:0] OP_DEC_TTL      = 8'h09;

  // Register map
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_ERR_DUP   = 16'h0010;
  localparam logic [15:0] ADDR_ERR_FREE  = 16'h0014;
  localparam logic [15:0] ADDR_ERR_GOTO  = 16'h0018;
  localparam logic [15:0] ADDR_SLOT_DROP = 16'h001C;
  localparam logic [15:0] ADDR_TR_CTRL   = 16'h0020;
  localparam logic [15:0] ADDR_TR_SIG    = 16'h0024;

  localparam logic [7:0]  TAG_OFFSET_RESET = 8'd12;
  localparam logic [7:0]  TTL_OFFSET_RESET = 8'd22;

  // BIST control, broadcast from the engine to every macro wrapper
  typedef struct packed {
    logic       sel;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wbit;
    logic       check;
    logic       expected;
  } bist_ctl_t;

endpackage
