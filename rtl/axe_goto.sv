// ============================================================================
// axe_goto.sv: handle maps, hit checks and goto decision
// ============================================================================

module axe_goto (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             test_en,

  // Handle port
  input  logic             hnd_take,
  output logic             hnd_valid,
  output logic [6:0]       hnd_id,

  // Hit in c1
  input  logic             valid1,
  input  logic [1:0]       table1,
  input  logic [6:0]       handle1,

  // Goto fields in c3
  input  logic             goto_en3,
  input  logic [1:0]       goto_table3,

  // Hit state per stage
  output logic [8:2]       live,
  output logic [8:2][6:0]  handle,
  output logic [3:2][1:0]  table_id,
  output logic [8:4]       forward,
  output logic [8:4]       illegal,

  // Next-table port
  output logic             nxt_valid,
  output logic [1:0]       nxt_table,
  output logic [6:0]       nxt_handle,

  // Counters
  output logic [15:0]      err_dup,
  output logic [15:0]      err_free,
  output logic [15:0]      err_goto,
  output logic [7:0]       handles_live
);

  logic [127:0] allocated;
  logic [127:0] in_flight;

  // --------------------------------------------------------------------------
  // Hit check (c1)
  // --------------------------------------------------------------------------

  logic live1;
  logic drop_free;
  logic drop_dup;

  assign drop_free = valid1 && !allocated[handle1];
  assign drop_dup  = valid1 &&  allocated[handle1] && in_flight[handle1];
  assign live1     = valid1 &&  allocated[handle1] && !in_flight[handle1];

  // --------------------------------------------------------------------------
  // Goto decision (c3)
  // --------------------------------------------------------------------------

  logic forward3;
  logic illegal3;

  assign forward3 = goto_en3 && (goto_table3 >  table_id[3]);
  assign illegal3 = goto_en3 && (goto_table3 <= table_id[3]);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic [5:4][1:0] goto_table;

  always_ff @(posedge clk) begin
    if (rst) live <= '0;
    else     live <= {live[7:2], live1};
  end

  axe_bank #(.WIDTH(9)) u_stage2 (
    .clk (clk), .enable (live1), .test_en (test_en),
    .d ({handle1, table1}), .q ({handle[2], table_id[2]})
  );

  axe_bank #(.WIDTH(9)) u_stage3 (
    .clk (clk), .enable (live[2]), .test_en (test_en),
    .d ({handle[2], table_id[2]}), .q ({handle[3], table_id[3]})
  );

  axe_bank #(.WIDTH(11)) u_stage4 (
    .clk (clk), .enable (live[3]), .test_en (test_en),
    .d ({handle[3], goto_table3, forward3, illegal3}),
    .q ({handle[4], goto_table[4], forward[4], illegal[4]})
  );

  axe_bank #(.WIDTH(11)) u_stage5 (
    .clk (clk), .enable (live[4]), .test_en (test_en),
    .d ({handle[4], goto_table[4], forward[4], illegal[4]}),
    .q ({handle[5], goto_table[5], forward[5], illegal[5]})
  );

  for (genvar s = 6; s <= 8; s++) begin : g_stage
    axe_bank #(.WIDTH(9)) u_stage (
      .clk (clk), .enable (live[s-1]), .test_en (test_en),
      .d ({handle[s-1], forward[s-1], illegal[s-1]}),
      .q ({handle[s], forward[s], illegal[s]})
    );
  end

  // --------------------------------------------------------------------------
  // Next-table port (c6)
  // --------------------------------------------------------------------------

  logic forward_out;

  assign forward_out = live[5] && forward[5];

  always_ff @(posedge clk) begin
    if (rst_port) nxt_valid <= 1'b0;
    else          nxt_valid <= forward_out;
  end

  axe_bank #(.WIDTH(9)) u_next (
    .clk (clk), .enable (forward_out), .test_en (test_en),
    .d ({goto_table[5], handle[5]}), .q ({nxt_table, nxt_handle})
  );

  // --------------------------------------------------------------------------
  // Handle maps
  // --------------------------------------------------------------------------

  logic take;
  logic release_handle;

  assign take           = hnd_valid && hnd_take;
  assign release_handle = live[8] && !forward[8];

  // A hit holds its in-flight bit until c7, so that the packet's next hit,
  // accepted in the same cycle at the earliest, passes the check.
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      in_flight <= '0;
    end else begin
      for (int h = 0; h < 128; h++) begin
        if (take && (hnd_id == h[6:0]))
          allocated[h] <= 1'b1;
        else if (release_handle && (handle[8] == h[6:0]))
          allocated[h] <= 1'b0;

        if (live1 && (handle1 == h[6:0]))
          in_flight[h] <= 1'b1;
        else if (live[7] && (handle[7] == h[6:0]))
          in_flight[h] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free handle prefetch
  // --------------------------------------------------------------------------
  // reserved marks every handle that is allocated or waiting in hnd_id or
  // next_id, so the search reads registers only and never decodes the two
  // queued handles on its way.

  logic [127:0] reserved;
  logic         next_valid;
  logic [6:0]   next_id;
  logic         advance;
  logic         consume;

  // Lowest free handle, by groups of eight
  logic [15:0]       group_free;
  logic [15:0]       group_first;
  logic [15:0][7:0]  member_first;
  logic [127:0]      candidate_hot;
  logic              candidate_valid;
  logic [6:0]        candidate_id;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g]   = |(~reserved[8*g +: 8]);
      member_first[g] = '0;
      for (int m = 7; m >= 0; m--) begin
        if (!reserved[8*g + m]) member_first[g] = 8'(1 << m);
      end
    end

    group_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) group_first = 16'(1 << g);
    end

    candidate_valid = |group_free;
    candidate_id    = '0;
    for (int g = 0; g < 16; g++) begin
      candidate_hot[8*g +: 8] = group_first[g] ? member_first[g] : 8'd0;
      for (int m = 0; m < 8; m++) begin
        if (group_first[g] && member_first[g][m]) candidate_id = 7'(8*g + m);
      end
    end
  end

  assign advance = take || !hnd_valid;
  assign consume = candidate_valid && (advance || !next_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      for (int h = 0; h < 128; h++) begin
        if (consume && candidate_hot[h])
          reserved[h] <= 1'b1;
        else if (release_handle && (handle[8] == h[6:0]))
          reserved[h] <= 1'b0;
      end
    end
  end

  logic hnd_clk;

  axe_clock_gate u_hnd_gate (
    .clk     (clk),
    .enable  (rst_port || advance || !next_valid),
    .test_en (test_en),
    .gclk    (hnd_clk)
  );

  always_ff @(posedge hnd_clk) begin
    if (rst_port) begin
      hnd_valid  <= 1'b0;
      hnd_id     <= '0;
      next_valid <= 1'b0;
      next_id    <= '0;
    end else if (advance && next_valid) begin
      hnd_valid  <= 1'b1;
      hnd_id     <= next_id;
      next_valid <= candidate_valid;
      next_id    <= candidate_id;
    end else if (advance) begin
      hnd_valid  <= candidate_valid;
      hnd_id     <= candidate_id;
    end else if (!next_valid) begin
      next_valid <= candidate_valid;
      next_id    <= candidate_id;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  axe_counter u_err_dup (
    .clk (clk), .rst (rst), .test_en (test_en), .amount (drop_dup), .count (err_dup)
  );

  axe_counter u_err_free (
    .clk (clk), .rst (rst), .test_en (test_en), .amount (drop_free), .count (err_free)
  );

  axe_counter u_err_goto (
    .clk (clk), .rst (rst), .test_en (test_en), .amount (live[8] && illegal[8]), .count (err_goto)
  );

  always_ff @(posedge clk) begin
    if (rst) handles_live <= '0;
    else     handles_live <= handles_live + {7'd0, take} - {7'd0, release_handle};
  end

endmodule
