// ============================================================================
// axe_counter.sv: saturating event counter behind a clock gate
// ============================================================================

module axe_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic [STEP_WIDTH-1:0] amount,
  output logic [WIDTH-1:0]      count
);

  logic             gclk;
  logic [WIDTH:0]   sum;

  // The reset passes the gate, so that the counter clears without events
  axe_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || ((amount != '0) && (count != '1))),
    .test_en (test_en),
    .gclk    (gclk)
  );

  assign sum = {1'b0, count} + (WIDTH + 1)'(amount);

  always_ff @(posedge gclk) begin
    if (rst)          count <= '0;
    else if (sum[WIDTH]) count <= '1;
    else              count <= sum[WIDTH-1:0];
  end

endmodule
