// ============================================================================
// axe_aset.sv: action set merge and metadata write
// ============================================================================

module axe_aset
  import axe_pkg::*;
  import axe_action_pkg::*;
(
  input  logic [3:0]      clk,
  input  logic            rst,
  input  logic            test_en,

  // c3
  input  logic            live3,
  input  logic            first_table3,
  input  context_t        context3,
  input  instruction_t    instruction3,
  input  action_t [3:0]   write3,
  input  logic signed [7:0] apply_shift3,

  // c4
  input  logic            live4,
  output context_t        context5,
  output logic signed [7:0] shift4,
  output logic            push4,
  output logic            pop4,

  output logic [15:0]     slot_drop
);

  localparam int BASE_GROUP  = 1;
  localparam int MERGE_GROUP = 1;

  // --------------------------------------------------------------------------
  // Base context (c3)
  // --------------------------------------------------------------------------

  // Table 0 starts from the empty context whatever the banks or the bypass
  // hold. Clear-Actions keep the metadata and the net shift.
  context_t base3;
  context_t base4;

  always_comb begin
    base3 = first_table3 ? '0 : context3;
    if (instruction3.clear) begin
      base3.slot         = '0;
      base3.copy_ttl_out = 1'b0;
      base3.copy_ttl_in  = 1'b0;
      base3.dec_ttl      = 1'b0;
      base3.pop          = 1'b0;
      base3.push         = '0;
      base3.queue        = '0;
      base3.group        = '0;
      base3.port         = '0;
    end
    if (instruction3.meta_en)
      base3.meta = (base3.meta & ~instruction3.meta_mask)
                 | (instruction3.meta_value & instruction3.meta_mask);
    base3.shift = base3.shift + apply_shift3;
  end

  // --------------------------------------------------------------------------
  // Write-Actions per type (c3)
  // --------------------------------------------------------------------------

  write_set_t writes3;
  write_set_t writes4;

  always_comb begin
    writes3 = '0;
    for (int k = 0; k < 4; k++) begin
      if (write3[k].port)  writes3.port  = '{valid: 1'b1, value: write3[k].value};
      if (write3[k].group) writes3.group = '{valid: 1'b1, value: write3[k].value};
      if (write3[k].queue) writes3.queue = '{valid: 1'b1, value: write3[k].value};
      if (write3[k].push)  writes3.push  = '{valid: 1'b1, value: write3[k].value};
      writes3.pop          |= write3[k].pop;
      writes3.copy_ttl_out |= write3[k].copy_ttl_out;
      writes3.copy_ttl_in  |= write3[k].copy_ttl_in;
      writes3.dec_ttl      |= write3[k].dec_ttl;
    end

    // A field keeps the slot order of its first SET_FIELD and takes the
    // value of its last one.
    for (int k = 0; k < 4; k++) begin
      logic first;
      first = write3[k].set_field;
      for (int j = 0; j < k; j++)
        if (write3[j].set_field && (write3[j].field == write3[k].field)) first = 1'b0;
      writes3.field_valid[k] = first;
      writes3.field[k]       = write3[k].field;
      writes3.value[k]       = write3[k].value;
      writes3.count[k]       = 3'd1;
      for (int j = k + 1; j < 4; j++) begin
        if (write3[j].set_field && (write3[j].field == write3[k].field)) begin
          writes3.value[k] = write3[j].value;
          writes3.count[k] = writes3.count[k] + 3'd1;
        end
      end
    end
  end

  axe_bank #(.WIDTH(CONTEXT_WIDTH + $bits(write_set_t))) u_stage4 (
    .clk (clk[BASE_GROUP]), .enable (live3), .test_en (test_en),
    .d ({base3, writes3}), .q ({base4, writes4})
  );

  // --------------------------------------------------------------------------
  // Merge (c4)
  // --------------------------------------------------------------------------

  context_t             merged4;
  logic [3:0][SLOTS-1:0] match;
  logic [3:0][SLOTS-1:0] place;
  logic [3:0]           fresh;
  logic [3:0]           dropped;
  logic [SLOTS-1:0]     empty;

  always_comb begin
    logic [2:0] rank;
    logic [3:0] empty_rank;

    merged4 = base4;
    if (writes4.port.valid)  merged4.port  = writes4.port;
    if (writes4.group.valid) merged4.group = writes4.group;
    if (writes4.queue.valid) merged4.queue = writes4.queue;
    if (writes4.push.valid)  merged4.push  = writes4.push;
    merged4.pop          = base4.pop          | writes4.pop;
    merged4.copy_ttl_out = base4.copy_ttl_out | writes4.copy_ttl_out;
    merged4.copy_ttl_in  = base4.copy_ttl_in  | writes4.copy_ttl_in;
    merged4.dec_ttl      = base4.dec_ttl      | writes4.dec_ttl;

    for (int s = 0; s < SLOTS; s++)
      empty[s] = (base4.slot[s].field == 8'd0);

    // Fields already in a slot
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < SLOTS; s++)
        match[k][s] = writes4.field_valid[k] && (base4.slot[s].field == writes4.field[k]);
      fresh[k] = writes4.field_valid[k] && !(|match[k]);
    end

    // New fields take the empty slots in order
    rank = '0;
    for (int k = 0; k < 4; k++) begin
      empty_rank = '0;
      for (int s = 0; s < SLOTS; s++) begin
        place[k][s] = fresh[k] && empty[s] && (empty_rank == {1'b0, rank});
        empty_rank  = empty_rank + {3'd0, empty[s]};
      end
      dropped[k] = fresh[k] && !(|place[k]);
      rank       = rank + {2'd0, fresh[k]};
    end

    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (match[k][s]) merged4.slot[s].value = writes4.value[k];
        if (place[k][s]) merged4.slot[s] = '{field: writes4.field[k], value: writes4.value[k]};
      end
    end
  end

  assign shift4 = base4.shift;
  assign push4  = merged4.push.valid;
  assign pop4   = merged4.pop;

  axe_bank #(.WIDTH(CONTEXT_WIDTH)) u_context5 (
    .clk (clk[MERGE_GROUP]), .enable (live4), .test_en (test_en),
    .d (merged4), .q (context5)
  );

  // --------------------------------------------------------------------------
  // SLOT_DROP counter
  // --------------------------------------------------------------------------

  // Drops are summed a cycle later, out of the merge path
  logic [3:0]       dropped5;
  logic [3:0][2:0]  count5;
  logic [2:0]       drop_count5;

  always_ff @(posedge clk[MERGE_GROUP]) begin
    if (rst) dropped5 <= '0;
    else     dropped5 <= live4 ? dropped : 4'd0;
  end

  axe_bank #(.WIDTH(12)) u_count5 (
    .clk (clk[MERGE_GROUP]), .enable (live4), .test_en (test_en),
    .d (writes4.count), .q (count5)
  );

  always_comb begin
    drop_count5 = '0;
    for (int k = 0; k < 4; k++)
      if (dropped5[k]) drop_count5 = drop_count5 + count5[k];
  end

  axe_counter #(.STEP_WIDTH(3)) u_slot_drop (
    .clk (clk[MERGE_GROUP]), .rst (rst), .test_en (test_en), .amount (drop_count5), .count (slot_drop)
  );

endmodule
