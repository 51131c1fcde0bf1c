// Store buffer. A store hit in S3 merges into the word of its set, way and half,
// or takes a free entry, so each word has at most one entry. Every cycle each
// half offers one pending word to the data bank, which writes it when that half
// is not read. A written word stays for one more cycle, because the load in S3
// then read its macro before the write, and loads in S3 take the buffered bytes.
module l1d_store_buffer
  import l1d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // S3 match, store merge and load forwarding
  input  logic                  s3_store,
  input  logic                  store_hit,
  input  logic [7:0]            s3_set,
  input  logic                  s3_half,
  input  logic [3:0]            s3_way_hit,
  input  logic [63:0]           store_data,
  input  logic [7:0]            store_be,
  output logic [7:0]            forward_be,
  output logic [63:0]           forward_data,

  // drain offers to the data bank
  input  logic                  fill_load,
  output logic [1:0]            drain_offer,
  output logic [1:0][7:0]       drain_set,
  output logic [1:0][1:0]       drain_way,
  output logic [1:0][63:0]      drain_data,
  output logic [1:0][7:0]       drain_be,
  input  logic [1:0]            drain_fire,

  // occupancy
  input  logic [2:0]            stores_in_flight,
  input  logic                  accepting,
  input  logic                  flush,
  output logic                  force_drain,
  output logic                  pending_any,
  output logic                  empty
);

  localparam int INDEX_BITS = $clog2(STORE_ENTRIES);

  logic [STORE_ENTRIES-1:0]       valid;
  logic [STORE_ENTRIES-1:0]       pending;
  logic [STORE_ENTRIES-1:0][7:0]  entry_set;
  logic [STORE_ENTRIES-1:0]       entry_half;
  logic [STORE_ENTRIES-1:0][1:0]  entry_way;
  logic [STORE_ENTRIES-1:0][7:0]  entry_be;
  logic [STORE_ENTRIES-1:0][63:0] entry_data;

  // S3 match; the way comes from the tag compare of the same cycle
  logic [STORE_ENTRIES-1:0] match;

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_match
    assign match[entry] = valid[entry] & (entry_set[entry] == s3_set) & (entry_half[entry] == s3_half)
                        & s3_way_hit[entry_way[entry]];
  end

  always_comb begin
    forward_be = '0;
    forward_data = '0;
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      forward_be = forward_be | ({8{match[entry]}} & entry_be[entry]);
      forward_data = forward_data | ({64{match[entry]}} & entry_data[entry]);
    end
  end

  // merge or allocate
  logic [STORE_ENTRIES-1:0] free_first;
  logic [STORE_ENTRIES-1:0] merge;
  logic [STORE_ENTRIES-1:0] allocate;
  logic [1:0]               hit_way_index;

  always_comb begin
    free_first = '0;
    for (int entry = STORE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    hit_way_index = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (s3_way_hit[way]) begin
        hit_way_index = 2'(way);
      end
    end
  end

  assign merge = {STORE_ENTRIES{store_hit}} & match;
  assign allocate = {STORE_ENTRIES{store_hit & (match == '0)}} & free_first;

  // Drain offers: the lowest pending entry of each half that is neither staged
  // in the write register nor at the set and half of a store in S3. That store
  // may merge into it, and the test does not wait for the tag compare. The
  // staged entry is left out whether or not it is written now, so the offer
  // does not wait for the S1 read that decides the write. A staged word that
  // is not written stays pending and is offered again later.
  logic [STORE_ENTRIES-1:0] near_store;

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_near
    assign near_store[entry] = s3_store && entry_set[entry] == s3_set && entry_half[entry] == s3_half;
  end

  logic [1:0]                 staged_valid;
  logic [1:0][INDEX_BITS-1:0] staged_index;
  logic [STORE_ENTRIES-1:0]   fired;
  logic [1:0][INDEX_BITS-1:0] offer_index;

  always_comb begin
    fired = '0;
    for (int half = 0; half < 2; half++) begin
      if (staged_valid[half] && drain_fire[half]) begin
        fired[staged_index[half]] = 1'b1;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_offer
    always_comb begin
      drain_offer[half] = 1'b0;
      offer_index[half] = '0;
      for (int entry = STORE_ENTRIES - 1; entry >= 0; entry--) begin
        if (pending[entry] && entry_half[entry] == 1'(half) && !near_store[entry]
            && !(staged_valid[half] && staged_index[half] == INDEX_BITS'(entry))) begin
          drain_offer[half] = 1'b1;
          offer_index[half] = INDEX_BITS'(entry);
        end
      end
    end

    assign drain_set[half] = entry_set[offer_index[half]];
    assign drain_way[half] = entry_way[offer_index[half]];
    assign drain_data[half] = entry_data[offer_index[half]];
    assign drain_be[half] = entry_be[offer_index[half]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_valid[half] <= 1'b0;
        staged_index[half] <= '0;
      end else begin
        staged_valid[half] <= drain_offer[half] & ~fill_load;
        staged_index[half] <= offer_index[half];
      end
    end
  end

  // entries
  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_entry
    logic       place_clk;
    logic [7:0] set;
    logic       half;
    logic [1:0] way;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        pending[entry] <= 1'b0;
      end else if (allocate[entry] || merge[entry]) begin
        valid[entry] <= 1'b1;
        pending[entry] <= 1'b1;
      end else if (fired[entry]) begin
        pending[entry] <= 1'b0;
      end else if (!pending[entry]) begin
        valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_be[entry] <= '0;
      end else if (allocate[entry]) begin
        entry_be[entry] <= store_be;
      end else if (merge[entry]) begin
        entry_be[entry] <= entry_be[entry] | store_be;
      end
    end

    l1d_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      set <= s3_set;
      half <= s3_half;
      way <= hit_way_index;
    end

    assign entry_set[entry] = set;
    assign entry_half[entry] = half;
    assign entry_way[entry] = way;

    // bytes are written only where the store enables them
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      logic       byte_clk;
      logic [7:0] stored;

      l1d_clock_gate u_byte_gate (
        .clk         (clk),
        .enable      ((allocate[entry] | merge[entry]) & store_be[byte_index]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        stored <= store_data[8*byte_index +: 8];
      end

      assign entry_data[entry][8*byte_index +: 8] = stored;
    end
  end

  // Force a drain slot before the buffer could overflow. Counted are the
  // stores in S1 to S3, the one that may be accepted now and one more.
  logic [INDEX_BITS:0] occupied;
  logic                crowded;

  always_comb begin
    occupied = '0;
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      occupied = occupied + (INDEX_BITS + 1)'(valid[entry]);
    end
  end

  assign crowded = 32'(occupied) + 32'(stores_in_flight) + 32'(accepting) + 1 > STORE_ENTRIES;
  assign pending_any = pending != '0;
  assign empty = valid == '0;
  assign force_drain = pending_any & (crowded | flush);

endmodule
