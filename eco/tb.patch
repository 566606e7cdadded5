--- a/tb/axe_tb_core.svh
+++ b/tb/axe_tb_core.svh
@@ -15,6 +15,7 @@ typedef struct {
   bit           check;
   logic [511:0] want_hdr;
   int           want_drop;
+  int           want_valid;
   bit           bypass;
 } directed_t;
 
@@ -310,6 +311,9 @@ function automatic void check_dp(input int slot, output out_t e);
     dp_seen++;
     note_latency(h);
     if (stop_first_edge >= 0) stop_dp_count++;
+    if (dp_drop === 1'b1 && (dp_port[32] !== 1'b0 || dp_group[32] !== 1'b0))
+      bench_error($sformatf("dp of handle %0d: dp_drop with port valid %b and group valid %b", h,
+                            dp_port[32], dp_group[32]));
     if (!e.valid) begin
       bench_error($sformatf("unexpected dp on handle %0d, %0d cycles after its last hit", h,
                             core_cycle - last_acc[h]));
--- a/tb/axe_tb_model.svh
+++ b/tb/axe_tb_model.svh
@@ -206,14 +206,17 @@ function automatic void merge_write(inout ctx_t x, input logic [255:0] w);
   end
 endfunction
 
-// TTL places are kept inside the vector by every table the bench loads
+// The places of COPY_TTL_IN and COPY_TTL_OUT are kept inside the vector by
+// every table the bench loads. DEC_TTL outside it is not planned.
 function automatic void run_exit(inout logic [511:0] hd, input ctx_t x, inout out_t r);
   int shift;
   int inner;
   int outer;
   logic [7:0] v;
-  shift = int'(x.shift);
-  outer = tag_off + 3;
+  bit expired;
+  shift   = int'(x.shift);
+  outer   = tag_off + 3;
+  expired = 1'b0;
 
   // TTL in, pop, push
   if (x.ttl_in) hd[511-8*place_of(ttl_off, shift) -: 8] = hdr_byte(hd, outer);
@@ -229,8 +232,9 @@ function automatic void run_exit(inout logic [511:0] hd, input ctx_t x, inout ou
   // TTL out, decrement
   inner = place_of(ttl_off, shift);
   if (x.ttl_out) hd[511-8*outer -: 8] = hdr_byte(hd, inner);
-  if (x.dec_ttl) begin
+  if (x.dec_ttl && inner >= 0 && inner < 64) begin
     v = hdr_byte(hd, inner);
+    expired = v <= 8'd1;
     hd[511-8*inner -: 8] = (v == 8'd0) ? 8'd0 : v - 8'd1;
   end
 
@@ -245,6 +249,14 @@ function automatic void run_exit(inout logic [511:0] hd, input ctx_t x, inout ou
   r.q_v    = x.q_v;
   r.q      = x.q;
   r.drop   = !x.out_v && !x.grp_v;
+
+  // Expired TTL: dropped with no port, group or queue
+  if (expired) begin
+    r.drop   = 1'b1;
+    r.port_v = 1'b0;
+    r.grp_v  = 1'b0;
+    r.q_v    = 1'b0;
+  end
 endfunction
 
 // One hit that passed the handle checks; updates context and counters
--- a/tb/axe_tb_tables.svh
+++ b/tb/axe_tb_tables.svh
@@ -319,15 +319,16 @@ task automatic add_directed(input int i0, input int i1, input int i2, input int
                             input bit check = 1'b0, input logic [511:0] want = '0,
                             input int want_drop = 0, input bit bypass = 1'b0);
   directed_t d;
-  d.hdr       = ramp_header();
-  d.index[0]  = i0;
-  d.index[1]  = i1;
-  d.index[2]  = i2;
-  d.index[3]  = i3;
-  d.check     = check;
-  d.want_hdr  = want;
-  d.want_drop = want_drop;
-  d.bypass    = bypass;
+  d.hdr        = ramp_header();
+  d.index[0]   = i0;
+  d.index[1]   = i1;
+  d.index[2]   = i2;
+  d.index[3]   = i3;
+  d.check      = check;
+  d.want_hdr   = want;
+  d.want_drop  = want_drop;
+  d.want_valid = -1;
+  d.bypass     = bypass;
   directed_q.push_back(d);
 endtask
 
@@ -343,6 +344,9 @@ function automatic void check_directed(input int h);
   if (dp_drop !== 1'(d.want_drop))
     bench_error($sformatf("directed packet %0d: dp_drop %b, expected %0d", d.index[0], dp_drop,
                           d.want_drop));
+  if (d.want_valid >= 0 && {dp_queue[32], dp_group[32], dp_port[32]} !== 3'(d.want_valid))
+    bench_error($sformatf("directed packet %0d: queue, group and port valid %b%b%b, expected %03b",
+                          d.index[0], dp_queue[32], dp_group[32], dp_port[32], 3'(d.want_valid)));
 endfunction
 
 localparam logic [31:0] TOP_SLOT_VALUE   = 32'hA5C3_3C5A;
@@ -504,3 +508,66 @@ function automatic logic [511:0] ramp_pushed(input int offset, input logic [31:0
   end
   return h;
 endfunction
+
+// ----------------------------------------------------------------------------
+// Expiry image: DEC_TTL at every TTL source, and where it is not planned
+// ----------------------------------------------------------------------------
+
+localparam int VALID_NONE  = 0;
+localparam int VALID_PORT  = 1;
+localparam int VALID_GROUP = 2;
+localparam int VALID_QUEUE = 4;
+
+function automatic logic [511:0] ttl_header(input int at, input logic [7:0] ttl);
+  return with_bytes(ramp_header(), at, '{ttl});
+endfunction
+
+// A one- or two-table packet with its own header, dp port checked by hand
+task automatic add_expiry(input int i0, input int i1, input logic [511:0] hdr,
+                          input logic [511:0] want, input int want_drop, input int want_valid);
+  directed_t d;
+  d.hdr        = hdr;
+  d.index      = '{i0, i1, 0, 0};
+  d.check      = 1'b1;
+  d.want_hdr   = want;
+  d.want_drop  = want_drop;
+  d.want_valid = want_valid;
+  d.bypass     = 1'b0;
+  directed_q.push_back(d);
+endtask
+
+task automatic load_expiry_tables();
+  write_config(12, 22);
+  for (int f = 0; f < 64; f++) write_field(f, 0, 1);
+
+  // Apply lists
+  load(2, 0, 1, alist(act(OP_PUSH_TAG, 0, 32'h81000064)));
+  load(2, 0, 2, alist(act(OP_DEC_TTL)));
+
+  // Write lists
+  load(3, 0, 1, alist(act(OP_DEC_TTL), act(OP_OUTPUT, 0, 1)));
+  load(3, 0, 2, alist(act(OP_DEC_TTL), act(OP_OUTPUT, 0, 2), act(OP_SET_QUEUE, 0, 3)));
+  load(3, 0, 3, alist(act(OP_DEC_TTL), act(OP_GROUP, 0, 4)));
+  load(3, 0, 4, alist(act(OP_OUTPUT, 0, 5), act(OP_GROUP, 0, 6), act(OP_SET_QUEUE, 0, 7),
+                      act(OP_DEC_TTL)));
+  load(3, 0, 5, alist(act(OP_DEC_TTL)));
+  load(3, 0, 6, alist(act(OP_COPY_TTL_IN), act(OP_DEC_TTL), act(OP_OUTPUT, 0, 8)));
+  load(3, 0, 7, alist(act(OP_PUSH_TAG, 0, 32'h81000ABC), act(OP_DEC_TTL), act(OP_OUTPUT, 0, 9)));
+  load(3, 0, 8, alist(act(OP_POP_TAG), act(OP_DEC_TTL), act(OP_OUTPUT, 0, 10)));
+  load(3, 0, 9, alist(act(OP_POP_TAG), act(OP_PUSH_TAG, 0, 32'h81000123), act(OP_DEC_TTL),
+                      act(OP_OUTPUT, 0, 11)));
+  load(3, 0, 11, alist(act(OP_OUTPUT, 0, 13)));
+
+  // Instructions
+  for (int e = 1; e <= 9; e++) load(1, 0, e, {128'd0, instr(0, e, 0, 1, 0, 0, 0, 0)});
+  load(1, 0, 10, {128'd0, instr(1, 8, 1, 1, 0, 0, 0, 0)});
+  load(1, 0, 11, {128'd0, instr(1, 1, 1, 1, 0, 0, 0, 0)});
+  load(1, 0, 12, {128'd0, instr(0, 1, 0, 1, 0, 0, 1, 1)});
+  load(1, 1, 12, {128'd0, instr(0, 11, 0, 1, 1, 0, 0, 0)});
+  load(1, 0, 13, {128'd0, instr(2, 11, 1, 1, 0, 0, 0, 0)});
+  load(1, 0, 14, {128'd0, instr(0, 1, 0, 1, 0, 0, 1, 0)});
+  for (int t = 0; t < 4; t++) begin
+    live_entries[t].delete();
+    live_entries[t].push_back(1);
+  end
+endtask
--- a/tb/axe_tb_tests.svh
+++ b/tb/axe_tb_tests.svh
@@ -348,9 +348,10 @@ task automatic test_directed();
   wait_directed(27);
   drain();
 
-  // Inner TTL brought in by a pop from beyond the vector: zero, held at zero
+  // Inner TTL brought in by a pop from beyond the vector: zero, held at zero,
+  // and the packet dropped as expired
   write_config(12, 62);
-  add_directed(20, 0, 0, 0, 1'b1, zero_bytes(with_bytes(ramp_header(), 15, '{8'h00}), 60, 63), 0);
+  add_directed(20, 0, 0, 0, 1'b1, zero_bytes(with_bytes(ramp_header(), 15, '{8'h00}), 60, 63), 1);
   start_traffic(TRAFFIC_DIRECTED);
   wait_directed(28);
   drain();
@@ -1127,3 +1128,141 @@ task automatic test_vectors();
   bring_up();
   run_vectors();
 endtask
+
+// ----------------------------------------------------------------------------
+// Expiring TTL
+// ----------------------------------------------------------------------------
+
+// Alternating expired (TTL 1) and live (TTL 2) packets through entry 1
+task automatic add_alternating(input int count, input bit live_first);
+  bit live;
+  for (int i = 0; i < count; i++) begin
+    live = (i % 2 == 0) == live_first;
+    add_expiry(1, 0, ttl_header(22, live ? 8'h02 : 8'h01), ttl_header(22, live ? 8'h01 : 8'h00),
+               live ? 0 : 1, live ? VALID_PORT : VALID_NONE);
+  end
+endtask
+
+task automatic test_expiry();
+  logic [511:0] h;
+  logic [511:0] pushed;
+  logic [511:0] popped;
+  int base;
+  longint deadline;
+  longint open_cycle;
+  longint first_hit;
+  longint hits_before;
+
+  bring_up();
+  load_expiry_tables();
+  wait_quiet_bubbles();
+  spare_target = 4;
+
+  // TTL values at the inner place
+  add_expiry(1, 0, ttl_header(22, 8'h00), ttl_header(22, 8'h00), 1, VALID_NONE);
+  add_expiry(1, 0, ttl_header(22, 8'h01), ttl_header(22, 8'h00), 1, VALID_NONE);
+  add_expiry(1, 0, ttl_header(22, 8'h02), ttl_header(22, 8'h01), 0, VALID_PORT);
+  add_expiry(1, 0, ttl_header(22, 8'hFF), ttl_header(22, 8'hFE), 0, VALID_PORT);
+
+  // Output with a queue, a group, all three, and no output
+  add_expiry(2, 0, ttl_header(22, 8'h01), ttl_header(22, 8'h00), 1, VALID_NONE);
+  add_expiry(3, 0, ttl_header(22, 8'h01), ttl_header(22, 8'h00), 1, VALID_NONE);
+  add_expiry(4, 0, ttl_header(22, 8'h01), ttl_header(22, 8'h00), 1, VALID_NONE);
+  add_expiry(4, 0, ttl_header(22, 8'h02), ttl_header(22, 8'h01), 0, VALID_GROUP | VALID_QUEUE);
+  add_expiry(5, 0, ttl_header(22, 8'h01), ttl_header(22, 8'h00), 1, VALID_NONE);
+
+  // Copied in from an outer TTL of 1
+  h = with_bytes(ttl_header(22, 8'h40), 15, '{8'h01});
+  add_expiry(6, 0, h, with_bytes(h, 22, '{8'h00}), 1, VALID_NONE);
+
+  // Moved by a push and by a pop, read at the place before the move. The
+  // byte that lands on the new place holds 1 in the live packets.
+  pushed = with_bytes(ramp_shift(4, 16, 63), 12, '{8'h81, 8'h00, 8'h0A, 8'hBC});
+  add_expiry(7, 0, ttl_header(22, 8'h01), with_bytes(pushed, 26, '{8'h00}), 1, VALID_NONE);
+  add_expiry(7, 0, with_bytes(ttl_header(22, 8'h05), 26, '{8'h01}),
+             with_bytes(with_bytes(pushed, 26, '{8'h04}), 30, '{8'h01}), 0, VALID_PORT);
+  popped = zero_bytes(ramp_shift(-4, 12, 59), 60, 63);
+  add_expiry(8, 0, ttl_header(22, 8'h00), with_bytes(popped, 18, '{8'h00}), 1, VALID_NONE);
+  add_expiry(8, 0, with_bytes(ttl_header(22, 8'h05), 18, '{8'h01}),
+             with_bytes(with_bytes(popped, 14, '{8'h01}), 18, '{8'h04}), 0, VALID_PORT);
+
+  // Not planned: removed by Clear-Actions, in an apply list, illegal goto
+  add_expiry(12, 12, ttl_header(22, 8'h01), ttl_header(22, 8'h01), 0, VALID_PORT);
+  add_expiry(13, 0, ttl_header(22, 8'h00), ttl_header(22, 8'h00), 0, VALID_PORT);
+  add_expiry(14, 0, ttl_header(22, 8'h01), ttl_header(22, 8'h01), 1, VALID_NONE);
+
+  start_traffic(TRAFFIC_DIRECTED);
+  wait_directed(directed_done + directed_q.size());
+  drain();
+  check_counters("expiry, one TTL place");
+  if (cnt_goto != 1) bench_error($sformatf("expiry: %0d illegal gotos counted by the scoreboard", cnt_goto));
+
+  // Inner TTL in the third byte of a replaced tag
+  write_config(12, 14);
+  add_expiry(9, 0, ramp_header(), with_bytes(ramp_header(), 12, '{8'h81, 8'h00, 8'h00, 8'h23}), 1,
+             VALID_NONE);
+  start_traffic(TRAFFIC_DIRECTED);
+  wait_directed(directed_done + directed_q.size());
+  drain();
+
+  // Inner TTL at 62 behind an applied push: zero-filled by a pop, or outside
+  // the vector with no pop. Byte 2 holds 1 for a read that wraps.
+  write_config(12, 62);
+  add_expiry(10, 0, ramp_header(), zero_bytes(ramp_header(), 60, 63), 1, VALID_NONE);
+  h = with_bytes(ramp_header(), 2, '{8'h01});
+  add_expiry(11, 0, h, with_bytes(with_bytes(ramp_shift(4, 16, 63), 12,
+             '{8'h81, 8'h00, 8'h00, 8'h64}), 2, '{8'h01}), 0, VALID_PORT);
+  start_traffic(TRAFFIC_DIRECTED);
+  wait_directed(directed_done + directed_q.size());
+  drain();
+  check_counters("expiry, TTL places");
+
+  // Expired and live packets on alternate cycles, one hit per cycle
+  write_config(12, 22);
+  spare_target = 16;
+  start_traffic(TRAFFIC_DIRECTED);
+  core_cycles(24);
+  add_alternating(32, 1'b0);
+  window_cycles = 0;
+  window_hits   = 0;
+  window_on     = 1'b1;
+  while (directed_q.size() > 0) @(posedge core_clk);
+  window_on = 1'b0;
+  if (window_cycles != 32 || window_hits != 32)
+    bench_error($sformatf("expiry: 32 packets took %0d hits in %0d cycles", window_hits, window_cycles));
+  wait_directed(directed_done + directed_q.size());
+  drain();
+  check_counters("expiry, alternating");
+
+  // Core reset in mid-traffic
+  start_traffic(TRAFFIC_DIRECTED);
+  core_cycles(24);
+  add_alternating(40, 1'b1);
+  core_cycles(16);
+  core_reset_assert();
+  while (reset_phase != RESET_QUIET) @(posedge core_clk);
+  directed_q.delete();
+  core_cycles(8);
+  base = directed_done;
+
+  // The first packet after the reset comes in the cycle after the first
+  // handle is taken, the earliest that the handle port allows
+  add_alternating(6, 1'b1);
+  hits_before = accepted_hits;
+  core_reset_release();
+  open_cycle = -1;
+  first_hit  = -1;
+  deadline   = core_cycle + 40;
+  while (first_hit < 0 && core_cycle < deadline) begin
+    @(negedge core_clk);
+    #(core_period * 0.1);
+    if (open_cycle < 0 && allocated_count() > 0) open_cycle = core_cycle;
+    if (first_hit < 0 && accepted_hits > hits_before) first_hit = core_cycle;
+  end
+  if (open_cycle < 0 || first_hit != open_cycle + 1)
+    bench_error($sformatf("expiry: first handle taken in cycle %0d, first hit in cycle %0d after the core reset",
+                          open_cycle - reset_rise_cycle, first_hit - reset_rise_cycle));
+  wait_directed(base + 6);
+  drain();
+  check_counters("expiry, after core reset");
+endtask
--- a/tb/axe_tb_vectors.svh
+++ b/tb/axe_tb_vectors.svh
@@ -92,7 +92,7 @@ task automatic vector_register_write(input logic [15:0] addr, input logic [31:0]
   else ahb_write(addr, data);
 endtask
 
-// One set of files for each slot count, named after it
+// One set of files for each slot count, named after it and the ECO
 task automatic run_vectors();
   logic [87:0] op;
   int kind;
@@ -100,7 +100,7 @@ task automatic run_vectors();
   int seen_traffic;
   longint deadline;
   string stem;
-  stem = $sformatf("tests/cases/vectors_s%0d", SET_FIELD_SLOTS);
+  stem = $sformatf("tests/cases/vectors_s%0d_eco1", SET_FIELD_SLOTS);
   for (int i = 0; i < VEC_REGS; i++) vec_regs[i] = '0;
   $readmemh({stem, "_regs.hex"}, vec_regs);
   $readmemh({stem, "_stim.hex"}, vec_stim);
--- a/tb/sugarbird_axe_tb.sv
+++ b/tb/sugarbird_axe_tb.sv
@@ -378,6 +378,7 @@ module sugarbird_axe_tb;
       "mbist_fault":  test_mbist_fault();
       "backpressure": test_backpressure();
       "vectors":      test_vectors();
+      "expiry":       test_expiry();
       default:        bench_error($sformatf("unknown run %s", test_name));
     endcase
     bench_finish();
