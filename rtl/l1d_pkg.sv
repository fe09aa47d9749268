package l1d_pkg;

  localparam int WAYS = 8;

  // pending copy allocations, one for each store in S2, in S1, accepted, and offered next
  localparam int ALLOC_ENTRIES = 4;

  // coherence state in the tag row
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // l2_req_op
  localparam logic [1:0] REQ_READ_SHARED = 2'd0;
  localparam logic [1:0] REQ_READ_EXCLUSIVE = 2'd1;
  localparam logic [1:0] REQ_UPGRADE = 2'd2;

  // l2_wb_op
  localparam logic [1:0] WB_WRITE_BACK = 2'd0;
  localparam logic [1:0] WB_PROBE_DATA = 2'd1;
  localparam logic [1:0] WB_PROBE_NO_DATA = 2'd2;

  // violation log kinds
  localparam logic [2:0] KIND_STORE = 3'd0;
  localparam logic [2:0] KIND_PROBE = 3'd1;
  localparam logic [2:0] KIND_EVICTION = 3'd2;
  localparam logic [2:0] KIND_OVERFLOW = 3'd3;

  // where s3 sends the data of an engine read
  localparam logic [1:0] DEST_NONE = 2'd0;
  localparam logic [1:0] DEST_FOLD = 2'd1;
  localparam logic [1:0] DEST_WRITE_BACK = 2'd2;

  // one slot of the copy engine, taken into s1 in place of an access
  typedef struct packed {
    logic         valid;
    logic [5:0]   set;
    logic [1:0]   word;
    logic [27:0]  tag;
    logic [7:0]   data_read;
    logic         data_write;
    logic [2:0]   data_way;
    logic [127:0] wdata;
    logic         tag_write;
    logic         tag_clear;
    logic         tag_set;
    logic [2:0]   tag_way;
    logic [31:0]  tag_field;
    logic [7:0]   tag_invalidate;
    logic         meta_clear;
    logic [7:0]   meta_ways;
    logic [31:0]  meta_data;
    logic [31:0]  meta_mask;
    logic [7:0]   select_low;
    logic [7:0]   select_high;
    logic [1:0]   dest;
  } engine_op_t;

  // one way of a set as seen after the pending-write merges
  typedef struct packed {
    logic        valid;
    logic [1:0]  state;
    logic [27:0] tag;
    logic [5:0]  owner;
    logic        spec;
    logic        dirty;
    logic [5:0]  reader;
    logic [7:0]  read_bits;
    logic [7:0]  write_bits;
  } way_view_t;

  function automatic logic [5:0] age_of(input logic [5:0] id, input logic [5:0] tail);
    return id - tail;
  endfunction

  function automatic logic [2:0] encode_way(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        index = index | 3'(w);
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] lowest_way(input logic [7:0] ways);
    return ways & (~ways + 8'd1);
  endfunction

  function automatic logic [1:0] first_entry(input logic [ALLOC_ENTRIES-1:0] entries);
    logic [1:0] index;
    index = '0;
    for (int e = ALLOC_ENTRIES - 1; e >= 0; e--) begin
      if (entries[e]) begin
        index = 2'(e);
      end
    end
    return index;
  endfunction

endpackage
