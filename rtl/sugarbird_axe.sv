// ============================================================================
// sugarbird_axe.sv: Sugarbird-AXE OpenFlow instruction executor
// ============================================================================

module sugarbird_axe
  import axe_pkg::*;
  import axe_action_pkg::*;
(
  // Match side
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [1:0]   hit_table,
  input  logic [7:0]   hit_index,
  input  logic [6:0]   hit_handle,
  input  logic [511:0] hit_hdr,
  output logic         nxt_valid,
  output logic [1:0]   nxt_table,
  output logic [6:0]   nxt_handle,
  output logic [31:0]  nxt_meta,
  output logic [511:0] nxt_hdr,
  output logic         hnd_valid,
  output logic [6:0]   hnd_id,
  input  logic         hnd_take,

  // Deparser
  output logic         dp_valid,
  output logic [6:0]   dp_handle,
  output logic [511:0] dp_hdr,
  output logic         dp_drop,
  output logic [32:0]  dp_port,
  output logic [32:0]  dp_group,
  output logic [32:0]  dp_queue,
  input  logic         dp_stop,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Test
  input  logic [15:0]  test_scan_in,
  output logic [15:0]  test_scan_out,
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic         test_tdr_sel,
  input  logic         test_tdr_in,
  output logic         test_tdr_out,
  output logic         test_phase,

  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         test_clk,
  input  logic         test_rst_n
);

  localparam int MACROS = 6 + CONTEXT_BANKS;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic [3:0]  clk;
  logic        ahb_clk;
  logic        rst_sync;
  logic [3:0]  rst;
  logic        rst_west;
  logic        rst_east;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [31:0] bist_sig;
  logic        start_port;
  logic        start_ahb;

  // The layout stitches the scan chains and gates their outputs
  assign test_scan_out = '0;

  axe_test u_test (
    .test_clk       (test_clk),
    .test_rst_n_raw (test_rst_n),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .core_clk       (core_clk),
    .ahb_hclk       (ahb_hclk),
    .core_gclk      (clk),
    .ahb_gclk       (ahb_clk),
    .test_tdr_sel   (test_tdr_sel),
    .test_tdr_in    (test_tdr_in),
    .test_tdr_out   (test_tdr_out),
    .test_phase     (test_phase),
    .core_rst       (rst[3]),
    .start_port     (start_port),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .sig            (bist_sig)
  );

  // --------------------------------------------------------------------------
  // Core reset tree
  // --------------------------------------------------------------------------

  // Port valid bits take the synchronizer output itself, so that they fall
  // at the third edge, and stay low until the tree has released.
  axe_reset_sync u_reset_sync (
    .clk       (clk[0]),
    .rst_n_raw (core_rst_n),
    .rst       (rst_sync)
  );

  // Group 2 holds no reset register
  for (genvar g = 0; g < 4; g++) begin : g_reset
    if (g != 2) begin : g_copy
      always_ff @(posedge clk[g]) rst[g] <= rst_sync;
    end else begin : g_none
      assign rst[g] = 1'b0;
    end
  end

  assign rst_west = rst_sync || rst[0];
  assign rst_east = rst_sync || rst[3];

  // --------------------------------------------------------------------------
  // Hit acceptance and input registers (c1)
  // --------------------------------------------------------------------------

  logic         dp_stop_seen;
  logic         bist_hold;
  logic         bubble;
  logic         accept;
  logic         valid1;
  logic [1:0]   table1;
  logic [7:0]   index1;
  logic [6:0]   handle1;
  logic [511:0] header1;

  always_ff @(posedge clk[3]) begin
    if (rst_east) dp_stop_seen <= 1'b0;
    else          dp_stop_seen <= dp_stop;
  end

  always_ff @(posedge clk[0]) begin
    if (rst_west) hit_ready <= 1'b0;
    else          hit_ready <= !bist_hold && !bubble && !dp_stop_seen;
  end

  assign accept = hit_valid && hit_ready;

  always_ff @(posedge clk[0]) begin
    if (rst[0]) valid1 <= 1'b0;
    else        valid1 <= accept;
  end

  axe_bank #(.WIDTH(2 + 8 + 7 + 512)) u_input (
    .clk (clk[0]), .enable (accept), .test_en (test_scan_en),
    .d ({hit_table, hit_index, hit_handle, hit_hdr}),
    .q ({table1, index1, handle1, header1})
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [5:0]   tag_offset;
  logic [5:0]   ttl_offset;
  logic         fld_we;
  logic [5:0]   fld_addr;
  logic [7:0]   fld_wdata;
  logic [7:0]   fld_rdata;
  logic [15:0]  err_dup;
  logic [15:0]  err_free;
  logic [15:0]  err_goto;
  logic [15:0]  slot_drop;
  logic [7:0]   handles_live;
  logic         mem_req;
  logic         mem_write;
  logic [2:0]   mem_bank;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic         mem_ack;
  logic [255:0] mem_rdata;
  bist_ctl_t    bist;

  axe_config u_config (
    .ahb_clk        (ahb_clk),
    .ahb_rst_n_raw  (ahb_hresetn),
    .test_en        (test_scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_clk       (clk[3]),
    .core_rst       (rst[3]),
    .cfg_tag_offset (tag_offset),
    .cfg_ttl_offset (ttl_offset),
    .fld_we         (fld_we),
    .fld_addr       (fld_addr),
    .fld_wdata      (fld_wdata),
    .fld_rdata      (fld_rdata),
    .err_dup        (err_dup),
    .err_free       (err_free),
    .err_goto       (err_goto),
    .slot_drop      (slot_drop),
    .handles_live   (handles_live),
    .bist_active    (bist.sel),
    .mem_req        (mem_req),
    .mem_write      (mem_write),
    .mem_bank       (mem_bank),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata),
    .tr_start       (start_ahb),
    .tr_busy        (bist_busy),
    .tr_done        (bist_done),
    .tr_fail        (bist_fail),
    .tr_sig         (bist_sig)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]    macro_fail;
  logic [MACROS*32-1:0] macro_fold;
  logic [12:0]          engine_fail;
  logic [13*32-1:0]     engine_fold;

  // The engine takes 13 macros. Context banks past the seventh, with more
  // than six slots, share the last input: fails are ORed and folds XORed,
  // as the engine itself combines them.
  always_comb begin
    engine_fail = '0;
    engine_fold = '0;
    for (int m = 0; m < MACROS; m++) begin
      engine_fail[(m < 13) ? m : 12]            |= macro_fail[m];
      engine_fold[32*((m < 13) ? m : 12) +: 32] ^= macro_fold[32*m +: 32];
    end
  end

  axe_mbist u_mbist (
    .clk        (clk[3]),
    .rst        (rst[3]),
    .test_en    (test_scan_en),
    .start_ahb  (start_ahb),
    .start_port (start_port),
    .hold       (bist_hold),
    .bist       (bist),
    .fail_in    (engine_fail),
    .fold_in    (engine_fold),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .sig        (bist_sig)
  );

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------

  // Register group of the instruction banks' BIST folds (132 flops). At six
  // slots group 2 gains the seventh context bank's and the exit's slot
  // registers, so the folds move to group 3 to keep the chains within 5%.
  localparam int FOLD_GROUP = (SET_FIELD_SLOTS > 4) ? 3 : 2;

  logic [8:2]       live;
  logic [8:2][6:0]  handle;
  logic [3:2][1:0]  table_id;
  logic [8:4]       forward;
  logic [8:4]       illegal;
  instruction_t     instruction3;
  action_t [3:0]    apply3;
  action_t [3:0]    write3;
  context_t         context3;
  context_t         context5;
  context_t         context6;
  context_t         context7;
  logic signed [7:0] apply_shift3;
  logic signed [7:0] shift4;
  logic             push4;
  logic             pop4;
  logic [63:0][7:0] field_table;
  logic             first_table3;

  assign first_table3 = (table_id[3] == 2'd0);

  axe_fetch u_fetch (
    .clk          (clk[0]),
    .fold_clk     (clk[FOLD_GROUP]),
    .rst          (rst[0]),
    .test_en      (test_scan_en),
    .valid1       (valid1),
    .table1       (table1),
    .index1       (index1),
    .live2        (live[2]),
    .table2       (table_id[2]),
    .instruction3 (instruction3),
    .apply3       (apply3),
    .write3       (write3),
    .mem_req      (mem_req),
    .mem_write    (mem_write),
    .mem_bank     (mem_bank),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_ack      (mem_ack),
    .mem_rdata    (mem_rdata),
    .bubble       (bubble),
    .bist         (bist),
    .bist_fold    (macro_fold[6*32-1:0]),
    .bist_fail    (macro_fail[5:0])
  );

  axe_goto u_goto (
    .clk          (clk[0]),
    .rst          (rst[0]),
    .rst_port     (rst_west),
    .test_en      (test_scan_en),
    .hnd_take     (hnd_take),
    .hnd_valid    (hnd_valid),
    .hnd_id       (hnd_id),
    .valid1       (valid1),
    .table1       (table1),
    .handle1      (handle1),
    .goto_en3     (instruction3.goto_en),
    .goto_table3  (instruction3.goto_table),
    .live         (live),
    .handle       (handle),
    .table_id     (table_id),
    .forward      (forward),
    .illegal      (illegal),
    .nxt_valid    (nxt_valid),
    .nxt_table    (nxt_table),
    .nxt_handle   (nxt_handle),
    .err_dup      (err_dup),
    .err_free     (err_free),
    .err_goto     (err_goto),
    .handles_live (handles_live)
  );

  axe_context u_context (
    .clk       (clk),
    .rst       (rst[1]),
    .test_en   (test_scan_en),
    .valid1    (valid1),
    .handle1   (handle1),
    .live2     (live[2]),
    .handle2   (handle[2]),
    .context3  (context3),
    .live      (live[7:5]),
    .forward7  (forward[7]),
    .context5  (context5),
    .context6  (context6),
    .context7  (context7),
    .commit8   (live[8] && forward[8]),
    .handle8   (handle[8]),
    .bist      (bist),
    .bist_fold (macro_fold[MACROS*32-1:6*32]),
    .bist_fail (macro_fail[MACROS-1:6])
  );

  assign nxt_meta = context6.meta;

  axe_aset u_aset (
    .clk          (clk),
    .rst          (rst[1]),
    .test_en      (test_scan_en),
    .live3        (live[3]),
    .first_table3 (first_table3),
    .context3     (context3),
    .instruction3 (instruction3),
    .write3       (write3),
    .apply_shift3 (apply_shift3),
    .live4        (live[4]),
    .context5     (context5),
    .shift4       (shift4),
    .push4        (push4),
    .pop4         (pop4),
    .slot_drop    (slot_drop)
  );

  axe_apply u_apply (
    .clk            (clk),
    .test_en        (test_scan_en),
    .header1        (header1),
    .valid1         (valid1),
    .live           (live[5:2]),
    .apply3         (apply3),
    .first_table3   (first_table3),
    .context_shift3 (context3.shift),
    .apply_shift3   (apply_shift3),
    .tag_offset     (tag_offset),
    .fld_we         (fld_we),
    .fld_addr       (fld_addr),
    .fld_wdata      (fld_wdata),
    .fld_rdata      (fld_rdata),
    .field_table    (field_table),
    .header6        (nxt_hdr)
  );

  axe_exit u_exit (
    .clk         (clk),
    .rst_port    (rst_east),
    .test_en     (test_scan_en),
    .live        (live[7:4]),
    .forward     (forward[7:4]),
    .illegal     (illegal[7:5]),
    .handle7     (handle[7]),
    .shift4      (shift4),
    .push4       (push4),
    .pop4        (pop4),
    .context5    (context5),
    .context6    (context6),
    .context7    (context7),
    .header6     (nxt_hdr),
    .tag_offset  (tag_offset),
    .ttl_offset  (ttl_offset),
    .field_table (field_table),
    .dp_valid    (dp_valid),
    .dp_handle   (dp_handle),
    .dp_hdr      (dp_hdr),
    .dp_drop     (dp_drop),
    .dp_port     (dp_port),
    .dp_group    (dp_group),
    .dp_queue    (dp_queue)
  );

endmodule
