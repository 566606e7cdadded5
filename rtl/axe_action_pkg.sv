// ============================================================================
// axe_action_pkg.sv: action, context and header operation types
// ============================================================================

package axe_action_pkg;

  localparam int SLOTS = axe_pkg::SET_FIELD_SLOTS;

  // --------------------------------------------------------------------------
  // Action set and context
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [31:0] value;
  } item_t;

  typedef struct packed {
    logic [7:0]  field;
    logic [31:0] value;
  } slot_t;

  // Field order is the bank layout: meta in bits [31:0] of bank 0
  typedef struct packed {
    slot_t [SLOTS-1:0] slot;
    logic              copy_ttl_out;
    logic              copy_ttl_in;
    logic              dec_ttl;
    logic              pop;
    item_t             push;
    item_t             queue;
    item_t             group;
    item_t             port;
    logic signed [7:0] shift;
    logic [31:0]       meta;
  } context_t;

  localparam int CONTEXT_WIDTH = $bits(context_t);

  // --------------------------------------------------------------------------
  // Decoded action
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        set_field;
    logic        push;
    logic        pop;
    logic        port;
    logic        group;
    logic        queue;
    logic        copy_ttl_out;
    logic        copy_ttl_in;
    logic        dec_ttl;
    logic [7:0]  field;
    logic [31:0] value;
  } action_t;

  // --------------------------------------------------------------------------
  // Header byte operation
  // --------------------------------------------------------------------------

  // Bytes place..place+3 take value[31:24]..value[7:0] where lanes is set
  typedef struct packed {
    logic [3:0]        lanes;
    logic signed [8:0] place;
    logic [31:0]       value;
  } overlay_t;

  // The same with place split into one-hot eighths (high, from -8) and
  // byte within the eighth (low), for a decode of one gate per byte
  typedef struct packed {
    logic [3:0]        lanes;
    logic [8:0]        high;
    logic [7:0]        low;
    logic [31:0]       value;
  } hot_overlay_t;

  // A push also moves the bytes from tag offset + 4 on, a pop the bytes
  // from the tag offset on.
  typedef struct packed {
    logic              push;
    logic              pop;
    overlay_t          overlay;
  } byte_op_t;

  typedef struct packed {
    logic              push;
    logic              pop;
    hot_overlay_t      overlay;
  } hot_byte_op_t;

  // --------------------------------------------------------------------------
  // Byte operations on the header vector
  // --------------------------------------------------------------------------

  // Byte i of the header is bits [511-8i -: 8], so it sits at index 63-i.
  // Masks from_tag and past_tag hold bit i for i >= TAG_OFFSET and
  // i >= TAG_OFFSET + 4.

  function automatic hot_overlay_t make_hot(input overlay_t op);
    hot_overlay_t h;
    logic signed [8:0] eighth;
    eighth  = (op.place >>> 3) + 9'sd1;
    h.lanes = op.lanes;
    h.value = op.value;
    h.low   = 8'b1 << op.place[2:0];
    h.high  = ((op.place >= -9'sd8) && (op.place <= 9'sd63)) ? 9'b1 << eighth[3:0] : 9'b0;
    return h;
  endfunction

  function automatic logic [511:0] overlay(input logic [511:0] header, input overlay_t op);
    logic [63:0][7:0] out;
    out = header;
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 4; j++)
        if (op.lanes[j] && (op.place == 9'(i - j)))
          out[63-i] = op.value[31 - 8*j -: 8];
    return out;
  endfunction

  function automatic logic [511:0] overlay_hot(input logic [511:0] header, input hot_overlay_t op);
    logic [63:0][7:0] out;
    out = header;
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 4; j++)
        if (op.lanes[j] && op.high[(i - j + 8) / 8] && op.low[(i - j + 8) % 8])
          out[63-i] = op.value[31 - 8*j -: 8];
    return out;
  endfunction

  function automatic logic [511:0] tag_shift(input logic [511:0] header, input logic push,
                                             input logic pop, input logic [63:0] from_tag,
                                             input logic [63:0] past_tag);
    logic [63:0][7:0] in;
    logic [63:0][7:0] out;
    in = header;
    for (int i = 0; i < 64; i++) begin
      out[63-i] = in[63-i];
      if (pop && from_tag[i])
        out[63-i] = (i < 60) ? in[(123 - i) % 64] : 8'd0;
      if (push && past_tag[i])
        out[63-i] = in[(67 - i) % 64];
    end
    return out;
  endfunction

  function automatic logic [511:0] byte_op(input logic [511:0] header, input byte_op_t op,
                                           input logic [63:0] from_tag, input logic [63:0] past_tag);
    return overlay(tag_shift(header, op.push, op.pop, from_tag, past_tag), op.overlay);
  endfunction

  function automatic logic [511:0] hot_byte_op(input logic [511:0] header, input hot_byte_op_t op,
                                               input logic [63:0] from_tag, input logic [63:0] past_tag);
    return overlay_hot(tag_shift(header, op.push, op.pop, from_tag, past_tag), op.overlay);
  endfunction

  function automatic logic [127:0] tag_masks(input logic [5:0] tag);
    logic [63:0] from_tag;
    logic [63:0] past_tag;
    for (int i = 0; i < 64; i++) begin
      from_tag[i] = i >= int'(tag);
      past_tag[i] = i >= int'(tag) + 4;
    end
    return {from_tag, past_tag};
  endfunction

  // --------------------------------------------------------------------------
  // Write-Actions reduced per type
  // --------------------------------------------------------------------------

  // Entry k holds the first SET_FIELD of a field in list order, with the
  // value of the last one and the number of SET_FIELD actions on it.
  typedef struct packed {
    item_t             port;
    item_t             group;
    item_t             queue;
    item_t             push;
    logic              pop;
    logic              copy_ttl_out;
    logic              copy_ttl_in;
    logic              dec_ttl;
    logic [3:0]        field_valid;
    logic [3:0][7:0]   field;
    logic [3:0][31:0]  value;
    logic [3:0][2:0]   count;
  } write_set_t;

  // --------------------------------------------------------------------------
  // Instruction word fields kept past the fetch
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        apply_en;
    logic        write_en;
    logic        clear;
    logic        meta_en;
    logic        goto_en;
    logic [1:0]  goto_table;
    logic [31:0] meta_value;
    logic [31:0] meta_mask;
  } instruction_t;

endpackage
