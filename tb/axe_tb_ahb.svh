// ============================================================================
// axe_tb_ahb.svh: AHB-Lite master, register and bank access
// ============================================================================

localparam logic [1:0] HTRANS_IDLE   = 2'b00;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
localparam logic [1:0] HTRANS_SEQ    = 2'b11;

localparam int AHB_TIMEOUT = 400;

// Bank accesses waiting for their bubble, in bus order
typedef struct {
  int            kind;     // 0 read, 1 IB commit, 2 AB0 commit, 3 AB1 commit
  int            tbl;
  int            entry;
  logic [255:0]  word;
  longint        done_cycle;
} bubble_t;

bubble_t      bubbles[$];
logic [31:0]  staging[8];
bit           ahb_dphase;

assign ahb_hready = ahb_dphase ? ahb_hreadyout : 1'b1;

// ----------------------------------------------------------------------------
// Address decoding
// ----------------------------------------------------------------------------

function automatic bit is_bank(input logic [15:0] addr);
  return addr >= 16'h4000 && addr < 16'hC000;
endfunction

function automatic bit is_last_lane(input logic [15:0] addr);
  if (addr < 16'h8000) return addr[3:2] == 2'd3;
  return addr[4:2] == 3'd7;
endfunction

// Software view of a word lane, staging included
function automatic logic [31:0] sw_lane(input logic [15:0] addr);
  if (addr < 16'h8000) return ib_sw[addr[13:12]][addr[11:4]][32*addr[3:2] +: 32];
  if (addr < 16'hA000) return ab0_sw[addr[12:5]][32*addr[4:2] +: 32];
  return ab1_sw[addr[12:5]][32*addr[4:2] +: 32];
endfunction

// Address phase of a bank access seen by the slave
function automatic void note_bank_access(input bit write, input logic [15:0] addr,
                                         input logic [31:0] data);
  bubble_t b;
  logic [255:0] w;
  if (!is_bank(addr)) return;
  b.kind       = 0;
  b.tbl        = 0;
  b.entry      = 0;
  b.word       = '0;
  b.done_cycle = -1;
  if (write) begin
    staging[addr < 16'h8000 ? addr[3:2] : addr[4:2]] = data;
    if (!is_last_lane(addr)) return;
    w = '0;
    for (int l = 0; l < 8; l++) w[32*l +: 32] = staging[l];
    if (addr < 16'h8000) begin
      b.kind  = 1;
      b.tbl   = addr[13:12];
      b.entry = addr[11:4];
      b.word  = {128'd0, w[127:0]};
      ib_sw[b.tbl][b.entry] = w[127:0];
    end
    else begin
      b.kind  = addr < 16'hA000 ? 2 : 3;
      b.entry = addr[12:5];
      b.word  = w;
      if (b.kind == 2) ab0_sw[b.entry] = w;
      else             ab1_sw[b.entry] = w;
    end
  end
  bubbles.push_back(b);
endfunction

// ----------------------------------------------------------------------------
// Pipelined transfer sequence
// ----------------------------------------------------------------------------

// Runs count transfers back to back, each with its own expected response.
// Transfers that expect ERROR take no part in the bubble accounting.
task automatic ahb_run(input int count, input bit write, input logic [15:0] addr[],
                       input logic [31:0] wdata[], input logic [2:0] size,
                       input bit expect_error[], output logic [31:0] rdata[]);
  int issued;
  int active;
  int waits;
  bit ready;
  bit resp;
  bit prev_error;
  logic [31:0] rd;
  if (!ahb_at_skew) begin
    @(posedge ahb_hclk);
    #(AHB_SKEW);
  end
  rdata  = new[count];
  issued = 0;
  active = -1;
  waits  = 0;
  prev_error = 1'b0;

  // First address phase
  ahb_hsel   = 1'b1;
  ahb_htrans = HTRANS_NONSEQ;
  ahb_haddr  = addr[0];
  ahb_hwrite = write;
  ahb_hsize  = size;
  ahb_hburst = (count > 1) ? 3'b001 : 3'b000;

  while (issued < count || active >= 0) begin
    @(negedge ahb_hclk);
    ready = ahb_hready;
    resp  = ahb_hresp;
    rd    = ahb_hrdata;

    // Two-cycle ERROR response
    if (active >= 0) begin
      if (prev_error && !(resp && ready))
        bench_error($sformatf("AHB 0x%04h: ERROR response not completed in its second cycle",
                              addr[active]));
      prev_error = resp && !ready;
    end

    @(posedge ahb_hclk);
    if (ready) begin
      if (active >= 0) begin
        if (resp != expect_error[active])
          bench_error($sformatf("AHB %s 0x%04h size %0d: response %s, expected %s",
                                either(write, "write", "read"), addr[active], size,
                                either(resp, "ERROR", "OKAY"),
                                either(expect_error[active], "ERROR", "OKAY")));
        rdata[active] = rd;
        mark_bank_done(addr[active], expect_error[active]);
        active = -1;
      end
      if (issued < count) begin
        active = issued;
        issued++;
        if (!expect_error[active]) note_bank_access(write, addr[active], wdata[active]);
      end
      waits = 0;
    end
    else if (++waits > AHB_TIMEOUT) begin
      bench_error($sformatf("AHB 0x%04h: no response after %0d cycles", addr[active], waits));
      bench_finish();
    end

    #(AHB_SKEW);
    ahb_dphase = active >= 0;
    if (active >= 0) ahb_hwdata = wdata[active];
    if (ready) begin
      if (issued < count) begin
        ahb_htrans = HTRANS_SEQ;
        ahb_haddr  = addr[issued];
      end
      else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hburst = 3'b000;
      end
    end
  end
  ahb_dphase  = 1'b0;
  ahb_at_skew = 1'b1;
endtask

// The last completed bank access gets the cycle its bubble is due by
function automatic void mark_bank_done(input logic [15:0] addr, input bit errored);
  if (errored || !is_bank(addr)) return;
  for (int i = 0; i < bubbles.size(); i++)
    if (bubbles[i].done_cycle < 0) begin
      bubbles[i].done_cycle = core_cycle;
    end
endfunction

// ----------------------------------------------------------------------------
// Request queue: the master runs in one process, callers wait for their burst
// ----------------------------------------------------------------------------

typedef struct {
  bit           write;
  logic [15:0]  addr;
  logic [31:0]  data;
  logic [2:0]   size;
  bit           expect_error;
} ahb_req_t;

ahb_req_t     ahb_queue[$];
int           ahb_burst_len[$];
int           ahb_bursts_posted;
int           ahb_bursts_done;
logic [31:0]  ahb_rdata_last;

task automatic ahb_post(input ahb_req_t reqs[$]);
  int ticket;
  foreach (reqs[i]) ahb_queue.push_back(reqs[i]);
  ahb_burst_len.push_back(reqs.size());
  ahb_bursts_posted++;
  ticket = ahb_bursts_posted;
  wait (ahb_bursts_done >= ticket);
endtask

initial begin : ahb_master
  int n;
  bit write;
  logic [2:0] size;
  logic [15:0] a[];
  logic [31:0] d[];
  logic [31:0] r[];
  bit e[];
  ahb_bursts_posted = 0;
  ahb_bursts_done   = 0;
  forever begin
    wait (ahb_bursts_done < ahb_bursts_posted);
    n = ahb_burst_len.pop_front();
    a = new[n];
    d = new[n];
    e = new[n];
    write = ahb_queue[0].write;
    size  = ahb_queue[0].size;
    for (int i = 0; i < n; i++) begin
      a[i] = ahb_queue[0].addr;
      d[i] = ahb_queue[0].data;
      e[i] = ahb_queue[0].expect_error;
      void'(ahb_queue.pop_front());
    end
    ahb_run(n, write, a, d, size, e, r);
    ahb_rdata_last = r[n-1];
    ahb_bursts_done++;
  end
end

function automatic ahb_req_t ahb_req(input bit write, input logic [15:0] addr,
                                     input logic [31:0] data, input bit expect_error,
                                     input logic [2:0] size);
  ahb_req_t q;
  q.write        = write;
  q.addr         = addr;
  q.data         = data;
  q.size         = size;
  q.expect_error = expect_error;
  return q;
endfunction

// ----------------------------------------------------------------------------
// Single accesses
// ----------------------------------------------------------------------------

task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data,
                         input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
  ahb_req_t reqs[$];
  reqs.push_back(ahb_req(1'b1, addr, data, expect_error, size));
  ahb_post(reqs);
endtask

task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data,
                        input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
  ahb_req_t reqs[$];
  reqs.push_back(ahb_req(1'b0, addr, 32'd0, expect_error, size));
  ahb_post(reqs);
  data = ahb_rdata_last;
endtask

task automatic ahb_check(input logic [15:0] addr, input logic [31:0] expected,
                         input logic [31:0] mask, input string what);
  logic [31:0] data;
  ahb_read(addr, data);
  if ((data & mask) !== (expected & mask))
    bench_error($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h under mask 0x%08h",
                          what, addr, data, expected, mask));
endtask

// ----------------------------------------------------------------------------
// Configuration writes
// ----------------------------------------------------------------------------

task automatic write_config(input int tag, input int ttl);
  ahb_write(ADDR_CONFIG, (32'(ttl) << 8) | 32'(tag));
  tag_off = tag;
  ttl_off = ttl;
endtask

task automatic write_field(input int id, input int offset, input int len);
  ahb_write(16'h0100 + 16'(4 * id), (32'(len - 1) << 8) | 32'(offset));
  fld_off[id] = 6'(offset);
  fld_len[id] = 2'(len - 1);
endtask

// Whole bank word as one incrementing burst, last lane last
task automatic write_word(input int kind, input int tbl, input int entry, input logic [255:0] word);
  int lanes;
  logic [15:0] base;
  ahb_req_t reqs[$];
  lanes = (kind == 1) ? 4 : 8;
  base  = (kind == 1) ? 16'h4000 + 16'(tbl * 16'h1000) + 16'(entry * 16'h10)
        : (kind == 2) ? 16'h8000 + 16'(entry * 16'h20)
        :               16'hA000 + 16'(entry * 16'h20);
  for (int l = 0; l < lanes; l++)
    reqs.push_back(ahb_req(1'b1, base + 16'(4 * l), word[32*l +: 32], 1'b0, 3'd2));
  ahb_post(reqs);
endtask

task automatic write_ib(input int tbl, input int entry, input logic [127:0] word);
  write_word(1, tbl, entry, {128'd0, word});
endtask

// Reads one lane and compares it with what software wrote
task automatic check_lane(input logic [15:0] addr);
  logic [31:0] data;
  logic [31:0] expected;
  expected = sw_lane(addr);
  ahb_read(addr, data);
  if (data !== expected)
    bench_error($sformatf("bank read-back 0x%04h: 0x%08h, expected 0x%08h", addr, data, expected));
endtask
