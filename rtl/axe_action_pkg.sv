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

  // Bytes place..place+3 take value[31:24]..value[7:0] where lanes is set.
  // A push also moves the bytes from tag offset + 4 on, a pop the bytes from
  // the tag offset on.
  typedef struct packed {
    logic              push;
    logic              pop;
    logic [3:0]        lanes;
    logic signed [8:0] place;
    logic [31:0]       value;
  } byte_op_t;

  // --------------------------------------------------------------------------
  // Byte operation on the header vector
  // --------------------------------------------------------------------------

  // Byte i of the header is bits [511-8i -: 8], so it sits at index 63-i.
  function automatic logic [511:0] byte_op(input logic [511:0] header, input byte_op_t op,
                                           input logic [5:0] tag);
    logic [63:0][7:0] in;
    logic [63:0][7:0] out;
    in = header;
    for (int i = 0; i < 64; i++) begin
      out[63-i] = in[63-i];
      if (op.pop && (i >= int'(tag)))
        out[63-i] = (i < 60) ? in[(123 - i) % 64] : 8'd0;
      if (op.push && (i >= int'(tag) + 4))
        out[63-i] = in[(67 - i) % 64];
      for (int j = 0; j < 4; j++)
        if (op.lanes[j] && (op.place == 9'(i - j)))
          out[63-i] = op.value[31 - 8*j -: 8];
    end
    return out;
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
