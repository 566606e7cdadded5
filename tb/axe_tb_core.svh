// ============================================================================
// axe_tb_core.svh: match side, deparser and per-cycle scoreboard
// ============================================================================

// ----------------------------------------------------------------------------
// Expected transfers and directed packets
// ----------------------------------------------------------------------------

out_t exp_nxt [RING];
out_t exp_dp  [RING];

typedef struct {
  logic [511:0] hdr;
  int           index[4];
  bit           check;
  logic [511:0] want_hdr;
  int           want_drop;
  bit           bypass;
} directed_t;

directed_t directed_q[$];
directed_t directed_live[128];
int        directed_done;
longint    nxt_cycle[128];

// ----------------------------------------------------------------------------
// Random numbers, the same sequence in every simulator
// ----------------------------------------------------------------------------

function automatic int unsigned rnd32();
  rng_state ^= rng_state << 13;
  rng_state ^= rng_state >> 7;
  rng_state ^= rng_state << 17;
  return rng_state[63:32];
endfunction

function automatic int urange(input int lo, input int hi);
  return lo + int'(rnd32() % (hi - lo + 1));
endfunction

function automatic bit chance(input int pct);
  return urange(0, 99) < pct;
endfunction

function automatic logic [511:0] rnd_hdr();
  logic [511:0] h;
  for (int i = 0; i < 16; i++) h[32*i +: 32] = rnd32();
  return h;
endfunction

// ----------------------------------------------------------------------------
// Engine state
// ----------------------------------------------------------------------------

function automatic void engine_clear();
  for (int i = 0; i < RING; i++) begin
    exp_nxt[i] = '0;
    exp_dp[i]  = '0;
  end
  for (int h = 0; h < 128; h++) begin
    alloc[h]      = 1'b0;
    last_acc[h]   = -100;
    exiting[h]    = 1'b0;
    waiting[h]    = 1'b0;
    wait_ready[h] = 0;
    pkt_kind[h]   = PKT_NONE;
    ctx_m[h]      = '0;
    nxt_cycle[h]  = -100;
  end
  spare.delete();
  outstanding = 0;
  cnt_dup  = 0;
  cnt_free = 0;
  cnt_goto = 0;
  cnt_slot = 0;
  tag_off  = 12;
  ttl_off  = 22;
endfunction

// Handles waiting for their next hit become spare, as after a miss
function automatic void abandon_packets();
  for (int h = 0; h < 128; h++)
    if (waiting[h]) begin
      waiting[h] = 1'b0;
      spare.push_back(h);
    end
endfunction

// ----------------------------------------------------------------------------
// Hit choice
// ----------------------------------------------------------------------------

function automatic int pick_entry(input int tbl);
  if (live_entries[tbl].size() == 0) return 0;
  return live_entries[tbl][urange(0, live_entries[tbl].size() - 1)];
endfunction

function automatic void start_packet(input int h);
  directed_t d;
  if (traffic_mode == TRAFFIC_DIRECTED) begin
    d = directed_q.pop_front();
    directed_live[h] = d;
    pkt_kind[h] = PKT_DIRECTED;
    for (int t = 0; t < 4; t++) pkt_index[h][t] = d.index[t];
    drv_hdr = d.hdr;
  end
  else begin
    pkt_kind[h] = PKT_RANDOM;
    for (int t = 0; t < 4; t++) pkt_index[h][t] = pick_entry(t);
    drv_hdr = workload_header();
  end
  drv_valid  = 1'b1;
  drv_tbl    = 0;
  drv_index  = pkt_index[h][0];
  drv_handle = h;
endfunction

// A handle that is neither allocated nor shown on hnd
function automatic int free_handle();
  int h;
  for (int tries = 0; tries < 256; tries++) begin
    h = urange(0, 127);
    if (!alloc[h] && !exiting[h] && !(hnd_valid === 1'b1 && int'(hnd_id) == h)) return h;
  end
  return -1;
endfunction

