// ============================================================================
// axe_bank.sv: register bank behind a clock gate
// ============================================================================

module axe_bank #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  axe_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) q <= d;

endmodule
