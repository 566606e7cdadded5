// ============================================================================
// axe_apply.sv: field-offset table and Apply-Actions
// ============================================================================

module axe_apply
  import axe_pkg::*;
  import axe_action_pkg::*;
(
  input  logic [3:0]            clk,
  input  logic                  test_en,

  // Header in c1 and stage valid bits
  input  logic [511:0]          header1,
  input  logic                  valid1,
  input  logic [5:2]            live,

  // Apply-Actions and context in c3
  input  action_t [3:0]         apply3,
  input  logic                  first_table3,
  input  logic signed [7:0]     context_shift3,
  output logic signed [7:0]     apply_shift3,

  // Configuration
  input  logic [5:0]            tag_offset,
  input  logic                  fld_we,
  input  logic [5:0]            fld_addr,
  input  logic [7:0]            fld_wdata,
  output logic [7:0]            fld_rdata,
  output logic [63:0][7:0]      field_table,

  // Header after the Apply-Actions (c6)
  output logic [511:0]          header6
);

  localparam int HEADER2_GROUP = 0;
  localparam int HEADER3_GROUP = 1;
  localparam int HEADER4_GROUP = 1;
  localparam int MASK_GROUP    = 2;
  localparam int HEADER5_GROUP = 2;
  localparam int HEADER6_GROUP = 2;
  localparam int FIELD_GROUP   = 3;

  // --------------------------------------------------------------------------
  // Field-offset table
  // --------------------------------------------------------------------------

  for (genvar f = 0; f < 64; f++) begin : g_field
    axe_bank #(.WIDTH(8)) u_entry (
      .clk (clk[FIELD_GROUP]), .enable (fld_we && (fld_addr == 6'(f))), .test_en (test_en),
      .d (fld_wdata), .q (field_table[f])
    );
  end

  assign fld_rdata = field_table[fld_addr];

  // --------------------------------------------------------------------------
  // Header delay (c2 to c4)
  // --------------------------------------------------------------------------

  logic [511:0] header2;
  logic [511:0] header3;
  logic [511:0] header4;

  axe_bank #(.WIDTH(512)) u_header2 (
    .clk (clk[HEADER2_GROUP]), .enable (valid1), .test_en (test_en),
    .d (header1), .q (header2)
  );

  axe_bank #(.WIDTH(512)) u_header3 (
    .clk (clk[HEADER3_GROUP]), .enable (live[2]), .test_en (test_en),
    .d (header2), .q (header3)
  );

  axe_bank #(.WIDTH(512)) u_header4 (
    .clk (clk[HEADER4_GROUP]), .enable (live[3]), .test_en (test_en),
    .d (header3), .q (header4)
  );

  // --------------------------------------------------------------------------
  // Offset resolution (c3)
  // --------------------------------------------------------------------------

  // A field at or behind the tag offset moves with every earlier push and
  // pop of the packet, those earlier in this list included. The shift for
  // each count of earlier moves is formed ahead of the action words.
  byte_op_t [3:0] op3;

  always_comb begin
    logic signed [8:0]       start;
    logic signed [6:0][8:0]  shifted;
    logic signed [3:0]       moves;
    logic signed [8:0]       shift;
    logic [5:0]              offset;
    logic [1:0]              length;

    start = first_table3 ? 9'sd0 : 9'(context_shift3);
    for (int d = 0; d < 7; d++)
      shifted[d] = start + 9'(4 * (d - 3));

    moves = '0;
    for (int k = 0; k < 4; k++) begin
      shift  = shifted[3 + moves];
      offset = field_table[apply3[k].field[5:0]][5:0];
      length = field_table[apply3[k].field[5:0]][7:6];

      op3[k].push          = apply3[k].push;
      op3[k].pop           = apply3[k].pop;
      op3[k].overlay.lanes = 4'b0000;
      op3[k].overlay.place = 9'(offset);
      op3[k].overlay.value = apply3[k].value << {2'd3 - length, 3'b000};

      if (apply3[k].set_field) begin
        op3[k].overlay.lanes = 4'b1111 >> (2'd3 - length);
        if (offset >= tag_offset)
          op3[k].overlay.place = 9'(offset) + shift;
      end
      if (apply3[k].push) begin
        op3[k].overlay.lanes = 4'b1111;
        op3[k].overlay.place = 9'(tag_offset);
        op3[k].overlay.value = apply3[k].value;
      end

      moves = moves + (apply3[k].push ? 4'sd1 : 4'sd0) - (apply3[k].pop ? 4'sd1 : 4'sd0);
    end

    apply_shift3 = 8'(9'(moves) * 9'sd4);
  end

  // --------------------------------------------------------------------------
  // Tag offset masks
  // --------------------------------------------------------------------------

  logic [63:0] from_tag;
  logic [63:0] past_tag;

  always_ff @(posedge clk[MASK_GROUP]) {from_tag, past_tag} <= tag_masks(tag_offset);

  // --------------------------------------------------------------------------
  // Actions 0 and 1 (c4)
  // --------------------------------------------------------------------------

  byte_op_t [3:0]     op4;
  hot_byte_op_t [3:2] op4_hot;
  hot_byte_op_t [3:2] op5;
  logic [511:0]       header5;

  axe_bank #(.WIDTH(4 * $bits(byte_op_t))) u_op4 (
    .clk (clk[HEADER4_GROUP]), .enable (live[3]), .test_en (test_en),
    .d (op3), .q (op4)
  );

  for (genvar k = 2; k < 4; k++) begin : g_hot
    assign op4_hot[k] = '{push: op4[k].push, pop: op4[k].pop, overlay: make_hot(op4[k].overlay)};
  end

  axe_bank #(.WIDTH(512 + 2 * $bits(hot_byte_op_t))) u_header5 (
    .clk (clk[HEADER5_GROUP]), .enable (live[4]), .test_en (test_en),
    .d ({byte_op(byte_op(header4, op4[0], from_tag, past_tag), op4[1], from_tag, past_tag), op4_hot}),
    .q ({header5, op5})
  );

  // --------------------------------------------------------------------------
  // Actions 2 and 3 (c5)
  // --------------------------------------------------------------------------

  axe_bank #(.WIDTH(512)) u_header6 (
    .clk (clk[HEADER6_GROUP]), .enable (live[5]), .test_en (test_en),
    .d (hot_byte_op(hot_byte_op(header5, op5[2], from_tag, past_tag), op5[3], from_tag, past_tag)),
    .q (header6)
  );

endmodule
