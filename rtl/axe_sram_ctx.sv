// ============================================================================
// axe_sram_ctx.sv: context bank register file with BIST access
// ============================================================================

module axe_sram_ctx (
  input  logic                clk,
  input  logic                re,
  input  logic [6:0]          raddr,
  output logic [63:0]         rdata,
  input  logic                we,
  input  logic [6:0]          waddr,
  input  logic [63:0]         wdata,
  input  axe_pkg::bist_ctl_t  bist,
  output logic [31:0]         bist_fold,
  output logic                bist_fail
);

  logic        in_range;
  logic        checked_in_range;
  logic        macro_re;
  logic        macro_we;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        check;

  // BIST multiplexer, the upper half of the BIST address space is idle here
  assign in_range    = !bist.addr[7];
  assign macro_re    = bist.sel ? bist.ce && !bist.we && in_range : re;
  assign macro_we    = bist.sel ? bist.ce &&  bist.we && in_range : we;
  assign macro_raddr = bist.sel ? bist.addr[6:0] : raddr;
  assign macro_waddr = bist.sel ? bist.addr[6:0] : waddr;
  assign macro_wdata = bist.sel ? {64{bist.wbit}} : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ('1)
  );

  // check refers to the previous cycle's read, so its address is kept
  always_ff @(posedge clk) begin
    checked_in_range <= in_range;
  end

  assign check = bist.check && checked_in_range;

  // Registered compare
  always_ff @(posedge clk) begin
    bist_fail <= check && (bist.expected ? !(&rdata) : |rdata);
    bist_fold <= check ? rdata[63:32] ^ rdata[31:0] : '0;
  end

endmodule
