module l1d_lookup
  import l1d_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_sync_n,
  input  logic                   scan_en,

  // load-store port
  input  logic                   lsu_req_valid,
  input  logic                   lsu_req_ready,
  input  logic [39:0]            lsu_req_addr,
  input  logic [5:0]             lsu_req_version,
  input  logic                   lsu_req_store,
  input  logic [127:0]           lsu_req_wdata,
  input  logic [15:0]            lsu_req_mask,
  output logic                   lsu_resp_valid,
  output logic [127:0]           lsu_resp_data,
  output logic                   lsu_resp_hit,
  output logic                   lsu_resp_violation,

  // engine slot
  input  engine_op_t             engine_op,

  // version table
  output logic [5:0]             query_version,
  input  logic [63:0]            vis,
  input  logic [63:0]            not_younger,
  input  logic                   head_valid,
  input  logic [5:0]             head_id,
  input  logic [5:0]             tail_id,
  input  logic [63:0]            state_active,
  input  logic [63:0]            state_committed,
  input  logic [63:0]            state_squashed,
  input  logic                   pending_commit_valid,
  input  logic [5:0]             pending_commit_id,
  input  logic [63:0]            squash_pending,
  input  logic                   commit_port_valid,
  input  logic [5:0]             commit_port_id,
  input  logic                   oldest_spec_valid,
  input  logic [5:0]             oldest_spec_id,

  // data macros
  output logic [7:0]             data_ce,
  output logic [7:0]             data_we,
  output logic [7:0]             data_addr,
  output logic [127:0]           data_wdata,
  input  logic [7:0][127:0]      data_rdata,

  // tag macro
  output logic                   tag_ce,
  output logic                   tag_we,
  output logic [5:0]             tag_addr,
  output logic [255:0]           tag_wdata,
  input  logic [255:0]           tag_rdata,

  // metadata macros: version, reader, read bits, write bits
  output logic                   meta_ren,
  output logic [5:0]             meta_raddr,
  input  logic [3:0][63:0]       meta_rdata,
  output logic                   meta_wen,
  output logic [5:0]             meta_waddr,
  output logic [3:0][63:0]       meta_wdata,
  output logic [3:0][63:0]       meta_wmask,

  // pending copy allocations
  output logic [ALLOC_ENTRIES-1:0]        alloc_valid,
  output logic [ALLOC_ENTRIES-1:0][5:0]   alloc_set,
  output logic [ALLOC_ENTRIES-1:0][2:0]   alloc_way,
  output logic [ALLOC_ENTRIES-1:0][27:0]  alloc_tag,
  input  logic [ALLOC_ENTRIES-1:0]        alloc_free,

  // line buffer reservations
  output logic [5:0]             s2_query_set,
  input  logic [7:0]             s2_victim_ways,
  input  logic [7:0]             s2_upgrade_ways,
  output logic [5:0]             s3_query_set,
  input  logic [7:0]             s3_reserved_ways,
  input  logic                   evict_buffer_free,

  // miss to the line buffers
  output logic                   miss_valid,
  output logic [33:0]            miss_line,
  output logic [1:0]             miss_op,
  output logic                   miss_victim_valid,
  output logic [2:0]             miss_way,
  output logic                   miss_victim_dirty,
  output logic [33:0]            miss_victim_line,
  input  logic                   miss_accept,

  // make room request
  output logic                   room_valid,
  output logic [5:0]             room_set,
  output logic [5:0]             room_version,
  output logic [27:0]            room_tag,

  // store queue
  output logic [5:0]             forward_set,
  output logic [1:0]             forward_word,
  output logic [2:0]             forward_way_low,
  output logic [2:0]             forward_way_high,
  input  logic                   forward_hit_low,
  input  logic                   forward_hit_high,
  input  logic [63:0]            forward_data_low,
  input  logic [63:0]            forward_data_high,
  output logic                   push_valid,
  output logic [5:0]             push_set,
  output logic [2:0]             push_way,
  output logic [1:0]             push_word,
  output logic [127:0]           push_data,
  output logic [5:0]             push_version,

  // engine view of s3
  output way_view_t [7:0]        s3_view,
  output logic [127:0]           s3_data,
  output logic [1:0]             s3_dest,
  output logic [1:0]             s3_word_out,

  // occupancy and release
  output logic [1:0]             stores_in_flight,
  output logic [2:0]             allocations_in_flight,
  output logic [63:0]            pipeline_versions,

  // violation event, one cycle
  input  logic                   report_valid,
  input  logic [2:0]             report_kind,
  input  logic [5:0]             report_version,
  input  logic [5:0]             report_set,
  input  logic [15:0]            report_tag,
  output logic                   event_valid,
  output logic [2:0]             event_kind,
  output logic [5:0]             event_version,
  output logic [5:0]             event_set,
  output logic [15:0]            event_tag
);

  // a metadata write in short form, expanded into masked rows where it is used
  typedef struct packed {
    logic        engine;
    logic        clear;
    logic [7:0]  ways;
    logic [31:0] data;
    logic [31:0] mask;
    logic [7:0]  mark_low;
    logic [7:0]  mark_high;
    logic [7:0]  raise;
    logic [7:0]  target;
    logic        alloc;
    logic [7:0]  touched;
    logic [5:0]  version;
    logic [1:0]  word;
  } meta_write_t;

  function automatic logic [511:0] expand_write(input meta_write_t write);
    logic [3:0][63:0] data;
    logic [3:0][63:0] mask;
    data = '0;
    mask = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (write.engine) begin
        if (write.ways[w]) begin
          for (int m = 0; m < 4; m++) begin
            data[m][8*w +: 8] = write.data[8*m +: 8];
            mask[m][8*w +: 8] = write.mask[8*m +: 8];
          end
        end
      end else begin
        if (write.raise[w]) begin
          data[1][8*w +: 8] = {2'b00, write.version};
          mask[1][8*w +: 8] = 8'hff;
        end
        if (write.mark_low[w]) begin
          data[2][8*w + 2*32'(write.word)] = 1'b1;
          mask[2][8*w + 2*32'(write.word)] = 1'b1;
        end
        if (write.mark_high[w]) begin
          data[2][8*w + 2*32'(write.word) + 1] = 1'b1;
          mask[2][8*w + 2*32'(write.word) + 1] = 1'b1;
        end
        if (write.target[w]) begin
          data[3][8*w +: 8] = write.touched;
          mask[3][8*w +: 8] = write.alloc ? 8'hff : write.touched;
        end
        if (write.target[w] && write.alloc) begin
          data[0][8*w +: 8] = {1'b0, 1'b1, write.version};
          mask[0][8*w +: 8] = 8'hff;
          data[1][8*w +: 8] = 8'h00;
          mask[1][8*w +: 8] = 8'hff;
          data[2][8*w +: 8] = 8'h00;
          mask[2][8*w +: 8] = 8'hff;
        end
      end
    end
    if (write.engine && write.clear) begin
      mask = '1;
    end
    return {mask, data};
  endfunction

  // s1 registers
  logic           s1_valid;
  logic           s1_engine;
  logic           s1_store;
  logic [27:0]    s1_tag;
  logic [5:0]     s1_set;
  logic [1:0]     s1_word;
  logic [5:0]     s1_version;
  logic [15:0]    s1_mask;
  logic [127:0]   s1_wdata;
  engine_op_t     s1_op;

  // s2 registers
  logic           s2_valid;
  logic           s2_engine;
  logic           s2_store;
  logic [27:0]    s2_tag;
  logic [5:0]     s2_set;
  logic [1:0]     s2_word;
  logic [5:0]     s2_version;
  logic [15:0]    s2_mask;
  logic [127:0]   s2_wdata;
  engine_op_t     s2_op;
  logic [63:0]    s2_vis;
  logic [63:0]    s2_not_younger;
  logic           s2_head_valid;
  logic [5:0]     s2_head_id;
  logic           s2_oldest_spec_valid;
  logic [5:0]     s2_oldest_spec_id;
  logic [5:0]     s2_tail;

  // s3 registers
  logic           s3_valid;
  logic           s3_engine;
  logic           s3_store;
  logic [27:0]    s3_tag;
  logic [5:0]     s3_set;
  logic [1:0]     s3_word;
  logic [5:0]     s3_version;
  logic [15:0]    s3_mask;
  logic [127:0]   s3_wdata;
  logic [7:0]     s3_select_low;
  logic [7:0]     s3_select_high;
  logic [1:0]     s3_dest_q;
  logic           s3_hit;
  logic           s3_violation;
  logic           s3_store_perform;
  logic [2:0]     s3_store_way;
  logic           s3_miss;
  logic [1:0]     s3_miss_op;
  logic [2:0]     s3_upgrade_way;
  logic           s3_room;
  logic           oldest_spec_valid_q;
  logic [5:0]     oldest_spec_id_q;
  logic           oldest_spec_open_q;
  logic           s3_meta_valid;
  meta_write_t    s3_meta_write;
  logic [3:0][63:0] s3_meta_data;
  logic [3:0][63:0] s3_meta_mask;
  way_view_t [7:0] s3_view_q;
  logic [7:0]     s3_class_invalid;
  logic [7:0]     s3_class_squashed;
  logic [7:0]     s3_class_clean;
  logic [7:0]     s3_class_dirty;
  logic [7:0]     s3_live_read_bits;
  logic [7:0][127:0] s3_capture;

  // s4 registers, the metadata write that left s3 last cycle
  meta_write_t    s4_meta_write;
  logic [3:0][63:0] s4_meta_data;
  logic [3:0][63:0] s4_meta_mask;

  // pending allocation table
  logic [ALLOC_ENTRIES-1:0]       pa_valid;
  logic [ALLOC_ENTRIES-1:0][5:0]  pa_set;
  logic [ALLOC_ENTRIES-1:0][2:0]  pa_way;
  logic [ALLOC_ENTRIES-1:0][27:0] pa_tag;
  logic [ALLOC_ENTRIES-1:0][5:0]  pa_owner;

  // response registers
  logic           resp_valid_q;
  logic [127:0]   resp_data_q;
  logic           resp_hit_q;
  logic           resp_violation_q;
  logic           event_valid_q;
  logic [2:0]     event_kind_q;
  logic [5:0]     event_version_q;
  logic [5:0]     event_set_q;
  logic [15:0]    event_tag_q;

  logic           accept;
  logic           s1_load;
  logic           s1_lsu;
  logic           s1_wdata_enable;
  logic           s1_wdata_clk;
  logic           s2_wdata_clk;
  logic           s3_wdata_clk;
  logic           capture_clk;

  // s1: request or engine slot into the macros
  assign accept = lsu_req_valid && lsu_req_ready;
  assign s1_load = accept || engine_op.valid;
  assign s1_lsu = s1_valid && !s1_engine;
  assign s1_wdata_enable = accept || (engine_op.valid && engine_op.data_write);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      s1_valid <= 1'b0;
      s1_engine <= 1'b0;
      s1_store <= 1'b0;
      s1_tag <= '0;
      s1_set <= '0;
      s1_word <= '0;
      s1_version <= '0;
      s1_mask <= '0;
      s1_op <= '0;
    end else begin
      s1_valid <= s1_load;
      s1_engine <= !accept && engine_op.valid;
      if (accept) begin
        s1_store <= lsu_req_store;
        s1_tag <= lsu_req_addr[39:12];
        s1_set <= lsu_req_addr[11:6];
        s1_word <= lsu_req_addr[5:4];
        s1_version <= lsu_req_version;
        s1_mask <= lsu_req_mask;
        s1_op <= '0;
      end else if (engine_op.valid) begin
        s1_store <= 1'b0;
        s1_tag <= engine_op.tag;
        s1_set <= engine_op.set;
        s1_word <= engine_op.word;
        s1_mask <= '0;
        s1_op <= engine_op;
        s1_op.wdata <= '0;
      end
    end
  end

  l1d_clock_gate u_s1_wdata_gate (
    .clk       (core_clk),
    .enable    (s1_wdata_enable),
    .scan_en   (scan_en),
    .gated_clk (s1_wdata_clk)
  );

  // the engine has no slot while the port is ready, so the registered ready picks the source
  always_ff @(posedge s1_wdata_clk) begin
    s1_wdata <= lsu_req_ready ? lsu_req_wdata : engine_op.wdata;
  end

  assign query_version = s1_version;

  // data macros
  always_comb begin
    data_ce = '0;
    data_we = '0;
    if (s1_lsu) begin
      data_ce = '1;
    end else if (s1_valid) begin
      data_ce = s1_op.data_read;
      if (s1_op.data_write) begin
        data_ce[s1_op.data_way] = 1'b1;
        data_we[s1_op.data_way] = 1'b1;
      end
    end
  end

  assign data_addr = {s1_set, s1_word};
  assign data_wdata = s1_wdata;

  // tag macro: a write follows the read of the same row in the slot before
  assign tag_ce = s1_valid;
  assign tag_we = s1_valid && s1_engine && (s1_op.tag_write || s1_op.tag_clear);
  assign tag_addr = s1_set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_wdata[32*w +: 32] = tag_rdata[32*w +: 32];
      if (s1_op.tag_invalidate[w]) begin
        tag_wdata[32*w + 28 +: 2] = STATE_INVALID;
      end
      if (s1_op.tag_set && s1_op.tag_way == 3'(w)) begin
        tag_wdata[32*w +: 32] = s1_op.tag_field;
      end
      if (s1_op.tag_clear) begin
        tag_wdata[32*w +: 32] = '0;
      end
    end
  end

  assign meta_ren = s1_valid;
  assign meta_raddr = s1_set;

  // s1 to s2
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      s2_valid <= 1'b0;
      s2_engine <= 1'b0;
      s2_store <= 1'b0;
      s2_tag <= '0;
      s2_set <= '0;
      s2_word <= '0;
      s2_version <= '0;
      s2_mask <= '0;
      s2_op <= '0;
      s2_vis <= '0;
      s2_not_younger <= '0;
      s2_head_valid <= 1'b0;
      s2_head_id <= '0;
      s2_oldest_spec_valid <= 1'b0;
      s2_oldest_spec_id <= '0;
      s2_tail <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_engine <= s1_engine;
      if (s1_valid) begin
        s2_store <= s1_store;
        s2_tag <= s1_tag;
        s2_set <= s1_set;
        s2_word <= s1_word;
        s2_version <= s1_version;
        s2_mask <= s1_mask;
        s2_op <= s1_op;
        s2_vis <= vis;
        s2_not_younger <= not_younger;
        s2_head_valid <= head_valid;
        s2_head_id <= head_id;
        s2_oldest_spec_valid <= oldest_spec_valid;
        s2_oldest_spec_id <= oldest_spec_id;
        s2_tail <= tail_id;
      end
    end
  end

  l1d_clock_gate u_s2_wdata_gate (
    .clk       (core_clk),
    .enable    (s1_lsu && s1_store),
    .scan_en   (scan_en),
    .gated_clk (s2_wdata_clk)
  );

  always_ff @(posedge s2_wdata_clk) begin
    s2_wdata <= s1_wdata;
  end

  // s2: pending metadata writes of the two slots ahead
  logic [3:0][63:0] merged_rows;
  logic             s4_match;
  logic             s3_match;

  // set matches of the two slots ahead, known one cycle early
  logic s3_match_next;
  logic s4_match_next;
  logic s3_match_q;
  logic s4_match_q;

  assign s3_match_next = s2_valid && s2_set == s1_set;
  assign s4_match_next = s3_meta_valid && s3_set == s1_set;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      s3_match_q <= 1'b0;
      s4_match_q <= 1'b0;
    end else begin
      s3_match_q <= s3_match_next;
      s4_match_q <= s4_match_next;
    end
  end

  assign s4_match = s4_match_q;
  assign s3_match = s3_match_q;

  // the bits kept from the macro and the bypassed bits come from registers, so the late macro data passes one gate
  logic [3:0][63:0] merge_keep;
  logic [3:0][63:0] merge_fixed;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      merge_keep[m] = '1;
      merge_fixed[m] = '0;
      if (s4_match) begin
        merge_keep[m] = ~s4_meta_mask[m];
        merge_fixed[m] = s4_meta_data[m] & s4_meta_mask[m];
      end
      if (s3_match) begin
        merge_keep[m] = merge_keep[m] & ~s3_meta_mask[m];
        merge_fixed[m] = (merge_fixed[m] & ~s3_meta_mask[m]) | (s3_meta_data[m] & s3_meta_mask[m]);
      end
      merged_rows[m] = (meta_rdata[m] & merge_keep[m]) | merge_fixed[m];
    end
  end

  // s2: pending allocations stand in for the tag row until their tag write lands
  logic [ALLOC_ENTRIES-1:0] pa_row_match;
  logic [ALLOC_ENTRIES-1:0] pa_tag_equal;
  logic [7:0]      pa_override;
  logic [7:0]      pa_override_equal;
  logic [7:0][27:0] pa_override_tag;

  always_comb begin
    for (int e = 0; e < ALLOC_ENTRIES; e++) begin
      pa_row_match[e] = pa_valid[e] && pa_set[e] == s2_set;
      pa_tag_equal[e] = pa_tag[e] == s2_tag;
    end
    for (int w = 0; w < WAYS; w++) begin
      pa_override[w] = 1'b0;
      pa_override_equal[w] = 1'b0;
      pa_override_tag[w] = '0;
      for (int e = 0; e < ALLOC_ENTRIES; e++) begin
        if (pa_row_match[e] && pa_way[e] == 3'(w)) begin
          pa_override[w] = 1'b1;
          pa_override_equal[w] = pa_tag_equal[e];
          pa_override_tag[w] = pa_tag[e];
        end
      end
    end
  end

  // s2: per-way view
  way_view_t [7:0] view;
  logic [7:0]      way_hit;
  logic [7:0]      way_spec;
  logic [7:0]      owner_visible;
  logic [7:0]      owner_squashed;
  logic [7:0][5:0] owner_age;
  logic [7:0]      owner_not_younger;
  logic [7:0]      reader_younger;
  logic [7:0]      reader_older;
  logic [7:0][7:0] read_bits;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      view[w].tag = pa_override[w] ? pa_override_tag[w] : tag_rdata[32*w +: 28];
      view[w].state = pa_override[w] ? STATE_EXCLUSIVE : tag_rdata[32*w + 28 +: 2];
      view[w].valid = pa_override[w] || tag_rdata[32*w + 28 +: 2] != STATE_INVALID;
      view[w].owner = merged_rows[0][8*w +: 6];
      view[w].spec = merged_rows[0][8*w + 6];
      view[w].dirty = merged_rows[0][8*w + 7];
      view[w].reader = merged_rows[1][8*w +: 6];
      view[w].read_bits = merged_rows[2][8*w +: 8];
      view[w].write_bits = merged_rows[3][8*w +: 8];
      way_hit[w] = pa_override[w] ? pa_override_equal[w] : (tag_rdata[32*w + 28 +: 2] != STATE_INVALID && tag_rdata[32*w +: 28] == s2_tag);
      way_spec[w] = view[w].spec;
      owner_visible[w] = s2_vis[view[w].owner];
      owner_squashed[w] = state_squashed[view[w].owner];
      owner_age[w] = age_of(view[w].owner, s2_tail);
      // order against the access, looked up rather than computed from ages
      owner_not_younger[w] = s2_not_younger[view[w].owner];
      reader_younger[w] = !s2_not_younger[view[w].reader];
      reader_older[w] = s2_not_younger[view[w].reader] && view[w].reader != s2_version;
      read_bits[w] = view[w].read_bits;
    end
  end

  // s2: per-word way choice, youngest visible copy with the word written, else the committed line
  logic [7:0][7:0] younger;
  logic [7:0]      committed_way;
  logic            line_present;
  logic            line_exclusive;
  logic [2:0]      word_low;
  logic [2:0]      word_high;
  logic [7:0]      candidate_low;
  logic [7:0]      candidate_high;
  logic [7:0]      serve_low;
  logic [7:0]      serve_high;

  assign word_low = {s2_word, 1'b0};
  assign word_high = {s2_word, 1'b1};

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        younger[i][j] = (i == j) || owner_age[i] > owner_age[j];
      end
      committed_way[i] = way_hit[i] && !way_spec[i];
      candidate_low[i] = way_hit[i] && way_spec[i] && owner_visible[i] && view[i].write_bits[word_low];
      candidate_high[i] = way_hit[i] && way_spec[i] && owner_visible[i] && view[i].write_bits[word_high];
    end
    for (int i = 0; i < WAYS; i++) begin
      serve_low[i] = candidate_low[i];
      serve_high[i] = candidate_high[i];
      for (int j = 0; j < WAYS; j++) begin
        serve_low[i] = serve_low[i] && (!candidate_low[j] || younger[i][j]);
        serve_high[i] = serve_high[i] && (!candidate_high[j] || younger[i][j]);
      end
    end
    if (candidate_low == '0) begin
      serve_low = committed_way;
    end
    if (candidate_high == '0) begin
      serve_high = committed_way;
    end
  end

  always_comb begin
    line_present = |committed_way;
    line_exclusive = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (committed_way[w] && view[w].state == STATE_EXCLUSIVE) begin
        line_exclusive = 1'b1;
      end
    end
  end

  // s2: store target, own copy or a new one
  logic            is_head;
  logic [15:0]     mask;
  logic            touch_low;
  logic            touch_high;
  logic            partial_low;
  logic            partial_high;
  logic [7:0]      touched_words;
  logic [7:0]      own_copy;
  logic            own_any;
  logic [7:0]      reserved_ways;
  logic [7:0]      free_ways;
  logic [7:0]      alloc_onehot;
  logic [1:0]      alloc_entry;
  logic            committed_victim;
  logic            committed_upgrading;
  logic            s3_set_missing;
  logic            store_alloc;
  logic            store_perform;
  logic            store_needs_room;
  logic [7:0]      target_way;
  logic            load_hit;
  logic            load_replay;
  logic            conflict;

  assign is_head = s2_head_valid && s2_head_id == s2_version;
  assign mask = s2_mask;
  assign touch_low = |mask[7:0];
  assign touch_high = |mask[15:8];
  assign partial_low = touch_low && !(&mask[7:0]);
  assign partial_high = touch_high && !(&mask[15:8]);

  always_comb begin
    touched_words = '0;
    touched_words[word_low] = touch_low;
    touched_words[word_high] = touch_high;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      own_copy[w] = way_hit[w] && way_spec[w] && view[w].owner == s2_version;
      reserved_ways[w] = s2_victim_ways[w] || s2_upgrade_ways[w] || pa_override[w];
      free_ways[w] = (!view[w].valid || (way_spec[w] && owner_squashed[w])) && !reserved_ways[w];
    end
  end

  assign own_any = |own_copy;
  assign alloc_onehot = lowest_way(free_ways);
  assign alloc_entry = first_entry(~pa_valid);
  assign committed_victim = |(committed_way & s2_victim_ways);
  assign committed_upgrading = |(committed_way & s2_upgrade_ways);
  assign s3_set_missing = s3_valid && !s3_engine && s3_miss && s3_set == s2_set;

  // a store needs the committed line held exclusive and a way of its own
  always_comb begin
    store_alloc = 1'b0;
    store_perform = 1'b0;
    store_needs_room = 1'b0;
    target_way = own_copy;
    if (line_present && line_exclusive && !committed_victim && !committed_upgrading && !s3_set_missing) begin
      if (own_any) begin
        store_perform = !(|(own_copy & (s2_victim_ways | s2_upgrade_ways)));
      end else if (free_ways == '0) begin
        store_needs_room = 1'b1;
      end else begin
        store_alloc = 1'b1;
        store_perform = 1'b1;
        target_way = alloc_onehot;
      end
    end
  end

  // the miss in s3 may be taking a way of this set as its victim, so only the head, which marks nothing, may read
  assign load_replay = (committed_victim || s3_set_missing) && !is_head;
  assign load_hit = line_present && !load_replay;

  l1d_conflict u_conflict (
    .way_hit           (way_hit),
    .way_spec          (way_spec),
    .owner_not_younger (owner_not_younger),
    .reader_younger    (reader_younger),
    .read_bits         (read_bits),
    .touched_words     (touched_words),
    .violation         (conflict)
  );

  // s2: metadata writes of the access, applied in s3
  logic [7:0]       mark_low;
  logic [7:0]       mark_high;
  logic [7:0]       reader_raise;
  logic             lsu_load;
  logic             lsu_store;

  assign lsu_load = s2_valid && !s2_engine && !s2_store;
  assign lsu_store = s2_valid && !s2_engine && s2_store;

  always_comb begin
    mark_low = '0;
    mark_high = '0;
    if (lsu_load && load_hit && !is_head) begin
      mark_low = serve_low;
      mark_high = serve_high;
    end
    if (lsu_store && store_perform && !is_head) begin
      mark_low = partial_low ? serve_low : '0;
      mark_high = partial_high ? serve_high : '0;
    end
    for (int w = 0; w < WAYS; w++) begin
      reader_raise[w] = (mark_low[w] || mark_high[w]) && (view[w].read_bits == '0 || reader_older[w]);
    end
  end

  meta_write_t write;

  always_comb begin
    write = '0;
    write.engine = s2_engine;
    write.clear = s2_op.meta_clear;
    write.ways = s2_op.meta_ways;
    write.data = s2_op.meta_data;
    write.mask = s2_op.meta_mask;
    write.mark_low = mark_low;
    write.mark_high = mark_high;
    write.raise = reader_raise;
    write.target = (lsu_store && store_perform) ? target_way : '0;
    write.alloc = store_alloc;
    write.touched = touched_words;
    write.version = s2_version;
    write.word = s2_word;
  end

  // s2: fill victim classes, so that s3 only has to pick one
  logic [7:0] has_copy;
  logic [7:0] live_read_bits;
  logic [7:0] class_invalid;
  logic [7:0] class_squashed;
  logic [7:0] class_clean;
  logic [7:0] class_dirty;

  // copies are matched on the low tag bits only, so a false match only makes a line ineligible
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      has_copy[w] = 1'b0;
      for (int j = 0; j < WAYS; j++) begin
        if (j != w && view[j].valid && view[j].spec && !owner_squashed[j] && view[j].tag[11:0] == view[w].tag[11:0]) begin
          has_copy[w] = 1'b1;
        end
      end
      live_read_bits[w] = view[w].read_bits != '0 && !state_committed[view[w].reader] && !(s2_head_valid && view[w].reader == s2_head_id);
      class_invalid[w] = !view[w].valid;
      class_squashed[w] = view[w].valid && view[w].spec && owner_squashed[w];
      class_clean[w] = view[w].valid && !view[w].spec && !view[w].dirty && !has_copy[w] && (!live_read_bits[w] || is_head);
      class_dirty[w] = view[w].valid && !view[w].spec && view[w].dirty && !has_copy[w] && (!live_read_bits[w] || is_head);
    end
  end

  // s2: data source per half for s3
  logic [7:0] select_low;
  logic [7:0] select_high;

  always_comb begin
    if (s2_engine) begin
      select_low = s2_op.select_low;
      select_high = s2_op.select_high;
    end else if (s2_store) begin
      select_low = touch_low ? serve_low : target_way;
      select_high = touch_high ? serve_high : target_way;
    end else begin
      select_low = serve_low;
      select_high = serve_high;
    end
  end

  // s2: the oldest speculative version may still be named by a report, since it is active and neither a commit of
  // it has been presented nor a squash of it registered; s3 checks the commit port and the registered squash once
  // more
  logic [63:0] state_open;
  logic        oldest_spec_open;

  assign state_open = state_active & ~squash_pending;
  assign oldest_spec_open = state_open[s2_oldest_spec_id]
                            && !(pending_commit_valid && pending_commit_id == s2_oldest_spec_id)
                            && !(commit_port_valid && commit_port_id == s2_oldest_spec_id);

  // s2 to s3
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      s3_valid <= 1'b0;
      s3_engine <= 1'b0;
      s3_store <= 1'b0;
      s3_tag <= '0;
      s3_set <= '0;
      s3_word <= '0;
      s3_version <= '0;
      s3_mask <= '0;
      s3_select_low <= '0;
      s3_select_high <= '0;
      s3_dest_q <= DEST_NONE;
      s3_hit <= 1'b0;
      s3_violation <= 1'b0;
      s3_store_perform <= 1'b0;
      s3_store_way <= '0;
      s3_miss <= 1'b0;
      s3_miss_op <= '0;
      s3_upgrade_way <= '0;
      s3_room <= 1'b0;
      oldest_spec_valid_q <= 1'b0;
      oldest_spec_id_q <= '0;
      oldest_spec_open_q <= 1'b0;
      s3_meta_valid <= 1'b0;
      s3_meta_write <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_engine <= s2_engine;
      s3_meta_valid <= s2_valid;
      oldest_spec_valid_q <= s2_oldest_spec_valid;
      oldest_spec_id_q <= s2_oldest_spec_id;
      oldest_spec_open_q <= oldest_spec_open;
      if (s2_valid) begin
        s3_store <= s2_store;
        s3_tag <= s2_tag;
        s3_set <= s2_set;
        s3_word <= s2_word;
        s3_version <= s2_version;
        s3_mask <= s2_mask;
        s3_select_low <= select_low;
        s3_select_high <= select_high;
        s3_dest_q <= s2_engine ? s2_op.dest : DEST_NONE;
        s3_hit <= s2_store ? store_perform : load_hit;
        s3_violation <= lsu_store && store_perform && conflict;
        s3_store_perform <= lsu_store && store_perform;
        s3_store_way <= encode_way(target_way);
        s3_miss <= !s2_engine && (s2_store ? (!line_present || (!line_exclusive && !committed_victim && !s3_set_missing)) : !line_present);
        s3_miss_op <= !s2_store ? REQ_READ_SHARED : (line_present ? REQ_UPGRADE : REQ_READ_EXCLUSIVE);
        s3_upgrade_way <= encode_way(committed_way);
        s3_room <= lsu_store && store_needs_room;
        s3_meta_write <= write;
      end
    end
  end

  // the view feeds the engine and the victim choice, and is read only behind s3_valid
  always_ff @(posedge core_clk) begin
    if (s2_valid) begin
      s3_view_q <= view;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      s3_class_invalid <= '0;
      s3_class_squashed <= '0;
      s3_class_clean <= '0;
      s3_class_dirty <= '0;
      s3_live_read_bits <= '0;
    end else if (s2_valid) begin
      s3_class_invalid <= class_invalid;
      s3_class_squashed <= class_squashed;
      s3_class_clean <= class_clean;
      s3_class_dirty <= class_dirty;
      s3_live_read_bits <= live_read_bits;
    end
  end

  l1d_clock_gate u_s3_wdata_gate (
    .clk       (core_clk),
    .enable    (s2_valid && !s2_engine && s2_store),
    .scan_en   (scan_en),
    .gated_clk (s3_wdata_clk)
  );

  always_ff @(posedge s3_wdata_clk) begin
    s3_wdata <= s2_wdata;
  end

  // capture of the eight way buses
  l1d_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    s3_capture <= data_rdata;
  end

  // pending allocation table, written as the store leaves s2
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      pa_valid <= '0;
      pa_set <= '0;
      pa_way <= '0;
      pa_tag <= '0;
      pa_owner <= '0;
    end else begin
      for (int e = 0; e < ALLOC_ENTRIES; e++) begin
        if (alloc_free[e]) begin
          pa_valid[e] <= 1'b0;
        end
      end
      // the free entry takes every store's line, and only its valid bit waits for the allocation
      if (lsu_store && !pa_valid[alloc_entry]) begin
        pa_set[alloc_entry] <= s2_set;
        pa_way[alloc_entry] <= encode_way(alloc_onehot);
        pa_tag[alloc_entry] <= s2_tag;
        pa_owner[alloc_entry] <= s2_version;
      end
      if (lsu_store && store_alloc) begin
        pa_valid[alloc_entry] <= 1'b1;
      end
    end
  end

  assign alloc_valid = pa_valid;
  assign alloc_set = pa_set;
  assign alloc_way = pa_way;
  assign alloc_tag = pa_tag;

  assign s2_query_set = s2_set;

  // s3: 8:1 select per half, then waiting store words of the selected way
  logic [63:0]  selected_low;
  logic [63:0]  selected_high;
  logic [63:0]  data_low;
  logic [63:0]  data_high;
  logic [127:0] merged_word;

  always_comb begin
    selected_low = '0;
    selected_high = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_low = selected_low | (s3_capture[w][63:0] & {64{s3_select_low[w]}});
      selected_high = selected_high | (s3_capture[w][127:64] & {64{s3_select_high[w]}});
    end
  end

  assign forward_set = s3_set;
  assign forward_word = s3_word;
  assign forward_way_low = encode_way(s3_select_low);
  assign forward_way_high = encode_way(s3_select_high);
  assign data_low = forward_hit_low ? forward_data_low : selected_low;
  assign data_high = forward_hit_high ? forward_data_high : selected_high;

  // s3: store merge by byte
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged_word[8*b +: 8] = s3_mask[b] ? s3_wdata[8*b +: 8] : data_low[8*b +: 8];
      merged_word[64 + 8*b +: 8] = s3_mask[8 + b] ? s3_wdata[64 + 8*b +: 8] : data_high[8*b +: 8];
    end
  end

  assign push_valid = s3_valid && !s3_engine && s3_store_perform;
  assign push_set = s3_set;
  assign push_way = s3_store_way;
  assign push_word = s3_word;
  assign push_data = merged_word;
  assign push_version = s3_version;

  // s3: fill victim, preferring an empty way, a squashed copy, a clean line, then a dirty line
  logic [7:0] victim_invalid;
  logic [7:0] victim_squashed;
  logic [7:0] victim_clean;
  logic [7:0] victim_dirty;
  logic [7:0] victim_onehot;
  logic       victim_found;
  logic       victim_report;

  always_comb begin
    victim_invalid = s3_class_invalid & ~s3_reserved_ways;
    victim_squashed = s3_class_squashed & ~s3_reserved_ways;
    victim_clean = s3_class_clean & ~s3_reserved_ways;
    victim_dirty = s3_class_dirty & ~s3_reserved_ways & {8{evict_buffer_free}};
    if (victim_invalid != '0) begin
      victim_onehot = lowest_way(victim_invalid);
    end else if (victim_squashed != '0) begin
      victim_onehot = lowest_way(victim_squashed);
    end else if (victim_clean != '0) begin
      victim_onehot = lowest_way(victim_clean);
    end else begin
      victim_onehot = lowest_way(victim_dirty);
    end
  end

  assign victim_found = victim_onehot != '0;
  assign victim_report = |(victim_onehot & s3_live_read_bits & ~victim_invalid & ~victim_squashed);
  assign s3_query_set = s3_set;

  // a miss that would report a version whose commit has been presented replays, because a committed version is
  // not squashed and the read bits of the younger readers would then be lost unreported. A miss that would report a
  // version whose squash is registered replays too, and no longer reports it.
  logic miss_report;
  logic miss_blocked;

  assign miss_report = s3_miss_op != REQ_UPGRADE && victim_report && oldest_spec_valid_q;
  assign miss_blocked = miss_report && !(oldest_spec_open_q && !(commit_port_valid && commit_port_id == oldest_spec_id_q)
                                         && !squash_pending[oldest_spec_id_q]);

  assign miss_valid = s3_valid && !s3_engine && s3_miss && !miss_blocked;
  assign miss_line = {s3_tag, s3_set};
  assign miss_op = s3_miss_op;
  assign miss_victim_valid = (s3_miss_op == REQ_UPGRADE) || victim_found;
  assign miss_way = (s3_miss_op == REQ_UPGRADE) ? s3_upgrade_way : encode_way(victim_onehot);
  assign miss_victim_dirty = (s3_miss_op != REQ_UPGRADE) && victim_invalid == '0 && victim_squashed == '0 && victim_clean == '0 && victim_dirty != '0;
  assign miss_victim_line = {s3_view_q[encode_way(victim_onehot)].tag, s3_set};

  // make room after a store without a free way or a miss without a victim
  assign room_valid = s3_valid && !s3_engine && (s3_room || (s3_miss && !miss_victim_valid));
  assign room_set = s3_set;
  assign room_version = s3_version;
  assign room_tag = s3_tag;

  // engine outputs
  assign s3_view = s3_view_q;
  assign s3_data = {data_high, data_low};
  assign s3_dest = (s3_valid && s3_engine) ? s3_dest_q : DEST_NONE;
  assign s3_word_out = s3_word;

  // response and event registers
  logic       event_store;
  logic       event_evict;

  assign event_store = s3_valid && !s3_engine && s3_violation;
  assign event_evict = miss_valid && miss_accept && miss_report;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      resp_valid_q <= 1'b0;
      resp_hit_q <= 1'b0;
      resp_violation_q <= 1'b0;
      event_valid_q <= 1'b0;
      event_kind_q <= '0;
      event_version_q <= '0;
      event_set_q <= '0;
      event_tag_q <= '0;
    end else begin
      resp_valid_q <= s3_valid && !s3_engine;
      resp_hit_q <= s3_valid && !s3_engine && s3_hit;
      resp_violation_q <= s3_valid && !s3_engine && s3_violation;
      event_valid_q <= event_store || event_evict || report_valid;
      event_set_q <= s3_set;
      event_tag_q <= s3_tag[15:0];
      if (report_valid) begin
        event_kind_q <= report_kind;
        event_version_q <= report_version;
        event_set_q <= report_set;
        event_tag_q <= report_tag;
      end else if (event_evict) begin
        event_kind_q <= KIND_EVICTION;
        event_version_q <= oldest_spec_id_q;
      end else begin
        event_kind_q <= KIND_STORE;
        event_version_q <= s3_version;
      end
    end
  end

  // load data, zero for stores and misses
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      resp_data_q <= '0;
    end else if (s3_valid && !s3_engine) begin
      resp_data_q <= (!s3_store && s3_hit) ? {data_high, data_low} : '0;
    end
  end

  assign lsu_resp_valid = resp_valid_q;
  assign lsu_resp_data = resp_data_q;
  assign lsu_resp_hit = resp_hit_q;
  assign lsu_resp_violation = resp_violation_q;

  assign event_valid = event_valid_q;
  assign event_kind = event_kind_q;
  assign event_version = event_version_q;
  assign event_set = event_set_q;
  assign event_tag = event_tag_q;

  // s3 metadata write and its copy for the merge one slot later
  assign meta_wen = s3_meta_valid;
  assign meta_waddr = s3_set;
  assign meta_wdata = s3_meta_data;
  assign meta_wmask = s3_meta_mask;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      s4_meta_write <= '0;
    end else begin
      s4_meta_write <= s3_meta_write;
    end
  end

  assign {s3_meta_mask, s3_meta_data} = expand_write(s3_meta_write);
  assign {s4_meta_mask, s4_meta_data} = expand_write(s4_meta_write);

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(accept && engine_op.valid))
        else $error("engine slot while the port accepts");
      assert (!(report_valid && s3_valid && !s3_engine))
        else $error("engine report while an access is in s3");
    end
  end

  // at most one committed line per tag and one copy per version and line
  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n && s2_valid && !s2_engine) begin
      assert ((committed_way & (committed_way - 8'd1)) == '0)
        else $error("two committed ways hold one line");
      assert ((own_copy & (own_copy - 8'd1)) == '0)
        else $error("two copies of one version hold one line");
      assert (!(lsu_store && store_alloc && (&pa_valid)))
        else $error("pending-allocation table full for a store");
    end
  end

  // occupancy for the port and versions held in the pipeline
  always_comb begin
    stores_in_flight = 2'(s1_lsu && s1_store) + 2'(s2_valid && !s2_engine && s2_store);
    if (s3_valid && !s3_engine && s3_store) begin
      stores_in_flight = stores_in_flight + 2'd1;
    end
    allocations_in_flight = 3'(s1_lsu && s1_store) + 3'(s2_valid && !s2_engine && s2_store);
    for (int e = 0; e < ALLOC_ENTRIES; e++) begin
      allocations_in_flight = allocations_in_flight + 3'(pa_valid[e] && !alloc_free[e]);
    end
    pipeline_versions = '0;
    if (s1_lsu) begin
      pipeline_versions[s1_version] = 1'b1;
    end
    if (s2_valid && !s2_engine) begin
      pipeline_versions[s2_version] = 1'b1;
    end
    if (s3_valid && !s3_engine) begin
      pipeline_versions[s3_version] = 1'b1;
    end
    for (int e = 0; e < ALLOC_ENTRIES; e++) begin
      if (pa_valid[e]) begin
        pipeline_versions[pa_owner[e]] = 1'b1;
      end
    end
  end

endmodule