function automatic void choose_hit();
  int best;
  int h;
  int pick;
  drv_valid = 1'b0;
  if (inject_handle >= 0) begin
    drv_valid     = 1'b1;
    drv_tbl       = 0;
    drv_index     = pick_entry(0);
    drv_handle    = inject_handle;
    drv_hdr       = rnd_hdr();
    inject_handle = -1;
    return;
  end
  if (traffic_mode == TRAFFIC_OFF) return;

  // Protocol errors, only where hit_ready takes them in this cycle
  if (new_packets && hit_ready === 1'b1 && dup_pct > 0 && chance(dup_pct)) begin
    for (int tries = 0; tries < 8; tries++) begin
      h = urange(0, 127);
      if (core_cycle - last_acc[h] >= 1 && core_cycle - last_acc[h] < IN_PIPELINE) begin
        drv_valid  = 1'b1;
        drv_tbl    = urange(0, 3);
        drv_index  = pick_entry(drv_tbl);
        drv_handle = h;
        drv_hdr    = rnd_hdr();
        return;
      end
    end
  end
  if (new_packets && hit_ready === 1'b1 && free_pct > 0 && chance(free_pct) &&
      core_cycle >= no_take_until) begin
    h = free_handle();
    if (h >= 0) begin
      drv_valid     = 1'b1;
      drv_tbl       = urange(0, 3);
      drv_index     = pick_entry(drv_tbl);
      drv_handle    = h;
      drv_hdr       = rnd_hdr();
      no_take_until = core_cycle + 3;
      return;
    end
  end

  // Next hit of a packet, oldest first
  if (continue_packets) begin
    best = -1;
    for (int i = 0; i < 128; i++)
      if (waiting[i] && wait_ready[i] <= core_cycle)
        if (best < 0 || wait_ready[i] < wait_ready[best]) best = i;
    if (best >= 0) begin
      waiting[best] = 1'b0;
      if (pkt_kind[best] == PKT_RANDOM && miss_pct > 0 && chance(miss_pct)) begin
        spare.push_back(best);
      end
      else begin
        drv_valid  = 1'b1;
        drv_tbl    = wait_tbl[best];
        drv_index  = (traffic_mode == TRAFFIC_RANDOM) ? pick_entry(drv_tbl)
                                                      : pkt_index[best][drv_tbl];
        drv_handle = best;
        drv_hdr    = wait_hdr[best];
        return;
      end
    end
  end

  // New packet on a spare handle
  if (new_packets && spare.size() > 0) begin
    if (traffic_mode == TRAFFIC_DIRECTED && directed_q.size() == 0) return;
    pick = (traffic_mode == TRAFFIC_RANDOM) ? urange(0, spare.size() - 1) : 0;
    h = spare[pick];
    spare.delete(pick);
    start_packet(h);
  end
endfunction

function automatic void choose_take();
  drv_take = 1'b0;
  if (take_hold || core_cycle < no_take_until) return;
  if (take_greedy) drv_take = 1'b1;
  else if (new_packets && spare.size() < spare_target) drv_take = 1'b1;
endfunction

// ----------------------------------------------------------------------------
// Drive, once per cycle shortly after the core_clk edge
// ----------------------------------------------------------------------------

task automatic drive_cycle();
  if (!held) begin
    drv_line = -1;
    if (traffic_mode == TRAFFIC_VECTORS) vector_drive();
    else choose_hit();
  end
  if (traffic_mode != TRAFFIC_VECTORS) choose_take();
  if (drv_take && drv_valid && hnd_id === 7'(drv_handle)) drv_take = 1'b0;
  hit_valid  = drv_valid;
  hit_table  = 2'(drv_tbl);
  hit_index  = 8'(drv_index);
  hit_handle = 7'(drv_handle);
  if (drv_valid) hit_hdr = drv_hdr;
  else if (traffic_mode != TRAFFIC_WORKLOAD) hit_hdr = rnd_hdr();
  hnd_take   = drv_take;
  dp_stop    = drv_stop;
  if (traffic_mode != TRAFFIC_WORKLOAD) test_scan_in = 16'(rnd32());
endtask

// ----------------------------------------------------------------------------
// Checks, once per cycle at the falling edge, for the coming rising edge
// ----------------------------------------------------------------------------

function automatic string out_diff(input bit is_nxt, input out_t e, input logic [1:0] tbl,
                                   input logic [31:0] meta, input logic [511:0] hdr,
                                   input logic drop, input logic [32:0] dport,
                                   input logic [32:0] dgrp, input logic [32:0] dq);
  string s;
  s = "";
  if (is_nxt) begin
    if (tbl !== e.tbl)   s = {s, $sformatf(" table %0d, expected %0d", tbl, e.tbl)};
    if (meta !== e.meta) s = {s, $sformatf(" meta %08h, expected %08h", meta, e.meta)};
    if (hdr !== e.hdr)   s = {s, $sformatf(" hdr\n    seen %0128h\n    want %0128h", hdr, e.hdr)};
    return s;
  end
  if (drop !== e.drop) s = {s, $sformatf(" drop %0b, expected %0b", drop, e.drop)};
  if (e.kind == KIND_GOTO) return s;
  if (dport[32] !== e.port_v || (e.port_v && dport[31:0] !== e.port))
    s = {s, $sformatf(" port %0b:%08h, expected %0b:%08h", dport[32], dport[31:0], e.port_v, e.port)};
  if (dgrp[32] !== e.grp_v || (e.grp_v && dgrp[31:0] !== e.grp))
    s = {s, $sformatf(" group %0b:%08h, expected %0b:%08h", dgrp[32], dgrp[31:0], e.grp_v, e.grp)};
  if (dq[32] !== e.q_v || (e.q_v && dq[31:0] !== e.q))
    s = {s, $sformatf(" queue %0b:%08h, expected %0b:%08h", dq[32], dq[31:0], e.q_v, e.q)};
  if (hdr !== e.hdr) s = {s, $sformatf(" hdr\n    seen %0128h\n    want %0128h", hdr, e.hdr)};
  return s;
endfunction

function automatic void note_latency(input int h);
  longint lat;
  lat = core_cycle - last_acc[h];
  if (lat > max_latency && lat < 1000) max_latency = int'(lat);
endfunction

function automatic void check_nxt(input int slot);
  out_t e;
  string diff;
  int h;
  e = exp_nxt[slot];
  exp_nxt[slot] = '0;
  if (e.valid) outstanding--;
  if (nxt_valid === 1'b1) begin
    h = int'(nxt_handle);
    nxt_seen++;
    note_latency(h);
    if (!e.valid) begin
      bench_error($sformatf("unexpected nxt on handle %0d, %0d cycles after its last hit", h,
                            core_cycle - last_acc[h]));
      return;
    end
    if (nxt_handle !== e.handle) begin
      bench_error($sformatf("nxt on handle %0d, expected handle %0d", h, e.handle));
      return;
    end
    diff = out_diff(1'b1, e, nxt_table, nxt_meta, nxt_hdr, 1'b0, '0, '0, '0);
    if (diff != "") bench_error($sformatf("nxt of handle %0d:%s", h, diff));
    nxt_cycle[h]  = core_cycle;
    waiting[h]    = 1'b1;
    wait_ready[h] = core_cycle + 1 + ((extra_pct > 0 && chance(extra_pct)) ? urange(1, 4) : 0);
    wait_tbl[h]   = e.tbl;
    wait_hdr[h]   = e.hdr;
  end
  else if (nxt_valid !== 1'b0) bench_error("nxt_valid unknown");
  else if (e.valid && !e.lenient)
    bench_error($sformatf("missing nxt of handle %0d", e.handle));
endfunction

function automatic void check_dp(input int slot, output out_t e);
  string diff;
  int h;
  e = exp_dp[slot];
  exp_dp[slot] = '0;
  if (e.valid) outstanding--;
  if (dp_valid === 1'b1) begin
    h = int'(dp_handle);
    dp_seen++;
    note_latency(h);
    if (stop_first_edge >= 0) stop_dp_count++;
    if (!e.valid) begin
      bench_error($sformatf("unexpected dp on handle %0d, %0d cycles after its last hit", h,
                            core_cycle - last_acc[h]));
      return;
    end
    if (dp_handle !== e.handle) begin
      bench_error($sformatf("dp on handle %0d, expected handle %0d", h, e.handle));
      return;
    end
    diff = out_diff(1'b0, e, 2'd0, 32'd0, dp_hdr, dp_drop, dp_port, dp_group, dp_queue);
    if (diff != "")
      bench_error($sformatf("dp of handle %0d%s:%s", h,
                            either(e.kind == KIND_GOTO, " (illegal goto)", ""), diff));
    if (pkt_kind[h] == PKT_DIRECTED) check_directed(h);
  end
  else if (dp_valid !== 1'b0) bench_error("dp_valid unknown");
  else if (e.valid && !e.lenient)
    bench_error($sformatf("missing dp of handle %0d", e.handle));
endfunction

task automatic sample_cycle();
  int slot;
  out_t freed;
  bit s_ready;
  bit s_hnd_valid;
  int s_hnd_id;
  bit accepted;
  longint since_fall;

  slot        = int'(core_cycle % RING);
  s_ready     = hit_ready;
  s_hnd_valid = hnd_valid;
  s_hnd_id    = int'(hnd_id);
  since_fall  = core_cycle - reset_fall_cycle;

  // Core reset: outputs due before the third edge may still come
  if (reset_phase == RESET_EARLY) begin
    check_nxt(slot);
    check_dp(slot, freed);
    held = drv_valid && s_ready !== 1'b1;
    if (since_fall >= 2) begin
      was_alloc = alloc;
      engine_clear();
      bubbles.delete();
      reset_phase = RESET_QUIET;
    end
    return;
  end

  // Quiet from the third edge, open within eight edges of the release
  if (reset_phase == RESET_QUIET) begin
    if (since_fall < 3) return;
    if (nxt_valid !== 1'b0) bench_error("nxt_valid not low in core reset");
    if (dp_valid !== 1'b0)  bench_error("dp_valid not low in core reset");
    if (core_in_reset) begin
      if (s_ready !== 1'b0)     bench_error("hit_ready not low in core reset");
      if (s_hnd_valid !== 1'b0) bench_error("hnd_valid not low in core reset");
      held = drv_valid;
      return;
    end
    if (s_ready === 1'b1 && !ready_open) ready_open = 1'b1;
    if (s_hnd_valid === 1'b1) hnd_open = 1'b1;
    if (!ready_open && s_ready !== 1'b0) bench_error("hit_ready unknown after core reset");
    if (!hnd_open && s_hnd_valid !== 1'b0) bench_error("hnd_valid unknown after core reset");
    if (ready_open && hnd_open) reset_phase = RESET_NONE;
    else if (core_cycle - reset_rise_cycle >= 8) begin
      bench_error($sformatf("core not open 8 edges after core_rst_n rose (hit_ready %b, hnd_valid %b)",
                            s_ready, s_hnd_valid));
      reset_phase = RESET_NONE;
    end
    if (!ready_open) begin
      held = drv_valid;
      if (s_hnd_valid === 1'b1 && drv_take) take_handle(s_hnd_id);
      return;
    end
  end

  // Handle port: a shown handle is free
  if (s_hnd_valid === 1'b1) begin
    if (alloc[s_hnd_id])
      bench_error($sformatf("hnd shows handle %0d, which is allocated", s_hnd_id));
  end
  else if (s_hnd_valid !== 1'b0 && hnd_open) bench_error("hnd_valid unknown");

  check_nxt(slot);
  check_dp(slot, freed);

  // Hit handshake
  if (s_ready !== 1'b1 && s_ready !== 1'b0) bench_error("hit_ready unknown");
  accepted = drv_valid && s_ready === 1'b1;
  if (window_on) begin
    window_cycles++;
    if (accepted) window_hits++;
  end
  if (accepted) begin
    accepted_hits++;
    accept_hit();
  end
  held = drv_valid && !accepted;
  if (traffic_mode == TRAFFIC_VECTORS && drv_valid && !accepted) vector_slip("hit_ready low");

  // Handle taken, handles freed
  if (drv_take && s_hnd_valid === 1'b1) take_handle(s_hnd_id);
  else if (traffic_mode == TRAFFIC_VECTORS && drv_take) vector_slip("hnd_valid low");
  if (freed.valid && trace) $display("%t dp    handle %0d", $realtime, freed.handle);
  if (freed.valid) begin
    alloc[freed.handle]   = 1'b0;
    exiting[freed.handle] = 1'b0;
  end

  check_ready(s_ready);
  check_constant_outputs();
endtask

function automatic void take_handle(input int h);
  if (trace) $display("%t take  handle %0d", $realtime, h);
  if (alloc[h]) return;
  alloc[h]    = 1'b1;
  pkt_kind[h] = PKT_NONE;
  if (traffic_mode == TRAFFIC_VECTORS) vector_bind(h);
  else spare.push_back(h);
endfunction

// Hit accepted at the coming edge
function automatic void accept_hit();
  out_t r;
  int h;
  h = drv_handle;
  if (core_cycle - last_acc[h] < IN_PIPELINE) begin
    if (trace) $display("%t dup   handle %0d", $realtime, h);
    cnt_dup = bump(cnt_dup);
    vector_result(KIND_DUP, '0);
    return;
  end
  if (exiting[h]) begin
    bench_error($sformatf("bench drove a hit on handle %0d while it leaves on dp", h));
    return;
  end
  if (!alloc[h]) begin
    if (trace) $display("%t free  handle %0d", $realtime, h);
    cnt_free = bump(cnt_free);
    vector_result(KIND_FREE, '0);
    return;
  end
  last_acc[h] = core_cycle;
  if (trace) $display("%t hit   handle %0d table %0d index %0d", $realtime, h, drv_tbl, drv_index);

  // A directed packet may ask for every next hit in the cycle after its nxt,
  // where the context can only come through the bypass
  if (pkt_kind[h] == PKT_DIRECTED && directed_live[h].bypass && drv_tbl > 0 &&
      core_cycle != nxt_cycle[h] + 1)
    bench_error($sformatf("directed packet %0d: table-%0d hit %0d cycles after its nxt, not in the next cycle",
                          directed_live[h].index[0], drv_tbl, core_cycle - nxt_cycle[h]));
  if (inject_after_hit) begin
    inject_after_hit = 1'b0;
    inject_handle    = h;
  end
  r = execute_hit(drv_tbl, drv_index, h, drv_hdr);
  vector_result(int'(r.kind), r);
  outstanding++;
  if (r.kind == KIND_NXT) exp_nxt[(core_cycle + NXT_LATENCY) % RING] = r;
  else begin
    exiting[h] = 1'b1;
    exp_dp[(core_cycle + DP_LATENCY) % RING] = r;
  end
endfunction

// ----------------------------------------------------------------------------
// hit_ready rules
// ----------------------------------------------------------------------------

function automatic void check_ready(input bit s_ready);
  bubble_t b;

  // dp_stop: low in the second cycle after it rises, at most 11 dp transfers after
  if (drv_stop) begin
    if (stop_first_edge < 0) begin
      stop_first_edge = core_cycle;
      stop_dp_count   = 0;
    end
  end
  else if (stop_first_edge >= 0) begin
    if (stop_dp_count > stop_dp_max) stop_dp_max = stop_dp_count;
    if (stop_dp_count > 11)
      bench_error($sformatf("%0d dp transfers after dp_stop was first high, at most 11 allowed",
                            stop_dp_count));
    stop_first_edge = -1;
  end
  if (stop_history[2] && s_ready)
    bench_error("hit_ready high in the second cycle after dp_stop rose");

  // BIST: the drain and the run are one low stretch
  if (bist_window) begin
    if (!s_ready) begin
      if (!bist_in_low) begin
        bist_in_low    = 1'b1;
        bist_low_start = core_cycle;
        bist_stretches++;
        clear_tables();
      end
      bist_low_cycles = core_cycle - bist_low_start + 1;
    end
    else bist_in_low = 1'b0;
    return;
  end

  if (s_ready) return;
  if (|stop_history[10:2]) return;

  // Bank access bubble: one cycle per access, tables switch here
  if (bubbles.size() > 0) begin
    b = bubbles.pop_front();
    bubble_count++;
    case (b.kind)
      1: ib_hit[b.tbl][b.entry] = b.word[127:0];
      2: ab0_hit[b.entry] = b.word;
      3: ab1_hit[b.entry] = b.word;
      default: ;
    endcase
    return;
  end
  bench_error("hit_ready low with no bank access, dp_stop, BIST or reset");
endfunction

function automatic void check_constant_outputs();
  if (!scan_out_known) begin
    scan_out_first = test_scan_out;
    scan_out_known = 1'b1;
  end
  else if (test_scan_out !== scan_out_first) begin
    bench_error($sformatf("test_scan_out moved in the functional mode: %h to %h",
                          scan_out_first, test_scan_out));
    scan_out_first = test_scan_out;
  end
  if (bubbles.size() > 0)
    if (bubbles[0].done_cycle >= 0 && core_cycle > bubbles[0].done_cycle + 64) begin
      bench_error("bank access finished on AHB without its hit_ready bubble");
      void'(bubbles.pop_front());
    end
endfunction

// ----------------------------------------------------------------------------
// Core reset, driven just after a core_clk edge
// ----------------------------------------------------------------------------

task automatic core_reset_assert();
  @(posedge core_clk);
  #(core_period * 0.2);
  core_rst_n       = 1'b0;
  core_in_reset    = 1'b1;
  reset_fall_cycle = core_cycle;
  reset_phase      = RESET_EARLY;
  ready_open       = 1'b0;
  hnd_open         = 1'b0;
  for (int i = 0; i < RING; i++) begin
    exp_nxt[i].lenient = 1'b1;
    exp_dp[i].lenient  = 1'b1;
  end
endtask

task automatic core_reset_release();
  @(posedge core_clk);
  #(core_period * 0.2);
  core_rst_n       = 1'b1;
  core_in_reset    = 1'b0;
  reset_rise_cycle = core_cycle;
endtask

// ----------------------------------------------------------------------------
// Cycle loop
// ----------------------------------------------------------------------------

initial begin : core_engine
  forever begin
    @(posedge core_clk);
    core_cycle++;
    #(core_period * 0.1);
    stop_history = {stop_history[62:0], 1'b0};
    drive_cycle();
    stop_history[0] = drv_stop;
    @(negedge core_clk);
    if (checks_on) sample_cycle();
  end
end
