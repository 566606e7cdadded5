// ============================================================================
// tb_reset_x.sv: four-state check of the control outputs around each reset
// ============================================================================

`timescale 1ns/1ps

module tb_reset_x;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic test_clk = 1'b0;

  always #0.5  core_clk = !core_clk;
  always #1.97 ahb_hclk = !ahb_hclk;
  always #1.25 test_clk = !test_clk;

  logic         core_rst_n;
  logic         ahb_hresetn;
  logic         test_rst_n;

  logic         hit_ready;
  logic         nxt_valid;
  logic [1:0]   nxt_table;
  logic [6:0]   nxt_handle;
  logic [31:0]  nxt_meta;
  logic [511:0] nxt_hdr;
  logic         hnd_valid;
  logic [6:0]   hnd_id;
  logic         dp_valid;
  logic [6:0]   dp_handle;
  logic [511:0] dp_hdr;
  logic         dp_drop;
  logic [32:0]  dp_port;
  logic [32:0]  dp_group;
  logic [32:0]  dp_queue;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [15:0]  test_scan_out;
  logic         test_tdr_sel;
  logic         test_tdr_in;
  logic         test_tdr_out;
  logic         test_phase;

  sugarbird_axe dut (
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_table     (2'd0),
    .hit_index     (8'd0),
    .hit_handle    (7'd0),
    .hit_hdr       ('0),
    .nxt_valid     (nxt_valid),
    .nxt_table     (nxt_table),
    .nxt_handle    (nxt_handle),
    .nxt_meta      (nxt_meta),
    .nxt_hdr       (nxt_hdr),
    .hnd_valid     (hnd_valid),
    .hnd_id        (hnd_id),
    .hnd_take      (1'b0),
    .dp_valid      (dp_valid),
    .dp_handle     (dp_handle),
    .dp_hdr        (dp_hdr),
    .dp_drop       (dp_drop),
    .dp_port       (dp_port),
    .dp_group      (dp_group),
    .dp_queue      (dp_queue),
    .dp_stop       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_scan_in  (16'd0),
    .test_scan_out (test_scan_out),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .test_tdr_sel  (test_tdr_sel),
    .test_tdr_in   (test_tdr_in),
    .test_tdr_out  (test_tdr_out),
    .test_phase    (test_phase),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .test_clk      (test_clk),
    .test_rst_n    (test_rst_n)
  );

  // ==========================================================================
  // Checkers
  // ==========================================================================
  // A domain is checked from a few edges after its reset is asserted. The
  // test register output is checked once the port has seen its reset.

  int  errors;
  bit  check_core;
  bit  check_ahb;
  bit  check_test;
  int  core_edges_in_reset;
  int  ahb_edges_in_reset;

  task automatic report(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at %0.2f ns: %s", $realtime, what);
  endtask

  always @(posedge core_clk) begin
    core_edges_in_reset <= core_rst_n ? 0 : core_edges_in_reset + 1;
    if (check_core) begin
      if ($isunknown({hit_ready, hnd_valid, nxt_valid, dp_valid}))
        report($sformatf("core outputs unknown: hit_ready %b hnd_valid %b nxt_valid %b dp_valid %b",
                         hit_ready, hnd_valid, nxt_valid, dp_valid));
      if ($isunknown(test_scan_out))
        report($sformatf("test_scan_out unknown: %b", test_scan_out));
    end
    // Low from the third edge after core_rst_n falls
    if (core_edges_in_reset >= 3 && (hit_ready !== 1'b0 || hnd_valid !== 1'b0 ||
                                     nxt_valid !== 1'b0 || dp_valid !== 1'b0))
      report("core outputs not low in reset");
  end

  always @(posedge ahb_hclk) begin
    ahb_edges_in_reset <= ahb_hresetn ? 0 : ahb_edges_in_reset + 1;
    if (check_ahb && $isunknown({ahb_hreadyout, ahb_hresp}))
      report($sformatf("AHB outputs unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    if (ahb_edges_in_reset >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      report("AHB outputs not ready and OKAY in reset");
  end

  always @(posedge test_clk) begin
    if (check_test && $isunknown({test_tdr_out, test_phase}))
      report($sformatf("test outputs unknown: tdr_out %b phase %b", test_tdr_out, test_phase));
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [31:0] last_read;

  task automatic ahb_single(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int waits;
    @(posedge ahb_hclk);
    #0.2;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    do begin
      @(posedge ahb_hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    last_read = ahb_hrdata;
    if (waits >= 200) report($sformatf("AHB transfer to %h hangs", addr));
  endtask

  task automatic tdr_read();
    @(negedge test_phase);
    test_tdr_sel = 1'b1;
    repeat (37) @(negedge test_phase);
    test_tdr_sel = 1'b0;
    @(negedge test_phase);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
  endtask

  task automatic pulse_ahb_reset(input int cycles);
    @(posedge ahb_hclk);
    #0.2 ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge ahb_hclk);
    #0.2 ahb_hresetn = 1'b1;
    repeat (4) @(posedge ahb_hclk);
  endtask

  task automatic pulse_test_reset(input int cycles);
    @(posedge test_clk);
    #0.3 test_rst_n = 1'b0;
    repeat (cycles) @(posedge test_clk);
    #0.3 test_rst_n = 1'b1;
    repeat (16) @(posedge test_clk);
  endtask

  // Release order after power-up: core first, or test first with +reverse
  initial begin
    bit reverse;
    int slots;

    errors       = 0;
    check_core   = 1'b0;
    check_ahb    = 1'b0;
    check_test   = 1'b0;
    core_rst_n   = 1'b0;
    ahb_hresetn  = 1'b0;
    test_rst_n   = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_htrans   = 2'b00;
    ahb_haddr    = '0;
    ahb_hwrite   = 1'b0;
    ahb_hwdata   = '0;
    test_tdr_sel = 1'b0;
    test_tdr_in  = 1'b0;
    reverse      = $test$plusargs("reverse");
    if (!$value$plusargs("slots=%d", slots)) slots = 4;

    // Power-up with every reset asserted
    repeat (4) @(posedge core_clk);
    check_core = 1'b1;
    repeat (4) @(posedge ahb_hclk);
    check_ahb = 1'b1;
    repeat (20) @(posedge core_clk);

    if (!reverse) begin
      #0.3 core_rst_n = 1'b1;
      repeat (12) @(posedge core_clk);
      #0.2 ahb_hresetn = 1'b1;
      repeat (4) @(posedge ahb_hclk);
      #0.3 test_rst_n = 1'b1;
      repeat (16) @(posedge test_clk);
      check_test = 1'b1;
    end else begin
      #0.3 test_rst_n = 1'b1;
      repeat (16) @(posedge test_clk);
      check_test = 1'b1;
      #0.2 ahb_hresetn = 1'b1;
      repeat (4) @(posedge ahb_hclk);
      #0.3 core_rst_n = 1'b1;
      repeat (12) @(posedge core_clk);
    end

    // Normal operation, in the configuration that the run was built for
    ahb_single(1'b0, 16'h0000, '0);
    if (last_read[11:8] !== 4'(slots))
      report($sformatf("ID gives %0d set-field slots, the run was built for %0d", last_read[11:8], slots));
    ahb_single(1'b0, 16'h0004, '0);
    ahb_single(1'b1, 16'h0004, 32'h0000_1608);
    tdr_read();

    // Each reset alone
    pulse_core_reset(10);
    ahb_single(1'b0, 16'h0008, '0);
    pulse_ahb_reset(3);
    ahb_single(1'b0, 16'h0004, '0);
    pulse_test_reset(5);
    tdr_read();

    // A core reset in a BIST run, then a test reset in the next run
    ahb_single(1'b1, 16'h0020, 32'h1);
    repeat (200) @(posedge core_clk);
    pulse_core_reset(6);
    ahb_single(1'b1, 16'h0020, 32'h1);
    repeat (200) @(posedge core_clk);
    pulse_test_reset(5);
    tdr_read();
    repeat (3000) @(posedge core_clk);
    ahb_single(1'b0, 16'h0020, '0);

    if (errors == 0) begin
      $display("RESET-X PASS at %0d set-field slots", slots);
    end else begin
      $display("RESET-X FAIL: %0d errors", errors);
      $error("control outputs unknown or wrong around a reset");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
