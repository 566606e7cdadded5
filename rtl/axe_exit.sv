// ============================================================================
// axe_exit.sv: action set rewrite and deparser port
// ============================================================================

module axe_exit
  import axe_pkg::*;
  import axe_action_pkg::*;
(
  input  logic [3:0]          clk,
  input  logic                rst_port,
  input  logic                test_en,

  // Hit state
  input  logic [7:4]          live,
  input  logic [7:4]          forward,
  input  logic [7:5]          illegal,
  input  logic [6:0]          handle7,

  // Context and header
  input  logic signed [7:0]   shift4,
  input  logic                push4,
  input  logic                pop4,
  input  context_t            context5,
  input  context_t            context6,
  input  context_t            context7,
  input  logic [511:0]        header6,

  // Configuration
  input  logic [5:0]          tag_offset,
  input  logic [5:0]          ttl_offset,
  input  logic [63:0][7:0]    field_table,

  // Deparser port
  output logic                dp_valid,
  output logic [6:0]          dp_handle,
  output logic [511:0]        dp_hdr,
  output logic                dp_drop,
  output logic [32:0]         dp_port,
  output logic [32:0]         dp_group,
  output logic [32:0]         dp_queue
);

  localparam int PLACE_GROUP  = 1;
  localparam int PLAN_GROUP   = 2;
  localparam int LOOKUP_GROUP = 2;
  localparam int MASK_GROUP   = 2;
  localparam int HEADER_GROUP = 3;
  localparam int SLOT_GROUP   = 2;
  localparam int PORT_GROUP   = 3;

  logic [7:4] leave;

  assign leave = live & ~forward;

  // --------------------------------------------------------------------------
  // Tag offset masks
  // --------------------------------------------------------------------------

  logic [63:0] from_tag;
  logic [63:0] past_tag;
  logic [63:0] outer_hot;
  logic        outer_ok;
  logic [16:0] tag_hot;

  always_ff @(posedge clk[MASK_GROUP]) begin
    {from_tag, past_tag} <= tag_masks(tag_offset);
    outer_hot            <= 64'b1 << (7'(tag_offset) + 7'd3);
    outer_ok             <= tag_offset <= 6'd60;
    tag_hot              <= {9'b1 << ({1'b0, tag_offset[5:3]} + 4'd1), 8'b1 << tag_offset[2:0]};
  end

  // --------------------------------------------------------------------------
  // Inner TTL places (c4)
  // --------------------------------------------------------------------------

  // The inner TTL before the pop and push stands at base. After them it
  // stands at base, base + 4 or base - 4, and is read from base wherever
  // the bytes moved, from the tag where it falls into a pushed tag, and in
  // place where it lies before the tag offset.
  typedef struct packed {
    logic              push;
    logic              pop;
    logic              ok_in;
    logic              ok_out;
    logic [5:0]        inner_in;
    logic [5:0]        inner_out;
    logic              source_base;
    logic              source_tag;
    logic [1:0]        source_lane;
    logic              source_zero;
    logic [5:0]        source;
    logic signed [8:0] shift;
  } place_t;

  place_t place4;
  place_t place5;

  always_comb begin
    logic              moved;
    logic              push_only;
    logic              pop_only;
    logic signed [8:0] ttl;
    logic signed [8:0] tag;
    logic signed [8:0] base;
    logic signed [8:0] inner_out;
    logic signed [8:0] source;
    logic              at_tag;
    logic              past_tag4;

    ttl       = 9'(ttl_offset);
    tag       = 9'(tag_offset);
    moved     = ttl_offset >= tag_offset;
    push_only = push4 && !pop4;
    pop_only  = pop4 && !push4;
    base      = moved ? ttl + 9'(shift4) : ttl;
    at_tag    = base >= tag;
    past_tag4 = base >= tag + 9'sd4;

    inner_out          = base;
    source             = base;
    place4.source_tag  = 1'b0;
    place4.source_lane = 2'(base - tag);
    if (moved && push_only) begin
      inner_out          = base + 9'sd4;
      place4.source_tag  = !at_tag && (base >= tag - 9'sd4);
      place4.source_lane = 2'(base + 9'sd4 - tag);
      if (!at_tag) source = inner_out;
    end
    if (moved && pop_only) begin
      inner_out = base - 9'sd4;
      if (!past_tag4) source = inner_out;
    end
    if (moved && push4 && pop4)
      place4.source_tag = at_tag && !past_tag4;

    place4.push        = push4;
    place4.pop         = pop4;
    place4.ok_in       = (base >= 0) && (base <= 63);
    place4.ok_out      = (inner_out >= 0) && (inner_out <= 63);
    place4.inner_in    = base[5:0];
    place4.inner_out   = inner_out[5:0];
    place4.source      = source[5:0];
    place4.source_base = source == base;
    place4.source_zero = source > 63;
    place4.shift       = 9'(shift4) + (push4 ? 9'sd4 : 9'sd0) - (pop4 ? 9'sd4 : 9'sd0);
  end

  axe_bank #(.WIDTH($bits(place_t))) u_place5 (
    .clk (clk[PLACE_GROUP]), .enable (leave[4]), .test_en (test_en),
    .d (place4), .q (place5)
  );

  // --------------------------------------------------------------------------
  // TTL and tag plan (c5)
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic              copy_in;
    logic              copy_out;
    logic              dec;
    logic              push;
    logic              pop;
    logic [5:0]        inner_in;
    logic [5:0]        inner_out;
    logic              source_tag;
    logic [1:0]        source_lane;
    logic              source_zero;
    logic              source_outer;
    logic [5:0]        source;
  } plan_t;

  plan_t plan5;
  plan_t plan6;

  always_comb begin
    logic run;
    run = !illegal[5];
    plan5.copy_in      = run && context5.copy_ttl_in && place5.ok_in && outer_ok;
    plan5.copy_out     = run && context5.copy_ttl_out && place5.ok_out && outer_ok;
    plan5.dec          = run && context5.dec_ttl && place5.ok_out;
    plan5.push         = run && place5.push;
    plan5.pop          = run && place5.pop;
    plan5.inner_in     = place5.inner_in;
    plan5.inner_out    = place5.inner_out;
    plan5.source_tag   = place5.source_tag;
    plan5.source_lane  = place5.source_lane;
    plan5.source_zero  = place5.source_zero;
    plan5.source_outer = plan5.copy_in && place5.source_base;
    plan5.source       = place5.source;
  end

  axe_bank #(.WIDTH($bits(plan_t))) u_plan6 (
    .clk (clk[PLAN_GROUP]), .enable (leave[5]), .test_en (test_en),
    .d (plan5), .q (plan6)
  );

  // --------------------------------------------------------------------------
  // TTL, pop and push (c6)
  // --------------------------------------------------------------------------

  logic [511:0] header7;
  logic [511:0] rewritten6;

  always_comb begin
    logic [63:0][7:0] in;
    logic [63:0][7:0] out;
    logic [7:0]       outer;
    logic [7:0]       ttl;
    logic [7:0]       ttl_less;
    hot_byte_op_t     tag_op;

    in    = header6;
    outer = '0;
    for (int i = 0; i < 64; i++)
      if (outer_hot[i]) outer = in[63-i];

    // Copy TTL in
    out = in;
    if (plan6.copy_in) out[~plan6.inner_in] = outer;

    // Pop then push: both together only replace the tag
    tag_op.push          = plan6.push && !plan6.pop;
    tag_op.pop           = plan6.pop && !plan6.push;
    tag_op.overlay.lanes = plan6.push ? 4'b1111 : 4'b0000;
    tag_op.overlay.high  = tag_hot[16:8];
    tag_op.overlay.low   = tag_hot[7:0];
    tag_op.overlay.value = context6.push.value;
    out = hot_byte_op(out, tag_op, from_tag, past_tag);

    // Copy TTL out, then decrement
    if (plan6.source_tag)
      ttl = context6.push.value[31 - 8*plan6.source_lane -: 8];
    else if (plan6.source_zero)
      ttl = 8'd0;
    else if (plan6.source_outer)
      ttl = outer;
    else
      ttl = in[~plan6.source];
    ttl_less = (ttl == 8'd0) ? 8'd0 : ttl - 8'd1;

    for (int i = 0; i < 64; i++)
      if (plan6.copy_out && outer_hot[i]) out[63-i] = ttl;
    if (plan6.dec) out[~plan6.inner_out] = ttl_less;

    rewritten6 = out;
  end

  axe_bank #(.WIDTH(512)) u_header7 (
    .clk (clk[HEADER_GROUP]), .enable (leave[6]), .test_en (test_en),
    .d (rewritten6), .q (header7)
  );

  // --------------------------------------------------------------------------
  // Set-field slot places (c5) and one-hot places (c6)
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]        lanes;
    logic signed [8:0] place;
  } slot_place_t;

  slot_place_t [SLOTS-1:0]  slot5;
  slot_place_t [SLOTS-1:0]  slot6;
  hot_overlay_t [SLOTS-1:0] slot_hot6;
  hot_overlay_t [SLOTS-1:0] slot7;

  always_comb begin
    logic [5:0] offset;
    logic [1:0] length;
    for (int s = 0; s < SLOTS; s++) begin
      offset         = field_table[context5.slot[s].field[5:0]][5:0];
      length         = field_table[context5.slot[s].field[5:0]][7:6];
      slot5[s].lanes = (!illegal[5] && (context5.slot[s].field != 8'd0))
                     ? (4'b1111 >> (2'd3 - length)) : 4'b0000;
      slot5[s].place = (offset >= tag_offset) ? 9'(offset) + place5.shift : 9'(offset);
    end
  end

  axe_bank #(.WIDTH(SLOTS * $bits(slot_place_t))) u_slot6 (
    .clk (clk[LOOKUP_GROUP]), .enable (leave[5]), .test_en (test_en),
    .d (slot5), .q (slot6)
  );

  // A field of L bytes takes the low L bytes of the value, first byte first
  always_comb begin
    overlay_t op;
    for (int s = 0; s < SLOTS; s++) begin
      op.lanes     = slot6[s].lanes;
      op.place     = slot6[s].place;
      op.value     = context6.slot[s].value;
      if (!slot6[s].lanes[1]) op.value = op.value << 24;
      else if (!slot6[s].lanes[2]) op.value = op.value << 16;
      else if (!slot6[s].lanes[3]) op.value = op.value << 8;
      slot_hot6[s] = make_hot(op);
    end
  end

  axe_bank #(.WIDTH(SLOTS * $bits(hot_overlay_t))) u_slot7 (
    .clk (clk[SLOT_GROUP]), .enable (leave[6]), .test_en (test_en),
    .d (slot_hot6), .q (slot7)
  );

  // --------------------------------------------------------------------------
  // Set-field slots and deparser port (c7)
  // --------------------------------------------------------------------------

  logic [511:0] rewritten7;
  logic         drop7;
  logic         run7;

  always_comb begin
    rewritten7 = header7;
    for (int s = 0; s < SLOTS; s++)
      rewritten7 = overlay_hot(rewritten7, slot7[s]);
  end

  assign run7  = !illegal[7];
  assign drop7 = illegal[7] || (!context7.port.valid && !context7.group.valid);

  always_ff @(posedge clk[PORT_GROUP]) begin
    if (rst_port) dp_valid <= 1'b0;
    else          dp_valid <= leave[7];
  end

  axe_bank #(.WIDTH(7 + 512 + 1 + 3 * 33)) u_port (
    .clk (clk[PORT_GROUP]), .enable (leave[7]), .test_en (test_en),
    .d ({handle7, rewritten7, drop7,
         run7 && context7.port.valid && !context7.group.valid, context7.port.value,
         run7 && context7.group.valid, context7.group.value,
         run7 && context7.queue.valid, context7.queue.value}),
    .q ({dp_handle, dp_hdr, dp_drop, dp_port, dp_group, dp_queue})
  );

endmodule
