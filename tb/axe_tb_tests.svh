// ============================================================================
// axe_tb_tests.svh: the bench runs
// ============================================================================

// ----------------------------------------------------------------------------
// Common steps
// ----------------------------------------------------------------------------

task automatic core_cycles(input int n);
  repeat (n) @(posedge core_clk);
endtask

task automatic bring_up();
  core_rst_n       = 1'b0;
  ahb_hresetn      = 1'b0;
  test_rst_n       = 1'b0;
  core_in_reset    = 1'b1;
  reset_phase      = RESET_QUIET;
  reset_fall_cycle = 0;
  checks_on        = 1'b1;
  repeat (8) @(posedge ahb_hclk);
  #(AHB_SKEW);
  ahb_hresetn = 1'b1;
  if (test_clk_run) test_rst_n = 1'b1;
  core_reset_release();
  wait_open();
  repeat (4) @(posedge ahb_hclk);
endtask

task automatic wait_open();
  longint deadline;
  deadline = core_cycle + 40;
  while (reset_phase != RESET_NONE && core_cycle < deadline) @(posedge core_clk);
  if (reset_phase != RESET_NONE) begin
    bench_error("core did not open after reset");
    bench_finish();
  end
endtask

// Every bank access of the configuration port has had its bubble
task automatic wait_quiet_bubbles();
  longint deadline;
  deadline = core_cycle + 200;
  while (bubbles.size() > 0 && core_cycle < deadline) @(posedge core_clk);
  if (bubbles.size() > 0) bench_error("bank accesses still waiting for their bubble");
endtask

function automatic bit any_waiting();
  for (int h = 0; h < 128; h++) if (waiting[h]) return 1'b1;
  return 1'b0;
endfunction

function automatic int allocated_count();
  int n;
  n = 0;
  for (int h = 0; h < 128; h++) if (alloc[h]) n++;
  return n;
endfunction

// No new packets; packets in flight run to their end
task automatic drain();
  longint deadline;
  new_packets = 1'b0;
  deadline = core_cycle + 3000;
  while ((outstanding > 0 || any_waiting() || held) && core_cycle < deadline) @(posedge core_clk);
  if (outstanding > 0 || any_waiting() || held)
    bench_error($sformatf("traffic did not drain: %0d outputs outstanding", outstanding));
  core_cycles(12);
endtask

task automatic start_traffic(input int mode);
  traffic_mode     = mode;
  new_packets      = 1'b1;
  continue_packets = 1'b1;
endtask

