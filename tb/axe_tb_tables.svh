// ============================================================================
// axe_tb_tables.svh: table images for the runs, headers
// ============================================================================

// Bank words loaded so far, to load again after a BIST run
typedef struct {
  int           kind;
  int           tbl;
  int           entry;
  logic [255:0] word;
} loaded_t;
loaded_t loaded[$];

int ab0_live[$];
int ab1_live[$];
int slot_fields[16];

// ----------------------------------------------------------------------------
// Word builders
// ----------------------------------------------------------------------------

function automatic logic [63:0] act(input logic [7:0] opcode, input int field = 0,
                                   input logic [31:0] value = 0);
  return {opcode, 8'(field), 16'd0, value};
endfunction

function automatic logic [255:0] alist(input logic [63:0] a0, input logic [63:0] a1 = 0,
                                       input logic [63:0] a2 = 0, input logic [63:0] a3 = 0);
  return {a3, a2, a1, a0};
endfunction

function automatic logic [127:0] instr(input int apply_addr, input int write_addr,
                                       input bit apply_en, input bit write_en, input bit clear,
                                       input bit meta_en, input bit goto_en, input int goto_tbl,
                                       input logic [31:0] meta_value = 0,
                                       input logic [31:0] meta_mask = 0);
  logic [127:0] w;
  w = '0;
  w[7:0]   = 8'(apply_addr);
  w[15:8]  = 8'(write_addr);
  w[16]    = apply_en;
  w[17]    = write_en;
  w[18]    = clear;
  w[19]    = meta_en;
  w[20]    = goto_en;
  w[22:21] = 2'(goto_tbl);
  w[63:32] = meta_value;
  w[95:64] = meta_mask;
  return w;
endfunction

task automatic load(input int kind, input int tbl, input int entry, input logic [255:0] word);
  loaded_t l;
  l.kind  = kind;
  l.tbl   = tbl;
  l.entry = entry;
  l.word  = word;
  loaded.push_back(l);
  write_word(kind, tbl, entry, word);
endtask

task automatic reload_tables();
  loaded_t l;
  for (int i = 0; i < loaded.size(); i++) begin
    l = loaded[i];
    write_word(l.kind, l.tbl, l.entry, l.word);
  end
endtask

// Distinct entries out of 256
task automatic pick_distinct(input int count, output int picks[$]);
  bit used[256];
  int e;
  picks.delete();
  for (int i = 0; i < 256; i++) used[i] = 1'b0;
  while (picks.size() < count) begin
    e = urange(0, 255);
    if (!used[e]) begin
      used[e] = 1'b1;
      picks.push_back(e);
    end
  end
endtask

// ----------------------------------------------------------------------------
// Random image: every opcode, unknown opcodes, reserved flags set
// ----------------------------------------------------------------------------

function automatic logic [15:0] rnd_flags();
  return chance(20) ? 16'(rnd32()) : 16'd0;
endfunction

function automatic logic [63:0] rnd_other_action();
  logic [7:0] opcodes[8];
  opcodes = '{OP_NOP, OP_OUTPUT, OP_GROUP, OP_SET_QUEUE, OP_COPY_TTL_OUT, OP_COPY_TTL_IN,
              OP_DEC_TTL, 8'h0A};
  opcodes[7] = 8'(urange(8'h0A, 8'hFF));
  return {opcodes[urange(0, 7)], 8'(urange(0, 255)), rnd_flags(), rnd32()};
endfunction

// At most one push and one pop, so the net shift moves by one tag per list
function automatic logic [255:0] rnd_apply_list();
  logic [255:0] w;
  logic [63:0] a;
  int n;
  int p;
  bit pushed;
  bit popped;
  w = '0;
  pushed = 1'b0;
  popped = 1'b0;
  n = urange(1, 4);
  for (int k = 0; k < n; k++) begin
    p = urange(0, 99);
    if (p < 55)                  a = act(OP_SET_FIELD, chance(10) ? 0 : urange(1, 63), rnd32());
    else if (p < 70 && !pushed) begin a = act(OP_PUSH_TAG, 0, rnd32()); pushed = 1'b1; end
    else if (p < 85 && !popped) begin a = act(OP_POP_TAG); popped = 1'b1; end
    else                         a = rnd_other_action();
    a[47:32] = rnd_flags();
    w[64*k +: 64] = a;
  end
  return w;
endfunction

function automatic logic [255:0] rnd_write_list();
  logic [255:0] w;
  logic [7:0] opcodes[8];
  int n;
  int p;
  opcodes = '{OP_OUTPUT, OP_GROUP, OP_SET_QUEUE, OP_PUSH_TAG, OP_POP_TAG, OP_COPY_TTL_OUT,
              OP_COPY_TTL_IN, OP_DEC_TTL};
  w = '0;
  n = urange(2, 4);
  for (int k = 0; k < n; k++) begin
    p = urange(0, 99);
    if (p < 60)      w[64*k +: 64] = act(OP_SET_FIELD, chance(5) ? 0 : slot_fields[urange(0, 15)], rnd32());
    else if (p < 90) w[64*k +: 64] = act(opcodes[urange(0, 7)], 0, rnd32());
    else             w[64*k +: 64] = rnd_other_action();
  end
  return w;
