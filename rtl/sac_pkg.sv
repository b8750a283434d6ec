// Sizes, operation codes and common types of the context cache
package sac_pkg;

  // Packets in flight and pin-table entries, 32 to 96
  parameter int PIN_DEPTH = 48;

  localparam int WAYS            = 4;
  localparam int SETS            = 128;
  localparam int MISS_ENTRIES    = 16;
  localparam int REPLAY_ENTRIES  = 64;
  localparam int OUT_QUEUE_DEPTH = 8;

  // Context storage behind the pipeline, output queue and context register
  localparam int OUT_CAPACITY = OUT_QUEUE_DEPTH + 1;

  // Context status codes
  localparam logic [2:0] STATUS_OK            = 3'd0;
  localparam logic [2:0] STATUS_CORRECTED     = 3'd1;
  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] STATUS_FILL_ERROR    = 3'd3;
  localparam logic [2:0] STATUS_MALFORMED     = 3'd4;

  // Pipeline operations, in no particular order
  typedef enum logic [3:0] {
    OP_NONE       = 4'd0,
    OP_SWEEP      = 4'd1,
    OP_INSTALL    = 4'd2,
    OP_CLEAR      = 4'd3,
    OP_INVALIDATE = 4'd4,
    OP_RETRY      = 4'd5,
    OP_REPLAY     = 4'd6,
    OP_OVERFLOW   = 4'd7,
    OP_LOOKUP     = 4'd8
  } op_kind_e;

  // One pipeline slot. Replays get packet_tag, outbound and malformed from
  // the replay memory in P2.
  typedef struct packed {
    op_kind_e    kind;
    logic [23:0] sa;
    logic [31:0] packet_tag;
    logic        outbound;
    logic        malformed;
    logic [3:0]  entry;
    logic [5:0]  node;
    logic [1:0]  way;
    logic        fill_error;
  } op_t;

  // Miss entry states
  typedef enum logic [2:0] {
    MISS_FREE        = 3'd0,
    MISS_WAIT_VICTIM = 3'd1,
    MISS_WAIT_DRAIN  = 3'd2,
    MISS_FILL_REQ    = 3'd3,
    MISS_FILL_WAIT   = 3'd4,
    MISS_REPLAY      = 3'd5
  } miss_state_e;

  // What P3 does to the miss table. An overflow operation takes its element
  // from op.node, a lookup takes a new slot.
  typedef struct packed {
    logic        append;          // join the list of the matched entry
    logic        allocate;        // take a free entry with one element
    logic        overflow_append; // join the tail of the overflow list
    logic        overflow_pop;    // the overflow head left the list
    logic        overflow_stay;   // the overflow head found no free entry
    logic        retire;          // a replay dispatched its element
    logic        free_node;       // op.node returns to the free list
    logic        set_state;       // allocation or retry sets the entry state
    miss_state_e state;
    logic [1:0]  victim_way;
    logic        drain_set;       // the entry now owns a draining way
    logic [1:0]  drain_way;
  } miss_cmd_t;

  // Line-state change in P3, for the set of the operation in P3
  typedef struct packed {
    logic [3:0] set_dirty;
    logic [3:0] clear_dirty;
    logic [3:0] set_leaving;
    logic [3:0] clear_leaving;
    logic [3:0] set_owned;
    logic [3:0] clear_owned;
    logic [3:0] set_draining;
    logic [3:0] clear_draining;
    logic       touch;
    logic [1:0] touch_way;
  } line_cmd_t;

  // Lowest set bit as a one-hot vector, through a prefix OR
  function automatic logic [15:0] lowest_16(input logic [15:0] bits);
    logic [15:0] below;
    below = {bits[14:0], 1'b0};
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int i = 15; i >= distance; i--) begin
        below[i] = below[i] | below[i - distance];
      end
    end
    return bits & ~below;
  endfunction

  function automatic logic [63:0] lowest_64(input logic [63:0] bits);
    logic [63:0] below;
    below = {bits[62:0], 1'b0};
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      for (int i = 63; i >= distance; i--) begin
        below[i] = below[i] | below[i - distance];
      end
    end
    return bits & ~below;
  endfunction

  // Index of a one-hot vector
  function automatic logic [3:0] encode_16(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (4'(i) & {4{one_hot[i]}});
    end
    return index;
  endfunction

  function automatic logic [5:0] encode_64(input logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | (6'(i) & {6{one_hot[i]}});
    end
    return index;
  endfunction

  // Tag word of one way and set
  typedef struct packed {
    logic        direction;
    logic [8:0]  check;
    logic [31:0] salt;
    logic [3:0]  policy;
    logic        valid;
    logic [16:0] tag;
  } tag_word_t;

endpackage
