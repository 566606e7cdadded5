// ============================================================================
// tb_scan.sv: scan shift, flush and capture of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         test_clk;
  logic         test_rst_n;
  logic         test_mode;
  logic         test_scan_en;
  logic [15:0]  test_scan_in;
  wire  [15:0]  test_scan_out;
  wire          test_phase;
  logic         test_tdr_sel;
  logic         test_tdr_in;

  logic         hit_valid;
  logic [1:0]   hit_table;
  logic [7:0]   hit_index;
  logic [6:0]   hit_handle;
  logic [511:0] hit_hdr;
  logic         hnd_take;
  logic         dp_stop;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         core_rst_n;
  logic         ahb_hresetn;

  sugarbird_axe dut (
    .hit_valid     (hit_valid),
    .hit_ready     (),
    .hit_table     (hit_table),
    .hit_index     (hit_index),
    .hit_handle    (hit_handle),
    .hit_hdr       (hit_hdr),
    .nxt_valid     (),
    .nxt_table     (),
    .nxt_handle    (),
    .nxt_meta      (),
    .nxt_hdr       (),
    .hnd_valid     (),
    .hnd_id        (),
    .hnd_take      (hnd_take),
    .dp_valid      (),
    .dp_handle     (),
    .dp_hdr        (),
    .dp_drop       (),
    .dp_port       (),
    .dp_group      (),
    .dp_queue      (),
    .dp_stop       (dp_stop),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .test_scan_in  (test_scan_in),
    .test_scan_out (test_scan_out),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_tdr_sel  (test_tdr_sel),
    .test_tdr_in   (test_tdr_in),
    .test_tdr_out  (),
    .test_phase    (test_phase),
    .core_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (1'b0),
    .ahb_hresetn   (ahb_hresetn),
    .test_clk      (test_clk),
    .test_rst_n    (test_rst_n)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  `include "chains.svh"

  localparam int      PATTERNS  = 4;
  localparam int      FLUSH_PAD = 64;
  localparam realtime SETTLE    = 25ns;

  // Per chain, the value expected at its scan output ahead of each coming
  // shift edge; X where the bench cannot know it. The first change of the
  // output in the flush after a zero fill gives the measured length.
  logic expected_out [CHAINS][$];
  logic fill_out     [CHAINS];
  int   measured     [CHAINS];
  int   checked      [CHAINS];
  int   mismatches   [CHAINS];
  int   shift_edges;
  int   marker_edge;
  int   errors;

  task automatic report(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at %0.2f ns: %s", $realtime, what);
  endtask

  // ==========================================================================
  // Tester steps
  // ==========================================================================

  // One test_clk period from a falling edge, ending low
  task automatic pulse();
    #1.25 test_clk = 1'b1;
    #1.25 test_clk = 1'b0;
  endtask

  task automatic strobe(input int chain);
    logic expected;
    logic actual;
    expected = expected_out[chain].pop_front();
    actual   = test_scan_out[chain];
    if (marker_edge >= 0 && measured[chain] < 0) begin
      if (shift_edges == marker_edge - 2) fill_out[chain] = actual;
      else if (actual !== fill_out[chain]) measured[chain] = shift_edges - marker_edge;
    end
    if (expected === 1'bx) return;
    checked[chain]++;
    if (actual !== expected) begin
      mismatches[chain]++;
      report($sformatf("chain %0d, shift %0d: test_scan_out %b, expected %b",
                       chain, shift_edges, actual, expected));
    end
  endtask

  // Each group strobes its outputs and takes its next inputs half a test_clk
  // period ahead of its own shift clock rise.
  task automatic shift_cycle(input logic [CHAINS-1:0] data);
    for (int group = 0; group < 4; group++) begin
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        strobe(chain);
        test_scan_in[chain] = data[chain];
        expected_out[chain].push_back(data[chain] ^ CHAIN_INVERTED[chain]);
      end
      pulse();
      if (test_phase !== (group < 2))
        report($sformatf("test_phase %b after the shift_clk%0d rise", test_phase, group));
    end
    shift_edges++;
  endtask

  // Scan enable changes only while test_clk is stopped after a shift_clk3 rise
  task automatic set_scan_enable(input logic value);
    #5ns test_scan_en = value;
    #SETTLE;
  endtask

  // Capture samples every flip-flop's D just ahead of its own shift clock
  // and its clock pin in the high phase, so the unload is predicted from what
  // the logic presented, X included. A flip-flop behind a closed clock gate
  // keeps its loaded bit.
  int captured_x;
  int captured_changes;
  int captured_held;

  task automatic capture();
    read_outputs();
    set_scan_enable(1'b0);
    for (int group = 0; group < 4; group++) begin
      read_data(group);
      #1.25 test_clk = 1'b1;
      #0.6  read_clocks(group);
      #0.65 test_clk = 1'b0;
    end
    set_scan_enable(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_out[chain].delete();
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        int   position = CHAIN_LENGTH[chain] - 1 - index;
        logic loaded   = !flop_qn[chain][position];
        logic value;
        case (flop_clk[chain][position])
          1'b1:    value = flop_d[chain][position];
          1'b0:    value = loaded;
          default: value = 1'bx;
        endcase
        expected_out[chain].push_back(value ^ OUT_PARITY[chain][position]);
        if (value === 1'bx) captured_x++;
        if (flop_clk[chain][position] === 1'b0) captured_held++;
        if (value !== loaded) captured_changes++;
      end
    end
  endtask

  // After a load, each flip-flop must hold the bit that the model placed at
  // its position in the chain file.
  task automatic check_load();
    read_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      for (int position = 0; position < length; position++) begin
        logic stored = expected_out[chain][length - 1 - position] ^ OUT_PARITY[chain][position];
        if (flop_qn[chain][position] !== !stored)
          report($sformatf("chain %0d position %0d: QN %b after the load, expected %b",
                           chain, position, flop_qn[chain][position], !stored));
      end
    end
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    return CHAINS'($urandom);
  endfunction

  function automatic logic [CHAINS-1:0] flush_bits(input int cycle);
    return {CHAINS{cycle[1]}};
  endfunction

  task automatic random_inputs();
    for (int word = 0; word < 16; word++) hit_hdr[32 * word +: 32] = $urandom;
    {hit_valid, hit_table, hit_index, hit_handle, hnd_take, dp_stop} = $urandom;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite} = $urandom;
    {ahb_hsize, ahb_hburst, ahb_hprot, ahb_hready} = $urandom;
    ahb_hwdata = $urandom;
    {core_rst_n, ahb_hresetn, test_tdr_sel, test_tdr_in} = $urandom;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +workload runs only random shift for the power analysis, from
  // +activity_from_ns for +workload_cycles shift clock periods.

  initial begin
    int seed;
    bit workload;
    int workload_cycles;
    int activity_from_ns;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    errors       = 0;
    shift_edges  = 0;
    marker_edge  = -1;
    test_clk     = 1'b0;
    test_rst_n   = 1'b0;
    test_mode    = 1'b1;
    test_scan_en = 1'b1;
    test_scan_in = '0;
    random_inputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain]   = -1;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      repeat (CHAIN_LENGTH[chain]) expected_out[chain].push_back(1'bx);
    end

    // Divider reset with test_clk running, then align to a shift_clk3 rise
    repeat (8) pulse();
    test_rst_n = 1'b1;
    for (int edges = 0; test_phase !== 1'b1; edges++) begin
      if (edges == 16) $fatal(1, "test_phase never rises");
      pulse();
    end
    repeat (3) pulse();

    workload = $value$plusargs("workload_cycles=%d", workload_cycles);
    if (workload) begin
      if (!$value$plusargs("activity_from_ns=%d", activity_from_ns)) activity_from_ns = 0;
      repeat (MAX_LENGTH) shift_cycle(random_bits());
      if ($realtime > activity_from_ns * 1ns)
        report($sformatf("the chains are full only at %0.1f ns, inside the activity window", $realtime));
      while ($realtime < activity_from_ns * 1ns) shift_cycle(random_bits());
      $display("workload: %0d random shift cycles from %0.1f ns", workload_cycles, $realtime);
      repeat (workload_cycles) shift_cycle(random_bits());
    end else begin
      repeat (MAX_LENGTH + FLUSH_PAD) shift_cycle('0);
      marker_edge = shift_edges + 2;
      for (int cycle = 0; cycle < MAX_LENGTH + FLUSH_PAD; cycle++) shift_cycle(flush_bits(cycle));
      marker_edge = -1;
      repeat (MAX_LENGTH) shift_cycle(random_bits());
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        check_load();
        capture();
        random_inputs();
        if (pattern < PATTERNS - 1) begin
          repeat (MAX_LENGTH) shift_cycle(random_bits());
        end else begin
          for (int cycle = 0; cycle < MAX_LENGTH + FLUSH_PAD; cycle++) shift_cycle(flush_bits(cycle));
        end
      end
      $display("capture: %0d patterns, %0d captures changed the loaded bit, %0d held by a closed gate, %0d X",
               PATTERNS, captured_changes, captured_held, captured_x);
    end

    $display("");
    $display("chain  group  length  measured  inverted  bits checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %6d  %8d  %8s  %12d  %10d", chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain],
               measured[chain], CHAIN_INVERTED[chain] ? "yes" : "no", checked[chain], mismatches[chain]);
      if (!workload && measured[chain] != CHAIN_LENGTH[chain])
        report($sformatf("chain %0d: measured length %0d, the chain file gives %0d",
                         chain, measured[chain], CHAIN_LENGTH[chain]));
      if (checked[chain] == 0) report($sformatf("chain %0d: no bit checked", chain));
    end
    $display("");

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flip-flops, %0d shift cycles", CHAINS, FLOPS, shift_edges);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan chains do not match the chain file");
    end
    $finish;
  end

endmodule
