// ============================================================================
// axe_mbist.sv: March C- memory BIST engine with MISR
// ============================================================================

module axe_mbist (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                start_ahb,
  input  logic                start_port,
  output logic                hold,
  output axe_pkg::bist_ctl_t  bist,
  input  logic [12:0]         fail_in,
  input  logic [13*32-1:0]    fold_in,
  output logic                busy,
  output logic                done,
  output logic                fail,
  output logic [31:0]         sig
);

  // ==========================================================================
  // Sequence constants
  // ==========================================================================

  localparam int          DRAIN_CYCLES = 10;
  localparam int          WAIT_CYCLES  = 4;
  localparam int          FLUSH_CYCLES = 3;
  localparam logic [2:0]  ELEM_END     = 3'd6;
  localparam logic [31:0] MISR_TAPS    = 32'h0040_0007;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DRAIN,
    S_WAIT,
    S_MARCH,
    S_FLUSH
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic [2:0]  elem;
  logic [7:0]  addr;
  logic        sub;
  logic        running;
  logic        accumulate;
  logic [31:0] misr;

  logic        start;
  logic        issue;
  logic        finish;
  logic        two_ops;
  logic        descending;
  logic        op_write;
  logic        op_bit;
  logic [7:0]  last_addr;
  logic [31:0] fold;

  assign start = (start_ahb || start_port) && !running;

  // ==========================================================================
  // March C- element table
  // ==========================================================================
  // 0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)

  always_comb begin
    two_ops    = (elem >= 3'd1) && (elem <= 3'd4);
    descending = (elem == 3'd3) || (elem == 3'd4);
    op_write   = (elem == 3'd0) || (two_ops && sub);
    case (elem)
      3'd1, 3'd3: op_bit = sub;
      3'd2, 3'd4: op_bit = !sub;
      default:    op_bit = 1'b0;
    endcase
    last_addr = descending ? 8'd0 : 8'd255;
  end

  assign issue  = (state == S_WAIT && count == 4'(WAIT_CYCLES - 1)) ||
                  (state == S_MARCH && elem != ELEM_END);
  assign finish = state == S_FLUSH && count == 4'(FLUSH_CYCLES - 1);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= S_IDLE;
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state   <= S_DRAIN;
            running <= 1'b1;
            done    <= 1'b0;
          end
        end
        S_DRAIN: if (count == 4'(DRAIN_CYCLES - 1)) state <= S_WAIT;
        S_WAIT:  if (issue) state <= S_MARCH;
        S_MARCH: if (elem == ELEM_END) state <= S_FLUSH;
        S_FLUSH: begin
          if (finish) begin
            state   <= S_IDLE;
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // Phase counter
  always_ff @(posedge clk) begin
    if (start || (state == S_DRAIN && count == 4'(DRAIN_CYCLES - 1)) ||
        (state == S_MARCH && elem == ELEM_END))
      count <= '0;
    else if (state != S_IDLE)
      count <= count + 4'd1;
  end

  // Address and element counters
  always_ff @(posedge clk) begin
    if (start) begin
      elem <= '0;
      addr <= '0;
      sub  <= 1'b0;
    end else if (issue) begin
      if (two_ops && !sub) begin
        sub <= 1'b1;
      end else begin
        sub <= 1'b0;
        if (addr == last_addr) begin
          elem <= elem + 3'd1;
          addr <= (elem == 3'd2 || elem == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          addr <= descending ? addr - 8'd1 : addr + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Memory controls
  // ==========================================================================
  // check and expected follow one cycle behind the read they refer to

  always_ff @(posedge clk) begin
    if (rst) begin
      bist.sel   <= 1'b0;
      bist.ce    <= 1'b0;
      bist.we    <= 1'b0;
      bist.check <= 1'b0;
      accumulate <= 1'b0;
    end else begin
      bist.sel   <= (state == S_DRAIN && count == 4'(DRAIN_CYCLES - 1)) ||
                    (bist.sel && !finish);
      bist.ce    <= issue;
      bist.we    <= issue && op_write;
      bist.check <= bist.ce && !bist.we;
      accumulate <= bist.check;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bist.addr <= addr;
      bist.wbit <= op_bit;
    end
    bist.expected <= bist.wbit;
  end

  // Read address, aligned with the folds it belongs to
  logic [7:0] check_addr;
  logic [7:0] fold_addr;

  always_ff @(posedge clk) begin
    check_addr <= bist.addr;
    fold_addr  <= check_addr;
  end

  // ==========================================================================
  // Result: sticky fail, MISR and signature
  // ==========================================================================

  always_comb begin
    fold = '0;
    for (int bank = 0; bank < 13; bank++) fold ^= fold_in[32*bank +: 32];
    fold[7:0] ^= fold_addr;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fail <= 1'b0;
    else if (start)
      fail <= 1'b0;
    else if (accumulate && (|fail_in))
      fail <= 1'b1;
  end

  logic misr_clk;
  logic sig_clk;

  axe_clock_gate u_misr_gate (
    .clk     (clk),
    .enable  (start || accumulate),
    .test_en (test_en),
    .gclk    (misr_clk)
  );

  always_ff @(posedge misr_clk) begin
    if (start)
      misr <= '0;
    else
      misr <= {misr[30:0], 1'b0} ^ (misr[31] ? MISR_TAPS : '0) ^ fold;
  end

  // The signature only changes while DONE is low, for the test port crossing
  axe_clock_gate u_sig_gate (
    .clk     (clk),
    .enable  (finish),
    .test_en (test_en),
    .gclk    (sig_clk)
  );

  always_ff @(posedge sig_clk) begin
    sig <= misr;
  end

  assign hold = running;
  assign busy = running;

endmodule
