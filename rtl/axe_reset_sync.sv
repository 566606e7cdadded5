// ============================================================================
// axe_reset_sync.sv: two-stage synchronizer for an active-low reset
// ============================================================================

module axe_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled as data, so both edges take two clocks
  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst = !stage2;

endmodule
