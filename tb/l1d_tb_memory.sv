// AXI4 memory for the testbench, holding the object table and object data
module l1d_tb_memory
  import l1d_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  longint      cycle,

  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,

  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,

  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  output logic        arready,

  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  l1d_model model;

  // back-pressure and latency, changed by the runs
  int ar_ready_pct = 70;
  int aw_ready_pct = 70;
  int w_ready_pct = 70;
  int r_valid_pct = 80;
  int b_valid_pct = 80;
  int read_latency_min = 4;
  int read_latency_max = 20;
  int write_latency_min = 4;
  int write_latency_max = 30;
  bit interleave = 1'b0;

  // fixed latency for reads of chosen addresses
  int read_delay[bit [31:0]];

  // reads of chosen addresses kept back until let_read
  bit held_reads[bit [31:0]];

  typedef struct {
    bit [3:0]  id;
    bit [31:0] address;
    bit [7:0]  length;
    int        beat;
    longint    ready_at;
  } read_t;

  typedef struct {
    bit [3:0]  id;
    bit [31:0] address;
  } address_t;

  typedef struct {
    bit [3:0]  id;
    bit [31:0] address;
    bit [63:0] data[2];
    longint    ready_at;
  } write_t;

  read_t    reads[$];
  address_t write_addresses[$];
  bit [63:0] write_beats[$];
  int       beats_in_burst;
  write_t   writes[$];

  // counts the runs read and clear
  int line_fetches[bit [31:0]];
  int table_fetches[bit [31:0]];
  int line_writes[bit [31:0]];
  int write_backs;
  int fills;
  int table_reads;
  int write_back_table_reads;
  int error_beats;
  int reset_cycles;

  // presented beat and response
  bit       r_presenting;
  int       r_index;
  bit       b_presenting;
  int       b_index;
  bit       burst_open;
  bit [3:0] burst_id;

  // Gate-level runs fill uninitialised variables at random, so the state starts explicitly
  initial begin
    beats_in_burst = 0;
    write_backs = 0;
    fills = 0;
    table_reads = 0;
    write_back_table_reads = 0;
    error_beats = 0;
    reset_cycles = 0;
    r_presenting = 1'b0;
    b_presenting = 1'b0;
    burst_open = 1'b0;
    held_ar = 1'b0;
    held_aw = 1'b0;
    held_w = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
  end

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic bit [31:0] line_of(bit [31:0] address);
    return {address[31:4], 4'b0000};
  endfunction

  // writes not yet answered, including bursts still missing data
  function automatic int writes_pending(bit [31:0] low, bit [31:0] high);
    int count;
    foreach (writes[i])
      if (writes[i].address >= low && writes[i].address <= high)
        count++;
    foreach (write_addresses[i])
      if (write_addresses[i].address >= low && write_addresses[i].address <= high)
        count++;
    return count;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && write_addresses.size() == 0 && write_beats.size() == 0;
  endfunction

  function automatic bit read_arrived(bit [31:0] address);
    foreach (reads[i])
      if (reads[i].address == address)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void let_read(bit [31:0] address);
    held_reads.delete(address);
    foreach (reads[i])
      if (reads[i].address == address)
        reads[i].ready_at = cycle;
  endfunction

  function automatic void clear_counts();
    line_fetches.delete();
    table_fetches.delete();
    line_writes.delete();
  endfunction

  // An error answers one beat of a fill, which fails the whole fill
  function automatic bit error_beat(read_t read);
    return read.length == 8'd0 || read.beat == int'(read.address[6]);
  endfunction

  // first read of its ID that may send a beat now
  function automatic int next_read();
    int candidates[$];
    bit [15:0] seen;
    if (burst_open && !interleave) begin
      foreach (reads[i])
        if (reads[i].id == burst_id)
          return i;
    end
    foreach (reads[i]) begin
      if (!seen[reads[i].id] && reads[i].ready_at <= cycle)
        candidates.push_back(i);
      seen[reads[i].id] = 1'b1;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int next_write();
    int candidates[$];
    bit [15:0] seen;
    foreach (writes[i]) begin
      if (!seen[writes[i].id] && writes[i].ready_at <= cycle)
        candidates.push_back(i);
      seen[writes[i].id] = 1'b1;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // drive
  always @(negedge clk) begin
    if (!rst_n || !active) begin
      awready = 1'b0;
      wready = 1'b0;
      arready = 1'b0;
      rvalid = 1'b0;
      bvalid = 1'b0;
      r_presenting = 1'b0;
      b_presenting = 1'b0;
    end else begin
      awready = chance(aw_ready_pct);
      wready = chance(w_ready_pct);
      arready = chance(ar_ready_pct);

      if (!r_presenting && chance(r_valid_pct)) begin
        r_index = next_read();
        r_presenting = r_index >= 0;
      end
      if (r_presenting) begin
        rid = reads[r_index].id;
        rdata = model.memory_read(reads[r_index].address + 8 * reads[r_index].beat);
        rresp = model.read_error(reads[r_index].address) && error_beat(reads[r_index]) ? 2'b10 : 2'b00;
        rlast = reads[r_index].beat == int'(reads[r_index].length);
      end else begin
        rid = 4'($urandom);
        rdata = {$urandom, $urandom};
        rresp = 2'($urandom);
        rlast = 1'($urandom);
      end
      rvalid = r_presenting;

      if (!b_presenting && chance(b_valid_pct)) begin
        b_index = next_write();
        b_presenting = b_index >= 0;
      end
      if (b_presenting) begin
        bid = writes[b_index].id;
        bresp = model.write_error(writes[b_index].address) ? 2'b10 : 2'b00;
      end else begin
        bid = 4'($urandom);
        bresp = 2'($urandom);
      end
      bvalid = b_presenting;
    end
  end

  // previous cycle, for the stability checks
  logic        held_ar;
  logic [3:0]  last_arid;
  logic [31:0] last_araddr;
  logic [7:0]  last_arlen;
  logic [2:0]  last_arsize;
  logic [1:0]  last_arburst;
  logic        held_aw;
  logic [3:0]  last_awid;
  logic [31:0] last_awaddr;
  logic [7:0]  last_awlen;
  logic [2:0]  last_awsize;
  logic [1:0]  last_awburst;
  logic        held_w;
  logic [63:0] last_wdata;
  logic [7:0]  last_wstrb;
  logic        last_wlast;

  task automatic check_read_address();
    bit [31:0] line;
    if (arid >= 4'd12 && arid <= 4'd14)
      fail($sformatf("AR with ID %0d, which no miss entry or write-back uses", arid));
    foreach (reads[i])
      if (reads[i].id == arid)
        fail($sformatf("AR with ID %0d while a read with that ID is still outstanding", arid));
    if (arsize != 3'd3 || arburst != 2'b01)
      fail($sformatf("AR id %0d address %08h: size %0d burst %0d, expected size 3 INCR", arid, araddr, arsize, arburst));
    if (arlen == 8'd1) begin
      line = line_of(araddr);
      if (araddr[3:0] != 4'h0)
        fail($sformatf("AR id %0d line fill at %08h is not 16-byte aligned", arid, araddr));
      if (model.owner(araddr) < 0)
        fail($sformatf("AR id %0d line fill at %08h lies outside every object's extent", arid, araddr));
      if (writes_pending(line, line + 15) > 0)
        fail($sformatf("AR id %0d fill of line %08h issued before the B response of its write-back", arid, line));
      foreach (reads[i])
        if (reads[i].address == araddr)
          fail($sformatf("AR id %0d line %08h fetched while an earlier fetch of it is in flight", arid, araddr));
      line_fetches[line] = line_fetches.exists(line) ? line_fetches[line] + 1 : 1;
      model.fill_started(araddr);
      fills++;
    end else if (arlen == 8'd0) begin
      if (araddr[2:0] != 3'h0 || !model.in_table(araddr))
        fail($sformatf("AR id %0d one-beat read at %08h is not an entry of the object table (base %08h, length %0d)",
                       arid, araddr, model.table_base, model.table_length));
      if (model.object_held.exists((araddr - model.table_base) >> 3))
        fail($sformatf("AR id %0d table entry of object %06h fetched while the object is held", arid,
                       (araddr - model.table_base) >> 3));
      foreach (reads[i])
        if (reads[i].address == araddr && reads[i].length == 8'd0)
          fail($sformatf("AR id %0d table entry at %08h fetched while an earlier fetch of it (id %0d) is in flight",
                         arid, araddr, reads[i].id));
      table_fetches[araddr] = table_fetches.exists(araddr) ? table_fetches[araddr] + 1 : 1;
      table_reads++;
      write_back_table_reads += int'(arid == 4'd15);
    end else begin
      fail($sformatf("AR id %0d address %08h: length %0d, expected 0 (table) or 1 (line)", arid, araddr, arlen));
    end
  endtask

  task automatic check_write_address();
    if (awid > 4'd1)
      fail($sformatf("AW with ID %0d, expected a write-back buffer entry (0 or 1)", awid));
    foreach (writes[i])
      if (writes[i].id == awid)
        fail($sformatf("AW with ID %0d while a write with that ID is still outstanding", awid));
    foreach (write_addresses[i])
      if (write_addresses[i].id == awid)
        fail($sformatf("AW with ID %0d while a write with that ID is still outstanding", awid));
    if (awsize != 3'd3 || awburst != 2'b01 || awlen != 8'd1)
      fail($sformatf("AW id %0d address %08h: size %0d burst %0d length %0d, expected a 2-beat INCR of size 3",
                     awid, awaddr, awsize, awburst, awlen));
    if (awaddr[3:0] != 4'h0)
      fail($sformatf("AW id %0d write-back at %08h is not 16-byte aligned", awid, awaddr));
    if (model.owner(awaddr) < 0)
      fail($sformatf("AW id %0d write-back at %08h lies outside every object's current extent", awid, awaddr));
    foreach (reads[i])
      if (reads[i].length == 8'd1 && reads[i].address == line_of(awaddr))
        fail($sformatf("AW id %0d write-back of line %08h while a fill of that line is in flight", awid, awaddr));
  endtask

  // pair address and data in order
  task automatic collect_writes();
    write_t write;
    while (write_addresses.size() > 0 && write_beats.size() >= 2 && beats_in_burst == 0) begin
      write.id = write_addresses[0].id;
      write.address = write_addresses[0].address;
      write.data[0] = write_beats.pop_front();
      write.data[1] = write_beats.pop_front();
      write.ready_at = cycle + pick(write_latency_min, write_latency_max);
      void'(write_addresses.pop_front());
      writes.push_back(write);
    end
  endtask

  // sample
  // Nothing is judged until the first reset has acted
  always @(posedge clk) begin
    if (!rst_n || !active) begin
      reads.delete();
      writes.delete();
      write_addresses.delete();
      write_beats.delete();
      beats_in_burst = 0;
      burst_open = 1'b0;
      r_presenting = 1'b0;
      b_presenting = 1'b0;
      reset_cycles += int'(!rst_n);
      if (active && reset_cycles >= 3 && (arvalid || awvalid || wvalid || rready || bready))
        fail($sformatf("AXI4 master not idle in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       arvalid, awvalid, wvalid, rready, bready));
      held_ar = 1'b0;
      held_aw = 1'b0;
      held_w = 1'b0;
    end else begin
      reset_cycles = 0;

      // stable payload while stalled
      if (held_ar && !(arvalid && arid == last_arid && araddr == last_araddr && arlen == last_arlen
                       && arsize == last_arsize && arburst == last_arburst))
        fail("AR changed or dropped while arvalid was high and arready low");
      if (held_aw && !(awvalid && awid == last_awid && awaddr == last_awaddr && awlen == last_awlen
                       && awsize == last_awsize && awburst == last_awburst))
        fail("AW changed or dropped while awvalid was high and awready low");
      if (held_w && !(wvalid && wdata == last_wdata && wstrb == last_wstrb && wlast == last_wlast))
        fail("W changed or dropped while wvalid was high and wready low");
      held_ar = arvalid && !arready;
      held_aw = awvalid && !awready;
      held_w = wvalid && !wready;
      {last_arid, last_araddr, last_arlen, last_arsize, last_arburst} = {arid, araddr, arlen, arsize, arburst};
      {last_awid, last_awaddr, last_awlen, last_awsize, last_awburst} = {awid, awaddr, awlen, awsize, awburst};
      {last_wdata, last_wstrb, last_wlast} = {wdata, wstrb, wlast};

      // read address
      if (arvalid && arready) begin
        read_t read;
        if (model.traced(araddr))
          $display("trace %t: AR id %0d address %08h length %0d", $realtime, arid, araddr, arlen);
        check_read_address();
        read.id = arid;
        read.address = araddr;
        read.length = arlen > 8'd1 ? 8'd1 : arlen;
        read.beat = 0;
        read.ready_at = cycle + (read_delay.exists(araddr) ? read_delay[araddr] : pick(read_latency_min, read_latency_max));
        if (held_reads.exists(araddr))
          read.ready_at = 64'h7fff_ffff_ffff_ffff;
        reads.push_back(read);
      end

      // read data
      if (rvalid && rready) begin
        error_beats += int'(rresp[1]);
        if (model.traced(reads[r_index].address))
          $display("trace %t: R id %0d beat %0d data %016h resp %0d", $realtime, rid, reads[r_index].beat, rdata, rresp);
        if (reads[r_index].beat == int'(reads[r_index].length)) begin
          reads.delete(r_index);
          burst_open = 1'b0;
        end else begin
          reads[r_index].beat++;
          burst_open = 1'b1;
          burst_id = reads[r_index].id;
        end
        r_presenting = 1'b0;
      end

      // write address and data
      if (awvalid && awready) begin
        address_t address;
        if (model.traced(awaddr))
          $display("trace %t: AW id %0d address %08h", $realtime, awid, awaddr);
        check_write_address();
        model.write_back(awaddr);
        line_writes[awaddr] = line_writes.exists(awaddr) ? line_writes[awaddr] + 1 : 1;
        address.id = awid;
        address.address = awaddr;
        write_addresses.push_back(address);
      end
      if (wvalid && wready) begin
        if (wstrb != 8'hff)
          fail($sformatf("W beat with strobes %02h, expected a full line write", wstrb));
        beats_in_burst++;
        if (wlast != (beats_in_burst == 2))
          fail($sformatf("W beat %0d of a burst has wlast %b", beats_in_burst, wlast));
        if (wlast || beats_in_burst == 2)
          beats_in_burst = 0;
        write_beats.push_back(wdata);
      end
      collect_writes();

      // write response, at which the write takes effect
      if (bvalid && bready) begin
        if (model.traced(writes[b_index].address))
          $display("trace %t: B id %0d for %08h, data %016h %016h", $realtime, bid, writes[b_index].address,
                   writes[b_index].data[0], writes[b_index].data[1]);
        if (model.write_error(writes[b_index].address)) begin
          model.lose_line(writes[b_index].address);
        end else begin
          model.memory_write(writes[b_index].address, writes[b_index].data[0], 8'hff);
          model.memory_write(writes[b_index].address + 8, writes[b_index].data[1], 8'hff);
        end
        write_backs++;
        writes.delete(b_index);
        b_presenting = 1'b0;
      end
    end
  end

endmodule
