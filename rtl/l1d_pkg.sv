// Sizes, words and pipeline types shared by the cache units
package l1d_pkg;

  // Four miss entries, the fewest allowed: trial synthesis put the block at
  // 35,500 logic cells with four and 42,000 with eight, against 31,000 planned.
  localparam int MISS_ENTRIES = 4;

  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);

  localparam int SETS = 256;
  localparam int WAYS = 4;

  // store buffer words, write-back lines and replay queue places
  localparam int STORE_ENTRIES = 8;
  localparam int WB_ENTRIES = 2;
  localparam int REPLAY_ENTRIES = 4;

  // AXI4 IDs: reads of miss entry n use ID n, the write-back path reads on its own ID
  // and writes on the index of its write-back entry
  localparam logic [3:0] WB_READ_ID = 4'hF;

  typedef struct packed {
    logic        write;
    logic [3:0]  id;
    logic [23:0] object;
    logic [31:0] offset;
    logic [63:0] wdata;
    logic [7:0]  be;
  } request_t;

  // what occupies a pipeline slot
  typedef enum logic [3:0] {
    OP_NONE,
    OP_REQUEST,
    OP_FILL,
    OP_TABLE_FILL,
    OP_EVICT,
    OP_VICTIM_READ,
    OP_LOOKUP,
    OP_SWEEP_READ,
    OP_SWEEP_CLEAR,
    OP_TABLE_DROP,
    OP_CLEAR
  } op_kind_t;

  typedef enum logic [1:0] {
    SOURCE_PORT,
    SOURCE_QUEUE,
    SOURCE_ENTRY
  } source_t;

  // For a request, index is the miss entry it replays from, and table_known
  // marks a replay that checks against the table word its entry fetched instead
  // of the table cache. Internal operations use index for their miss or
  // write-back entry and ways as a way mask.
  typedef struct packed {
    op_kind_t   kind;
    source_t    source;
    logic [3:0] index;
    logic [1:0] fault;
    logic       table_known;
    logic [7:0] set;
    logic [7:0] table_index;
    logic [3:0] ways;
    request_t   request;
  } op_t;

  // what S3 does with a request
  typedef enum logic [2:0] {
    ACTION_ANSWER,
    ACTION_QUEUE,
    ACTION_PAUSE,
    ACTION_HELD,
    ACTION_WAIT,
    ACTION_TABLE,
    ACTION_LINE
  } action_t;

  // fault codes
  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_BOUNDS = 2'd1;
  localparam logic [1:0] FAULT_PERMISSION = 2'd2;
  localparam logic [1:0] FAULT_BUS = 2'd3;

  function automatic logic [7:0] object_fold(input logic [23:0] object);
    return object[7:0] ^ object[15:8] ^ object[23:16];
  endfunction

  function automatic logic [7:0] set_of(input logic [23:0] object, input logic [7:0] line_index);
    return line_index ^ object_fold(object);
  endfunction

  function automatic logic [7:0] table_index_of(input logic [7:0] object_low, input logic [7:0] object_high);
    return object_low ^ object_high;
  endfunction

  // valid, dirty, parity of object ID, parity of offset, object ID, offset[31:12]
  function automatic logic [47:0] tag_word(input logic dirty, input logic [23:0] object,
                                           input logic [19:0] offset_high);
    return {1'b1, dirty, ^object, ^offset_high, object, offset_high};
  endfunction

endpackage
