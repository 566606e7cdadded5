// ============================================================================
// axe_sram_ib.sv: instruction bank macro with BIST access
// ============================================================================

module axe_sram_ib (
  input  logic                clk,
  input  logic                fold_clk,
  input  logic                ce,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [127:0]        wdata,
  output logic [127:0]        rdata,
  input  axe_pkg::bist_ctl_t  bist,
  output logic [31:0]         bist_fold,
  output logic                bist_fail
);

  localparam int WIDTH = 128;
  localparam int LANES = WIDTH / 32;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [31:0]      fold;

  // BIST multiplexer
  assign macro_ce    = bist.sel ? bist.ce   : ce;
  assign macro_we    = bist.sel ? bist.we   : we;
  assign macro_addr  = bist.sel ? bist.addr : addr;
  assign macro_wdata = bist.sel ? {WIDTH{bist.wbit}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Lane fold
  always_comb begin
    fold = '0;
    for (int lane = 0; lane < LANES; lane++) fold ^= rdata[32*lane +: 32];
  end

  // Registered compare, on the clock of the register group that the top
  // chooses, so that the four scan groups stay within 5% of each other
  always_ff @(posedge fold_clk) begin
    bist_fail <= bist.check && (bist.expected ? !(&rdata) : |rdata);
    bist_fold <= bist.check ? fold : '0;
  end

endmodule