endfunction

function automatic logic [127:0] rnd_instr(input int tbl);
  bit apply_en;
  bit write_en;
  bit goto_en;
  int goto_tbl;
  apply_en = chance(75);
  write_en = chance(80);
  goto_en  = chance(tbl < 3 ? 85 : 10);
  goto_tbl = (tbl < 3 && chance(90)) ? urange(tbl + 1, 3) : urange(0, tbl);
  return instr(apply_en ? ab0_live[urange(0, ab0_live.size() - 1)] : urange(0, 255),
               write_en ? ab1_live[urange(0, ab1_live.size() - 1)] : urange(0, 255),
               apply_en, write_en, chance(10), chance(60), goto_en, goto_tbl,
               rnd32(), rnd32());
endfunction

task automatic load_random_tables(input int entries, input int words, input int force_tag = 0);
  int picks[$];
  int tag;
  bit used[64];
  int f;

  // Offsets: the TTL stays inside the vector for a net shift of up to five tags
  tag = force_tag != 0 ? force_tag : (chance(66) ? 12 : 16);
  write_config(tag, tag + (chance(66) ? 10 : 14));
  for (int i = 0; i < 64; i++) begin
    if (chance(10)) write_field(i, urange(58, 63), urange(1, 4));
    else            write_field(i, urange(0, 55), urange(1, 4));
    used[i] = 1'b0;
  end
  for (int i = 0; i < 16; i++) begin
    do f = urange(1, 63); while (used[f]);
    used[f] = 1'b1;
    slot_fields[i] = f;
  end

  pick_distinct(words, picks);
  ab0_live = picks;
  foreach (picks[i]) load(2, 0, picks[i], rnd_apply_list());
  pick_distinct(words, picks);
  ab1_live = picks;
  foreach (picks[i]) load(3, 0, picks[i], rnd_write_list());
  for (int t = 0; t < 4; t++) begin
    pick_distinct(entries, picks);
    live_entries[t] = picks;
    foreach (picks[i]) load(1, t, picks[i], {128'd0, rnd_instr(t)});
  end
endtask

// ----------------------------------------------------------------------------
// Workload image: a four-table L2/L3 pipeline with Ethernet and IPv4 headers
// ----------------------------------------------------------------------------

localparam int F_ETH_DST_HI = 1;
localparam int F_ETH_DST_LO = 2;
localparam int F_ETH_SRC_HI = 3;
localparam int F_ETH_SRC_LO = 4;
localparam int F_ETHERTYPE  = 5;
localparam int F_IP_DSCP    = 6;
localparam int F_IP_TTL     = 7;
localparam int F_IP_PROTO   = 8;
localparam int F_IP_SRC     = 9;
localparam int F_IP_DST     = 10;
localparam int F_L4_SRC     = 11;
localparam int F_L4_DST     = 12;

function automatic logic [511:0] workload_header();
  logic [511:0] h;
  h = rnd_hdr();
  h[511-8*12 -: 16] = chance(20) ? 16'h8100 : 16'h0800;
  h[511-8*14 -: 8]  = 8'h45;
  h[511-8*22 -: 8]  = chance(5) ? 8'(urange(0, 1)) : 8'(urange(2, 255));
  h[511-8*23 -: 8]  = chance(70) ? 8'd17 : 8'd6;
  return h;
endfunction

task automatic load_workload_tables();
  int q;
  write_config(12, 22);
  write_field(F_ETH_DST_HI, 0, 4);
  write_field(F_ETH_DST_LO, 4, 2);
  write_field(F_ETH_SRC_HI, 6, 4);
  write_field(F_ETH_SRC_LO, 10, 2);
  write_field(F_ETHERTYPE, 12, 2);
  write_field(F_IP_DSCP, 15, 1);
  write_field(F_IP_TTL, 22, 1);
  write_field(F_IP_PROTO, 23, 1);
  write_field(F_IP_SRC, 26, 4);
  write_field(F_IP_DST, 30, 4);
  write_field(F_L4_SRC, 34, 2);
  write_field(F_L4_DST, 36, 2);
  for (int i = 13; i < 64; i++) write_field(i, urange(0, 47), urange(1, 4));

  // Apply lists: tagging, rewrites of MAC and IP fields
  ab0_live.delete();
  ab1_live.delete();
  for (int a = 0; a < 16; a++) begin
    case (a % 4)
      0: load(2, 0, a, alist(act(OP_PUSH_TAG, 0, {16'h8100, 4'h0, 12'(urange(1, 4094))}),
                             act(OP_SET_FIELD, F_IP_DSCP, rnd32())));
      1: load(2, 0, a, alist(act(OP_SET_FIELD, F_ETH_DST_HI, rnd32()),
                             act(OP_SET_FIELD, F_ETH_DST_LO, rnd32()),
                             act(OP_SET_FIELD, F_ETH_SRC_HI, rnd32()),
                             act(OP_SET_FIELD, F_ETH_SRC_LO, rnd32())));
      2: load(2, 0, a, alist(act(OP_SET_FIELD, F_IP_DST, rnd32()),
                             act(OP_SET_FIELD, F_L4_DST, rnd32())));
      default: load(2, 0, a, alist(act(OP_POP_TAG), act(OP_SET_FIELD, F_IP_SRC, rnd32())));
    endcase
    ab0_live.push_back(a);
  end

  // Write lists: queue, TTL, forwarding
  for (int w = 0; w < 16; w++) begin
    q = urange(0, 7);
    case (w % 4)
      0: load(3, 0, w, alist(act(OP_SET_QUEUE, 0, q), act(OP_SET_FIELD, F_IP_DSCP, rnd32())));
      1: load(3, 0, w, alist(act(OP_DEC_TTL), act(OP_SET_FIELD, F_ETH_SRC_HI, rnd32()),
                             act(OP_SET_FIELD, F_ETH_SRC_LO, rnd32())));
      2: load(3, 0, w, alist(act(OP_OUTPUT, 0, urange(0, 63)), act(OP_SET_FIELD, F_IP_DST, rnd32())));
      default: load(3, 0, w, alist(act(OP_GROUP, 0, urange(0, 1023)), act(OP_COPY_TTL_OUT),
                                   act(OP_SET_FIELD, F_L4_SRC, rnd32())));
    endcase
    ab1_live.push_back(w);
  end

  // Instructions: classification, L2, L3, egress
  for (int t = 0; t < 4; t++) begin
    live_entries[t].delete();
    for (int e = 0; e < 16; e++) begin
      int entry;
      entry = 16 * e + t;
      live_entries[t].push_back(entry);
      case (t)
        0: load(1, 0, entry, {128'd0, instr(4 * urange(0, 3) + (e % 2 == 0 ? 0 : 1), 4 * urange(0, 3),
                                            1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1,
                                            {24'd0, 8'(e)}, 32'h0000_00FF)});
        1: load(1, 1, entry, {128'd0, instr(4 * urange(0, 3) + 1, 4 * urange(0, 3) + (e < 2 ? 2 : 1),
                                            1'b1, 1'b1, 1'b0, 1'b1, e >= 2, 2,
                                            {16'd0, 8'(e), 8'd0}, 32'h0000_FF00)});
        2: load(1, 2, entry, {128'd0, instr(4 * urange(0, 3) + 2, 4 * urange(0, 3) + 1,
                                            1'b1, 1'b1, e == 5, 1'b1, e >= 2, 3,
                                            rnd32(), 32'hFFFF_0000)});
        default: load(1, 3, entry, {128'd0, instr(4 * urange(0, 3) + (e % 2 == 0 ? 3 : 2),
                                                  4 * urange(0, 3) + (e % 3 == 0 ? 3 : 2),
                                                  1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 0)});
      endcase
    end
  end
endtask

// ----------------------------------------------------------------------------
// Directed image and packets with results worked out by hand
// ----------------------------------------------------------------------------

// Bytes 0x80 to 0xBF, so every move is visible
function automatic logic [511:0] ramp_header();
  logic [511:0] h;
  for (int i = 0; i < 64; i++) h[511-8*i -: 8] = 8'h80 + 8'(i);
  return h;
endfunction

function automatic logic [511:0] with_bytes(input logic [511:0] h, input int at,
                                            input logic [7:0] b[$]);
  logic [511:0] r;
  r = h;
  foreach (b[i]) r[511-8*(at+i) -: 8] = b[i];
  return r;
endfunction

function automatic logic [511:0] with_word(input logic [511:0] h, input int at, input logic [31:0] value);
  logic [511:0] r;
  r = h;
  r[511-8*at -: 32] = value;
  return r;
endfunction

task automatic add_directed(input int i0, input int i1, input int i2, input int i3,
                            input bit check = 1'b0, input logic [511:0] want = '0,
                            input int want_drop = 0, input bit bypass = 1'b0);
  directed_t d;
  d.hdr       = ramp_header();
  d.index[0]  = i0;
  d.index[1]  = i1;
  d.index[2]  = i2;
  d.index[3]  = i3;
  d.check     = check;
  d.want_hdr  = want;
  d.want_drop = want_drop;
  d.bypass    = bypass;
  directed_q.push_back(d);
endtask

function automatic void check_directed(input int h);
  directed_t d;
  d = directed_live[h];
  pkt_kind[h] = PKT_NONE;
  directed_done++;
  if (!d.check) return;
  if (dp_hdr !== d.want_hdr)
    bench_error($sformatf("directed packet %0d/%0d/%0d/%0d: dp_hdr\n    seen %0128h\n    want %0128h",
                          d.index[0], d.index[1], d.index[2], d.index[3], dp_hdr, d.want_hdr));
  if (dp_drop !== 1'(d.want_drop))
    bench_error($sformatf("directed packet %0d: dp_drop %b, expected %0d", d.index[0], dp_drop,
                          d.want_drop));
endfunction

localparam logic [31:0] TOP_SLOT_VALUE   = 32'hA5C3_3C5A;
localparam logic [31:0] CLEARED_VALUE[2] = '{32'h2468_ACE0, 32'h1357_9BDF};

function automatic logic [31:0] slot_value(input int k);
  return {8'h50 + 8'(k), 8'h60 + 8'(k), 8'h70 + 8'(k), 8'h40 + 8'(k)};
endfunction

task automatic load_directed_tables();
  write_config(12, 22);
  write_field(1, 14, 2);
  write_field(2, 2, 1);
  write_field(3, 30, 4);
  write_field(4, 62, 4);
  write_field(5, 11, 2);
  for (int f = 6; f < 18; f++) write_field(f, 34 + f, 1);
  for (int f = 18; f < 26; f++) write_field(f, 32 + 4 * (f - 18), 4);
  for (int f = 26; f < 64; f++) write_field(f, 0, 1);

  // Apply lists
  load(2, 0, 1, alist(act(OP_SET_FIELD, 1, 32'h0000AAAA), act(OP_POP_TAG)));
  load(2, 0, 2, alist(act(OP_PUSH_TAG, 0, 32'h81000064), act(OP_SET_FIELD, 1, 32'h0000BBBB)));
  load(2, 0, 3, alist(act(OP_POP_TAG), act(OP_PUSH_TAG, 0, 32'h88A8000A)));
  load(2, 0, 4, alist(act(OP_PUSH_TAG, 0, 32'h810000C8)));
  load(2, 0, 5, alist(act(OP_SET_FIELD, 1, 32'h0000CCCC)));
  load(2, 0, 6, alist({OP_SET_FIELD, 8'd4, 16'hFFFF, 32'h11223344},
                      {OP_SET_FIELD, 8'd0, 16'h0000, 32'hFFFFFFFF},
                      {OP_OUTPUT, 8'd0, 16'h1234, 32'd5}, {OP_DEC_TTL, 8'd0, 16'h0000, 32'd0}));
  load(2, 0, 7, alist(act(OP_SET_FIELD, 2, 32'h00000055)));
  load(2, 0, 8, alist(act(OP_SET_FIELD, 5, 32'h0000EEEE), act(OP_PUSH_TAG, 0, 32'h8100ABCD),
                      act(OP_SET_FIELD, 5, 32'h00001111), act(OP_SET_FIELD, 1, 32'h00002222)));
  load(2, 0, 9, alist(act(OP_POP_TAG), act(OP_POP_TAG), act(OP_POP_TAG)));
  load(2, 0, 10, alist(act(OP_POP_TAG), act(OP_POP_TAG)));
  load(2, 0, 11, alist(act(OP_PUSH_TAG, 0, 32'h81000123)));

  // Write lists
  load(3, 0, 1, alist(act(OP_COPY_TTL_IN), act(OP_POP_TAG), act(OP_OUTPUT, 0, 9)));
  load(3, 0, 2, alist(act(OP_SET_FIELD, 3, 32'hDEADBEEF), act(OP_OUTPUT, 0, 3)));
  load(3, 0, 3, alist(act(OP_SET_FIELD, 6, 32'hA6), act(OP_SET_FIELD, 7, 32'hA7),
                      act(OP_SET_FIELD, 8, 32'hA8), act(OP_SET_FIELD, 9, 32'hA9)));
  load(3, 0, 4, alist(act(OP_SET_FIELD, 10, 32'hAA), act(OP_SET_FIELD, 11, 32'hAB),
                      act(OP_SET_FIELD, 12, 32'hAC), act(OP_SET_FIELD, 6, 32'hF6)));
  load(3, 0, 5, alist(act(OP_GROUP, 0, 7), act(OP_OUTPUT, 0, 4), act(OP_SET_QUEUE, 0, 2)));
  load(3, 0, 6, alist(act(OP_DEC_TTL), act(OP_COPY_TTL_OUT), act(OP_PUSH_TAG, 0, 32'h81000FFF)));
  load(3, 0, 7, alist(act(OP_SET_FIELD, 13, 32'hAD), act(OP_SET_FIELD, 14, 32'hAE),
                      act(OP_SET_FIELD, 15, 32'hAF), act(OP_OUTPUT, 0, 1)));
  load(3, 0, 8, alist(act(OP_OUTPUT, 0, 1), act(OP_SET_QUEUE, 0, 5), act(OP_SET_FIELD, 2, 32'h77)));
  load(3, 0, 9, alist(act(OP_SET_QUEUE, 0, 6)));
  load(3, 0, 10, alist(act(8'h0A, 0, 11), act(8'hFF, 3, 12), act(OP_OUTPUT, 0, 2), act(OP_NOP, 3, 7)));
  load(3, 0, 11, alist(act(OP_OUTPUT, 0, 8), act(OP_GROUP, 0, 9), act(OP_OUTPUT, 0, 10)));
  load(3, 0, 12, alist(act(OP_PUSH_TAG, 0, 32'h81003E01), act(OP_COPY_TTL_OUT), act(OP_OUTPUT, 0, 2)));
  load(3, 0, 13, alist(act(OP_POP_TAG), act(OP_PUSH_TAG, 0, 32'h88A87B02), act(OP_COPY_TTL_OUT),
                       act(OP_DEC_TTL)));
  load(3, 0, 14, alist(act(OP_SET_FIELD, 18, 32'h0), act(OP_SET_FIELD, 19, 32'h0),
                       act(OP_SET_FIELD, 20, 32'h0), act(OP_SET_FIELD, 21, 32'h0)));
  load(3, 0, 15, alist(act(OP_SET_FIELD, 22, 32'h0), act(OP_SET_FIELD, 23, 32'h0),
                       act(OP_SET_FIELD, 24, 32'h0), act(OP_SET_FIELD, 25, 32'h0)));
  load(3, 0, 16, alist(act(OP_SET_FIELD, 18, 32'hFFFFFFFF), act(OP_SET_FIELD, 19, 32'hFFFFFFFF),
                       act(OP_SET_FIELD, 20, 32'hFFFFFFFF), act(OP_SET_FIELD, 21, 32'hFFFFFFFF)));
  load(3, 0, 17, alist(act(OP_OUTPUT, 0, 3)));
  load(3, 0, 18, alist(act(OP_SET_FIELD, 22, 32'hFFFFFFFF), act(OP_SET_FIELD, 23, 32'hFFFFFFFF),
                       act(OP_SET_FIELD, 24, 32'hFFFFFFFF), act(OP_SET_FIELD, 25, 32'hFFFFFFFF)));
  load(3, 0, 19, alist(act(OP_COPY_TTL_OUT), act(OP_DEC_TTL), act(OP_OUTPUT, 0, 4)));
  load(3, 0, 20, alist(act(OP_POP_TAG), act(OP_COPY_TTL_OUT), act(OP_DEC_TTL), act(OP_OUTPUT, 0, 5)));
  load(3, 0, 25, alist(act(OP_POP_TAG), act(OP_PUSH_TAG, 0, 32'h8100C639), act(OP_COPY_TTL_OUT),
                       act(OP_OUTPUT, 0, 7)));
  load(3, 0, 26, alist(act(OP_POP_TAG), act(OP_PUSH_TAG, 0, 32'h7EFF39C6), act(OP_COPY_TTL_OUT),
                       act(OP_OUTPUT, 0, 7)));
  load(3, 0, 27, alist(act(OP_COPY_TTL_OUT), act(OP_DEC_TTL), act(OP_OUTPUT, 0, 7)));
  load(3, 0, 28, alist(act(OP_COPY_TTL_IN), act(OP_OUTPUT, 0, 7)));
  load(3, 0, 29, alist(act(OP_OUTPUT, 0, 6)));

  // Instructions
  load(1, 0, 1,  {128'd0, instr(1, 1, 1, 1, 0, 0, 0, 0)});
  load(1, 0, 2,  {128'd0, instr(2, 5, 1, 1, 0, 0, 0, 0)});
  load(1, 0, 3,  {128'd0, instr(3, 6, 1, 1, 0, 0, 0, 0)});
  load(1, 0, 4,  {128'd0, instr(4, 0, 1, 0, 0, 1, 1, 1, 32'h11112222, 32'hFFFF0000)});
  load(1, 1, 4,  {128'd0, instr(5, 2, 1, 1, 0, 1, 0, 0, 32'h0000ABCD, 32'h0000FFFF)});
  load(1, 0, 5,  {128'd0, instr(0, 0, 0, 0, 0, 0, 1, 0)});
  load(1, 0, 6,  {128'd0, instr(7, 0, 1, 0, 0, 0, 1, 2)});
  load(1, 2, 6,  {128'd0, instr(0, 0, 0, 0, 0, 0, 1, 1)});
  load(1, 0, 7,  {128'd0, instr(0, 3, 0, 1, 0, 0, 1, 1)});
  load(1, 1, 7,  {128'd0, instr(0, 4, 0, 1, 0, 0, 1, 2)});
  load(1, 2, 7,  {128'd0, instr(0, 7, 0, 1, 0, 0, 0, 0)});
  load(1, 0, 8,  {128'd0, instr(0, 8, 0, 1, 0, 1, 1, 2, 32'hFFFFFFFF, 32'h0000FFFF)});
  load(1, 2, 8,  {128'd0, instr(0, 9, 0, 1, 1, 1, 0, 0, 32'h12345678, 32'hFF00FF00)});
  load(1, 0, 9,  {128'd0, instr(6, 0, 1, 0, 0, 0, 0, 0)});
  load(1, 0, 10, {128'd0, instr(1, 1, 0, 0, 0, 0, 0, 3)});
  load(1, 0, 11, {128'd0, instr(0, 10, 0, 1, 0, 0, 0, 0)});
  load(1, 0, 12, {128'd0, instr(0, 0, 0, 0, 0, 0, 1, 3)});
  load(1, 3, 12, {128'd0, instr(0, 11, 0, 1, 0, 0, 1, 3)});
  load(1, 0, 13, {128'd0, instr(0, 0, 0, 0, 0, 0, 1, 1)});
  load(1, 1, 13, {128'd0, instr(0, 0, 0, 0, 0, 0, 1, 0)});
  load(1, 0, 14, {128'd0, instr(8, 11, 1, 1, 0, 0, 0, 0)});
  load(1, 0, 15, {128'd0, instr(9, 12, 1, 1, 0, 0, 0, 0)});
  load(1, 0, 16, {128'd0, instr(10, 17, 1, 1, 0, 0, 1, 1)});
  load(1, 1, 16, {128'd0, instr(0, 13, 0, 1, 0, 0, 0, 0)});
  load(1, 0, 17, {128'd0, instr(0, 14, 0, 1, 0, 0, 1, 1)});
  load(1, 1, 17, {128'd0, instr(0, 15, 0, 1, 0, 0, 1, 2)});
  load(1, 2, 17, {128'd0, instr(0, 29, 0, 1, 0, 0, 0, 0)});
  load(1, 0, 18, {128'd0, instr(0, 16, 0, 1, 0, 0, 1, 1)});
  load(1, 1, 18, {128'd0, instr(0, 18, 0, 1, 0, 0, 1, 3)});
  load(1, 3, 18, {128'd0, instr(0, 29, 0, 1, 0, 0, 0, 0)});
  load(1, 0, 19, {128'd0, instr(11, 19, 1, 1, 0, 0, 0, 0)});
  load(1, 0, 20, {128'd0, instr(11, 20, 1, 1, 0, 0, 0, 0)});
  for (int e = 25; e <= 28; e++) load(1, 0, e, {128'd0, instr(0, e, 0, 1, 0, 0, 0, 0)});
  for (int t = 0; t < 4; t++) begin
    live_entries[t].delete();
    live_entries[t].push_back(1);
  end

  // Every slot in use: fields 18 to 25 fill up to eight slots with four-byte
  // values, then the top slot's field is set again and field 6 finds no slot.
  // The other packet clears the full set and writes two fields.
  load(3, 0, 40, alist(act(OP_SET_FIELD, 18, slot_value(0)), act(OP_SET_FIELD, 19, slot_value(1)),
                       act(OP_SET_FIELD, 20, slot_value(2)), act(OP_SET_FIELD, 21, slot_value(3))));
  load(3, 0, 41, alist(act(OP_SET_FIELD, 22, slot_value(4)), act(OP_SET_FIELD, 23, slot_value(5)),
                       act(OP_SET_FIELD, 24, slot_value(6)), act(OP_SET_FIELD, 25, slot_value(7))));
  load(3, 0, 42, alist(act(OP_SET_FIELD, 17 + SET_FIELD_SLOTS, TOP_SLOT_VALUE),
                       act(OP_SET_FIELD, 6, 32'h000000EE), act(OP_OUTPUT, 0, 11)));
  load(3, 0, 43, alist(act(OP_SET_FIELD, 24, CLEARED_VALUE[0]), act(OP_SET_FIELD, 19, CLEARED_VALUE[1]),
                       act(OP_OUTPUT, 0, 12)));
  for (int e = 40; e <= 41; e++) begin
    load(1, 0, e, {128'd0, instr(0, 40, 0, 1, 0, 0, 1, 1)});
    load(1, 1, e, {128'd0, instr(0, 41, 0, 1, 0, 0, 1, 2)});
  end
  load(1, 2, 40, {128'd0, instr(0, 42, 0, 1, 0, 0, 0, 0)});
  load(1, 2, 41, {128'd0, instr(0, 43, 0, 1, 1, 0, 0, 0)});

  // Four-table chain: four new fields at every hit, dropped once the slots are full
  for (int t = 0; t < 4; t++) begin
    load(3, 0, 21 + t, alist(act(OP_SET_FIELD, 26 + 4 * t, rnd32()), act(OP_SET_FIELD, 27 + 4 * t, rnd32()),
                             act(OP_SET_FIELD, 28 + 4 * t, rnd32()), act(OP_SET_FIELD, 29 + 4 * t, rnd32())));
    load(1, t, 21, {128'd0, instr(0, 21 + t, 0, 1, 0, 0, t < 3, t + 1)});
  end
endtask

// ----------------------------------------------------------------------------
// Exit push near the end of the vector
// ----------------------------------------------------------------------------

localparam logic [31:0] END_PUSH_TAG   = 32'hA1A2_A3A4;
localparam int          END_PUSH_ENTRY = 30;

// Push and output in the action set, no goto
task automatic load_end_push_entry();
  load(3, 0, END_PUSH_ENTRY, alist(act(OP_PUSH_TAG, 0, END_PUSH_TAG), act(OP_OUTPUT, 0, 1)));
  load(1, 0, END_PUSH_ENTRY, {128'd0, instr(0, END_PUSH_ENTRY, 0, 1, 0, 0, 0, 0)});
endtask

// Ramp header after a push at offset; tag bytes beyond byte 63 are lost
function automatic logic [511:0] ramp_pushed(input int offset, input logic [31:0] tag);
  logic [511:0] h;
  for (int i = 0; i < 64; i++) begin
    if (i < offset)          h[511-8*i -: 8] = 8'h80 + 8'(i);
    else if (i < offset + 4) h[511-8*i -: 8] = tag[31-8*(i-offset) -: 8];
    else                     h[511-8*i -: 8] = 8'h80 + 8'(i - 4);
  end
  return h;
endfunction
