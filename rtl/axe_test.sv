// ============================================================================
// axe_test.sv: shift clock divider, clock muxes and test register port
// ============================================================================

module axe_test (
  input  logic        test_clk,
  input  logic        test_rst_n_raw,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        core_clk,
  input  logic        ahb_hclk,
  output logic [3:0]  core_gclk,
  output logic        ahb_gclk,
  input  logic        test_tdr_sel,
  input  logic        test_tdr_in,
  output logic        test_tdr_out,
  output logic        test_phase,
  input  logic        core_rst,
  output logic        start_port,
  input  logic        busy,
  input  logic        done,
  input  logic        fail,
  input  logic [31:0] sig
);

  // ==========================================================================
  // Divider
  // ==========================================================================

  logic       divider_rst;
  logic [1:0] johnson;
  logic [3:0] shift_clk;

  axe_reset_sync u_divider_rst_sync (
    .clk       (test_clk),
    .rst_n_raw (test_rst_n_raw),
    .rst       (divider_rst)
  );

  // 00, 01, 11, 10: johnson[1] trails johnson[0] by one test_clk period
  always_ff @(posedge test_clk) begin
    if (divider_rst)
      johnson <= 2'b00;
    else
      johnson <= {johnson[0], !johnson[1]};
  end

  // Shift clocks, 2.5 ns apart, each taken from a kit cell so that the
  // generated clocks have a fixed source pin
  BUFx4_ASAP7_75t_R u_phase0 (
    .A (johnson[0]),
    .Y (shift_clk[0])
  );

  BUFx4_ASAP7_75t_R u_phase1 (
    .A (johnson[1]),
    .Y (shift_clk[1])
  );

  INVx4_ASAP7_75t_R u_phase2 (
    .A (johnson[0]),
    .Y (shift_clk[2])
  );

  INVx4_ASAP7_75t_R u_phase3 (
    .A (johnson[1]),
    .Y (shift_clk[3])
  );

  assign test_phase = shift_clk[0];

  // ==========================================================================
  // Clock multiplexers
  // ==========================================================================

  for (genvar group = 0; group < 4; group++) begin : g_core_mux
    axe_clock_mux u_mux (
      .clk0    (core_clk),
      .clk1    (shift_clk[group]),
      .sel     (test_mode),
      .clk_out (core_gclk[group])
    );
  end

  axe_clock_mux u_ahb_mux (
    .clk0    (ahb_hclk),
    .clk1    (shift_clk[3]),
    .sel     (test_mode),
    .clk_out (ahb_gclk)
  );

  // ==========================================================================
  // Test register port reset
  // ==========================================================================
  // The port is held in reset until the second falling edge of shift_clk0
  // after the divider starts, so it takes its reset on two rising edges.
  // The release is launched on test_clk half a shift period before the next
  // shift_clk0 rise.

  logic port_rst;
  logic first_fall;

  always_ff @(posedge test_clk) begin
    if (divider_rst) begin
      port_rst   <= 1'b1;
      first_fall <= 1'b0;
    end else if (johnson == 2'b11) begin
      first_fall <= 1'b1;
      if (first_fall) port_rst <= 1'b0;
    end
  end

  // ==========================================================================
  // Run toggle
  // ==========================================================================
  // The toggle flips one core cycle after BUSY rises, so DONE has already
  // fallen when the port sees it move. It takes the test reset, which also
  // resets the port, so that a core reset never moves it.

  logic run_rst;
  logic busy_q;
  logic run_toggle;

  axe_reset_sync u_run_rst_sync (
    .clk       (core_gclk[3]),
    .rst_n_raw (test_rst_n_raw),
    .rst       (run_rst)
  );

  always_ff @(posedge core_gclk[3]) begin
    if (run_rst) begin
      busy_q     <= 1'b0;
      run_toggle <= 1'b0;
    end else begin
      busy_q <= busy;
      if (busy && !busy_q) run_toggle <= !run_toggle;
    end
  end

  // ==========================================================================
  // Test register port
  // ==========================================================================

  logic        busy_sync;
  logic        done_sync;
  logic        fail_sync;
  logic        sel_q;
  logic        shifted;
  logic        start_now;
  logic        start_q;
  logic        hold_result;
  logic        run_sync;
  logic        start_run;
  logic        result_ok;
  logic [35:0] shift_reg;
  logic        shift_gclk;

  axe_sync u_busy_sync (.clk (shift_clk[0]), .d (busy), .q (busy_sync));
  axe_sync u_done_sync (.clk (shift_clk[0]), .d (done), .q (done_sync));
  axe_sync u_fail_sync (.clk (shift_clk[0]), .d (fail), .q (fail_sync));
  axe_sync u_run_sync  (.clk (shift_clk[0]), .d (run_toggle), .q (run_sync));

  assign start_now = !test_tdr_sel && sel_q && shifted && shift_reg[0];

  always_ff @(posedge shift_clk[0]) begin
    if (port_rst) begin
      sel_q   <= 1'b0;
      shifted <= 1'b0;
      start_q <= 1'b0;
    end else begin
      sel_q   <= test_tdr_sel;
      shifted <= test_tdr_sel && sel_q;
      start_q <= start_now;
    end
  end

  // Own START against the run toggle
  // After its own START the port reports neither DONE, FAIL nor the
  // signature until the run toggle has moved from its value at the START,
  // which marks a run begun after it. BUSY may be low for less than one
  // shift_clk0 period between two runs, so BUSY itself cannot show this.
  always_ff @(posedge shift_clk[0]) begin
    if (port_rst) begin
      hold_result <= 1'b0;
      start_run   <= 1'b0;
    end else if (start_now) begin
      hold_result <= 1'b1;
      start_run   <= run_sync;
    end else if (run_sync != start_run) begin
      hold_result <= 1'b0;
    end
  end

  assign result_ok = done_sync && !hold_result;

  axe_clock_gate u_shift_reg_gate (
    .clk     (shift_clk[0]),
    .enable  (port_rst || test_tdr_sel),
    .test_en (test_scan_en),
    .gclk    (shift_gclk)
  );

  // The signature only changes while DONE is low, so the synchronized DONE
  // qualifies it. The port reset leaves sel_q low, so the register captures
  // on its reset edges and test_tdr_out starts at 0.
  always_ff @(posedge shift_gclk) begin
    if (!sel_q)
      shift_reg <= {sig & {32{result_ok}}, fail_sync && !hold_result, result_ok, busy_sync, 1'b0};
    else
      shift_reg <= {test_tdr_in, shift_reg[35:1]};
  end

  assign test_tdr_out = shift_reg[0];

  // ==========================================================================
  // START into the core domain
  // ==========================================================================
  // The raw reset and the port reset gate the request ahead of the
  // synchronizer, so a port that has never been clocked cannot start BIST.

  logic start_request;
  logic start_sync;
  logic start_seen;

  assign start_request = start_q && test_rst_n_raw && !port_rst;

  axe_sync u_start_sync (
    .clk (core_gclk[3]),
    .d   (start_request),
    .q   (start_sync)
  );

  always_ff @(posedge core_gclk[3]) begin
    if (core_rst) begin
      start_seen <= 1'b0;
      start_port <= 1'b0;
    end else begin
      start_seen <= start_sync;
      start_port <= start_sync && !start_seen;
    end
  end

endmodule
