module l1d_copy_engine
  import l1d_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_sync_n,
  input  logic                scan_en,

  // port and slots
  input  logic                lsu_req_valid,
  input  logic                lsu_req_store,
  output logic                lsu_req_ready,
  output engine_op_t          engine_op,
  output logic                active,
  input  logic                sweep_enable,

  // version table
  input  logic                head_valid,
  input  logic [5:0]          head_id,
  input  logic [5:0]          tail_id,
  input  logic [63:0]         state_active,
  input  logic [63:0]         state_committed,
  input  logic [63:0]         state_squashed,
  input  logic                youngest_live_valid,
  input  logic [5:0]          youngest_live_id,
  input  logic                oldest_spec_valid,
  input  logic [5:0]          oldest_spec_id,
  input  logic                sweep_needed,
  input  logic                pending_commit_valid,
  input  logic [5:0]          pending_commit_id,
  input  logic [63:0]         squash_pending,
  input  logic                commit_port_valid,
  input  logic [5:0]          commit_port_id,
  input  logic                event_valid,
  input  logic [2:0]          event_kind,
  input  logic [5:0]          event_version,
  output logic                report_valid,
  output logic [2:0]          report_kind,
  output logic [5:0]          report_version,
  output logic [5:0]          report_set,
  output logic [15:0]         report_tag,
  output logic                sweep_pass_start,
  output logic                sweep_pass_done,

  // lookup pipeline
  input  way_view_t [7:0]     s3_view,
  input  logic [127:0]        s3_data,
  input  logic [1:0]          s3_dest,
  input  logic [1:0]          stores_in_flight,
  input  logic [2:0]          allocations_in_flight,
  input  logic [ALLOC_ENTRIES-1:0]        alloc_valid,
  input  logic [ALLOC_ENTRIES-1:0][5:0]   alloc_set,
  input  logic [ALLOC_ENTRIES-1:0][2:0]   alloc_way,
  input  logic [ALLOC_ENTRIES-1:0][27:0]  alloc_tag,
  output logic [ALLOC_ENTRIES-1:0]        alloc_free,
  input  logic                room_valid,
  input  logic [5:0]          room_set,
  input  logic [5:0]          room_version,
  input  logic [27:0]         room_tag,

  // store queue
  input  logic                drain_valid,
  input  logic [5:0]          drain_set,
  input  logic [2:0]          drain_way,
  input  logic [1:0]          drain_word,
  input  logic [127:0]        drain_data,
  output logic                drain_take,
  output logic [5:0]          waiting_set,
  output logic [2:0]          waiting_way,
  input  logic                waiting,
  input  logic [3:0]          used_count,
  input  logic [3:0]          undrained_count,

  // line buffers
  input  logic [7:0]          reserved_ways,
  input  logic                evict_buffer_free,
  input  logic                wb_idle,
  output logic                wb_hold,
  input  logic                install_valid,
  input  logic [2:0]          install_id,
  input  logic [33:0]         install_line,
  input  logic [2:0]          install_way,
  input  logic                install_upgrade,
  input  logic                install_exclusive,
  output logic                install_start,
  output logic                install_done,
  output logic [2:0]          install_read_id,
  output logic [1:0]          install_read_word,
  input  logic [127:0]        install_data,
  input  logic                evict_valid,
  input  logic [2:0]          evict_id,
  input  logic [33:0]         evict_line,
  input  logic [2:0]          evict_way,
  output logic                evict_start,
  output logic                wb_start,
  output logic [1:0]          wb_start_op,
  output logic [33:0]         wb_start_line,
  output logic                wb_start_shared,
  output logic [33:0]         probe_line,
  input  logic                probe_fill_waiting,
  input  logic                probe_evict_waiting,

  // probe channel
  input  logic                l2_probe_valid,
  output logic                l2_probe_ready,
  input  logic [33:0]         l2_probe_addr,
  input  logic                l2_probe_invalidate
);

  localparam logic [3:0] JOB_NONE = 4'd0;
  localparam logic [3:0] JOB_RESET = 4'd1;
  localparam logic [3:0] JOB_INSTALL = 4'd2;
  localparam logic [3:0] JOB_PROBE = 4'd3;
  localparam logic [3:0] JOB_ALLOC = 4'd4;
  localparam logic [3:0] JOB_DRAIN = 4'd5;
  localparam logic [3:0] JOB_EVICT = 4'd6;
  localparam logic [3:0] JOB_ROOM = 4'd7;
  localparam logic [3:0] JOB_SWEEP = 4'd8;

  localparam logic [1:0] PHASE_LOOK = 2'd0;
  localparam logic [1:0] PHASE_DRAIN = 2'd1;
  localparam logic [1:0] PHASE_ACT = 2'd2;

  localparam logic [3:0] ACT_DONE = 4'd0;
  localparam logic [3:0] ACT_FOLD = 4'd1;
  localparam logic [3:0] ACT_DROP = 4'd2;
  localparam logic [3:0] ACT_META = 4'd3;
  localparam logic [3:0] ACT_EVICT = 4'd4;
  localparam logic [3:0] ACT_ANSWER_DATA = 4'd5;
  localparam logic [3:0] ACT_ANSWER_TAG = 4'd6;
  localparam logic [3:0] ACT_ANSWER_NONE = 4'd7;
  localparam logic [3:0] ACT_ALLOC = 4'd8;
  localparam logic [3:0] ACT_REPORT = 4'd9;

  // job registers
  logic        ready_q;
  logic        active_q;
  logic        probe_open_q;
  logic [3:0]  job_q;
  logic [1:0]  phase_q;
  logic [5:0]  step_q;
  logic [5:0]  job_set;
  logic [27:0] job_tag;
  logic [2:0]  job_way;
  logic [2:0]  job_id;
  logic [5:0]  job_version;
  logic        job_invalidate;
  logic        job_upgrade;
  logic        job_exclusive;

  // action registers, set by the decision after a lookup
  logic [3:0]  act_q;
  logic [2:0]  act_copy;
  logic [2:0]  act_way;
  logic [7:0]  act_words;
  logic [7:0]  act_read_bits;
  logic [5:0]  act_reader;
  logic [7:0]  act_drop;
  logic [7:0]  act_meta_ways;
  logic [31:0] act_meta_data;
  logic [31:0] act_meta_mask;
  logic        act_line;
  logic [1:0]  act_entry;
  logic [27:0] act_tag;
  logic [127:0] fold_q;

  // requests waiting for the engine
  logic        probe_pending;
  logic [33:0] probe_line_q;
  logic        probe_invalidate_q;
  logic        room_pending;
  logic [5:0]  room_set_q;
  logic [5:0]  room_version_q;
  logic [27:0] room_tag_q;
  logic [ALLOC_ENTRIES-1:0] alloc_busy;
  logic [ALLOC_ENTRIES-1:0] alloc_free_q;
  logic [5:0]  sweep_set_q;
  logic        sweep_in_pass;
  logic [4:0]  sweep_wait_q;

  // job steps
  logic        job_last;
  logic        job_free;
  logic        look_again;
  logic [3:0]  next_job;
  logic [1:0]  pick_alloc_entry;
  logic        alloc_waiting;
  logic        sweep_wanted;
  logic        sweep_advance;
  logic        sweep_pass_end;
  logic        sweep_begin;
  logic [5:0]  sweep_set_next;
  logic        drain_more;
  logic        sq_room;
  logic        alloc_room;
  logic        looking_job;
  logic        fold_step_read;
  logic        fold_step_write;
  logic [1:0]  fold_word;

  assign drain_more = undrained_count > 4'(drain_take);
  assign looking_job = job_q == JOB_PROBE || job_q == JOB_ROOM || job_q == JOB_SWEEP;
  assign alloc_waiting = |(alloc_valid & ~alloc_busy);
  assign pick_alloc_entry = first_entry(alloc_valid & ~alloc_busy);
  assign sweep_wanted = sweep_enable && (sweep_needed || (sweep_in_pass && !sweep_pass_end)) && (!lsu_req_valid || sweep_wait_q == 5'd31);
  assign waiting_set = install_line[5:0];
  assign waiting_way = install_way;
  assign probe_line = probe_line_q;
  assign wb_hold = probe_pending || job_q == JOB_PROBE;

  // last step of the current job
  always_comb begin
    job_last = 1'b0;
    look_again = 1'b0;
    case (job_q)
      JOB_RESET: job_last = step_q == 6'd63;
      JOB_INSTALL: job_last = step_q == 6'd3;
      JOB_DRAIN: job_last = 1'b1;
      default: begin
        if (phase_q == PHASE_ACT) begin
          case (act_q)
            ACT_FOLD: job_last = step_q == 6'd9;
            ACT_DROP: job_last = step_q == 6'd1;
            ACT_ALLOC: job_last = step_q == 6'd1;
            ACT_EVICT: job_last = step_q == 6'd3;
            ACT_ANSWER_DATA: job_last = step_q == 6'd3;
            ACT_ANSWER_TAG: job_last = step_q == 6'd1;
            default: job_last = 1'b1;
          endcase
          if (job_last && (job_q == JOB_PROBE || job_q == JOB_SWEEP) && (act_q == ACT_FOLD || act_q == ACT_DROP || act_q == ACT_META || act_q == ACT_ALLOC)) begin
            look_again = 1'b1;
          end
          if (job_last && job_q == JOB_ROOM && act_q == ACT_ALLOC) begin
            look_again = 1'b1;
          end
        end
      end
    endcase
    if (job_q == JOB_NONE) begin
      job_last = 1'b0;
    end
  end

  assign job_free = job_q == JOB_NONE || (job_last && !look_again);

  // sweeper position; a set job that follows the last one directly takes the next set
  assign sweep_advance = job_q == JOB_SWEEP && job_last && !look_again && act_q == ACT_DONE;
  assign sweep_pass_end = sweep_advance && sweep_set_q == 6'd63;
  assign sweep_set_next = sweep_set_q + 6'(sweep_advance);

  // next job, by priority
  always_comb begin
    next_job = JOB_NONE;
    if (!active_q) begin
      next_job = (job_q == JOB_RESET && !job_last) ? JOB_RESET : JOB_NONE;
    end else if (!job_free) begin
      next_job = job_q;
    end else if (install_valid && !waiting) begin
      next_job = JOB_INSTALL;
    end else if (probe_pending && wb_idle && !probe_fill_waiting && !probe_evict_waiting) begin
      next_job = JOB_PROBE;
    end else if (alloc_waiting) begin
      next_job = JOB_ALLOC;
    end else if (drain_more) begin
      next_job = JOB_DRAIN;
    end else if (evict_valid) begin
      next_job = JOB_EVICT;
    end else if (room_pending) begin
      next_job = JOB_ROOM;
    end else if (sweep_wanted) begin
      next_job = JOB_SWEEP;
    end
  end

  // the port stops while the next slot is the engine's, or the store queue or the pending-allocation table could
  // overflow
  assign sq_room = 32'(used_count) + 32'(stores_in_flight) + 32'(ready_q) <= 7;
  assign alloc_room = 32'(allocations_in_flight) + 32'(ready_q && lsu_req_valid && lsu_req_store) <= ALLOC_ENTRIES - 1;

  // version summaries, one cycle old, so that the decision does not follow the table's head search
  logic       head_valid_q;
  logic [5:0] head_id_q;
  logic       youngest_valid_q;
  logic [5:0] youngest_id_q;
  logic       oldest_spec_valid_q;
  logic [5:0] oldest_spec_id_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      head_valid_q <= 1'b0;
      head_id_q <= '0;
      youngest_valid_q <= 1'b0;
      youngest_id_q <= '0;
      oldest_spec_valid_q <= 1'b0;
      oldest_spec_id_q <= '0;
    end else begin
      head_valid_q <= head_valid;
      head_id_q <= head_id;
      youngest_valid_q <= youngest_live_valid;
      youngest_id_q <= youngest_live_id;
      oldest_spec_valid_q <= oldest_spec_valid;
      oldest_spec_id_q <= oldest_spec_id;
    end
  end

  // a reported version may have become the head through a commit in flight, and the core then squashes the head,
  // so the copies of the oldest reported version still active are not folded as head copies. The core commits no
  // reported version, so a younger reported version cannot become the head before this one is squashed.
  logic       guard_valid;
  logic [5:0] guard_id;
  logic       guard_next_valid;
  logic [5:0] guard_next_id;

  always_comb begin
    guard_next_valid = guard_valid && state_active[guard_id];
    guard_next_id = guard_id;
    if (event_valid && event_kind != KIND_STORE && state_active[event_version]) begin
      if (!guard_next_valid || age_of(event_version, tail_id) < age_of(guard_id, tail_id)) begin
        guard_next_valid = 1'b1;
        guard_next_id = event_version;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      guard_valid <= 1'b0;
      guard_id <= '0;
    end else begin
      guard_valid <= guard_next_valid;
      guard_id <= guard_next_id;
    end
  end

  // first decision step: per-way facts of the looked-up set, each a lookup of the version table or a compare
  logic [7:0]      fact_valid_now;
  logic [7:0]      fact_spec_now;
  logic [7:0]      fact_owner_committed_now;
  logic [7:0]      fact_owner_active_now;
  logic [7:0]      fact_owner_squashed_now;
  logic [7:0]      fact_owner_head_now;
  logic [7:0]      fact_owner_guard_now;
  logic [7:0]      fact_reader_committed_now;
  logic [7:0]      fact_reader_active_now;
  logic [7:0]      fact_reader_squashed_now;
  logic [7:0]      fact_reader_head_now;
  logic [7:0]      fact_read_any_now;
  logic [7:0]      fact_line_now;
  logic [7:0][7:0] fact_low_equal_now;
  logic [7:0][7:0] fact_tag_equal_now;
  logic [7:0][7:0] fact_before_now;
  logic [7:0][7:0] fact_after_now;
  logic [7:0][5:0] owner_age;
  logic [7:0][5:0] reader_age_now;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fact_valid_now[w] = s3_view[w].valid;
      fact_spec_now[w] = s3_view[w].spec;
      fact_owner_committed_now[w] = state_committed[s3_view[w].owner];
      fact_owner_active_now[w] = state_active[s3_view[w].owner];
      fact_owner_squashed_now[w] = state_squashed[s3_view[w].owner];
      fact_owner_head_now[w] = head_valid_q && s3_view[w].owner == head_id_q;
      fact_owner_guard_now[w] = guard_next_valid && s3_view[w].owner == guard_next_id;
      fact_reader_committed_now[w] = state_committed[s3_view[w].reader];
      fact_reader_active_now[w] = state_active[s3_view[w].reader];
      fact_reader_squashed_now[w] = state_squashed[s3_view[w].reader];
      fact_reader_head_now[w] = head_valid_q && s3_view[w].reader == head_id_q;
      fact_read_any_now[w] = s3_view[w].read_bits != '0;
      fact_line_now[w] = s3_view[w].tag == job_tag;
      owner_age[w] = age_of(s3_view[w].owner, tail_id);
      reader_age_now[w] = age_of(s3_view[w].reader, tail_id);
    end

    // way j before way i: older owner, or the same age and a lower way; after: younger, or the same and lower
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        fact_low_equal_now[i][j] = s3_view[i].tag[11:0] == s3_view[j].tag[11:0];
        fact_tag_equal_now[i][j] = s3_view[i].tag == s3_view[j].tag;
        fact_before_now[j][i] = j < i ? owner_age[j] <= owner_age[i] : owner_age[j] < owner_age[i];
        fact_after_now[j][i] = j < i ? owner_age[j] >= owner_age[i] : owner_age[j] > owner_age[i];
      end
    end
  end

  logic [7:0]      fact_valid;
  logic [7:0]      fact_spec;
  logic [7:0]      fact_owner_committed;
  logic [7:0]      fact_owner_active;
  logic [7:0]      fact_owner_squashed;
  logic [7:0]      fact_owner_head;
  logic [7:0]      fact_owner_guard;
  logic [7:0]      fact_reader_committed;
  logic [7:0]      fact_reader_active;
  logic [7:0]      fact_reader_squashed;
  logic [7:0]      fact_reader_head;
  logic [7:0]      fact_read_any;
  logic [7:0]      fact_line;
  logic [7:0][7:0] fact_low_equal;
  logic [7:0][7:0] fact_tag_equal;
  logic [7:0][7:0] fact_before;
  logic [7:0][7:0] fact_after;
  logic [7:0][5:0] reader_age;
  logic            fact_oldest_valid;
  logic [5:0]      fact_oldest_id;
  logic [5:0]      fact_guard_id;

  // the version named by a report is taken with the head that sorted the copies, so that a commit during the
  // decision cannot move the name past the owner of a dropped copy
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fact_oldest_valid <= 1'b0;
      fact_oldest_id <= '0;
      fact_guard_id <= '0;
    end else if (looking_job && phase_q == PHASE_LOOK && step_q == 6'd3) begin
      fact_oldest_valid <= oldest_spec_valid_q;
      fact_oldest_id <= oldest_spec_id_q;
      fact_guard_id <= guard_next_id;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fact_valid <= '0;
      fact_spec <= '0;
      fact_owner_committed <= '0;
      fact_owner_active <= '0;
      fact_owner_squashed <= '0;
      fact_owner_head <= '0;
      fact_owner_guard <= '0;
      fact_reader_committed <= '0;
      fact_reader_active <= '0;
      fact_reader_squashed <= '0;
      fact_reader_head <= '0;
      fact_read_any <= '0;
      fact_line <= '0;
      fact_low_equal <= '0;
      fact_tag_equal <= '0;
      fact_before <= '0;
      fact_after <= '0;
      reader_age <= '0;
    end else if (looking_job && phase_q == PHASE_LOOK && step_q == 6'd3) begin
      fact_valid <= fact_valid_now;
      fact_spec <= fact_spec_now;
      fact_owner_committed <= fact_owner_committed_now;
      fact_owner_active <= fact_owner_active_now;
      fact_owner_squashed <= fact_owner_squashed_now;
      fact_owner_head <= fact_owner_head_now;
      fact_owner_guard <= fact_owner_guard_now;
      fact_reader_committed <= fact_reader_committed_now;
      fact_reader_active <= fact_reader_active_now;
      fact_reader_squashed <= fact_reader_squashed_now;
      fact_reader_head <= fact_reader_head_now;
      fact_read_any <= fact_read_any_now;
      fact_line <= fact_line_now;
      fact_low_equal <= fact_low_equal_now;
      fact_tag_equal <= fact_tag_equal_now;
      fact_before <= fact_before_now;
      fact_after <= fact_after_now;
      reader_age <= reader_age_now;
    end
  end

  // second decision step: classes of the ways, the copy to fold and its committed way
  logic [7:0] way_copy_now;
  logic [7:0] copy_committed_now;
  logic [7:0] copy_head_now;
  logic [7:0] copy_guarded_now;
  logic [7:0] copy_squashed_now;
  logic [7:0] copy_live_now;
  logic [7:0] way_line_now;
  logic [7:0] way_committed_now;
  logic [7:0] live_read_bits_now;
  logic [7:0] has_copy_now;
  logic [7:0] youngest_live_copy_now;
  logic [7:0] fold_copy_now;
  logic [7:0] fold_target_now;
  logic [7:0] clean_victims_now;
  logic [7:0] dirty_victims_now;
  logic [7:0] clear_readers_now;
  logic [7:0] rewrite_readers_now;
  logic       requester_head_now;
  logic       alloc_in_set_now;
  logic [7:0] oldest_committed;
  logic [7:0] lowest_head;
  logic       line_modified_now;

  function automatic logic [7:0] first_by(input logic [7:0] ways, input logic [7:0][7:0] ahead);
    logic [7:0] chosen;
    for (int i = 0; i < WAYS; i++) begin
      chosen[i] = ways[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j != i && ways[j] && ahead[j][i]) begin
          chosen[i] = 1'b0;
        end
      end
    end
    return chosen;
  endfunction

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_copy_now[w] = fact_valid[w] && fact_spec[w];
      copy_committed_now[w] = way_copy_now[w] && fact_owner_committed[w];
      copy_head_now[w] = way_copy_now[w] && fact_owner_head[w] && fact_owner_active[w] && !fact_owner_guard[w];
      copy_guarded_now[w] = way_copy_now[w] && fact_owner_guard[w];
      copy_squashed_now[w] = way_copy_now[w] && fact_owner_squashed[w];
      copy_live_now[w] = way_copy_now[w] && fact_owner_active[w] && !copy_head_now[w];
      way_line_now[w] = fact_valid[w] && fact_line[w];
      way_committed_now[w] = fact_valid[w] && !fact_spec[w];
      live_read_bits_now[w] = fact_valid[w] && fact_read_any[w] && !fact_reader_committed[w] && !fact_reader_head[w];
      clear_readers_now[w] = fact_valid[w] && fact_read_any[w] && !fact_reader_active[w] && !fact_reader_squashed[w];
      rewrite_readers_now[w] = fact_valid[w] && fact_read_any[w] && fact_reader_squashed[w];
    end

    // copies matched on the low tag bits, as in the fill victim choice
    for (int w = 0; w < WAYS; w++) begin
      has_copy_now[w] = 1'b0;
      for (int j = 0; j < WAYS; j++) begin
        if (j != w && way_copy_now[j] && !copy_squashed_now[j] && fact_low_equal[w][j]) begin
          has_copy_now[w] = 1'b1;
        end
      end
    end

    youngest_live_copy_now = first_by(copy_live_now, fact_after);
  end

  assign requester_head_now = head_valid_q && job_version == head_id_q;
  assign alloc_in_set_now = |alloc_valid;

  // fold candidate: a probe folds copies of its own line only
  always_comb begin
    if (job_q == JOB_PROBE) begin
      oldest_committed = first_by(copy_committed_now & way_line_now, fact_before);
      lowest_head = lowest_way(copy_head_now & way_line_now);
    end else begin
      oldest_committed = first_by(copy_committed_now, fact_before);
      lowest_head = job_q == JOB_SWEEP ? '0 : lowest_way(copy_head_now);
    end
    fold_copy_now = oldest_committed != '0 ? oldest_committed : lowest_head;
    for (int w = 0; w < WAYS; w++) begin
      fold_target_now[w] = 1'b0;
      for (int j = 0; j < WAYS; j++) begin
        if (fold_copy_now[j] && fact_tag_equal[j][w]) begin
          fold_target_now[w] = way_committed_now[w];
        end
      end
      clean_victims_now[w] = way_committed_now[w] && !s3_view[w].dirty && !fact_line[w] && !reserved_ways[w] && !has_copy_now[w] && (!live_read_bits_now[w] || requester_head_now);
      dirty_victims_now[w] = way_committed_now[w] && s3_view[w].dirty && !fact_line[w] && !reserved_ways[w] && !has_copy_now[w] && (!live_read_bits_now[w] || requester_head_now) && evict_buffer_free;
    end
    line_modified_now = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_line_now[w] && way_committed_now[w] && s3_view[w].dirty && s3_view[w].state == STATE_EXCLUSIVE) begin
        line_modified_now = 1'b1;
      end
    end
  end

  logic [7:0] way_copy;
  logic [7:0] copy_guarded;
  logic [7:0] copy_squashed;
  logic [7:0] copy_live;
  logic [7:0] way_line;
  logic [7:0] way_committed;
  logic [7:0] live_read_bits;
  logic [7:0] youngest_live_copy;
  logic [7:0] fold_copy;
  logic [7:0] fold_target;
  logic [7:0] clean_victims;
  logic [7:0] dirty_victims;
  logic [7:0] clear_readers;
  logic [7:0] rewrite_readers;
  logic       requester_head;
  logic       alloc_in_set;
  logic       line_modified;
  logic [5:0] youngest_live_owner;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      way_copy <= '0;
      copy_guarded <= '0;
      copy_squashed <= '0;
      copy_live <= '0;
      way_line <= '0;
      way_committed <= '0;
      live_read_bits <= '0;
      youngest_live_copy <= '0;
      fold_copy <= '0;
      fold_target <= '0;
      clean_victims <= '0;
      dirty_victims <= '0;
      clear_readers <= '0;
      rewrite_readers <= '0;
      requester_head <= 1'b0;
      alloc_in_set <= 1'b0;
      line_modified <= 1'b0;
      youngest_live_owner <= '0;
    end else if (looking_job && phase_q == PHASE_LOOK && step_q == 6'd4) begin
      way_copy <= way_copy_now;
      copy_guarded <= copy_guarded_now;
      copy_squashed <= copy_squashed_now;
      copy_live <= copy_live_now;
      way_line <= way_line_now;
      way_committed <= way_committed_now;
      live_read_bits <= live_read_bits_now;
      youngest_live_copy <= youngest_live_copy_now;
      fold_copy <= fold_copy_now;
      fold_target <= fold_target_now;
      clean_victims <= lowest_way(clean_victims_now);
      dirty_victims <= lowest_way(dirty_victims_now);
      clear_readers <= clear_readers_now;
      rewrite_readers <= rewrite_readers_now;
      requester_head <= requester_head_now;
      alloc_in_set <= alloc_in_set_now;
      line_modified <= line_modified_now;
      youngest_live_owner <= s3_view[encode_way(youngest_live_copy_now)].owner;
    end
  end

  // third decision step: the action
  logic [3:0]  decide_act;
  logic [7:0]  decide_way_onehot;
  logic [7:0]  decide_tag_onehot;
  logic [7:0]  decide_drop;
  logic        decide_report;
  logic [2:0]  decide_report_kind;
  logic [5:0]  decide_report_version;
  logic [7:0]  decide_meta_ways;
  logic [31:0] decide_meta_data;
  logic [31:0] decide_meta_mask;
  logic        decide_line;
  logic [7:0]  decide_read_bits;
  logic [5:0]  decide_reader;
  logic [7:0]  decide_words;
  logic [27:0] decide_tag;
  logic [7:0]  committed_line;
  logic        fold_ready;
  logic [7:0]  squashed_first;

  assign committed_line = way_line & way_committed;
  assign fold_ready = fold_copy != '0 && fold_target != '0;
  assign squashed_first = lowest_way(copy_squashed);

  // read bits and reader of the committed line after a fold, the younger reader kept
  logic [7:0] copy_read_bits;
  logic [7:0] target_read_bits;
  logic [7:0] copy_write_bits;
  logic [5:0] copy_reader;
  logic [5:0] target_reader;
  logic [5:0] copy_reader_age;
  logic [5:0] target_reader_age;
  logic       copy_read_any;
  logic       target_read_any;
  logic       reader_from_copy;

  always_comb begin
    copy_read_bits = '0;
    target_read_bits = '0;
    copy_write_bits = '0;
    copy_reader = '0;
    target_reader = '0;
    copy_reader_age = '0;
    target_reader_age = '0;
    decide_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      copy_read_bits = copy_read_bits | (s3_view[w].read_bits & {8{fold_copy[w]}});
      target_read_bits = target_read_bits | (s3_view[w].read_bits & {8{fold_target[w]}});
      copy_write_bits = copy_write_bits | (s3_view[w].write_bits & {8{fold_copy[w]}});
      copy_reader = copy_reader | (s3_view[w].reader & {6{fold_copy[w]}});
      target_reader = target_reader | (s3_view[w].reader & {6{fold_target[w]}});
      copy_reader_age = copy_reader_age | (reader_age[w] & {6{fold_copy[w]}});
      target_reader_age = target_reader_age | (reader_age[w] & {6{fold_target[w]}});
      decide_tag = decide_tag | (s3_view[w].tag & {28{decide_tag_onehot[w]}});
    end
    copy_read_any = |(fact_read_any & fold_copy);
    target_read_any = |(fact_read_any & fold_target);
    if (!target_read_any) begin
      reader_from_copy = 1'b1;
    end else if (!copy_read_any) begin
      reader_from_copy = 1'b0;
    end else begin
      reader_from_copy = copy_reader_age > target_reader_age;
    end
    decide_read_bits = target_read_bits | copy_read_bits;
    decide_reader = reader_from_copy ? copy_reader : target_reader;
    decide_words = copy_write_bits;
  end

  always_comb begin
    decide_act = ACT_DONE;
    decide_way_onehot = fold_target;
    decide_tag_onehot = fold_target;
    decide_drop = '0;
    decide_report = 1'b0;
    decide_report_kind = KIND_PROBE;
    decide_report_version = fact_oldest_id;
    decide_meta_ways = '0;
    decide_meta_data = '0;
    decide_meta_mask = '0;
    decide_line = 1'b0;
    if (alloc_in_set) begin
      decide_act = ACT_ALLOC;
    end else if (job_q == JOB_PROBE) begin
      decide_way_onehot = committed_line;
      decide_line = committed_line != '0;
      decide_drop = way_line & way_copy;
      decide_report = fact_oldest_valid && ((|(way_line & copy_live & ~copy_guarded)) || (job_invalidate && (|(way_line & live_read_bits))));

      // a guarded copy is dropped too, and its owner is named again unless an older version is named
      if (!decide_report && (way_line & copy_guarded) != '0) begin
        decide_report = 1'b1;
        decide_report_version = fact_guard_id;
      end
      if (fold_ready) begin
        decide_act = ACT_FOLD;
        decide_way_onehot = fold_target;
        decide_report = 1'b0;
      end else if (line_modified) begin
        decide_act = ACT_ANSWER_DATA;
      end else if (committed_line != '0 || decide_drop != '0) begin
        decide_act = ACT_ANSWER_TAG;
      end else begin
        decide_act = ACT_ANSWER_NONE;
      end
    end else if (job_q == JOB_SWEEP) begin
      if (copy_squashed != '0) begin
        decide_act = ACT_DROP;
        decide_drop = copy_squashed;
        decide_tag_onehot = squashed_first;
      end else if (fold_ready) begin
        decide_act = ACT_FOLD;
      end else if (fold_copy != '0) begin
        decide_act = ACT_DROP;
        decide_drop = fold_copy;
        decide_tag_onehot = fold_copy;
      end else if (clear_readers != '0) begin
        decide_act = ACT_META;
        decide_meta_ways = clear_readers;
        decide_meta_mask = 32'h00ffff00;
      end else if (rewrite_readers != '0) begin
        decide_act = ACT_META;
        decide_meta_ways = rewrite_readers;
        decide_meta_data = youngest_valid_q ? {18'd0, youngest_id_q, 8'd0} : '0;
        decide_meta_mask = youngest_valid_q ? 32'h0000ff00 : 32'h00ffff00;
      end
    end else begin
      if (fold_ready) begin
        decide_act = ACT_FOLD;
      end else if (clean_victims != '0) begin
        decide_act = ACT_DROP;
        decide_drop = clean_victims;
        decide_tag_onehot = clean_victims;
        decide_report = fact_oldest_valid && (|(clean_victims & live_read_bits));
        decide_report_kind = KIND_EVICTION;
      end else if (dirty_victims != '0) begin
        decide_act = ACT_EVICT;
        decide_way_onehot = dirty_victims;
        decide_tag_onehot = dirty_victims;
        decide_report = fact_oldest_valid && (|(dirty_victims & live_read_bits));
        decide_report_kind = KIND_EVICTION;
      end else if (requester_head && youngest_live_copy != '0) begin
        decide_act = ACT_REPORT;
        decide_report = 1'b1;
        decide_report_kind = KIND_OVERFLOW;
        decide_report_version = youngest_live_owner;
        decide_tag_onehot = youngest_live_copy;
      end
    end
  end

  // a report is made only while its version is active, no commit of it has been presented up to this cycle and
  // no squash of it is registered. The table ignores a commit of it in the pulse cycle and the core presents none
  // later, so a dropped copy never belongs to a committed version. Otherwise the job looks again instead of acting.
  logic [63:0] state_open;
  logic        decide_step;
  logic        report_open;
  logic        report_retry;

  assign state_open = state_active & ~squash_pending;
  assign decide_step = looking_job && phase_q == PHASE_LOOK && step_q == 6'd5;
  assign report_open = state_open[decide_report_version]
                       && !(pending_commit_valid && pending_commit_id == decide_report_version)
                       && !(commit_port_valid && commit_port_id == decide_report_version);
  assign report_retry = decide_step && decide_report && !report_open;

  assign report_valid = decide_step && decide_report && report_open;
  assign report_kind = decide_report_kind;
  assign report_version = decide_report_version;
  assign report_set = job_set;
  assign report_tag = (job_q == JOB_PROBE) ? job_tag[15:0] : decide_tag[15:0];

  // slot of this cycle
  engine_op_t op;
  logic       take_drain;

  assign fold_word = 2'(step_q & 6'd3);
  assign fold_step_read = step_q < 6'd4 && (act_words[2*fold_word] || act_words[2*fold_word + 1]);
  assign fold_step_write = step_q >= 6'd4 && step_q < 6'd8 && (act_words[2*fold_word] || act_words[2*fold_word + 1]);

  always_comb begin
    op = '0;
    op.set = job_set;
    op.tag = job_tag;
    take_drain = 1'b0;
    install_done = 1'b0;
    wb_start = 1'b0;
    wb_start_op = WB_WRITE_BACK;
    wb_start_line = {job_tag, job_set};
    wb_start_shared = 1'b0;
    install_read_id = job_id;
    install_read_word = 2'(step_q & 6'd3);
    case (job_q)
      JOB_RESET: begin
        op.valid = 1'b1;
        op.set = step_q;
        op.tag_clear = 1'b1;
        op.meta_clear = 1'b1;
      end
      JOB_INSTALL: begin
        op.valid = 1'b1;
        op.word = 2'(step_q & 6'd3);
        op.data_write = 1'b1;
        op.data_way = job_way;
        op.wdata = install_data;
        if (step_q == 6'd1) begin
          op.tag_write = 1'b1;
          op.tag_set = 1'b1;
          op.tag_way = job_way;
          op.tag_field = {2'b00, (job_upgrade || job_exclusive) ? STATE_EXCLUSIVE : STATE_SHARED, job_tag};
        end
        if (step_q == 6'd3) begin
          install_done = 1'b1;
          if (!job_upgrade) begin
            op.meta_ways[job_way] = 1'b1;
            op.meta_mask = '1;
          end
        end
      end
      JOB_DRAIN: begin
        op.valid = drain_valid;
        op.set = drain_set;
        op.word = drain_word;
        op.data_write = 1'b1;
        op.data_way = drain_way;
        op.wdata = drain_data;
        take_drain = drain_valid;
      end
      default: begin
        if (phase_q == PHASE_LOOK) begin
          op.valid = step_q == 6'd0;
        end else if (phase_q == PHASE_DRAIN) begin
          op.valid = drain_valid;
          op.set = drain_set;
          op.word = drain_word;
          op.data_write = 1'b1;
          op.data_way = drain_way;
          op.wdata = drain_data;
          take_drain = drain_valid;
        end else begin
          case (act_q)
            ACT_FOLD: begin
              op.word = fold_word;
              if (fold_step_read) begin
                op.valid = 1'b1;
                op.data_read[act_copy] = 1'b1;
                op.data_read[act_way] = 1'b1;
                op.select_low[act_words[2*fold_word] ? act_copy : act_way] = 1'b1;
                op.select_high[act_words[2*fold_word + 1] ? act_copy : act_way] = 1'b1;
                op.dest = DEST_FOLD;
              end
              if (fold_step_write) begin
                op.valid = 1'b1;
                op.data_write = 1'b1;
                op.data_way = act_way;
                op.wdata = fold_q;
              end
              if (step_q == 6'd8) begin
                op.valid = 1'b1;
              end
              if (step_q == 6'd9) begin
                op.valid = 1'b1;
                op.tag_write = 1'b1;
                op.tag_invalidate[act_copy] = 1'b1;
                op.meta_ways[act_way] = 1'b1;
                op.meta_data = {8'h00, act_read_bits, 2'b00, act_reader, 8'h80};
                op.meta_mask = 32'h00ffffff;
              end
            end
            ACT_DROP: begin
              op.valid = 1'b1;
              op.tag = act_tag;
              if (step_q == 6'd1) begin
                op.tag_write = 1'b1;
                op.tag_invalidate = act_drop;
              end
            end
            ACT_ALLOC: begin
              op.valid = 1'b1;
              op.set = alloc_set[act_entry];
              if (step_q == 6'd1) begin
                op.tag_write = 1'b1;
                op.tag_set = 1'b1;
                op.tag_way = alloc_way[act_entry];
                op.tag_field = {2'b00, STATE_EXCLUSIVE, alloc_tag[act_entry]};
              end
            end
            ACT_META: begin
              op.valid = 1'b1;
              op.meta_ways = act_meta_ways;
              op.meta_data = act_meta_data;
              op.meta_mask = act_meta_mask;
            end
            ACT_EVICT, ACT_ANSWER_DATA: begin
              op.valid = 1'b1;
              op.tag = act_tag;
              op.word = 2'(step_q & 6'd3);
              op.data_read[act_way] = 1'b1;
              op.select_low[act_way] = 1'b1;
              op.select_high[act_way] = 1'b1;
              op.dest = DEST_WRITE_BACK;
              if (step_q == 6'd0) begin
                wb_start = 1'b1;
                wb_start_line = {act_tag, job_set};
                wb_start_op = (act_q == ACT_EVICT) ? WB_WRITE_BACK : WB_PROBE_DATA;
                wb_start_shared = act_q == ACT_ANSWER_DATA && !job_invalidate;
              end
              if (step_q == 6'd1) begin
                op.tag_write = 1'b1;
                op.tag_invalidate = act_drop;
                if (act_q == ACT_EVICT || job_invalidate) begin
                  op.tag_invalidate[act_way] = 1'b1;
                end else begin
                  op.tag_set = 1'b1;
                  op.tag_way = act_way;
                  op.tag_field = {2'b00, STATE_SHARED, act_tag};
                  op.meta_ways[act_way] = 1'b1;
                  op.meta_mask = 32'h00000080;
                end
              end
            end
            ACT_ANSWER_TAG: begin
              op.valid = 1'b1;
              if (step_q == 6'd1) begin
                op.tag_write = 1'b1;
                op.tag_invalidate = act_drop;
                if (act_line && job_invalidate) begin
                  op.tag_invalidate[act_way] = 1'b1;
                end
                if (act_line && !job_invalidate) begin
                  op.tag_set = 1'b1;
                  op.tag_way = act_way;
                  op.tag_field = {2'b00, STATE_SHARED, job_tag};
                  op.meta_ways[act_way] = 1'b1;
                  op.meta_mask = 32'h00000080;
                end
                wb_start = 1'b1;
                wb_start_op = WB_PROBE_NO_DATA;
                wb_start_shared = act_line && !job_invalidate;
              end
            end
            ACT_REPORT: begin
              op.valid = 1'b1;
              op.tag = act_tag;
            end
            ACT_ANSWER_NONE: begin
              op.valid = 1'b1;
              wb_start = 1'b1;
              wb_start_op = WB_PROBE_NO_DATA;
            end
            default: begin
              op.valid = 1'b0;
            end
          endcase
        end
      end
    endcase
    if (job_q == JOB_NONE || ready_q) begin
      op.valid = 1'b0;
      take_drain = 1'b0;
      install_done = 1'b0;
      wb_start = 1'b0;
    end
  end

  assign engine_op = op;
  assign drain_take = take_drain;
  assign active = active_q;
  assign alloc_free = alloc_free_q;
  assign lsu_req_ready = ready_q;
  assign l2_probe_ready = probe_open_q && !probe_pending;

  // job start pulses to the line buffers
  assign install_start = job_free && next_job == JOB_INSTALL;

  assign evict_start = job_free && next_job == JOB_EVICT;

  assign sweep_begin = job_free && next_job == JOB_SWEEP && sweep_set_next == 6'd0 && (!sweep_in_pass || sweep_pass_end);

  // sequencing
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ready_q <= 1'b0;
      active_q <= 1'b0;
      probe_open_q <= 1'b0;
      job_q <= JOB_RESET;
      phase_q <= PHASE_ACT;
      step_q <= '0;
      job_set <= '0;
      job_tag <= '0;
      job_way <= '0;
      job_id <= '0;
      job_version <= '0;
      job_invalidate <= 1'b0;
      job_upgrade <= 1'b0;
      job_exclusive <= 1'b0;
      act_q <= ACT_DONE;
      act_copy <= '0;
      act_way <= '0;
      act_words <= '0;
      act_read_bits <= '0;
      act_reader <= '0;
      act_drop <= '0;
      act_meta_ways <= '0;
      act_meta_data <= '0;
      act_meta_mask <= '0;
      act_line <= 1'b0;
      act_entry <= '0;
      act_tag <= '0;
      probe_pending <= 1'b0;
      probe_line_q <= '0;
      probe_invalidate_q <= 1'b0;
      room_pending <= 1'b0;
      room_set_q <= '0;
      room_version_q <= '0;
      room_tag_q <= '0;
      alloc_busy <= '0;
      alloc_free_q <= '0;
      sweep_set_q <= '0;
      sweep_in_pass <= 1'b0;
      sweep_wait_q <= '0;
    end else begin
      ready_q <= active_q && next_job == JOB_NONE && sq_room && alloc_room && !(job_q == JOB_RESET);
      // one cycle behind active_q, so the probe channel opens at the edge where the other readies rise
      probe_open_q <= active_q;
      if (job_q == JOB_RESET && job_last) begin
        active_q <= 1'b1;
      end

      // probe and make-room requests
      if (l2_probe_valid && l2_probe_ready) begin
        probe_pending <= 1'b1;
        probe_line_q <= l2_probe_addr;
        probe_invalidate_q <= l2_probe_invalidate;
      end
      if (room_valid && !room_pending && job_q != JOB_ROOM) begin
        room_pending <= 1'b1;
        room_set_q <= room_set;
        room_version_q <= room_version;
        room_tag_q <= room_tag;
      end

      // pending allocation entries leave the table a cycle after their tag write
      alloc_free_q <= '0;
      if (phase_q == PHASE_ACT && act_q == ACT_ALLOC && step_q == 6'd1 && !ready_q && (job_q == JOB_ALLOC || job_q == JOB_PROBE || job_q == JOB_ROOM || job_q == JOB_SWEEP)) begin
        alloc_free_q[act_entry] <= 1'b1;
      end
      for (int e = 0; e < ALLOC_ENTRIES; e++) begin
        if (alloc_free_q[e]) begin
          alloc_busy[e] <= 1'b0;
        end
      end

      // sweeper pacing, counted from the end of the last sweeper job
      if (job_q == JOB_SWEEP || (job_free && next_job == JOB_SWEEP)) begin
        sweep_wait_q <= '0;
      end else if (sweep_enable && (sweep_needed || sweep_in_pass) && sweep_wait_q != 5'd31) begin
        sweep_wait_q <= sweep_wait_q + 5'd1;
      end
      sweep_set_q <= sweep_set_next;
      if (sweep_pass_end) begin
        sweep_in_pass <= 1'b0;
      end
      if (sweep_begin) begin
        sweep_in_pass <= 1'b1;
      end

      // step counter
      if (job_q != JOB_NONE) begin
        step_q <= step_q + 6'd1;
      end

      // lookup phase: the looked-up view sits in s3 from step 3, and the decision takes steps 3 to 5 in three stages
      if (decide_step && !report_retry) begin
        phase_q <= (decide_act == ACT_FOLD && undrained_count != 4'd0) ? PHASE_DRAIN : PHASE_ACT;
        step_q <= '0;
        act_q <= decide_act;
        act_copy <= encode_way(fold_copy);
        act_way <= encode_way(decide_way_onehot);
        act_words <= decide_words;
        act_read_bits <= decide_read_bits;
        act_reader <= decide_reader;
        act_drop <= decide_drop;
        act_meta_ways <= decide_meta_ways;
        act_meta_data <= decide_meta_data;
        act_meta_mask <= decide_meta_mask;
        act_line <= decide_line;
        act_tag <= (job_q == JOB_PROBE) ? job_tag : decide_tag;
        act_entry <= pick_alloc_entry;
        if (decide_act == ACT_ALLOC) begin
          alloc_busy[pick_alloc_entry] <= 1'b1;
        end
      end
      if (looking_job && phase_q == PHASE_DRAIN) begin
        if (undrained_count <= 4'd1) begin
          phase_q <= PHASE_ACT;
          step_q <= '0;
        end
      end
      if (look_again || report_retry) begin
        phase_q <= PHASE_LOOK;
        step_q <= '0;
      end

      // job start
      if (job_free) begin
        job_q <= next_job;
        step_q <= '0;
        phase_q <= PHASE_LOOK;
        case (next_job)
          JOB_INSTALL: begin
            job_id <= install_id;
            job_set <= install_line[5:0];
            job_tag <= install_line[33:6];
            job_way <= install_way;
            job_upgrade <= install_upgrade;
            job_exclusive <= install_exclusive;
          end
          JOB_PROBE: begin
            probe_pending <= 1'b0;
            job_set <= probe_line_q[5:0];
            job_tag <= probe_line_q[33:6];
            job_invalidate <= probe_invalidate_q;
          end
          JOB_ALLOC: begin
            phase_q <= PHASE_ACT;
            act_q <= ACT_ALLOC;
            act_entry <= pick_alloc_entry;
            alloc_busy[pick_alloc_entry] <= 1'b1;
            job_set <= alloc_set[pick_alloc_entry];
          end
          JOB_EVICT: begin
            phase_q <= PHASE_ACT;
            act_q <= ACT_EVICT;
            act_way <= evict_way;
            act_tag <= evict_line[33:6];
            act_drop <= '0;
            job_id <= evict_id;
            job_set <= evict_line[5:0];
            job_tag <= evict_line[33:6];
          end
          JOB_ROOM: begin
            room_pending <= 1'b0;
            job_set <= room_set_q;
            job_version <= room_version_q;
            job_tag <= room_tag_q;
          end
          JOB_SWEEP: begin
            job_set <= sweep_set_next;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // merged fold word, taken from s3 one slot before its write
  logic fold_clk;

  l1d_clock_gate u_fold_gate (
    .clk       (core_clk),
    .enable    (s3_dest == DEST_FOLD),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_q <= s3_data;
  end

  // pass pulses a cycle late, which only delays a release
  logic pass_start_q;
  logic pass_done_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      pass_start_q <= 1'b0;
      pass_done_q <= 1'b0;
    end else begin
      pass_start_q <= sweep_begin;
      pass_done_q <= sweep_pass_end;
    end
  end

  assign sweep_pass_start = pass_start_q;
  assign sweep_pass_done = pass_done_q;

endmodule
