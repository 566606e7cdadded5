// ============================================================================
// sugarbird_axe_tb.sv: Sugarbird-AXE self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module sugarbird_axe_tb;
  import axe_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------

  // Fault-free March C- run, with the read address folded into the MISR
  localparam logic [31:0] MBIST_SIGNATURE = 32'hE4FE_18E9;
  localparam int          MBIST_CYCLES    = 2577;

  localparam realtime AHB_SKEW    = 0.2;
  localparam realtime WATCHDOG_NS = 400_000.0;
  localparam int      MAX_ERRORS  = 40;

  localparam int NXT_LATENCY = 6;
  localparam int DP_LATENCY  = 8;
  localparam int IN_PIPELINE = 7;
  localparam int RING        = 32;

  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM   = 2;
  localparam int TRAFFIC_VECTORS  = 3;
  localparam int TRAFFIC_DIRECTED = 4;

  localparam int PKT_NONE     = 0;
  localparam int PKT_RANDOM   = 1;
  localparam int PKT_DIRECTED = 2;

  localparam int RESET_NONE  = 0;
  localparam int RESET_EARLY = 1;
  localparam int RESET_QUIET = 2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         ahb_hclk;
  logic         ahb_hresetn;
  logic         test_clk;
  logic         test_rst_n;

  logic         hit_valid;
  logic         hit_ready;
  logic [1:0]   hit_table;
  logic [7:0]   hit_index;
  logic [6:0]   hit_handle;
  logic [511:0] hit_hdr;

  logic         nxt_valid;
  logic [1:0]   nxt_table;
  logic [6:0]   nxt_handle;
  logic [31:0]  nxt_meta;
  logic [511:0] nxt_hdr;

  logic         hnd_valid;
  logic [6:0]   hnd_id;
  logic         hnd_take;

  logic         dp_valid;
  logic [6:0]   dp_handle;
  logic [511:0] dp_hdr;
  logic         dp_drop;
  logic [32:0]  dp_port;
  logic [32:0]  dp_group;
  logic [32:0]  dp_queue;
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
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [15:0]  test_scan_in;
  logic [15:0]  test_scan_out;
  logic         test_mode;
  logic         test_scan_en;
  logic         test_tdr_sel;
  logic         test_tdr_in;
  logic         test_tdr_out;
  logic         test_phase;

  sugarbird_axe dut (.*);

  // --------------------------------------------------------------------------
  // Shared bench state
  // --------------------------------------------------------------------------

  realtime      core_period;
  bit           test_clk_run;
  bit           checks_on;
  bit           ahb_at_skew;
  int           errors;
  string        test_name;
  longint unsigned rng_state;

  longint       core_cycle;

  // Handle map and packets
  bit           alloc      [128];
  longint       last_acc   [128];
  bit           exiting    [128];
  bit           waiting    [128];
  longint       wait_ready [128];
  logic [1:0]   wait_tbl   [128];
  logic [511:0] wait_hdr   [128];
  int           pkt_index  [128][4];
  int           pkt_kind   [128];
  int           spare[$];
  int           live_entries[4][$];
  longint       outstanding;

  // Traffic controls
  int           traffic_mode;
  bit           new_packets;
  bit           continue_packets;
  int           miss_pct;
  int           extra_pct;
  int           dup_pct;
  int           free_pct;
  int           spare_target;
  bit           take_greedy;
  bit           take_hold;
  longint       no_take_until;
  int           inject_handle;
  bit           inject_after_hit;

  // Driven values
  bit           held;
  bit           drv_valid;
  int           drv_tbl;
  int           drv_index;
  int           drv_handle;
  logic [511:0] drv_hdr;
  bit           drv_take;
  bit           drv_stop;
  int           drv_line;

  // Measurements
  longint       accepted_hits;
  longint       window_cycles;
  longint       window_hits;
  bit           window_on;
  int           max_latency;
  longint       nxt_seen;
  longint       dp_seen;

  // hit_ready accounting
  bit [63:0]    stop_history;
  longint       stop_first_edge;
  int           stop_dp_count;
  int           stop_dp_max;
  bit           bist_window;
  bit           bist_in_low;
  longint       bist_low_start;
  longint       bist_low_cycles;
  int           bist_stretches;
  int           bubble_count;

  // Core reset
  int           reset_phase;
  bit           core_in_reset;
  longint       reset_fall_cycle;
  longint       reset_rise_cycle;
  bit           ready_open;
  bit           hnd_open;

  logic [15:0]  scan_out_first;
  bit           scan_out_known;
  bit           was_alloc [128];
  bit           trace;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic void bench_error(input string msg);
    errors++;
    if (errors <= MAX_ERRORS) $display("%t ERROR %s", $realtime, msg);
    if (errors == MAX_ERRORS) $display("%t further errors not shown", $realtime);
  endfunction

  function automatic string either(input bit pick_first, input string first, input string second);
    if (pick_first) return first;
    return second;
  endfunction

  task automatic bench_finish();
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("%s: %0d hits accepted, %0d nxt, %0d dp, %0d core cycles, %0d errors",
             test_name, accepted_hits, nxt_seen, dp_seen, core_cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endtask

  `include "axe_tb_model.svh"
  `include "axe_tb_ahb.svh"
  `include "axe_tb_core.svh"
  `include "axe_tb_vectors.svh"
  `include "axe_tb_tables.svh"
  `include "axe_tb_tests.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    #(0.3);
    forever #(2.0) ahb_hclk = ~ahb_hclk;
  end

  // Stopped low when test_clk_run is clear
  initial begin
    test_clk = 1'b0;
    #(0.7);
    forever begin
      #(1.25);
      if (test_clk_run || test_clk) test_clk = ~test_clk;
    end
  end

  always @(posedge ahb_hclk) ahb_at_skew <= 1'b0;

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  function automatic void init_state();
    int seed;
    errors       = 0;
    checks_on    = 1'b0;
    core_cycle   = 0;
    test_clk_run = 1'b1;
    ahb_at_skew  = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++) rng_state = (rng_state * 31) + 64'(test_name[i]);

    clear_tables();
    for (int i = 0; i < 64; i++) begin
      fld_off[i] = '0;
      fld_len[i] = '0;
    end
    engine_clear();
    for (int t = 0; t < 4; t++) live_entries[t].delete();
    for (int i = 0; i < 8; i++) staging[i] = '0;
    loaded.delete();
    directed_q.delete();
    directed_done = 0;

    traffic_mode     = TRAFFIC_OFF;
    new_packets      = 1'b0;
    continue_packets = 1'b0;
    miss_pct         = 0;
    extra_pct        = 0;
    dup_pct          = 0;
    free_pct         = 0;
    spare_target     = 4;
    take_greedy      = 1'b0;
    take_hold        = 1'b0;
    no_take_until    = 0;
    inject_handle    = -1;
    inject_after_hit = 1'b0;

    held       = 1'b0;
    drv_valid  = 1'b0;
    drv_tbl    = 0;
    drv_index  = 0;
    drv_handle = 0;
    drv_hdr    = '0;
    drv_take   = 1'b0;
    drv_stop   = 1'b0;
    drv_line   = -1;

    accepted_hits = 0;
    window_cycles = 0;
    window_hits   = 0;
    window_on     = 1'b0;
    max_latency   = 0;
    nxt_seen      = 0;
    dp_seen       = 0;

    stop_history    = '0;
    stop_first_edge = -1;
    stop_dp_count   = 0;
    stop_dp_max     = 0;
    bist_window     = 1'b0;
    bist_in_low     = 1'b0;
    bist_low_start  = 0;
    bist_low_cycles = 0;
    bist_stretches  = 0;
    bubble_count    = 0;
    bubbles.delete();

    reset_phase      = RESET_QUIET;
    core_in_reset    = 1'b1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    ready_open       = 1'b0;
    hnd_open         = 1'b0;
    scan_out_known   = 1'b0;
    ahb_dphase       = 1'b0;
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    init_state();

    // Ports at rest
    core_rst_n   = 1'b0;
    ahb_hresetn  = 1'b0;
    test_rst_n   = 1'b0;
    hit_valid    = 1'b0;
    hit_table    = '0;
    hit_index    = '0;
    hit_handle   = '0;
    hit_hdr      = '0;
    hnd_take     = 1'b0;
    dp_stop      = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = HTRANS_IDLE;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hburst   = '0;
    ahb_hprot    = 4'b0011;
    ahb_hwdata   = '0;
    test_scan_in = '0;
    test_mode    = 1'b0;
    test_scan_en = 1'b0;
    test_tdr_sel = 1'b0;
    test_tdr_in  = 1'b0;
    if (test_name == "test_reset") test_clk_run = 1'b0;

    run_test();
  end

  // The verdict stays inside the run's coroutine: Verilator 5.046 folds values
  // set before the first delay into statements placed after the last one.
  task automatic run_test();
    #(0.01);
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "directed":     test_directed();
      "ahb_rewrite":  test_ahb_rewrite();
      "core_reset":   test_core_reset();
      "ahb_reset":    test_ahb_reset();
      "test_reset":   test_test_reset();
      "mbist":        test_mbist();
      "mbist_fault":  test_mbist_fault();
      "backpressure": test_backpressure();
      "vectors":      test_vectors();
      default:        bench_error($sformatf("unknown run %s", test_name));
    endcase
    bench_finish();
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin : watchdog
    #(WATCHDOG_NS);
    bench_error($sformatf("watchdog: %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    bench_finish();
  end

  always @(posedge core_clk)
    if (errors > 4 * MAX_ERRORS) begin
      $display("%t stopping after %0d errors", $realtime, errors);
      bench_finish();
    end

endmodule
