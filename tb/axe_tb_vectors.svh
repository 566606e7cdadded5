// ============================================================================
// axe_tb_vectors.svh: replay of the reference model's vector files
// ============================================================================

localparam int VEC_LINES = 4096;
localparam int VEC_REGS  = 2048;

localparam int REG_END     = 0;
localparam int REG_WRITE   = 1;
localparam int REG_READ    = 2;
localparam int REG_TRAFFIC = 3;
localparam int REG_SLOTS   = 4;
localparam int REG_LINES   = 5;

logic [551:0] vec_stim [VEC_LINES];
logic [663:0] vec_exp  [VEC_LINES];
logic [87:0]  vec_regs [VEC_REGS];
int           vec_lines;
int           vec_line;
int           vec_take_lh;
int           vec_map [256];
bit           vec_slipped;

// ----------------------------------------------------------------------------
// Per-cycle hooks of the core engine
// ----------------------------------------------------------------------------

function automatic void vector_drive();
  logic [551:0] rec;
  drv_valid = 1'b0;
  drv_take  = 1'b0;
  if (vec_slipped || vec_line >= vec_lines) return;
  rec         = vec_stim[vec_line];
  drv_line    = vec_line;
  vec_line++;
  drv_take    = rec[545];
  vec_take_lh = int'(rec[543:536]);
  if (!rec[544]) return;
  drv_valid  = 1'b1;
  drv_tbl    = int'(rec[529:528]);
  drv_index  = int'(rec[527:520]);
  drv_hdr    = rec[511:0];
  drv_handle = rec[546] ? free_handle() : vec_map[rec[519:512]];
  if (drv_handle < 0) begin
    bench_error($sformatf("vector line %0d: no free handle for a hit on a free handle", drv_line));
    drv_valid = 1'b0;
  end
endfunction

function automatic void vector_bind(input int h);
  vec_map[vec_take_lh] = h;
endfunction

function automatic void vector_slip(input string why);
  if (vec_slipped) return;
  bench_error($sformatf("vector replay left its schedule at line %0d: %s", drv_line, why));
  vec_slipped = 1'b1;
endfunction

// The scoreboard's outcome against the reference model's
function automatic void vector_result(input int kind, input out_t r);
  logic [663:0] w;
  string s;
  if (traffic_mode != TRAFFIC_VECTORS || drv_line < 0) return;
  w = vec_exp[drv_line];
  s = "";
  if (int'(w[663:656]) != kind) s = $sformatf(" kind %0d, model %0d", kind, w[663:656]);
  else if (kind == KIND_NXT) begin
    if (r.tbl != w[649:648]) s = {s, " table"};
    if (r.meta != w[647:616]) s = {s, " meta"};
    if (r.hdr != w[511:0])    s = {s, " hdr"};
  end
  else if (kind == KIND_DP) begin
    if ({r.q_v, r.grp_v, r.port_v, r.drop} != w[611:608]) s = {s, " flags"};
    if (r.port_v && r.port != w[607:576]) s = {s, " port"};
    if (r.grp_v && r.grp != w[575:544])   s = {s, " group"};
    if (r.q_v && r.q != w[543:512])       s = {s, " queue"};
    if (r.hdr != w[511:0])                s = {s, " hdr"};
  end
  if (s != "")
    bench_error($sformatf("vector line %0d: scoreboard and reference model differ:%s", drv_line, s));
endfunction

// ----------------------------------------------------------------------------
// Register operations and replay
// ----------------------------------------------------------------------------

task automatic vector_register_write(input logic [15:0] addr, input logic [31:0] data);
  if (addr == ADDR_CONFIG) write_config(int'(data[5:0]), int'(data[13:8]));
  else if (addr >= 16'h0100 && addr < 16'h0200)
    write_field(int'(addr[7:2]), int'(data[5:0]), int'(data[9:8]) + 1);
  else ahb_write(addr, data);
endtask

// One set of files for each slot count, named after it
task automatic run_vectors();
  logic [87:0] op;
  int kind;
  int seen_slots;
  int seen_traffic;
  longint deadline;
  string stem;
  stem = $sformatf("tests/cases/vectors_s%0d", SET_FIELD_SLOTS);
  for (int i = 0; i < VEC_REGS; i++) vec_regs[i] = '0;
  $readmemh({stem, "_regs.hex"}, vec_regs);
  $readmemh({stem, "_stim.hex"}, vec_stim);
  $readmemh({stem, "_expect.hex"}, vec_exp);
  seen_slots   = 0;
  seen_traffic = 0;
  vec_slipped  = 1'b0;

  for (int i = 0; i < VEC_REGS; i++) begin
    op   = vec_regs[i];
    kind = int'(op[87:80]);
    case (kind)
      REG_END: break;
      REG_SLOTS: begin
        seen_slots++;
        if (int'(op[63:32]) != SET_FIELD_SLOTS) begin
          bench_error($sformatf("%s_regs.hex made for %0d set-field slots, package has %0d",
                                stem, op[63:32], SET_FIELD_SLOTS));
          return;
        end
      end
      REG_WRITE: vector_register_write(op[79:64], op[63:32]);
      REG_READ:  ahb_check(op[79:64], op[63:32], op[31:0], "vector read-back");
      REG_LINES: vec_lines = int'(op[63:32]);
      REG_TRAFFIC: begin
        seen_traffic++;
        wait_quiet_bubbles();
        @(posedge core_clk);
        vec_line     = 0;
        traffic_mode = TRAFFIC_VECTORS;
        deadline     = core_cycle + vec_lines + 200;
        while ((vec_line < vec_lines && !vec_slipped) || outstanding > 0) begin
          @(posedge core_clk);
          if (core_cycle > deadline) begin
            bench_error("vector replay did not finish");
            break;
          end
        end
        traffic_mode = TRAFFIC_OFF;
        repeat (20) @(posedge core_clk);
      end
      default: bench_error($sformatf("vector register file: unknown operation %0d", kind));
    endcase
  end
  if (seen_slots != 1) bench_error($sformatf("%s_regs.hex does not name its slot count once", stem));
  if (seen_traffic != 1) bench_error($sformatf("%s_regs.hex holds no traffic step", stem));
  $display("vectors: %0d lines replayed, %0d nxt, %0d dp", vec_line, nxt_seen, dp_seen);
endtask
