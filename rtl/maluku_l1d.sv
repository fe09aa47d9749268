module maluku_l1d
  import l1d_pkg::*;
#(
  parameter int LINE_BUFFERS = 4
) (
  // west edge
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [39:0]  lsu_req_addr,
  input  logic [5:0]   lsu_req_version,
  input  logic         lsu_req_store,
  input  logic [127:0] lsu_req_wdata,
  input  logic [15:0]  lsu_req_mask,
  output logic         lsu_resp_valid,
  output logic [127:0] lsu_resp_data,
  output logic         lsu_resp_hit,
  output logic         lsu_resp_violation,
  input  logic         version_start_valid,
  input  logic [5:0]   version_start_id,
  input  logic         version_commit_valid,
  input  logic [5:0]   version_commit_id,
  input  logic         version_squash_valid,
  input  logic [5:0]   version_squash_id,
  output logic [63:0]  version_free,
  output logic         version_violation_valid,
  output logic [5:0]   version_violation_id,

  // east edge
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
  input  logic         l2_probe_valid,
  output logic         l2_probe_ready,
  input  logic [33:0]  l2_probe_addr,
  input  logic         l2_probe_invalidate,

  // south edge
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets, each also carried into the other domain
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic fabric_alive_core;
  logic core_alive_fabric;
  logic core_rst_n_comb;
  logic fabric_rst_n_comb;

  l1d_reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  l1d_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .arst_n     (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  l1d_reset_sync u_fabric_alive_sync (
    .clk        (core_clk),
    .arst_n     (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_alive_core)
  );

  l1d_reset_sync u_core_alive_sync (
    .clk        (fabric_clk),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_alive_fabric)
  );

  // the fabric end takes the core's reset from the port's register, which the port's answers follow too
  logic core_reset_seen;

  assign core_rst_n_comb = core_rst_sync_n && fabric_alive_core;
  assign fabric_rst_n_comb = fabric_rst_sync_n && !core_reset_seen;

  // version commands, registered at the port
  logic       start_valid_q;
  logic [5:0] start_id_q;
  logic       commit_valid_q;
  logic [5:0] commit_id_q;
  logic       squash_valid_q;
  logic [5:0] squash_id_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      start_valid_q <= 1'b0;
      start_id_q <= '0;
      commit_valid_q <= 1'b0;
      commit_id_q <= '0;
      squash_valid_q <= 1'b0;
      squash_id_q <= '0;
    end else begin
      start_valid_q <= version_start_valid;
      start_id_q <= version_start_id;
      commit_valid_q <= version_commit_valid;
      commit_id_q <= version_commit_id;
      squash_valid_q <= version_squash_valid;
      squash_id_q <= version_squash_id;
    end
  end

  // version table
  logic [5:0]  query_version;
  logic [63:0] vis;
  logic [63:0] not_younger;
  logic        head_valid;
  logic [5:0]  head_id;
  logic [5:0]  tail_id;
  logic [63:0] state_active;
  logic [63:0] state_committed;
  logic [63:0] state_squashed;
  logic [63:0] squash_pending;
  logic        sweep_needed;
  logic        youngest_live_valid;
  logic [5:0]  youngest_live_id;
  logic        oldest_spec_valid;
  logic [5:0]  oldest_spec_id;
  logic        sweep_pass_start;
  logic        sweep_pass_done;
  logic [63:0] release_block;
  logic [1:0]  config_q;
  logic [63:0] pipeline_versions;
  logic [63:0] queue_versions;

  assign release_block = pipeline_versions | queue_versions;

  l1d_version_table u_version_table (
    .core_clk            (core_clk),
    .core_rst_sync_n     (core_rst_sync_n),
    .start_valid         (start_valid_q),
    .start_id            (start_id_q),
    .commit_valid        (commit_valid_q),
    .commit_id           (commit_id_q),
    .squash_valid        (squash_valid_q),
    .squash_id           (squash_id_q),
    .report_valid        (version_violation_valid),
    .report_id           (version_violation_id),
    .query_version       (query_version),
    .sweep_pass_start    (sweep_pass_start),
    .sweep_pass_done     (sweep_pass_done),
    .release_block       (release_block),
    .release_enable      (config_q[0]),
    .vis                 (vis),
    .not_younger         (not_younger),
    .head_valid          (head_valid),
    .head_id             (head_id),
    .tail_id             (tail_id),
    .state_active        (state_active),
    .state_committed     (state_committed),
    .state_squashed      (state_squashed),
    .squash_pending      (squash_pending),
    .sweep_needed        (sweep_needed),
    .youngest_live_valid (youngest_live_valid),
    .youngest_live_id    (youngest_live_id),
    .oldest_spec_valid   (oldest_spec_valid),
    .oldest_spec_id      (oldest_spec_id),
    .version_free        (version_free)
  );

  // macros
  logic [7:0]        data_ce;
  logic [7:0]        data_we;
  logic [7:0]        data_addr;
  logic [127:0]      data_wdata;
  logic [7:0][127:0] data_rdata;
  logic              tag_ce;
  logic              tag_we;
  logic [5:0]        tag_addr;
  logic [255:0]      tag_wdata;
  logic [255:0]      tag_rdata;
  logic              meta_ren;
  logic [5:0]        meta_raddr;
  logic [3:0][63:0]  meta_rdata;
  logic              meta_wen;
  logic [5:0]        meta_waddr;
  logic [3:0][63:0]  meta_wdata;
  logic [3:0][63:0]  meta_wmask;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    l1d_data_ram u_data (
      .clk   (core_clk),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[w])
    );
  end

  l1d_tag_ram u_tag (
    .clk   (core_clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_meta
    l1d_meta_ram u_meta (
      .clk   (core_clk),
      .ren   (meta_ren),
      .raddr (meta_raddr),
      .rdata (meta_rdata[m]),
      .wen   (meta_wen),
      .waddr (meta_waddr),
      .wdata (meta_wdata[m]),
      .wmask (meta_wmask[m])
    );
  end

  // lookup pipeline
  engine_op_t       engine_op;
  logic [ALLOC_ENTRIES-1:0]       alloc_valid;
  logic [ALLOC_ENTRIES-1:0][5:0]  alloc_set;
  logic [ALLOC_ENTRIES-1:0][2:0]  alloc_way;
  logic [ALLOC_ENTRIES-1:0][27:0] alloc_tag;
  logic [ALLOC_ENTRIES-1:0]       alloc_free;
  logic [5:0]       s2_query_set;
  logic [7:0]       s2_victim_ways;
  logic [7:0]       s2_upgrade_ways;
  logic [5:0]       s3_query_set;
  logic [7:0]       s3_reserved_ways;
  logic             evict_buffer_free;
  logic             miss_valid;
  logic [33:0]      miss_line;
  logic [1:0]       miss_op;
  logic             miss_victim_valid;
  logic [2:0]       miss_way;
  logic             miss_victim_dirty;
  logic [33:0]      miss_victim_line;
  logic             miss_accept;
  logic             room_valid;
  logic [5:0]       room_set;
  logic [5:0]       room_version;
  logic [27:0]      room_tag;
  logic [5:0]       forward_set;
  logic [1:0]       forward_word;
  logic [2:0]       forward_way_low;
  logic [2:0]       forward_way_high;
  logic             forward_hit_low;
  logic             forward_hit_high;
  logic [63:0]      forward_data_low;
  logic [63:0]      forward_data_high;
  logic             push_valid;
  logic [5:0]       push_set;
  logic [2:0]       push_way;
  logic [1:0]       push_word;
  logic [127:0]     push_data;
  logic [5:0]       push_version;
  way_view_t [7:0]  s3_view;
  logic [127:0]     s3_data;
  logic [1:0]       s3_dest;
  logic [1:0]       s3_word;
  logic [1:0]       stores_in_flight;
  logic [2:0]       allocations_in_flight;
  logic             event_valid;
  logic [2:0]       event_kind;
  logic [5:0]       event_version;
  logic [5:0]       event_set;
  logic [15:0]      event_tag;
  logic             report_valid;
  logic [2:0]       report_kind;
  logic [5:0]       report_version;
  logic [5:0]       report_set;
  logic [15:0]      report_tag;

  l1d_lookup u_lookup (
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .scan_en            (scan_en),
    .lsu_req_valid      (lsu_req_valid),
    .lsu_req_ready      (lsu_req_ready),
    .lsu_req_addr       (lsu_req_addr),
    .lsu_req_version    (lsu_req_version),
    .lsu_req_store      (lsu_req_store),
    .lsu_req_wdata      (lsu_req_wdata),
    .lsu_req_mask       (lsu_req_mask),
    .lsu_resp_valid     (lsu_resp_valid),
    .lsu_resp_data      (lsu_resp_data),
    .lsu_resp_hit       (lsu_resp_hit),
    .lsu_resp_violation (lsu_resp_violation),
    .engine_op          (engine_op),
    .query_version      (query_version),
    .vis                (vis),
    .not_younger        (not_younger),
    .head_valid         (head_valid),
    .head_id            (head_id),
    .tail_id            (tail_id),
    .state_active       (state_active),
    .state_committed    (state_committed),
    .state_squashed     (state_squashed),
    .pending_commit_valid (commit_valid_q),
    .pending_commit_id  (commit_id_q),
    .squash_pending     (squash_pending),
    .commit_port_valid  (version_commit_valid),
    .commit_port_id     (version_commit_id),
    .oldest_spec_valid  (oldest_spec_valid),
    .oldest_spec_id     (oldest_spec_id),
    .data_ce            (data_ce),
    .data_we            (data_we),
    .data_addr          (data_addr),
    .data_wdata         (data_wdata),
    .data_rdata         (data_rdata),
    .tag_ce             (tag_ce),
    .tag_we             (tag_we),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .tag_rdata          (tag_rdata),
    .meta_ren           (meta_ren),
    .meta_raddr         (meta_raddr),
    .meta_rdata         (meta_rdata),
    .meta_wen           (meta_wen),
    .meta_waddr         (meta_waddr),
    .meta_wdata         (meta_wdata),
    .meta_wmask         (meta_wmask),
    .alloc_valid        (alloc_valid),
    .alloc_set          (alloc_set),
    .alloc_way          (alloc_way),
    .alloc_tag          (alloc_tag),
    .alloc_free         (alloc_free),
    .s2_query_set       (s2_query_set),
    .s2_victim_ways     (s2_victim_ways),
    .s2_upgrade_ways    (s2_upgrade_ways),
    .s3_query_set       (s3_query_set),
    .s3_reserved_ways   (s3_reserved_ways),
    .evict_buffer_free  (evict_buffer_free),
    .miss_valid         (miss_valid),
    .miss_line          (miss_line),
    .miss_op            (miss_op),
    .miss_victim_valid  (miss_victim_valid),
    .miss_way           (miss_way),
    .miss_victim_dirty  (miss_victim_dirty),
    .miss_victim_line   (miss_victim_line),
    .miss_accept        (miss_accept),
    .room_valid         (room_valid),
    .room_set           (room_set),
    .room_version       (room_version),
    .room_tag           (room_tag),
    .forward_set        (forward_set),
    .forward_word       (forward_word),
    .forward_way_low    (forward_way_low),
    .forward_way_high   (forward_way_high),
    .forward_hit_low    (forward_hit_low),
    .forward_hit_high   (forward_hit_high),
    .forward_data_low   (forward_data_low),
    .forward_data_high  (forward_data_high),
    .push_valid         (push_valid),
    .push_set           (push_set),
    .push_way           (push_way),
    .push_word          (push_word),
    .push_data          (push_data),
    .push_version       (push_version),
    .s3_view            (s3_view),
    .s3_data            (s3_data),
    .s3_dest            (s3_dest),
    .s3_word_out        (s3_word),
    .stores_in_flight   (stores_in_flight),
    .allocations_in_flight (allocations_in_flight),
    .pipeline_versions  (pipeline_versions),
    .report_valid       (report_valid),
    .report_kind        (report_kind),
    .report_version     (report_version),
    .report_set         (report_set),
    .report_tag         (report_tag),
    .event_valid        (event_valid),
    .event_kind         (event_kind),
    .event_version      (event_version),
    .event_set          (event_set),
    .event_tag          (event_tag)
  );

  // store queue
  logic         drain_valid;
  logic [5:0]   drain_set;
  logic [2:0]   drain_way;
  logic [1:0]   drain_word;
  logic [127:0] drain_data;
  logic         drain_take;
  logic [5:0]   waiting_set;
  logic [2:0]   waiting_way;
  logic         waiting;
  logic [3:0]   used_count;
  logic [3:0]   undrained_count;

  l1d_store_queue u_store_queue (
    .core_clk          (core_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid),
    .push_set          (push_set),
    .push_way          (push_way),
    .push_word         (push_word),
    .push_data         (push_data),
    .push_version      (push_version),
    .forward_set       (forward_set),
    .forward_word      (forward_word),
    .forward_way_low   (forward_way_low),
    .forward_way_high  (forward_way_high),
    .forward_hit_low   (forward_hit_low),
    .forward_hit_high  (forward_hit_high),
    .forward_data_low  (forward_data_low),
    .forward_data_high (forward_data_high),
    .drain_valid       (drain_valid),
    .drain_set         (drain_set),
    .drain_way         (drain_way),
    .drain_word        (drain_word),
    .drain_data        (drain_data),
    .drain_take        (drain_take),
    .query_set         (waiting_set),
    .query_way         (waiting_way),
    .query_waiting     (waiting),
    .used_count        (used_count),
    .undrained_count   (undrained_count),
    .held_versions     (queue_versions)
  );

  // line buffers
  logic         engine_active;
  logic         wb_idle;
  logic         wb_hold;
  logic         install_valid;
  logic [2:0]   install_id;
  logic [33:0]  install_line;
  logic [2:0]   install_way;
  logic         install_upgrade;
  logic         install_exclusive;
  logic         install_start;
  logic         install_done;
  logic [2:0]   install_read_id;
  logic [1:0]   install_read_word;
  logic [127:0] install_data;
  logic         evict_valid;
  logic [2:0]   evict_id;
  logic [33:0]  evict_line;
  logic [2:0]   evict_way;
  logic         evict_start;
  logic         wb_start;
  logic [1:0]   wb_start_op;
  logic [33:0]  wb_start_line;
  logic         wb_start_shared;
  logic         wb_write_valid;
  logic [33:0]  probe_line;
  logic         probe_fill_waiting;
  logic         probe_evict_waiting;

  assign wb_write_valid = s3_dest == DEST_WRITE_BACK;

  l1d_line_buffers #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_line_buffers (
    .core_clk            (core_clk),
    .core_rst_sync_n     (core_rst_sync_n),
    .scan_en             (scan_en),
    .active              (engine_active),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_addr         (l2_req_addr),
    .l2_req_op           (l2_req_op),
    .l2_req_id           (l2_req_id),
    .l2_wb_valid         (l2_wb_valid),
    .l2_wb_ready         (l2_wb_ready),
    .l2_wb_op            (l2_wb_op),
    .l2_wb_id            (l2_wb_id),
    .l2_wb_data          (l2_wb_data),
    .l2_wb_last          (l2_wb_last),
    .l2_fill_valid       (l2_fill_valid),
    .l2_fill_ready       (l2_fill_ready),
    .l2_fill_data        (l2_fill_data),
    .l2_fill_id          (l2_fill_id),
    .l2_fill_last        (l2_fill_last),
    .l2_fill_exclusive   (l2_fill_exclusive),
    .s2_query_set        (s2_query_set),
    .s2_victim_ways      (s2_victim_ways),
    .s2_upgrade_ways     (s2_upgrade_ways),
    .s3_query_set        (s3_query_set),
    .s3_reserved_ways    (s3_reserved_ways),
    .evict_buffer_free   (evict_buffer_free),
    .miss_valid          (miss_valid),
    .miss_line           (miss_line),
    .miss_op             (miss_op),
    .miss_victim_valid   (miss_victim_valid),
    .miss_way            (miss_way),
    .miss_victim_dirty   (miss_victim_dirty),
    .miss_victim_line    (miss_victim_line),
    .miss_accept         (miss_accept),
    .install_valid       (install_valid),
    .install_id          (install_id),
    .install_line        (install_line),
    .install_way         (install_way),
    .install_upgrade     (install_upgrade),
    .install_exclusive   (install_exclusive),
    .install_start       (install_start),
    .install_done        (install_done),
    .install_read_id     (install_read_id),
    .install_read_word   (install_read_word),
    .install_data        (install_data),
    .evict_valid         (evict_valid),
    .evict_id            (evict_id),
    .evict_line          (evict_line),
    .evict_way           (evict_way),
    .evict_start         (evict_start),
    .wb_start            (wb_start),
    .wb_start_op         (wb_start_op),
    .wb_start_line       (wb_start_line),
    .wb_start_shared     (wb_start_shared),
    .wb_write_valid      (wb_write_valid),
    .wb_write_word       (s3_word),
    .wb_write_data       (s3_data),
    .wb_hold             (wb_hold),
    .wb_idle             (wb_idle),
    .probe_line          (probe_line),
    .probe_fill_waiting  (probe_fill_waiting),
    .probe_evict_waiting (probe_evict_waiting)
  );

  // copy engine
  l1d_copy_engine u_copy_engine (
    .core_clk            (core_clk),
    .core_rst_sync_n     (core_rst_sync_n),
    .scan_en             (scan_en),
    .lsu_req_valid       (lsu_req_valid),
    .lsu_req_store       (lsu_req_store),
    .lsu_req_ready       (lsu_req_ready),
    .engine_op           (engine_op),
    .active              (engine_active),
    .sweep_enable        (config_q[0]),
    .head_valid          (head_valid),
    .head_id             (head_id),
    .tail_id             (tail_id),
    .state_active        (state_active),
    .state_committed     (state_committed),
    .state_squashed      (state_squashed),
    .youngest_live_valid (youngest_live_valid),
    .youngest_live_id    (youngest_live_id),
    .oldest_spec_valid   (oldest_spec_valid),
    .oldest_spec_id      (oldest_spec_id),
    .sweep_needed        (sweep_needed),
    .pending_commit_valid (commit_valid_q),
    .pending_commit_id   (commit_id_q),
    .squash_pending      (squash_pending),
    .commit_port_valid   (version_commit_valid),
    .commit_port_id      (version_commit_id),
    .event_valid         (event_valid),
    .event_kind          (event_kind),
    .event_version       (event_version),
    .report_valid        (report_valid),
    .report_kind         (report_kind),
    .report_version      (report_version),
    .report_set          (report_set),
    .report_tag          (report_tag),
    .sweep_pass_start    (sweep_pass_start),
    .sweep_pass_done     (sweep_pass_done),
    .s3_view             (s3_view),
    .s3_data             (s3_data),
    .s3_dest             (s3_dest),
    .stores_in_flight    (stores_in_flight),
    .allocations_in_flight (allocations_in_flight),
    .alloc_valid         (alloc_valid),
    .alloc_set           (alloc_set),
    .alloc_way           (alloc_way),
    .alloc_tag           (alloc_tag),
    .alloc_free          (alloc_free),
    .room_valid          (room_valid),
    .room_set            (room_set),
    .room_version        (room_version),
    .room_tag            (room_tag),
    .drain_valid         (drain_valid),
    .drain_set           (drain_set),
    .drain_way           (drain_way),
    .drain_word          (drain_word),
    .drain_data          (drain_data),
    .drain_take          (drain_take),
    .waiting_set         (waiting_set),
    .waiting_way         (waiting_way),
    .waiting             (waiting),
    .used_count          (used_count),
    .undrained_count     (undrained_count),
    .reserved_ways       (s3_reserved_ways),
    .evict_buffer_free   (evict_buffer_free),
    .wb_idle             (wb_idle),
    .wb_hold             (wb_hold),
    .install_valid       (install_valid),
    .install_id          (install_id),
    .install_line        (install_line),
    .install_way         (install_way),
    .install_upgrade     (install_upgrade),
    .install_exclusive   (install_exclusive),
    .install_start       (install_start),
    .install_done        (install_done),
    .install_read_id     (install_read_id),
    .install_read_word   (install_read_word),
    .install_data        (install_data),
    .evict_valid         (evict_valid),
    .evict_id            (evict_id),
    .evict_line          (evict_line),
    .evict_way           (evict_way),
    .evict_start         (evict_start),
    .wb_start            (wb_start),
    .wb_start_op         (wb_start_op),
    .wb_start_line       (wb_start_line),
    .wb_start_shared     (wb_start_shared),
    .probe_line          (probe_line),
    .probe_fill_waiting  (probe_fill_waiting),
    .probe_evict_waiting (probe_evict_waiting),
    .l2_probe_valid      (l2_probe_valid),
    .l2_probe_ready      (l2_probe_ready),
    .l2_probe_addr       (l2_probe_addr),
    .l2_probe_invalidate (l2_probe_invalidate)
  );

  // violations: engine and eviction events pulse the port, every event may be logged
  logic        log_push;
  logic [31:0] log_entry;
  logic        log_full;

  assign version_violation_valid = event_valid && event_kind != KIND_STORE;
  assign version_violation_id = event_version;
  assign log_push = event_valid && (event_kind != KIND_STORE || config_q[1]);
  assign log_entry = {1'b1, event_kind, event_version, event_set, event_tag};

  // violation log, core to fabric
  logic        log_rd_en;
  logic [31:0] log_rd_data;
  logic        log_empty;
  logic        log_overflow;

  l1d_log_fifo #(
    .DEPTH (8),
    .WIDTH (32)
  ) u_log_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n_comb),
    .wr_en       (log_push),
    .wr_data     (log_entry),
    .wr_full     (log_full),
    .rd_clk      (fabric_clk),
    .rd_rst_n    (fabric_rst_n_comb),
    .rd_en       (log_rd_en),
    .rd_data     (log_rd_data),
    .rd_empty    (log_empty),
    .rd_overflow (log_overflow)
  );

  // configuration, fabric to core
  logic       config_write_valid;
  logic [1:0] config_write_data;
  logic       config_busy;

  l1d_config_sync u_config_sync (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n_comb (fabric_rst_n_comb),
    .write_valid       (config_write_valid),
    .write_data        (config_write_data),
    .busy              (config_busy),
    .core_clk          (core_clk),
    .core_rst_n_comb   (core_rst_n_comb),
    .config_q          (config_q)
  );

  l1d_ahb_port #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_ahb_port (
    .fabric_clk         (fabric_clk),
    .fabric_rst_sync_n  (fabric_rst_sync_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .log_rd_en          (log_rd_en),
    .log_rd_data        (log_rd_data),
    .log_empty          (log_empty),
    .log_overflow       (log_overflow),
    .config_write_valid (config_write_valid),
    .config_write_data  (config_write_data),
    .config_busy        (config_busy),
    .core_in_reset      (!core_alive_fabric),
    .core_reset_seen    (core_reset_seen)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
