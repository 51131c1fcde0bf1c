// Self-checking testbench of levin_l1d, one run per +test=NAME
module l1d_tb;
  import l1d_model_pkg::*;

  // clocks
  real    period_ns;
  logic   clk;
  logic   clk_ctl;
  logic   tck;
  logic   clk_scan;
  longint cycle;

  // clk_ctl toggles on every rising edge of clk, so its rising edges fall on every other one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    clk = 1'b0;
    clk_ctl = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        clk_ctl = ~clk_ctl;
    end
  end

  // TCK is asynchronous, so its edges are kept off the clk grid
  initial begin
    tck = 1'b0;
    #3.3;
    forever #25 tck = ~tck;
  end

  initial begin
    clk_scan = 1'b0;
    forever #20 clk_scan = ~clk_scan;
  end

  // ports
  logic        rst_n;
  logic        rst_ctl_n;
  logic        lsu_req_valid;
  logic        lsu_req_ready;
  logic        lsu_req_write;
  logic [3:0]  lsu_req_id;
  logic [23:0] lsu_req_object;
  logic [31:0] lsu_req_offset;
  logic [63:0] lsu_req_wdata;
  logic [7:0]  lsu_req_be;
  logic        lsu_rsp_valid;
  logic [3:0]  lsu_rsp_id;
  logic [63:0] lsu_rsp_data;
  logic [1:0]  lsu_rsp_fault;
  logic [3:0]  m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [3:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [3:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  levin_l1d dut (.*);

  l1d_tb_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .active  (judging),
    .cycle   (cycle),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  l1d_tb_control u_control (
    .clk_ctl   (clk_ctl),
    .rst_ctl_n (rst_ctl_n),
    .active    (judging),
    .cycle     (cycle),
    .awaddr    (s_axil_awaddr),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  l1d_tb_jtag u_jtag (
    .tck    (tck),
    .cycle  (cycle),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_TABLE_BASE = 8'h04;
  localparam bit [7:0] REG_TABLE_LENGTH = 8'h08;
  localparam bit [7:0] REG_RELOC_OBJECT = 8'h0c;
  localparam bit [7:0] REG_RELOC_STATUS = 8'h10;
  localparam bit [7:0] REG_RELOC_RELEASE = 8'h14;
  localparam bit [7:0] REG_ERROR_STATUS = 8'h18;
  localparam bit [7:0] REG_FILL_ERROR_ADDR = 8'h1c;
  localparam bit [7:0] REG_WB_ERROR_ADDR = 8'h20;
  localparam bit [7:0] REG_LOST_OBJECT = 8'h24;
  localparam bit [7:0] REG_LOST_OFFSET = 8'h28;
  localparam bit [7:0] REG_BIST_STATUS = 8'h2c;

  localparam bit [31:0] ID_VALUE = 32'h4c31_4400;
  localparam bit [31:0] IDCODE = 32'h1a1d_0001;
  localparam bit [3:0]  IR_CAPTURE = 4'b0101;
  localparam bit [3:0]  IR_IDCODE = 4'b0001;
  localparam bit [3:0]  IR_BIST_START = 4'b1000;
  localparam bit [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam bit [3:0]  IR_BYPASS = 4'b1111;
  localparam bit [13:0] ALL_MACROS = 14'h3fff;

  localparam int CLEAR_CYCLES = 256;
  localparam int RESET_LENGTH = 8;
  localparam int RESET_CTL_LENGTH = 4;
  localparam int RESPONSE_LIMIT = 3000;

  // memory layout
  // The table reaches object 0x8000ff, so that objects use every ID bit
  localparam bit [31:0] TABLE_BASE = 32'h0010_0000;
  localparam bit [23:0] TABLE_LENGTH = 24'h80_0100;
  localparam bit [31:0] DATA_BASE = 32'h1000_0000;

  // Objects. HOT, COLD_A and COLD_B share the set hash 0x10, so the cold lines
  // (offset bit 11 set) never land in a set that the hot lines use.
  localparam bit [23:0] OBJ_HOT = 24'h00_0010;
  localparam bit [23:0] OBJ_COLD_A = 24'h00_0111;
  localparam bit [23:0] OBJ_COLD_B = 24'h00_0212;
  localparam bit [23:0] OBJ_WIDE = 24'h00_0020;
  localparam bit [23:0] OBJ_READ_ONLY = 24'h00_0031;
  localparam bit [23:0] OBJ_WRITE_ONLY = 24'h00_0032;
  localparam bit [23:0] OBJ_INVALID = 24'h00_0033;
  localparam bit [23:0] OBJ_TABLE_A = 24'h00_0105;
  localparam bit [23:0] OBJ_TABLE_B = 24'h00_0205;
  localparam bit [23:0] OBJ_TABLE_C = 24'h00_0305;
  localparam bit [23:0] OBJ_UPPER = 24'h01_0203;
  localparam bit [23:0] OBJ_LARGE = 24'h00_0040;
  localparam bit [23:0] OBJ_ERROR = 24'h00_0050;
  localparam bit [23:0] OBJ_RELOC = 24'h00_0060;
  localparam bit [23:0] OBJ_HOT_HIGH = 24'h04_0010;
  localparam bit [23:0] OBJ_COLD_HIGH = 24'h10_0111;
  localparam bit [23:0] OBJ_TABLE_D = 24'h02_0107;
  localparam bit [23:0] OBJ_TABLE_E = 24'h00_0405;
  localparam bit [23:0] OBJ_TABLE_F = 24'h00_0505;
  localparam bit [23:0] OBJ_TOP = 24'h80_0010;
  localparam bit [23:0] OBJ_LAST = 24'h80_00ff;
  localparam bit [23:0] OBJ_BEYOND = 24'h80_0100;

  l1d_model model;
  string    test_name;
  int       seed;
  int       layout;

  // load/store unit

  typedef struct {
    bit       idle;
    bit       measure;
    request_t request;
  } item_t;

  item_t     lsu_queue[$];
  item_t     presented;
  bit        presenting;
  bit        lsu_taken;
  int        lsu_gap_pct;
  bit        judging;
  int        reset_edges;
  longint    ready_blocked_until;
  longint    accepted_count;
  longint    measure_first;
  longint    measure_last;
  int        measure_count;
  longint    ready_low_count;
  int        ready_low_sweep;
  bit        trace_ready;
  longint    trace_from;
  longint    trace_to;
  logic      ready_seen;
  int        reloc_object;
  longint    reloc_from;
  bit        used[int unsigned];

  // cycles in which the requests of one watched line were answered
  longint    answer_cycles[$];
  longint    watched_line;

  typedef struct {
    longint    accepted;
    bit        write;
    bit [63:0] data;
  } answer_t;

  answer_t   answers[$];

  // cycles with lsu_req_ready low while a stream is watched
  bit        ready_watch;
  longint    ready_low_cycles[$];

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int free_id();
    int ids[$];
    for (int id = 0; id < 16; id++)
      if (!model.busy[id])
        ids.push_back(id);
    if (ids.size() == 0)
      return -1;
    return ids[$urandom_range(ids.size() - 1)];
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      presenting = 1'b0;
      lsu_taken = 1'b0;
    end else begin
      if (lsu_taken) begin
        presenting = 1'b0;
        lsu_taken = 1'b0;
      end
      if (!presenting && lsu_queue.size() > 0 && !chance(lsu_gap_pct)) begin
        if (lsu_queue[0].idle) begin
          void'(lsu_queue.pop_front());
        end else if (free_id() >= 0) begin
          presented = lsu_queue.pop_front();
          presented.request.id = 4'(free_id());
          presenting = 1'b1;
        end
      end
    end

    lsu_req_valid = presenting;
    if (presenting) begin
      lsu_req_write = presented.request.write;
      lsu_req_id = presented.request.id;
      lsu_req_object = presented.request.object;
      lsu_req_offset = presented.request.offset;
      lsu_req_wdata = presented.request.wdata;
      lsu_req_be = presented.request.be;
    end else begin
      lsu_req_write = 1'($urandom);
      lsu_req_id = 4'($urandom);
      lsu_req_object = 24'($urandom);
      lsu_req_offset = $urandom;
      lsu_req_wdata = {$urandom, $urandom};
      lsu_req_be = 8'($urandom);
    end
  end

  // The load/store unit is reset with rst_n and forgets its requests at once
  always @(negedge rst_n) begin
    lsu_req_valid = 1'b0;
    presenting = 1'b0;
    lsu_queue.delete();
    model.drop_requests();
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      if (judging && reset_edges >= 3 && (lsu_req_ready || lsu_rsp_valid))
        fail($sformatf("core channel not idle in reset: lsu_req_ready %b lsu_rsp_valid %b", lsu_req_ready, lsu_rsp_valid));
      if (reset_edges >= 3)
        judging = 1'b1;
    end else begin
      if (reset_edges > 0)
        ready_blocked_until = cycle + CLEAR_CYCLES - 1;
      reset_edges = 0;
      if (judging) begin
        if (lsu_rsp_valid) begin
          if (model.busy[lsu_rsp_id] && reloc_object >= 0
              && model.outstanding[lsu_rsp_id].request.object == reloc_object
              && model.outstanding[lsu_rsp_id].accepted > reloc_from)
            fail($sformatf("response ID %0d for object %06h, accepted in cycle %0d after the sweep started, before RELOC_RELEASE",
                           lsu_rsp_id, reloc_object, model.outstanding[lsu_rsp_id].accepted));
          if (cycle >= trace_from && cycle <= trace_to)
            $display("trace %t: cycle %0d response ID %0d fault %0d", $realtime, cycle, lsu_rsp_id, lsu_rsp_fault);
          if (model.busy[lsu_rsp_id]
              && line_key(model.outstanding[lsu_rsp_id].request.object,
                          model.outstanding[lsu_rsp_id].request.offset) == watched_line) begin
            answer_cycles.push_back(cycle);
            answers.push_back('{model.outstanding[lsu_rsp_id].accepted,
                                model.outstanding[lsu_rsp_id].request.write, lsu_rsp_data});
          end
          model.respond(lsu_rsp_id, lsu_rsp_data, lsu_rsp_fault, cycle);
        end
        ready_low_count += longint'(!lsu_req_ready);
        if (ready_watch && !lsu_req_ready)
          ready_low_cycles.push_back(cycle);
        if (trace_ready && lsu_req_ready != ready_seen)
          $display("trace %t: lsu_req_ready %b in cycle %0d", $realtime, lsu_req_ready, cycle);
        ready_seen = lsu_req_ready;
        if (lsu_req_ready && cycle <= ready_blocked_until)
          fail($sformatf("lsu_req_ready high %0d cycles before the clearing sweep can have finished",
                         ready_blocked_until - cycle + 1));
        if (lsu_req_valid && lsu_req_ready) begin
          if (cycle >= trace_from && cycle <= trace_to)
            $display("trace %t: cycle %0d accepted %s ID %0d object %06h offset %08h set %02h", $realtime, cycle,
                     presented.request.write ? "store" : "load", presented.request.id, presented.request.object,
                     presented.request.offset, set_index(presented.request.object, presented.request.offset));
          void'(model.accept(presented.request, cycle));
          used[presented.request.object] = 1'b1;
          accepted_count++;
          if (presented.measure) begin
            if (measure_count == 0)
              measure_first = cycle;
            measure_last = cycle;
            measure_count++;
          end
          lsu_taken = 1'b1;
        end
        model.check_waiting(cycle, RESPONSE_LIMIT, reloc_object);
      end
    end
  end

  // Scan shifting stays off, and its inputs move to show that they are ignored.
  // test_mode rises only in the resets run, to clock the core from clk_scan.
  realtime scan_edge;
  bit      scan_clocked;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_edge = 0.0;
    scan_clocked = 1'b0;
  end

  always @(posedge clk_scan) begin
    scan_edge = $realtime;
    scan_in <= 12'($urandom);
  end

  // scan_en is 1 only in scan shift, with test_mode at 1 (specification,
  // modes); the implementation constraints rely on it to leave the shift paths
  // untimed at clk.
  always @(posedge clk)
    if (scan_en === 1'b1 && test_mode !== 1'b1)
      fail($sformatf("scan_en high at a clk edge at %t with test_mode %b", $realtime, test_mode));

  always @(lsu_req_ready)
    if (scan_clocked && $realtime - scan_edge > 0.5)
      fail($sformatf("lsu_req_ready changed to %b at %t in test mode, %0.2f ns after the last clk_scan edge",
                     lsu_req_ready, $realtime, $realtime - scan_edge));

  // requests

  function automatic request_t make_request(bit write, bit [23:0] object, bit [31:0] offset,
                                            bit [63:0] data, bit [7:0] be);
    request_t request;
    request.write = write;
    request.id = 4'd0;
    request.object = object;
    request.offset = offset;
    request.wdata = data;
    request.be = be;
    return request;
  endfunction

  task automatic push(bit write, bit [23:0] object, bit [31:0] offset, bit [63:0] data = 64'd0,
                      bit [7:0] be = 8'hff, bit measure = 1'b0);
    item_t item;
    item.idle = 1'b0;
    item.measure = measure;
    item.request = make_request(write, object, offset, data, be);
    lsu_queue.push_back(item);
  endtask

  task automatic load(bit [23:0] object, bit [31:0] offset, bit [7:0] be = 8'hff);
    push(1'b0, object, offset, {$urandom, $urandom}, be);
  endtask

  task automatic store(bit [23:0] object, bit [31:0] offset, bit [7:0] be = 8'hff);
    push(1'b1, object, offset, {$urandom, $urandom}, be);
  endtask

  task automatic gap(int count = 1);
    item_t item;
    item.idle = 1'b1;
    item.measure = 1'b0;
    repeat (count)
      lsu_queue.push_back(item);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Waits until every queued request is accepted and answered. Only a stall with no
  // progress at all fails, because misses behind slow write-backs may take long.
  task automatic drain(int limit = 6000);
    int idle;
    longint progress;
    progress = accepted_count + model.responses;
    while (lsu_queue.size() > 0 || presenting || model.in_flight() > 0) begin
      @(posedge clk);
      idle++;
      if (accepted_count + model.responses != progress) begin
        progress = accepted_count + model.responses;
        idle = 0;
      end
      if (idle == limit) begin
        fail($sformatf("no request accepted or answered for %0d cycles, with %0d queued and %0d in flight", limit,
                       lsu_queue.size(), model.in_flight()));
        finish_run();
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_ready(int limit = CLEAR_CYCLES + 200);
    int waited;
    while (!lsu_req_ready) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("lsu_req_ready still low after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // control registers

  task automatic csr_write(bit [7:0] address, bit [31:0] data, bit [1:0] expected = 2'b00, bit [3:0] strobe = 4'hf);
    bit [1:0] response;
    u_control.write(address, data, strobe, response);
    if (!u_control.aborted && response != expected)
      fail($sformatf("AXI4-Lite write of %08h to %02h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic csr_read(bit [7:0] address, output bit [31:0] data, input bit [1:0] expected = 2'b00);
    bit [1:0] response;
    u_control.read(address, data, response);
    if (trace_ready)
      $display("trace %t: read %02h gives %08h in cycle %0d", $realtime, address, data, u_control.handshake_cycle);
    if (!u_control.aborted && response != expected)
      fail($sformatf("AXI4-Lite read of %02h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic csr_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    csr_read(address, data);
    if (u_control.aborted)
      fail($sformatf("read of register %02h cut short by rst_ctl_n", address));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic program_table(bit [31:0] base, bit [23:0] length);
    csr_write(REG_TABLE_BASE, base);
    csr_write(REG_TABLE_LENGTH, {8'd0, length});
    model.table_base = base;
    model.table_length = length;
    csr_expect(REG_TABLE_BASE, {base[31:3], 3'b000});
    csr_expect(REG_TABLE_LENGTH, {8'd0, length});
  endtask

  // objects

  function automatic entry_t make_entry(bit valid, bit read, bit write, bit [31:0] base, bit [16:0] length);
    entry_t entry;
    entry.valid = valid;
    entry.read = read;
    entry.write = write;
    entry.base = base;
    entry.length = length;
    return entry;
  endfunction

  // Each object has its own 128 KB slot, and the layout moves every slot after a reset.
  // The table objects start off the slot grid, so that their bases have low bits set.
  function automatic bit [31:0] slot(int index);
    return DATA_BASE + 32'(index) * 32'h0002_0000 + 32'(layout) * 32'h0100_0000;
  endfunction

  task automatic create_objects();
    model.add_object(OBJ_HOT, make_entry(1, 1, 1, slot(0), 17'd256));
    model.add_object(OBJ_COLD_A, make_entry(1, 1, 1, slot(1), 17'd4096));
    model.add_object(OBJ_COLD_B, make_entry(1, 1, 1, slot(2), 17'd4096));
    model.add_object(OBJ_WIDE, make_entry(1, 1, 1, slot(3), 17'd256));
    model.add_object(OBJ_READ_ONLY, make_entry(1, 1, 0, slot(4), 17'd64));
    model.add_object(OBJ_WRITE_ONLY, make_entry(1, 0, 1, slot(5), 17'd64));
    model.add_object(OBJ_INVALID, make_entry(0, 1, 1, slot(6), 17'd64));
    model.add_object(OBJ_TABLE_A, make_entry(1, 1, 1, slot(7) + 32'h0000_0010, 17'd512));
    model.add_object(OBJ_TABLE_B, make_entry(1, 1, 1, slot(8) + 32'h0000_1230, 17'd512));
    model.add_object(OBJ_TABLE_C, make_entry(1, 1, 1, slot(9) + 32'h0000_0ff0, 17'd512));
    model.add_object(OBJ_UPPER, make_entry(1, 1, 1, slot(10), 17'd300));
    model.add_object(OBJ_ERROR, make_entry(1, 1, 1, slot(11), 17'd256));
    model.add_object(OBJ_RELOC, make_entry(1, 1, 1, slot(12), 17'd256));
    model.add_object(OBJ_LAST, make_entry(1, 1, 0, slot(13), 17'd16));
    model.add_object(OBJ_HOT_HIGH, make_entry(1, 1, 1, slot(14), 17'd256));
    model.add_object(OBJ_COLD_HIGH, make_entry(1, 1, 1, slot(15), 17'd1024));
    model.add_object(OBJ_TABLE_D, make_entry(1, 1, 1, slot(16) + 32'h0000_5550, 17'd512));
    model.add_object(OBJ_TOP, make_entry(1, 1, 1, slot(17), 17'd128));
    model.add_object(OBJ_TABLE_E, make_entry(1, 1, 1, slot(18), 17'd64));
    model.add_object(OBJ_TABLE_F, make_entry(1, 1, 1, slot(19), 17'd64));
    model.add_object(OBJ_LARGE, make_entry(1, 1, 1, 32'h2000_0000 + 32'(layout) * 32'h0100_0000, 17'h1ffff));
  endtask

  // offset of line number `line` whose set is `line` xor the object's hash
  function automatic bit [31:0] line_offset(int line, int word = 0);
    return {line[31:0], 4'b0000} + 32'(word * 8);
  endfunction

  // reset and start

  task automatic assert_rst(int length);
    @(posedge clk);
    #(period_ns * ($urandom_range(80) + 10) / 100.0);
    rst_n = 1'b0;
    repeat (length)
      @(posedge clk);
    #(period_ns * ($urandom_range(80) + 10) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic assert_rst_ctl(int length);
    @(posedge clk_ctl);
    #(period_ns * ($urandom_range(160) + 10) / 100.0);
    rst_ctl_n = 1'b0;
    repeat (length)
      @(posedge clk_ctl);
    #(period_ns * ($urandom_range(160) + 10) / 100.0);
    rst_ctl_n = 1'b1;
  endtask

  // After rst_n the cache is empty and its registers are at reset, so the
  // bench starts from fresh memory contents and a new layout.
  task automatic restart_world();
    layout++;
    model.renew(64'(seed) + 64'(layout));
    model.table_base = '0;
    model.table_length = '0;
    used.delete();
    model.object_held.delete();
    model.hold_active = 1'b0;
  endtask

  task automatic settle_after_reset();
    wait_ready();
    program_table(TABLE_BASE + 32'(layout) * 32'h0020_0000, TABLE_LENGTH);
    create_objects();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    fork
      u_jtag.reset_by_trst(2);
    join_none
    wait_cycles(RESET_LENGTH + 4);
    if (chance(50)) begin
      #(period_ns * 0.3);
      rst_ctl_n = 1'b1;
      wait_cycles(3);
      rst_n = 1'b1;
    end else begin
      #(period_ns * 0.6);
      rst_n = 1'b1;
      wait_cycles(1);
      rst_ctl_n = 1'b1;
    end
    restart_world();
    settle_after_reset();
    csr_expect(REG_ID, ID_VALUE);
  endtask

  // relocation sweeps

  task automatic poll_status(bit [7:0] address, bit [31:0] mask, bit [31:0] value, output bit [31:0] data,
                             output longint seen_cycle, input int limit = 60000);
    bit [1:0] response;
    longint start;
    int saved;
    saved = u_control.ready_pct;
    u_control.ready_pct = 100;
    start = cycle;
    do begin
      u_control.read(address, data, response);
      seen_cycle = u_control.handshake_cycle;
      if (trace_ready)
        $display("trace %t: poll %02h gives %08h in cycle %0d", $realtime, address, data, seen_cycle);
      if (cycle - start > limit) begin
        fail($sformatf("register %02h still %08h after %0d cycles, waiting for %08h under mask %08h",
                       address, data, limit, value, mask));
        break;
      end
    end while ((data & mask) != value);
    u_control.ready_pct = saved;
  endtask

  // Starts a sweep and waits until it is done and the object held. Returns the cycles
  // from the command's B response to the status read that first shows held.
  task automatic sweep(bit [23:0] object, output int cycles, input bit compare = 1'b1);
    bit [31:0] status;
    longint done;
    longint low_before;
    entry_t entry;

    model.hold_active = 1'b1;
    low_before = ready_low_count;
    csr_write(REG_RELOC_OBJECT, {8'd0, object});
    reloc_object = int'(object);
    reloc_from = u_control.response_cycle;
    poll_status(REG_RELOC_STATUS, 32'h3, 32'h2, status, done);
    cycles = int'(done - reloc_from);
    ready_low_sweep = int'(ready_low_count - low_before);

    entry = model.entry_of(object);
    if (u_memory.writes_pending(entry.base, entry.base + 16 * entry.length - 1) > 0)
      fail($sformatf("sweep of object %06h reported done with write-backs to it still unanswered", object));
    model.object_held[object] = 1'b1;
    model.forget_object(object);
    model.hold_active = 1'b0;
    csr_expect(REG_RELOC_OBJECT, {8'd0, object});
    if (compare)
      void'(model.compare_object(object, "after sweep"));
  endtask

  // Held requests may be answered as soon as the release reaches the clk domain
  task automatic release_object(bit [23:0] object);
    model.object_held.delete(object);
    reloc_object = -1;
    csr_write(REG_RELOC_RELEASE, 32'h1);
    csr_expect(REG_RELOC_STATUS, 32'h0, 32'h3);
  endtask

  // end of a run: everything answered, every dirty line written back and checked
  task automatic final_check(bit [3:0] error_status = 4'h0);
    int cycles;
    drain();
    foreach (model.objects[i]) begin
      if (!model.entry_of(model.objects[i]).valid || !used.exists(model.objects[i]))
        continue;
      sweep(model.objects[i], cycles);
      release_object(model.objects[i]);
    end
    foreach (model.objects[i])
      void'(model.compare_object(model.objects[i], "end of run"));
    wait_cycles(50);
    if (!u_memory.idle())
      fail("AXI4 transactions still open at the end of the run");
    csr_expect(REG_ERROR_STATUS, {28'd0, error_status}, 32'hf);
  endtask

  task automatic finish_run();
    if (model.load_hits > 0)
      $display("FIGURE load_hit_latency_cycles %0d", model.max_load_hit_latency);
    $display("%0d load hits timed", model.load_hits);
    $display("run %s: %0d requests accepted, %0d answered (faults %0d/%0d/%0d), %0d fills, %0d write-backs, %0d cycles",
             test_name, accepted_count, model.responses, model.fault_counts[1], model.fault_counts[2],
             model.fault_counts[3], u_memory.fills, u_memory.write_backs, cycle);
    $display("%0d table fetches, %0d of them for write-backs", u_memory.table_reads, u_memory.write_back_table_reads);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // figures

  // Resident lines of one object, one per set, then loads and stores back to back
  task automatic measure_throughput(bit [23:0] object, int count);
    real percent;
    int line;
    bit write;
    measure_count = 0;
    for (int r = 0; r < count; r++) begin
      line = (r * 97) % 256;
      write = (r % 3) == 0;
      push(write, object, line_offset(line, (r / 256) % 2), {$urandom, $urandom}, write ? 8'($urandom) | 8'h01 : 8'hff, 1'b1);
    end
    drain();
    percent = 100.0 * measure_count / (measure_last - measure_first + 1);
    $display("FIGURE hit_throughput_pct %0.1f", percent);
    $display("throughput window: %0d requests accepted in %0d cycles", measure_count, measure_last - measure_first + 1);
  endtask

  // One store, or a few, to one half of resident lines, then a long run of loads of
  // the same half. The loads keep that half busy, so the stores wait in the buffer
  // for up to 600 cycles. The stream is all hits and must be taken in every cycle.
  task automatic buffered_store_stream(bit [23:0] object, int lines);
    int pattern[3][3];
    int store_line;
    int load_line;
    int stalls;
    real percent;

    pattern = '{'{1, 64, 4}, '{8, 200, 2}, '{1, 600, 1}};
    store_line = 0;
    load_line = 0;
    measure_count = 0;
    ready_low_cycles.delete();
    ready_watch = 1'b1;
    for (int half = 0; half < 2; half++)
      foreach (pattern[p])
        repeat (pattern[p][2]) begin
          for (int k = 0; k < pattern[p][0]; k++) begin
            push(1'b1, object, line_offset(store_line, half), {$urandom, $urandom}, 8'($urandom) | 8'h01, 1'b1);
            store_line = (store_line + 37) % lines;
          end
          for (int k = 0; k < pattern[p][1]; k++) begin
            push(1'b0, object, line_offset(load_line, half), 64'd0, 8'hff, 1'b1);
            load_line = (load_line + 1) % lines;
          end
        end
    drain();
    ready_watch = 1'b0;

    stalls = 0;
    foreach (ready_low_cycles[i])
      if (ready_low_cycles[i] >= measure_first && ready_low_cycles[i] <= measure_last) begin
        stalls++;
        if (stalls <= 8)
          fail($sformatf("lsu_req_ready low in cycle %0d, %0d cycles into a stream of hits with a store waiting in the buffer",
                         ready_low_cycles[i], ready_low_cycles[i] - measure_first));
      end
    percent = 100.0 * measure_count / (measure_last - measure_first + 1);
    $display("FIGURE buffered_store_throughput_pct %0.1f", percent);
    $display("buffered-store stream: %0d hits accepted in %0d cycles, lsu_req_ready low in %0d of them",
             measure_count, measure_last - measure_first + 1, stalls);
  endtask

  task automatic warm(bit [23:0] object, int first, int count, int word = 0);
    for (int line = first; line < first + count; line++)
      load(object, line_offset(line, word));
    drain();
  endtask

  // random traffic

  typedef struct {
    bit [23:0] object;
    int        weight;
    int        first_line;
    int        lines;
    int        stride;
    int        write_pct;
    int        outside_pct;
  } stream_t;

  stream_t streams[$];

  task automatic add_stream(bit [23:0] object, int weight, int first_line, int lines, int write_pct,
                            int outside_pct = 0, int stride = 1);
    stream_t stream;
    stream.object = object;
    stream.weight = weight;
    stream.first_line = first_line;
    stream.lines = lines;
    stream.stride = stride;
    stream.write_pct = write_pct;
    stream.outside_pct = outside_pct;
    streams.push_back(stream);
  endtask

  // cold lines of an object with hash 0x10, in sets 128 to 255
  function automatic int cold_line(int index);
    return (index / 128) * 256 + 128 + (index % 128);
  endfunction

  task automatic random_traffic(int count, bit cold_mapping = 1'b0);
    int total;
    int pick;
    int line;
    bit write;
    bit [31:0] offset;
    bit [7:0] be;
    entry_t entry;
    foreach (streams[i])
      total += streams[i].weight;
    for (int r = 0; r < count; r++) begin
      pick = $urandom_range(total - 1);
      foreach (streams[i]) begin
        if (pick < streams[i].weight) begin
          pick = i;
          break;
        end
        pick -= streams[i].weight;
      end
      line = streams[pick].first_line + streams[pick].stride * int'($urandom_range(streams[pick].lines - 1));
      if (cold_mapping && (streams[pick].object == OBJ_COLD_A || streams[pick].object == OBJ_COLD_B))
        line = cold_line(line);
      offset = line_offset(line, $urandom_range(1)) | 32'($urandom_range(7));
      if (chance(streams[pick].outside_pct)) begin
        entry = model.entry_of(streams[pick].object);
        offset = {entry.length + 17'($urandom_range(3)), 4'h0} + 32'($urandom_range(15));
        if (chance(10))
          offset = 32'hffff_fff8;
      end
      write = chance(streams[pick].write_pct);
      be = chance(60) ? 8'hff : 8'($urandom);
      if (write)
        push(1'b1, streams[pick].object, offset, {$urandom, $urandom}, be);
      else
        push(1'b0, streams[pick].object, offset, 64'd0, chance(80) ? 8'hff : be);
      if (lsu_gap_pct == 0 && chance(3))
        gap($urandom_range(3) + 1);
    end
  endtask

  // TAP

  task automatic tap_expect_idcode();
    bit [63:0] out;
    bit [3:0] captured;
    u_jtag.shift_ir(IR_IDCODE, captured);
    if (captured != IR_CAPTURE)
      fail($sformatf("IR capture %04b, expected %04b", captured, IR_CAPTURE));
    u_jtag.shift_dr(32, 64'($urandom), out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE %08h, expected %08h", out[31:0], IDCODE));
  endtask

  task automatic tap_bist_status(output bit [15:0] status);
    bit [63:0] out;
    bit [3:0] captured;
    u_jtag.shift_ir(IR_BIST_STATUS, captured);
    u_jtag.shift_dr(16, 64'($urandom), out);
    status = out[15:0];
  endtask

  task automatic tap_bist_start();
    bit [63:0] out;
    bit [3:0] captured;
    u_jtag.shift_ir(IR_BIST_START, captured);
    u_jtag.shift_dr(1, 64'd1, out);
    if (out[0] != 1'b0)
      fail("BIST_START data register captured 1, expected 0");
  endtask

  // BIST from the TAP, with its result checked through both ports
  task automatic run_bist(output int cycles);
    bit [31:0] status;
    bit [15:0] tap_status;
    longint done;
    tap_bist_start();
    model.hold_active = 1'b1;
    poll_status(REG_BIST_STATUS, 32'h3, 32'h2, status, done, 2000);
    if (status[15:2] != 14'd0)
      fail($sformatf("BIST_STATUS %08h while busy, expected the pass bits at 0", status));
    ready_blocked_until = 64'h7fff_ffff_ffff_ffff;
    poll_status(REG_BIST_STATUS, 32'h1, 32'h1, status, done);
    cycles = int'(done - u_jtag.update_cycle);
    // The clearing sweep starts when busy falls, at most one poll before this one
    ready_blocked_until = done + CLEAR_CYCLES - 32;
    if (status[15:0] != {ALL_MACROS, 2'b01})
      fail($sformatf("BIST_STATUS %08h after BIST, expected done with all 14 macros passing", status));
    tap_bist_status(tap_status);
    if (tap_status != {ALL_MACROS, 2'b01})
      fail($sformatf("TAP BIST_STATUS %04h after BIST, expected %04h", tap_status, {ALL_MACROS, 2'b01}));
  endtask

  // runs

  // Sustained hit-and-miss workload. The hot lines sit in sets that the cold
  // lines never use, so their hits stay timed while misses are in flight.
  task automatic run_workload();
    power_up();
    warm(OBJ_WIDE, 0, 256);
    measure_throughput(OBJ_WIDE, 1024);

    warm(OBJ_HOT, 0, 128);
    streams.delete();
    add_stream(OBJ_HOT, 70, 0, 128, 30);
    add_stream(OBJ_COLD_A, 15, 0, 1024, 40);
    add_stream(OBJ_COLD_B, 15, 0, 1024, 40);
    random_traffic(6000, 1'b1);
    drain();
    final_check();
  endtask

  task automatic run_hits();
    int fills;
    int line;
    int word;
    int other;
    int set;
    int first;
    bit [23:0] whole[4];

    power_up();
    whole = '{OBJ_WIDE, OBJ_HOT, OBJ_TABLE_A, OBJ_COLD_A};
    warm(OBJ_WIDE, 0, 256);
    if (u_memory.fills != 256)
      fail($sformatf("%0d fills for 256 new lines", u_memory.fills));
    fills = u_memory.fills;
    buffered_store_stream(OBJ_WIDE, 200);
    measure_throughput(OBJ_WIDE, 1024);

    // store then load of one word, 1 to 4 cycles apart, with idle cycles or
    // loads of the same or the other half in between
    for (int distance = 1; distance <= 4; distance++)
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k < 8; k++) begin
          line = $urandom_range(255);
          word = $urandom_range(1);
          store(OBJ_WIDE, line_offset(line, word), 8'($urandom) | 8'h80);
          for (int filler = 1; filler < distance; filler++) begin
            other = (line + filler) % 256;
            case (kind)
              0: gap();
              1: load(OBJ_WIDE, line_offset(other, word));
              default: load(OBJ_WIDE, line_offset(other, 1 - word));
            endcase
          end
          load(OBJ_WIDE, line_offset(line, word));
        end
    drain();

    // several stores merging into one word, and loads of parts of it
    for (int k = 0; k < 32; k++) begin
      line = $urandom_range(255);
      word = $urandom_range(1);
      store(OBJ_WIDE, line_offset(line, word), 8'h0f);
      store(OBJ_WIDE, line_offset(line, word), 8'hf0);
      load(OBJ_WIDE, line_offset(line, word));
      store(OBJ_WIDE, line_offset(line, word), 8'h3c);
      load(OBJ_WIDE, line_offset(line, word), 8'h0f);
      load(OBJ_WIDE, line_offset(line, word), 8'hf0);
      store(OBJ_WIDE, line_offset(line, 1 - word), 8'h01);
      load(OBJ_WIDE, line_offset(line, 1 - word));
    end
    drain();

    // loads keep one half busy while stores to it wait in the buffer
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++)
        store(OBJ_WIDE, line_offset(k * 40 + i, 0), 8'($urandom) | 8'h01);
      for (int i = 0; i < 48; i++)
        load(OBJ_WIDE, line_offset(128 + (k * 48 + i) % 128, 0));
      for (int i = 0; i < 6; i++)
        load(OBJ_WIDE, line_offset(k * 40 + i, 0));
    end
    drain();

    // a store waits in the buffer for its half while the other half of its line is loaded
    for (int k = 0; k < 16; k++) begin
      line = 64 + k * 9;
      word = k % 2;
      store(OBJ_WIDE, line_offset(line, word), 8'($urandom) | 8'h81);
      for (int i = 0; i < 6; i++)
        load(OBJ_WIDE, line_offset(200 + i, word));
      load(OBJ_WIDE, line_offset(line, 1 - word));
      load(OBJ_WIDE, line_offset(line, word));
    end
    drain();

    // Stores to one half wait while loads of that half pass, and then loads of the
    // other half of the same lines come in reverse order. A store can then still be
    // in the buffer when the load of the other half of its line is in S3.
    for (int k = 0; k < 8; k++) begin
      word = k % 2;
      for (int i = 0; i < 3; i++)
        store(OBJ_WIDE, line_offset(100 + k * 3 + i, word), 8'($urandom) | 8'h42);
      for (int i = 0; i < 4; i++)
        load(OBJ_WIDE, line_offset(160 + k * 4 + i, word));
      for (int i = 2; i >= 0; i--)
        load(OBJ_WIDE, line_offset(100 + k * 3 + i, 1 - word));
      for (int i = 0; i < 3; i++)
        load(OBJ_WIDE, line_offset(100 + k * 3 + i, word));
      gap(8);
    end
    drain();

    // dense mix over a few words
    for (int k = 0; k < 1500; k++) begin
      line = $urandom_range(3) * 17;
      word = $urandom_range(1);
      if (chance(45))
        store(OBJ_WIDE, line_offset(line, word), chance(50) ? 8'hff : 8'($urandom));
      else
        load(OBJ_WIDE, line_offset(line, word), chance(85) ? 8'hff : 8'($urandom));
    end
    drain();

    if (u_memory.fills != fills)
      fail($sformatf("%0d fills during traffic to resident lines", u_memory.fills - fills));

    // Every way of every set: four objects with 256 lines each, one line per set each,
    // so the cache holds all of them. Each line then takes a store while clean.
    warm(OBJ_HOT, 0, 256);
    warm(OBJ_TABLE_A, 0, 256);
    warm(OBJ_COLD_A, 0, 256);
    fills = u_memory.fills;
    foreach (whole[o])
      for (int k = 0; k < 256; k++)
        store(whole[o], line_offset(k, (k + o) % 2), 8'($urandom) | 8'h10);
    foreach (whole[o])
      for (int k = 0; k < 256; k++)
        load(whole[o], line_offset(255 - k, (k + o) % 2));
    drain();
    if (u_memory.fills != fills)
      fail($sformatf("%0d fills with four lines in every set", u_memory.fills - fills));

    // Stores to all eight words of one set back to back, one half first, and then
    // loads of them that alternate halves. Stores to the set in S3 keep its words
    // from draining, so the buffer fills up to seven words, the most that its
    // crowding limit lets in, and the loads take their bytes from the last ones.
    for (int k = 0; k < 8; k++) begin
      set = (37 * k + 5) % 256;
      first = k % 2;
      store(whole[0], word_in_set(whole[0], set, first), 8'($urandom) | 8'h18);
      foreach (whole[o])
        store(whole[o], word_in_set(whole[o], set, 1 - first), 8'($urandom) | 8'h18);
      for (int o = 1; o < 4; o++)
        store(whole[o], word_in_set(whole[o], set, first), 8'($urandom) | 8'h18);
      load(whole[1], word_in_set(whole[1], set, 1 - first));
      load(whole[3], word_in_set(whole[3], set, first));
      load(whole[2], word_in_set(whole[2], set, 1 - first));
      load(whole[2], word_in_set(whole[2], set, first));
      load(whole[3], word_in_set(whole[3], set, 1 - first));
      load(whole[1], word_in_set(whole[1], set, first));
      load(whole[0], word_in_set(whole[0], set, 1 - first));
      load(whole[0], word_in_set(whole[0], set, first));
      drain();
      gap(4);
    end
    drain();
    if (u_memory.fills != fills)
      fail($sformatf("%0d fills while the store buffer was full", u_memory.fills - fills));
    final_check();
  endtask

  // word of the line of an object that lands in set `set`
  function automatic bit [31:0] word_in_set(bit [23:0] object, int set, int word);
    return line_offset(set ^ int'(object[7:0] ^ object[15:8] ^ object[23:16]), word);
  endfunction

  // lines of a cold object that share set `set` (the object's hash is 0x10)
  function automatic bit [31:0] cold_in_set(int set, int index, int word = 0);
    return line_offset((set ^ 8'h10) + 256 * index, word);
  endfunction

  task automatic check_fetches(bit [23:0] object, int line, int expected);
    bit [31:0] address;
    int count;
    address = model.entry_of(object).base + line_offset(line);
    count = u_memory.line_fetches.exists(address) ? u_memory.line_fetches[address] : 0;
    if (count != expected)
      fail($sformatf("line %0d of object %06h (at %08h) fetched %0d times, expected %0d", line, object, address,
                     count, expected));
  endtask

  task automatic check_table_fetches(bit [23:0] object, int expected);
    bit [31:0] address;
    int count;
    address = model.entry_address(object);
    count = u_memory.table_fetches.exists(address) ? u_memory.table_fetches[address] : 0;
    if (count != expected)
      fail($sformatf("table entry of object %06h fetched %0d times, expected %0d", object, count, expected));
  endtask

  // The entry's own request and the requests waiting on its line replay back to
  // back once the fill is in, ahead of new requests, so they are answered in
  // consecutive cycles
  task automatic check_back_to_back(bit [23:0] object, int line, int count);
    if (answer_cycles.size() != count)
      fail($sformatf("line %0d of object %06h: %0d answers, expected %0d", line, object, answer_cycles.size(), count));
    for (int i = 1; i < answer_cycles.size(); i++)
      if (answer_cycles[i] != answer_cycles[i - 1] + 1)
        fail($sformatf("line %0d of object %06h: answers in cycles %0d and %0d, expected back to back after the fill",
                       line, object, answer_cycles[i - 1], answer_cycles[i]));
  endtask

  task automatic run_misses();
    int line;

    power_up();
    warm(OBJ_HOT, 0, 32);

    // OBJ_HOT_HIGH differs from OBJ_HOT only in bit 18. Its table fetch must not hold
    // up the hits of OBJ_HOT right behind it, which are timed at 4 cycles.
    load(OBJ_HOT_HIGH, line_offset(0));
    load(OBJ_HOT, line_offset(1));
    load(OBJ_HOT, line_offset(2, 1));
    store(OBJ_HOT, line_offset(3));
    drain();

    u_memory.read_latency_min = 120;
    u_memory.read_latency_max = 200;
    u_memory.clear_counts();

    // more misses than miss entries, with hits to other lines among them
    for (int k = 0; k < 20; k++) begin
      push(k % 3 == 1, OBJ_COLD_A, line_offset(cold_line(k), k % 2), {$urandom, $urandom}, 8'hff);
      load(OBJ_HOT, line_offset(k % 32, k % 2));
    end
    drain();
    for (int k = 0; k < 20; k++)
      check_fetches(OBJ_COLD_A, cold_line(k), 1);

    // several requests to one missing line, back to back
    for (int k = 0; k < 4; k++) begin
      line = cold_line(40 + k);
      load(OBJ_COLD_A, line_offset(line, 0));
      store(OBJ_COLD_A, line_offset(line, 1), 8'h5a);
      load(OBJ_COLD_A, line_offset(line, 1));
      store(OBJ_COLD_A, line_offset(line, 0));
      load(OBJ_COLD_A, line_offset(line, 0));
    end
    drain();
    for (int k = 0; k < 4; k++)
      check_fetches(OBJ_COLD_A, cold_line(40 + k), 1);

    // one table fetch for many requests to a new object
    for (int k = 0; k < 6; k++)
      load(OBJ_TABLE_A, line_offset(k));
    drain();
    check_table_fetches(OBJ_TABLE_A, 1);

    // a table miss on a resident line must not fetch the line again
    for (int k = 0; k < 4; k++) begin
      load(OBJ_TABLE_B, line_offset(k));
      load(OBJ_TABLE_C, line_offset(k));
    end
    drain();
    for (int k = 0; k < 4; k++) begin
      load(OBJ_TABLE_A, line_offset(k, 1));
      load(OBJ_TABLE_B, line_offset(k, 1));
      load(OBJ_TABLE_C, line_offset(k, 1));
    end
    drain();
    for (int k = 0; k < 4; k++) begin
      check_fetches(OBJ_TABLE_A, k, 1);
      check_fetches(OBJ_TABLE_B, k, 1);
      check_fetches(OBJ_TABLE_C, k, 1);
    end

    // three objects of one table set missing together, so an entry is evicted
    // while a miss entry still holds its own copy (table_refetch_after_eviction)
    u_memory.interleave = 1'b1;
    for (int k = 0; k < 4; k++) begin
      load(OBJ_TABLE_A, line_offset(300 + k));
      load(OBJ_TABLE_B, line_offset(310 + k));
      load(OBJ_TABLE_C, line_offset(320 + k));
      store(OBJ_TABLE_A, line_offset(330 + k));
      load(OBJ_TABLE_D, line_offset(300 + k));
      load(OBJ_TABLE_B, line_offset(300 + k));
    end
    drain();
    u_memory.interleave = 1'b0;

    // store to a missing line, then a load of the word 1 to 3 cycles later
    for (int distance = 1; distance <= 3; distance++)
      for (int k = 0; k < 4; k++) begin
        line = cold_line(60 + distance * 4 + k);
        store(OBJ_COLD_B, line_offset(line, k % 2), 8'($urandom) | 8'h02);
        for (int filler = 1; filler < distance; filler++)
          load(OBJ_HOT, line_offset(filler, 0));
        load(OBJ_COLD_B, line_offset(line, k % 2));
      end
    drain();

    // entries full, then stores and loads to the lines they are fetching
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 10; i++)
        load(OBJ_COLD_B, line_offset(cold_line(80 + k * 12 + i), 0));
      for (int i = 0; i < 3; i++) begin
        line = cold_line(80 + k * 12 + i * 4);
        store(OBJ_COLD_B, line_offset(line, 0), 8'($urandom) | 8'h04);
        load(OBJ_COLD_B, line_offset(line, 0));
        load(OBJ_HOT, line_offset(i, 1));
        store(OBJ_COLD_B, line_offset(line, 1));
        load(OBJ_COLD_B, line_offset(line, 1));
      end
    end
    drain();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 10; i++)
        check_fetches(OBJ_COLD_B, cold_line(80 + k * 12 + i), 1);

    // dense misses in three sets, with slow and then fast memory
    streams.delete();
    add_stream(OBJ_COLD_A, 40, 131 ^ 16, 8, 45, 0, 256);
    add_stream(OBJ_COLD_B, 40, 137 ^ 16, 8, 45, 0, 256);
    add_stream(OBJ_COLD_A, 20, 145 ^ 16, 8, 45, 0, 256);
    random_traffic(700);
    drain();
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 12;
    random_traffic(700);
    drain();

    // three requests to one missing line, with hits offered behind them all along
    for (int k = 0; k < 4; k++) begin
      line = cold_line(50 + k);
      answer_cycles.delete();
      watched_line = line_key(OBJ_COLD_A, line_offset(line));
      load(OBJ_COLD_A, line_offset(line, k % 2));
      store(OBJ_COLD_A, line_offset(line, 1), 8'($urandom) | 8'h11);
      load(OBJ_COLD_A, line_offset(line, 1));
      for (int i = 0; i < 40; i++)
        load(OBJ_HOT, line_offset(i % 32, i % 2));
      drain();
      check_back_to_back(OBJ_COLD_A, line, 3);
    end
    watched_line = -1;

    // Four table misses of one table set in a row, after two other objects have
    // taken both of its ways. The fills come back to back, so the first entries may
    // be evicted again before their requests replay with the base kept in the miss
    // entry.
    load(OBJ_TABLE_E, 0);
    load(OBJ_TABLE_F, 0);
    drain();
    u_memory.read_latency_min = 30;
    u_memory.read_latency_max = 30;
    load(OBJ_TABLE_A, line_offset(480));
    load(OBJ_TABLE_B, line_offset(481, 1));
    load(OBJ_TABLE_C, line_offset(482));
    load(OBJ_TABLE_D, line_offset(483, 1));
    drain();

    queue_until_entry_frees();
    final_check();
  endtask

  function automatic bit line_in_flight(bit [23:0] object, bit [31:0] offset);
    for (int id = 0; id < 16; id++)
      if (model.busy[id] && line_key(model.outstanding[id].request.object, model.outstanding[id].request.offset)
                            == line_key(object, offset))
        return 1'b1;
    return 1'b0;
  endfunction

  // All four miss entries held by slow line fills, the last of them after a table
  // fetch of OBJ_UPPER, which no request of this run has used since the clearing
  // sweep. A load of OBJ_UPPER beyond its length then waits behind that table
  // fetch and finds no free entry, so it is queued and lsu_req_ready must stay
  // low until one of the four is answered and frees its entry, although the load
  // needs no entry once the table word is in.
  task automatic queue_until_entry_frees();
    bit [23:0] holders[4];
    bit [31:0] offsets[4];
    int waited;

    waited = 0;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 20;
    holders = '{OBJ_COLD_B, OBJ_COLD_B, OBJ_COLD_B, OBJ_UPPER};
    offsets = '{line_offset(cold_line(200)), line_offset(cold_line(201)), line_offset(cold_line(202)),
                line_offset(5)};
    foreach (holders[i]) begin
      u_memory.read_delay[model.entry_of(holders[i]).base + offsets[i]] = 400;
      load(holders[i], offsets[i]);
    end
    load(OBJ_UPPER, {17'd300, 4'h8});
    while (lsu_queue.size() > 0 || presenting)
      @(posedge clk);

    while (lsu_req_ready && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    if (lsu_req_ready)
      fail("a request behind a table fetch with every miss entry busy left lsu_req_ready high");
    while (!lsu_req_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (line_in_flight(holders[0], offsets[0]) && line_in_flight(holders[1], offsets[1])
        && line_in_flight(holders[2], offsets[2]) && line_in_flight(holders[3], offsets[3]))
      fail($sformatf("lsu_req_ready high again in cycle %0d with all four miss entries still held", cycle));
    drain();
    u_memory.read_delay.delete();
  endtask

  task automatic run_evict();
    bit [23:0] objects[4];
    int sets[$];
    int set;
    int line;

    power_up();
    objects = '{OBJ_TABLE_A, OBJ_TABLE_B, OBJ_TABLE_C, OBJ_TABLE_D};
    u_memory.write_latency_min = 40;
    u_memory.write_latency_max = 200;

    // dirty lines of three objects that share one table set
    foreach (objects[o])
      for (int k = 0; k < 8; k++) begin
        store(objects[o], line_offset(k, 0), 8'($urandom) | 8'h01);
        store(objects[o], line_offset(k, 1), 8'($urandom) | 8'h10);
      end
    drain();

    // evict them while the table entries churn, so the write-backs must fetch entries again
    foreach (objects[o])
      for (int k = 0; k < 8; k++) begin
        set = set_index(objects[o], line_offset(k));
        for (int j = 0; j < 5; j++) begin
          load(OBJ_COLD_A, cold_in_set(set, j));
          load(objects[(o + 1 + j) % 4], line_offset(100 + j * 8 + k));
        end
      end
    drain();
    foreach (objects[o])
      for (int k = 0; k < 8; k++) begin
        load(objects[o], line_offset(k, 0));
        load(objects[o], line_offset(k, 1));
      end
    drain();

    // a buffered store in a line chosen as victim right away
    warm(OBJ_HOT, 0, 64);
    for (int k = 0; k < 8; k++) begin
      set = set_index(OBJ_HOT, line_offset(k));
      store(OBJ_HOT, line_offset(k, 0), 8'($urandom) | 8'h08);
      for (int i = 0; i < 6; i++)
        load(OBJ_HOT, line_offset(16 + i, 0));
      for (int j = 0; j < 5; j++)
        load(OBJ_COLD_B, cold_in_set(set, j + 1));
      load(OBJ_HOT, line_offset(k, 0));
    end
    drain();

    // requests to a victim while its write-back waits for a slow B response
    u_memory.write_latency_min = 300;
    u_memory.write_latency_max = 400;
    for (int k = 0; k < 4; k++) begin
      line = 32 + k;
      set = set_index(OBJ_HOT, line_offset(line));
      store(OBJ_HOT, line_offset(line, 1), 8'($urandom) | 8'h20);
      for (int j = 0; j < 5; j++)
        load(OBJ_COLD_A, cold_in_set(set, j + 6));
      for (int distance = 0; distance < 4; distance++) begin
        load(OBJ_HOT, line_offset(line, 1));
        store(OBJ_HOT, line_offset(line, 0), 8'($urandom) | 8'h01);
        gap(distance);
      end
      load(OBJ_HOT, line_offset(line, 0));
    end
    drain();

    // A dirty line evicted while its table entry is out and a load of it waits. The
    // refetch must follow the write-back's B (wb_read_overtakes_write).
    for (int k = 0; k < 4; k++) begin
      line = 400 + k;
      set = set_index(OBJ_TABLE_A, line_offset(line));
      store(OBJ_TABLE_A, line_offset(line), 8'($urandom) | 8'h40);
      load(OBJ_TABLE_A, line_offset(line));
      load(OBJ_TABLE_B, line_offset(410 + k));
      load(OBJ_TABLE_C, line_offset(420 + k));
      for (int j = 0; j < 5; j++)
        load(OBJ_COLD_B, cold_in_set(set, j + 8));
      load(OBJ_TABLE_A, line_offset(line));
    end
    drain();

    // random traffic over six lines in each of four sets
    u_memory.write_latency_min = 4;
    u_memory.write_latency_max = 250;
    streams.delete();
    for (int s = 0; s < 4; s++) begin
      set = 200 + 7 * s;
      add_stream(OBJ_COLD_A, 10, set ^ 8'h10, 3, 50, 0, 256);
      add_stream(OBJ_COLD_B, 10, (set ^ 8'h10) + 768, 2, 50, 0, 256);
      add_stream(OBJ_TABLE_A, 10, set ^ 8'h04, 2, 50, 0, 256);
    end
    random_traffic(2000);
    drain();

    // Eight misses of OBJ_LARGE in one set, one at a time. The first four leave the
    // set full, and the round robin must then replace four different ways, so the
    // last four lines all stay resident.
    u_memory.clear_counts();
    for (int j = 0; j < 8; j++) begin
      load(OBJ_LARGE, line_offset((100 ^ 8'h40) + 256 * j));
      drain();
    end
    for (int j = 4; j < 8; j++)
      load(OBJ_LARGE, line_offset((100 ^ 8'h40) + 256 * j, 1));
    drain();
    for (int j = 0; j < 8; j++)
      check_fetches(OBJ_LARGE, (100 ^ 8'h40) + 256 * j, 1);
    final_check();
  endtask

  task automatic run_errors();
    entry_t entry;
    range_t range;
    bit [31:0] line_address;
    bit [31:0] data;
    int set;

    power_up();

    // permission and bounds
    load(OBJ_READ_ONLY, 0);
    store(OBJ_READ_ONLY, 0);
    load(OBJ_READ_ONLY, 0);
    load(OBJ_WRITE_ONLY, 8);
    store(OBJ_WRITE_ONLY, 8);
    load(OBJ_INVALID, 0);
    store(OBJ_INVALID, 16);
    load(OBJ_BEYOND, 0);
    store(24'hff_ffff, 0);
    load(OBJ_LAST, 0);
    store(OBJ_LAST, 0);
    load(OBJ_HOT, 32'd4096);
    load(OBJ_HOT, 32'd4088);
    store(OBJ_HOT, 32'd4096);
    load(OBJ_HOT, 32'hffff_fff8);
    store(OBJ_HOT, 32'h8000_0000);
    load(OBJ_LARGE, {17'h1fffe, 4'h8});
    store(OBJ_LARGE, {17'h1fffe, 4'h0});
    load(OBJ_LARGE, {17'h1fffe, 4'h0});
    load(OBJ_LARGE, {17'h1ffff, 4'h0});
    store(OBJ_UPPER, 32'd64);
    load(OBJ_UPPER, 32'd64);
    load(OBJ_UPPER, {17'd299, 4'h8});
    load(OBJ_UPPER, {17'd300, 4'h0});
    store(OBJ_READ_ONLY, 32'h400);
    load(OBJ_WRITE_ONLY, 32'h408);
    store(OBJ_INVALID, 32'h1000);
    drain();

    // line fill answered with an error, for the request and those waiting on the line
    entry = model.entry_of(OBJ_ERROR);
    range.low = entry.base + 32'h80;
    range.high = entry.base + 32'h9f;
    model.read_errors.push_back(range);
    load(OBJ_ERROR, 0);
    store(OBJ_ERROR, 32'h90);
    drain();
    load(OBJ_ERROR, 32'h80);
    load(OBJ_ERROR, 32'h88);
    store(OBJ_ERROR, 32'h80);
    drain();
    csr_expect(REG_ERROR_STATUS, 32'h1, 32'hf);
    csr_expect(REG_FILL_ERROR_ADDR, entry.base + 32'h80);
    csr_write(REG_ERROR_STATUS, 32'h0);
    csr_expect(REG_ERROR_STATUS, 32'h1, 32'hf);
    csr_write(REG_ERROR_STATUS, 32'h1);
    csr_expect(REG_ERROR_STATUS, 32'h0, 32'hf);

    // table fetch answered with an error
    range.low = model.entry_address(OBJ_TABLE_C);
    range.high = range.low + 7;
    model.read_errors.push_back(range);
    load(OBJ_TABLE_C, 0);
    store(OBJ_TABLE_C, 32'h40);
    drain();
    csr_expect(REG_ERROR_STATUS, 32'h1, 32'hf);
    csr_expect(REG_FILL_ERROR_ADDR, range.low);
    csr_write(REG_ERROR_STATUS, 32'hf);
    csr_expect(REG_ERROR_STATUS, 32'h0, 32'hf);

    // the same lines and entry work once memory answers again
    model.read_errors.delete();
    load(OBJ_ERROR, 32'h80);
    store(OBJ_ERROR, 32'h98);
    load(OBJ_ERROR, 32'h98);
    load(OBJ_TABLE_C, 0);
    drain();

    // write-back answered with an error
    entry = model.entry_of(OBJ_WIDE);
    range.low = entry.base;
    range.high = entry.base + 32'h3f;
    model.write_errors.push_back(range);
    for (int k = 0; k < 4; k++)
      store(OBJ_WIDE, line_offset(k, k % 2));
    drain();
    for (int k = 0; k < 4; k++) begin
      set = set_index(OBJ_WIDE, line_offset(k));
      for (int j = 0; j < 5; j++) begin
        load(OBJ_COLD_A, cold_in_set(set, j));
        load(OBJ_WIDE, line_offset(k, k % 2));
      end
    end
    drain();
    wait_cycles(200);
    csr_expect(REG_ERROR_STATUS, 32'h2, 32'hf);
    csr_read(REG_WB_ERROR_ADDR, data);
    if (data < entry.base || data > entry.base + 32'h30 || data[3:0] != 4'h0)
      fail($sformatf("WB_ERROR_ADDR %08h, expected one of the lines at %08h to %08h", data, entry.base, entry.base + 32'h30));
    csr_write(REG_ERROR_STATUS, 32'h2);
    csr_expect(REG_ERROR_STATUS, 32'h0, 32'hf);
    model.write_errors.delete();
    for (int k = 0; k < 4; k++)
      load(OBJ_WIDE, line_offset(k, k % 2));
    drain();

    // unmapped registers and partial writes
    csr_write(8'h30, 32'h1234_5678, 2'b10);
    csr_write(8'hfc, 32'h1234_5678, 2'b10);
    csr_read(8'h30, data, 2'b10);
    if (data != 32'h0)
      fail($sformatf("unmapped register 30 reads %08h, expected 0", data));
    csr_read(8'hf0, data, 2'b10);
    csr_write(REG_TABLE_LENGTH, 32'h00ab_cdef, 2'b00, 4'b0000);
    csr_expect(REG_TABLE_LENGTH, {8'd0, TABLE_LENGTH});
    csr_write(REG_TABLE_LENGTH, 32'h0000_0077, 2'b00, 4'b0001);
    csr_expect(REG_TABLE_LENGTH, {8'd0, TABLE_LENGTH[23:8], 8'h77});
    csr_write(REG_TABLE_LENGTH, {8'd0, TABLE_LENGTH});
    csr_expect(REG_TABLE_LENGTH, {8'd0, TABLE_LENGTH});
    csr_expect(REG_ID, ID_VALUE);

    // read-only registers, RELOC_RELEASE and the ignored address bits
    csr_write(REG_ID, 32'h0);
    csr_expect(REG_ID, ID_VALUE);
    csr_write(REG_RELOC_STATUS, 32'h3);
    csr_expect(REG_RELOC_STATUS, 32'h0, 32'h3);
    csr_expect(REG_RELOC_RELEASE, 32'h0);
    csr_write(REG_RELOC_RELEASE, 32'h1);
    csr_expect(REG_RELOC_STATUS, 32'h0, 32'h3);
    csr_read(REG_TABLE_BASE | 8'h3, data, 2'b10);
    if (data != 32'h0)
      fail($sformatf("register 07, unmapped, reads %08h, expected 0", data));
    csr_write(REG_TABLE_LENGTH | 8'h1, 32'h0, 2'b10);
    csr_expect(REG_TABLE_LENGTH, {8'd0, TABLE_LENGTH});
    csr_write(REG_TABLE_LENGTH, {8'hff, TABLE_LENGTH});
    csr_expect(REG_TABLE_LENGTH, {8'd0, TABLE_LENGTH});
    csr_expect(REG_ERROR_STATUS, 32'h0);

    // A dirty line whose write-back needs its table entry, which gets an error. The entry
    // may still be cached, in which case the write-back goes out as usual.
    lost_line();

    final_check();
  endtask

  task automatic lost_line();
    bit [31:0] line_address;
    bit [31:0] offset;
    range_t range;
    int set;

    offset = line_offset(200);
    line_address = model.entry_of(OBJ_TABLE_A).base + offset;
    store(OBJ_TABLE_A, offset, 8'hff);
    store(OBJ_TABLE_A, offset + 8, 8'hff);
    drain();
    for (int k = 0; k < 3; k++) begin
      load(OBJ_TABLE_B, line_offset(210 + k));
      load(OBJ_TABLE_C, line_offset(210 + k));
    end
    drain();
    range.low = model.entry_address(OBJ_TABLE_A);
    range.high = range.low + 7;
    model.read_errors.push_back(range);
    u_memory.clear_counts();
    set = set_index(OBJ_TABLE_A, offset);
    for (int j = 0; j < 5; j++)
      load(OBJ_COLD_A, cold_in_set(set, j + 10));
    drain();
    wait_cycles(300);
    if (u_memory.line_writes.exists(line_address)) begin
      $display("lost-line case: the entry of object %06h was still cached, the line was written back", OBJ_TABLE_A);
      csr_expect(REG_ERROR_STATUS, 32'h0);
    end else begin
      csr_expect(REG_ERROR_STATUS, 32'h9);
      csr_expect(REG_FILL_ERROR_ADDR, range.low);
      csr_expect(REG_LOST_OBJECT, {8'd0, OBJ_TABLE_A});
      csr_expect(REG_LOST_OFFSET, offset);
      model.lose_line(line_address);
    end
    model.read_errors.delete();
    csr_write(REG_ERROR_STATUS, 32'hf);
    csr_expect(REG_ERROR_STATUS, 32'h0);
  endtask

  // traffic that leaves misses and write-backs in flight
  task automatic mixed_traffic(int count);
    streams.delete();
    add_stream(OBJ_HOT, 50, 0, 64, 40);
    add_stream(OBJ_COLD_A, 25, 0, 512, 50);
    add_stream(OBJ_TABLE_A, 20, 0, 256, 50);
    add_stream(OBJ_TOP, 5, 0, 128, 50);
    random_traffic(count, 1'b1);
  endtask

  // A request offered from the first cycle after rst_n ends faults, since TABLE_LENGTH is 0 again
  task automatic first_access_after_reset();
    @(negedge clk);
    load(OBJ_HOT, 0);
    wait_ready();
    drain();
    settle_after_reset();
  endtask

  task automatic rst_alone(int length);
    mixed_traffic(400);
    wait_cycles(150 + $urandom_range(100));
    assert_rst(length);
    restart_world();
    first_access_after_reset();
    mixed_traffic(200);
    drain();
  endtask

  // The registers hold a sweep's object and a logged error beforehand, and all of
  // them must come through rst_ctl_n unchanged
  task automatic rst_ctl_alone(int length);
    bit [31:0] data;
    int cycles;
    range_t range;

    sweep(OBJ_HOT, cycles);
    release_object(OBJ_HOT);
    range.low = model.entry_of(OBJ_ERROR).base + line_offset(40);
    range.high = range.low + 15;
    model.read_errors.push_back(range);
    load(OBJ_ERROR, line_offset(40));
    drain();
    model.read_errors.delete();
    csr_expect(REG_ERROR_STATUS, 32'h1);
    csr_expect(REG_FILL_ERROR_ADDR, range.low);

    mixed_traffic(600);
    wait_cycles(100 + $urandom_range(100));
    fork
      assert_rst_ctl(length);
      csr_read(REG_TABLE_BASE, data);
    join
    csr_expect(REG_TABLE_BASE, model.table_base);
    csr_expect(REG_TABLE_LENGTH, {8'd0, model.table_length});
    csr_expect(REG_RELOC_OBJECT, {8'd0, OBJ_HOT});
    csr_expect(REG_ERROR_STATUS, 32'h1);
    csr_expect(REG_FILL_ERROR_ADDR, range.low);
    csr_write(REG_ERROR_STATUS, 32'h1);
    drain();
  endtask

  task automatic trst_alone(int length);
    mixed_traffic(300);
    wait_cycles(50);
    u_jtag.reset_by_trst(length);
    tap_expect_idcode();
    drain();
  endtask

  // A TABLE_LENGTH write cut by a reset `delay` clk cycles after its handshake. Under
  // rst_n a write not yet answered is held and applied afterwards, and one answered
  // before the reset is cleared by it. Under rst_ctl_n it is applied once or not at all.
  task automatic reset_in_transfer(int delay, bit clk_side, bit ctl_side);
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] data;
    bit [1:0]  response;
    longint    asserted;

    previous = {8'd0, model.table_length};
    value = {8'd0, TABLE_LENGTH - 24'(delay + 1)};
    u_control.aw_done = 1'b0;
    u_control.w_done = 1'b0;
    fork
      u_control.write(REG_TABLE_LENGTH, value, 4'hf, response);
      begin
        wait (u_control.aw_done && u_control.w_done);
        repeat (delay)
          @(posedge clk);
        fork
          if (clk_side)
            assert_rst(RESET_LENGTH);
          if (ctl_side)
            assert_rst_ctl(RESET_CTL_LENGTH);
          begin
            @(negedge rst_n or negedge rst_ctl_n);
            asserted = cycle;
          end
        join
      end
    join
    if (clk_side) begin
      restart_world();
      wait_ready();
    end
    csr_read(REG_TABLE_LENGTH, data);
    if (clk_side && !ctl_side) begin
      if (u_control.presented_cycle <= asserted && data != 32'd0)
        fail($sformatf("TABLE_LENGTH %08h after rst_n %0d cycles into a write answered before it, expected 0",
                       data, delay));
      else if (u_control.presented_cycle > asserted + 2 && data != value)
        fail($sformatf("TABLE_LENGTH %08h after rst_n %0d cycles into a write, expected the held write's %08h",
                       data, delay, value));
      else if (data != 32'd0 && data != value)
        fail($sformatf("TABLE_LENGTH %08h after rst_n %0d cycles into a write, expected 0 or %08h", data, delay, value));
    end
    if (clk_side && ctl_side && data != 32'd0 && data != value)
      fail($sformatf("TABLE_LENGTH %08h after both resets %0d cycles into a write, expected 0 or %08h", data, delay, value));
    if (!clk_side && data != previous && data != value)
      fail($sformatf("TABLE_LENGTH %08h after rst_ctl_n %0d cycles into a write, expected %08h or %08h", data, delay,
                     previous, value));
    if (clk_side)
      settle_after_reset();
    else
      program_table(model.table_base, TABLE_LENGTH);
  endtask

  // A fill error with a reset `delay` cycles after the failing beat. The error log
  // lives in the clk domain, so rst_ctl_n loses nothing and rst_n clears it.
  task automatic reset_in_error_log(int delay, bit clk_side, int line);
    range_t range;
    bit [31:0] status;
    bit [31:0] address;
    int beats;

    range.low = model.entry_of(OBJ_ERROR).base + line_offset(line);
    range.high = range.low + 15;
    model.read_errors.push_back(range);
    beats = u_memory.error_beats;
    load(OBJ_ERROR, line_offset(line));
    wait (u_memory.error_beats != beats);
    repeat (delay)
      @(posedge clk);
    if (clk_side) begin
      drain();
      csr_expect(REG_ERROR_STATUS, 32'h1);
      csr_expect(REG_FILL_ERROR_ADDR, range.low);
      assert_rst(RESET_LENGTH);
      restart_world();
    end else begin
      assert_rst_ctl(RESET_CTL_LENGTH);
    end
    drain();
    csr_read(REG_ERROR_STATUS, status);
    csr_read(REG_FILL_ERROR_ADDR, address);
    if (clk_side && (status != 32'h0 || address != 32'h0))
      fail($sformatf("after rst_n ERROR_STATUS %08h FILL_ERROR_ADDR %08h, expected both at 0", status, address));
    if (!clk_side && (status != 32'h1 || address != range.low))
      fail($sformatf("rst_ctl_n %0d cycles after a fill error left ERROR_STATUS %08h FILL_ERROR_ADDR %08h, expected 1 and %08h",
                     delay, status, address, range.low));
    model.read_errors.delete();
    csr_write(REG_ERROR_STATUS, 32'hf);
    csr_expect(REG_ERROR_STATUS, 32'h0);
    if (clk_side)
      settle_after_reset();
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit [1:0] response;
    longint released;

    // from whatever state the design wakes up in, with inputs moving
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;
    wait_cycles(20);
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    wait_cycles(RESET_LENGTH + 2);
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;
    restart_world();
    first_access_after_reset();
    csr_expect(REG_RELOC_STATUS, 32'h0, 32'h3);
    csr_expect(REG_ERROR_STATUS, 32'h0, 32'hf);
    csr_expect(REG_BIST_STATUS, 32'h0, 32'h3);
    mixed_traffic(300);
    drain();

    // each reset alone, in traffic
    rst_alone(RESET_LENGTH + 5);
    rst_ctl_alone(RESET_CTL_LENGTH + 3);
    trst_alone(3);

    // each at its minimum length alone, then all together
    rst_alone(RESET_LENGTH);
    rst_ctl_alone(RESET_CTL_LENGTH);
    trst_alone(1);
    mixed_traffic(400);
    wait_cycles(200);
    fork
      assert_rst(RESET_LENGTH);
      assert_rst_ctl(RESET_CTL_LENGTH);
      u_jtag.reset_by_trst(1);
    join
    restart_world();
    first_access_after_reset();
    tap_expect_idcode();
    mixed_traffic(200);
    drain();

    // an access on clk_ctl in the first cycle after rst_ctl_n ends
    assert_rst_ctl(RESET_CTL_LENGTH);
    csr_expect(REG_TABLE_LENGTH, {8'd0, model.table_length});

    // a write issued while rst_n is low is held and applied afterwards
    fork
      assert_rst(40);
      begin
        wait_cycles(6);
        u_control.write(REG_TABLE_BASE, TABLE_BASE + 32'h0010_0008, 4'hf, response);
      end
    join
    released = cycle;
    if (u_control.response_cycle < released - 2)
      fail($sformatf("write into the clk domain answered in cycle %0d, while rst_n was low until cycle %0d",
                     u_control.response_cycle, released));
    restart_world();
    wait_ready();
    csr_expect(REG_TABLE_BASE, TABLE_BASE + 32'h0010_0008);
    settle_after_reset();

    // resets while a fill error travels from clk to the clk_ctl registers
    for (int delay = 0; delay < 8; delay++)
      reset_in_error_log(delay, 1'b0, 8 + delay);
    reset_in_error_log(0, 1'b1, 20);

    // resets in each cycle of a transfer from clk_ctl to clk
    for (int delay = 0; delay < 8; delay++)
      reset_in_transfer(delay, 1'b1, 1'b0);
    for (int delay = 0; delay < 8; delay++)
      reset_in_transfer(delay, 1'b0, 1'b1);
    for (int delay = 0; delay < 6; delay++)
      reset_in_transfer(delay, 1'b1, 1'b1);

    test_mode_clock();

    mixed_traffic(400);
    drain();
    final_check();
  endtask

  // In test mode both core clocks come from clk_scan and the raw resets act
  // directly. The clearing sweep after rst_n then counts clk_scan edges, and
  // lsu_req_ready may change only on them.
  task automatic test_mode_clock();
    int edges;

    drain();
    @(negedge clk);
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    wait_cycles(RESET_LENGTH + 2);
    test_mode = 1'b1;
    repeat (4)
      @(posedge clk_scan);
    #10;
    scan_clocked = 1'b1;
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;

    edges = 0;
    while (!lsu_req_ready && edges < CLEAR_CYCLES + 64) begin
      @(posedge clk_scan);
      edges++;
      #1;
    end
    $display("test mode: lsu_req_ready high %0d clk_scan edges after rst_n", edges);
    if (!lsu_req_ready || edges < CLEAR_CYCLES || edges > CLEAR_CYCLES + 4)
      fail($sformatf("in test mode lsu_req_ready was %b after %0d clk_scan edges, expected high after %0d to %0d",
                     lsu_req_ready, edges, CLEAR_CYCLES, CLEAR_CYCLES + 4));
    repeat (4)
      @(posedge clk_scan);

    // back to the functional clocks inside a full reset
    #10;
    scan_clocked = 1'b0;
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    repeat (2)
      @(posedge clk_scan);
    test_mode = 1'b0;
    wait_cycles(RESET_LENGTH + 2);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    rst_ctl_n = 1'b1;
    restart_world();
    first_access_after_reset();
  endtask

  task automatic run_tap_bist();
    bit [63:0] out;
    bit [63:0] pattern;
    bit [3:0] captured;
    bit [3:0] codes[4];
    bit [15:0] tap_status;
    bit [31:0] status;
    longint done;
    int cycles;

    power_up();

    // IDCODE is selected after reset without an instruction load
    u_jtag.reset_by_trst(1);
    u_jtag.shift_dr(32, 64'($urandom), out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE after TRST %08h, expected %08h", out[31:0], IDCODE));
    tap_expect_idcode();

    // BYPASS and the unused codes that act as BYPASS
    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1010};
    foreach (codes[i]) begin
      u_jtag.shift_ir(codes[i], captured);
      if (captured != IR_CAPTURE)
        fail($sformatf("IR capture %04b, expected %04b", captured, IR_CAPTURE));
      pattern = {$urandom, $urandom};
      u_jtag.shift_dr(40, pattern, out);
      if (out[39:0] != {pattern[38:0], 1'b0})
        fail($sformatf("instruction %04b: %010h shifted out for %010h, expected a one-bit bypass", codes[i],
                       out[39:0], pattern[39:0]));
    end
    u_jtag.reset_by_tms();
    u_jtag.shift_dr(32, 64'($urandom), out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE after five TMS-high cycles %08h, expected %08h", out[31:0], IDCODE));

    // status before any BIST
    tap_bist_status(tap_status);
    if (tap_status != 16'h0000)
      fail($sformatf("TAP BIST_STATUS %04h before BIST, expected 0000", tap_status));

    // BIST started from the TAP during traffic with dirty lines
    warm(OBJ_HOT, 0, 64);
    for (int k = 0; k < 32; k++)
      store(OBJ_HOT, line_offset(k, k % 2));
    mixed_traffic(300);
    wait_cycles(40);
    run_bist(cycles);
    $display("FIGURE bist_cycles %0d", cycles);

    // BIST destroyed the contents, dirty lines included, so the bench starts
    // from fresh memory before any request can be accepted again
    layout++;
    model.renew(64'(seed) * 3 + 64'(layout));
    used.delete();
    create_objects();
    model.hold_active = 1'b0;
    drain();
    mixed_traffic(600);
    drain();

    // TRST in the middle of BIST neither stops nor restarts it
    tap_bist_start();
    model.hold_active = 1'b1;
    wait_cycles(3000);
    u_jtag.reset_by_trst(1);
    poll_status(REG_BIST_STATUS, 32'h3, 32'h1, status, done);
    if (status[15:2] != ALL_MACROS)
      fail($sformatf("BIST_STATUS %08h after a BIST with TRST in it", status));
    ready_blocked_until = cycle + CLEAR_CYCLES - 64;
    layout++;
    model.renew(64'(seed) * 5 + 64'(layout));
    used.delete();
    create_objects();
    model.hold_active = 1'b0;
    wait_ready();
    tap_bist_status(tap_status);
    if (tap_status != {ALL_MACROS, 2'b01})
      fail($sformatf("TAP BIST_STATUS %04h after BIST, expected %04h", tap_status, {ALL_MACROS, 2'b01}));

    // TRST alone starts nothing
    u_jtag.reset_by_trst(2);
    mixed_traffic(300);
    wait_cycles(100);
    csr_expect(REG_BIST_STATUS, {16'd0, ALL_MACROS, 2'b01}, 32'hffff);
    drain();
    final_check();
  endtask

  task automatic run_reloc();
    bit [23:0] pair[2];
    int cycles;
    bit [31:0] status;
    bit [31:0] new_base;

    power_up();
    pair = '{OBJ_TABLE_A, OBJ_TABLE_B};

    // sweep overhead with nothing dirty: 40 resident lines, one per set
    warm(OBJ_RELOC, 0, 40);
    sweep(OBJ_RELOC, cycles);
    $display("FIGURE sweep_overhead_cycles %0d", cycles - 40);
    $display("sweep of 40 clean lines: %0d cycles to held, lsu_req_ready low for %0d", cycles, ready_low_sweep);

    // a second command while one object is held is refused
    csr_write(REG_RELOC_OBJECT, {8'd0, OBJ_HOT}, 2'b10);
    csr_expect(REG_RELOC_STATUS, 32'h2, 32'h3);

    // requests to the held object wait; other objects go on
    load(OBJ_RELOC, 32'h18);
    store(OBJ_RELOC, 32'h20);
    for (int k = 0; k < 40; k++)
      load(OBJ_HOT, line_offset(k % 16, k % 2));
    wait_cycles(400);
    if (model.in_flight_for(OBJ_HOT) > 0 || lsu_queue.size() > 0)
      fail("requests to other objects did not complete while one object was held");

    // software moves the object, then releases it
    new_base = slot(20);
    model.move_object(OBJ_RELOC, new_base);
    release_object(OBJ_RELOC);
    drain();
    load(OBJ_RELOC, 32'h18);
    load(OBJ_RELOC, 32'h20);
    drain();

    // a sweep with dirty lines and victims still waiting for their B responses
    u_memory.write_latency_min = 150;
    u_memory.write_latency_max = 300;
    for (int k = 0; k < 64; k++)
      store(OBJ_RELOC, line_offset(k, k % 2), 8'($urandom) | 8'h01);
    for (int k = 0; k < 6; k++)
      for (int j = 0; j < 5; j++)
        load(OBJ_COLD_A, cold_in_set(set_index(OBJ_RELOC, line_offset(k)), j));
    drain();
    mixed_traffic(500);
    sweep(OBJ_RELOC, cycles);
    model.move_object(OBJ_RELOC, slot(21));
    release_object(OBJ_RELOC);
    drain();

    // requests to the object while its sweep runs
    u_memory.write_latency_min = 4;
    u_memory.write_latency_max = 60;
    for (int k = 0; k < 32; k++)
      store(OBJ_RELOC, line_offset(k * 3, 1));
    mixed_traffic(300);
    for (int k = 0; k < 32; k++) begin
      load(OBJ_RELOC, line_offset(k * 3, 1));
      store(OBJ_RELOC, line_offset(k * 5, 0));
    end
    wait_cycles(100);
    sweep(OBJ_RELOC, cycles, 1'b0);
    model.move_object(OBJ_RELOC, slot(22));
    release_object(OBJ_RELOC);
    drain();
    for (int k = 0; k < 64; k++)
      load(OBJ_RELOC, line_offset(k, k % 2));
    drain();

    // Two objects of one table set both cached, and each swept in turn, so that one
    // sweep finds its entry in the second way. A stale entry would read the old place.
    foreach (pair[p]) begin
      for (int k = 0; k < 8; k++) begin
        load(OBJ_TABLE_A, line_offset(k));
        store(OBJ_TABLE_B, line_offset(k));
      end
      drain();
      sweep(pair[p], cycles);
      model.move_object(pair[p], slot(24 + p));
      release_object(pair[p]);
      for (int k = 0; k < 8; k++) begin
        load(OBJ_TABLE_B, line_offset(k, 1));
        load(OBJ_TABLE_A, line_offset(k, 1));
      end
      drain();
    end

    // Sets 248 to 255 filled with lines of OBJ_COLD_A, one set at a time so that
    // the round robin takes every way. While OBJ_COLD_A is swept none of its ways
    // may be chosen, so misses of OBJ_HOT into these sets must pause until the
    // sweep has passed them.
    for (int set = 248; set < 256; set++) begin
      for (int j = 4; j < 10; j++)
        load(OBJ_COLD_A, cold_in_set(set, j));
      drain();
    end
    fork
      sweep(OBJ_COLD_A, cycles);
      begin
        wait (u_control.write_open && u_control.aw_done);
        for (int set = 248; set < 256; set++) begin
          load(OBJ_HOT, line_offset(set ^ 8'h10, set % 2));
          gap(12);
        end
      end
    join
    release_object(OBJ_COLD_A);
    drain();

    // requests to the held object accepted in each cycle around the release
    for (int round = 0; round < 4; round++) begin
      sweep(OBJ_RELOC, cycles);
      fork
        for (int k = 0; k < 16; k++) begin
          push(k % 3 == 0, OBJ_RELOC, line_offset(round * 16 + k), {$urandom, $urandom}, 8'hff);
          gap(round);
        end
        begin
          wait_cycles(round * 3);
          release_object(OBJ_RELOC);
        end
      join
      drain();
    end
    final_check();
  endtask

  // A miss entry whose line fill is in replays while another request of its object
  // fetches the object's table entry again, so it waits behind that fetch, and a
  // miss replaces its line meanwhile. Its second replay must fetch the line from
  // the object's base. Bounds faults of other objects of its table set push
  // the entry out of the table cache. Each round moves the two misses a few cycles
  // later, across the wait. The victim pointer advances with every line fetch, so
  // each round is padded until the first of the two misses finds it at way 3.
  task automatic run_table_wait();
    int set;
    int line;
    int pad;

    power_up();
    for (int round = 0; round < 8; round++) begin
      set = 8 + 16 * round;
      line = (set ^ 8'h04) + 256;
      u_memory.read_latency_min = 4;
      u_memory.read_latency_max = 20;
      load(OBJ_WIDE, line_offset(set ^ 8'h20));
      load(OBJ_HOT, line_offset(set ^ 8'h10));
      load(OBJ_COLD_A, line_offset(set ^ 8'h10));
      for (int k = 0; k < 3; k++) begin
        load(k == 0 ? OBJ_TABLE_B : k == 1 ? OBJ_TABLE_C : OBJ_TABLE_D, line_offset(600));
        drain();
      end
      pad = (2 - u_memory.fills) & 3;
      for (int k = 0; k < pad; k++)
        load(OBJ_COLD_B, line_offset(2048 + 16 * round + k));
      drain();

      u_memory.read_latency_min = 200;
      u_memory.read_latency_max = 200;
      u_memory.ar_ready_pct = 100;
      u_memory.r_valid_pct = 100;
      load(OBJ_TABLE_A, line_offset(line));
      load(OBJ_TABLE_E, line_offset(600));
      load(OBJ_TABLE_F, line_offset(600));
      gap(250);
      load(OBJ_TABLE_A, line_offset(line ^ 8'h80, 1));
      gap(165 + 5 * round);
      load(OBJ_COLD_A, line_offset((set ^ 8'h10) + 256));
      load(OBJ_COLD_A, line_offset((set ^ 8'h10) + 512));
      drain();
      load(OBJ_TABLE_A, line_offset(line, 1));
      drain();
    end
    final_check();
  endtask

  // One round of held requests that meet in the replay queue. The held load and
  // store of OBJ_RELOC and two line fills of OBJ_COLD_A, which memory keeps back,
  // take all four miss entries. The first fill then fails, and a store and a
  // load of one word of the held object are accepted a few cycles after its
  // last beat, around the cycle in which that fill's entry frees. If the
  // store finds the entry still busy, it is queued, and the load must queue
  // behind it and not take the freed entry. The release is written a few
  // cycles later, so that both normally pass S3 while the object is held.
  task automatic held_order_round(int store_delay, int load_delay, int release_delay, int round);
    localparam bit [63:0] STORED = 64'h9c9c_9c9c_9c9c_9c9c;
    bit [31:0] word;
    bit [31:0] lines[2];
    bit [31:0] fetches[2];
    range_t    range;
    longint    start;
    int        cycles;
    int        beats;
    int        waited;
    int        loaded;

    word = line_offset(64 + round);
    foreach (lines[k]) begin
      lines[k] = line_offset(cold_line(2 * round + k));
      fetches[k] = model.entry_of(OBJ_COLD_A).base + lines[k];
    end

    sweep(OBJ_RELOC, cycles);
    load(OBJ_RELOC, 32'h300);
    store(OBJ_RELOC, 32'h310);

    range.low = fetches[0];
    range.high = fetches[0] + 15;
    model.read_errors.push_back(range);
    foreach (fetches[k])
      u_memory.held_reads[fetches[k]] = 1'b1;
    foreach (lines[k])
      load(OBJ_COLD_A, lines[k]);
    waited = 0;
    while (!(u_memory.read_arrived(fetches[0]) && u_memory.read_arrived(fetches[1])) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 500)
      fail($sformatf("round %0d: the fills of lines %08h and %08h were not both requested", round, fetches[0],
                     fetches[1]));
    wait_cycles(10);

    // The first fill fails, and the store, the load and the release follow at
    // fixed distances from its last beat. The error may come on either beat.
    answers.delete();
    watched_line = line_key(OBJ_RELOC, word);
    beats = u_memory.error_beats;
    u_memory.let_read(fetches[0]);
    wait (u_memory.error_beats != beats);
    #(period_ns / 4.0);
    while (u_memory.read_arrived(fetches[0])) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    start = cycle;
    fork
      begin
        gap(store_delay - 1);
        push(1'b1, OBJ_RELOC, word, STORED, 8'hff);
        gap(load_delay - 1);
        load(OBJ_RELOC, word);
      end
      begin
        wait_cycles(release_delay);
        release_object(OBJ_RELOC);
      end
    join
    u_memory.let_read(fetches[1]);
    drain();
    watched_line = -1;
    model.read_errors.delete();

    if (answers.size() != 2) begin
      fail($sformatf("round %0d: %0d answers to the store and load of word %08h, expected 2", round, answers.size(), word));
    end else if (!answers[0].write || answers[1].write || answers[1].data != STORED) begin
      loaded = answers[0].write ? 1 : 0;
      fail($sformatf("round %0d, store accepted %0d and load %0d cycles after the failed fill's last beat, release written after %0d: %0s answered first, load data %016h, expected %016h",
                     round, answers[1 - loaded].accepted - start, answers[loaded].accepted - start, release_delay,
                     answers[0].write ? "store" : "load", answers[loaded].data, STORED));
    end
    csr_expect(REG_ERROR_STATUS, 32'h1, 32'hf);
    csr_expect(REG_FILL_ERROR_ADDR, fetches[0]);
    csr_write(REG_ERROR_STATUS, 32'h1);
  endtask

  task automatic run_held_order();
    int round;

    power_up();
    u_memory.ar_ready_pct = 100;
    u_memory.r_valid_pct = 100;

    // the table entry of OBJ_COLD_A resident, so that its loads fetch lines only
    load(OBJ_COLD_A, line_offset(cold_line(1000)));
    load(OBJ_RELOC, 32'h300);
    drain();

    round = 0;
    for (int release_delay = 4; release_delay <= 12; release_delay += 4)
      for (int load_delay = 1; load_delay <= 3; load_delay++)
        for (int store_delay = 1; store_delay <= 10; store_delay++) begin
          held_order_round(store_delay, load_delay, release_delay, round);
          round++;
        end
    $display("held_order: %0d rounds, store 1 to 10 cycles after the failed fill, load 1 to 3 after the store", round);
    final_check();
  endtask

  task automatic run_random();
    int cycles;

    power_up();
    u_memory.ar_ready_pct = 30 + $urandom_range(70);
    u_memory.aw_ready_pct = 30 + $urandom_range(70);
    u_memory.w_ready_pct = 30 + $urandom_range(70);
    u_memory.r_valid_pct = 40 + $urandom_range(60);
    u_memory.b_valid_pct = 40 + $urandom_range(60);
    u_memory.read_latency_max = 5 + $urandom_range(60);
    u_memory.write_latency_max = 5 + $urandom_range(120);
    u_memory.interleave = 1'b1;
    lsu_gap_pct = seed % 2 == 0 ? 15 : 0;

    streams.delete();
    add_stream(OBJ_HOT, 30, 0, 128, 35, 2);
    add_stream(OBJ_COLD_A, 10, 0, 2048, 40, 1);
    add_stream(OBJ_COLD_B, 10, 0, 2048, 40);
    add_stream(OBJ_TABLE_A, 8, 0, 512, 40, 2);
    add_stream(OBJ_TABLE_B, 8, 0, 512, 40);
    add_stream(OBJ_TABLE_C, 8, 0, 512, 40);
    add_stream(OBJ_UPPER, 8, 0, 300, 40, 3);
    add_stream(OBJ_READ_ONLY, 4, 0, 64, 20, 5);
    add_stream(OBJ_WRITE_ONLY, 4, 0, 64, 60);
    add_stream(OBJ_INVALID, 1, 0, 64, 50);
    add_stream(OBJ_LARGE, 5, 131000, 71, 40, 5);
    add_stream(OBJ_BEYOND, 1, 0, 16, 50);
    add_stream(OBJ_HOT_HIGH, 6, 0, 128, 40, 2);
    add_stream(OBJ_COLD_HIGH, 6, 0, 1024, 40);
    add_stream(OBJ_TABLE_D, 6, 0, 512, 40);
    add_stream(OBJ_TOP, 4, 0, 128, 40, 3);
    random_traffic(4000);

    // one object relocated in the middle of the traffic
    wait_cycles(300);
    sweep(OBJ_TABLE_B, cycles, 1'b0);
    model.move_object(OBJ_TABLE_B, slot(23));
    wait_cycles($urandom_range(50));
    release_object(OBJ_TABLE_B);
    random_traffic(4000);
    drain();
    final_check();
  endtask

  initial begin
    cycle = 0;
    presenting = 1'b0;
    lsu_taken = 1'b0;
    lsu_gap_pct = 0;
    reset_edges = 0;
    ready_blocked_until = 0;
    accepted_count = 0;
    measure_count = 0;
    ready_low_count = 0;
    ready_watch = 1'b0;
    reloc_object = -1;
    watched_line = -1;
    layout = 0;
    trace_ready = $test$plusargs("trace_ready");
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    ready_seen = 1'b0;
    lsu_req_valid = 1'b0;
    lsu_req_write = 1'b0;
    lsu_req_id = '0;
    lsu_req_object = '0;
    lsu_req_offset = '0;
    lsu_req_wdata = '0;
    lsu_req_be = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new(64'(seed));
    u_memory.model = model;
    judging = 1'b0;
    rst_n = 1'b0;
    rst_ctl_n = 1'b0;
    $timeformat(-9, 1, " ns", 10);
    $display("run %s, seed %0d, clk period %0.2f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "hits":     run_hits();
      "misses":   run_misses();
      "evict":    run_evict();
      "errors":   run_errors();
      "resets":   run_resets();
      "tap_bist": run_tap_bist();
      "reloc":    run_reloc();
      "random":   run_random();
      "table_wait": run_table_wait();
      "held_order": run_held_order();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.5;
    #(period * 400000.0);
    fail("watchdog: the run did not finish within 400,000 cycles");
    finish_run();
  end

endmodule
