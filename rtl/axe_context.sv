// ============================================================================
// axe_context.sv: context banks, bypass and carried context
// ============================================================================

module axe_context
  import axe_pkg::*;
  import axe_action_pkg::*;
(
  input  logic [3:0]                    clk,
  input  logic                          rst,
  input  logic                          test_en,

  // Read (c1) and pick (c2)
  input  logic                          valid1,
  input  logic [6:0]                    handle1,
  input  logic                          live2,
  input  logic [6:0]                    handle2,
  output context_t                      context3,

  // Carried context (c5 to c8)
  input  logic [7:5]                    live,
  input  logic                          forward7,
  input  context_t                      context5,
  output context_t                      context6,
  output context_t                      context7,

  // Commit (c8)
  input  logic                          commit8,
  input  logic [6:0]                    handle8,

  // Memory BIST
  input  bist_ctl_t                     bist,
  output logic [CONTEXT_BANKS*32-1:0]   bist_fold,
  output logic [CONTEXT_BANKS-1:0]      bist_fail
);

  localparam int BANK_GROUP   = 1;
  localparam int READ_GROUP   = 0;
  localparam int CARRY6_GROUP = 2;
  localparam int CARRY7_GROUP = 2;
  localparam int CARRY8_GROUP = 3;
  localparam int WORD_BITS    = CONTEXT_BANKS * 64;

  context_t               context8;
  logic [WORD_BITS-1:0]   write_word;
  logic [WORD_BITS-1:0]   read_word;

  assign write_word = WORD_BITS'(context8);

  // --------------------------------------------------------------------------
  // Context banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < CONTEXT_BANKS; b++) begin : g_bank
    axe_sram_ctx u_bank (
      .clk       (clk[BANK_GROUP]),
      .re        (valid1),
      .raddr     (handle1),
      .rdata     (read_word[64*b +: 64]),
      .we        (commit8),
      .waddr     (handle8),
      .wdata     (write_word[64*b +: 64]),
      .bist      (bist),
      .bist_fold (bist_fold[32*b +: 32]),
      .bist_fail (bist_fail[b])
    );
  end

  // --------------------------------------------------------------------------
  // Bypass (c1) and pick (c2)
  // --------------------------------------------------------------------------

  // The banks return the old word when the commit writes the handle being
  // read in the same cycle, so the commit is kept beside the read.
  logic        bypass_valid;
  logic [6:0]  bypass_handle;
  context_t    bypass_context;
  context_t    context2;

  always_ff @(posedge clk[READ_GROUP]) begin
    if (rst) bypass_valid <= 1'b0;
    else     bypass_valid <= commit8;
  end

  axe_bank #(.WIDTH(7 + CONTEXT_WIDTH)) u_bypass (
    .clk (clk[READ_GROUP]), .enable (commit8), .test_en (test_en),
    .d ({handle8, context8}), .q ({bypass_handle, bypass_context})
  );

  assign context2 = (bypass_valid && (bypass_handle == handle2))
                  ? bypass_context : context_t'(read_word[CONTEXT_WIDTH-1:0]);

  axe_bank #(.WIDTH(CONTEXT_WIDTH)) u_context3 (
    .clk (clk[READ_GROUP]), .enable (live2), .test_en (test_en),
    .d (context2), .q (context3)
  );

  // --------------------------------------------------------------------------
  // Carried context
  // --------------------------------------------------------------------------

  axe_bank #(.WIDTH(CONTEXT_WIDTH)) u_context6 (
    .clk (clk[CARRY6_GROUP]), .enable (live[5]), .test_en (test_en),
    .d (context5), .q (context6)
  );

  axe_bank #(.WIDTH(CONTEXT_WIDTH)) u_context7 (
    .clk (clk[CARRY7_GROUP]), .enable (live[6]), .test_en (test_en),
    .d (context6), .q (context7)
  );

  axe_bank #(.WIDTH(CONTEXT_WIDTH)) u_context8 (
    .clk (clk[CARRY8_GROUP]), .enable (live[7] && forward7), .test_en (test_en),
    .d (context7), .q (context8)
  );

endmodule
