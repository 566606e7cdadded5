// ============================================================================
// axe_config.sv: AHB-Lite register slave and core-side register decode
// ============================================================================

module axe_config (
  // AHB domain
  input  logic         ahb_clk,
  input  logic         ahb_rst_n_raw,
  input  logic         test_en,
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
  // core domain
  input  logic         core_clk,
  input  logic         core_rst,
  output logic [5:0]   cfg_tag_offset,
  output logic [5:0]   cfg_ttl_offset,
  output logic         fld_we,
  output logic [5:0]   fld_addr,
  output logic [7:0]   fld_wdata,
  input  logic [7:0]   fld_rdata,
  input  logic [15:0]  err_dup,
  input  logic [15:0]  err_free,
  input  logic [15:0]  err_goto,
  input  logic [15:0]  slot_drop,
  input  logic [7:0]   handles_live,
  input  logic         bist_active,
  output logic         mem_req,
  output logic         mem_write,
  output logic [2:0]   mem_bank,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic         mem_ack,
  input  logic [255:0] mem_rdata,
  output logic         tr_start,
  input  logic         tr_busy,
  input  logic         tr_done,
  input  logic         tr_fail,
  input  logic [31:0]  tr_sig
);

  import axe_pkg::*;

  localparam logic [31:0] ID_VALUE = {16'h5B0A, 4'd0, 4'(SET_FIELD_SLOTS), 8'h01};

  // ==========================================================================
  // AHB domain: reset
  // ==========================================================================

  logic ahb_rst;
  logic taken_in_reset;
  logic taken_in_reset_q;

  axe_reset_sync u_ahb_rst_sync (
    .clk       (ahb_clk),
    .rst_n_raw (ahb_rst_n_raw),
    .rst       (ahb_rst)
  );

  // ==========================================================================
  // AHB domain: address phase
  // ==========================================================================

  typedef enum logic [1:0] {
    A_IDLE,
    A_DECODE,
    A_REQUEST,
    A_ERROR
  } ahb_state_t;

  ahb_state_t  ahb_state;
  logic        held;
  logic        open;
  logic        take;
  logic        addr_clk;
  logic [15:0] addr_q;
  logic        write_q;
  logic        bad_q;

  // Masters keep HTRANS idle while the fabric reset is low, so a transfer
  // taken in reset was started at the release, at most two edges before the
  // synchronized reset ends. It is held for those two edges, so that the raw
  // reset is never read as data and a state left from power-up clears.
  assign held = ahb_rst && ahb_state == A_DECODE && (taken_in_reset || taken_in_reset_q);
  assign open = ahb_rst ? !held : ahb_state == A_IDLE;
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready && open;

  always_ff @(posedge ahb_clk) begin
    taken_in_reset   <= ahb_rst && take;
    taken_in_reset_q <= taken_in_reset;
  end

  axe_clock_gate u_addr_gate (
    .clk     (ahb_clk),
    .enable  (take),
    .test_en (test_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q  <= ahb_haddr;
    write_q <= ahb_hwrite;
    bad_q   <= ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
  end

  // ==========================================================================
  // AHB domain: data phase decode
  // ==========================================================================

  logic       decode;
  logic       is_id;
  logic       is_bank;
  logic       is_ib;
  logic [2:0] lane;
  logic       last_lane;
  logic       local_ok;
  logic       remote;
  logic [7:0] lane_we;

  assign decode    = ahb_state == A_DECODE && !ahb_rst;
  assign is_id     = addr_q == ADDR_ID;
  assign is_ib     = addr_q[15:14] == 2'b01;
  assign is_bank   = is_ib || addr_q[15:14] == 2'b10;
  assign lane      = is_ib ? {1'b0, addr_q[3:2]} : addr_q[4:2];
  assign last_lane = is_ib ? addr_q[3:2] == 2'd3 : addr_q[4:2] == 3'd7;
  assign local_ok  = is_id || (is_bank && write_q && !last_lane);
  assign remote    = decode && !bad_q && !local_ok;

  always_comb begin
    for (int index = 0; index < 8; index++)
      lane_we[index] = decode && !bad_q && is_bank && write_q && lane == 3'(index);
  end

  // ==========================================================================
  // AHB domain: staging register and request data
  // ==========================================================================

  logic [255:0] staging;
  logic [31:0]  req_wdata;
  logic         req_wdata_clk;

  for (genvar index = 0; index < 8; index++) begin : g_staging
    logic        lane_clk;
    logic [31:0] word;

    axe_clock_gate u_lane_gate (
      .clk     (ahb_clk),
      .enable  (lane_we[index]),
      .test_en (test_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word <= ahb_hwdata;
    end

    assign staging[32*index +: 32] = word;
  end

  axe_clock_gate u_req_wdata_gate (
    .clk     (ahb_clk),
    .enable  (remote),
    .test_en (test_en),
    .gclk    (req_wdata_clk)
  );

  always_ff @(posedge req_wdata_clk) begin
    req_wdata <= ahb_hwdata;
  end

  // ==========================================================================
  // AHB domain: transfer control
  // ==========================================================================

  logic        req_q;
  logic        ack_q;
  logic        ack_sync;
  logic        resp_error;
  logic [31:0] resp_data;
  logic        complete;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;

  assign complete = ahb_state == A_REQUEST && !ahb_rst && req_q && ack_sync;

  always_ff @(posedge ahb_clk) begin
    if (ahb_rst && !held) begin
      ahb_state     <= take ? A_DECODE : A_IDLE;
      ahb_hreadyout <= !take;
      ahb_hresp     <= 1'b0;
      req_q         <= 1'b0;
    end else if (!ahb_rst) begin
      case (ahb_state)
        A_IDLE: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            ahb_state     <= A_DECODE;
            ahb_hreadyout <= 1'b0;
          end
        end
        A_DECODE: begin
          if (bad_q) begin
            ahb_state <= A_ERROR;
            ahb_hresp <= 1'b1;
          end else if (local_ok) begin
            ahb_state     <= A_IDLE;
            ahb_hreadyout <= 1'b1;
          end else begin
            ahb_state <= A_REQUEST;
          end
        end
        A_REQUEST: begin
          if (!req_q && !ack_sync) begin
            req_q <= 1'b1;
          end else if (complete) begin
            req_q <= 1'b0;
            if (resp_error) begin
              ahb_state <= A_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              ahb_state     <= A_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end
        A_ERROR: begin
          ahb_state     <= A_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: ahb_state <= A_IDLE;
      endcase
    end
  end

  // Read data
  assign rdata_load = (decode && !bad_q && is_id && !write_q) ||
                      (complete && !resp_error && !write_q);
  assign rdata_next = ahb_state == A_DECODE ? ID_VALUE : resp_data;

  axe_clock_gate u_rdata_gate (
    .clk     (ahb_clk),
    .enable  (rdata_load),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= rdata_next;
  end

  axe_sync u_ack_sync (
    .clk (ahb_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Core domain: request intake
  // ==========================================================================
  // addr_q, write_q, req_wdata and staging are stable while req_q is high,
  // so they are read here without synchronizers once req_sync is seen.

  typedef enum logic [1:0] {
    C_IDLE,
    C_EXEC,
    C_MEM
  } core_state_t;

  core_state_t core_state;
  logic        req_sync;
  logic        core_take;
  logic        core_req_clk;
  logic [15:0] core_addr;
  logic        core_write;
  logic [31:0] core_wdata;

  axe_sync u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  assign core_take = !core_rst && !ack_q && core_state == C_IDLE && req_sync;

  axe_clock_gate u_core_req_gate (
    .clk     (core_clk),
    .enable  (core_take),
    .test_en (test_en),
    .gclk    (core_req_clk)
  );

  always_ff @(posedge core_req_clk) begin
    core_addr  <= addr_q;
    core_write <= write_q;
    core_wdata <= req_wdata;
  end

  // ==========================================================================
  // Core domain: register decode
  // ==========================================================================

  logic        core_exec;
  logic        core_is_ib;
  logic        core_is_bank;
  logic        core_is_field;
  logic        config_we;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [2:0]  core_lane;

  assign core_exec     = !core_rst && !ack_q && core_state == C_EXEC;
  assign core_is_ib    = core_addr[15:14] == 2'b01;
  assign core_is_bank  = core_is_ib || core_addr[15:14] == 2'b10;
  assign core_is_field = core_addr[15:8] == 8'h01;
  assign config_we     = core_exec && core_write && core_addr == ADDR_CONFIG;

  always_comb begin
    reg_error = 1'b0;
    reg_rdata = '0;
    if (core_is_field) begin
      reg_rdata = {22'd0, fld_rdata[7:6], 2'd0, fld_rdata[5:0]};
    end else begin
      case (core_addr)
        ADDR_CONFIG:    reg_rdata = {18'd0, cfg_ttl_offset, 2'd0, cfg_tag_offset};
        ADDR_STATUS:    reg_rdata = {23'd0, bist_active, handles_live};
        ADDR_ERR_DUP:   reg_rdata = {16'd0, err_dup};
        ADDR_ERR_FREE:  reg_rdata = {16'd0, err_free};
        ADDR_ERR_GOTO:  reg_rdata = {16'd0, err_goto};
        ADDR_SLOT_DROP: reg_rdata = {16'd0, slot_drop};
        ADDR_TR_CTRL:   reg_rdata = {28'd0, tr_fail, tr_done, tr_busy, 1'b0};
        ADDR_TR_SIG:    reg_rdata = tr_sig;
        default:        reg_error = 1'b1;
      endcase
    end
  end

  // Bank port
  assign mem_write = core_write;
  assign mem_bank  = core_is_ib ? {1'b0, core_addr[13:12]} : {2'b10, core_addr[13]};
  assign mem_addr  = core_is_ib ? core_addr[11:4] : core_addr[12:5];
  assign mem_wdata = staging;
  assign core_lane = core_is_ib ? {1'b0, core_addr[3:2]} : core_addr[4:2];

  // Field-offset table
  assign fld_addr  = core_addr[7:2];
  assign fld_wdata = {core_wdata[9:8], core_wdata[5:0]};

  // ==========================================================================
  // Core domain: access control and response
  // ==========================================================================

  logic        resp_load;
  logic [31:0] resp_next;
  logic        resp_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= C_IDLE;
      mem_req    <= 1'b0;
      fld_we     <= 1'b0;
      tr_start   <= 1'b0;
      // Every request is still answered in reset, with ERROR
      ack_q      <= req_sync;
      if (!ack_q) resp_error <= 1'b1;
    end else begin
      fld_we   <= 1'b0;
      tr_start <= 1'b0;
      if (ack_q) begin
        if (!req_sync) ack_q <= 1'b0;
      end else begin
        case (core_state)
          C_IDLE: if (req_sync) core_state <= C_EXEC;
          C_EXEC: begin
            if (core_is_bank && !bist_active) begin
              core_state <= C_MEM;
              mem_req    <= 1'b1;
            end else begin
              core_state <= C_IDLE;
              ack_q      <= 1'b1;
              resp_error <= core_is_bank || reg_error;
              fld_we     <= core_is_field && core_write;
              tr_start   <= core_addr == ADDR_TR_CTRL && core_write && core_wdata[0];
            end
          end
          C_MEM: begin
            if (mem_ack) begin
              core_state <= C_IDLE;
              mem_req    <= 1'b0;
              ack_q      <= 1'b1;
              resp_error <= 1'b0;
            end
          end
          default: core_state <= C_IDLE;
        endcase
      end
    end
  end

  assign resp_load = core_exec || (!core_rst && core_state == C_MEM && mem_ack);
  assign resp_next = core_state == C_MEM ? mem_rdata[32*core_lane +: 32] : reg_rdata;

  axe_clock_gate u_resp_gate (
    .clk     (core_clk),
    .enable  (resp_load),
    .test_en (test_en),
    .gclk    (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_data <= resp_next;
  end

  // ==========================================================================
  // Core domain: CONFIG
  // ==========================================================================

  logic config_clk;

  axe_clock_gate u_config_gate (
    .clk     (core_clk),
    .enable  (core_rst || config_we),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      cfg_tag_offset <= TAG_OFFSET_RESET[5:0];
      cfg_ttl_offset <= TTL_OFFSET_RESET[5:0];
    end else begin
      cfg_tag_offset <= core_wdata[5:0];
      cfg_ttl_offset <= core_wdata[13:8];
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_htrans[0], core_wdata[31:14], core_wdata[7:6]};

endmodule
