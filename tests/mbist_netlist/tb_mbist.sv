// ============================================================================
// tb_mbist.sv: memory BIST runs on the netlist from AHB and the test pins
// ============================================================================

`timescale 1ns/1ps

module tb_mbist;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic test_clk = 1'b0;

  // The core clock's period comes from +core_period_ns, 1.0 ns unless given.
  real core_half_ns = 0.5;
  real core_period_ns;
  initial begin
    if ($value$plusargs("core_period_ns=%f", core_period_ns)) core_half_ns = core_period_ns / 2.0;
    $display("core_clk period %0.3f ns", 2.0 * core_half_ns);
  end

  always #(core_half_ns) core_clk = !core_clk;
  always #1.97 ahb_hclk = !ahb_hclk;
  always #1.25 test_clk = !test_clk;

  logic         core_rst_n;
  logic         ahb_hresetn;
  logic         test_rst_n;
  wire          hit_ready;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  logic         test_tdr_sel;
  logic         test_tdr_in;
  wire          test_tdr_out;
  wire          test_phase;

  sugarbird_axe dut (
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_table     (2'd0),
    .hit_index     (8'd0),
    .hit_handle    (7'd0),
    .hit_hdr       ('0),
    .nxt_valid     (),
    .nxt_table     (),
    .nxt_handle    (),
    .nxt_meta      (),
    .nxt_hdr       (),
    .hnd_valid     (),
    .hnd_id        (),
    .hnd_take      (1'b0),
    .dp_valid      (),
    .dp_handle     (),
    .dp_hdr        (),
    .dp_drop       (),
    .dp_port       (),
    .dp_group      (),
    .dp_queue      (),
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
    .test_scan_out (),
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
  // Expected results
  // ==========================================================================

  localparam logic [15:0] ID      = 16'h0000;
  localparam logic [15:0] TR_CTRL = 16'h0020;
  localparam logic [15:0] TR_SIG  = 16'h0024;

  int          expected_slots;
  int          expected_cycles;
  bit          expected_fail;
  logic [31:0] expected_signature;
  int          errors;

  task automatic report(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at %0.2f ns: %s", $realtime, what);
  endtask

  // The reference model's own report: slot count, run cycles, fail and signature
  task automatic read_expected(input string path);
    int    file;
    int    found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    found = 0;
    while ($fgets(line, file)) begin
      found += $sscanf(line, "set-field slots %d", expected_slots);
      found += $sscanf(line, "run cycles %d", expected_cycles);
      found += $sscanf(line, "fail %d", expected_fail);
      found += $sscanf(line, "signature 0x%h", expected_signature);
    end
    $fclose(file);
    if (found != 4) $fatal(1, "%s gives %0d of the 4 expected results", path, found);
  endtask

  // ==========================================================================
  // AHB and test register port
  // ==========================================================================

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    @(posedge ahb_hclk);
    #0.2;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    do begin
      @(posedge ahb_hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    read_data = ahb_hrdata;
    if (waits >= 200) report($sformatf("AHB transfer to %h hangs", address));
    else if (ahb_hresp !== 1'b0) report($sformatf("AHB transfer to %h ends with ERROR", address));
  endtask

  // The tester works on the falling edge of test_phase, half a shift_clk0
  // period from the port's rising edge. The first edge with the select high
  // captures the status, 36 more shift it out and take test_tdr_in behind
  // it, and the first edge with the select low takes bit 0 as START.
  task automatic tdr_access(input bit start, output logic [35:0] word);
    @(negedge test_phase);
    test_tdr_sel = 1'b1;
    test_tdr_in  = start;
    for (int index = 0; index < 36; index++) begin
      @(negedge test_phase);
      word[index] = test_tdr_out;
    end
    @(negedge test_phase);
    test_tdr_sel = 1'b0;
    @(negedge test_phase);
    test_tdr_in  = 1'b0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  typedef struct {
    string       start;
    int          cycles;
    logic [3:0]  ahb_status;
    logic [31:0] ahb_signature;
    logic [3:0]  port_status;
    logic [31:0] port_signature;
  } run_t;

  run_t runs [$];

  // hit_ready is low from the edge after START to the edge after DONE, so its
  // low cycles count the run.
  int low_cycles = 0;
  int last_low   = 0;

  always @(posedge core_clk) begin
    if (hit_ready === 1'b0) begin
      low_cycles <= low_cycles + 1;
    end else if (low_cycles != 0) begin
      last_low   <= low_cycles;
      low_cycles <= 0;
    end
  end

  task automatic run_bist(input string start);
    run_t        run;
    logic [31:0] data;
    logic [35:0] word;
    int          waits;

    run.start = start;
    if (start == "AHB") ahb_transfer(1'b1, TR_CTRL, 32'h1, data);
    else                tdr_access(1'b1, word);

    waits = 0;
    while (hit_ready !== 1'b0 && waits < 200) begin
      @(posedge core_clk);
      waits++;
    end
    if (waits >= 200) report($sformatf("no BIST run after START from %s", start));

    waits = 0;
    while (hit_ready !== 1'b1 && waits < 2 * expected_cycles) begin
      @(posedge core_clk);
      waits++;
    end
    @(posedge core_clk);
    run.cycles = last_low;

    ahb_transfer(1'b0, TR_CTRL, '0, data);
    run.ahb_status = data[3:0];
    ahb_transfer(1'b0, TR_SIG, '0, data);
    run.ahb_signature = data;
    tdr_access(1'b0, word);
    run.port_status    = word[3:0];
    run.port_signature = word[35:4];
    runs.push_back(run);

    if (run.cycles != expected_cycles)
      report($sformatf("%s run: %0d cycles, expected %0d", start, run.cycles, expected_cycles));
    for (int reader = 0; reader < 2; reader++) begin
      string       path      = reader ? "test port" : "AHB";
      logic [3:0]  status    = reader ? run.port_status : run.ahb_status;
      logic [31:0] signature = reader ? run.port_signature : run.ahb_signature;
      if (status !== {expected_fail, 1'b1, 1'b0, 1'b0})
        report($sformatf("%s run, read by %s: FAIL %b DONE %b BUSY %b, expected FAIL %b DONE 1 BUSY 0",
                         start, path, status[3], status[2], status[1], expected_fail));
      if (signature !== expected_signature)
        report($sformatf("%s run, read by %s: signature %h, expected %h",
                         start, path, signature, expected_signature));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       expected_path;
    logic [31:0] data;

    if (!$value$plusargs("expected=%s", expected_path)) $fatal(1, "no +expected file");
    read_expected(expected_path);

    errors       = 0;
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

    // Every reset with its clock running, released core, AHB, test
    repeat (20) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    #0.2 ahb_hresetn = 1'b1;
    repeat (4) @(posedge ahb_hclk);
    #0.3 test_rst_n = 1'b1;
    repeat (16) @(posedge test_clk);
    if (hit_ready !== 1'b1) report("hit_ready not high before the first run");

    // The reference must be the one for the netlist's slot count
    ahb_transfer(1'b0, ID, '0, data);
    if (data[11:8] !== 4'(expected_slots))
      report($sformatf("ID gives %0d set-field slots, the reference was made for %0d", data[11:8],
                       expected_slots));

    run_bist("AHB");
    run_bist("test pins");

    $display("");
    $display("    start  cycles  expected    read by  FAIL  DONE  BUSY  signature");
    foreach (runs[index]) begin
      $display("%9s  %6d  %8d  %9s  %4d  %4d  %4d   %8h", runs[index].start, runs[index].cycles,
               expected_cycles, "AHB", runs[index].ahb_status[3], runs[index].ahb_status[2],
               runs[index].ahb_status[1], runs[index].ahb_signature);
      $display("%9s  %6d  %8d  %9s  %4d  %4d  %4d   %8h", runs[index].start, runs[index].cycles,
               expected_cycles, "test port", runs[index].port_status[3], runs[index].port_status[2],
               runs[index].port_status[1], runs[index].port_signature);
    end
    $display("reference: %0d set-field slots, %0d cycles, FAIL %b, signature %h", expected_slots,
             expected_cycles, expected_fail, expected_signature);
    $display("");

    if (errors == 0) begin
      $display("MBIST PASS: %0d runs, signature %h, FAIL %b", runs.size(), expected_signature, expected_fail);
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
      $error("memory BIST result differs from the reference model");
    end
    $finish;
  end

  initial begin
    #40us;
    $error("watchdog");
    $finish;
  end

endmodule
