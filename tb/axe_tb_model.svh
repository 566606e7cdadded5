// ============================================================================
// axe_tb_model.svh: scoreboard model of the executor, per hit
// ============================================================================

// ----------------------------------------------------------------------------
// Types
// ----------------------------------------------------------------------------

typedef struct packed {
  logic [31:0]                          meta;
  logic signed [7:0]                    shift;
  logic                                 out_v;
  logic [31:0]                          out;
  logic                                 grp_v;
  logic [31:0]                          grp;
  logic                                 q_v;
  logic [31:0]                          q;
  logic                                 push_v;
  logic [31:0]                          push;
  logic                                 pop;
  logic                                 ttl_out;
  logic                                 ttl_in;
  logic                                 dec_ttl;
  logic [SET_FIELD_SLOTS-1:0][7:0]      sf_id;
  logic [SET_FIELD_SLOTS-1:0][31:0]     sf_val;
} ctx_t;

localparam int KIND_NONE = 0;
localparam int KIND_NXT  = 1;
localparam int KIND_DP   = 2;
localparam int KIND_GOTO = 3;
localparam int KIND_DUP  = 4;
localparam int KIND_FREE = 5;

typedef struct packed {
  logic          valid;
  logic          lenient;
  logic [2:0]    kind;
  logic [6:0]    handle;
  logic [1:0]    tbl;
  logic [31:0]   meta;
  logic          drop;
  logic          port_v;
  logic [31:0]   port;
  logic          grp_v;
  logic [31:0]   grp;
  logic          q_v;
  logic [31:0]   q;
  logic [511:0]  hdr;
} out_t;

// ----------------------------------------------------------------------------
// Mirrored state
// ----------------------------------------------------------------------------

// Tables as hits see them, switched at the bubble of each commit
logic [127:0] ib_hit  [4][256];
logic [255:0] ab0_hit [256];
logic [255:0] ab1_hit [256];

// Tables as software wrote them, for read-back
logic [127:0] ib_sw   [4][256];
logic [255:0] ab0_sw  [256];
logic [255:0] ab1_sw  [256];

logic [5:0]   fld_off [64];
logic [1:0]   fld_len [64];
int           tag_off;
int           ttl_off;

ctx_t         ctx_m   [128];
int           cnt_dup;
int           cnt_free;
int           cnt_goto;
int           cnt_slot;

function automatic void clear_tables();
  for (int t = 0; t < 4; t++) begin
    for (int e = 0; e < 256; e++) begin
      ib_hit[t][e] = '0;
      ib_sw[t][e]  = '0;
    end
  end
  for (int e = 0; e < 256; e++) begin
    ab0_hit[e] = '0;
    ab1_hit[e] = '0;
    ab0_sw[e]  = '0;
    ab1_sw[e]  = '0;
  end
  for (int h = 0; h < 128; h++) ctx_m[h] = '0;
endfunction

