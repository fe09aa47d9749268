module l1d_line_buffers
  import l1d_pkg::*;
#(
  parameter int LINE_BUFFERS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         active,

  // l2 channels
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [33:0]  l2_req_addr,
  output logic [1:0]   l2_req_op,
  output logic [2:0]   l2_req_id,
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [1:0]   l2_wb_op,
  output logic [2:0]   l2_wb_id,
  output logic [127:0] l2_wb_data,
  output logic         l2_wb_last,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [127:0] l2_fill_data,
  input  logic [2:0]   l2_fill_id,
  input  logic         l2_fill_last,
  input  logic         l2_fill_exclusive,

  // reservations seen by s2 and s3
  input  logic [5:0]   s2_query_set,
  output logic [7:0]   s2_victim_ways,
  output logic [7:0]   s2_upgrade_ways,
  input  logic [5:0]   s3_query_set,
  output logic [7:0]   s3_reserved_ways,
  output logic         evict_buffer_free,

  // miss from s3
  input  logic         miss_valid,
  input  logic [33:0]  miss_line,
  input  logic [1:0]   miss_op,
  input  logic         miss_victim_valid,
  input  logic [2:0]   miss_way,
  input  logic         miss_victim_dirty,
  input  logic [33:0]  miss_victim_line,
  output logic         miss_accept,

  // complete fills for the engine
  output logic         install_valid,
  output logic [2:0]   install_id,
  output logic [33:0]  install_line,
  output logic [2:0]   install_way,
  output logic         install_upgrade,
  output logic         install_exclusive,
  input  logic         install_start,
  input  logic         install_done,
  input  logic [2:0]   install_read_id,
  input  logic [1:0]   install_read_word,
  output logic [127:0] install_data,

  // dirty victims waiting for their eviction
  output logic         evict_valid,
  output logic [2:0]   evict_id,
  output logic [33:0]  evict_line,
  output logic [2:0]   evict_way,
  input  logic         evict_start,

  // write-back buffer
  input  logic         wb_start,
  input  logic [1:0]   wb_start_op,
  input  logic [33:0]  wb_start_line,
  input  logic         wb_start_shared,
  input  logic         wb_write_valid,
  input  logic [1:0]   wb_write_word,
  input  logic [127:0] wb_write_data,
  input  logic         wb_hold,
  output logic         wb_idle,

  // probe ordering
  input  logic [33:0]  probe_line,
  output logic         probe_fill_waiting,
  output logic         probe_evict_waiting
);

  localparam int FILL_FIRST = 1;
  localparam int INDEX_BITS = $clog2(LINE_BUFFERS);

  localparam logic [2:0] FILL_FREE = 3'd0;
  localparam logic [2:0] FILL_REQUEST = 3'd1;
  localparam logic [2:0] FILL_WAIT = 3'd2;
  localparam logic [2:0] FILL_FULL = 3'd3;
  localparam logic [2:0] FILL_INSTALL = 3'd4;

  localparam logic [1:0] WB_IDLE = 2'd0;
  localparam logic [1:0] WB_COLLECT = 2'd1;
  localparam logic [1:0] WB_HEADER = 2'd2;
  localparam logic [1:0] WB_DATA = 2'd3;

  // fill buffers 1 and up
  logic [LINE_BUFFERS-1:0][2:0]  fill_state;
  logic [LINE_BUFFERS-1:0][33:0] fill_line;
  logic [LINE_BUFFERS-1:0][2:0]  fill_way;
  logic [LINE_BUFFERS-1:0][1:0]  fill_op;
  logic [LINE_BUFFERS-1:0][1:0]  fill_beat;
  logic [LINE_BUFFERS-1:0]       fill_exclusive;
  logic [LINE_BUFFERS-1:0]       fill_evict;
  logic [LINE_BUFFERS-1:0][33:0] fill_victim_line;
  logic [127:0]                  fill_data [LINE_BUFFERS][4];

  // write-back buffer 0
  logic [1:0]   wb_state;
  logic [1:0]   wb_op;
  logic [33:0]  wb_line;
  logic         wb_shared;
  logic [1:0]   wb_count;
  logic         wb_reserved;
  logic         ack_pending;
  logic [33:0]  ack_line;
  logic [127:0] wb_data [4];

  // fill beat register
  logic         beat_valid_q;
  logic [2:0]   beat_id_q;
  logic [INDEX_BITS-1:0] beat_index;
  logic [INDEX_BITS-1:0] install_read_index;
  logic         beat_last_q;
  logic         beat_exclusive_q;
  logic [127:0] beat_data_q;

  // request register
  logic         req_valid_q;
  logic [33:0]  req_addr_q;
  logic [1:0]   req_op_q;
  logic [2:0]   req_id_q;
  logic         fill_ready_q;

  logic [LINE_BUFFERS-1:0] fill_busy;
  logic [LINE_BUFFERS-1:0] fill_free;
  logic [LINE_BUFFERS-1:0] fill_requesting;
  logic [LINE_BUFFERS-1:0] fill_installable;
  logic [LINE_BUFFERS-1:0] fill_evicting;
  logic                    join_match;
  logic                    writeback_match;
  logic                    any_free;
  logic [2:0]              free_index;
  logic                    request_load;
  logic [2:0]              request_index;
  logic                    any_request;
  logic [2:0]              install_index;
  logic [2:0]              evict_index;
  logic                    fill_beat_accept;
  logic                    wb_beat_accept;

  always_comb begin
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      fill_busy[b] = b >= FILL_FIRST && fill_state[b] != FILL_FREE;
      fill_free[b] = b >= FILL_FIRST && fill_state[b] == FILL_FREE;
      fill_requesting[b] = b >= FILL_FIRST && fill_state[b] == FILL_REQUEST;
      fill_installable[b] = b >= FILL_FIRST && fill_state[b] == FILL_FULL && !fill_evict[b];
      fill_evicting[b] = b >= FILL_FIRST && fill_state[b] != FILL_FREE && fill_evict[b];
    end
  end

  // reservations of victim and upgrade ways
  always_comb begin
    s2_victim_ways = '0;
    s2_upgrade_ways = '0;
    s3_reserved_ways = '0;
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      if (fill_busy[b] && fill_line[b][5:0] == s2_query_set) begin
        if (fill_op[b] == REQ_UPGRADE) begin
          s2_upgrade_ways[fill_way[b]] = 1'b1;
        end else begin
          s2_victim_ways[fill_way[b]] = 1'b1;
        end
      end
      if (fill_busy[b] && fill_line[b][5:0] == s3_query_set) begin
        s3_reserved_ways[fill_way[b]] = 1'b1;
      end
    end
  end

  // a waiting probe keeps the write-back buffer from new dirty victims
  // A header-only answer loads the buffer in the last slot of its job, so the buffer is not idle in the cycle of a
  // start either.
  assign evict_buffer_free = wb_state == WB_IDLE && !wb_reserved && !wb_start && !ack_pending && !wb_hold;
  assign wb_idle = wb_state == WB_IDLE && !wb_reserved && !wb_start;

  // a miss joins a fill of its line, replays behind a write-back of it, or takes a free buffer
  always_comb begin
    join_match = 1'b0;
    any_free = 1'b0;
    free_index = '0;
    for (int b = LINE_BUFFERS - 1; b >= FILL_FIRST; b--) begin
      if (fill_busy[b] && fill_line[b] == miss_line) begin
        join_match = 1'b1;
      end
      if (fill_free[b]) begin
        any_free = 1'b1;
        free_index = 3'(b);
      end
    end
  end

  assign writeback_match = (wb_state != WB_IDLE && wb_op == WB_WRITE_BACK && wb_line == miss_line) || (ack_pending && ack_line == miss_line);
  assign miss_accept = miss_valid && !join_match && !writeback_match && any_free && miss_victim_valid && (!miss_victim_dirty || evict_buffer_free);

  // request channel
  always_comb begin
    any_request = 1'b0;
    request_index = '0;
    for (int b = LINE_BUFFERS - 1; b >= FILL_FIRST; b--) begin
      if (fill_requesting[b]) begin
        any_request = 1'b1;
        request_index = 3'(b);
      end
    end
  end

  // l2_req_ready reaches only the valid flop, the buffer states and the clock gate of the request fields
  assign request_load = any_request && (!req_valid_q || l2_req_ready);

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      req_valid_q <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= active;
      if (request_load) begin
        req_valid_q <= 1'b1;
      end else if (l2_req_ready) begin
        req_valid_q <= 1'b0;
      end
    end
  end

  logic request_clk;

  l1d_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (request_load || !core_rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!core_rst_sync_n) begin
      req_addr_q <= '0;
      req_op_q <= '0;
      req_id_q <= '0;
    end else begin
      req_addr_q <= fill_line[request_index];
      req_op_q <= fill_op[request_index];
      req_id_q <= request_index;
    end
  end

  // fill beats are registered before the buffer index is decoded
  logic beat_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      beat_valid_q <= 1'b0;
      beat_id_q <= '0;
      beat_last_q <= 1'b0;
      beat_exclusive_q <= 1'b0;
    end else begin
      beat_valid_q <= l2_fill_valid && fill_ready_q;
      beat_id_q <= l2_fill_id;
      beat_last_q <= l2_fill_last;
      beat_exclusive_q <= l2_fill_exclusive;
    end
  end

  l1d_clock_gate u_beat_gate (
    .clk       (core_clk),
    .enable    (l2_fill_valid && fill_ready_q),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= l2_fill_data;
  end

  assign fill_beat_accept = beat_valid_q;

  assign l2_req_valid = req_valid_q;
  assign l2_req_addr = req_addr_q;
  assign l2_req_op = req_op_q;
  assign l2_req_id = req_id_q;
  assign l2_fill_ready = fill_ready_q;

  // fill buffer state
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fill_state <= '0;
      fill_line <= '0;
      fill_way <= '0;
      fill_op <= '0;
      fill_beat <= '0;
      fill_exclusive <= '0;
      fill_evict <= '0;
      fill_victim_line <= '0;
    end else begin
      if (miss_accept) begin
        fill_state[free_index] <= FILL_REQUEST;
        fill_line[free_index] <= miss_line;
        fill_way[free_index] <= miss_way;
        fill_op[free_index] <= miss_op;
        fill_beat[free_index] <= '0;
        fill_exclusive[free_index[INDEX_BITS-1:0]] <= 1'b0;
        fill_evict[free_index[INDEX_BITS-1:0]] <= miss_victim_dirty;
        fill_victim_line[free_index] <= miss_victim_line;
      end
      if (request_load) begin
        fill_state[request_index] <= FILL_WAIT;
      end
      if (fill_beat_accept && 32'(beat_id_q) >= FILL_FIRST && 32'(beat_id_q) < LINE_BUFFERS && fill_state[beat_index] == FILL_WAIT) begin
        fill_beat[beat_index] <= fill_beat[beat_index] + 2'd1;
        fill_exclusive[beat_index] <= beat_exclusive_q;
        if (beat_last_q) begin
          fill_state[beat_index] <= FILL_FULL;
        end
      end
      if (install_start) begin
        fill_state[install_index] <= FILL_INSTALL;
      end
      if (install_done) begin
        fill_state[install_read_index] <= FILL_FREE;
      end
      if (evict_start) begin
        fill_evict[evict_index[INDEX_BITS-1:0]] <= 1'b0;
      end
    end
  end

  // fill data, clock-gated per buffer
  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_fill
    if (b >= FILL_FIRST) begin : g_data
      logic         fill_clk;
      logic         fill_write;
      logic [127:0] data_q [4];

      assign fill_write = fill_beat_accept && beat_id_q == 3'(b) && fill_state[b] == FILL_WAIT;

      l1d_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (fill_write),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
      );

      always_ff @(posedge fill_clk) begin
        data_q[fill_beat[b]] <= beat_data_q;
      end

      for (genvar word = 0; word < 4; word++) begin : g_word
        assign fill_data[b][word] = data_q[word];
      end
    end else begin : g_none
      for (genvar word = 0; word < 4; word++) begin : g_word
        assign fill_data[b][word] = '0;
      end
    end
  end

  // complete fills, lowest buffer first, offered from registers; the offer may lag one cycle behind
  // an install start, which is harmless because an install holds the engine for four cycles
  logic       install_any;
  logic [2:0] install_next;

  always_comb begin
    install_any = 1'b0;
    install_next = '0;
    for (int b = LINE_BUFFERS - 1; b >= FILL_FIRST; b--) begin
      if (fill_installable[b]) begin
        install_any = 1'b1;
        install_next = 3'(b);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      install_valid <= 1'b0;
      install_index <= '0;
      install_line <= '0;
      install_way <= '0;
      install_upgrade <= 1'b0;
      install_exclusive <= 1'b0;
    end else begin
      install_valid <= install_any;
      install_index <= install_next;
      install_line <= fill_line[install_next];
      install_way <= fill_way[install_next];
      install_upgrade <= fill_op[install_next] == REQ_UPGRADE;
      install_exclusive <= fill_exclusive[install_next[INDEX_BITS-1:0]];
    end
  end

  assign install_id = install_index;
  assign beat_index = beat_id_q[INDEX_BITS-1:0];
  assign install_read_index = install_read_id[INDEX_BITS-1:0];
  assign install_data = fill_data[install_read_index][install_read_word];

  // evictions of dirty victims
  always_comb begin
    evict_valid = 1'b0;
    evict_index = '0;
    for (int b = LINE_BUFFERS - 1; b >= FILL_FIRST; b--) begin
      if (fill_evicting[b]) begin
        evict_valid = 1'b1;
        evict_index = 3'(b);
      end
    end
  end

  assign evict_id = evict_index;
  assign evict_line = fill_victim_line[evict_index];
  assign evict_way = fill_way[evict_index];

  // probes wait for a complete fill of their line, also while its last beat sits in the beat register, and for a
  // pending eviction of it
  always_comb begin
    probe_fill_waiting = 1'b0;
    probe_evict_waiting = 1'b0;
    for (int b = FILL_FIRST; b < LINE_BUFFERS; b++) begin
      if (((fill_state[b] == FILL_FULL || fill_state[b] == FILL_INSTALL) || (beat_valid_q && beat_last_q && beat_id_q == 3'(b))) && fill_line[b] == probe_line) begin
        probe_fill_waiting = 1'b1;
      end
      if (fill_evicting[b] && fill_victim_line[b] == probe_line) begin
        probe_evict_waiting = 1'b1;
      end
    end
  end

  // write-back buffer: header beat, then four data beats unless the answer has no data
  logic         wb_header_load;
  logic         wb_next_load;
  logic         wb_valid_q;
  logic         wb_last_q;

  assign wb_beat_accept = wb_valid_q && l2_wb_ready;
  assign wb_header_load = (wb_start && wb_start_op == WB_PROBE_NO_DATA) || (wb_state == WB_COLLECT && wb_write_valid && wb_count == 2'd3);
  assign wb_next_load = wb_beat_accept && !wb_last_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      wb_state <= WB_IDLE;
      wb_op <= '0;
      wb_line <= '0;
      wb_shared <= 1'b0;
      wb_count <= '0;
      wb_reserved <= 1'b0;
      ack_pending <= 1'b0;
      ack_line <= '0;
      wb_valid_q <= 1'b0;
      wb_last_q <= 1'b0;
    end else begin
      if (miss_accept && miss_victim_dirty) begin
        wb_reserved <= 1'b1;
      end
      if (wb_start) begin
        wb_reserved <= 1'b0;
        wb_op <= wb_start_op;
        wb_line <= wb_start_line;
        wb_shared <= wb_start_shared;
        wb_count <= '0;
        wb_state <= (wb_start_op == WB_PROBE_NO_DATA) ? WB_HEADER : WB_COLLECT;
      end
      if (wb_state == WB_COLLECT && wb_write_valid) begin
        wb_count <= wb_count + 2'd1;
        if (wb_count == 2'd3) begin
          wb_state <= WB_HEADER;
        end
      end
      if (wb_state == WB_HEADER && wb_beat_accept) begin
        wb_state <= (wb_op == WB_PROBE_NO_DATA) ? WB_IDLE : WB_DATA;
      end
      if (wb_state == WB_DATA && wb_beat_accept) begin
        wb_count <= wb_count + 2'd1;
        if (wb_count == 2'd3) begin
          wb_state <= WB_IDLE;
          if (wb_op == WB_WRITE_BACK) begin
            ack_pending <= 1'b1;
          end
        end
      end
      if (fill_beat_accept && beat_id_q == 3'd0 && ack_pending) begin
        ack_pending <= 1'b0;
      end

      // a write-back starts only without a pending acknowledgment, so its line can be taken before its last beat
      if (wb_state == WB_DATA && wb_op == WB_WRITE_BACK) begin
        ack_line <= wb_line;
      end

      // output beat flags
      if (wb_header_load) begin
        wb_valid_q <= 1'b1;
        wb_last_q <= wb_state != WB_COLLECT;
      end else if (wb_next_load) begin
        wb_last_q <= wb_state == WB_DATA && wb_count == 2'd2;
      end else if (wb_beat_accept) begin
        wb_valid_q <= 1'b0;
        wb_last_q <= 1'b0;
      end
    end
  end

  // write-back data, clock-gated
  logic wb_clk;
  logic wb_data_write;

  assign wb_data_write = wb_state == WB_COLLECT && wb_write_valid;

  l1d_clock_gate u_wb_gate (
    .clk       (core_clk),
    .enable    (wb_data_write),
    .scan_en   (scan_en),
    .gated_clk (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_data[wb_write_word] <= wb_write_data;
  end

  // output beat, loaded with the header and then with each data word as the beat before it is taken
  logic         wb_beat_clk;
  logic [127:0] wb_beat_next;
  logic [127:0] wb_beat_q;

  always_comb begin
    if (wb_state == WB_IDLE) begin
      wb_beat_next = {93'd0, wb_start_shared, wb_start_line};
    end else if (wb_state == WB_COLLECT) begin
      wb_beat_next = {93'd0, wb_shared, wb_line};
    end else if (wb_state == WB_HEADER) begin
      wb_beat_next = wb_data[0];
    end else begin
      wb_beat_next = wb_data[wb_count + 2'd1];
    end
  end

  l1d_clock_gate u_wb_beat_gate (
    .clk       (core_clk),
    .enable    (wb_header_load || wb_next_load),
    .scan_en   (scan_en),
    .gated_clk (wb_beat_clk)
  );

  always_ff @(posedge wb_beat_clk) begin
    wb_beat_q <= wb_beat_next;
  end

  assign l2_wb_valid = wb_valid_q;
  assign l2_wb_op = wb_op;
  assign l2_wb_id = 3'd0;
  assign l2_wb_data = wb_beat_q;
  assign l2_wb_last = wb_last_q;

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(wb_start && wb_state != WB_IDLE))
        else $error("write-back buffer started while busy");
      assert (!(wb_start && wb_start_op == WB_WRITE_BACK && ack_pending))
        else $error("write-back started before the last one was acknowledged");
      assert (!(miss_accept && miss_victim_dirty && !evict_buffer_free))
        else $error("dirty victim without the write-back buffer");
    end
  end

endmodule