task automatic check_counters(input string when);
  wait_quiet_bubbles();
  core_cycles(16);
  ahb_check(ADDR_ERR_DUP,   cnt_dup,  32'hFFFF, {when, ": ERR_DUP"});
  ahb_check(ADDR_ERR_FREE,  cnt_free, 32'hFFFF, {when, ": ERR_FREE"});
  ahb_check(ADDR_ERR_GOTO,  cnt_goto, 32'hFFFF, {when, ": ERR_GOTO"});
  ahb_check(ADDR_SLOT_DROP, cnt_slot, 32'hFFFF, {when, ": SLOT_DROP"});
  ahb_check(ADDR_STATUS, allocated_count(), 32'h1FF, {when, ": STATUS"});
endtask

// Takes handles until none is shown; every one of the 128 must come
task automatic take_all_handles(input string when);
  longint deadline;
  traffic_mode = TRAFFIC_OFF;
  take_greedy  = 1'b1;
  deadline = core_cycle + 400;
  while (allocated_count() < 128 && core_cycle < deadline) @(posedge core_clk);
  take_greedy = 1'b0;
  core_cycles(4);
  if (allocated_count() != 128)
    bench_error($sformatf("%s: only %0d handles could be taken", when, allocated_count()));
  if (hnd_valid !== 1'b0) bench_error($sformatf("%s: hnd_valid high with every handle taken", when));
endtask

// ----------------------------------------------------------------------------
// Test register port, on shift_clk0 as seen on test_phase
// ----------------------------------------------------------------------------

// One capture and 36 shifts; bit 0 of shift_in ends in bit 0 and is taken as START
task automatic tdr_access(input bit start, output logic [35:0] captured);
  @(negedge test_phase);
  test_tdr_sel = 1'b1;
  test_tdr_in  = 1'b0;
  for (int e = 1; e <= 37; e++) begin
    @(posedge test_phase);
    @(negedge test_phase);
    if (e <= 36) captured[e-1] = test_tdr_out;
    test_tdr_in = (e == 1) ? start : 1'b0;
  end
  test_tdr_sel = 1'b0;
  test_tdr_in  = 1'b0;
  @(posedge test_phase);
  @(negedge test_phase);
endtask

task automatic check_tdr(input logic [35:0] captured, input bit busy, input bit done,
                         input bit check_sig, input string when, input bit fail = 1'b0,
                         input logic [31:0] signature = MBIST_SIGNATURE);
  if (captured[0] !== 1'b0 || captured[1] !== busy || captured[2] !== done || captured[3] !== fail)
    bench_error($sformatf("%s: test register read %09h from the pins, expected BUSY %0b DONE %0b FAIL %0b",
                          when, captured, busy, done, fail));
  if (check_sig && captured[35:4] !== signature)
    bench_error($sformatf("%s: signature %08h from the pins, expected %08h", when, captured[35:4],
                          signature));
endtask

// The divider leaves reset two test_clk edges after the raw release, through
// its synchronizer, and shift_clk0 rises on its first count from 00.
task automatic check_phase_start(input string when);
  int edges;
  edges = 0;
  do begin
    @(posedge test_clk);
    edges++;
    #(0.1);
  end while (test_phase !== 1'b1 && edges < 8);
  if (edges != 3)
    bench_error($sformatf("%s: test_phase first rose on test_clk edge %0d after test_rst_n rose, expected 3",
                          when, edges));
endtask

task automatic check_test_phase(input string when);
  realtime t0;
  realtime t1;
  @(posedge test_phase);
  t0 = $realtime;
  @(posedge test_phase);
  t1 = $realtime;
  if (t1 - t0 < 9.99 || t1 - t0 > 10.01)
    bench_error($sformatf("%s: test_phase period %0.3f ns, expected 10 ns", when, t1 - t0));
endtask

// ----------------------------------------------------------------------------
// Runs
// ----------------------------------------------------------------------------

task automatic test_workload();
  bring_up();
  load_workload_tables();
  wait_quiet_bubbles();
  spare_target = 4;
  start_traffic(TRAFFIC_WORKLOAD);
  core_cycles(40);

  window_cycles = 0;
  window_hits   = 0;
  window_on     = 1'b1;
  core_cycles(3000);
  window_on     = 1'b0;
  drain();
  check_counters("workload");

  $display("FIGURE hit_rate_pct %0.3f", 100.0 * real'(window_hits) / real'(window_cycles));
  $display("FIGURE cycles %0d", window_cycles);
  if (window_hits * 1000 < window_cycles * 999)
    bench_error($sformatf("hit rate %0d of %0d cycles, below 99.9%%", window_hits, window_cycles));
endtask

task automatic test_random();
  bring_up();
  load_random_tables(20, 20);
  wait_quiet_bubbles();
  spare_target = 12;
  miss_pct     = 5;
  extra_pct    = 15;
  dup_pct      = 3;
  free_pct     = 2;
  start_traffic(TRAFFIC_RANDOM);
  core_cycles(1500);
  drain();
  abandon_packets();
  check_counters("random, first offsets");

  // New offsets, then the same traffic again
  write_config(tag_off == 12 ? 16 : 12, (tag_off == 12 ? 16 : 12) + 12);
  for (int i = 0; i < 8; i++) write_field(urange(1, 63), urange(0, 55), urange(1, 4));
  start_traffic(TRAFFIC_RANDOM);
  core_cycles(1500);
  drain();
  check_counters("random, second offsets");
endtask

task automatic test_directed();
  logic [31:0] data;
  logic [511:0] h;
  logic [15:0] bad[$];
  logic [15:0] staged;
  longint deadline;
  int slots_used;
  int drops_before;

  bring_up();

  // Identity, reset values, error responses
  ahb_check(ADDR_ID, {16'h5B0A, 4'h0, 4'(SET_FIELD_SLOTS), 8'h01}, 32'hFFFF0FFF, "ID");
  ahb_check(ADDR_CONFIG, 32'h0000160C, 32'h00003F3F, "CONFIG after reset");
  ahb_check(ADDR_TR_CTRL, 32'h0, 32'hF, "TR_CTRL after reset");
  ahb_check(ADDR_STATUS, 32'h0, 32'h1FF, "STATUS after reset");
  bad = '{16'h000C, 16'h0028, 16'h00FC, 16'h0200, 16'h3FFC, 16'hC000, 16'hFFFC};
  foreach (bad[i]) begin
    ahb_read(bad[i], data, 1'b1);
    ahb_write(bad[i], 32'h0, 1'b1);
  end
  ahb_read(16'h0006, data, 1'b1);
  ahb_write(16'h0105, 32'h0, 1'b1);
  ahb_read(ADDR_ID, data, 1'b1, 3'd0);
  ahb_read(ADDR_CONFIG, data, 1'b1, 3'd1);
  ahb_write(ADDR_CONFIG, 32'h0, 1'b1, 3'd3);
  ahb_read(16'h4000, data, 1'b1, 3'd1);

  // A bank read right after an ERROR from the core side
  ahb_write(16'h0200, 32'h0, 1'b1);
  ahb_read(16'h4000, data);

  // Tables, read back over the bus
  load_directed_tables();
  wait_quiet_bubbles();

  // Lane writes that end in ERROR are not taken into the staged word
  staged = 16'h7000 + 16'(200 * 16'h10);
  ahb_write(staged, 32'h0A0B0C0D);
  ahb_write(staged + 16'd4, 32'h1A1B1C1D);
  ahb_write(staged + 16'd8, 32'h2A2B2C2D);
  ahb_write(staged + 16'd4, 32'hDEADDEAD, 1'b1, 3'd1);
  ahb_write(staged + 16'd9, 32'hBEEFBEEF, 1'b1);
  ahb_write(staged + 16'd12, 32'h3A3B3C3D);
  wait_quiet_bubbles();
  for (int l = 0; l < 4; l++) check_lane(staged + 16'(4 * l));
  for (int l = 0; l < 4; l++) check_lane(16'h4000 + 16'h0010 * 4 + 16'(4 * l));
  for (int l = 0; l < 4; l++) check_lane(16'h5000 + 16'h0010 * 4 + 16'(4 * l));
  for (int l = 0; l < 8; l++) check_lane(16'h8000 + 16'h0020 * 6 + 16'(4 * l));
  for (int l = 0; l < 8; l++) check_lane(16'hA000 + 16'h0020 * 3 + 16'(4 * l));
  ahb_check(16'h0100 + 16'd4, 32'h0000010E, 32'h0000033F, "FIELD[1]");
  ahb_check(16'h0100 + 16'd16, 32'h0000033E, 32'h0000033F, "FIELD[4]");
  ahb_check(ADDR_CONFIG, 32'h0000160C, 32'h00003F3F, "CONFIG");

  // Apply lists and exit rewrites with hand-made results
  add_directed(1, 0, 0, 0, 1'b1, zero_bytes(with_bytes(ramp_shift(-8, 12, 55), 14, '{8'h93}),
                                            56, 63), 0);
  add_directed(2, 0, 0, 0, 1'b1, with_bytes(ramp_shift(4, 16, 63), 12,
               '{8'h81, 8'h00, 8'h00, 8'h64, 8'h8C, 8'h8D, 8'hBB, 8'hBB}), 0);
  add_directed(3, 0, 0, 0, 1'b1, with_bytes(with_bytes(ramp_shift(4, 20, 63), 12,
               '{8'h81, 8'h00, 8'h0F, 8'h96, 8'h88, 8'hA8, 8'h00, 8'h0A}), 26, '{8'h95}), 1);
  add_directed(4, 4, 0, 0, 1'b1, with_bytes(with_bytes(ramp_shift(4, 16, 63), 12,
               '{8'h81, 8'h00, 8'h00, 8'hC8, 8'h8C, 8'h8D, 8'hCC, 8'hCC}), 34,
               '{8'hDE, 8'hAD, 8'hBE, 8'hEF}), 0);
  h = ramp_header();
  slots_used = SET_FIELD_SLOTS < 10 ? SET_FIELD_SLOTS : 10;
  for (int k = 0; k < slots_used; k++) h[511-8*(40+k) -: 8] = (k == 0) ? 8'hF6 : 8'hA6 + 8'(k);
  add_directed(7, 7, 7, 0, 1'b1, h, 0);
  add_directed(8, 0, 8, 0, 1'b1, ramp_header(), 1);
  add_directed(9, 0, 0, 0, 1'b1, with_bytes(ramp_header(), 62, '{8'h11, 8'h22}), 1);
  add_directed(10, 0, 0, 0, 1'b1, ramp_header(), 1);
  add_directed(11, 0, 0, 0, 1'b1, ramp_header(), 0);
  add_directed(14, 0, 0, 0, 1'b1, with_bytes(ramp_shift(4, 17, 63), 11,
               '{8'h11, 8'h11, 8'h00, 8'hAB, 8'hCD, 8'hEE, 8'h8D, 8'h22, 8'h22}), 0);

  // Illegal gotos: same table, backward
  add_directed(5, 0, 0, 0);
  add_directed(6, 0, 6, 0);
  add_directed(12, 0, 0, 12);
  add_directed(13, 13, 0, 0);

  spare_target = 4;
  start_traffic(TRAFFIC_DIRECTED);
  wait_directed(14);
  drain();
  check_counters("directed");
  if (cnt_goto != 4) bench_error($sformatf("directed: %0d illegal gotos counted by the scoreboard", cnt_goto));
  if (cnt_slot != (SET_FIELD_SLOTS < 10 ? 10 - SET_FIELD_SLOTS : 0))
    bench_error($sformatf("directed: %0d set-field drops counted by the scoreboard", cnt_slot));

  // A duplicate and a hit on a free handle
  start_traffic(TRAFFIC_DIRECTED);
  add_directed(4, 4, 0, 0);
  wait_directed(15);
  inject_after_hit = 1'b1;
  add_directed(2, 0, 0, 0);
  wait_directed(16);
  no_take_until = core_cycle + 6;
  inject_handle = free_handle();
  core_cycles(4);
  drain();
  check_counters("directed, protocol errors");
  if (cnt_dup != 1 || cnt_free != 1)
    bench_error($sformatf("directed: scoreboard counted %0d duplicates and %0d free hits", cnt_dup, cnt_free));

  // Other offsets, scoreboard only
  write_config(16, 26);
  ahb_check(ADDR_CONFIG, 32'h00001A10, 32'h00003F3F, "CONFIG rewritten");
  add_directed(1, 0, 0, 0);
  add_directed(2, 0, 0, 0);
  add_directed(3, 0, 0, 0);
  add_directed(4, 4, 0, 0);
  add_directed(14, 0, 0, 0);
  add_directed(7, 7, 7, 0);
  start_traffic(TRAFFIC_DIRECTED);
  wait_directed(22);
  drain();
  check_counters("directed, tag offset 16");

  // TTL copied out of a pushed tag; every next hit delayed, so contexts come
  // from the banks rather than the bypass
  write_config(12, 22);
  extra_pct = 100;
  add_directed(15, 0, 0, 0, 1'b1, with_bytes(zero_bytes(ramp_shift(-8, 16, 55), 56, 63), 12,
                                             '{8'h81, 8'h00, 8'h3E, 8'h3E}), 0);
  add_directed(16, 16, 0, 0, 1'b1, with_bytes(zero_bytes(ramp_shift(-8, 16, 55), 56, 63), 12,
                                              '{8'h88, 8'hA8, 8'h7A, 8'h7B}), 0);
  slots_used = SET_FIELD_SLOTS < 8 ? SET_FIELD_SLOTS : 8;
  add_directed(17, 17, 17, 0, 1'b1, zero_bytes(ramp_header(), 32, 31 + 4 * slots_used), 0);
  add_directed(18, 18, 0, 18, 1'b1, fill_bytes(ramp_header(), 32, 31 + 4 * slots_used, 8'hFF), 0);
  start_traffic(TRAFFIC_DIRECTED);
  wait_directed(26);
  drain();

  // TTL ahead of the tag offset: neither moved nor shifted
  write_config(30, 22);
  add_directed(19, 0, 0, 0, 1'b1, with_bytes(with_bytes(ramp_shift(4, 34, 63), 30,
                                             '{8'h81, 8'h00, 8'h01, 8'h96}), 22, '{8'h95}), 0);
  start_traffic(TRAFFIC_DIRECTED);
  wait_directed(27);
  drain();

  // Inner TTL brought in by a pop from beyond the vector: zero, held at zero
  write_config(12, 62);
  add_directed(20, 0, 0, 0, 1'b1, zero_bytes(with_bytes(ramp_header(), 15, '{8'h00}), 60, 63), 0);
  start_traffic(TRAFFIC_DIRECTED);
  wait_directed(28);
  drain();
  extra_pct = 0;
  check_counters("directed, TTL places and contexts from the banks");

  // Every slot in use, the next hits first through the bypass, then from the
  // banks: the top slot's field set again, a further field dropped, and a
  // full set cleared before two new fields
  write_config(12, 22);
  drops_before = cnt_slot;
  for (int round = 0; round < 2; round++) begin
    extra_pct = (round == 0) ? 0 : 100;
    add_directed(40, 40, 40, 0, 1'b1, full_slots_header(), 0, round == 0);
    add_directed(41, 41, 41, 0, 1'b1, with_word(with_word(ramp_header(), 56, CLEARED_VALUE[0]), 36,
                                                CLEARED_VALUE[1]), 0, round == 0);
    start_traffic(TRAFFIC_DIRECTED);
    wait_directed(directed_done + directed_q.size());
    drain();
  end
  extra_pct = 0;
  check_counters("directed, every slot in use");

  // Each packet drops the fields of its table-1 hit beyond the slots, and
  // the first one field 6 as well
  ahb_check(ADDR_SLOT_DROP, drops_before + 2 * (2 * (8 - SET_FIELD_SLOTS) + 1), 32'hFFFF,
            "directed, SLOT_DROP by hand with every slot in use");

  // Every tag offset, with the inner TTL in the tag's third byte: copied out
  // of a replaced tag, copied out and decremented in place, copied in. The
  // replaced tag is checked up to offset 55 only: at offsets 56 to 60 the
  // exit rewrite loses the pushed tag, which the specification does not allow.
  for (int tag = 0; tag <= 60; tag++) begin
    write_config(tag, tag + 2);
    h = ramp_header();
    if (tag <= 55) begin
      add_directed(25, 0, 0, 0, 1'b1, with_bytes(h, tag, '{8'h81, 8'h00, 8'hC6, 8'hC6}), 0);
      add_directed(26, 0, 0, 0, 1'b1, with_bytes(h, tag, '{8'h7E, 8'hFF, 8'h39, 8'h39}), 0);
    end
    add_directed(27, 0, 0, 0, 1'b1, with_bytes(h, tag + 2, '{8'h81 + 8'(tag), 8'h82 + 8'(tag)}), 0);
    add_directed(28, 0, 0, 0, 1'b1, with_bytes(h, tag + 2, '{8'h83 + 8'(tag)}), 0);
    start_traffic(TRAFFIC_DIRECTED);
    wait_directed(directed_done + directed_q.size());
    drain();
  end
  check_counters("directed, every tag offset");

  // SLOT_DROP runs into its ceiling and stays there
  for (int t = 0; t < 4; t++) begin
    live_entries[t].delete();
    live_entries[t].push_back(21);
  end
  spare_target = 8;
  start_traffic(TRAFFIC_RANDOM);
  deadline = core_cycle + 60000;
  while (cnt_slot < 16'hFFFF && core_cycle < deadline) core_cycles(100);
  core_cycles(200);
  drain();
  if (cnt_slot != 16'hFFFF) bench_error($sformatf("SLOT_DROP reached only %0d by the scoreboard", cnt_slot));
  check_counters("directed, SLOT_DROP saturated");

  // Freed handles come back: all 128 can be taken
  take_all_handles("directed");
  check_counters("directed, every handle taken");

  // Exit push at the last tag offsets, 55 as a control
  load_end_push_entry();
  wait_quiet_bubbles();
  for (int tag = 55; tag <= 63; tag++) run_end_push(tag);
  check_counters("directed, exit push at the last tag offsets");
endtask

// Bytes of a header that differ from the expected one, the first four shown
function automatic string byte_differences(input logic [511:0] seen, input logic [511:0] want);
  string shown;
  int count;
  shown = "";
  count = 0;
  for (int i = 0; i < 64; i++)
    if (seen[511-8*i -: 8] !== want[511-8*i -: 8]) begin
      if (count < 4)
        shown = {shown, $sformatf(", byte %0d %02h (expected %02h)", i, seen[511-8*i -: 8],
                                  want[511-8*i -: 8])};
      count++;
    end
  return $sformatf("%0d of 64 bytes differ%s", count, shown);
endfunction

// One packet through the exit push at a tag offset, dp_hdr checked byte by byte
task automatic run_end_push(input int tag);
  logic [511:0] want;
  longint deadline;
  int count;
  write_config(tag, 5);
  want  = ramp_pushed(tag, END_PUSH_TAG);
  count = directed_done + 1;
  add_directed(END_PUSH_ENTRY, 0, 0, 0);
  start_traffic(TRAFFIC_DIRECTED);

  deadline = core_cycle + 200;
  do @(negedge core_clk);
  while (dp_valid !== 1'b1 && core_cycle < deadline);
  if (dp_valid !== 1'b1)
    bench_error($sformatf("push at tag offset %0d: no dp transfer", tag));
  else if (dp_hdr !== want)
    bench_error($sformatf("push at tag offset %0d: dp_hdr %s", tag, byte_differences(dp_hdr, want)));

  wait_directed(count);
  drain();
endtask

// Fields 18 up in every slot, the top one rewritten
function automatic logic [511:0] full_slots_header();
  logic [511:0] h;
  h = ramp_header();
  for (int k = 0; k < SET_FIELD_SLOTS; k++)
    h = with_word(h, 32 + 4 * k, (k == SET_FIELD_SLOTS - 1) ? TOP_SLOT_VALUE : slot_value(k));
  return h;
endfunction

// Byte i of the result holds ramp byte i - shift for i in [from, to]
function automatic logic [511:0] ramp_shift(input int shift, input int from, input int to);
  logic [511:0] h;
  h = ramp_header();
  for (int i = from; i <= to; i++) h[511-8*i -: 8] = 8'h80 + 8'(i - shift);
  return h;
endfunction

function automatic logic [511:0] fill_bytes(input logic [511:0] h, input int from, input int to,
                                            input logic [7:0] value);
  logic [511:0] r;
  r = h;
  for (int i = from; i <= to; i++) r[511-8*i -: 8] = value;
  return r;
endfunction

function automatic logic [511:0] zero_bytes(input logic [511:0] h, input int from, input int to);
  return fill_bytes(h, from, to, 8'h00);
endfunction

task automatic wait_directed(input int count);
  longint deadline;
  deadline = core_cycle + 2000;
  while (directed_done < count && core_cycle < deadline) @(posedge core_clk);
  if (directed_done < count)
    bench_error($sformatf("only %0d of %0d directed packets left on dp", directed_done, count));
endtask

task automatic test_ahb_rewrite();
  int t;
  int e;
  int accesses;
  logic [15:0] addr;
  bring_up();
  load_random_tables(16, 16);
  wait_quiet_bubbles();
  spare_target = 10;
  miss_pct     = 5;
  start_traffic(TRAFFIC_RANDOM);
  core_cycles(100);

  // Whole words rewritten under traffic, with a read-back now and then
  bubble_count = 0;
  accesses     = 0;
  for (int i = 0; i < 120; i++) begin
    case (urange(0, 2))
      0: begin
        t = urange(0, 3);
        e = live_entries[t][urange(0, live_entries[t].size() - 1)];
        write_ib(t, e, rnd_instr(t));
      end
      1: write_word(2, 0, ab0_live[urange(0, ab0_live.size() - 1)], rnd_apply_list());
      default: write_word(3, 0, ab1_live[urange(0, ab1_live.size() - 1)], rnd_write_list());
    endcase
    accesses++;
    if (i % 8 == 7) begin
      t    = urange(0, 3);
      addr = 16'h4000 + 16'(t * 16'h1000) + 16'(live_entries[t][0] * 16'h10) + 16'(4 * urange(0, 3));
      check_lane(addr);
      accesses++;
    end
  end
  wait_quiet_bubbles();
  drain();
  if (bubble_count != accesses)
    bench_error($sformatf("%0d hit_ready bubbles for %0d bank accesses", bubble_count, accesses));
  check_counters("ahb_rewrite");
endtask

task automatic test_core_reset();
  logic [31:0] data;
  int old_handle;
  bring_up();
  load_random_tables(16, 16, 16);
  wait_quiet_bubbles();
  spare_target = 10;
  miss_pct     = 5;
  start_traffic(TRAFFIC_RANDOM);
  core_cycles(600);

  // Reset in mid-traffic
  core_reset_assert();
  while (reset_phase != RESET_QUIET) @(posedge core_clk);
  old_handle = -1;
  for (int h = 127; h >= 0; h--)
    if (was_alloc[h] && old_handle < 0 && hnd_id !== 7'(h)) old_handle = h;
  if (!held) inject_handle = old_handle;
  core_cycles(6);

  // Core resources answer ERROR meanwhile
  ahb_read(ADDR_ERR_DUP, data, 1'b1);
  ahb_read(ADDR_STATUS, data, 1'b1);
  ahb_read(16'h4000, data, 1'b1);
  ahb_write(ADDR_CONFIG, 32'h00001010, 1'b1);
  ahb_write(16'hA01C, 32'h0, 1'b1);
  core_cycles(10);
  if (!core_in_reset || reset_phase != RESET_QUIET) bench_error("core reset ended early");

  // First open cycle: a hit on a handle the reset freed, and a take
  core_reset_release();
  wait_open();
  core_cycles(2);
  if (cnt_free != 1) bench_error("no hit was accepted in the first open cycle");
  if (allocated_count() == 0) bench_error("no handle was taken in the first open cycle");

  // The ERROR answers of the reset leave the next bank access alone
  check_lane(16'h4000 + 16'(live_entries[0][0] * 16'h10) + 16'd8);
  ahb_check(ADDR_CONFIG, 32'h0000160C, 32'h00003F3F, "CONFIG after core reset");

  // New packets on the reused handles
  core_cycles(600);
  drain();
  check_counters("after core reset");
  take_all_handles("after core reset");
endtask

task automatic test_ahb_reset();
  logic [31:0] value;
  int e;
  bring_up();
  load_random_tables(16, 16);
  wait_quiet_bubbles();
  spare_target = 10;
  miss_pct     = 5;
  start_traffic(TRAFFIC_RANDOM);
  core_cycles(300);

  // AHB reset alone; the slave answers OKAY and ready
  @(posedge ahb_hclk);
  #(AHB_SKEW);
  ahb_hresetn = 1'b0;
  for (int i = 0; i < 10; i++) begin
    @(negedge ahb_hclk);
    if (i >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      bench_error($sformatf("in AHB reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // Write in the first cycle after the release, hready high from another slave
  @(posedge ahb_hclk);
  #(AHB_SKEW);
  ahb_hresetn = 1'b1;
  value = {22'd0, 2'(urange(0, 3)), 2'd0, 6'(urange(0, 63))};
  ahb_at_skew = 1'b1;
  ahb_write(16'h0100, value);
  ahb_check(16'h0100, value, 32'h0000033F, "FIELD[0] written right after the AHB reset");

  // A bank commit and its read-back after the reset
  do e = urange(0, 255); while (e == live_entries[3][0] || is_live(3, e));
  write_ib(3, e, rnd_instr(3));
  for (int l = 0; l < 4; l++) check_lane(16'h7000 + 16'(e * 16'h10) + 16'(4 * l));
  core_cycles(300);
  drain();
  check_counters("after AHB reset");
endtask

function automatic bit is_live(input int t, input int e);
  for (int i = 0; i < live_entries[t].size(); i++)
    if (live_entries[t][i] == e) return 1'b1;
  return 1'b0;
endfunction

// START shifted in by time alone, for a port that may have no clock
task automatic tdr_blind_start();
  test_tdr_sel = 1'b1;
  test_tdr_in  = 1'b1;
  repeat (160) @(posedge test_clk);
  test_tdr_sel = 1'b0;
  test_tdr_in  = 1'b0;
  repeat (16) @(posedge test_clk);
endtask

task automatic test_test_reset();
  logic [35:0] captured;
  logic tdr_first;
  logic phase_first;
  bring_up();
  load_random_tables(16, 16);
  wait_quiet_bubbles();
  spare_target = 10;
  miss_pct     = 5;
  start_traffic(TRAFFIC_RANDOM);

  // The port never saw a clock: nothing moves, no BIST
  tdr_first   = test_tdr_out;
  phase_first = test_phase;
  for (int i = 0; i < 400; i++) begin
    @(negedge core_clk);
    if (test_tdr_out !== tdr_first || test_phase !== phase_first)
      bench_error("test port moved with test_clk stopped");
  end
  ahb_check(ADDR_TR_CTRL, 32'h0, 32'hE, "TR_CTRL with the test port never clocked");
  ahb_check(ADDR_STATUS, 32'h0, 32'h100, "BIST select with the test port never clocked");

  // Clock in reset, a start attempt while the raw reset is low, then release
  test_clk_run = 1'b1;
  repeat (16) @(posedge test_clk);
  tdr_blind_start();
  core_cycles(100);
  ahb_check(ADDR_TR_CTRL, 32'h0, 32'hE, "TR_CTRL after a start with test_rst_n low");
  #(0.37);
  test_rst_n = 1'b1;
  check_phase_start("first test reset");
  repeat (2) @(posedge test_phase);
  check_test_phase("test_phase after the test reset");
  tdr_access(1'b0, captured);
  check_tdr(captured, 1'b0, 1'b0, 1'b0, "first read from the pins");

  // Test reset alone in mid-traffic, the port used right after. Each release
  // comes 2, 3 or 0 test_clk edges modulo 4 after a shift_clk0 rise, so a
  // divider that missed its reset cannot rise on the third edge every time.
  for (int pulse = 0; pulse < 3; pulse++) begin
    core_cycles(urange(50, 200));
    @(posedge test_phase);
    repeat (2 + pulse) @(posedge test_clk);
    #(0.13 * pulse + 0.05);
    test_rst_n = 1'b0;
    repeat (8 + 4 * urange(0, 3)) @(posedge test_clk);
    #(0.29);
    test_rst_n = 1'b1;
    check_phase_start($sformatf("test reset %0d in traffic", pulse + 1));
    repeat (2) @(posedge test_phase);
    tdr_access(1'b0, captured);
    check_tdr(captured, 1'b0, 1'b0, 1'b0, "read from the pins right after a test reset");
  end
  core_cycles(100);
  ahb_check(ADDR_TR_CTRL, 32'h0, 32'hE, "TR_CTRL after the test resets");
  drain();
  check_counters("after test resets");
endtask

task automatic bist_begin();
  wait_quiet_bubbles();
  bist_window     = 1'b1;
  bist_in_low     = 1'b0;
  bist_stretches  = 0;
  bist_low_cycles = 0;
endtask

task automatic bist_wait_low();
  longint deadline;
  deadline = core_cycle + 400;
  while (!bist_in_low && core_cycle < deadline) @(posedge core_clk);
  if (!bist_in_low) begin
    bench_error("hit_ready did not fall after a BIST start");
    bench_finish();
  end
endtask

// One low stretch of a run's length since bist_begin
function automatic void bist_judge(input string when, input longint reference);
  if (bist_stretches != 1)
    bench_error($sformatf("%s: hit_ready fell %0d times for one BIST run", when, bist_stretches));
  if (bist_low_cycles < MBIST_CYCLES - 3 || bist_low_cycles > MBIST_CYCLES + 3)
    bench_error($sformatf("%s: hit_ready low for %0d cycles, a run takes %0d from START to DONE",
                          when, bist_low_cycles, MBIST_CYCLES));
  if (reference > 0 && (bist_low_cycles > reference + 8 || bist_low_cycles < reference - 8))
    bench_error($sformatf("%s: run took %0d cycles against %0d for the first; a start during the run was not ignored",
                          when, bist_low_cycles, reference));
  $display("%s: hit_ready low for %0d cycles", when, bist_low_cycles);
endfunction

task automatic bist_end(input string when, input longint reference);
  longint deadline;
  deadline = core_cycle + 400;
  while (bist_in_low && core_cycle < deadline) @(posedge core_clk);
  if (bist_in_low) bench_error($sformatf("%s: hit_ready still low after DONE", when));
  core_cycles(20);
  bist_judge(when, reference);
  bist_window = 1'b0;
endtask

task automatic resume_after_bist();
  reload_tables();
  wait_quiet_bubbles();
  abandon_packets();
  start_traffic(TRAFFIC_RANDOM);
  core_cycles(300);
endtask

task automatic test_mbist();
  logic [31:0] data;
  logic [35:0] captured;
  longint first_run;
  longint deadline;
  bring_up();
  load_random_tables(8, 8);
  wait_quiet_bubbles();
  spare_target = 10;
  miss_pct     = 5;
  start_traffic(TRAFFIC_RANDOM);
  core_cycles(300);

  // Started from AHB during traffic
  bist_begin();
  ahb_write(ADDR_TR_CTRL, 32'h1);
  bist_wait_low();
  core_cycles(100);
  ahb_check(ADDR_STATUS, 32'h100, 32'h100, "BIST select during the run");
  ahb_check(ADDR_TR_CTRL, 32'h2, 32'hF, "TR_CTRL during the run");
  ahb_read(16'h4010, data, 1'b1);
  ahb_write(16'h801C, 32'h0, 1'b1);
  deadline = core_cycle + 20000;
  do begin
    core_cycles(200);
    ahb_read(ADDR_TR_CTRL, data);
  end while (data[2] !== 1'b1 && core_cycle < deadline);
  ahb_check(ADDR_TR_CTRL, 32'h4, 32'hF, "TR_CTRL after the run from AHB");
  ahb_check(ADDR_TR_SIG, MBIST_SIGNATURE, 32'hFFFFFFFF, "TR_SIG after the run from AHB");
  ahb_check(ADDR_STATUS, 32'h0, 32'h100, "BIST select after the run");
  bist_end("BIST from AHB", 0);
  first_run = bist_low_cycles;

  // Tables again, traffic resumes
  resume_after_bist();

  // Started from the pins; a start from AHB during the run is ignored
  bist_begin();
  tdr_access(1'b1, captured);
  check_tdr(captured, 1'b0, 1'b1, 1'b1, "pins, before the second run");
  bist_wait_low();
  core_cycles(800);
  ahb_check(ADDR_TR_CTRL, 32'h2, 32'hF, "TR_CTRL during the run from the pins");
  ahb_write(ADDR_TR_CTRL, 32'h1);
  deadline = core_cycle + 20000;
  do tdr_access(1'b0, captured);
  while (captured[2] !== 1'b1 && core_cycle < deadline);
  check_tdr(captured, 1'b0, 1'b1, 1'b1, "pins, after the second run");
  bist_end("BIST from the pins", first_run);

  resume_after_bist();
  drain();
  check_counters("after BIST");

  // A core reset stops a run and clears DONE
  traffic_mode = TRAFFIC_OFF;
  core_cycles(20);
  bist_begin();
  ahb_write(ADDR_TR_CTRL, 32'h1);
  bist_wait_low();
  core_cycles(600);
  core_reset_assert();
  bist_window = 1'b0;
  core_cycles(20);
  core_reset_release();
  wait_open();
  ahb_check(ADDR_TR_CTRL, 32'h0, 32'hF, "TR_CTRL after a core reset in a run");
  ahb_check(ADDR_STATUS, 32'h0, 32'h1FF, "STATUS after a core reset in a run");
  core_cycles(200);

  // A finished run, then START from the pins with a capture right after it.
  // The pins are read well after the AHB START, because a capture within two
  // shift_clk0 edges of its OKAY may still show the earlier result.
  bist_begin();
  ahb_write(ADDR_TR_CTRL, 32'h1);
  bist_wait_low();
  core_cycles(100);
  deadline = core_cycle + 20000;
  do tdr_access(1'b0, captured);
  while (captured[2] !== 1'b1 && core_cycle < deadline);
  check_tdr(captured, 1'b0, 1'b1, 1'b1, "pins, after the run from AHB that follows the core reset");
  bist_end("BIST from AHB after a core reset", first_run);
  for (int gap = 1; gap <= 2; gap++) own_start_capture(gap, first_run);
  start_at_run_end(first_run);
endtask

// START through the pins, taken at shift_clk0 edge E0, then a capture at
// edge E1 (gap 1, the next edge) or later
task automatic tdr_start_capture(input int gap, output logic [35:0] start_word,
                                 output logic [35:0] capture_word);
  @(negedge test_phase);
  test_tdr_sel = 1'b1;
  test_tdr_in  = 1'b1;
  for (int e = 1; e <= 37; e++) begin
    @(posedge test_phase);
    @(negedge test_phase);
    if (e <= 36) start_word[e-1] = test_tdr_out;
  end

  test_tdr_sel = 1'b0;
  test_tdr_in  = 1'b0;
  repeat (gap) begin
    @(posedge test_phase);
    @(negedge test_phase);
  end

  test_tdr_sel = 1'b1;
  for (int e = 1; e <= 37; e++) begin
    @(posedge test_phase);
    @(negedge test_phase);
    if (e <= 36) capture_word[e-1] = test_tdr_out;
  end
  test_tdr_sel = 1'b0;
  @(posedge test_phase);
  @(negedge test_phase);
endtask

// The capture after the port's own START shows no earlier result. BUSY is
// not checked there, because it is the synchronized state of the engine.
task automatic own_start_capture(input int gap, input longint reference);
  logic [35:0] earlier;
  logic [35:0] captured;
  longint deadline;
  string when;
  when = $sformatf("pins, START with the capture at E%0d", gap);
  bist_begin();
  tdr_start_capture(gap, earlier, captured);
  check_tdr(earlier, 1'b0, 1'b1, 1'b1, {when, ", read before START"});
  if (captured[0] !== 1'b0 || captured[2] !== 1'b0 || captured[3] !== 1'b0 || captured[35:4] !== 32'h0)
    bench_error($sformatf("%s: read %09h (DONE %0b FAIL %0b TR_SIG %08h), expected DONE 0 FAIL 0 TR_SIG 0",
                          when, captured, captured[2], captured[3], captured[35:4]));

  // The new run finishes normally and shows its result
  bist_wait_low();
  deadline = core_cycle + 20000;
  do tdr_access(1'b0, captured);
  while (captured[2] !== 1'b1 && core_cycle < deadline);
  check_tdr(captured, 1'b0, 1'b1, 1'b1, {when, ", after the run"});
  bist_end($sformatf("BIST from the pins, capture at E%0d", gap), reference);
endtask

// START from the pins at the end of a run from AHB. The port takes START at
// shift_clk0 edge E0, 2 to 4 core cycles before hit_ready rises, and the START
// reaches the engine just after the run has ended and begins a second run.
// BUSY is then low for less than one shift_clk0 period, which the port cannot
// sample.
task automatic start_at_run_end(input longint reference);
  realtime period;
  realtime ahb_period;
  realtime shift_period;
  realtime shift_edge;
  realtime edge_time;
  realtime sync_time;
  realtime latency;
  realtime offset;
  realtime miss;
  realtime best_miss;
  realtime run_end;
  realtime e0;
  longint length;
  longint end_cycle;
  longint deadline;
  int delay;
  bit placed;
  logic [35:0] earlier;
  logic [35:0] captured;
  string when;
  when = "pins, START at the end of a run from AHB";

  // Clock periods and the shift_clk0 phase
  @(posedge core_clk);
  edge_time = $realtime;
  repeat (100) @(posedge core_clk);
  period = ($realtime - edge_time) / 100.0;
  @(posedge ahb_hclk);
  edge_time = $realtime;
  repeat (10) @(posedge ahb_hclk);
  ahb_period = ($realtime - edge_time) / 10.0;
  @(posedge test_phase);
  shift_edge = $realtime;
  repeat (10) @(posedge test_phase);
  shift_period = ($realtime - shift_edge) / 10.0;

  // Runs from AHB are started until one ends 2 to 4 core cycles after a
  // shift_clk0 edge. A run that misses gives the latency from the AHB edge to
  // its end, and the next START is delayed by the number of AHB cycles that
  // puts a shift_clk0 edge closest to three core cycles before the end.
  length  = reference;
  latency = 0.0;
  placed  = 1'b0;
  for (int attempt = 1; attempt <= 8 && !placed; attempt++) begin
    @(posedge ahb_hclk);
    sync_time = $realtime;
    delay     = 0;
    if (latency > 0.0) begin
      best_miss = shift_period;
      for (int d = 0; d < 5; d++) begin
        offset = sync_time + d * ahb_period + latency - 3.0 * period - shift_edge;
        offset = offset - $floor(offset / shift_period) * shift_period;
        miss   = (offset < shift_period / 2.0) ? offset : shift_period - offset;
        if (miss < best_miss) begin
          best_miss = miss;
          delay     = d;
        end
      end
    end
    repeat (delay) @(posedge ahb_hclk);
    #(ahb_period / 4.0);

    bist_begin();
    ahb_write(ADDR_TR_CTRL, 32'h1);
    bist_wait_low();
    @(posedge core_clk);
    edge_time = $realtime;
    #(period / 4.0);
    end_cycle = bist_low_start + length;
    run_end   = edge_time + real'(end_cycle - core_cycle) * period;

    // Latest shift_clk0 edge at least two core cycles before the end
    e0 = shift_edge + $floor((run_end - 2.0 * period - shift_edge + 0.001) / shift_period) * shift_period;
    placed = run_end - e0 < 4.0 * period - 0.05;
    $display("%t %s: attempt %0d, START %0d AHB cycles late, run to end at %0.3f ns, E0 %0.3f ns (%0.2f core cycles before)%s",
             $realtime, when, attempt, delay, run_end, e0, (run_end - e0) / period,
             either(placed, "", ", outside the window"));
    if (!placed) begin
      deadline = core_cycle + 2 * length;
      while (bist_in_low && core_cycle < deadline) @(posedge core_clk);
      bist_end("BIST from AHB, ending away from a shift_clk0 edge", reference);
      run_end += real'(bist_low_cycles - length) * period;
      latency  = run_end - (sync_time + delay * ahb_period);
      length   = bist_low_cycles;
    end
  end
  if (!placed) begin
    bench_error($sformatf("%s: no run from AHB ended 2 to 4 core cycles after a shift_clk0 edge", when));
    return;
  end

  // Capture and 36 shifts of ones, select low at E0
  do @(posedge test_phase);
  while ($realtime < e0 - 38.0 * shift_period - 0.01);
  @(negedge test_phase);
  test_tdr_sel = 1'b1;
  test_tdr_in  = 1'b1;
  for (int e = 1; e <= 37; e++) begin
    @(posedge test_phase);
    @(negedge test_phase);
    if (e <= 36) earlier[e-1] = test_tdr_out;
  end
  test_tdr_sel = 1'b0;
  test_tdr_in  = 1'b0;
  @(posedge test_phase);
  if ($realtime > e0 + 0.01 || $realtime < e0 - 0.01)
    bench_error($sformatf("%s: START taken at %0.3f ns, planned for %0.3f ns", when, $realtime, e0));
  e0 = $realtime;
  check_tdr(earlier, 1'b1, 1'b0, 1'b0, {when, ", read before START"});

  // End of the first run, judged before the second run's first low cycle
  deadline = end_cycle + 16;
  while (bist_in_low && core_cycle < deadline) @(posedge core_clk);
  end_cycle = bist_low_start + bist_low_cycles;
  run_end  += real'(bist_low_cycles - length) * period;
  $display("%t %s: E0 at %0.3f ns, run from AHB ended at %0.3f ns, %0.2f core cycles later",
           $realtime, when, e0, run_end, (run_end - e0) / period);
  if (run_end - e0 < 2.0 * period || run_end - e0 >= 4.0 * period)
    bench_error($sformatf("%s: E0 %0.2f core cycles before the end of the run, outside 2 to 4",
                          when, (run_end - e0) / period));
  bist_judge("BIST from AHB, ending as START crossed", reference);
  bist_begin();

  // The START began a second run
  deadline = core_cycle + 16;
  while (!bist_in_low && core_cycle < deadline) @(posedge core_clk);
  if (!bist_in_low) begin
    bench_error($sformatf("%s: hit_ready did not fall again after the run ended", when));
    bist_window = 1'b0;
    return;
  end
  $display("%t %s: hit_ready high for %0d core cycles between the runs", $realtime, when,
           bist_low_start - end_cycle);
  ahb_check(ADDR_TR_CTRL, 32'h2, 32'hF, {when, ", TR_CTRL in the second run"});
  deadline = core_cycle + 2 * length;
  while (bist_in_low && core_cycle < deadline) @(posedge core_clk);
  bist_end("BIST from the pins, begun as the run from AHB ended", reference);

  // The port shows the second run's result
  repeat (2) @(posedge test_phase);
  tdr_access(1'b0, captured);
  check_tdr(captured, 1'b0, 1'b1, 1'b1, {when, ", after the second run"});
endtask

// A stuck cell named by +fault for the macro models; +signature gives the
// signature that tests/mbist_signature.py --stuck computes with that cell
task automatic test_mbist_fault();
  logic [31:0] data;
  logic [31:0] signature;
  logic [35:0] captured;
  string fault;
  longint first_run;
  longint deadline;
  if (!$value$plusargs("fault=%s", fault) || !$value$plusargs("signature=%h", signature)) begin
    bench_error("mbist_fault needs +fault=PATH:ADDRESS:BIT:VALUE and +signature=HEX");
    return;
  end
  $display("mbist_fault: %s, signature %08h expected", fault, signature);
  bring_up();

  // Started from AHB; the run keeps its length and ends with FAIL
  bist_begin();
  ahb_write(ADDR_TR_CTRL, 32'h1);
  bist_wait_low();
  deadline = core_cycle + 20000;
  do begin
    core_cycles(200);
    ahb_read(ADDR_TR_CTRL, data);
  end while (data[2] !== 1'b1 && core_cycle < deadline);
  ahb_check(ADDR_TR_CTRL, 32'hC, 32'hF, "TR_CTRL after a run with a stuck cell");
  ahb_check(ADDR_TR_SIG, signature, 32'hFFFFFFFF, "TR_SIG after a run with a stuck cell");
  bist_end("BIST with a stuck cell", 0);
  first_run = bist_low_cycles;

  // Read and started again from the pins; START clears FAIL
  bist_begin();
  tdr_access(1'b1, captured);
  check_tdr(captured, 1'b0, 1'b1, 1'b1, "pins, after the run from AHB", 1'b1, signature);
  bist_wait_low();
  core_cycles(100);

  // A cell stuck at 0 reads wrong first in the third march element, so FAIL
  // still shows the clear done by START
  ahb_check(ADDR_TR_CTRL, 32'h2, fault[fault.len() - 1] == "0" ? 32'hF : 32'h7,
            "TR_CTRL early in the second run");
  deadline = core_cycle + 20000;
  do tdr_access(1'b0, captured);
  while (captured[2] !== 1'b1 && core_cycle < deadline);
  check_tdr(captured, 1'b0, 1'b1, 1'b1, "pins, after the second run", 1'b1, signature);
  bist_end("BIST from the pins with a stuck cell", first_run);
endtask

task automatic test_backpressure();
  bring_up();
  load_workload_tables();
  wait_quiet_bubbles();
  spare_target = 6;
  start_traffic(TRAFFIC_WORKLOAD);
  core_cycles(200);

  // Deparser bursts; the match side holds off or takes every cycle
  for (int burst = 0; burst < 30; burst++) begin
    take_hold   = (burst % 3 == 0);
    take_greedy = (burst % 3 == 1);
    drv_stop = 1'b1;
    core_cycles(urange(1, 40));
    drv_stop = 1'b0;
    core_cycles(urange(4, 60));
  end
  take_hold   = 1'b0;
  take_greedy = 1'b0;
  core_cycles(100);

  // Hit rate recovers
  window_cycles = 0;
  window_hits   = 0;
  window_on     = 1'b1;
  core_cycles(1000);
  window_on     = 1'b0;
  if (window_hits * 1000 < window_cycles * 999)
    bench_error($sformatf("hit rate after backpressure %0d of %0d cycles", window_hits, window_cycles));
  $display("backpressure: at most %0d dp transfers after dp_stop rose", stop_dp_max);
  drain();
  check_counters("after backpressure");
endtask

task automatic test_vectors();
  bring_up();
  run_vectors();
endtask