function automatic int bump(input int count);
  return (count >= 16'hFFFF) ? 16'hFFFF : count + 1;
endfunction

// ----------------------------------------------------------------------------
// Header operations
// ----------------------------------------------------------------------------

function automatic logic [7:0] hdr_byte(input logic [511:0] hd, input int i);
  return hd[511-8*i -: 8];
endfunction

function automatic int place_of(input int offset, input int shift);
  return (offset >= tag_off) ? offset + shift : offset;
endfunction

function automatic logic [511:0] set_field(input logic [511:0] hd, input logic [7:0] fid,
                                           input logic [31:0] value, input int shift);
  int len;
  int place;
  logic [511:0] r;
  r = hd;
  if (fid == 8'd0) return r;
  len   = int'(fld_len[fid[5:0]]) + 1;
  place = place_of(int'(fld_off[fid[5:0]]), shift);
  for (int j = 0; j < 4; j++)
    if (j < len && place + j >= 0 && place + j < 64)
      r[511-8*(place+j) -: 8] = value[8*(len-1-j) +: 8];
  return r;
endfunction

function automatic logic [511:0] push_tag(input logic [511:0] hd, input logic [31:0] tag);
  logic [511:0] r;
  for (int i = 0; i < 64; i++) begin
    if (i < tag_off)          r[511-8*i -: 8] = hdr_byte(hd, i);
    else if (i < tag_off + 4) r[511-8*i -: 8] = tag[31-8*(i-tag_off) -: 8];
    else                      r[511-8*i -: 8] = hdr_byte(hd, i - 4);
  end
  return r;
endfunction

function automatic logic [511:0] pop_tag(input logic [511:0] hd);
  logic [511:0] r;
  for (int i = 0; i < 64; i++) begin
    if (i < tag_off)     r[511-8*i -: 8] = hdr_byte(hd, i);
    else if (i + 4 < 64) r[511-8*i -: 8] = hdr_byte(hd, i + 4);
    else                 r[511-8*i -: 8] = 8'h00;
  end
  return r;
endfunction

// ----------------------------------------------------------------------------
// Instruction steps
// ----------------------------------------------------------------------------

function automatic void run_apply(inout logic [511:0] hd, inout ctx_t x, input logic [255:0] w);
  logic [63:0] a;
  for (int k = 0; k < 4; k++) begin
    a = w[64*k +: 64];
    case (a[63:56])
      OP_SET_FIELD: hd = set_field(hd, a[55:48], a[31:0], int'(x.shift));
      OP_PUSH_TAG: begin
        hd = push_tag(hd, a[31:0]);
        x.shift = x.shift + 8'sd4;
      end
      OP_POP_TAG: begin
        hd = pop_tag(hd);
        x.shift = x.shift - 8'sd4;
      end
      default: ;
    endcase
  end
endfunction

function automatic void clear_set(inout ctx_t x);
  ctx_t c;
  c       = '0;
  c.meta  = x.meta;
  c.shift = x.shift;
  x       = c;
endfunction

function automatic void merge_write(inout ctx_t x, input logic [255:0] w);
  logic [63:0] a;
  int held;
  int empty;
  for (int k = 0; k < 4; k++) begin
    a = w[64*k +: 64];
    case (a[63:56])
      OP_OUTPUT:       begin x.out_v  = 1'b1; x.out  = a[31:0]; end
      OP_GROUP:        begin x.grp_v  = 1'b1; x.grp  = a[31:0]; end
      OP_SET_QUEUE:    begin x.q_v    = 1'b1; x.q    = a[31:0]; end
      OP_PUSH_TAG:     begin x.push_v = 1'b1; x.push = a[31:0]; end
      OP_POP_TAG:      x.pop     = 1'b1;
      OP_COPY_TTL_OUT: x.ttl_out = 1'b1;
      OP_COPY_TTL_IN:  x.ttl_in  = 1'b1;
      OP_DEC_TTL:      x.dec_ttl = 1'b1;
      OP_SET_FIELD: if (a[55:48] != 8'd0) begin
        held  = -1;
        empty = -1;
        for (int s = SET_FIELD_SLOTS - 1; s >= 0; s--) begin
          if (x.sf_id[s] == a[55:48]) held = s;
          if (x.sf_id[s] == 8'd0)     empty = s;
        end
        if (held >= 0)       x.sf_val[held] = a[31:0];
        else if (empty >= 0) begin
          x.sf_id[empty]  = a[55:48];
          x.sf_val[empty] = a[31:0];
        end
        else cnt_slot = bump(cnt_slot);
      end
      default: ;
    endcase
  end
endfunction

// TTL places are kept inside the vector by every table the bench loads
function automatic void run_exit(inout logic [511:0] hd, input ctx_t x, inout out_t r);
  int shift;
  int inner;
  int outer;
  logic [7:0] v;
  shift = int'(x.shift);
  outer = tag_off + 3;

  // TTL in, pop, push
  if (x.ttl_in) hd[511-8*place_of(ttl_off, shift) -: 8] = hdr_byte(hd, outer);
  if (x.pop) begin
    hd = pop_tag(hd);
    shift -= 4;
  end
  if (x.push_v) begin
    hd = push_tag(hd, x.push);
    shift += 4;
  end

  // TTL out, decrement
  inner = place_of(ttl_off, shift);
  if (x.ttl_out) hd[511-8*outer -: 8] = hdr_byte(hd, inner);
  if (x.dec_ttl) begin
    v = hdr_byte(hd, inner);
    hd[511-8*inner -: 8] = (v == 8'd0) ? 8'd0 : v - 8'd1;
  end

  // Set-field slots
  for (int s = 0; s < SET_FIELD_SLOTS; s++)
    hd = set_field(hd, x.sf_id[s], x.sf_val[s], shift);

  r.grp_v  = x.grp_v;
  r.grp    = x.grp;
  r.port_v = x.out_v && !x.grp_v;
  r.port   = x.out;
  r.q_v    = x.q_v;
  r.q      = x.q;
  r.drop   = !x.out_v && !x.grp_v;
endfunction

// One hit that passed the handle checks; updates context and counters
function automatic out_t execute_hit(input int tbl, input int index, input int h,
                                     input logic [511:0] hdr_in);
  out_t r;
  ctx_t x;
  logic [127:0] iw;
  logic [511:0] hd;
  r        = '0;
  r.valid  = 1'b1;
  r.handle = 7'(h);
  iw       = ib_hit[tbl][index];
  x        = (tbl == 0) ? ctx_t'('0) : ctx_m[h];
  hd       = hdr_in;

  if (iw[16]) run_apply(hd, x, ab0_hit[iw[7:0]]);
  if (iw[18]) clear_set(x);
  if (iw[17]) merge_write(x, ab1_hit[iw[15:8]]);
  if (iw[19]) x.meta = (x.meta & ~iw[95:64]) | (iw[63:32] & iw[95:64]);

  if (iw[20] && int'(iw[22:21]) > tbl) begin
    r.kind = 3'(KIND_NXT);
    r.tbl  = iw[22:21];
    r.meta = x.meta;
    r.hdr  = hd;
    ctx_m[h] = x;
  end
  else if (iw[20]) begin
    r.kind = 3'(KIND_GOTO);
    r.drop = 1'b1;
    r.hdr  = hd;
    cnt_goto = bump(cnt_goto);
  end
  else begin
    r.kind = 3'(KIND_DP);
    run_exit(hd, x, r);
    r.hdr = hd;
  end
  return r;
endfunction
