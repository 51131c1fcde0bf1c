// Request pipeline. A request is accepted into the west-edge register, hashed
// and sent to the macros in S1, captured beside the macros in S2, and decided
// in S3, where a hit answers through the response register in cycle 4. Slots
// in which lsu_req_ready was low carry internal operations and replays, chosen
// by fixed priority. Requests that cannot get a miss entry, and those that must
// follow them, wait in the replay queue while lsu_req_ready stays low.
module l1d_pipeline
  import l1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // core channel
  input  logic                  lsu_req_valid,
  output logic                  lsu_req_ready,
  input  logic                  lsu_req_write,
  input  logic [3:0]            lsu_req_id,
  input  logic [23:0]           lsu_req_object,
  input  logic [31:0]           lsu_req_offset,
  input  logic [63:0]           lsu_req_wdata,
  input  logic [7:0]            lsu_req_be,
  output logic                  lsu_rsp_valid,
  output logic [3:0]            lsu_rsp_id,
  output logic [63:0]           lsu_rsp_data,
  output logic [1:0]            lsu_rsp_fault,

  input  logic [23:0]           table_length,

  // stage contents for the units
  output logic [7:0]            s2_set,
  output logic [23:0]           s2_object,
  output logic [31:4]           s2_line,
  output op_kind_t              s3_kind,
  output source_t               s3_source,
  output logic [3:0]            s3_index,
  output logic [7:0]            s3_set,
  output logic [3:0]            s3_ways,
  output logic                  s3_table_known,
  output request_t              s3_request,

  // tag bank
  output logic                  tag_read,
  output logic [3:0]            tag_write_ways,
  output logic [7:0]            tag_address,
  output logic                  tag_word_load,
  output logic [47:0]           tag_word_next,
  input  logic [3:0]            way_hit,
  input  logic [3:0]            way_parity_error,
  input  logic                  victim_found,
  output logic                  victim_advance,
  output logic                  dirty_write,
  output logic [7:0]            dirty_set,
  output logic [3:0]            dirty_ways,
  output logic                  dirty_value,

  // data bank
  output logic [7:0]            data_address,
  output logic [1:0]            read_half,
  output logic                  line_read,
  output logic                  line_write,
  output logic [3:0]            line_way,
  output logic                  fill_load,
  input  logic [63:0]           load_word,

  // object-table cache
  output logic                  table_read,
  output logic [1:0]            table_write_ways,
  output logic [7:0]            table_address,
  output logic                  table_word_load,
  output logic [63:0]           table_word_next,
  input  logic                  table_hit,
  input  logic [1:0]            table_way_valid,
  input  logic                  permitted,
  input  logic                  in_bounds,

  // store buffer
  output logic                  s3_store,
  output logic                  store_hit,
  output logic [2:0]            stores_in_flight,
  output logic                  store_flush,
  input  logic [7:0]            forward_be,
  input  logic [63:0]           forward_data,
  input  logic                  force_drain,
  input  logic                  store_empty,

  // miss handling: operations, replays and the S3 compare
  input  logic                  miss_demand,
  input  logic                  fill_line_want,
  input  op_t                   miss_op,
  input  logic [47:0]           miss_tag_word,
  input  logic [63:0]           miss_table_word,
  output logic                  miss_grant,
  input  logic                  replay_demand,
  input  op_t                   replay_op,
  output logic                  replay_grant,
  input  logic                  wait_match,
  input  logic [ENTRY_BITS-1:0] wait_index,
  input  logic [ENTRY_BITS-1:0] set_wait_index,
  input  logic [3:0]            victim_ways,
  input  logic [ENTRY_BITS-1:0] victim_index,
  input  logic                  entry_free,
  input  logic                  miss_flush,
  input  logic                  miss_idle,
  output logic                  action_valid,
  output action_t               action,
  output logic [ENTRY_BITS-1:0] action_wait_index,
  output logic [1:0]            action_table_way,

  // invalidation engine
  input  logic                  holding,
  input  logic                  reloc_start,
  input  logic                  sweep_active,
  input  logic                  sweep_reading,
  input  logic                  clearing,
  input  logic [23:0]           reloc_object,
  input  logic                  inval_flush,
  input  logic                  clear_demand,
  input  op_t                   clear_op,
  output logic                  clear_grant,
  input  logic                  urgent_demand,
  input  op_t                   urgent_op,
  output logic                  urgent_grant,
  input  logic                  sweep_demand,
  input  op_t                   sweep_op,
  output logic                  sweep_grant,

  // memory BIST
  input  logic                  core_hold,
  input  logic                  bist_busy,
  output logic                  core_idle,

  output logic                  parity_error
);

  // accept register at the west edge, loaded every cycle
  request_t accept_request;
  logic     accept_valid;

  always_ff @(posedge clk) begin
    accept_request.write <= lsu_req_write;
    accept_request.id <= lsu_req_id;
    accept_request.object <= lsu_req_object;
    accept_request.offset <= lsu_req_offset;
    accept_request.wdata <= lsu_req_wdata;
    accept_request.be <= lsu_req_be;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= lsu_req_valid & lsu_req_ready;
    end
  end

  // replay queue
  request_t                    queue [REPLAY_ENTRIES];
  logic [REPLAY_ENTRIES-1:0]   queue_needs_entry;
  logic [1:0]                  queue_head;
  logic [2:0]                  queue_count;
  logic                        queue_in_flight;
  logic                        queue_push;
  logic                        queue_pop;
  logic                        queue_retry;
  logic                        queue_eligible;
  logic [1:0]                  queue_tail;
  logic [REPLAY_ENTRIES-1:0]   queue_valid;

  assign queue_tail = queue_head + queue_count[1:0];
  assign queue_eligible = queue_count != '0 && !queue_in_flight && (entry_free || !queue_needs_entry[queue_head]);

  for (genvar slot = 0; slot < REPLAY_ENTRIES; slot++) begin : g_queue_valid
    logic [1:0] distance;

    assign distance = 2'(slot) - queue_head;
    assign queue_valid[slot] = {1'b0, distance} < queue_count;
  end

  // slot arbiter: grants only in cycles in which no request can be accepted
  logic open_slot;
  logic queue_grant;
  logic replay_allowed;
  op_t  grant_op;
  logic grant_any;

  assign open_slot = ~lsu_req_ready & ~bist_busy;
  assign replay_allowed = ~force_drain & ~clearing;

  always_comb begin
    clear_grant = 1'b0;
    urgent_grant = 1'b0;
    miss_grant = 1'b0;
    sweep_grant = 1'b0;
    replay_grant = 1'b0;
    queue_grant = 1'b0;
    if (open_slot) begin
      if (clear_demand) begin
        clear_grant = 1'b1;
      end else if (urgent_demand) begin
        urgent_grant = 1'b1;
      end else if (miss_demand) begin
        miss_grant = 1'b1;
      end else if (sweep_demand) begin
        sweep_grant = 1'b1;
      end else if (replay_demand && replay_allowed) begin
        replay_grant = 1'b1;
      end else if (queue_eligible && replay_allowed) begin
        queue_grant = 1'b1;
      end
    end
  end

  logic internal_grant;

  assign internal_grant = clear_grant | urgent_grant | miss_grant | sweep_grant;
  assign grant_any = internal_grant | replay_grant | queue_grant;

  // The payload is chosen by the demands alone, in grant order. It is only
  // stored when a grant is given, and then it is the granted operation, so the
  // slot register's select does not wait for the store buffer's drain check.
  always_comb begin
    grant_op = '0;
    grant_op.kind = OP_REQUEST;
    grant_op.source = SOURCE_QUEUE;
    grant_op.request = queue[queue_head];
    if (clear_demand) begin
      grant_op = clear_op;
    end else if (urgent_demand) begin
      grant_op = urgent_op;
    end else if (!miss_demand && sweep_demand) begin
      grant_op = sweep_op;
    end else begin
      if (miss_demand) begin
        grant_op = miss_op;
      end else if (replay_demand) begin
        grant_op = replay_op;
      end
      grant_op.set = set_of(grant_op.request.object, grant_op.request.offset[11:4]);
      grant_op.table_index = table_index_of(grant_op.request.object[7:0], grant_op.request.object[23:16]);
    end
  end

  // write words for the macros of the granted operation
  assign tag_word_load = internal_grant && (grant_op.kind == OP_FILL || grant_op.kind == OP_EVICT
                                            || grant_op.kind == OP_SWEEP_CLEAR || grant_op.kind == OP_CLEAR);
  assign tag_word_next = grant_op.kind == OP_FILL ? miss_tag_word : '0;
  assign table_word_load = internal_grant && (grant_op.kind == OP_TABLE_FILL || grant_op.kind == OP_TABLE_DROP
                                              || grant_op.kind == OP_CLEAR);
  assign table_word_next = grant_op.kind == OP_TABLE_FILL ? miss_table_word : '0;

  // A fill goes first among the miss operations, so its grant needs only the
  // higher demands; this keeps the other miss operations off the data bank's
  // write register select.
  assign fill_load = open_slot && !clear_demand && !urgent_demand && fill_line_want;

  // slot register
  op_t  slot_op;
  op_t  slot_hold;
  logic slot_valid;
  logic slot_clk;

  l1d_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_hold <= grant_op;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= grant_any;
    end
  end

  always_comb begin
    slot_op = slot_hold;
    if (!slot_valid) begin
      slot_op.kind = OP_NONE;
    end
  end

  // S1
  op_t s1_op;

  always_comb begin
    if (accept_valid) begin
      s1_op = '0;
      s1_op.kind = OP_REQUEST;
      s1_op.source = SOURCE_PORT;
      s1_op.set = set_of(accept_request.object, accept_request.offset[11:4]);
      s1_op.table_index = table_index_of(accept_request.object[7:0], accept_request.object[23:16]);
      s1_op.request = accept_request;
    end else begin
      s1_op = slot_op;
    end
  end

  logic s1_request;

  assign s1_request = s1_op.kind == OP_REQUEST;

  assign tag_read = s1_request || s1_op.kind == OP_SWEEP_READ;
  assign tag_address = s1_op.set;
  assign table_read = s1_request || s1_op.kind == OP_LOOKUP || s1_op.kind == OP_SWEEP_READ;
  assign table_address = s1_op.table_index;
  assign data_address = s1_op.set;
  assign line_read = s1_op.kind == OP_VICTIM_READ;
  assign line_write = s1_op.kind == OP_FILL;
  assign line_way = s1_op.ways;
  assign read_half[0] = s1_request & ~s1_op.request.write & ~s1_op.request.offset[3];
  assign read_half[1] = s1_request & ~s1_op.request.write & s1_op.request.offset[3];

  always_comb begin
    tag_write_ways = '0;
    table_write_ways = '0;
    case (s1_op.kind)
      OP_FILL, OP_EVICT, OP_SWEEP_CLEAR: begin
        tag_write_ways = s1_op.ways;
      end
      OP_TABLE_FILL, OP_TABLE_DROP: begin
        table_write_ways = s1_op.ways[1:0];
      end
      OP_CLEAR: begin
        tag_write_ways = 4'hF;
        table_write_ways = 2'b11;
      end
      default: begin
        tag_write_ways = '0;
      end
    endcase
  end

  // S2 and S3 registers; the payload only moves with an operation
  op_t  s2_op;
  op_t  s2_hold;

  // The table index is used up in S1, so it is never read in S3
  /* verilator lint_off UNUSEDSIGNAL */
  op_t  s3_op;
  /* verilator lint_on UNUSEDSIGNAL */

  op_t  s3_hold;
  logic s2_valid;
  logic s3_valid_op;
  logic s2_clk;
  logic s3_clk;
  logic s3_in_table;

  l1d_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_op.kind != OP_NONE),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  l1d_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_op.kind != OP_NONE),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_hold <= s1_op;
  end

  always_ff @(posedge s3_clk) begin
    s3_hold <= s2_op;
    s3_in_table <= s2_op.request.object < table_length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid_op <= 1'b0;
    end else begin
      s2_valid <= s1_op.kind != OP_NONE;
      s3_valid_op <= s2_op.kind != OP_NONE;
    end
  end

  assign s2_set = s2_op.set;
  assign s2_object = s2_op.request.object;
  assign s2_line = s2_op.request.offset[31:4];
  assign s3_kind = s3_op.kind;
  assign s3_source = s3_op.source;
  assign s3_index = s3_op.index;
  assign s3_set = s3_op.set;
  assign s3_ways = s3_op.ways;
  assign s3_table_known = s3_op.table_known;

  always_comb begin
    s2_op = s2_hold;
    if (!s2_valid) begin
      s2_op.kind = OP_NONE;
    end
    s3_op = s3_hold;
    if (!s3_valid_op) begin
      s3_op.kind = OP_NONE;
    end
  end

  // S3 decision
  logic     s3_valid;
  logic     s3_hit;
  logic     queue_match;
  logic     held;
  logic [1:0] fault;
  logic     needs_entry;
  logic     table_toggle;

  assign s3_request = s3_op.request;
  assign s3_valid = s3_op.kind == OP_REQUEST;
  assign s3_hit = way_hit != '0;

  // The hold compare is made in S2. In the cycle in which a sweep starts it
  // still holds the last object, so no request is held then; this is the same
  // as a start one cycle later, since the sweep waits for updates and fetches.
  logic held_eq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_eq_q <= 1'b0;
    end else begin
      held_eq_q <= s2_op.request.object == reloc_object;
    end
  end

  assign held = holding && !reloc_start && held_eq_q;

  // The queue is compared in S2. A slot filled at the end of that cycle holds
  // the request that was in S3 then, so that compare replaces the slot's own.
  logic [REPLAY_ENTRIES-1:0] queue_eq_q;
  logic [REPLAY_ENTRIES-1:0] pushed_slot_q;
  logic                      pushed_eq_q;
  logic                      pushed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_eq_q <= '0;
      pushed_slot_q <= '0;
      pushed_eq_q <= 1'b0;
      pushed_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < REPLAY_ENTRIES; slot++) begin
        queue_eq_q[slot] <= queue[slot].object == s2_op.request.object
                            && queue[slot].offset[31:4] == s2_op.request.offset[31:4];
      end
      pushed_eq_q <= s3_request.object == s2_op.request.object
                     && s3_request.offset[31:4] == s2_op.request.offset[31:4];
      pushed_q <= queue_push;
      pushed_slot_q <= queue_push ? REPLAY_ENTRIES'(1) << queue_tail : '0;
    end
  end

  assign queue_match = (queue_eq_q & queue_valid & ~pushed_slot_q) != '0 || (pushed_q && pushed_eq_q);

  always_comb begin
    action = ACTION_ANSWER;
    fault = FAULT_NONE;
    action_wait_index = wait_index;
    if (s3_op.fault != FAULT_NONE) begin
      fault = s3_op.fault;
    end else if (s3_op.source == SOURCE_PORT && queue_match) begin
      action = ACTION_QUEUE;
    end else if (held) begin
      action = ACTION_HELD;
    end else if (wait_match) begin
      action = ACTION_WAIT;
    end else if (!s3_in_table) begin
      fault = FAULT_PERMISSION;
    end else if (table_hit && !s3_op.table_known && !permitted) begin
      fault = FAULT_PERMISSION;
    end else if (table_hit && !s3_op.table_known && !in_bounds) begin
      fault = FAULT_BOUNDS;
    end else if (!table_hit && !s3_op.table_known) begin
      action = ACTION_TABLE;
    end else if (s3_hit && s3_request.write && (way_hit & victim_ways) != '0) begin
      action = ACTION_WAIT;
      action_wait_index = victim_index;
    end else if (s3_hit) begin
      action = ACTION_ANSWER;
    end else if (!victim_found && sweep_active) begin
      action = ACTION_PAUSE;
    end else if (!victim_found) begin
      action = ACTION_WAIT;
      action_wait_index = set_wait_index;
    end else begin
      action = ACTION_LINE;
    end

    // a new request that needs an entry and finds none is queued
    needs_entry = action == ACTION_HELD || action == ACTION_PAUSE || action == ACTION_WAIT || action == ACTION_TABLE
                || action == ACTION_LINE;
    if (s3_op.source != SOURCE_ENTRY && needs_entry && !entry_free) begin
      action = ACTION_QUEUE;
    end
  end

  assign action_valid = s3_valid;
  assign victim_advance = s3_valid && action == ACTION_LINE;

  // table way for a table fill: an empty way, else alternate
  assign action_table_way = !table_way_valid[0] ? 2'b01
                          : !table_way_valid[1] ? 2'b10
                          : table_toggle ? 2'b10 : 2'b01;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_toggle <= 1'b0;
    end else if (s3_valid && action == ACTION_TABLE) begin
      table_toggle <= ~table_toggle;
    end
  end

  // replay queue update
  assign queue_push = s3_valid && s3_op.source == SOURCE_PORT && action == ACTION_QUEUE;
  assign queue_pop = s3_valid && s3_op.source == SOURCE_QUEUE && action != ACTION_QUEUE;
  assign queue_retry = s3_valid && s3_op.source == SOURCE_QUEUE && action == ACTION_QUEUE;

  for (genvar slot = 0; slot < REPLAY_ENTRIES; slot++) begin : g_queue
    logic     queue_clk;
    logic     load;
    request_t stored;

    assign load = queue_push && queue_tail == 2'(slot);

    // The free slot at the tail takes every port request in S3, pushed or
    // not, so that its clock gate waits for no part of the S3 decision.
    logic capture;

    assign capture = s3_valid && s3_op.source == SOURCE_PORT && queue_count != 3'(REPLAY_ENTRIES)
                   && queue_tail == 2'(slot);

    l1d_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stored <= s3_request;
    end

    assign queue[slot] = stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_needs_entry[slot] <= 1'b0;
      end else if (load || (queue_retry && queue_head == 2'(slot))) begin
        queue_needs_entry[slot] <= needs_entry && !entry_free;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
      queue_in_flight <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_grant) begin
        queue_in_flight <= 1'b1;
      end else if (queue_pop || queue_retry) begin
        queue_in_flight <= 1'b0;
      end
    end
  end

  // store hits and the dirty flops
  logic answer;

  assign answer = s3_valid && action == ACTION_ANSWER;
  assign store_hit = answer && fault == FAULT_NONE && s3_request.write && s3_hit;

  always_comb begin
    dirty_write = 1'b0;
    dirty_set = s3_op.set;
    dirty_ways = s3_op.ways;
    dirty_value = 1'b0;
    if (store_hit) begin
      dirty_write = 1'b1;
      dirty_ways = way_hit;
      dirty_value = 1'b1;
    end else if (s3_op.kind == OP_FILL || s3_op.kind == OP_EVICT || s3_op.kind == OP_SWEEP_CLEAR) begin
      dirty_write = 1'b1;
    end else if (s3_op.kind == OP_CLEAR) begin
      dirty_write = 1'b1;
      dirty_ways = 4'hF;
    end
  end

  // response register
  logic [63:0] merged_word;
  logic        load_ok;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_merge
    assign merged_word[8*byte_index +: 8] = forward_be[byte_index] ? forward_data[8*byte_index +: 8]
                                                                  : load_word[8*byte_index +: 8];
  end

  // Data is zero for stores and faults. The gate leaves out the wait and queue
  // decisions, since a request that waits gives no response at all.
  assign load_ok = s3_valid && !s3_request.write && s3_op.fault == FAULT_NONE && s3_in_table
                 && (s3_op.table_known || (table_hit && permitted && in_bounds));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsu_rsp_valid <= 1'b0;
      lsu_rsp_id <= '0;
      lsu_rsp_data <= '0;
      lsu_rsp_fault <= '0;
    end else begin
      lsu_rsp_valid <= answer;
      lsu_rsp_id <= s3_request.id;
      lsu_rsp_data <= load_ok ? merged_word : '0;
      lsu_rsp_fault <= answer ? fault : FAULT_NONE;
    end
  end

  // lsu_req_ready is a flop: it falls one cycle after any demand for a slot
  logic ready_next;

  assign ready_next = !bist_busy && !core_hold && !clearing && !sweep_reading
                    && !clear_demand && !urgent_demand && !miss_demand && !sweep_demand && !replay_demand
                    && queue_count == '0 && !queue_push && !force_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsu_req_ready <= 1'b0;
    end else begin
      lsu_req_ready <= ready_next;
    end
  end

  // occupancy for the store buffer and BIST
  logic s1_store;
  logic s2_store;

  assign s1_store = s1_request & s1_op.request.write;
  assign s2_store = s2_op.kind == OP_REQUEST && s2_op.request.write;
  assign s3_store = s3_valid && s3_request.write;
  assign stores_in_flight = 3'(s1_store) + 3'(s2_store) + 3'(s3_store);
  assign store_flush = core_hold | inval_flush | miss_flush;

  assign core_idle = !lsu_req_ready && !accept_valid && slot_op.kind == OP_NONE && s2_op.kind == OP_NONE
                   && s3_op.kind == OP_NONE && queue_count == '0 && miss_idle && store_empty
                   && !sweep_active && !clearing;

  assign parity_error = s3_valid && way_parity_error != '0;

endmodule
