// ============================================================================
// axe_fetch.sv: instruction and action-list fetch
// ============================================================================

module axe_fetch
  import axe_pkg::*;
  import axe_action_pkg::*;
(
  input  logic                clk,
  input  logic                fold_clk,
  input  logic                rst,
  input  logic                test_en,

  // Hit in c1 and c2
  input  logic                valid1,
  input  logic [1:0]          table1,
  input  logic [7:0]          index1,
  input  logic                live2,
  input  logic [1:0]          table2,

  // Instruction and decoded actions in c3
  output instruction_t        instruction3,
  output action_t [3:0]       apply3,
  output action_t [3:0]       write3,

  // Configuration bank port
  input  logic                mem_req,
  input  logic                mem_write,
  input  logic [2:0]          mem_bank,
  input  logic [7:0]          mem_addr,
  input  logic [255:0]        mem_wdata,
  output logic                mem_ack,
  output logic [255:0]        mem_rdata,
  output logic                bubble,

  // Memory BIST
  input  bist_ctl_t           bist,
  output logic [6*32-1:0]     bist_fold,
  output logic [5:0]          bist_fail
);

  // --------------------------------------------------------------------------
  // Configuration access sequence
  // --------------------------------------------------------------------------

  // step[0]: hit_ready low, step[1]: bubble at the instruction banks,
  // step[2]: bubble at the action banks, step[3]: action bank data out
  logic [3:0] step;
  logic       port_ib;
  logic       port_ab0;
  logic       port_ab1;

  assign bubble   = mem_req && (step == 4'b0000);
  assign port_ib  = !mem_bank[2];
  assign port_ab0 = mem_bank[2] && !mem_bank[0];
  assign port_ab1 = mem_bank[2] &&  mem_bank[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      step    <= '0;
      mem_ack <= 1'b0;
    end else begin
      step    <= {step[2:0], bubble};
      mem_ack <= (step[1] && port_ib) || (step[2] && !port_ib);
    end
  end

  // --------------------------------------------------------------------------
  // Instruction banks (c1 address, c2 data)
  // --------------------------------------------------------------------------

  logic [3:0][127:0] ib_rdata;
  logic [127:0]      ib_word;

  for (genvar t = 0; t < 4; t++) begin : g_ib
    logic ib_port;
    assign ib_port = step[1] && port_ib && (mem_bank[1:0] == 2'(t));

    axe_sram_ib u_bank (
      .clk       (clk),
      .fold_clk  (fold_clk),
      .ce        ((valid1 && (table1 == 2'(t))) || ib_port),
      .we        (ib_port && mem_write),
      .addr      (step[1] ? mem_addr : index1),
      .wdata     (mem_wdata[127:0]),
      .rdata     (ib_rdata[t]),
      .bist      (bist),
      .bist_fold (bist_fold[32*t +: 32]),
      .bist_fail (bist_fail[t])
    );
  end

  assign ib_word = ib_rdata[table2];

  // --------------------------------------------------------------------------
  // Action-list banks (c2 address, c3 data)
  // --------------------------------------------------------------------------

  logic [255:0] ab0_rdata;
  logic [255:0] ab1_rdata;

  axe_sram_ab u_apply_bank (
    .clk       (clk),
    .ce        (live2 || (step[2] && port_ab0)),
    .we        (step[2] && port_ab0 && mem_write),
    .addr      (step[2] ? mem_addr : ib_word[7:0]),
    .wdata     (mem_wdata),
    .rdata     (ab0_rdata),
    .bist      (bist),
    .bist_fold (bist_fold[32*4 +: 32]),
    .bist_fail (bist_fail[4])
  );

  axe_sram_ab u_write_bank (
    .clk       (clk),
    .ce        (live2 || (step[2] && port_ab1)),
    .we        (step[2] && port_ab1 && mem_write),
    .addr      (step[2] ? mem_addr : ib_word[15:8]),
    .wdata     (mem_wdata),
    .rdata     (ab1_rdata),
    .bist      (bist),
    .bist_fold (bist_fold[32*5 +: 32]),
    .bist_fail (bist_fail[5])
  );

  assign mem_rdata = port_ib  ? {128'b0, ib_rdata[mem_bank[1:0]]} :
                     port_ab1 ? ab1_rdata : ab0_rdata;

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  instruction_t instruction2;

  assign instruction2.apply_en   = ib_word[16];
  assign instruction2.write_en   = ib_word[17];
  assign instruction2.clear      = ib_word[18];
  assign instruction2.meta_en    = ib_word[19];
  assign instruction2.goto_en    = ib_word[20];
  assign instruction2.goto_table = ib_word[22:21];
  assign instruction2.meta_value = ib_word[63:32];
  assign instruction2.meta_mask  = ib_word[95:64];

  axe_bank #(.WIDTH($bits(instruction_t))) u_instruction3 (
    .clk     (clk),
    .enable  (live2),
    .test_en (test_en),
    .d       (instruction2),
    .q       (instruction3)
  );

  // --------------------------------------------------------------------------
  // Action decode
  // --------------------------------------------------------------------------

  function automatic action_t decode(input logic [63:0] word, input logic enable);
    action_t a;
    logic [7:0] opcode;
    opcode         = word[63:56];
    a.field        = word[55:48];
    a.value        = word[31:0];
    a.set_field    = enable && (opcode == OP_SET_FIELD) && (word[55:48] != 8'd0);
    a.push         = enable && (opcode == OP_PUSH_TAG);
    a.pop          = enable && (opcode == OP_POP_TAG);
    a.port         = enable && (opcode == OP_OUTPUT);
    a.group        = enable && (opcode == OP_GROUP);
    a.queue        = enable && (opcode == OP_SET_QUEUE);
    a.copy_ttl_out = enable && (opcode == OP_COPY_TTL_OUT);
    a.copy_ttl_in  = enable && (opcode == OP_COPY_TTL_IN);
    a.dec_ttl      = enable && (opcode == OP_DEC_TTL);
    return a;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_decode
    assign apply3[k] = decode(ab0_rdata[64*k +: 64], instruction3.apply_en);
    assign write3[k] = decode(ab1_rdata[64*k +: 64], instruction3.write_en);
  end

endmodule
