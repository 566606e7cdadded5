// ============================================================================
// axe_tb_probes.sv: macro access and counter clock gate checks
// ============================================================================

// ----------------------------------------------------------------------------
// Macro accesses
// ----------------------------------------------------------------------------
// One probe sits on each macro wrapper. Under the BIST select it counts the
// reads and writes of every word and compares them, when the select drops,
// with March C-, which reads and writes each word five times. A run that a
// core reset stops is held to at most five of each. In the functional mode a
// bank is used only where a hit or a configuration bubble reaches it: an
// instruction bank one edge and an action bank two edges after the hit_ready
// cycle, a context bank reads one edge after an accepted hit, at its handle,
// and writes two edges after each nxt transfer, at its handle.

module axe_tb_macro_probe #(
  parameter int WORDS   = 256,
  parameter int STAGE   = 1,
  parameter bit CONTEXT = 1'b0
) (
  input logic                     clk,
  input logic                     sel,
  input logic                     read,
  input logic [$clog2(WORDS)-1:0] read_addr,
  input logic                     write,
  input logic [$clog2(WORDS)-1:0] write_addr
);

  localparam int MARCH_READS  = 5;
  localparam int MARCH_WRITES = 5;
  localparam int HISTORY      = 3;
  localparam int SETTLE       = 16;

  int    reads  [WORDS];
  int    writes [WORDS];
  bit    in_run;
  bit    stopped;
  string where;

  // Port history, index 1 is the previous edge
  bit       accepted   [HISTORY];
  bit       ready      [HISTORY];
  bit [6:0] hit_handle [HISTORY];
  bit [7:0] hit_index  [HISTORY];
  bit       nxt        [HISTORY];
  bit [6:0] nxt_handle [HISTORY];
  int       since_reset;

  function automatic void report(input string text);
    sugarbird_axe_tb.bench_error({where, ": ", text});
  endfunction

  // --------------------------------------------------------------------------
  // BIST run
  // --------------------------------------------------------------------------

  function automatic void judge_run();
    int read_total;
    int write_total;
    int bad;
    int bad_reads;
    int bad_writes;
    read_total  = 0;
    write_total = 0;
    bad         = -1;
    for (int a = 0; a < WORDS; a++) begin
      read_total  += reads[a];
      write_total += writes[a];
      if (bad < 0 && (stopped ? (reads[a] > MARCH_READS || writes[a] > MARCH_WRITES)
                              : (reads[a] != MARCH_READS || writes[a] != MARCH_WRITES)))
        bad = a;
    end
    if (bad >= 0) begin
      bad_reads  = reads[bad];
      bad_writes = writes[bad];
      report($sformatf("%s BIST run: %0d reads and %0d writes over %0d words, word %0d read %0d and written %0d times, where March C- reads %0d and writes %0d%s",
                       stopped ? "stopped" : "complete", read_total, write_total, WORDS,
                       bad, bad_reads, bad_writes, MARCH_READS, MARCH_WRITES,
                       stopped ? " at most" : ""));
    end
    else if (!stopped)
      $display("%t %s: March C- access counts met, %0d reads and %0d writes",
               $realtime, where, read_total, write_total);
  endfunction

  always @(posedge clk) begin
    if (sel === 1'b1) begin
      if (!in_run) begin
        for (int a = 0; a < WORDS; a++) begin
          reads[a]  = 0;
          writes[a] = 0;
        end
        in_run  = 1'b1;
        stopped = 1'b0;
      end
      if (read === 1'b1)  reads[read_addr]++;
      if (write === 1'b1) writes[write_addr]++;
      if (read !== 1'b0 && read !== 1'b1) report("read enable unknown in a BIST run");
      if (write !== 1'b0 && write !== 1'b1) report("write enable unknown in a BIST run");
      if (sugarbird_axe_tb.core_rst_n !== 1'b1) stopped = 1'b1;
    end
    else if (in_run) begin
      in_run = 1'b0;
      judge_run();
    end
  end

  // --------------------------------------------------------------------------
  // Functional mode
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    for (int k = HISTORY - 1; k > 0; k--) begin
      accepted[k]   = accepted[k - 1];
      ready[k]      = ready[k - 1];
      hit_handle[k] = hit_handle[k - 1];
      hit_index[k]  = hit_index[k - 1];
      nxt[k]        = nxt[k - 1];
      nxt_handle[k] = nxt_handle[k - 1];
    end
    accepted[0]   = sugarbird_axe_tb.hit_valid === 1'b1 && sugarbird_axe_tb.hit_ready === 1'b1;
    ready[0]      = sugarbird_axe_tb.hit_ready === 1'b1;
    hit_handle[0] = sugarbird_axe_tb.hit_handle;
    hit_index[0]  = sugarbird_axe_tb.hit_index;
    nxt[0]        = sugarbird_axe_tb.nxt_valid === 1'b1;
    nxt_handle[0] = sugarbird_axe_tb.nxt_handle;

    // Judged from SETTLE edges after a core reset, which empties the pipeline
    if (sugarbird_axe_tb.core_rst_n !== 1'b1) since_reset = 0;
    else if (since_reset >= 0 && since_reset < SETTLE) since_reset++;

    if (since_reset >= SETTLE && sel === 1'b0) begin
      if (read !== 1'b0 && read !== 1'b1) report("read enable unknown");
      if (write !== 1'b0 && write !== 1'b1) report("write enable unknown");

      if (CONTEXT) begin
        if (read === 1'b1 && !accepted[1])
          report($sformatf("context read at %0d with no hit accepted the edge before", read_addr));
        if (read === 1'b1 && accepted[1] && read_addr != hit_handle[1][$clog2(WORDS)-1:0])
          report($sformatf("context read at %0d for a hit on handle %0d", read_addr, hit_handle[1]));
        if (write === 1'b1 && !nxt[2])
          report($sformatf("context write at %0d with no nxt transfer two edges before", write_addr));
        if (nxt[2] && write !== 1'b1)
          report($sformatf("no context write two edges after the nxt transfer of handle %0d", nxt_handle[2]));
        if (write === 1'b1 && nxt[2] && write_addr != nxt_handle[2][$clog2(WORDS)-1:0])
          report($sformatf("context write at %0d for the nxt transfer of handle %0d", write_addr, nxt_handle[2]));
      end
      else begin
        if (read === 1'b1 && !accepted[STAGE] && ready[STAGE])
          report($sformatf("read at %0d with neither a hit nor a bubble %0d edges before", read_addr, STAGE));
        if (write === 1'b1 && ready[STAGE])
          report($sformatf("write at %0d with no bubble %0d edges before", write_addr, STAGE));
        if (STAGE == 1 && read === 1'b1 && accepted[1] && read_addr != hit_index[1][$clog2(WORDS)-1:0])
          report($sformatf("instruction read at %0d for a hit on entry %0d", read_addr, hit_index[1]));
      end
    end
  end

  initial begin
    where       = $sformatf("%m");
    in_run      = 1'b0;
    stopped     = 1'b0;
    since_reset = -1;
    for (int k = 0; k < HISTORY; k++) begin
      accepted[k] = 1'b0;
      ready[k]    = 1'b0;
      nxt[k]      = 1'b0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Instruction bank of the hit's table
// ----------------------------------------------------------------------------
// A hit reads the instruction bank of its own table one edge after it is
// accepted. The other three stay idle then, since a configuration access
// needs a cycle with hit_ready low.

module axe_tb_table_probe (
  input logic       clk,
  input logic [3:0] ib_read
);

  localparam int SETTLE = 16;

  bit       accepted;
  bit [1:0] hit_table;
  int       since_reset;

  always @(posedge clk) begin
    if (since_reset >= SETTLE && accepted && (ib_read & ~(4'b1 << hit_table)) != 4'b0)
      sugarbird_axe_tb.bench_error($sformatf("%m: instruction banks %b read for a hit in table %0d",
                                             ib_read, hit_table));
    accepted  = sugarbird_axe_tb.hit_valid === 1'b1 && sugarbird_axe_tb.hit_ready === 1'b1;
    hit_table = sugarbird_axe_tb.hit_table;
    if (sugarbird_axe_tb.core_rst_n !== 1'b1) since_reset = 0;
    else if (since_reset >= 0 && since_reset < SETTLE) since_reset++;
  end

  initial begin
    accepted    = 1'b0;
    since_reset = -1;
  end

endmodule

// ----------------------------------------------------------------------------
// Counter clock gates
// ----------------------------------------------------------------------------
// A counter's gate may open only for an edge that clears the counter or
// changes its value, so an event that finds the counter saturated, or no
// event at all, leaves the gate shut.

module axe_tb_gate_probe #(
  parameter int WIDTH = 16
) (
  input logic             clk,
  input logic             rst,
  input logic             test_en,
  input logic             enable,
  input logic [WIDTH-1:0] count
);

  bit               armed;
  bit               loaded;
  logic [WIDTH-1:0] count_before;

  always @(posedge clk) begin
    if (armed && loaded && count === count_before)
      sugarbird_axe_tb.bench_error($sformatf("%m: clock gate open for an edge that left the count at %0d",
                                             count));
    loaded       = armed && enable === 1'b1 && rst !== 1'b1 && test_en === 1'b0;
    count_before = count;
    if (rst === 1'b1) armed = 1'b1;
  end

  initial begin
    armed  = 1'b0;
    loaded = 1'b0;
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind axe_sram_ib axe_tb_macro_probe #(.WORDS(256), .STAGE(1)) u_access_probe (
  .clk        (clk),
  .sel        (bist.sel),
  .read       (u_macro.ce_in && !u_macro.we_in),
  .read_addr  (u_macro.addr_in),
  .write      (u_macro.ce_in && u_macro.we_in),
  .write_addr (u_macro.addr_in)
);

bind axe_sram_ab axe_tb_macro_probe #(.WORDS(256), .STAGE(2)) u_access_probe (
  .clk        (clk),
  .sel        (bist.sel),
  .read       (u_macro.ce_in && !u_macro.we_in),
  .read_addr  (u_macro.addr_in),
  .write      (u_macro.ce_in && u_macro.we_in),
  .write_addr (u_macro.addr_in)
);

bind axe_sram_ctx axe_tb_macro_probe #(.WORDS(128), .STAGE(1), .CONTEXT(1'b1)) u_access_probe (
  .clk        (clk),
  .sel        (bist.sel),
  .read       (u_macro.ren_in),
  .read_addr  (u_macro.raddr_in),
  .write      (u_macro.wen_in),
  .write_addr (u_macro.waddr_in)
);

bind axe_fetch axe_tb_table_probe u_table_probe (
  .clk     (clk),
  .ib_read ({g_ib[3].u_bank.u_macro.ce_in && !g_ib[3].u_bank.u_macro.we_in,
             g_ib[2].u_bank.u_macro.ce_in && !g_ib[2].u_bank.u_macro.we_in,
             g_ib[1].u_bank.u_macro.ce_in && !g_ib[1].u_bank.u_macro.we_in,
             g_ib[0].u_bank.u_macro.ce_in && !g_ib[0].u_bank.u_macro.we_in})
);

bind axe_counter axe_tb_gate_probe #(.WIDTH(WIDTH)) u_gate_probe (
  .clk     (clk),
  .rst     (rst),
  .test_en (test_en),
  .enable  (u_gate.enable),
  .count   (count)
);
