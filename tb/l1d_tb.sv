`timescale 1ns/1ps

module l1d_tb;

  import l1d_model_pkg::*;

  // responses are judged this many cycles after acceptance, so that reports and answers of the same window are known
  localparam int LAG = 40;
  localparam int PROBE_BOUND = 3000;
  localparam int PROBE_ANSWER_BOUND = 512;
  localparam int REPORT_NEAR_CYCLES = 4;
  localparam int EVENT_ACCESS = 0;
  localparam int EVENT_START = 1;
  localparam int EVENT_COMMIT = 2;
  localparam int EVENT_SQUASH = 3;
  localparam int LINE_INVALID = 0;
  localparam int LINE_SHARED = 1;
  localparam int LINE_EXCLUSIVE = 2;
  localparam logic [31:0] REGISTER_ID = 32'h00;
  localparam logic [31:0] REGISTER_CONFIG = 32'h04;
  localparam logic [31:0] REGISTER_STATUS = 32'h08;
  localparam logic [31:0] REGISTER_LOG = 32'h0C;
  localparam logic [31:0] REGISTER_IRQ_ENABLE = 32'h10;

  typedef struct {
    logic [39:0] address;
    int version;
    bit store;
    logic [127:0] wdata;
    logic [15:0] mask;
    int gap;
    int tag;
  } request_t;

  typedef struct {
    int cycle;
    int kind;
    int id;
    int order;
    request_t request;
    int directory;
    bit responded;
    int response_cycle;
    bit hit;
    bit violation;
    logic [127:0] data;
    bit strict;
  } event_t;

  typedef struct {
    int ready_cycle;
    bit ack;
    int id;
    logic [33:0] line;
    bit exclusive;
  } fill_message_t;

  typedef struct {
    logic [33:0] line;
    bit invalidate;
    bit aimed;
  } probe_t;

  typedef struct {
    logic [33:0] line;
    int reader;
    int order;
  } read_line_t;

  typedef struct {
    probe_t probe;
    int handshake;
    int beats;
    bit stalled;
  } probe_taken_t;

  typedef struct {
    logic [33:0] line;
    logic [511:0] data;
    int cycle;
    bit allow_plain;
    bit allow_head;
    string what;
  } line_check_t;

  typedef struct {
    logic [33:0] line;
    int handshake;
    int answer;
    bit invalidate;
    int involved;
    int involved_sequence;
  } probe_check_t;

  // clocks and resets
  real period_ns;
  real fabric_period_ns;
  longint core_period_ps;
  longint fabric_period_ps;
  longint reset_ps;
  bit clocks_set;
  string clocks_fault;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // west edge
  logic lsu_req_valid;
  logic lsu_req_ready;
  logic [39:0] lsu_req_addr;
  logic [5:0] lsu_req_version;
  logic lsu_req_store;
  logic [127:0] lsu_req_wdata;
  logic [15:0] lsu_req_mask;
  logic lsu_resp_valid;
  logic [127:0] lsu_resp_data;
  logic lsu_resp_hit;
  logic lsu_resp_violation;
  logic version_start_valid;
  logic [5:0] version_start_id;
  logic version_commit_valid;
  logic [5:0] version_commit_id;
  logic version_squash_valid;
  logic [5:0] version_squash_id;
  logic [63:0] version_free;
  logic version_violation_valid;
  logic [5:0] version_violation_id;

  // east edge
  logic l2_req_valid;
  logic l2_req_ready;
  logic [33:0] l2_req_addr;
  logic [1:0] l2_req_op;
  logic [2:0] l2_req_id;
  logic l2_wb_valid;
  logic l2_wb_ready;
  logic [1:0] l2_wb_op;
  logic [2:0] l2_wb_id;
  logic [127:0] l2_wb_data;
  logic l2_wb_last;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [127:0] l2_fill_data;
  logic [2:0] l2_fill_id;
  logic l2_fill_last;
  logic l2_fill_exclusive;
  logic l2_probe_valid;
  logic l2_probe_ready;
  logic [33:0] l2_probe_addr;
  logic l2_probe_invalidate;

  // south edge
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  maluku_l1d dut (.*);

  // bench drives, gated so that nothing is offered while the core side is in reset
  logic drive_lsu_valid;
  logic drive_start_valid;
  logic drive_commit_valid;
  logic drive_squash_valid;
  logic drive_l2_req_ready;
  logic drive_l2_wb_ready;
  logic drive_fill_valid;
  logic drive_probe_valid;

  assign lsu_req_valid = drive_lsu_valid & core_rst_n;
  assign version_start_valid = drive_start_valid & core_rst_n;
  assign version_commit_valid = drive_commit_valid & core_rst_n;
  assign version_squash_valid = drive_squash_valid & core_rst_n;
  assign l2_req_ready = drive_l2_req_ready & core_rst_n;
  assign l2_wb_ready = drive_l2_wb_ready & core_rst_n;
  assign l2_fill_valid = drive_fill_valid & core_rst_n;
  assign l2_probe_valid = drive_probe_valid & core_rst_n;

  // a second slave on the fabric bus, selected by other_hsel. Its data phase inserts other_waits wait states, and
  // ahb_hready follows it while the data phase is its own and ahb_hreadyout otherwise.
  bit other_hsel;
  int other_waits;
  bit other_selected;
  int other_wait_count;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      other_selected <= 1'b0;
      other_wait_count <= 0;
    end
    else if (ahb_hready === 1'b1) begin
      other_selected <= other_hsel;
      other_wait_count <= other_hsel && ahb_htrans[1] === 1'b1 ? other_waits : 0;
    end
    else if (other_wait_count > 0) begin
      other_wait_count <= other_wait_count - 1;
    end
  end

  assign ahb_hready = other_selected ? other_wait_count == 0 : ahb_hreadyout;

  l1d_model model;
  string test_name;
  int seed;
  int run_cycles;
  int line_buffers;
  bit finished;
  bit trace;
  bit trace_ahb;
  logic [33:0] trace_line;
  bit trace_all_lines;

  // random numbers of the bench's own, the same in every simulator
  logic [63:0] random_state;

  function automatic int unsigned random_next();
    logic [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [127:0] random_wide();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32*i +: 32] = random_next();
    end
    return value;
  endfunction

  function automatic void fail(string text);
    model.report_error(text);
  endfunction

  // clocks
  // Each clock runs from its own period in whole picoseconds, with half periods that add up to it exactly: halves of
  // 0.4545 ns would each be rounded by the time step, and the core clock would run at 0.910 ns.
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam longint FABRIC_PHASE_PS = 370;

  // The fabric period must lie between 1.5 and 5 core periods. The log release trials need the fabric side to leave
  // reset no earlier than the second core_clk edge after the release, and the sweep hold trials clear SWEEP_EN
  // through the AHB port within a run of 20 releases.
  localparam real FABRIC_RATIO_MIN = 1.5;
  localparam real FABRIC_RATIO_MAX = 5.0;

  longint core_rise_ps[$];
  longint core_next_rise_ps;
  longint fabric_last_rise_ps;
  longint fabric_next_rise_ps;

  // picoseconds still to be added to fabric_clk periods, one to each, to move its phase against core_clk
  longint fabric_slew_ps;

  // through a real variable, since a cast of an expression with $realtime takes it in whole nanoseconds
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // a period as a whole number of picoseconds, or 0 if the time step cannot give it
  function automatic longint whole_ps(real value_ns);
    longint value;
    if (value_ns <= 0.0) begin
      return 0;
    end
    value = longint'(value_ns * 1000.0);
    if (value < 2 || value_ns * 1000.0 - value > 1.0e-6 || value - value_ns * 1000.0 > 1.0e-6) begin
      return 0;
    end
    return value;
  endfunction

  // +period_ns gives the core period (1.0 ns if it is absent) and +fabric_period_ns the fabric period
  function automatic void set_clocks();
    period_ns = 1.0;
    fabric_period_ns = FABRIC_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    core_period_ps = whole_ps(period_ns);
    fabric_period_ps = whole_ps(fabric_period_ns);
    clocks_fault = "";
    if (core_period_ps == 0) begin
      clocks_fault = $sformatf("core_clk period %0g ns is not a positive whole number of picoseconds", period_ns);
    end
    else if (fabric_period_ps == 0) begin
      clocks_fault = $sformatf("fabric_clk period %0g ns is not a positive whole number of picoseconds", fabric_period_ns);
    end
    else if (fabric_period_ps < FABRIC_RATIO_MIN * core_period_ps || fabric_period_ps > FABRIC_RATIO_MAX * core_period_ps) begin
      clocks_fault = $sformatf("fabric_clk period %0g ns is %.3f core_clk periods of %0g ns, outside the %.1f to %.1f that the bench serves",
                               fabric_period_ns, real'(fabric_period_ps) / core_period_ps, period_ns, FABRIC_RATIO_MIN,
                               FABRIC_RATIO_MAX);
    end
    else begin
      period_ns = core_period_ps / 1000.0;
      fabric_period_ns = fabric_period_ps / 1000.0;
      reset_ps = 32 * core_period_ps > 16 * fabric_period_ps ? 32 * core_period_ps : 16 * fabric_period_ps;
      $display("clocks: core_clk %.3f ns, fabric_clk %.3f ns, first fabric_clk rise at %.3f ns", period_ns,
               fabric_period_ns, (FABRIC_PHASE_PS + (fabric_period_ps + 1) / 2) / 1000.0);
    end
    clocks_set = clocks_fault == "";
  endfunction

  // the low half first, so that the first rising edge comes after half a period
  initial begin
    core_clk = 0;
    wait (clocks_set);
    core_next_rise_ps = (core_period_ps + 1) / 2;
    forever begin
      #((core_next_rise_ps - now_ps()) / 1000.0);
      core_clk = 1;
      core_rise_ps.push_back(now_ps());
      core_next_rise_ps = now_ps() + core_period_ps;
      #((core_period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  initial begin
    fabric_clk = 0;
    wait (clocks_set);
    fabric_last_rise_ps = -fabric_period_ps;
    fabric_next_rise_ps = FABRIC_PHASE_PS + (fabric_period_ps + 1) / 2;
    forever begin
      #((fabric_next_rise_ps - now_ps()) / 1000.0);
      fabric_clk = 1;
      fabric_last_rise_ps = now_ps();
      fabric_next_rise_ps = fabric_last_rise_ps + fabric_period_ps;
      if (fabric_slew_ps > 0) begin
        fabric_next_rise_ps++;
        fabric_slew_ps--;
      end
      #((fabric_period_ps / 2) / 1000.0);
      fabric_clk = 0;
    end
  end

  // the cycle whose rising core_clk edge is the first strictly after a time, from the recorded edges and, past the
  // last of them, from the clock's schedule
  function automatic int core_cycle_after(longint at_ps);
    int low;
    int high;
    int edge_cycle;
    longint edge_ps;
    if (core_rise_ps.size() > 0 && core_rise_ps[core_rise_ps.size() - 1] > at_ps) begin
      low = 0;
      high = core_rise_ps.size() - 1;
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (core_rise_ps[middle] > at_ps) begin
          high = middle;
        end
        else begin
          low = middle + 1;
        end
      end
      return low + 1;
    end
    edge_cycle = core_rise_ps.size() + 1;
    edge_ps = core_next_rise_ps;
    while (edge_ps <= at_ps) begin
      edge_ps += core_period_ps;
      edge_cycle++;
    end
    return edge_cycle;
  endfunction

  // time of the rising edge of a cycle, recorded or to come
  function automatic longint core_edge_ps(int edge_cycle);
    if (edge_cycle <= core_rise_ps.size()) begin
      return core_rise_ps[edge_cycle - 1];
    end
    return core_next_rise_ps + (edge_cycle - core_rise_ps.size() - 1) * core_period_ps;
  endfunction

  // engine state
  int cycle;
  int reset_edges;
  int release_edges;
  bit core_reset_seen;
  bit port_up;
  bit port_timeout_reported;
  bit versions_synced;
  logic [63:0] free_previous;
  request_t lsu_queue[$];
  bit presenting;
  request_t presented;
  int last_accept_cycle;
  int next_tag;
  event_t events[$];
  int inflight_tags[$];
  int inflight_cycles[$];
  bit result_hit[int];
  bit result_violation[int];
  logic [127:0] result_data[int];
  int result_accept[int];
  int model_cycle;
  bit strict_no_false;
  bit strict_probe_head;
  bit react_to_violations;
  bit hold_report_squashes;
  int held_squashes[$];
  bit probe_answer_plain;
  bit generator_on;

  // versions as the bench has issued them
  version_state_t issued_state[64];
  int issued_sequence[64];
  int issued_start_cycle[64];
  int issued_commit_cycle[64];
  int issued_squash_cycle[64];
  bit report_pending[64];
  int commits_ignored;
  int reports_ignored;
  int commit_at_cycle[$];
  int commit_at_id[$];
  int issued_live[$];
  int next_sequence;
  int next_start_id;
  int start_wanted;
  int last_started_id;
  int commit_queue[$];
  int squash_queue[$];
  int squash_closes_doom[$];
  int last_commit_cycle;
  int releases;
  int freed_edges[$];
  int freed_ids[$];

  // L2 model
  bit request_busy[8];
  logic [33:0] request_line[8];
  int request_op[8];
  fill_message_t fill_queue[$];
  bit fill_sending;
  fill_message_t fill_current;
  int fill_beat;
  logic [511:0] fill_snapshot;
  int directory[logic [33:0]];
  int line_request_cycle[logic [33:0]];
  int line_fill_cycle[logic [33:0]];
  bit wb_in_message;
  int wb_op;
  int wb_id;
  logic [33:0] wb_line;
  bit wb_kept;
  int wb_beat;
  logic [511:0] wb_data;
  bit wb_awaiting[8];
  logic [33:0] wb_awaiting_line[8];
  probe_t probe_queue[$];
  bit probe_presenting;
  probe_t probe_offered;
  bit probe_outstanding;
  probe_t probe_current;
  probe_taken_t probes_behind[$];
  int probe_present_cycle;
  int probe_handshake_cycle;
  bit probe_wb_stalled;
  int probes_bounded;
  int probes_answered;
  int last_probe_answer_op;
  int last_probe_latency;
  bit last_probe_answer_kept;
  int last_probe_answer_cycle;
  int probe_handshake_beats;
  bit probe_behind_writeback;
  line_check_t line_checks[$];
  probe_check_t probe_checks[$];
  int report_cycles[$];
  int report_ids[$];
  int report_sequences[$];
  int reports;
  int reports_near_squash;
  logic [33:0] last_writeback_line;
  int last_writeback_cycle;
  int wb_beats_total;
  int last_ack_cycle;
  int upgrades_seen;
  logic [33:0] request_log_lines[$];
  int request_log_ops[$];
  int request_log_cycles[$];
  bit l2_previous_req_valid;
  logic [38:0] l2_previous_req;
  bit l2_previous_wb_valid;
  logic [133:0] l2_previous_wb;

  // L2 settings
  int latency_min;
  int latency_max;
  int ack_latency_min;
  int ack_latency_max;
  int req_ready_percent;
  int wb_ready_percent;
  int fill_gap_percent;
  int grant_exclusive_percent;
  int latency_override[$];
  bit hold_fills;
  int req_stall_cycles;
  int wb_stall_cycles;
  int stall_percent_per_mille;
  int wb_beat_limit;
  bit hold_acks;
  bit probe_overlap;

  // figures
  bit measuring;
  int refused_offered;
  int accountable_held;
  int no_effect_lost;
  int hit_latency_max;
  int accepted_total;
  int fills_total;
  int writebacks_total;
  int store_violations_seen;

  // random traffic settings
  logic [39:0] working_lines[$];
  int access_percent;
  int store_percent;
  int max_active;
  int commit_per_mille;
  int squash_per_mille;
  int probe_per_mille;
  bit aim_at_reports;
  read_line_t speculative_reads[$];
  int squash_at_cycle[$];
  int squash_at_id[$];

  // violation log of the random runs, read back to back and paired in order with the events that push it
  localparam int EVENT_REPORT_EARLY = 4;
  localparam int EVENT_REPORT = 5;
  localparam int REPORT_EARLY_CYCLES = 10;
  localparam int REPORT_LATE_CYCLES = 2;
  localparam int LOG_WAIT_CYCLES = 2000;

  typedef struct {
    int cycle;
    bit store;
    int version;
    logic [33:0] line;
  } log_expect_t;

  typedef struct {
    int id;
    bit miss;
    int requester;
    bit miss_hit;
    logic [33:0] miss_line;
    bit probing;
    logic [33:0] probe_line;
    bit early_active;
    int early_older;
    bit near_squash;
    bit logged;
    logic [31:0] entry;
  } pulse_t;

  bit log_checking;
  bit log_lost;
  bit aimed_kinds[4];
  log_expect_t log_expected[$];
  pulse_t pulses[int];
  int log_kinds[4];
  int reports_judged[4];
  int reports_near_squash_of_kind[4];
  int response_cycle;
  request_t response_request;
  bit response_hit;

  // aimed phases of the random runs
  localparam int AIM_PHASE_CYCLES = 10000;
  localparam int AIM_PERCENT = 80;
  localparam int AIM_HEAD_PERCENT = 40;
  localparam int AIM_SQUASH_PERCENT = 20;
  logic [39:0] copy_lines[$];
  logic [39:0] crowd_lines[$];
  int aim_kind;
  int aim_percent;
  int copy_turn;

  function automatic int issued_head();
    foreach (issued_live[i]) begin
      if (issued_state[issued_live[i]] == VERSION_ACTIVE) begin
        return issued_live[i];
      end
    end
    return -1;
  endfunction

  function automatic int issued_active_count();
    int count;
    count = 0;
    foreach (issued_live[i]) begin
      if (issued_state[issued_live[i]] == VERSION_ACTIVE) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int issued_younger(int id);
    foreach (issued_live[i]) begin
      if (issued_state[issued_live[i]] == VERSION_ACTIVE && issued_sequence[issued_live[i]] > issued_sequence[id]) begin
        return issued_live[i];
      end
    end
    return -1;
  endfunction

  function automatic int issued_youngest();
    for (int i = issued_live.size() - 1; i >= 0; i--) begin
      if (issued_state[issued_live[i]] == VERSION_ACTIVE) begin
        return issued_live[i];
      end
    end
    return -1;
  endfunction

  function automatic int issued_random_active();
    int candidates[$];
    foreach (issued_live[i]) begin
      if (issued_state[issued_live[i]] == VERSION_ACTIVE) begin
        candidates.push_back(issued_live[i]);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_below(candidates.size())];
  endfunction

  // state changes at the drive, so the cycle is the edge at which the block samples the command
  function automatic void issued_commit(int id);
    if (issued_head() == id) begin
      issued_state[id] = VERSION_COMMITTED;
      issued_commit_cycle[id] = cycle + 1;
    end
  endfunction

  function automatic void issued_squash(int id);
    int first;
    if (issued_state[id] == VERSION_FREE) begin
      return;
    end
    first = issued_sequence[id];
    foreach (issued_live[i]) begin
      if (issued_state[issued_live[i]] == VERSION_ACTIVE && issued_sequence[issued_live[i]] >= first) begin
        issued_state[issued_live[i]] = VERSION_SQUASHED;
        issued_squash_cycle[issued_live[i]] = cycle + 1;
        report_pending[issued_live[i]] = 0;
      end
    end
  endfunction

  function automatic int directory_state(logic [33:0] line);
    if (directory.exists(line)) begin
      return directory[line];
    end
    return LINE_INVALID;
  endfunction

  function automatic logic [511:0] l2_line(logic [33:0] line);
    logic [511:0] data;
    for (int k = 0; k < 8; k++) begin
      data[64*k +: 64] = model.backing_word({line, k[2:0]});
    end
    return data;
  endfunction

  // core reset: the block, the L2 side and the core forget everything in flight
  function automatic void core_reset_flush();
    events.delete();
    inflight_tags.delete();
    inflight_cycles.delete();
    lsu_queue.delete();
    presenting = 0;
    for (int i = 0; i < 8; i++) begin
      request_busy[i] = 0;
      wb_awaiting[i] = 0;
    end
    fill_queue.delete();
    fill_sending = 0;
    directory.delete();
    wb_in_message = 0;
    probe_queue.delete();
    probe_presenting = 0;
    probe_outstanding = 0;
    probes_behind.delete();
    line_checks.delete();
    probe_checks.delete();
    l2_previous_req_valid = 0;
    l2_previous_wb_valid = 0;
    model.reset_versions();
    for (int id = 0; id < 64; id++) begin
      issued_state[id] = VERSION_FREE;
      report_pending[id] = 0;
    end
    issued_live.delete();
    held_squashes.delete();
    commit_at_cycle.delete();
    squash_at_cycle.delete();
    squash_at_id.delete();
    speculative_reads.delete();
    commit_at_id.delete();
    next_start_id = 0;
    start_wanted = 0;
    commit_queue.delete();
    squash_queue.delete();
    squash_closes_doom.delete();
    versions_synced = 0;
    port_up = 0;
    port_timeout_reported = 0;
    release_edges = 0;
  endfunction

  function automatic void check_reset_outputs();
    if (lsu_req_ready !== 1'b0 || l2_fill_ready !== 1'b0 || l2_probe_ready !== 1'b0) begin
      fail($sformatf("ready outputs high in core reset (lsu %b fill %b probe %b)", lsu_req_ready, l2_fill_ready,
                     l2_probe_ready));
    end
    if (lsu_resp_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_wb_valid !== 1'b0 || version_violation_valid !== 1'b0) begin
      fail("valid outputs high in core reset");
    end
    if (version_free !== 64'd0) begin
      fail($sformatf("version_free %h in core reset", version_free));
    end
  endfunction

  // lsu port: handshake, response timing, events
  function automatic void sample_lsu();
    event_t entry;
    if (lsu_req_valid && lsu_req_ready === 1'b1) begin
      entry = '{default: 0};
      entry.cycle = cycle;
      entry.kind = EVENT_ACCESS;
      entry.request = presented;
      entry.directory = directory_state(presented.address[39:6]);
      entry.strict = strict_no_false;
      events.push_back(entry);
      inflight_tags.push_back(presented.tag);
      inflight_cycles.push_back(cycle);
      result_accept[presented.tag] = cycle;
      last_accept_cycle = cycle;
      accepted_total++;
      presenting = 0;
      if (aim_at_reports && !presented.store && presented.version != issued_head()) begin
        speculative_reads.push_back('{presented.address[39:6], presented.version, issued_sequence[presented.version]});
        if (speculative_reads.size() > 16) begin
          void'(speculative_reads.pop_front());
        end
      end
      if (aim_percent > 0 && !presented.store && presented.version == issued_head()) begin
        plan_aimed_squash(presented.address);
      end
    end
    else if (lsu_req_valid && measuring) begin
      refused_offered++;
    end
    if (lsu_resp_valid === 1'b1) begin
      if (inflight_cycles.size() == 0 || inflight_cycles[0] + 4 != cycle) begin
        fail("response without an access accepted four cycles before");
      end
      else begin
        int tag;
        tag = inflight_tags.pop_front();
        void'(inflight_cycles.pop_front());
        result_hit[tag] = lsu_resp_hit;
        result_violation[tag] = lsu_resp_violation;
        result_data[tag] = lsu_resp_data;
        for (int i = events.size() - 1; i >= 0; i--) begin
          if (events[i].kind == EVENT_ACCESS && events[i].request.tag == tag) begin
            events[i].responded = 1;
            events[i].response_cycle = cycle;
            events[i].hit = lsu_resp_hit;
            events[i].violation = lsu_resp_violation;
            events[i].data = lsu_resp_data;
            if (log_checking) begin
              log_note_response(events[i].request, lsu_resp_hit, lsu_resp_violation);
            end
            if (lsu_resp_hit && cycle - events[i].cycle > hit_latency_max) begin
              hit_latency_max = cycle - events[i].cycle;
            end
            if (lsu_resp_violation && events[i].request.store) begin
              store_violations_seen++;
              if (react_to_violations) begin
                int younger;
                younger = issued_younger(events[i].request.version);
                if (younger >= 0) begin
                  squash_queue.push_back(younger);
                  squash_closes_doom.push_back(0);
                end
              end
            end
            break;
          end
        end
      end
    end
    else if (inflight_cycles.size() > 0 && inflight_cycles[0] + 4 == cycle) begin
      fail($sformatf("no response for the access of tag %0d accepted at cycle %0d", inflight_tags[0], inflight_cycles[0]));
      void'(inflight_tags.pop_front());
      void'(inflight_cycles.pop_front());
    end
    if (version_start_valid) begin
      entry = '{default: 0};
      entry.cycle = cycle;
      entry.kind = EVENT_START;
      entry.id = version_start_id;
      entry.order = issued_sequence[version_start_id];
      events.push_back(entry);
    end
    // a commit in the pulse cycle of a report naming its version is ignored by the block, so the core takes it back
    if (version_commit_valid && version_violation_valid === 1'b1 && version_violation_id == version_commit_id) begin
      commits_ignored++;
      if (trace) begin
        $display("trace %0d: commit v%0d in the cycle of its report, ignored", cycle, version_commit_id);
      end
      if (issued_state[version_commit_id] == VERSION_COMMITTED) begin
        issued_state[version_commit_id] = VERSION_ACTIVE;
      end
    end
    else if (version_commit_valid) begin
      entry = '{default: 0};
      entry.cycle = cycle;
      entry.kind = EVENT_COMMIT;
      entry.id = version_commit_id;
      events.push_back(entry);
    end
    if (version_squash_valid) begin
      entry = '{default: 0};
      entry.cycle = cycle;
      entry.kind = EVENT_SQUASH;
      entry.id = version_squash_id;
      events.push_back(entry);
    end
  endfunction

  // version_free and violation reports
  function automatic void sample_versions();
    int released;
    if (version_violation_valid === 1'b1) begin
      int id;
      id = version_violation_id;
      reports++;
      if (trace) begin
        $display("trace %0d: violation report v%0d", cycle, id);
      end
      report_cycles.push_back(cycle);
      report_ids.push_back(id);
      report_sequences.push_back(issued_sequence[id]);
      if (report_cycles.size() > 64) begin
        void'(report_cycles.pop_front());
        void'(report_ids.pop_front());
        void'(report_sequences.pop_front());
      end
      if (log_checking) begin
        log_expect_report(id);
      end

      // a report names an active version with no commit presented before the pulse. The check sees the registered
      // squash, so only a squash presented in the cycle before the pulse or in the pulse cycle leaves the report,
      // which the core then ignores.
      if (issued_state[id] == VERSION_COMMITTED) begin
        fail($sformatf("report of v%0d, whose commit was presented at cycle %0d", id, issued_commit_cycle[id]));
      end
      else if (issued_state[id] == VERSION_FREE) begin
        fail($sformatf("report of v%0d, which is free", id));
      end
      else if (issued_state[id] == VERSION_SQUASHED) begin
        reports_ignored++;
        if (cycle - issued_squash_cycle[id] <= REPORT_NEAR_CYCLES) begin
          reports_near_squash++;
        end
        if (cycle - issued_squash_cycle[id] > 1) begin
          fail($sformatf("report of v%0d at cycle %0d, squashed at cycle %0d", id, cycle, issued_squash_cycle[id]));
        end
      end
      else if (!report_pending[id]) begin
        report_pending[id] = 1;
        for (int i = commit_queue.size() - 1; i >= 0; i--) begin
          if (commit_queue[i] == id) begin
            commit_queue.delete(i);
          end
        end
        model.doom(issued_sequence[id], 32'h7FFF_FFFF, cycle);
        if (hold_report_squashes) begin
          held_squashes.push_back(id);
        end
        else begin
          squash_queue.push_front(id);
          squash_closes_doom.push_front(1);
        end
      end
    end
    if (!versions_synced) begin
      if (port_up) begin
        if (version_free !== {64{1'b1}}) begin
          fail($sformatf("version_free %h when the port became ready after reset", version_free));
        end
        free_previous = version_free;
        versions_synced = 1;
      end
      return;
    end
    released = 0;
    for (int id = 0; id < 64; id++) begin
      if (version_free[id] === 1'b1 && free_previous[id] === 1'b0) begin
        released++;
        if (issued_state[id] != VERSION_COMMITTED && issued_state[id] != VERSION_SQUASHED) begin
          fail($sformatf("v%0d released while %s", id, issued_state[id].name()));
        end
        else if (issued_live.size() == 0 || issued_live[0] != id) begin
          fail($sformatf("v%0d released out of ring order", id));
        end
        else begin
          void'(issued_live.pop_front());
        end
        if (!model.release_allowed()) begin
          fail($sformatf("v%0d released at the core_clk edge of cycle %0d, while SWEEP_EN is 0 at the core from the edge of cycle %0d",
                         id, cycle - 1, model.config_land_cycle));
        end
        issued_state[id] = VERSION_FREE;
        releases++;
        freed_edges.push_back(cycle - 1);
        freed_ids.push_back(id);
        if (freed_edges.size() > 256) begin
          void'(freed_edges.pop_front());
          void'(freed_ids.pop_front());
        end
      end
      if (version_free[id] === 1'b0 && free_previous[id] === 1'b1) begin
        if (issued_state[id] == VERSION_FREE || cycle - issued_start_cycle[id] > 4) begin
          fail($sformatf("v%0d left the free set without a start", id));
        end
      end
      if (version_free[id] === 1'b1 && issued_state[id] == VERSION_ACTIVE && cycle - issued_start_cycle[id] > 4) begin
        fail($sformatf("v%0d shown free while active", id));
      end
    end
    if (released > 1) begin
      fail("more than one version released in a cycle");
    end
    free_previous = version_free;
  endfunction

  function automatic bit line_has_request(logic [33:0] line);
    for (int i = 0; i < 8; i++) begin
      if (request_busy[i] && request_line[i] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit probe_legal(logic [33:0] line);
    if (line_has_request(line)) begin
      return 0;
    end
    if (l2_req_valid === 1'b1 && l2_req_addr == line) begin
      return 0;
    end
    foreach (fill_queue[i]) begin
      if (!fill_queue[i].ack && fill_queue[i].line == line) begin
        return 0;
      end
    end
    if (fill_sending && !fill_current.ack && fill_current.line == line) begin
      return 0;
    end
    if (probe_behind_writeback) begin
      return 1;
    end
    for (int i = 0; i < 8; i++) begin
      if (wb_awaiting[i] && wb_awaiting_line[i] == line) begin
        return 0;
      end
    end
    if (wb_in_message && wb_line == line) begin
      return 0;
    end
    return 1;
  endfunction

  // a fill of a line waits while a probe of it is offered or unanswered
  function automatic bit probe_holds_line(logic [33:0] line);
    if (probe_presenting && probe_offered.line == line) begin
      return 1;
    end
    if (probe_outstanding && probe_current.line == line) begin
      return 1;
    end
    foreach (probes_behind[i]) begin
      if (probes_behind[i].probe.line == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int pick_latency();
    if (latency_override.size() > 0) begin
      return latency_override.pop_front();
    end
    return latency_min + random_below(latency_max - latency_min + 1);
  endfunction

  // L2 channels: requests, write-backs, fills and acknowledgments, probes
  function automatic void sample_l2();
    fill_message_t message;
    bit grant;
    // request channel
    if (l2_previous_req_valid && l2_req_valid !== 1'b1) begin
      fail("l2_req_valid dropped before it was accepted");
    end
    if (l2_previous_req_valid && l2_req_valid === 1'b1 && {l2_req_addr, l2_req_op, l2_req_id} != l2_previous_req) begin
      fail("l2_req changed before it was accepted");
    end
    if (l2_req_valid === 1'b1 && !line_request_cycle.exists(l2_req_addr)) begin
      line_request_cycle[l2_req_addr] = cycle;
    end
    else if (l2_req_valid === 1'b1 && !l2_previous_req_valid) begin
      line_request_cycle[l2_req_addr] = cycle;
    end
    l2_previous_req_valid = l2_req_valid === 1'b1 && !l2_req_ready;
    l2_previous_req = {l2_req_addr, l2_req_op, l2_req_id};
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      int id;
      id = l2_req_id;
      if (l2_req_op == 2'd3) begin
        fail("request with the reserved operation");
      end
      if (id == 0 || id >= line_buffers) begin
        fail($sformatf("fill request on buffer %0d", id));
      end
      if (request_busy[id]) begin
        fail($sformatf("request on buffer %0d while its fill is outstanding", id));
      end
      if (line_has_request(l2_req_addr)) begin
        fail($sformatf("second request for line %h while one is outstanding", l2_req_addr));
      end
      for (int i = 0; i < 8; i++) begin
        if (wb_awaiting[i] && wb_awaiting_line[i] == l2_req_addr) begin
          fail($sformatf("request for line %h while its write-back awaits the acknowledgment", l2_req_addr));
        end
      end
      if (l2_req_op == 2'd2) begin
        upgrades_seen++;
      end
      request_log_lines.push_back(l2_req_addr);
      request_log_ops.push_back(l2_req_op);
      request_log_cycles.push_back(cycle);
      if (request_log_lines.size() > 64) begin
        void'(request_log_lines.pop_front());
        void'(request_log_ops.pop_front());
        void'(request_log_cycles.pop_front());
      end
      if (traced(l2_req_addr)) begin
        $display("trace %0d: l2 request op %0d line %h buffer %0d", cycle, l2_req_op, l2_req_addr, id);
      end
      request_busy[id] = 1;
      request_line[id] = l2_req_addr;
      request_op[id] = l2_req_op;
      message.ready_cycle = cycle + pick_latency();
      message.ack = 0;
      message.id = id;
      message.line = l2_req_addr;
      grant = random_below(100) < grant_exclusive_percent;
      message.exclusive = l2_req_op != 2'd0 || grant;
      fill_queue.push_back(message);
    end

    // write-back channel
    if (l2_previous_wb_valid && l2_wb_valid !== 1'b1) begin
      fail("l2_wb_valid dropped before it was accepted");
    end
    if (l2_previous_wb_valid && l2_wb_valid === 1'b1 && {l2_wb_op, l2_wb_id, l2_wb_data, l2_wb_last} != l2_previous_wb) begin
      fail("l2_wb changed before it was accepted");
    end
    l2_previous_wb_valid = l2_wb_valid === 1'b1 && !l2_wb_ready;
    if (probe_outstanding && l2_wb_valid === 1'b1 && l2_wb_ready !== 1'b1) begin
      probe_wb_stalled = 1;
      foreach (probes_behind[i]) begin
        probes_behind[i].stalled = 1;
      end
    end
    l2_previous_wb = {l2_wb_op, l2_wb_id, l2_wb_data, l2_wb_last};
    if (l2_wb_valid === 1'b1 && l2_wb_ready) begin
      bit complete;
      complete = 0;
      wb_beats_total++;
      if (wb_beat_limit > 0) begin
        wb_beat_limit--;
      end
      if (!wb_in_message) begin
        wb_op = l2_wb_op;
        wb_id = l2_wb_id;
        wb_line = l2_wb_data[33:0];
        wb_kept = l2_wb_data[34];
        wb_beat = 0;
        wb_data = '0;
        if (wb_op == 3) begin
          fail("write-back message with the reserved operation");
        end
        if (wb_op == 2) begin
          if (!l2_wb_last) begin
            fail("probe answer without data not marked last");
          end
          complete = 1;
        end
        else begin
          if (l2_wb_last) begin
            fail("header of a message with data marked last");
          end
          wb_in_message = 1;
        end
      end
      else begin
        wb_data[128*wb_beat +: 128] = l2_wb_data;
        if (l2_wb_last !== (wb_beat == 3)) begin
          fail($sformatf("l2_wb_last %b on data beat %0d", l2_wb_last, wb_beat));
        end
        wb_beat++;
        if (wb_beat == 4) begin
          complete = 1;
          wb_in_message = 0;
        end
      end
      if (complete) begin
        finish_wb_message();
      end
    end

    // fill channel
    if (fill_sending && l2_fill_valid && l2_fill_ready === 1'b1) begin
      if (fill_current.ack || fill_beat == 3) begin
        fill_sending = 0;
        if (fill_current.ack) begin
          wb_awaiting[fill_current.id] = 0;
          last_ack_cycle = cycle;
        end
        else begin
          directory[fill_current.line] = fill_current.exclusive ? LINE_EXCLUSIVE : LINE_SHARED;
          model.line_filled(fill_current.line);
          if (traced(fill_current.line)) begin
            $display("trace %0d: l2 fill done line %h exclusive %b data %h", cycle, fill_current.line, fill_current.exclusive,
                     fill_snapshot);
          end
          request_busy[fill_current.id] = 0;
          line_fill_cycle[fill_current.line] = cycle;
          fills_total++;
          if (measuring) begin
            accountable_held += 4;
          end
        end
      end
      else begin
        fill_beat++;
      end
    end

    // probe channel, with the probes taken behind an unanswered one kept in order
    if (probe_presenting && l2_probe_valid && l2_probe_ready === 1'b1) begin
      probe_presenting = 0;
      if (!probe_outstanding) begin
        probe_outstanding = 1;
        probe_current = probe_offered;
        probe_handshake_cycle = cycle;
        probe_handshake_beats = wb_beats_total;
        probe_wb_stalled = 0;
      end
      else begin
        probes_behind.push_back('{probe_offered, cycle, wb_beats_total, 0});
      end
      if (aim_at_reports && probe_offered.aimed) begin
        plan_report_squash();
      end
      if (traced(probe_offered.line)) begin
        $display("trace %0d: l2 probe line %h invalidate %b", cycle, probe_offered.line, probe_offered.invalidate);
      end
    end
    // the answer within the bound while L2 takes every write-back beat
    if (probe_outstanding && !probe_wb_stalled && cycle - probe_handshake_cycle == PROBE_ANSWER_BOUND + 1) begin
      fail($sformatf("probe of %h not answered within %0d cycles of its acceptance, with l2_wb never stalled",
                     probe_current.line, PROBE_ANSWER_BOUND));
    end
    if (probe_presenting && cycle - probe_present_cycle > PROBE_BOUND) begin
      fail($sformatf("probe of %h not taken in %0d cycles", probe_offered.line, PROBE_BOUND));
      probe_present_cycle = cycle;
    end
    if (probe_outstanding && cycle - probe_handshake_cycle > PROBE_BOUND) begin
      fail($sformatf("probe of %h not answered in %0d cycles", probe_current.line, PROBE_BOUND));
      probe_handshake_cycle = cycle;
      if (traced(probe_current.line)) begin
        $display("trace %0d: l2 probe line %h invalidate %b", cycle, probe_current.line, probe_current.invalidate);
      end
    end
  endfunction

  function automatic void finish_wb_message();
    line_check_t check;
    probe_check_t probe_check;
    fill_message_t message;
    if (traced(wb_line)) begin
      $display("trace %0d: l2 write-back op %0d line %h kept %b data %h", cycle, wb_op, wb_line, wb_kept, wb_data);
    end
    check.line = wb_line;
    check.data = wb_data;
    check.cycle = cycle;
    check.allow_plain = 1;
    check.allow_head = 1;
    if (wb_op == 0) begin
      writebacks_total++;
      if (measuring) begin
        accountable_held += 4;
      end
      if (directory_state(wb_line) != LINE_EXCLUSIVE) begin
        fail($sformatf("write-back of line %h that L2 never granted exclusive", wb_line));
      end
      if (wb_awaiting[wb_id]) begin
        fail($sformatf("write-back on buffer %0d before the previous one was acknowledged", wb_id));
      end
      wb_awaiting[wb_id] = 1;
      wb_awaiting_line[wb_id] = wb_line;
      message.ready_cycle = cycle + ack_latency_min + random_below(ack_latency_max - ack_latency_min + 1);
      message.ack = 1;
      message.id = wb_id;
      message.line = wb_line;
      message.exclusive = 0;
      fill_queue.push_back(message);
      directory[wb_line] = LINE_INVALID;
      last_writeback_line = wb_line;
      last_writeback_cycle = cycle;
      check.what = "write-back";
      line_checks.push_back(check);
      model.accept_line(wb_line, wb_data);
      model.line_written_back(wb_line);
      return;
    end
    if (!probe_outstanding || probe_current.line != wb_line) begin
      fail($sformatf("probe answer for line %h that no outstanding probe asked for", wb_line));
      return;
    end
    probe_outstanding = 0;
    probes_answered++;
    model.check_probe_answer(wb_line, probe_current.invalidate, wb_op, wb_kept);
    last_probe_answer_cycle = cycle;
    last_probe_answer_op = wb_op;
    last_probe_latency = cycle - probe_handshake_cycle;
    last_probe_answer_kept = wb_kept;
    if (!probe_wb_stalled) begin
      probes_bounded++;
      if (last_probe_latency > PROBE_ANSWER_BOUND) begin
        fail($sformatf("probe of %h answered %0d cycles after its acceptance, with l2_wb never stalled", wb_line,
                       last_probe_latency));
      end
    end
    if (probe_current.invalidate && wb_kept) begin
      fail($sformatf("invalidating probe of %h answered with the line kept", wb_line));
    end
    if (wb_op == 1) begin
      if (directory_state(wb_line) != LINE_EXCLUSIVE) begin
        fail($sformatf("probe answer with data for line %h that L2 never granted exclusive", wb_line));
      end
      check.what = "probe answer";
      check.allow_plain = !strict_probe_head;
      check.allow_head = !probe_answer_plain;
      line_checks.push_back(check);
      model.accept_line(wb_line, wb_data);
    end
    directory[wb_line] = wb_kept ? LINE_SHARED : LINE_INVALID;
    probe_check.line = wb_line;
    probe_check.handshake = probe_handshake_cycle;
    probe_check.answer = cycle;
    probe_check.invalidate = probe_current.invalidate;
    probe_check.involved = -2;
    probe_check.involved_sequence = 0;
    probe_checks.push_back(probe_check);
    if (probes_behind.size() > 0) begin
      probe_taken_t next;
      next = probes_behind.pop_front();
      probe_outstanding = 1;
      probe_current = next.probe;
      probe_handshake_cycle = next.handshake;
      probe_handshake_beats = next.beats;
      probe_wb_stalled = next.stalled;
    end
  endfunction

  // judged with the model LAG cycles late
  function automatic void process_events(int upto);
    while (events.size() > 0 && events[0].cycle <= upto) begin
      event_t entry;
      // a report is judged on its log entry, so the model waits for the entry to be read
      if (events[0].kind == EVENT_REPORT && !pulses[events[0].order].logged && !log_lost) begin
        if (cycle - events[0].order <= LOG_WAIT_CYCLES) begin
          upto = events[0].cycle - 1;
          break;
        end
        fail($sformatf("report of v%0d at cycle %0d: no log entry read in %0d cycles", events[0].id, events[0].order,
                       LOG_WAIT_CYCLES));
      end
      entry = events.pop_front();
      model.now = entry.cycle;
      case (entry.kind)
        EVENT_ACCESS: begin
          if (!entry.responded) begin
            fail($sformatf("access of tag %0d has no response", entry.request.tag));
          end
          else begin
            judge_access(entry);
          end
        end
        EVENT_START: begin
          if (trace) begin
            $display("trace %0d: start v%0d (%0d)", entry.cycle, entry.id, entry.order);
          end
          model.start(entry.id, entry.order);
        end
        EVENT_COMMIT: begin
          if (trace) begin
            $display("trace %0d: commit v%0d", entry.cycle, entry.id);
          end
          model.commit(entry.id);
        end
        EVENT_SQUASH: begin
          if (trace) begin
            $display("trace %0d: squash v%0d", entry.cycle, entry.id);
          end
          model.squash(entry.id);
        end
        EVENT_REPORT_EARLY: begin
          pulses[entry.order].early_active = model.is_active(entry.id);
          pulses[entry.order].early_older = model.older_active(entry.id);
        end
        EVENT_REPORT: begin
          judge_report(entry.order);
        end
        default: ;
      endcase
    end
    model_cycle = upto;
    for (int i = 0; i < probe_checks.size(); i++) begin
      if (probe_checks[i].involved == -2 && probe_checks[i].handshake <= upto) begin
        probe_checks[i].involved = model.probe_involved(probe_checks[i].line, probe_checks[i].handshake,
                                                        probe_checks[i].invalidate);
        if (probe_checks[i].involved >= 0) begin
          probe_checks[i].involved_sequence = model.sequence_of[probe_checks[i].involved];
        end
      end
    end
    while (probe_checks.size() > 0 && probe_checks[0].answer <= upto && probe_checks[0].involved != -2) begin
      judge_probe(probe_checks.pop_front());
    end
    while (line_checks.size() > 0 && line_checks[0].cycle <= upto) begin
      line_check_t check;
      check = line_checks.pop_front();
      if (!model.line_matches(check.line, check.data, check.allow_plain, check.allow_head)) begin
        fail($sformatf("%s of line %h carries %h", check.what, check.line, check.data));
      end
    end
  endfunction

  function automatic void judge_probe(probe_check_t check);
    int id;
    bit found;
    id = check.involved;
    if (id < 0) begin
      return;
    end
    if (!model.is_active(id) || model.head() == id || model.sequence_of[id] != check.involved_sequence) begin
      return;
    end
    found = 0;
    foreach (report_cycles[i]) begin
      if (report_cycles[i] >= check.handshake && report_cycles[i] <= check.answer + 16 &&
          report_sequences[i] <= check.involved_sequence) begin
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("probe of %h took data of speculative v%0d without a violation report", check.line, id));
    end
  endfunction

  // events that push the violation log: store conflicts at their response, and reports at their pulse, each judged
  // on the model as it stood a few cycles before the pulse
  function automatic void log_note_response(request_t request, bit hit, bit violation);
    response_cycle = cycle;
    response_request = request;
    response_hit = hit;
    if (request.store && violation) begin
      log_expected.push_back('{cycle, 1, request.version, request.address[39:6]});
    end
  endfunction

  function automatic void schedule_report_event(int at, int kind, int id);
    event_t entry;
    int position;
    entry = '{default: 0};
    entry.cycle = at;
    entry.kind = kind;
    entry.id = id;
    entry.order = cycle;
    position = events.size();
    while (position > 0 && events[position - 1].cycle > at) begin
      position--;
    end
    events.insert(position, entry);
  endfunction

  // a miss that evicts reports in the cycle of its response, and no engine report can share that cycle
  function automatic void log_expect_report(int id);
    pulse_t pulse;
    pulse = '{default: 0};
    pulse.id = id;
    pulse.miss = response_cycle == cycle;
    pulse.requester = response_request.version;
    pulse.miss_hit = response_hit;
    pulse.miss_line = response_request.address[39:6];
    pulse.probing = probe_outstanding;
    pulse.probe_line = probe_current.line;
    pulse.near_squash = issued_state[id] == VERSION_SQUASHED && cycle - issued_squash_cycle[id] <= REPORT_NEAR_CYCLES;
    pulses[cycle] = pulse;
    log_expected.push_back('{cycle, 0, id, '0});
    schedule_report_event(cycle - REPORT_EARLY_CYCLES, EVENT_REPORT_EARLY, id);
    schedule_report_event(cycle - REPORT_LATE_CYCLES, EVENT_REPORT, id);
  endfunction

  function automatic bit log_entry_read(logic [31:0] value);
    log_expect_t expected;
    int kind;
    bit matched;
    kind = value[30:28];
    if (log_expected.size() == 0) begin
      fail($sformatf("log entry %h with no store conflict or report to match", value));
      return 0;
    end
    expected = log_expected.pop_front();
    if (expected.store) begin
      matched = value === {1'b1, 3'd0, 6'(expected.version), expected.line[5:0], expected.line[21:6]};
      if (!matched) begin
        fail($sformatf("log entry %h for the store conflict of v%0d to line %h at cycle %0d", value, expected.version,
                       expected.line, expected.cycle));
      end
    end
    else begin
      matched = kind >= 1 && kind <= 3 && value[27:22] == 6'(expected.version);
      if (!matched) begin
        fail($sformatf("log entry %h for the report of v%0d at cycle %0d", value, expected.version, expected.cycle));
      end
      pulses[expected.cycle].logged = 1;
      pulses[expected.cycle].entry = value;
    end
    if (kind <= 3) begin
      log_kinds[kind]++;
    end
    return matched;
  endfunction

  // the kind and line of the log entry against the pulse and the model: the oldest speculative version for kinds 1
  // and 2, the probed or missing line, and the owner of the youngest live copy in the set for kind 3
  function automatic void judge_report(int pulse_cycle);
    pulse_t pulse;
    int kind;
    int id;
    int younger;
    logic [5:0] set;
    logic [15:0] tag;
    bit oldest;
    string what;
    pulse = pulses[pulse_cycle];
    pulses.delete(pulse_cycle);
    if (!pulse.logged) begin
      return;
    end
    id = pulse.id;
    kind = pulse.entry[30:28];
    if (kind < 1 || kind > 3) begin
      return;
    end
    set = pulse.entry[21:16];
    tag = pulse.entry[15:0];
    what = $sformatf("kind %0d report of v%0d at cycle %0d", kind, id, pulse_cycle);
    if (!model.is_active(id)) begin
      fail($sformatf("%s: v%0d is not active %0d cycles before the pulse", what, id, REPORT_LATE_CYCLES));
      return;
    end
    oldest = model.older_active(id) <= 1 && (!pulse.early_active || pulse.early_older >= 1);
    if (pulse.miss) begin
      if (kind != 2 || {set, tag} !== {pulse.miss_line[5:0], pulse.miss_line[21:6]}) begin
        fail($sformatf("%s: the pulse came with the response of the miss of v%0d to line %h", what, pulse.requester,
                       pulse.miss_line));
      end
      if (pulse.miss_hit) begin
        fail($sformatf("%s: the access of v%0d to line %h in the pulse cycle hit", what, pulse.requester,
                       pulse.miss_line));
      end
      if (model.sequence_of[pulse.requester] >= model.sequence_of[id]) begin
        fail($sformatf("%s: the missing version v%0d is not older than the version reported", what, pulse.requester));
      end
      if (!oldest) begin
        fail($sformatf("%s: v%0d is not the oldest speculative version", what, id));
      end
    end
    else begin
      case (kind)
        1: begin
          if (!pulse.probing || {set, tag} !== {pulse.probe_line[5:0], pulse.probe_line[21:6]}) begin
            fail($sformatf("%s: no probe of set %0d tag %h outstanding", what, set, tag));
          end
          if (!oldest && !model.is_doomed_before(id, pulse_cycle)) begin
            fail($sformatf("%s: v%0d is neither the oldest speculative version nor reported before", what, id));
          end
        end
        2: begin
          if (!oldest) begin
            fail($sformatf("%s: v%0d is not the oldest speculative version", what, id));
          end
        end
        3: begin
          if (!model.holds_copy(id, set, tag)) begin
            fail($sformatf("%s: v%0d wrote no word of set %0d tag %h", what, id, set, tag));
          end
          younger = model.younger_copy_owner(id, set, pulse_cycle, pulse_cycle - REPORT_EARLY_CYCLES);
          if (younger >= 0) begin
            fail($sformatf("%s: v%0d holds a younger copy in set %0d", what, younger, set));
          end
        end
        default: ;
      endcase
    end
    reports_judged[kind]++;
    reports_near_squash_of_kind[kind] += pulse.near_squash;
  endfunction

  function automatic bit traced(logic [33:0] line);
    return trace && (trace_all_lines || line == trace_line);
  endfunction

  function automatic void judge_access(event_t entry);
    request_t request;
    logic [33:0] line;
    request = entry.request;
    line = request.address[39:6];
    if (traced(line)) begin
      $display("trace %0d: %s %h v%0d mask %h wdata %h -> hit %b violation %b data %h (L2 state %0d)", entry.cycle,
               request.store ? "store" : "load", request.address, request.version, request.mask, request.wdata, entry.hit,
               entry.violation, entry.data, entry.directory);
    end
    if (entry.hit && entry.directory == LINE_INVALID) begin
      fail($sformatf("access to %h hit on a line that L2 had not granted", request.address));
    end
    if (request.store) begin
      if (entry.hit && entry.directory != LINE_EXCLUSIVE) begin
        fail($sformatf("store to %h hit on a line that L2 had not granted exclusive", request.address));
      end
      void'(model.check_store(request.version, request.address, request.wdata, request.mask, entry.hit, entry.violation,
                              entry.data, entry.strict));
      if (entry.hit && measuring) begin
        accountable_held += 3;
      end
    end
    else begin
      model.check_load(request.version, request.address, entry.data, entry.hit, entry.violation);
    end
    if (!entry.hit && measuring) begin
      bit legitimate;
      legitimate = 0;
      if (line_request_cycle.exists(line) && line_request_cycle[line] <= entry.cycle + 16) begin
        if (!line_fill_cycle.exists(line) || line_fill_cycle[line] < line_request_cycle[line] ||
            line_fill_cycle[line] + 8 >= entry.cycle) begin
          legitimate = 1;
        end
      end
      if (!legitimate) begin
        no_effect_lost++;
      end
    end
  endfunction

  // next drives of every bench channel on the core clock
  function automatic void drive_core();
    bit gap;
    logic [33:0] filler;
    // lsu port
    if (!presenting && lsu_queue.size() > 0) begin
      if (cycle + 1 >= last_accept_cycle + lsu_queue[0].gap) begin
        presented = lsu_queue.pop_front();
        presenting = 1;
      end
    end
    drive_lsu_valid <= presenting;
    if (presenting) begin
      lsu_req_addr <= presented.address;
      lsu_req_version <= presented.version[5:0];
      lsu_req_store <= presented.store;
      lsu_req_wdata <= presented.wdata;
      lsu_req_mask <= presented.mask;
    end
    else begin
      lsu_req_addr <= 40'(random_wide());
      lsu_req_wdata <= random_wide();
    end

    // version commands, in the order start, commit, squash
    drive_start_valid <= 0;
    drive_commit_valid <= 0;
    drive_squash_valid <= 0;
    if (start_wanted > 0 && versions_synced && issued_state[next_start_id] == VERSION_FREE &&
        version_free[next_start_id] === 1'b1) begin
      drive_start_valid <= 1;
      version_start_id <= next_start_id[5:0];
      issued_state[next_start_id] = VERSION_ACTIVE;
      issued_sequence[next_start_id] = next_sequence;
      issued_start_cycle[next_start_id] = cycle;
      report_pending[next_start_id] = 0;
      issued_live.push_back(next_start_id);
      last_started_id = next_start_id;
      next_sequence++;
      next_start_id = (next_start_id + 1) % 64;
      start_wanted--;
    end
    // no commit of a reported version, from the cycle after the pulse until its squash
    while (commit_at_cycle.size() > 0 && commit_at_cycle[0] <= cycle + 1) begin
      int id;
      id = commit_at_id.pop_front();
      if (commit_at_cycle.pop_front() == cycle + 1 && !report_pending[id] && issued_state[id] == VERSION_ACTIVE) begin
        commit_queue.push_front(id);
      end
    end
    if (commit_queue.size() > 0) begin
      int id;
      id = commit_queue.pop_front();
      if (!report_pending[id]) begin
        drive_commit_valid <= 1;
        version_commit_id <= id[5:0];
        issued_commit(id);
        last_commit_cycle = cycle;
      end
    end
    for (int i = squash_at_cycle.size() - 1; i >= 0; i--) begin
      if (squash_at_cycle[i] <= cycle + 1) begin
        int id;
        id = squash_at_id[i];
        if (squash_at_cycle[i] == cycle + 1 && issued_state[id] == VERSION_ACTIVE && !report_pending[id] &&
            issued_head() != id) begin
          squash_queue.push_front(id);
          squash_closes_doom.push_front(0);
        end
        squash_at_cycle.delete(i);
        squash_at_id.delete(i);
      end
    end
    if (squash_queue.size() > 0) begin
      int id;
      bit closes;
      id = squash_queue.pop_front();
      closes = squash_closes_doom.pop_front();
      drive_squash_valid <= 1;
      version_squash_id <= id[5:0];
      issued_squash(id);
      if (closes) begin
        model.close_doom(next_sequence - 1);
      end
    end

    // L2 request and write-back readiness, with long stalls now and then
    if (req_stall_cycles > 0) begin
      req_stall_cycles--;
      drive_l2_req_ready <= 0;
    end
    else begin
      if (random_below(1000) < stall_percent_per_mille) begin
        req_stall_cycles = 20 + random_below(150);
      end
      drive_l2_req_ready <= random_below(100) < req_ready_percent;
    end
    if (wb_stall_cycles > 0) begin
      wb_stall_cycles--;
      drive_l2_wb_ready <= 0;
    end
    else begin
      if (random_below(1000) < stall_percent_per_mille) begin
        wb_stall_cycles = 10 + random_below(80);
      end
      drive_l2_wb_ready <= random_below(100) < wb_ready_percent;
    end
    if (wb_beat_limit >= 0) begin
      drive_l2_wb_ready <= wb_beat_limit > 0;
    end

    // fill channel: one message at a time, fills wait for a probe of their line
    if (!fill_sending) begin
      for (int i = 0; i < fill_queue.size(); i++) begin
        if (fill_queue[i].ready_cycle <= cycle && (fill_queue[i].ack ? !hold_acks : !hold_fills) &&
            (fill_queue[i].ack || !probe_holds_line(fill_queue[i].line))) begin
          fill_current = fill_queue[i];
          fill_queue.delete(i);
          fill_sending = 1;
          fill_beat = 0;
          fill_snapshot = l2_line(fill_current.line);
          break;
        end
      end
    end
    gap = random_below(100) < fill_gap_percent;
    if (fill_sending && (l2_fill_valid || !gap)) begin
      drive_fill_valid <= 1;
      l2_fill_data <= fill_snapshot[128*fill_beat +: 128];
      l2_fill_id <= fill_current.id[2:0];
      l2_fill_last <= fill_current.ack || fill_beat == 3;
      l2_fill_exclusive <= fill_current.exclusive;
    end
    else begin
      drive_fill_valid <= 0;
      l2_fill_data <= random_wide();
    end

    // probe channel
    if (!probe_presenting && (!probe_outstanding || probe_overlap) && probe_queue.size() > 0) begin
      if (probe_legal(probe_queue[0].line)) begin
        probe_offered = probe_queue.pop_front();
        probe_presenting = 1;
        probe_present_cycle = cycle;
      end
    end
    drive_probe_valid <= probe_presenting;
    filler = 34'(random_next());
    l2_probe_addr <= probe_presenting ? probe_offered.line : filler;
    l2_probe_invalidate <= probe_offered.invalidate;
  endfunction

  // a squash of the oldest speculative version, which a probe of a line that a live speculative version has read
  // reports. With the engine idle the pulse comes 8 or 9 cycles after the handshake, so squashes 6 to 8 cycles after
  // it meet the report's check from the pulse cycle to three cycles before it.
  function automatic void plan_report_squash();
    int head;
    int id;
    head = issued_head();
    id = head >= 0 ? issued_younger(head) : -1;
    if (id >= 0) begin
      squash_at_cycle.push_back(cycle + 6 + random_below(3));
      squash_at_id.push_back(id);
    end
  endfunction

  // an aimed access of the kind 3 phase is a whole store of the youngest version to four lines of one set in turn,
  // whose copies fill the set so that a load of the head of a fifth line there finds no room, or that load. In the
  // kind 2 phase it is a load of the youngest version or of the head over ten lines of another set, where a miss of
  // the head evicts a line that a speculative version has read.
  function automatic void aim_request(inout request_t request);
    int head;
    int youngest;
    if (random_below(100) >= aim_percent) begin
      return;
    end
    head = issued_head();
    youngest = issued_youngest();
    request.version = youngest != head && random_below(100) >= AIM_HEAD_PERCENT ? youngest : head;
    request.store = 0;
    if (aim_kind == 2) begin
      request.address = crowd_lines[random_below(crowd_lines.size())] | 40'(random_below(4) << 4);
    end
    else if (request.version == head) begin
      request.address = copy_lines[4] | 40'(random_below(4) << 4);
    end
    else begin
      request.address = copy_lines[copy_turn % 4] | 40'(random_below(4) << 4);
      request.store = 1;
      request.mask = 16'hFFFF;
      copy_turn++;
    end
  endfunction

  // a squash of the oldest speculative version near the report of a miss of the head in the crowded set, from the
  // cycle after the acceptance to the pulse 4 cycles after it, so that the miss's check of the registered squash
  // either suppresses the report or leaves it to be ignored
  function automatic void plan_aimed_squash(logic [39:0] address);
    int id;
    if (aim_kind != 2 || address[11:6] != crowd_lines[0][11:6]) begin
      return;
    end
    id = issued_younger(issued_head());
    if (id >= 0 && random_below(100) < AIM_SQUASH_PERCENT) begin
      squash_at_cycle.push_back(cycle + 1 + random_below(4));
      squash_at_id.push_back(id);
    end
  endfunction

  // random traffic of several versions
  function automatic void generate_traffic();
    request_t request;
    int head;
    int active;
    int id;
    int draw_start;
    int draw_squash;
    int draw_probe;
    int draw_access;
    int draw_commit;
    if (!versions_synced) begin
      return;
    end
    active = issued_active_count();
    head = issued_head();
    draw_start = random_below(100);
    draw_squash = random_below(1000);
    draw_probe = random_below(1000);
    draw_access = random_below(100);
    draw_commit = random_below(1000);
    if (active + start_wanted < max_active && draw_start < 10) begin
      start_wanted++;
    end
    if (active > 1 && draw_squash < squash_per_mille) begin
      id = issued_random_active();
      if (id != head && id >= 0) begin
        squash_queue.push_back(id);
        squash_closes_doom.push_back(0);
      end
    end
    if (probe_queue.size() == 0 && draw_probe < probe_per_mille && working_lines.size() > 0) begin
      probe_t probe;
      logic [33:0] live[$];
      probe.line = working_lines[random_below(working_lines.size())][39:6];
      probe.invalidate = random_below(2);
      probe.aimed = 0;
      if (aim_at_reports) begin
        foreach (speculative_reads[i]) begin
          id = speculative_reads[i].reader;
          if (issued_state[id] == VERSION_ACTIVE && issued_sequence[id] == speculative_reads[i].order && id != head) begin
            live.push_back(speculative_reads[i].line);
          end
        end
        if (live.size() > 0) begin
          probe.line = live[random_below(live.size())];
          probe.invalidate = 1;
          probe.aimed = 1;
        end
      end
      probe_queue.push_back(probe);
    end
    if (lsu_queue.size() == 0 && draw_access < access_percent && working_lines.size() > 0) begin
      id = issued_random_active();
      if (id < 0) begin
        return;
      end
      request.address = working_lines[random_below(working_lines.size())];
      request.address[5:4] = 2'(random_below(4));
      request.address[3:0] = 4'(random_below(16));
      request.version = id;
      request.store = random_below(100) < store_percent;
      request.wdata = random_wide();
      case (random_below(6))
        0, 1: request.mask = 16'hFFFF;
        2: request.mask = 16'h00FF;
        3: request.mask = 16'hFF00;
        default: request.mask = 16'(random_next());
      endcase
      if (request.mask == 16'd0) begin
        request.mask = 16'h0F00;
      end
      if (aim_percent > 0) begin
        aim_request(request);
      end
      request.gap = 0;
      request.tag = next_tag++;
      lsu_queue.push_back(request);
    end

    // a core never commits a version with an access still to be sent
    head = issued_head();
    if (head >= 0 && !report_pending[head] && commit_queue.size() == 0 && cycle - last_commit_cycle >= 8 &&
        draw_commit < commit_per_mille &&
        !(presenting && presented.version == head) && !(lsu_queue.size() > 0 && lsu_queue[0].version == head)) begin
      commit_queue.push_back(head);
    end
  endfunction

  // the core clock edge
  always @(posedge core_clk) begin
    cycle++;
    model.core_edge(now_ps(), cycle);
    if (core_rst_n !== 1'b1) begin
      if (reset_edges == 0) begin
        core_reset_flush();
      end
      reset_edges++;
      core_reset_seen = 1;
      if (reset_edges > 2) begin
        check_reset_outputs();
      end
      drive_lsu_valid <= presenting;
      drive_start_valid <= 0;
      drive_commit_valid <= 0;
      drive_squash_valid <= 0;
    end
    else if (core_reset_seen) begin
      reset_edges = 0;
      release_edges++;
      if (!port_up) begin
        if (lsu_req_ready === 1'b1) begin
          port_up = 1;
          if (release_edges < 64) begin
            fail($sformatf("port ready %0d cycles after reset, before the tag sweep could finish", release_edges));
          end
        end
        else if (release_edges > 400 && !port_timeout_reported) begin
          fail("port not ready 400 cycles after reset");
          port_timeout_reported = 1;
        end
        if (release_edges < 64 && (l2_fill_ready === 1'b1 || l2_probe_ready === 1'b1)) begin
          fail("l2 fill or probe ready during the tag sweep");
        end
      end
      sample_lsu();
      sample_l2();
      sample_versions();
      process_events(cycle - LAG);
      if (generator_on) begin
        generate_traffic();
      end
      drive_core();
    end
  end

  // every acceptance answered exactly four cycles later, and no response without one
  logic [3:0] accepted_history;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      accepted_history <= 4'd0;
    end
    else begin
      if (lsu_resp_valid !== accepted_history[3]) begin
        fail($sformatf("lsu_resp_valid %b where an acceptance four cycles before is %b", lsu_resp_valid,
                       accepted_history[3]));
      end
      accepted_history <= {accepted_history[2:0], lsu_req_valid === 1'b1 && lsu_req_ready === 1'b1};
    end
  end

  // readies around a core reset, in rising core_clk edges counted from each change of core_rst_n. They fall at the
  // first edge after the fall. They rise together 66 whole cycles after the rise, and since the release lies between
  // two edges that is the 67th edge after it. A ready that rises at an edge is first sampled high at the next one.
  localparam int READY_RISE_CYCLES = 66;
  localparam int READY_RISE_EDGE = READY_RISE_CYCLES + 1;
  localparam int READY_RISE_BOUND = 400;
  localparam string READY_NAMES[3] = '{"lsu_req_ready", "l2_fill_ready", "l2_probe_ready"};
  realtime core_fall_time;
  realtime core_rise_time;
  int core_falls;
  int fall_edges;
  int rise_edges;
  bit readies_tracked;
  int ready_rise[3];
  logic [2:0] readies_at_fall;

  function automatic logic [2:0] readies_now();
    return {l2_probe_ready, l2_fill_ready, lsu_req_ready};
  endfunction

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    readies_at_fall = readies_now();
    core_falls++;
    fall_edges = 0;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    rise_edges = 0;
    readies_tracked = core_falls > 0;
    for (int i = 0; i < 3; i++) begin
      ready_rise[i] = -1;
    end
  end

  always @(posedge core_clk) begin
    logic [2:0] readies;
    readies = readies_now();
    if (core_falls > 0 && core_rst_n !== 1'b1) begin
      if ($realtime == core_fall_time) begin
        fail("bench: core_rst_n fell at a rising edge of core_clk");
      end
      fall_edges++;

      // registered outputs keep their value until the first edge, except before the first reset has acted
      if (fall_edges == 1 && core_falls > 1 && readies !== readies_at_fall) begin
        fail($sformatf("readies changed from %b to %b between the fall of core_rst_n and the next core_clk edge (core reset %0d)",
                       readies_at_fall, readies, core_falls));
      end
      if (fall_edges >= 2) begin
        for (int i = 0; i < 3; i++) begin
          if (readies[i] !== 1'b0) begin
            fail($sformatf("%s %b at core_clk edge %0d after core_rst_n fell (core reset %0d)", READY_NAMES[i], readies[i],
                           fall_edges, core_falls));
          end
        end
      end
    end
    else if (readies_tracked) begin
      if ($realtime == core_rise_time) begin
        fail("bench: core_rst_n rose at a rising edge of core_clk");
      end
      rise_edges++;
      for (int i = 0; i < 3; i++) begin
        if (ready_rise[i] < 0 && readies[i] === 1'b1) begin
          ready_rise[i] = rise_edges - 1;
          if (ready_rise[i] != READY_RISE_EDGE) begin
            fail($sformatf("%s rose at core_clk edge %0d after core_rst_n rose, %0d cycles after it, not at edge %0d (core reset %0d)",
                           READY_NAMES[i], ready_rise[i], ready_rise[i] - 1, READY_RISE_EDGE, core_falls));
          end
        end
        else if (ready_rise[i] < 0 && readies[i] !== 1'b0) begin
          fail($sformatf("%s %b at core_clk edge %0d after core_rst_n rose (core reset %0d)", READY_NAMES[i], readies[i],
                         rise_edges, core_falls));
        end
        else if (ready_rise[i] < 0 && rise_edges == READY_RISE_BOUND) begin
          fail($sformatf("%s still low %0d core_clk edges after core_rst_n rose (core reset %0d)", READY_NAMES[i],
                         READY_RISE_BOUND, core_falls));
        end
      end
      if (rise_edges >= READY_RISE_BOUND || (ready_rise[0] >= 0 && ready_rise[1] >= 0 && ready_rise[2] >= 0)) begin
        readies_tracked = 0;
      end
    end
  end

  // length of every reset, at least 32 core_clk and 16 fabric_clk cycles
  localparam string RESET_NAMES[2] = '{"core_rst_n", "fabric_rst_n"};
  longint reset_start_ps[2] = '{-1, -1};
  longint reset_shortest_ps[2];
  longint reset_longest_ps[2];
  int reset_pulses[2];

  function automatic void reset_ended(int which);
    longint length_ps;
    if (reset_start_ps[which] < 0) begin
      return;
    end
    length_ps = now_ps() - reset_start_ps[which];
    reset_start_ps[which] = -1;
    reset_pulses[which]++;
    if (reset_pulses[which] == 1 || length_ps < reset_shortest_ps[which]) begin
      reset_shortest_ps[which] = length_ps;
    end
    if (length_ps > reset_longest_ps[which]) begin
      reset_longest_ps[which] = length_ps;
    end
    if (length_ps < reset_ps) begin
      fail($sformatf("%s held low for %.3f ns, under the minimum of %.3f ns", RESET_NAMES[which], length_ps / 1000.0,
                     reset_ps / 1000.0));
    end
  endfunction

  // reset edges are kept a few picoseconds clear of the rising edges of both clocks, since a reset that changes at
  // an edge is a race, taken at that edge or the next
  localparam longint EDGE_CLEARANCE_PS = 10;

  function automatic bit near_rising_edge();
    longint now;
    longint core_last_ps;
    now = now_ps();
    core_last_ps = core_rise_ps.size() > 0 ? core_rise_ps[core_rise_ps.size() - 1] : -core_period_ps;
    return now - core_last_ps < EDGE_CLEARANCE_PS || core_next_rise_ps - now < EDGE_CLEARANCE_PS ||
           now - fabric_last_rise_ps < EDGE_CLEARANCE_PS || fabric_next_rise_ps - now < EDGE_CLEARANCE_PS;
  endfunction

  int reset_edges_moved;

  task automatic set_resets(bit core, bit fabric, logic level);
    if (near_rising_edge()) begin
      reset_edges_moved++;
    end
    while (near_rising_edge()) begin
      #0.001;
    end
    if (core) begin
      core_rst_n = level;
    end
    if (fabric) begin
      fabric_rst_n = level;
    end
  endtask

  // from an assertion at since_ps, the minimum length taken up to a falling core_clk edge
  task automatic wait_reset_length(longint since_ps);
    while (now_ps() - since_ps < reset_ps) begin
      @(negedge core_clk);
    end
  endtask

  always @(negedge core_rst_n) begin
    reset_start_ps[0] = now_ps();
  end

  always @(posedge core_rst_n) begin
    reset_ended(0);
  end

  always @(negedge fabric_rst_n) begin
    reset_start_ps[1] = now_ps();
  end

  always @(posedge fabric_rst_n) begin
    reset_ended(1);
  end

  // AHB master on the fabric clock
  int fabric_reset_edges;
  bit fabric_reset_reported;
  bit idle_reads_stop;
  bit ahb_busy;
  realtime last_address_time;
  int fabric_releases;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      fabric_reset_edges++;
    end
    else begin
      fabric_reset_edges = 0;
      fabric_reset_reported = 0;
    end
  end

  // CONFIG writes as the port takes them, handed to the model at the edge that ends the data phase. The port takes
  // transfers from the third fabric_clk edge after fabric_rst_n rises, and a write that meets either reset is lost.
  int fabric_open_edges;
  bit config_data_phase;
  longint config_end_ps;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      fabric_open_edges = 0;
      config_data_phase = 0;
    end
    else begin
      fabric_open_edges++;
      if (config_data_phase && ahb_hreadyout === 1'b1) begin
        config_data_phase = 0;
        if (ahb_hresp === 1'b0 && core_rst_n === 1'b1) begin
          config_end_ps = now_ps();
          model.config_write(ahb_hwdata[1:0], config_end_ps);
        end
      end
      if (fabric_open_edges >= 3 && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 &&
          ahb_hwrite === 1'b1 && ahb_hsize === 3'd2 && ahb_haddr[11:2] == 10'h001) begin
        config_data_phase = 1;
      end
    end
  end

  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    if (model != null) begin
      model.config_reset(now_ps());
    end
  end

  // debug print of the AHB port
  always @(negedge fabric_clk) begin
    if (trace_ahb) begin
      $display("trace ahb %0t: rst %b sel %b trans %0d addr %h write %b wdata %h | readyout %b resp %b rdata %h irq %b", $time,
               fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata,
               ahb_irq);
    end
  end

  // outputs in fabric reset, from its first edge on, since the port's registers clear at that edge
  always @(negedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1 && fabric_reset_edges > 0 && !fabric_reset_reported) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0 || ahb_irq !== 1'b0) begin
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h irq %b", ahb_hreadyout, ahb_hresp, ahb_hrdata,
                       ahb_irq));
        fabric_reset_reported = 1;
      end
    end
  end

  // the master drives and samples at the falling edge, clear of the slave's own edge
  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    bit first_error_cycle;
    if (ahb_busy) begin
      fail("bench: two AHB transfers started at once");
    end
    ahb_busy = 1;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
    end
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'(random_next());
    last_address_time = $realtime;
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 32'(random_next());
    ahb_hwdata = wdata;
    waited = 0;
    first_error_cycle = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) begin
        first_error_cycle = 1;
      end
      @(negedge fabric_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB transfer to %h never completed", address));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (error && !first_error_cycle && fabric_rst_n === 1'b1) begin
      fail($sformatf("ERROR response to %h not in two cycles", address));
    end
    ahb_busy = 0;
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata, output bit error);
    ahb_access(0, address, 3'd2, 32'd0, rdata, error);
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    ahb_access(1, address, 3'd2, wdata, unused, error);
  endtask

  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] care, input string what);
    logic [31:0] value;
    bit error;
    ahb_read(address, value, error);
    if (error) begin
      fail($sformatf("%s: read of %h answered ERROR", what, address));
    end
    else if ((value & care) !== (expected & care)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, value, expected & care));
    end
  endtask

  // test helpers on the core clock
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  // a wait for an effect that crosses between the domains, counted on both clocks
  task automatic wait_crossing(int count, int fabric_count);
    fork
      wait_cycles(count);
      repeat (fabric_count) begin
        @(negedge fabric_clk);
      end
    join
  endtask

  task automatic wait_port();
    int waited;
    waited = 0;
    while (!(port_up && versions_synced)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("port never came up");
        break;
      end
    end
  endtask

  function automatic int issue(logic [39:0] address, int version, bit store, logic [127:0] wdata, logic [15:0] mask, int gap);
    request_t request;
    request.address = address;
    request.version = version;
    request.store = store;
    request.wdata = wdata;
    request.mask = mask;
    request.gap = gap;
    request.tag = next_tag++;
    lsu_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic wait_result(int tag);
    int waited;
    waited = 0;
    while (!result_hit.exists(tag)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("access of tag %0d never answered", tag));
        result_hit[tag] = 0;
        result_violation[tag] = 0;
        result_data[tag] = 0;
        break;
      end
    end
  endtask

  // repeats an access until it takes effect
  task automatic access_until_hit(logic [39:0] address, int version, bit store, logic [127:0] wdata, logic [15:0] mask,
                                  output int tag);
    for (int attempt = 0; attempt < 40; attempt++) begin
      tag = issue(address, version, store, wdata, mask, 0);
      wait_result(tag);
      if (result_hit[tag]) begin
        return;
      end
      wait_cycles(8 + attempt * 4);
    end
    fail($sformatf("%s of %h by v%0d never took effect", store ? "store" : "load", address, version));
  endtask

  task automatic load_hit(logic [39:0] address, int version);
    int tag;
    access_until_hit(address, version, 0, 128'd0, 16'd0, tag);
  endtask

  task automatic store_hit(logic [39:0] address, int version, logic [127:0] wdata, logic [15:0] mask);
    int tag;
    access_until_hit(address, version, 1, wdata, mask, tag);
  endtask

  task automatic start_version(output int id);
    int waited;
    start_wanted++;
    waited = 0;
    while (start_wanted > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("no version became free to start");
        break;
      end
    end
    id = last_started_id;
    wait_cycles(2);
  endtask

  task automatic commit_version(int id);
    commit_queue.push_back(id);
    while (commit_queue.size() > 0) begin
      @(negedge core_clk);
    end
    wait_cycles(2);
  endtask

  task automatic squash_version(int id);
    squash_queue.push_back(id);
    squash_closes_doom.push_back(0);
    while (squash_queue.size() > 0) begin
      @(negedge core_clk);
    end
    wait_cycles(2);
  endtask

  task automatic release_held_squashes();
    hold_report_squashes = 0;
    while (held_squashes.size() > 0) begin
      int id;
      id = held_squashes.pop_front();
      if (issued_state[id] == VERSION_ACTIVE) begin
        squash_queue.push_front(id);
        squash_closes_doom.push_front(1);
      end
      else begin
        model.close_doom(next_sequence - 1);
      end
    end
  endtask

  // commit or squash every version the bench has started; a reported head waits for its squash
  task automatic retire_all();
    int head;
    wait_cycles(8);
    head = issued_head();
    while (head >= 0) begin
      if (report_pending[head]) begin
        release_held_squashes();
        wait_cycles(1);
      end
      else begin
        commit_version(head);
      end
      head = issued_head();
    end
  endtask

  task automatic probe_line(logic [33:0] line, bit invalidate);
    probe_t probe;
    int answered;
    int waited;
    probe.line = line;
    probe.invalidate = invalidate;
    answered = probes_answered;
    probe_queue.push_back(probe);
    waited = 0;
    while (probes_answered == answered) begin
      @(negedge core_clk);
      waited++;
      if (waited > PROBE_BOUND + 2000) begin
        fail($sformatf("probe of %h never answered", line));
        break;
      end
    end
  endtask

  task automatic quiesce();
    int waited;
    waited = 0;
    while (lsu_queue.size() > 0 || presenting || inflight_tags.size() > 0 || events.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("traffic never drained");
        break;
      end
    end
  endtask

  function automatic logic [39:0] line_address(int set, int tag);
    return {tag[27:0], set[5:0], 6'd0};
  endfunction

  function automatic int reports_of(int id, int since);
    int count;
    count = 0;
    foreach (report_cycles[i]) begin
      if (report_cycles[i] >= since && report_ids[i] == id) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_report_since(int since);
    foreach (report_cycles[i]) begin
      if (report_cycles[i] >= since) begin
        return report_ids[i];
      end
    end
    return -1;
  endfunction

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // named cases, each judged on the errors found until its traffic has been checked
  string case_name;
  int case_errors;

  task automatic case_begin(string name);
    case_name = name;
    case_errors = model.error_count;
  endtask

  // for cases that leave traffic running
  task automatic case_end_running();
    wait_cycles(LAG + 8);
    $display("CASE %s %s", case_name, model.error_count == case_errors ? "pass" : "FAIL");
    case_name = "";
  endtask

  task automatic case_end();
    quiesce();
    wait_cycles(LAG + 8);
    $display("CASE %s %s", case_name, model.error_count == case_errors ? "pass" : "FAIL");
    case_name = "";
  endtask

  // two accesses with a fixed distance between their acceptances, retried until the distance holds; a load of the
  // head fills the cycle between them, because an idle cycle hands the port to the sweeper
  task automatic issue_pair(logic [39:0] first_address, int first_version, bit first_store, logic [127:0] first_data,
                            logic [15:0] first_mask, logic [39:0] second_address, int second_version, bit second_store,
                            logic [127:0] second_data, logic [15:0] second_mask, int gap, string what,
                            output int first_tag, output int second_tag);
    for (int attempt = 0; attempt < 6; attempt++) begin
      first_tag = issue(first_address, first_version, first_store, first_data, first_mask, 0);
      if (gap == 2) begin
        void'(issue(first_address ^ 40'h30, issued_head(), 0, 128'd0, 16'd0, 1));
      end
      second_tag = issue(second_address, second_version, second_store, second_data, second_mask, 1);
      wait_result(second_tag);
      wait_result(first_tag);
      if (result_accept[second_tag] - result_accept[first_tag] == gap && result_hit[first_tag] && result_hit[second_tag]) begin
        return;
      end
      wait_cycles(20);
    end
    fail($sformatf("%s: accesses never both took effect %0d cycles apart (hit %b %b, distance %0d)", what, gap,
                   result_hit[first_tag], result_hit[second_tag], result_accept[second_tag] - result_accept[first_tag]));
  endtask

  task automatic start_versions(int count, output int ids[4]);
    for (int i = 0; i < count; i++) begin
      start_version(ids[i]);
    end
  endtask

  // R1: a read bit written in S3 while a store reads the row in S1
  task automatic directed_r1();
    int v[4];
    int first;
    int second;
    logic [39:0] line;
    logic [39:0] word;
    case_begin("r1_load_then_store");
    start_versions(4, v);
    line = line_address(5, 16'h1101);
    load_hit(line, v[0]);
    for (int gap = 2; gap >= 1; gap--) begin
      word = line | 40'((gap - 1) << 4);
      issue_pair(word, v[3], 0, 128'd0, 16'd0, word, v[1], 1, random_wide(), 16'hFFFF, gap, "R1 load then store",
                 first, second);
      expect_true(result_violation[second] === 1'b1, $sformatf("R1: store %0d cycles behind a younger load not flagged", gap));
    end
    squash_version(v[2]);
    case_end();
    case_begin("r1_two_stores_one_version");
    line = line_address(6, 16'h1102);
    load_hit(line, v[0]);
    issue_pair(line, v[1], 1, random_wide(), 16'h00FF, line | 40'h10, v[1], 1, random_wide(), 16'hFFFF, 2,
               "R1 two stores of one version", first, second);
    load_hit(line, v[1]);
    load_hit(line | 40'h10, v[1]);
    retire_all();
    case_end();
  endtask

  // R2: two misses in one set with fills in both orders, and a probe between a miss and its fill
  task automatic directed_r2();
    int v[4];
    int tag;
    logic [39:0] lines[6];
    case_begin("r2_two_misses_one_set");
    start_versions(1, v);
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_address(9, 16'h1201 + i);
    end
    for (int order = 0; order < 2; order++) begin
      latency_override.push_back(order == 0 ? 50 : 8);
      latency_override.push_back(order == 0 ? 8 : 50);
      void'(issue(lines[2*order], v[0], 0, 128'd0, 16'd0, 0));
      tag = issue(lines[2*order + 1], v[0], 0, 128'd0, 16'd0, 0);
      wait_result(tag);
      wait_cycles(90);
      for (int i = 0; i < 2; i++) begin
        tag = issue(lines[2*order + i], v[0], 0, 128'd0, 16'd0, 0);
        wait_result(tag);
        expect_true(result_hit[tag], $sformatf("R2: line %0d of two misses in one set lost after its fill", i));
      end
    end

    // two misses of the head in one set, accepted exactly one, two and three cycles apart
    for (int distance = 1; distance <= 3; distance++) begin
      for (int attempt = 0; attempt < 6; attempt++) begin
        logic [39:0] first;
        logic [39:0] second;
        int first_tag;
        int second_tag;
        first = line_address(44 + 6 * (distance - 1) + attempt, 16'h1230 + distance);
        second = line_address(44 + 6 * (distance - 1) + attempt, 16'h1238 + distance);
        first_tag = issue(first, v[0], 0, 128'd0, 16'd0, 0);
        for (int i = 1; i < distance; i++) begin
          void'(issue(lines[0], v[0], 0, 128'd0, 16'd0, 1));
        end
        second_tag = issue(second, v[0], 0, 128'd0, 16'd0, 1);
        wait_result(second_tag);
        wait_result(first_tag);
        wait_cycles(80);
        if (result_accept[second_tag] - result_accept[first_tag] == distance && !result_hit[first_tag] &&
            !result_hit[second_tag]) begin
          tag = issue(first, v[0], 0, 128'd0, 16'd0, 0);
          wait_result(tag);
          expect_true(result_hit[tag], $sformatf("R2: first of two misses %0d cycles apart lost after the fills", distance));
          tag = issue(second, v[0], 0, 128'd0, 16'd0, 0);
          wait_result(tag);
          expect_true(result_hit[tag], $sformatf("R2: second of two misses %0d cycles apart lost after the fills", distance));
          break;
        end
        expect_true(attempt < 5, $sformatf("R2: two misses never accepted %0d cycles apart", distance));
      end
    end
    case_end();

    // a load of another version to the reserved victim of the head's miss replays, so that its read is not lost with
    // the line
    case_begin("r2_load_of_reserved_victim");
    begin
      int others[4];
      logic [39:0] full[9];
      int store_tag;
      start_versions(1, others);
      for (int i = 0; i < 9; i++) begin
        full[i] = line_address(62, 16'h1260 + i);
      end
      for (int i = 0; i < 8; i++) begin
        load_hit(full[i], v[0]);
      end
      hold_fills = 1;
      tag = issue(full[8], v[0], 0, 128'd0, 16'd0, 0);
      wait_result(tag);
      for (int i = 0; i < 4; i++) begin
        tag = issue(full[0] | 40'(i << 4), others[0], 0, 128'd0, 16'd0, 0);
        wait_result(tag);
        expect_true(!result_hit[tag], "R2: load of another version hit the reserved victim of the head's miss");
      end
      hold_fills = 0;
      wait_cycles(60);
      load_hit(full[0], others[0]);
      access_until_hit(full[0], v[0], 1, random_wide(), 16'hFFFF, store_tag);
      expect_true(result_violation[store_tag] === 1'b1, "R2: store of the head over a younger read not flagged");
      squash_version(others[0]);
    end
    case_end();
    case_begin("r2_probe_between_miss_and_fill");
    store_hit(lines[4], v[0], random_wide(), 16'hFFFF);
    latency_override.push_back(120);
    tag = issue(lines[5], v[0], 0, 128'd0, 16'd0, 0);
    wait_result(tag);
    probe_line(lines[4][39:6], 1);
    wait_cycles(150);
    tag = issue(lines[5], v[0], 0, 128'd0, 16'd0, 0);
    wait_result(tag);
    expect_true(result_hit[tag], "R2: fill after a probe in the same set lost");
    tag = issue(lines[4], v[0], 0, 128'd0, 16'd0, 0);
    wait_result(tag);
    expect_true(!result_hit[tag], "R2: line invalidated by a probe came back");
    load_hit(lines[4], v[0]);
    retire_all();
    case_end();
  endtask

  // R3 and R4: copy allocation in flight, and forwarding that follows the way choice
  task automatic directed_r3_r4();
    int v[4];
    int first;
    int second;
    logic [39:0] line;
    logic [127:0] value;
    case_begin("r3_store_then_load_other_version");
    start_versions(3, v);
    line = line_address(12, 16'h1301);
    load_hit(line, v[0]);
    value = random_wide();
    issue_pair(line, v[1], 1, value, 16'hFFFF, line, v[2], 0, 128'd0, 16'd0, 1, "R3 store then younger load", first, second);
    expect_true(result_data[second] === value, "R3: load one cycle behind a store of an older version missed its data");
    case_end();
    case_begin("r3_back_to_back_stores_new_line");
    line = line_address(12, 16'h1302);
    load_hit(line, v[0]);
    issue_pair(line, v[2], 1, random_wide(), 16'hFFFF, line | 40'h20, v[2], 1, random_wide(), 16'hFFFF, 1,
               "R3 back-to-back stores to a new line", first, second);
    load_hit(line, v[2]);
    load_hit(line | 40'h20, v[2]);
    case_end();

    // three stores of different versions that need new copies are offered in consecutive cycles, and each takes an
    // entry of the pending-allocation table until its tag write. The port must refuse a store while the table could
    // overflow rather than take it and answer it without effect. Every store takes effect, and each copy keeps its
    // owner.
    case_begin("r3_allocation_table_full");
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [39:0] fresh[3];
      logic [127:0] values[3];
      int tags[3];
      for (int i = 0; i < 3; i++) begin
        fresh[i] = line_address(26 + i, 16'h1340 + attempt);
        load_hit(fresh[i], v[0]);
        values[i] = random_wide();
      end
      for (int i = 0; i < attempt; i++) begin
        void'(issue(fresh[0], v[0], 0, 128'd0, 16'd0, 0));
      end
      tags[0] = issue(fresh[0], v[1], 1, values[0], 16'hFFFF, 0);
      tags[1] = issue(fresh[1], v[2], 1, values[1], 16'hFFFF, 0);
      tags[2] = issue(fresh[2], v[0], 1, values[2], 16'hFFFF, 0);
      wait_result(tags[2]);
      for (int i = 0; i < 3; i++) begin
        expect_true(result_hit[tags[i]] === 1'b1,
                    $sformatf("R3: store %0d of three new copies, accepted %0d cycles after the first, took no effect",
                              i + 1, result_accept[tags[i]] - result_accept[tags[0]]));
      end
      void'(issue(fresh[0], v[0], 0, 128'd0, 16'd0, 0));
      void'(issue(fresh[1], v[0], 0, 128'd0, 16'd0, 0));
      void'(issue(fresh[1], v[1], 0, 128'd0, 16'd0, 0));
      void'(issue(fresh[0], v[0], 0, 128'd0, 16'd0, 0));
      void'(issue(fresh[1], v[1], 0, 128'd0, 16'd0, 0));
      void'(issue(fresh[0], v[2], 0, 128'd0, 16'd0, 0));
      wait_result(tags[2]);
      wait_cycles(10);
      for (int i = 0; i < 3; i++) begin
        load_hit(fresh[i], v[0]);
        load_hit(fresh[i], v[1]);
        load_hit(fresh[i], v[2]);
      end
    end
    case_end();

    // a store that needs a copy while the only invalid way of its set is reserved by a fill finds no free way
    case_begin("r3_copy_not_in_reserved_way");
    begin
      logic [39:0] full[8];
      int store_tag;
      for (int i = 0; i < 8; i++) begin
        full[i] = line_address(63, 16'h1360 + i);
      end
      for (int i = 0; i < 7; i++) begin
        load_hit(full[i], v[0]);
      end
      hold_fills = 1;
      store_tag = issue(full[7], v[0], 0, 128'd0, 16'd0, 0);
      wait_result(store_tag);
      for (int i = 0; i < 3; i++) begin
        store_tag = issue(full[i] | 40'h10, v[1], 1, random_wide(), 16'hFFFF, 0);
        wait_result(store_tag);
        expect_true(!result_hit[store_tag], "R3: store took a copy in the way reserved by a fill");
      end
      hold_fills = 0;
      wait_cycles(60);
      load_hit(full[7], v[0]);
      store_hit(full[0] | 40'h10, v[1], random_wide(), 16'hFFFF);
      load_hit(full[0] | 40'h10, v[1]);
      load_hit(full[7], v[1]);
    end
    case_end();
    case_begin("r4_younger_store_older_load");
    for (int gap = 1; gap <= 2; gap++) begin
      line = line_address(13, 16'h1310 + gap);
      load_hit(line, v[0]);
      value = random_wide();
      issue_pair(line, v[2], 1, value, 16'hFFFF, line, v[1], 0, 128'd0, 16'd0, gap, "R4 younger store then older load",
                 first, second);
      expect_true(result_data[second] !== value, $sformatf("R4: older load %0d cycles behind took a younger store", gap));
    end
    retire_all();
    case_end();
  endtask

  // R5: a partial store marks the word it completes as read
  task automatic directed_r5();
    int v[4];
    int tag;
    logic [39:0] line;
    case_begin("r5_partial_store_stale_bytes");
    start_versions(3, v);
    line = line_address(14, 16'h1401);
    load_hit(line, v[0]);
    store_hit(line, v[2], random_wide(), 16'h0F00);
    access_until_hit(line, v[1], 1, random_wide(), 16'hF000, tag);
    expect_true(result_violation[tag] === 1'b1, "R5: store over a younger partial store not flagged");
    squash_version(v[2]);
    retire_all();
    case_end();
  endtask

  // R6: read bits survive a fold, and a downgrade probe carries the head's store
  task automatic directed_r6();
    int v[4];
    int tag;
    int upgrades;
    logic [39:0] line;
    case_begin("r6_fold_keeps_read_bits");
    start_versions(3, v);
    line = line_address(15, 16'h1501);
    load_hit(line, v[0]);
    store_hit(line | 40'h10, v[0], random_wide(), 16'hFFFF);
    load_hit(line | 40'h10, v[2]);
    commit_version(v[0]);
    wait_cycles(600);
    access_until_hit(line | 40'h10, v[1], 1, random_wide(), 16'hFF00, tag);
    expect_true(result_violation[tag] === 1'b1, "R6: read through a folded copy not flagged");
    squash_version(v[2]);
    retire_all();
    case_end();
    case_begin("r6_downgrade_before_fold");
    start_versions(1, v);
    line = line_address(15, 16'h1502);
    load_hit(line, v[0]);
    store_hit(line | 40'h20, v[0], random_wide(), 16'hFFFF);
    strict_probe_head = 1;
    probe_line(line[39:6], 0);
    strict_probe_head = 0;
    expect_true(last_probe_answer_op == 1 && last_probe_answer_kept, "R6: downgrade of a line with the head's store not answered with data, kept");
    commit_version(v[0]);
    start_versions(1, v);
    upgrades = upgrades_seen;
    store_hit(line | 40'h20, v[0], random_wide(), 16'h00FF);
    expect_true(upgrades_seen > upgrades, "R6: store to a shared line made no upgrade request");
    load_hit(line | 40'h20, v[0]);
    retire_all();
    case_end();
  endtask

  // S1: a fold merges the halves by write bits
  task automatic directed_s1();
    int v[4];
    logic [39:0] line;
    case_begin("s1_fold_half_merge");
    start_versions(2, v);
    line = line_address(21, 16'h1601);
    load_hit(line, v[0]);
    store_hit(line, v[0], random_wide(), 16'hFF00);
    store_hit(line, v[1], random_wide(), 16'h00FF);
    commit_version(v[0]);
    commit_version(v[1]);
    wait_cycles(400);
    probe_line(line[39:6], 0);
    start_versions(1, v);
    load_hit(line, v[0]);
    retire_all();
    case_end();
  endtask

  // S2: only the head's miss evicts a line with live read bits, and it reports
  task automatic directed_s2();
    int v[4];
    int tag;
    int since;
    logic [39:0] lines[9];
    case_begin("s2_evict_live_read_bits");
    start_versions(2, v);
    for (int i = 0; i < 9; i++) begin
      lines[i] = line_address(20, 16'h1701 + i);
    end
    for (int i = 0; i < 8; i++) begin
      load_hit(lines[i], v[0]);
    end
    for (int i = 0; i < 8; i++) begin
      load_hit(lines[i], v[1]);
    end
    since = cycle;
    for (int attempt = 0; attempt < 4; attempt++) begin
      tag = issue(lines[8], v[1], 0, 128'd0, 16'd0, 0);
      wait_result(tag);
      expect_true(!result_hit[tag], "S2: speculative miss took a way in a set full of live read bits");
      wait_cycles(40);
    end
    expect_true(reports_of(v[1], since) == 0, "S2: speculative miss reported a violation");
    load_hit(lines[8], v[0]);
    wait_cycles(20);
    expect_true(reports_of(v[1], since) > 0, "S2: head's eviction of live read bits not reported");

    // read bits of the squashed reader may still flag until the sweeper rewrites them
    strict_no_false = 0;
    for (int i = 0; i < 8; i++) begin
      store_hit(lines[i], v[0], random_wide(), 16'hFFFF);
    end
    retire_all();
    strict_no_false = 1;
    case_end();
  endtask

  // S3: the head's own copies fill a set
  task automatic directed_s3();
    int v[4];
    int since;
    logic [39:0] lines[5];
    case_begin("s3_head_copies_fill_set");
    start_versions(1, v);
    since = reports;
    for (int i = 0; i < 5; i++) begin
      lines[i] = line_address(30, 16'h1801 + i);
    end
    for (int i = 0; i < 4; i++) begin
      load_hit(lines[i], v[0]);
      store_hit(lines[i] | 40'h10, v[0], random_wide(), 16'hFFFF);
    end
    store_hit(lines[4], v[0], random_wide(), 16'hFFFF);
    for (int i = 0; i < 5; i++) begin
      load_hit(lines[i] | 40'h10, v[0]);
    end
    expect_true(reports == since, "S3: head alone caused a violation report");
    retire_all();
    case_end();
  endtask

  // S4: a probe folds committed and head copies and drops speculative ones
  task automatic directed_s4();
    int v[4];
    int since;
    logic [39:0] line;
    case_begin("s4_probe_folds_and_drops");
    start_versions(3, v);
    line = line_address(33, 16'h1901);
    load_hit(line, v[0]);
    store_hit(line, v[0], random_wide(), 16'h00FF);
    store_hit(line | 40'h10, v[1], random_wide(), 16'hFFFF);
    load_hit(line | 40'h20, v[2]);
    since = cycle;
    strict_probe_head = 1;
    probe_line(line[39:6], 1);
    strict_probe_head = 0;
    wait_cycles(20);
    expect_true(reports_of(v[1], since) > 0, "S4: probe dropped a speculative copy without reporting");
    load_hit(line, v[0]);
    retire_all();
    case_end();
  endtask

  // S5: a start and a squash are seen by the access one cycle later
  task automatic directed_s5();
    int v[4];
    int id;
    int tag;
    int store_tag;
    logic [39:0] line;
    logic [127:0] value;
    case_begin("s5_version_start");
    start_versions(2, v);
    line = line_address(35, 16'h1A01);
    load_hit(line, v[0]);
    value = random_wide();
    store_hit(line, v[1], value, 16'hFFFF);
    wait_cycles(4);
    squash_queue.push_back(v[1]);
    squash_closes_doom.push_back(0);
    void'(issue(line, v[1], 0, 128'd0, 16'd0, 0));
    tag = issue(line, v[1], 0, 128'd0, 16'd0, 1);
    wait_result(tag);
    expect_true(result_data[tag] !== value, "S5: squashed copy visible to the access after the squash");
    id = next_start_id;
    value = random_wide();
    start_wanted++;
    while (start_wanted > 0) begin
      @(negedge core_clk);
    end
    store_tag = issue(line, id, 1, value, 16'hFFFF, 0);
    tag = issue(line, id, 0, 128'd0, 16'd0, 1);
    wait_result(tag);
    wait_result(store_tag);
    expect_true(!result_hit[store_tag] || !result_hit[tag] || result_data[tag] === value,
                "S5: store in the cycle after a start not seen by its version");
    retire_all();
    case_end();
  endtask

  // S6: back-to-back store hits through the store queue
  // a load one and two cycles behind a store of its version to the same word, in eight turns at each distance, so
  // that the load forwards from every store-queue entry
  task automatic directed_forward_each_entry();
    int v[4];
    int first;
    int second;
    logic [39:0] lines[2];
    logic [39:0] word;
    case_begin("forward_each_entry");
    start_versions(1, v);
    for (int i = 0; i < 2; i++) begin
      lines[i] = line_address(58 + i, 16'h1B11 + i);
      load_hit(lines[i], v[0]);
      store_hit(lines[i], v[0], random_wide(), 16'hFFFF);
    end
    wait_cycles(12);
    for (int gap = 1; gap <= 2; gap++) begin
      for (int turn = 0; turn < 8; turn++) begin
        word = lines[turn % 2] | 40'((turn / 2) << 4);
        issue_pair(word, v[0], 1, random_wide(), 16'hFFFF, word, v[0], 0, 128'd0, 16'd0, gap, "store then load",
                   first, second);
        wait_cycles(12);
      end
    end
    retire_all();
    case_end();
  endtask

  // a load one cycle behind a store of the head to the high half of word 3 of its copy in way 7. Write bit 7 of way 7
  // is the top bit of the write-bits row, and the load sees it only through the merge of the S3 write into the row
  // that it reads in S2. The other seven ways hold lines, so the copy can only take way 7.
  task automatic directed_store_then_load_way_7();
    int v[4];
    int first;
    int second;
    logic [39:0] lines[7];
    logic [39:0] word;
    logic [15:0] masks[3];
    case_begin("store_then_load_way_7");
    start_versions(1, v);
    empty_set(57);
    for (int i = 0; i < 7; i++) begin
      lines[i] = line_address(57, 16'h2B01 + i);
      load_hit(lines[i], v[0]);
    end
    wait_engine_idle();
    word = lines[3] | 40'h30;
    masks = '{16'hFF00, 16'hFFFF, 16'hF000};
    foreach (masks[i]) begin
      issue_pair(word, v[0], 1, random_wide(), masks[i], word, v[0], 0, 128'd0, 16'd0, 1, "store then load in way 7",
                 first, second);
      wait_cycles(12);
    end
    load_hit(word, v[0]);
    retire_all();
    case_end();
  endtask

  task automatic directed_s6();
    int v[4];
    int tags[$];
    int hits;
    logic [39:0] lines[4];
    case_begin("s6_consecutive_store_hits");
    start_versions(1, v);
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_address(40 + i, 16'h1B01);
      load_hit(lines[i], v[0]);
      store_hit(lines[i], v[0], random_wide(), 16'hFFFF);
    end
    for (int i = 0; i < 48; i++) begin
      tags.push_back(issue(lines[random_below(4)] | 40'(random_below(4) << 4), v[0], 1, random_wide(), 16'hFFFF, 0));
    end
    hits = 0;
    foreach (tags[i]) begin
      wait_result(tags[i]);
      hits += result_hit[tags[i]];
    end
    expect_true(hits == 48, $sformatf("S6: %0d of 48 back-to-back stores to own copies took effect", hits));
    for (int i = 0; i < 4; i++) begin
      for (int w = 0; w < 4; w++) begin
        load_hit(lines[i] | 40'(w << 4), v[0]);
      end
    end

    // two partial stores to one word at growing distances, so that the second meets the drain of the first entry
    for (int distance = 1; distance <= 8; distance++) begin
      int first_tag;
      int second_tag;
      logic [39:0] word;
      word = lines[distance % 4] | 40'((distance % 4) << 4);
      first_tag = issue(word, v[0], 1, random_wide(), 16'h0F0F, 0);
      second_tag = issue(word, v[0], 1, random_wide(), 16'h3C3C, distance);
      wait_result(second_tag);
      wait_cycles(12);
      load_hit(word, v[0]);
    end

    // partial stores to one word, and to two words in turn, in every cycle, so that stores meet the drain of the
    // entry that they would merge into
    for (int pattern = 0; pattern < 2; pattern++) begin
      tags.delete();
      for (int i = 0; i < 32; i++) begin
        logic [15:0] mask;
        mask = 16'(random_next());
        if (mask == 16'd0) begin
          mask = 16'h0101;
        end
        tags.push_back(issue(lines[pattern] | 40'((pattern == 1 ? i % 2 : 0) << 4), v[0], 1, random_wide(), mask, 0));
      end
      foreach (tags[i]) begin
        wait_result(tags[i]);
      end
      wait_cycles(12);
      load_hit(lines[pattern], v[0]);
      load_hit(lines[pattern] | 40'h10, v[0]);
    end
    retire_all();
    case_end();
  endtask

  task automatic wait_all_free();
    int waited;
    waited = 0;
    while (!(version_free === {64{1'b1}} && issued_live.size() == 0)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("versions never all released");
        break;
      end
    end
  endtask

  task automatic wait_released(int id);
    int waited;
    waited = 0;
    while (version_free[id] !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("v%0d never released", id));
        break;
      end
    end
  endtask

  // every version retired and released, and the next start at ID first, so that the tail sits at first
  task automatic ring_to(int first);
    int id;
    retire_all();
    while (next_start_id != first) begin
      start_version(id);
      commit_version(id);
    end
    wait_all_free();
  endtask

  // a way reserved by a fill in one set stays eligible as a victim in every other set. Every fill buffer is taken by
  // misses in other sets, with the last one reserving way 0, then the first buffer is freed, and a miss of the head
  // in a set whose only eligible victim is a clean line in way 0 must start a fill without a report.
  task automatic directed_victim_beside_reservation();
    int v[4];
    int ids[6];
    int tag;
    int since;
    logic [39:0] clean;
    logic [39:0] shared;
    logic [39:0] missing;
    logic [39:0] held[8];
    case_begin("victim_beside_reservation");
    ring_to(next_start_id);
    start_versions(1, v);
    for (int i = 0; i < 6; i++) begin
      start_version(ids[i]);
    end

    // set 29: a clean line in way 0, a line with six live copies in the other ways
    clean = line_address(29, 16'h1F01);
    shared = line_address(29, 16'h1F12);
    missing = line_address(29, 16'h1F23);
    load_hit(clean, v[0]);
    load_hit(shared, v[0]);
    for (int i = 0; i < 6; i++) begin
      store_hit(shared | 40'((i % 4) << 4), ids[i], random_wide(), 16'hFFFF);
    end

    // one fill buffer comes back soon, the others late, the last of them reserving way 0 of a fresh set
    latency_override.delete();
    latency_override.push_back(150);
    for (int i = 1; i < line_buffers - 1; i++) begin
      latency_override.push_back(2500);
    end
    for (int i = 0; i < line_buffers - 1; i++) begin
      held[i] = line_address(i == line_buffers - 2 ? 31 : 48 + i, 16'h1F31 + i);
      tag = issue(held[i], v[0], 0, 128'd0, 16'd0, 0);
    end
    wait_result(tag);
    load_hit(held[0], v[0]);
    latency_override.delete();

    since = cycle;
    tag = issue(missing, v[0], 0, 128'd0, 16'd0, 0);
    wait_result(tag);
    wait_cycles(30);
    expect_true(line_has_request(missing[39:6]) || line_fill_cycle.exists(missing[39:6]),
                "miss of the head with a clean victim beside a reserved way started no fill");
    expect_true(first_report_since(since) == -1, "miss of the head with a clean victim made a report");
    load_hit(missing, v[0]);
    for (int i = 1; i < line_buffers - 1; i++) begin
      load_hit(held[i], v[0]);
    end
    retire_all();
    case_end();
  endtask

  // a store to a shared line U one cycle behind a miss of the head to N in the same set, while U sits in way 0, the
  // victim that the miss takes. The store replays with no upgrade, N's install drops U, and N stays present after
  // the time an upgrade's reply would have taken. The replayed store then asks for U with a read exclusive. With the
  // store by the speculative version S, S also loads N after its install, and a store of the head to that word must
  // find S's read. placed is 0 when the two accesses were not accepted one cycle apart.
  task automatic store_beside_set_miss_trial(int set, int head, int speculative, bit by_speculative, string what,
                                             output bit placed);
    logic [39:0] lines[8];
    logic [39:0] missing;
    logic [39:0] upgraded;
    int miss_tag;
    int store_tag;
    int tag;
    int since;
    int storer;
    int waited;
    storer = by_speculative ? speculative : head;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_address(set, 16'h3D00 + 16'h10 * set + i);
    end
    missing = line_address(set, 16'h3D08 + 16'h10 * set);
    upgraded = lines[0] | 40'h10;

    // eight clean shared lines, the first in way 0
    empty_set(set);
    for (int i = 0; i < 8; i++) begin
      load_hit(lines[i], head);
    end
    wait_engine_idle();

    // the miss and, one cycle behind it, the store; N's fill returns soon and an upgrade's reply late
    since = cycle;
    latency_override.delete();
    latency_override.push_back(12);
    latency_override.push_back(150);
    miss_tag = issue(missing, head, 0, 128'd0, 16'd0, 0);
    store_tag = issue(upgraded, storer, 1, random_wide(), 16'hFFFF, 1);
    wait_result(store_tag);
    wait_result(miss_tag);
    placed = result_accept[store_tag] - result_accept[miss_tag] == 1 && !result_hit[miss_tag];
    waited = 0;
    while (!line_fill_cycle.exists(missing[39:6]) || line_fill_cycle[missing[39:6]] < since) begin
      @(negedge core_clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("%s: fill of the missing line never came", what));
        break;
      end
    end
    wait_cycles(10);
    latency_override.delete();
    if (!placed) begin
      wait_cycles(200);
      return;
    end
    expect_true(!result_hit[store_tag], $sformatf("%s: store one cycle behind the miss took effect", what));

    // S reads N between its install and the time of an upgrade's reply
    if (by_speculative) begin
      load_hit(missing, speculative);
    end
    wait_cycles(200);
    foreach (request_log_lines[i]) begin
      if (request_log_cycles[i] >= since && request_log_lines[i] == upgraded[39:6]) begin
        fail($sformatf("%s: request op %0d for the stored line %0d cycles after the miss", what, request_log_ops[i],
                       request_log_cycles[i] - result_accept[miss_tag]));
      end
    end

    // N is still present, and the replayed store asks for U with a read exclusive
    if (!by_speculative) begin
      tag = issue(missing, head, 0, 128'd0, 16'd0, 0);
      wait_result(tag);
      expect_true(result_hit[tag], $sformatf("%s: missing line lost after its install", what));
    end
    since = cycle;
    store_hit(upgraded, storer, random_wide(), 16'hFFFF);
    foreach (request_log_lines[i]) begin
      if (request_log_cycles[i] >= since && request_log_lines[i] == upgraded[39:6]) begin
        expect_true(request_log_ops[i] == 1, $sformatf("%s: replayed store asked for the stored line with op %0d", what,
                                                       request_log_ops[i]));
      end
    end

    // the head's store to the word that S read finds the read
    if (by_speculative) begin
      load_hit(missing, head);
      access_until_hit(missing, head, 1, random_wide(), 16'hFFFF, tag);
      expect_true(result_violation[tag] === 1'b1, $sformatf("%s: store of the head over the read of v%0d not flagged", what,
                                                           speculative));
    end
    quiesce();
  endtask

  task automatic directed_store_beside_set_miss();
    int v[4];
    int saved_grant;
    bit placed;
    case_begin("store_beside_set_miss");
    saved_grant = grant_exclusive_percent;
    grant_exclusive_percent = 0;
    retire_all();
    for (int by_speculative = 0; by_speculative < 2; by_speculative++) begin
      start_versions(2, v);
      for (int attempt = 0; attempt < 3; attempt++) begin
        store_beside_set_miss_trial(36 + 3 * by_speculative + attempt, v[0], v[1], by_speculative[0],
                                    by_speculative == 1 ? "store of the speculative version" : "store of the head", placed);
        if (placed) begin
          break;
        end
        expect_true(attempt < 2, "store and miss never accepted one cycle apart");
      end
      if (issued_state[v[1]] == VERSION_ACTIVE && !report_pending[v[1]]) begin
        squash_version(v[1]);
      end
      retire_all();
    end
    grant_exclusive_percent = saved_grant;
    case_end();
  endtask

  // a fold keeps the younger reader of the copy and the committed way, also when the ages differ by more than 32.
  // O copies word 0, Rc reads it from the copy, Rt reads word 1 from the committed line, and after O's commit and
  // fold a store of X, between Rc and Rt, to word 1 must be flagged. Ages count from the tail at O.
  task automatic directed_fold_reader_age();
    int ids[41];
    int tag;
    logic [39:0] lines[3];
    case_begin("fold_reader_age");
    ring_to(next_start_id);
    for (int i = 0; i < 41; i++) begin
      start_version(ids[i]);
    end
    for (int i = 0; i < 3; i++) begin
      lines[i] = line_address(0, 16'h1E01 + i);
      load_hit(lines[i], ids[0]);
    end
    store_hit(lines[2], ids[0], random_wide(), 16'hFFFF);
    load_hit(lines[2], ids[20]);
    load_hit(lines[2] | 40'h10, ids[40]);
    commit_version(ids[0]);
    wait_released(ids[0]);
    access_until_hit(lines[2] | 40'h10, ids[30], 1, random_wide(), 16'hFFFF, tag);
    expect_true(result_violation[tag] === 1'b1, "store under the reader of a folded line not flagged");
    squash_version(ids[31]);
    retire_all();
    case_end();
  endtask

  // cycles with lsu_req_ready low, from the acceptance of an access on
  task automatic count_held(int tag, int window, output int held);
    while (!result_accept.exists(tag)) begin
      @(negedge core_clk);
    end
    held = 0;
    repeat (window) begin
      @(negedge core_clk);
      held += lsu_req_ready !== 1'b1;
    end
  endtask

  // a store that needs a new copy holds the port for the two slots of its allocation and the one of its drain, and
  // a store into that copy holds it for the drain alone
  task automatic directed_alloc_slots();
    int v[4];
    int tag;
    int held;
    logic [39:0] line;
    case_begin("alloc_held_slots");
    start_versions(1, v);
    line = line_address(45, 16'h2501);
    load_hit(line, v[0]);
    sweeper_enable(0);
    for (int word = 0; word < 2; word++) begin
      wait_engine_idle();
      tag = issue(line | 40'(word << 4), v[0], 1, random_wide(), 16'hFFFF, 0);
      count_held(tag, 24, held);
      expect_true(result_hit[tag] === 1'b1, $sformatf("store of word %0d into a present line missed", word));
      expect_true(held == (word == 0 ? 3 : 1), $sformatf("store of word %0d held the port for %0d cycles, not %0d",
                                                         word, held, word == 0 ? 3 : 1));
    end
    sweeper_enable(1);
    retire_all();
    case_end();
  endtask

  // a run of accesses of the head to its own copies of two lines, offered in every cycle. The pattern gives each
  // group as stores (s) and loads (l), and twelve loads of the first line follow the run. Store k writes word
  // (k / 2) mod 4 of line k mod 2, so every store takes a store-queue entry of its own and costs one drain. With no
  // other job in the engine every refused cycle must be a drain's held slot, so the refusals from the first
  // acceptance of the run to the last trailing load must equal the stores. With drains_in_run set, they must also
  // all fall between the first and last acceptance of the run itself.
  task automatic store_run_refusals(string what, string pattern, int accesses, int version, logic [39:0] lines[2],
                                    bit drains_in_run);
    int tags[$];
    int refused[$];
    int idle[$];
    int stores;
    int loads;
    int first;
    int last;
    int trailing;
    int in_run;
    int behind;
    int gaps;
    int lost;
    int span;
    int waited;

    wait_engine_idle();
    stores = 0;
    loads = 0;
    for (int i = 0; i < accesses; i++) begin
      if (pattern.getc(i % pattern.len()) == "s") begin
        tags.push_back(issue(lines[stores % 2] | 40'(((stores / 2) % 4) << 4), version, 1, random_wide(), 16'hFFFF, 0));
        stores++;
      end
      else begin
        tags.push_back(issue(lines[0] | 40'((loads % 4) << 4), version, 0, 128'd0, 16'd0, 0));
        loads++;
      end
    end
    for (int i = 0; i < 12; i++) begin
      tags.push_back(issue(lines[0] | 40'((i % 4) << 4), version, 0, 128'd0, 16'd0, 0));
    end

    // one sample per cycle, numbered as sample_lsu numbers it
    waited = 0;
    while (!result_accept.exists(tags[$])) begin
      @(negedge core_clk);
      if (lsu_req_valid !== 1'b1) begin
        idle.push_back(cycle + 1);
      end
      else if (lsu_req_ready !== 1'b1) begin
        refused.push_back(cycle + 1);
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("store runs: %s never finished", what));
        return;
      end
    end
    wait_result(tags[$]);

    first = result_accept[tags[0]];
    last = result_accept[tags[accesses - 1]];
    trailing = result_accept[tags[$]];
    in_run = 0;
    behind = 0;
    gaps = 0;
    foreach (refused[i]) begin
      in_run += refused[i] > first && refused[i] < last;
      behind += refused[i] > last && refused[i] < trailing;
    end
    foreach (idle[i]) begin
      gaps += idle[i] > first && idle[i] < trailing;
    end
    lost = 0;
    for (int i = 0; i < accesses; i++) begin
      lost += result_hit[tags[i]] !== 1'b1;
    end
    span = last - first + 1;
    $display("store runs: %s: %0d accesses in %0d cycles, %0d refused between them and %0d behind them, against %0d drains",
             what, accesses, span, in_run, behind, stores);

    expect_true(gaps == 0, $sformatf("store runs: %s: no access offered in %0d cycles of the run", what, gaps));
    expect_true(lost == 0, $sformatf("store runs: %s: %0d of %0d accesses into the head's copies took no effect", what,
                                     lost, accesses));
    expect_true(in_run + behind == stores,
                $sformatf("store runs: %s: port refused %0d cycles up to the last trailing load, against %0d drain slots",
                          what, in_run + behind, stores));
    if (drains_in_run) begin
      expect_true(in_run == stores && span == accesses + stores,
                  $sformatf("store runs: %s: %0d accesses took %0d cycles with %0d refused, not %0d cycles with %0d drain slots",
                            what, accesses, span, in_run, accesses + stores, stores));
    end
  endtask

  // stores of the head into its own exclusive copies, back to back or one and two loads apart, must cost the port
  // only the held slots of their drains (Maluku-L1D Specification, sections Jobs and Throughput)
  task automatic directed_store_runs();
    int v[4];
    logic [39:0] lines[2];
    case_begin("store_hits_refused_cycles");
    start_versions(1, v);
    lines[0] = line_address(38, 16'h2E01);
    lines[1] = line_address(39, 16'h2E02);
    foreach (lines[i]) begin
      load_hit(lines[i], v[0]);
      for (int word = 0; word < 4; word++) begin
        store_hit(lines[i] | 40'(word << 4), v[0], random_wide(), 16'hFFFF);
      end
    end
    sweeper_enable(0);
    store_run_refusals("two stores then six loads", "ssllllll", 96, v[0], lines, 1);
    store_run_refusals("stores only", "s", 96, v[0], lines, 0);
    store_run_refusals("two stores two cycles apart", "slslllll", 96, v[0], lines, 1);
    store_run_refusals("two stores three cycles apart", "sllsllll", 96, v[0], lines, 1);
    sweeper_enable(1);
    foreach (lines[i]) begin
      for (int word = 0; word < 4; word++) begin
        load_hit(lines[i] | 40'(word << 4), v[0]);
      end
    end
    retire_all();
    case_end();
  endtask

  // two IDs committed together leave at the end of one sweeper pass, the second in the cycle after the first. Stores
  // of a live version, three before each sweeper job, wait in the store queue over the pass's last job and must hold
  // back neither ID. The trials start after different numbers of extra stores, so those stores sit in other queue
  // entries from one trial to the next.
  task automatic directed_release_beside_queue();
    int ids[22];
    int tags[3];
    int released[2];
    int owner;
    int first;
    int second;
    int since;
    logic [39:0] line;
    case_begin("release_beside_queue");
    ring_to(0);
    for (int i = 0; i < 22; i++) begin
      start_version(ids[i]);
    end
    line = line_address(46, 16'h2601);
    load_hit(line, ids[0]);
    for (int trial = 0; trial < 3; trial++) begin
      store_hit(line | 40'h30, ids[17 + 2 * trial], random_wide(), 16'hFFFF);
    end
    for (int trial = 0; trial < 3; trial++) begin
      first = ids[2 * trial];
      second = ids[2 * trial + 1];
      owner = ids[17 + 2 * trial];
      for (int pad = 0; pad < trial; pad++) begin
        store_hit(line | 40'h30, owner, random_wide(), 16'hFFFF);
      end

      // the sweeper is held off until both have retired, so that one pass frees them
      sweeper_enable(0);
      wait_cycles(8);
      commit_version(first);
      commit_version(second);
      sweeper_enable(1);
      released = '{-1, -1};
      since = cycle;
      while (released[1] < 0 && cycle - since < 6000) begin
        for (int word = 0; word < 3; word++) begin
          tags[word] = issue(line | 40'(word << 4), owner, 1, random_wide(), 16'hFFFF, word == 0 ? 2 : 1);
        end
        while (!result_accept.exists(tags[2]) || (released[0] >= 0 && released[1] < 0)) begin
          @(negedge core_clk);
          if (released[0] < 0 && version_free[first] === 1'b1) begin
            released[0] = cycle;
          end
          if (released[1] < 0 && version_free[second] === 1'b1) begin
            released[1] = cycle;
          end
          if (cycle - since >= 6000) begin
            break;
          end
        end
      end
      expect_true(released[1] >= 0, $sformatf("v%0d and v%0d not released under a store stream", first, second));
      expect_true(released[1] == released[0] + 1, $sformatf("v%0d released %0d cycles after v%0d, not in the next cycle",
                                                            second, released[1] - released[0], first));
      quiesce();
    end
    retire_all();
    case_end();
  endtask

  // the second of two IDs that one pass frees is released in the cycle after the first, also while stores of a live
  // version wait in the store queue over the pass's last job. The owner's ID differs from the second ID in bit 4
  // alone, so an entry that kept a stale bit 4 of its version would hold the second ID back. Each round of stores
  // takes all eight entries once and the sweeper's job follows the round's last store, so every job of a trial finds
  // the round's last stores in the same entries. Each trial adds three entries before its rounds, so that over the
  // eight trials every entry waits over a last job.
  task automatic directed_release_beside_each_entry();
    int ids[32];
    int stores[$];
    int released[2];
    int first;
    int second;
    int owner;
    int since;
    int lost;
    logic [39:0] lines[2];
    case_begin("release_beside_each_entry");
    ring_to(next_start_id <= 32 ? 32 : 0);
    for (int i = 0; i < 32; i++) begin
      start_version(ids[i]);
    end
    for (int trial = 0; trial < 8; trial++) begin
      first = ids[2 * trial];
      second = ids[2 * trial + 1];
      owner = ids[2 * trial + 17];

      // the owner's copies of two lines of one set and a third store, three entries
      for (int i = 0; i < 2; i++) begin
        lines[i] = line_address(16 + trial, 16'h2D01 + 16'h10 * trial + i);
        load_hit(lines[i], first);
      end
      store_hit(lines[0], owner, random_wide(), 16'hFFFF);
      store_hit(lines[1], owner, random_wide(), 16'hFFFF);
      store_hit(lines[0] | 40'h10, owner, random_wide(), 16'hFFFF);
      wait_engine_idle();

      sweeper_enable(0);
      wait_cycles(8);
      commit_version(first);
      commit_version(second);
      sweeper_enable(1);

      // rounds of eight stores to the eight words of the two copies, two idle cycles before each round
      stores.delete();
      released = '{-1, -1};
      since = cycle;
      while (released[1] < 0 && cycle - since < 8000) begin
        for (int k = 0; k < 8; k++) begin
          stores.push_back(issue(lines[k % 2] | 40'((k / 2) << 4), owner, 1, random_wide(), 16'hFFFF, k == 0 ? 3 : 1));
        end
        while (!result_accept.exists(stores[stores.size() - 1]) || (released[0] >= 0 && released[1] < 0)) begin
          @(negedge core_clk);
          if (released[0] < 0 && version_free[first] === 1'b1) begin
            released[0] = cycle;
          end
          if (released[1] < 0 && version_free[second] === 1'b1) begin
            released[1] = cycle;
          end
          if (cycle - since >= 8000) begin
            break;
          end
        end
      end
      lost = 0;
      foreach (stores[i]) begin
        wait_result(stores[i]);
        lost += result_hit[stores[i]] !== 1'b1;
      end
      $display("release_beside_each_entry: trial %0d, v%0d and v%0d released %0d and %0d cycles after the SWEEP_EN write, %0d stores of v%0d",
               trial, first, second, released[0] - since, released[1] - since, stores.size(), owner);
      expect_true(lost == 0, $sformatf("%0d of %0d stores of v%0d into its own copies without effect", lost, stores.size(),
                                       owner));
      expect_true(released[1] >= 0, $sformatf("v%0d and v%0d not released under a store stream", first, second));
      expect_true(released[1] == released[0] + 1, $sformatf("v%0d released %0d cycles after v%0d, not in the next cycle",
                                                            second, released[1] - released[0], first));
      quiesce();
    end
    retire_all();
    case_end();
  endtask

  // first stores of one version, offered back to back, to exclusive lines of which it has no copy. Each store needs a
  // new copy and holds an entry of the pending-allocation table until its tag write, so the port must refuse a store
  // while the table could overflow rather than take it and answer it without effect. Runs of three to five stores by
  // the head and by a speculative version, with and without a fill outstanding on every fill buffer.
  task automatic directed_first_stores();
    int v[4];
    int offered;
    int lost;
    int spread;
    case_begin("first_stores_back_to_back");
    offered = 0;
    lost = 0;
    spread = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int count;
      int writer;
      int tag;
      int requests;
      bit busy;
      string who;
      string where;
      string accepts;
      logic [39:0] words[5];
      logic [39:0] misses[7];
      logic [127:0] values[5];
      int tags[5];
      count = 3 + trial % 3;
      busy = (trial / 3) % 2;

      // fresh sets and versions, so that every store finds an invalid way for its copy
      wait_all_free();
      for (int i = 0; i < 5; i++) begin
        empty_set(16 + i);
      end
      start_versions(2, v);
      writer = v[trial / 6];
      who = "the head";
      if (trial >= 6) begin
        who = "a speculative version";
      end
      where = "";
      if (busy) begin
        where = ", with a fill outstanding on every fill buffer,";
      end
      for (int i = 0; i < count; i++) begin
        words[i] = line_address(16 + i, 16'h2A00 + trial) | 40'((i % 4) << 4);
        load_hit(words[i], v[0]);
        values[i] = random_wide();
      end
      if (busy) begin
        hold_fills = 1;
        for (int i = 0; i < line_buffers - 1; i++) begin
          misses[i] = line_address(8 + i, 16'h2A40 + trial);

          // a miss whose dirty victim finds buffer 0 busy replays
          for (int attempt = 0; attempt < 20 && !line_has_request(misses[i][39:6]); attempt++) begin
            tag = issue(misses[i], v[0], 0, 128'd0, 16'd0, 0);
            wait_result(tag);
            wait_cycles(8);
          end
        end
        requests = 0;
        for (int i = 0; i < 8; i++) begin
          requests += request_busy[i];
        end
        expect_true(requests == line_buffers - 1, $sformatf("first stores: %0d fills outstanding, not %0d", requests,
                                                            line_buffers - 1));
      end
      wait_engine_idle();

      for (int i = 0; i < count; i++) begin
        tags[i] = issue(words[i], writer, 1, values[i], 16'hFFFF, 0);
      end
      wait_result(tags[count - 1]);
      accepts = "";
      for (int i = 0; i < count; i++) begin
        accepts = {accepts, $sformatf(" +%0d", result_accept[tags[i]] - result_accept[tags[0]])};
      end
      spread += result_accept[tags[count - 1]] - result_accept[tags[0]] - (count - 1);
      offered += count;
      for (int i = 0; i < count; i++) begin
        if (result_hit[tags[i]] !== 1'b1) begin
          lost++;
          fail($sformatf("first stores: store %0d of %0d by %s (v%0d) to %h%s was accepted and answered without effect (accepted at%s)",
                         i + 1, count, who, writer, words[i], where, accepts));
          store_hit(words[i], writer, values[i], 16'hFFFF);
        end
      end

      // every store performed, with its own data
      hold_fills = 0;
      if (busy) begin
        for (int i = 0; i < line_buffers - 1; i++) begin
          load_hit(misses[i], v[0]);
        end
      end
      for (int i = 0; i < count; i++) begin
        access_until_hit(words[i], writer, 0, 128'd0, 16'd0, tag);
        expect_true(result_data[tag] === values[i],
                    $sformatf("first stores: %s (v%0d) loads %h from %h, not its store %h", who, writer,
                              result_data[tag], words[i], values[i]));
      end
      retire_all();
    end
    $display("first_stores_back_to_back: %0d stores offered back to back, %0d cycles refused between them, %0d answered without effect",
             offered, spread, lost);
    case_end();
  endtask

  // with a load offered in every cycle, the sweeper takes the port after 32 cycles without a sweeper job, counted
  // from the end of the last one, so the pass that releases a committed ID spans at least 63 such gaps
  task automatic directed_sweep_pacing();
    int first;
    int head;
    int since;
    int released;
    int run;
    int jobs;
    int gaps;
    int bad_gaps;
    int gap_min;
    int gap_max;
    int free_cycles;
    int held_cycles;
    bit previous_ready;
    logic [39:0] line;
    case_begin("sweep_pacing_full_load");
    ring_to(next_start_id);
    wait_engine_idle();
    start_version(first);
    start_version(head);
    line = line_address(47, 16'h2701);
    load_hit(line, first);
    load_hit(line, head);
    wait_engine_idle();

    // a load of the later head in every cycle, from before the commit until the release
    since = -1;
    released = -1;
    previous_ready = 1;
    run = 0;
    jobs = 0;
    gaps = 0;
    bad_gaps = 0;
    gap_min = 0;
    gap_max = 0;
    free_cycles = 0;
    held_cycles = 0;
    for (int step = 0; step < 9000 && released < 0; step++) begin
      while (lsu_queue.size() < 2) begin
        void'(issue(line | 40'(random_below(4) << 4), head, 0, 128'd0, 16'd0, 0));
      end
      if (step == 16) begin
        commit_queue.push_back(first);
      end
      @(negedge core_clk);
      if (since < 0) begin
        if (issued_state[first] == VERSION_COMMITTED) begin
          since = issued_commit_cycle[first];
        end
        continue;
      end
      if (lsu_req_valid !== 1'b1) begin
        fail($sformatf("sweeper pacing: no load offered in cycle %0d", cycle));
      end
      if (version_free[first] === 1'b1) begin
        released = cycle;
        break;
      end

      // ready-low windows are sweeper jobs, and the runs of ready between them the gaps
      if ((lsu_req_ready === 1'b1) != previous_ready) begin
        if (lsu_req_ready === 1'b1) begin
          jobs++;
        end
        else if (jobs > 0) begin
          gap_min = gaps == 0 || run < gap_min ? run : gap_min;
          gap_max = gaps == 0 || run > gap_max ? run : gap_max;
          gaps++;
          bad_gaps += run != 32;
        end
        run = 0;
      end
      run++;
      previous_ready = lsu_req_ready === 1'b1;
      if (previous_ready) begin
        free_cycles++;
      end
      else begin
        held_cycles++;
      end
    end
    $display("sweep_pacing_full_load: v%0d released %0d cycles after its commit, %0d sweeper jobs held the port for %0d of %0d cycles, %0d to %0d cycles between jobs",
             first, released - since, jobs, held_cycles, held_cycles + free_cycles, gap_min, gap_max);
    expect_true(released >= 0, $sformatf("sweeper pacing: v%0d not released under full load", first));
    expect_true(bad_gaps == 0,
                $sformatf("sweeper pacing: %0d of %0d gaps between sweeper jobs under full load are not 32 cycles (%0d to %0d)",
                          bad_gaps, gaps, gap_min, gap_max));
    expect_true(jobs >= 64, $sformatf("sweeper pacing: v%0d released after %0d sweeper jobs, fewer than a pass", first,
                                      jobs));
    expect_true(free_cycles >= 63 * 32,
                $sformatf("sweeper pacing: %0d cycles without a sweeper job from the commit of v%0d to its release, fewer than 63 x 32",
                          free_cycles, first));
    quiesce();
    retire_all();
    case_end();
  endtask

  task automatic test_directed();
    req_ready_percent = 100;
    wb_ready_percent = 100;
    fill_gap_percent = 0;
    latency_min = 8;
    latency_max = 20;
    grant_exclusive_percent = 100;
    react_to_violations = 0;
    strict_no_false = 1;
    directed_miss_commit();
    directed_miss_replay();
    directed_r1();
    directed_r2();
    directed_r3_r4();
    directed_r5();
    directed_r6();
    directed_s1();
    directed_s2();
    directed_s3();
    directed_s4();
    directed_s5();
    directed_s6();
    directed_forward_each_entry();
    directed_store_then_load_way_7();
    directed_victim_beside_reservation();
    directed_store_beside_set_miss();
    directed_fold_reader_age();
    directed_alloc_slots();
    directed_store_runs();
    directed_release_beside_queue();
    directed_release_beside_each_entry();
    directed_first_stores();
    directed_sweep_pacing();
    strict_no_false = 0;
  endtask

  // a probe over a copy of the oldest speculative version, which follows the head at ID first behind a run of
  // squashed IDs that are not yet released
  task automatic probe_names_second(int first, int skipped, logic [39:0] line);
    int head;
    int squashed;
    int second;
    int since;
    int reported;
    ring_to(first);
    start_version(head);
    for (int i = 0; i < skipped; i++) begin
      int id;
      start_version(id);
      if (i == 0) begin
        squashed = id;
      end
    end
    if (skipped > 0) begin
      squash_version(squashed);
    end
    start_version(second);
    load_hit(line, head);
    store_hit(line | 40'h10, second, random_wide(), 16'hFFFF);
    wait_cycles(8);
    since = cycle;
    probe_line(line[39:6], 1);
    wait_cycles(20);
    reported = first_report_since(since);
    expect_true(reported == second, $sformatf("probe over a copy of v%0d behind head v%0d and %0d squashed IDs reported v%0d",
                                              second, head, skipped, reported));
    retire_all();
  endtask

  task automatic sweeper_enable(bit on);
    logic [31:0] value;
    bit read_error;
    bit write_error;
    ahb_read(REGISTER_CONFIG, value, read_error);
    value[0] = on;
    ahb_write(REGISTER_CONFIG, value, write_error);
    expect_true(!read_error && !write_error, $sformatf("CONFIG access for SWEEP_EN %0d answered ERROR", on));
  endtask

  // the engine holds no slot and buffer 0 is idle once lsu_req_ready has stayed high, with no write-back on l2_wb,
  // for longer than a lookup
  task automatic wait_engine_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 12) begin
      @(negedge core_clk);
      quiet = (lsu_req_ready === 1'b1 && !wb_in_message && l2_wb_valid !== 1'b1) ? quiet + 1 : 0;
      waited++;
      if (waited > 5000) begin
        fail("copy engine never idle");
        break;
      end
    end
  endtask

  // an invalidating probe drops a copy of the oldest speculative version while the core commits the head and then
  // that version, at a distance after the probe's acceptance. A commit presented before the report's pulse makes
  // the probe look again and fold the copy, a commit in the pulse cycle is ignored, and a later one is never sent.
  // Committed stores must stay and the stores of a squashed report's version must go, on every line.
  task automatic commit_race_trial(int distance, bit head_copy, bit hold, int slot, output bit reported,
                                   output bit ignored, output int actual, output int pulse);
    int ids[4];
    int head;
    int owner;
    int since;
    int ignored_before;
    int accepted;
    logic [39:0] lines[3];
    wait_all_free();

    // the sets start empty, so that fills and copies find free ways and no request for room folds or reports a copy
    // before the probe
    for (int i = 0; i < 3; i++) begin
      lines[i] = line_address((slot + 7 * i) % 64, 16'h3100 + 16'h100 * i + slot);
      empty_set((slot + 7 * i) % 64);
    end
    start_versions(2, ids);
    head = ids[0];
    owner = ids[1];
    for (int i = 0; i < 3; i++) begin
      load_hit(lines[i], head);
    end

    if (head_copy) begin
      store_hit(lines[0], head, random_wide(), 16'hFFFF);
    end
    store_hit(lines[0] | 40'h10, owner, random_wide(), 16'hFFFF);
    store_hit(lines[1] | 40'h20, owner, random_wide(), 16'h0FF0);
    store_hit(lines[2] | 40'h30, owner, random_wide(), 16'hFFFF);

    // the probe meets an idle engine with the sweeper held off, so that the pulse keeps its distance from the
    // probe's acceptance from one trial to the next
    sweeper_enable(0);
    wait_crossing(40, 1);
    wait_engine_idle();

    // the probe is on the port from the next edge, so it is taken two edges from now
    hold_report_squashes = hold;
    ignored_before = commits_ignored;
    since = cycle;
    commit_at_cycle.push_back(cycle + 2 + distance);
    commit_at_id.push_back(head);
    commit_at_cycle.push_back(cycle + 3 + distance);
    commit_at_id.push_back(owner);
    probe_line(lines[0][39:6], 1);
    accepted = probe_handshake_cycle;
    wait_cycles(distance + 30);
    sweeper_enable(1);
    actual = issued_commit_cycle[head] - accepted;
    reported = reports_of(owner, since) > 0;
    ignored = commits_ignored != ignored_before;
    pulse = -1;
    foreach (report_cycles[i]) begin
      if (pulse < 0 && report_cycles[i] >= since && report_ids[i] == owner) begin
        pulse = report_cycles[i] - accepted;
      end
    end

    // the version whose commit met its report stays active and unreleased until its squash, and its copies are
    // not folded as head copies: a probe drops the copy, names the version again and answers without its bytes
    if (hold && ignored) begin
      expect_true(issued_state[owner] == VERSION_ACTIVE && report_pending[owner],
                  $sformatf("v%0d not waiting for its squash after its commit met its report", owner));
      wait_released(head);
      wait_cycles(600);
      expect_true(version_free[owner] !== 1'b1, $sformatf("v%0d released after its commit met its report", owner));
      since = cycle;
      probe_answer_plain = 1;
      probe_line(lines[1][39:6], 1);
      probe_answer_plain = 0;
      wait_cycles(20);
      expect_true(reports_of(owner, since) > 0,
                  $sformatf("probe over a copy of v%0d, reported and now the head, did not name it again", owner));
      release_held_squashes();
      wait_released(owner);
    end
    release_held_squashes();
    retire_all();

    // every word of the three lines as the model holds it, read by a new head
    start_versions(1, ids);
    for (int i = 0; i < 3; i++) begin
      for (int word = 0; word < 4; word++) begin
        load_hit(lines[i] | 40'(word << 4), ids[0]);
      end
    end
    quiesce();
    wait_cycles(LAG + 8);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 8; k++) begin
        expect_true(model.committed_known({lines[i][39:6], k[2:0]}),
                    $sformatf("word %0d of line %h unknown to the model after the commit race", k, lines[i]));
      end
    end
    retire_all();
  endtask

  // one variant of the race. The pulse comes after one lookup, or after a fold of the head's copy and a second
  // lookup, and its distance from the probe depends on the engine's timing, so a first trial with both commits
  // long after it finds the pulse, and the distances then run from 0 to 3 cycles past it.
  task automatic commit_race_variant(string what, bit head_copy, bit hold, int first_slot);
    bit reported;
    bit ignored;
    int actual;
    int pulse;
    int found;
    int last;
    int trials;
    int reports_seen;
    int ignored_seen;
    bit covered[64];
    commit_race_trial(60, head_copy, hold, first_slot, reported, ignored, actual, found);
    $display("%s: head copy %0d, commits %0d and %0d cycles after the probe, report at %0d", what, head_copy, actual,
             actual + 1, found);
    expect_true(reported && found > 0 && found <= 40,
                $sformatf("%s, head copy %0d: report %0d cycles after the probe with both commits 60 cycles after it",
                          what, head_copy, found));
    if (!reported || found <= 0 || found > 40) begin
      found = 24;
    end
    last = found + 3;
    trials = 0;
    reports_seen = 0;
    ignored_seen = 0;
    for (int distance = 0; distance <= last; distance++) begin
      covered[distance] = 0;
    end
    for (int distance = 0; distance <= last; distance++) begin
      commit_race_trial(distance, head_copy, hold, first_slot + 1 + distance, reported, ignored, actual, pulse);
      $display("%s: head copy %0d, commits %0d and %0d cycles after the probe, report %0d at %0d, commit in the pulse cycle %0d",
               what, head_copy, actual, actual + 1, reported, pulse, ignored);
      if (actual >= 0 && actual <= last) begin
        covered[actual] = 1;
      end
      trials++;
      reports_seen += reported;
      ignored_seen += ignored;
    end
    for (int distance = 0; distance <= last; distance++) begin
      expect_true(covered[distance], $sformatf("%s, head copy %0d: distance %0d never presented", what, head_copy,
                                               distance));
    end
    expect_true(reports_seen > 0 && reports_seen < trials,
                $sformatf("%s, head copy %0d: %0d of %0d probes reported", what, head_copy, reports_seen, trials));
    expect_true(ignored_seen > 0, $sformatf("%s, head copy %0d: no commit met its report, pulse %0d cycles after the probe",
                                            what, head_copy, found));
  endtask

  task automatic test_commit_race();
    grant_exclusive_percent = 100;
    react_to_violations = 0;
    case_begin("commit_race");
    for (int variant = 0; variant < 2; variant++) begin
      commit_race_variant("commit race", variant, 0, 48 * variant);
    end
    case_end();

    // a commit in the pulse cycle of its report, with the squash held back
    case_begin("commit_in_report_cycle");
    for (int variant = 0; variant < 2; variant++) begin
      commit_race_variant("commit in the report cycle", variant, 1, 96 + 48 * variant);
    end
    case_end();
  endtask

  // O1: the head X stores into a set of four clean lines, each under a copy of Y, so its request for room reports Y,
  // the owner of the youngest live copy (kind 3). The core commits X at a distance after the store's acceptance and
  // holds Y's squash back, so Y becomes the head around the report. One edge behind the commit, a probe of one of
  // Y's lines (follow 0) or a miss of the younger Z that asks for room (follow 1) starts, or the probe and, an edge
  // later, a miss of Y itself (follow 2). Once Y is reported none of its copies may be folded, so every answer comes
  // without data, and after the squash no byte of Y is in the cache or in L2.
  task automatic overflow_commit_trial(int distance, int follow, int slot, output bit reported, output int actual,
                                       output int pulse, output int followed);
    int ids[4];
    int head;
    int owner;
    int younger;
    int set;
    int tag;
    int miss_tag;
    int accept;
    int since;
    int answered;
    bit probe_due;
    bit miss_due;
    logic [39:0] lines[5];
    wait_all_free();
    set = slot % 64;
    empty_set(set);
    for (int i = 0; i < 5; i++) begin
      lines[i] = line_address(set, 16'h3800 + 16'h10 * slot + i);
    end
    start_versions(3, ids);
    head = ids[0];
    owner = ids[1];
    younger = ids[2];
    for (int i = 0; i < 4; i++) begin
      load_hit(lines[i], head);
    end
    for (int i = 0; i < 4; i++) begin
      store_hit(lines[i] | 40'(i << 4), owner, random_wide(), 16'hFFFF);
      store_hit(lines[i] | 40'(((i + 2) % 4) << 4), owner, random_wide(), 16'hFF00);
    end
    sweeper_enable(0);
    wait_crossing(40, 1);
    wait_engine_idle();

    // the store is taken at the next edge, which a commit at distance 0 meets when it is driven now
    hold_report_squashes = 1;
    since = cycle;
    answered = probes_answered;
    tag = issue(lines[0] | 40'h30, head, 1, random_wide(), 16'hFFFF, 0);
    @(negedge core_clk);
    while (!(presenting && presented.tag == tag && lsu_req_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    accept = cycle + 1;
    if (distance == 0) begin
      drive_commit_valid = 1;
      version_commit_id = head[5:0];
      issued_commit(head);
    end
    else begin
      commit_at_cycle.push_back(accept + distance);
      commit_at_id.push_back(head);
    end

    // a probe queued now is taken two edges later, and a miss queued now follows the store on the port
    probe_due = follow != 1;
    miss_due = follow != 0;
    miss_tag = -1;
    while (probe_due || miss_due) begin
      if (probe_due && cycle == accept + distance - 1) begin
        probe_t probe;
        probe.line = lines[1][39:6];
        probe.invalidate = 1;
        probe_queue.push_back(probe);
        probe_due = 0;
      end
      if (miss_due && cycle == accept + distance - (follow == 1 ? 1 : 0)) begin
        miss_tag = issue(lines[4], follow == 1 ? younger : owner, 0, 128'd0, 16'd0, 0);
        miss_due = 0;
      end
      if (probe_due || miss_due) begin
        @(negedge core_clk);
      end
    end
    wait_result(tag);
    if (miss_tag >= 0) begin
      wait_result(miss_tag);
    end
    while (follow != 1 && probes_answered == answered) begin
      @(negedge core_clk);
    end
    wait_cycles(40);
    actual = issued_commit_cycle[head] - accept;
    reported = reports_of(owner, since) > 0;
    pulse = -1;
    foreach (report_cycles[i]) begin
      if (report_cycles[i] >= since) begin
        expect_true(report_ids[i] == owner, $sformatf("distance %0d: report of v%0d, not of the copies' owner v%0d",
                                                      distance, report_ids[i], owner));
        if (pulse < 0) begin
          pulse = report_cycles[i] - accept;
        end
      end
    end
    followed = miss_tag >= 0 ? result_accept[miss_tag] - accept : probe_handshake_cycle - accept;
    expect_true(!result_hit[tag], $sformatf("distance %0d: store of the head into a set full of copies took effect",
                                            distance));

    // with the squash held, the reported head keeps its copies, which a probe drops without data
    if (reported) begin
      expect_true(issued_state[owner] == VERSION_ACTIVE && report_pending[owner],
                  $sformatf("distance %0d: reported v%0d not waiting for its squash", distance, owner));
      if (follow != 1) begin
        expect_true(last_probe_answer_op == 2,
                    $sformatf("distance %0d: probe of a copy of reported v%0d answered with data", distance, owner));
      end
      for (int i = 2; i < 4; i++) begin
        probe_line(lines[i][39:6], 1);
        expect_true(last_probe_answer_op == 2,
                    $sformatf("distance %0d: later probe of a copy of reported v%0d answered with data", distance,
                              owner));
      end
    end
    sweeper_enable(1);
    release_held_squashes();
    retire_all();

    // every word as the model holds it, read by a new head, and an answer without data for a line that only copies
    // of a squashed version ever wrote
    start_versions(1, ids);
    for (int i = 0; i < 4; i++) begin
      for (int word = 0; word < 4; word++) begin
        load_hit(lines[i] | 40'(word << 4), ids[0]);
      end
    end
    quiesce();
    wait_cycles(LAG + 8);
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 8; k++) begin
        expect_true(model.committed_known({lines[i][39:6], k[2:0]}),
                    $sformatf("word %0d of line %h unknown to the model after the overflow race", k, lines[i]));
      end
    end
    for (int i = 0; i < 5; i++) begin
      probe_line(lines[i][39:6], 1);
      if (reported && i < 4) begin
        expect_true(last_probe_answer_op == 2,
                    $sformatf("distance %0d: line %h answered with data after the squash of reported v%0d", distance,
                              lines[i], owner));
      end
    end
    retire_all();
  endtask

  // a first trial with the commit long after the store finds the pulse, and the commits then come from 6 cycles
  // before it to 3 cycles past it
  task automatic overflow_commit_variant(int follow, int first_slot);
    bit reported;
    int actual;
    int pulse;
    int found;
    int followed;
    int first;
    int last;
    int reports_seen;
    bit met[int];
    overflow_commit_trial(60, follow, first_slot, reported, actual, found, followed);
    $display("overflow race follow %0d: commit %0d cycles after the store, report at %0d", follow, actual, found);
    expect_true(reported && found > 0 && found <= 40,
                $sformatf("follow %0d: report %0d cycles after the store with the commit 60 cycles after it", follow,
                          found));
    if (!reported || found <= 0 || found > 40) begin
      found = 12;
    end
    first = found > 6 ? found - 6 : 0;
    last = found + 3;
    reports_seen = 0;
    for (int distance = first; distance <= last; distance++) begin
      overflow_commit_trial(distance, follow, first_slot + 1 + distance - first, reported, actual, pulse, followed);
      $display("overflow race follow %0d: commit %0d cycles after the store, report %0d at %0d, follower at %0d",
               follow, actual, reported, pulse, followed);
      if (reported) begin
        met[actual - pulse] = 1;
        reports_seen++;
      end
    end
    for (int offset = -1; offset <= 1; offset++) begin
      expect_true(met.exists(offset), $sformatf("follow %0d: no reported trial with the commit %0d cycles from the pulse",
                                                follow, offset));
    end
    expect_true(reports_seen > 0, $sformatf("follow %0d: no trial reported", follow));
  endtask

  task automatic test_overflow_commit();
    grant_exclusive_percent = 100;
    react_to_violations = 0;
    case_begin("o1_overflow_report_commit");
    for (int follow = 0; follow < 3; follow++) begin
      overflow_commit_variant(follow, 12 * follow);
    end
    case_end();
  endtask

  // a miss of the head whose victim holds read bits of the oldest speculative version, while the core commits the
  // head and then that version at an offset after the miss's acceptance. The offset counts edges: the miss is in S2
  // at acceptance + 2 and its kind 2 report would pulse at acceptance + 4. A commit of the named version presented
  // before the pulse makes the miss replay without a request, and one in the pulse cycle is ignored.
  task automatic miss_commit_trial(int offset, int set, output bit on_time, output bit requested, output bit reported,
                                   output bit ignored);
    int ids[4];
    int head;
    int owner;
    int since;
    int tag;
    int accept;
    int ignored_before;
    logic [39:0] lines[9];
    wait_all_free();
    start_versions(2, ids);
    head = ids[0];
    owner = ids[1];
    for (int i = 0; i < 9; i++) begin
      lines[i] = line_address(set, 16'h3400 + 16'h10 * offset + i);
    end
    for (int i = 0; i < 8; i++) begin
      load_hit(lines[i], head);
    end
    for (int i = 0; i < 8; i++) begin
      tag = issue(lines[i], owner, 0, 128'd0, 16'd0, 0);
      wait_result(tag);
      expect_true(result_hit[tag], $sformatf("set %0d: line %h left the set before the miss", set, lines[i]));
    end
    wait_cycles(8);
    ignored_before = commits_ignored;
    since = cycle;
    tag = issue(lines[8], head, 0, 128'd0, 16'd0, 0);

    // with the miss on the port and ready high at this falling edge, it is taken at the next edge, which a commit
    // at offset 0 meets when it is driven now
    @(negedge core_clk);
    while (!(presenting && presented.tag == tag && lsu_req_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    accept = cycle + 1;
    if (offset == 0) begin
      drive_commit_valid = 1;
      version_commit_id = head[5:0];
      issued_commit(head);
    end
    else begin
      commit_at_cycle.push_back(accept + offset);
      commit_at_id.push_back(head);
    end
    commit_at_cycle.push_back(accept + offset + 1);
    commit_at_id.push_back(owner);
    wait_result(tag);
    wait_cycles(30);
    on_time = result_accept[tag] == accept && issued_commit_cycle[head] == accept + offset;
    requested = line_request_cycle.exists(lines[8][39:6]);
    reported = reports_of(owner, since) > 0;
    ignored = commits_ignored != ignored_before;
    expect_true(!result_hit[tag], "miss of the head answered with a hit");
    retire_all();

    // leave the set empty for later cases
    for (int i = 0; i < 9; i++) begin
      probe_line(lines[i][39:6], 1);
    end
  endtask

  task automatic directed_miss_commit();
    bit on_time;
    bit requested;
    bit reported;
    bit ignored;
    case_begin("miss_report_commit");
    for (int offset = 0; offset < 7; offset++) begin
      miss_commit_trial(offset, 40 + offset, on_time, requested, reported, ignored);
      $display("miss_report_commit: commits at acceptance + %0d and + %0d, request %0d, report %0d, commit in the pulse cycle %0d",
               offset, offset + 1, requested, reported, ignored);
      expect_true(on_time, $sformatf("offset %0d: the miss was not accepted at the planned edge", offset));
      if (offset <= 2) begin
        expect_true(!requested && !reported,
                    $sformatf("offset %0d: a miss whose report would name a committing version did not replay", offset));
      end
      else if (offset == 3) begin
        expect_true(requested && reported && ignored,
                    "offset 3: a miss reporting in the cycle of the named version's commit did not go ahead");
      end
      else begin
        expect_true(requested && reported && !ignored,
                    $sformatf("offset %0d: a miss with the report before the commit did not go ahead", offset));
      end
    end
    case_end();
  endtask

  // O2: a miss of the head X whose victim holds read bits of the oldest speculative version Y, while the core commits
  // X and then Y (squash 0), or squashes Y (squash 1), at a distance after the miss's acceptance. When the command
  // fails the report's check, the miss answers hit low with no report and no request, and the line is then taken
  // without a report by the next head, or by X once Y is squashed. Y's store in another set stays or goes with Y.
  task automatic miss_replay_trial(int offset, bit squash, int trial, output bit reported, output bit requested,
                                   output bit ignored, output int pulse);
    int ids[4];
    int head;
    int owner;
    int younger;
    int replayer;
    int set;
    int tag;
    int accept;
    int since;
    int ignored_before;
    bit squash_sent;
    logic [39:0] lines[9];
    logic [39:0] elsewhere;
    wait_all_free();
    set = 48 + trial % 16;
    empty_set(set);
    for (int i = 0; i < 9; i++) begin
      lines[i] = line_address(set, 16'h3C00 + 16'h10 * trial + i);
    end
    elsewhere = line_address((set + 8) % 64, 16'h3E00 + trial);
    start_versions(3, ids);
    head = ids[0];
    owner = ids[1];
    younger = ids[2];
    load_hit(elsewhere, head);
    store_hit(elsewhere | 40'h10, owner, random_wide(), 16'hFFFF);
    for (int i = 0; i < 8; i++) begin
      load_hit(lines[i], head);
    end
    for (int i = 0; i < 8; i++) begin
      tag = issue(lines[i], owner, 0, 128'd0, 16'd0, 0);
      wait_result(tag);
      expect_true(result_hit[tag], $sformatf("set %0d: line %h left the set before the miss", set, lines[i]));
    end
    wait_cycles(8);

    // the miss is taken at the next edge, which a commit at offset 0 meets when it is driven now
    ignored_before = commits_ignored;
    since = cycle;
    tag = issue(lines[8], head, 0, 128'd0, 16'd0, 0);
    @(negedge core_clk);
    while (!(presenting && presented.tag == tag && lsu_req_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    accept = cycle + 1;
    squash_sent = 0;
    if (squash) begin
      while (cycle != accept + offset - 1) begin
        @(negedge core_clk);
      end
      if (issued_state[owner] == VERSION_ACTIVE && !report_pending[owner]) begin
        squash_sent = 1;
        squash_queue.push_back(owner);
        squash_closes_doom.push_back(0);
      end
    end
    else begin
      if (offset == 0) begin
        drive_commit_valid = 1;
        version_commit_id = head[5:0];
        issued_commit(head);
      end
      else begin
        commit_at_cycle.push_back(accept + offset);
        commit_at_id.push_back(head);
      end
      commit_at_cycle.push_back(accept + offset + 1);
      commit_at_id.push_back(owner);
    end
    wait_result(tag);
    while (cycle <= accept + offset + 1) begin
      @(negedge core_clk);
    end
    wait_cycles(30);
    expect_true(result_accept[tag] == accept, $sformatf("offset %0d: the miss was not accepted at the planned edge",
                                                        offset));
    expect_true(squash || issued_commit_cycle[head] == accept + offset,
                $sformatf("offset %0d: the commit of the head was not presented at the planned edge", offset));
    expect_true(!squash_sent || issued_squash_cycle[owner] == accept + offset + 1,
                $sformatf("offset %0d: the squash of the reader was not presented at the planned edge", offset));
    expect_true(!result_hit[tag], $sformatf("offset %0d: miss of the head answered with a hit", offset));
    requested = line_request_cycle.exists(lines[8][39:6]);
    reported = reports_of(owner, since) > 0;
    ignored = commits_ignored != ignored_before;
    pulse = -1;
    foreach (report_cycles[i]) begin
      if (report_cycles[i] >= since) begin
        expect_true(report_ids[i] == owner, $sformatf("offset %0d: miss reported v%0d, not the reader v%0d", offset,
                                                      report_ids[i], owner));
        if (pulse < 0) begin
          pulse = report_cycles[i] - accept;
        end
      end
    end
    expect_true(requested == reported, $sformatf("offset %0d: request %0d with report %0d", offset, requested,
                                                 reported));

    // after a failed check the line is taken again, by the next head once X and Y have committed, or by X itself
    // once Y is squashed, and now without a report
    replayer = -1;
    if (!reported) begin
      replayer = squash ? head : younger;
      expect_true(issued_state[replayer] == VERSION_ACTIVE && issued_head() == replayer,
                  $sformatf("offset %0d: v%0d is not the head to take the line again", offset, replayer));
      since = cycle;
      load_hit(lines[8], replayer);
      wait_cycles(20);
      expect_true(line_request_cycle.exists(lines[8][39:6]) && first_report_since(since) == -1,
                  $sformatf("offset %0d: the miss taken again by v%0d made a report or no request", offset, replayer));
    end
    retire_all();

    // every word as the model holds it, read by a new head, and the set left empty
    start_versions(1, ids);
    for (int i = 0; i < 9; i++) begin
      for (int word = 0; word < 4; word++) begin
        load_hit(lines[i] | 40'(word << 4), ids[0]);
      end
    end
    load_hit(elsewhere | 40'h10, ids[0]);
    quiesce();
    wait_cycles(LAG + 8);
    for (int k = 0; k < 8; k++) begin
      expect_true(model.committed_known({elsewhere[39:6], k[2:0]}),
                  $sformatf("word %0d of line %h unknown to the model after the miss replay", k, elsewhere));
    end
    retire_all();
    for (int i = 0; i < 9; i++) begin
      probe_line(lines[i][39:6], 1);
    end
    probe_line(elsewhere[39:6], 1);

    // with the line probed out, L2 holds Y's store after its commit and none of it after its squash
    for (int k = 0; k < 8; k++) begin
      expect_true(model.backing_word({elsewhere[39:6], k[2:0]}) === model.committed_word({elsewhere[39:6], k[2:0]}),
                  $sformatf("offset %0d: word %0d of line %h in L2 is not the committed word", offset, k, elsewhere));
    end
  endtask

  // a first trial with the commands long after the miss finds the pulse, and the command to Y then comes at every
  // distance up to 2 cycles past it. A commit of Y before the pulse fails the check and one in the pulse cycle is
  // ignored. A squash of Y before S3 of the miss fails the check, while one in S3 is not seen by it and leaves the
  // report, which the core ignores.
  task automatic miss_replay_variant(bit squash, int first_trial);
    bit reported;
    bit requested;
    bit ignored;
    int pulse;
    int found;
    int sent;
    int replays;
    miss_replay_trial(40, squash, first_trial, reported, requested, ignored, found);
    $display("o2_miss_check_replay: squash %0d, command to the reader 41 cycles after the miss, report at %0d", squash,
             found);
    expect_true(reported && requested && found > 0 && found <= 30,
                $sformatf("squash %0d: miss report %0d cycles after the miss with the commands long after it", squash,
                          found));
    if (!reported || found <= 0 || found > 30) begin
      found = 4;
    end
    replays = 0;
    for (int offset = 0; offset <= found + 1; offset++) begin
      miss_replay_trial(offset, squash, first_trial + 1 + offset, reported, requested, ignored, pulse);
      sent = offset + 1;
      $display("o2_miss_check_replay: squash %0d, command to the reader %0d cycles after the miss, request %0d, report %0d at %0d, commit in the pulse cycle %0d",
               squash, sent, requested, reported, pulse, ignored);
      replays += !reported;
      if (!squash && sent < found) begin
        expect_true(!reported && !ignored, $sformatf("commit of the reader %0d cycles before the pulse did not fail the check",
                                                     found - sent));
      end
      else if (!squash && sent == found) begin
        expect_true(reported && ignored && pulse == found, "commit of the reader in the pulse cycle not ignored");
      end
      else if (!squash) begin
        expect_true(reported && !ignored && pulse == found,
                    $sformatf("commit of the reader %0d cycles after the pulse changed the report", sent - found));
      end
      else if (sent < found - 1) begin
        expect_true(!reported && !requested,
                    $sformatf("squash of the reader %0d cycles before the pulse did not fail the check", found - sent));
      end
      else begin
        expect_true(reported && requested && pulse == found,
                    $sformatf("squash of the reader at %0d cycles from the pulse did not leave the report",
                              sent - found));
      end
    end
    expect_true(replays > 0, $sformatf("squash %0d: no miss replayed", squash));
  endtask

  task automatic directed_miss_replay();
    case_begin("o2_miss_check_replay");
    miss_replay_variant(0, 0);
    miss_replay_variant(1, 16);
    case_end();
  endtask

  // O4: a probe of a dirty victim while its write-back is on its way to L2, at one moment of the write-back: when
  // the miss is answered, with the header held, after one to four beats, in the cycle of the last beat, while the
  // acknowledgment is held, and in the cycle of the acknowledgment. Behind a sweep, the sweeper holds the engine at
  // the miss, so the probe is taken while the eviction still waits for the engine.
  localparam int WB_MOMENTS = 9;

  function automatic string moment_name(int moment);
    case (moment)
      0: return "at the miss response";
      1: return "with the header held";
      2: return "after one beat";
      3: return "after two beats";
      4: return "after three beats";
      5: return "after four beats";
      6: return "at the last beat";
      7: return "awaiting the acknowledgment";
      default: return "at the acknowledgment";
    endcase
  endfunction

  // invalidating probes of every line that L2 has granted in the set leave it empty
  task automatic empty_set(int set);
    logic [33:0] granted[$];
    foreach (directory[line]) begin
      if (line[5:0] == set[5:0] && directory[line] != LINE_INVALID) begin
        granted.push_back(line);
      end
    end
    foreach (granted[i]) begin
      probe_line(granted[i], 1);
    end
  endtask

  task automatic writeback_probe_trial(int moment, bit invalidate, bit behind_sweep, int set);
    logic [39:0] lines[8];
    logic [33:0] victim;
    int v[4];
    int tag;
    int miss_cycle;
    int miss_beats;
    int header_beats;
    int answered;
    int waited;
    string what;
    probe_t probe;
    what = $sformatf("%s probe %s%s", invalidate ? "invalidating" : "downgrading", moment_name(moment),
                     behind_sweep ? " behind a sweep" : "");
    empty_set(set);
    start_versions(behind_sweep ? 2 : 1, v);
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_address(set, 16'h2C00 + 16'h10 * set + i);
    end
    victim = lines[0][39:6];

    // six dirty lines and one kept by its copy, so the miss takes the dirty line of way 0
    for (int i = 0; i < 7; i++) begin
      load_hit(lines[i], v[0]);
    end
    for (int i = 0; i < 7; i++) begin
      store_hit(lines[i], v[0], random_wide(), 16'hFFFF);
    end

    wb_beat_limit = (moment >= 1 && moment <= 6) ? 0 : -1;
    hold_acks = moment >= 7;
    probe_behind_writeback = 1;

    // the squash of an idle version starts a sweep, which takes the engine whenever the port is idle
    if (behind_sweep) begin
      squash_version(v[1]);
    end
    probe.line = victim;
    probe.invalidate = invalidate;
    answered = probes_answered;
    tag = issue(lines[7], v[0], 0, 128'd0, 16'd0, 0);
    while (!result_accept.exists(tag)) begin
      @(negedge core_clk);
    end
    miss_cycle = result_accept[tag];
    miss_beats = wb_beats_total;

    // a probe pushed now is presented at the next edge and taken at the one after
    if (moment == 0) begin
      wait_cycles(2);
      probe_queue.push_back(probe);
    end
    else begin
      waited = 0;
      while (!(l2_wb_valid === 1'b1 && !wb_in_message) && !(last_writeback_line == victim && last_writeback_cycle > miss_cycle)) begin
        @(negedge core_clk);
        waited++;
        if (waited > 2000) begin
          break;
        end
      end
      if (moment <= 6) begin
        if (!(l2_wb_valid === 1'b1 && l2_wb_op == 2'd0 && l2_wb_data[33:0] == victim)) begin
          fail($sformatf("%s: the miss to %h did not start the write-back of %h", what, lines[7], victim));
        end
        header_beats = wb_beats_total;
        if (moment >= 2) begin
          wb_beat_limit = moment == 6 ? 4 : moment - 1;
          waited = 0;
          while (wb_beats_total < header_beats + (moment == 6 ? 4 : moment - 1) && waited < 200) begin
            @(negedge core_clk);
            waited++;
          end
          wait_cycles(2);
        end
        if (moment == 6) begin
          wb_beat_limit = 1;
        end
        probe_queue.push_back(probe);
      end
      else begin
        waited = 0;
        while (!(last_writeback_line == victim && last_writeback_cycle > miss_cycle) && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        expect_true(wb_awaiting[0], $sformatf("%s: no write-back of %h awaits its acknowledgment", what, victim));
        wait_cycles(moment == 7 ? 4 : ack_latency_max + 4);
        waited = 0;
        while (!(line_fill_cycle.exists(lines[7][39:6]) && line_fill_cycle[lines[7][39:6]] > miss_cycle) && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        if (moment == 8) begin
          hold_acks = 0;
        end
        probe_queue.push_back(probe);
      end
    end

    waited = 0;
    while (probe_queue.size() > 0 || probe_presenting) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: probe of %h not taken", what, victim));
        break;
      end
    end

    // the moment at which the probe was taken
    case (moment)
      0: expect_true(probe_handshake_cycle == miss_cycle + 4 && probe_handshake_beats == miss_beats,
                     $sformatf("%s: probe taken %0d cycles after the miss", what, probe_handshake_cycle - miss_cycle));
      1, 2, 3, 4, 5: expect_true(probe_handshake_beats == header_beats + moment - 1 && wb_in_message == (moment > 1),
                                 $sformatf("%s: probe taken after %0d beats", what, probe_handshake_beats - header_beats));
      6: expect_true(probe_handshake_beats == header_beats + 5 && probe_handshake_cycle == last_writeback_cycle &&
                     last_writeback_line == victim,
                     $sformatf("%s: probe taken %0d cycles after the last beat", what,
                               probe_handshake_cycle - last_writeback_cycle));
      7: expect_true(wb_awaiting[0] && probe_handshake_cycle > last_writeback_cycle,
                     $sformatf("%s: probe not taken while the acknowledgment was held", what));
      default: expect_true(probe_handshake_cycle == last_ack_cycle && last_ack_cycle > last_writeback_cycle,
                           $sformatf("%s: probe taken %0d cycles after the acknowledgment", what,
                                     probe_handshake_cycle - last_ack_cycle));
    endcase

    // L2 holds the beats a while longer, then takes every beat; the acknowledgment stays held until the answer
    if (moment >= 1 && moment <= 5) begin
      wait_cycles(16);
      expect_true(probes_answered == answered, $sformatf("%s: answered before the write-back left", what));
    end
    wb_beat_limit = -1;
    waited = 0;
    while (probes_answered == answered) begin
      @(negedge core_clk);
      waited++;
      if (waited > PROBE_ANSWER_BOUND + 200) begin
        fail($sformatf("%s: probe of %h never answered", what, victim));
        break;
      end
    end
    if (moment == 7) begin
      expect_true(wb_awaiting[0], $sformatf("%s: the answer waited for the acknowledgment", what));
    end
    hold_acks = 0;
    probe_behind_writeback = 0;

    // the write-back leaves first, and the answer has no data and keeps nothing
    expect_true(last_writeback_line == victim && last_writeback_cycle > miss_cycle &&
                last_probe_answer_cycle > last_writeback_cycle,
                $sformatf("%s: answer in cycle %0d, write-back of %h done in cycle %0d", what, last_probe_answer_cycle,
                          victim, last_writeback_line == victim ? last_writeback_cycle : -1));
    expect_true(last_probe_answer_op == 2 && !last_probe_answer_kept,
                $sformatf("%s: answered with op %0d, kept %b", what, last_probe_answer_op, last_probe_answer_kept));

    // the victim comes back from L2 with the stores that its write-back carried
    load_hit(lines[7], v[0]);
    load_hit(lines[0], v[0]);
    retire_all();
  endtask

  task automatic test_probe_behind_writeback();
    int saved_wb_ready;
    int saved_gap;
    saved_wb_ready = wb_ready_percent;
    saved_gap = fill_gap_percent;
    wb_ready_percent = 100;
    fill_gap_percent = 0;
    case_begin("o4_probe_behind_writeback");
    for (int moment = 0; moment < WB_MOMENTS; moment++) begin
      for (int invalidate = 1; invalidate >= 0; invalidate--) begin
        writeback_probe_trial(moment, invalidate[0], 0, 28 + 2 * moment + 1 - invalidate);
      end
    end
    for (int invalidate = 1; invalidate >= 0; invalidate--) begin
      writeback_probe_trial(0, invalidate[0], 1, 47 - invalidate);
    end
    case_end();
    wb_ready_percent = saved_wb_ready;
    fill_gap_percent = saved_gap;
  endtask

  // probes whose answers carry no data, offered back to back while L2 holds l2_wb_ready low. The second probe is
  // taken while the first one's job runs, so it waits in the probe register when that job loads its header. Each
  // header must stay on l2_wb until L2 takes it, and the answers must leave in probe order.
  task automatic probes_behind_wb_stall_trial(probe_t probes[$], int expected_op[$], bit expected_kept[$], string what);
    int answered;
    int first_valid;
    int second_taken;
    int waited;
    int ops[$];
    bit kept[$];
    wait_engine_idle();
    probe_overlap = 1;
    wb_beat_limit = 0;
    answered = probes_answered;
    foreach (probes[i]) begin
      probe_queue.push_back(probes[i]);
    end

    // the second probe taken, with the answers held. A third one is taken only when the second one's job starts.
    first_valid = -1;
    waited = 0;
    while (probes_behind.size() == 0 && waited < 400) begin
      @(negedge core_clk);
      waited++;
      if (l2_wb_valid === 1'b1 && first_valid < 0) begin
        first_valid = cycle;
      end
    end
    second_taken = probes_behind.size() > 0 ? probes_behind[0].handshake : -1;
    expect_true(second_taken >= 0 && (first_valid < 0 || second_taken < first_valid),
                $sformatf("%s: second probe taken in cycle %0d, first answer valid from cycle %0d", what, second_taken,
                          first_valid));
    wait_cycles(60);
    expect_true(probes_answered == answered, $sformatf("%s: an answer left while l2_wb_ready was low", what));

    // L2 takes the answers
    wb_beat_limit = -1;
    waited = 0;
    while (probes_answered - answered < probes.size() && waited < 600) begin
      @(negedge core_clk);
      waited++;
      if (probes_answered - answered > ops.size()) begin
        ops.push_back(last_probe_answer_op);
        kept.push_back(last_probe_answer_kept);
      end
    end
    expect_true(ops.size() == probes.size(), $sformatf("%s: %0d of %0d probes answered %0d cycles after l2_wb_ready rose",
                                                       what, ops.size(), probes.size(), waited));
    probe_queue.delete();
    foreach (ops[i]) begin
      expect_true(ops[i] == expected_op[i] && kept[i] == expected_kept[i],
                  $sformatf("%s: answer %0d has op %0d, kept %b, expected op %0d, kept %b", what, i, ops[i], kept[i],
                            expected_op[i], expected_kept[i]));
    end

    // the L2 side forgets probes that were never answered, so that later traffic is judged alone
    if (probe_outstanding) begin
      probe_outstanding = 0;
      probes_behind.delete();
    end
    probe_overlap = 0;
    wait_cycles(20);
  endtask

  task automatic test_probes_behind_wb_stall();
    int v[4];
    int saved_wb_ready;
    int saved_grant;
    logic [39:0] lines[3];
    logic [39:0] absent[2];
    probe_t probes[$];
    int expected_op[$];
    bit expected_kept[$];
    saved_wb_ready = wb_ready_percent;
    saved_grant = grant_exclusive_percent;
    wb_ready_percent = 100;
    grant_exclusive_percent = 100;
    case_begin("probes_behind_wb_stall");
    start_versions(1, v);
    for (int i = 0; i < 3; i++) begin
      lines[i] = line_address(56 + i, 16'h2C01 + i);
      load_hit(lines[i], v[0]);
    end
    absent[0] = line_address(56, 16'h2C11);
    absent[1] = line_address(59, 16'h2C12);

    // an invalidation and a downgrade of clean lines
    probes = '{'{lines[0][39:6], 1, 0}, '{lines[1][39:6], 0, 0}};
    expected_op = '{2, 2};
    expected_kept = '{0, 1};
    probes_behind_wb_stall_trial(probes, expected_op, expected_kept, "two clean lines");

    // three probes: absent, clean and absent lines
    probes = '{'{absent[0][39:6], 1, 0}, '{lines[2][39:6], 0, 0}, '{absent[1][39:6], 0, 0}};
    expected_op = '{2, 2, 2};
    expected_kept = '{0, 1, 0};
    probes_behind_wb_stall_trial(probes, expected_op, expected_kept, "absent, clean and absent lines");
    retire_all();
    case_end();
    wb_ready_percent = saved_wb_ready;
    grant_exclusive_percent = saved_grant;
  endtask

  // probes, L2 back-pressure and line-buffer exhaustion
  task automatic test_probes();
    int v[4];
    int reported;
    int reported_trials;
    int tag;
    logic [39:0] modified;
    logic [39:0] clean;
    logic [39:0] hot;
    grant_exclusive_percent = 100;
    react_to_violations = 1;
    case_begin("probe_answer_by_state");
    start_versions(1, v);

    // answers by line state
    probe_line(34'h3_0000_0001, 1);
    expect_true(last_probe_answer_op == 2 && !last_probe_answer_kept, "probe of an absent line not answered without data");
    clean = line_address(50, 16'h2001);
    load_hit(clean, v[0]);
    probe_line(clean[39:6], 0);
    expect_true(last_probe_answer_op == 2 && last_probe_answer_kept, "downgrade of a clean line not answered kept, without data");
    modified = line_address(51, 16'h2002);
    load_hit(modified, v[0]);
    store_hit(modified | 40'h30, v[0], random_wide(), 16'hFFFF);
    commit_version(v[0]);
    start_versions(1, v);
    wait_cycles(300);
    probe_line(modified[39:6], 1);
    expect_true(last_probe_answer_op == 1 && !last_probe_answer_kept, "invalidation of a modified line not answered with data");
    load_hit(modified | 40'h30, v[0]);
    case_end();

    // R7: every fill buffer taken, L2 refusing requests, loads hitting every cycle
    case_begin("r7_probe_under_hits");
    hot = line_address(52, 16'h2003);
    load_hit(hot, v[0]);
    modified = line_address(53, 16'h2004);
    load_hit(modified, v[0]);
    store_hit(modified, v[0], random_wide(), 16'hFFFF);
    hold_fills = 1;
    for (int i = 0; i < line_buffers + 1; i++) begin
      tag = issue(line_address(54 + i, 16'h2100 + i), v[0], 0, 128'd0, 16'd0, 0);
    end
    wait_result(tag);
    req_ready_percent = 0;
    for (int i = 0; i < 200; i++) begin
      void'(issue(hot | 40'(random_below(4) << 4), v[0], 0, 128'd0, 16'd0, 0));
    end
    probe_line(modified[39:6], 1);
    expect_true(last_probe_latency <= 22 + 4 * (line_buffers - 1) + 80,
                $sformatf("R7: probe answered %0d cycles after acceptance with every buffer busy", last_probe_latency));
    quiesce();
    req_ready_percent = 80;
    hold_fills = 0;
    wait_cycles(300);
    retire_all();
    case_end();

    // a probe of the dirty victim of a miss, at several distances behind the miss
    case_begin("probe_dirty_victim");
    for (int distance = 0; distance < 8; distance++) begin
      logic [39:0] lines[8];
      int probe_cycle;
      start_versions(1, v);
      for (int i = 0; i < 8; i++) begin
        lines[i] = line_address(2 + distance, 16'h2600 + 16'h10 * distance + i);
      end

      // seven lines, six of them dirty by folds of the head's copies, and the seventh kept by its copy
      for (int i = 0; i < 7; i++) begin
        load_hit(lines[i], v[0]);
      end
      for (int i = 0; i < 7; i++) begin
        store_hit(lines[i], v[0], random_wide(), 16'hFFFF);
      end

      // the miss takes the dirty line of the lowest way, and the probe of that line follows it
      tag = issue(lines[7], v[0], 0, 128'd0, 16'd0, 0);
      while (!result_accept.exists(tag)) begin
        @(negedge core_clk);
      end
      wait_cycles(distance);
      probe_cycle = cycle;
      probe_line(lines[0][39:6], 1);
      if (last_writeback_line == lines[0][39:6] && last_writeback_cycle >= probe_cycle) begin
        expect_true(last_probe_answer_op == 2 && !last_probe_answer_kept,
                    "probe after the write-back of its line not answered without data, not kept");
      end
      load_hit(lines[7], v[0]);
      retire_all();
    end
    case_end();

    // a probe report that races with the commit of the head. A version reported as the commit makes it the head stays
    // doomed, so a later probe drops its copy and names it. The core squashes it late here, which the interface
    // allows. A commit that lands before the probe's lookup makes the copy a head copy, folded without a report.
    case_begin("probe_report_and_commit");
    reported_trials = 0;
    for (int distance = 0; distance < 16; distance++) begin
      logic [39:0] first;
      logic [39:0] second;
      int since;
      start_versions(2, v);
      first = line_address(12 + distance % 4, 16'h2700 + 16'h10 * distance);
      second = line_address(12 + distance % 4, 16'h2701 + 16'h10 * distance);
      load_hit(first, v[0]);
      load_hit(second, v[0]);
      store_hit(first | 40'h10, v[1], random_wide(), 16'hFFFF);
      store_hit(second | 40'h20, v[1], random_wide(), 16'hFFFF);
      wait_cycles(8);
      hold_report_squashes = 1;
      since = cycle;
      begin
        probe_t probe;
        probe.line = first[39:6];
        probe.invalidate = 1;
        probe_queue.push_back(probe);
      end
      while (!(probe_outstanding && probe_current.line == first[39:6])) begin
        @(negedge core_clk);
      end
      wait_cycles(distance);
      commit_version(v[0]);
      while (probe_outstanding) begin
        @(negedge core_clk);
      end
      wait_cycles(20);
      reported = first_report_since(since);
      expect_true(reported == v[1] || reported == -1, $sformatf("probe over a copy of v%0d reported v%0d", v[1], reported));
      since = cycle;
      probe_line(second[39:6], 1);
      wait_cycles(20);
      if (reported == v[1]) begin
        reported_trials++;
        expect_true(reports_of(v[1], since) > 0, "probe over the copy of a reported version did not name it");
      end
      release_held_squashes();
      wait_cycles(4);
      retire_all();
    end
    $display("probe_report_and_commit: %0d of 16 first probes reported", reported_trials);
    expect_true(reported_trials > 0, "no probe in the commit race reported");
    case_end();

    // random traffic with probes and an L2 that takes every write-back beat at once, so the probe bound applies
    case_begin("probe_bound_no_stall");
    latency_min = 10;
    latency_max = 60;
    wb_ready_percent = 100;
    probe_per_mille = 60;
    grant_exclusive_percent = 50;
    random_working_set(4, 5);
    generator_on = 1;
    wait_cycles(run_cycles / 2);
    generator_on = 0;
    quiesce();
    retire_all();
    expect_true(probes_bounded > 0, "no probe answered under an L2 without write-back stalls");
    case_end();

    // random traffic with probes and long stalls
    case_begin("r7_l2_backpressure");
    latency_min = 30;
    latency_max = 160;
    wb_ready_percent = 50;
    stall_percent_per_mille = 6;
    probe_per_mille = 40;
    grant_exclusive_percent = 30;
    random_working_set(6, 5);
    generator_on = 1;
    wait_cycles(run_cycles);
    generator_on = 0;
    stall_percent_per_mille = 0;
    quiesce();
    retire_all();
    case_end();

    // the report of a probe names exactly the oldest speculative version, at ring positions around the ID space
    case_begin("probe_report_ring");
    start_wanted = 0;
    retire_all();
    for (int trial = 0; trial < 24; trial++) begin
      int ids[3];
      int since;
      logic [39:0] line;
      for (int i = 0; i < 3; i++) begin
        start_version(ids[i]);
      end
      line = line_address(16 + trial % 8, 16'h2800 + trial);
      load_hit(line, ids[0]);
      store_hit(line | 40'h10, ids[2], random_wide(), 16'hFFFF);
      wait_cycles(8);
      since = cycle;
      probe_line(line[39:6], 1);
      wait_cycles(20);
      reported = first_report_since(since);
      expect_true(reported == ids[1], $sformatf("probe over a copy of v%0d reported v%0d, not the oldest speculative v%0d",
                                                ids[2], reported, ids[1]));
      retire_all();
    end
    case_end();

    // the oldest speculative version after a gap of squashed IDs, with the head at ID 2 above the tail, and with the
    // head at ID 30 and the next live version below the tail
    case_begin("probe_report_after_gap");
    probe_names_second(2, 1, line_address(24, 16'h2A01));
    probe_names_second(13, 6, line_address(25, 16'h2A02));
    probe_names_second(30, 57, line_address(26, 16'h2A03));
    case_end();

    test_commit_race();
    test_overflow_commit();
    test_probe_behind_writeback();
    test_probes_behind_wb_stall();
  endtask

  // one store conflict: a speculative load, then the head's store to the same word; returns the expected log entry
  task automatic make_conflict(int head, int reader, logic [39:0] address, output logic [31:0] entry);
    int tag;
    load_hit(address, head);
    load_hit(address, reader);
    access_until_hit(address, head, 1, random_wide(), 16'hFFFF, tag);
    expect_true(result_violation[tag] === 1'b1, $sformatf("store over a younger read of %h not flagged", address));
    entry = {1'b1, 3'd0, 6'(head), address[11:6], address[27:12]};
  endtask

  // reset pulses of the minimum length, with idle AHB reads stopped early to free the bus for the release
  longint reset_asserted_ps;

  task automatic core_reset_pulse(real delay_ns, bit core, bit fabric);
    #(delay_ns);
    set_resets(core, fabric, 0);
    reset_asserted_ps = now_ps();
    #(reset_ps / 1000.0 - 4.8 * fabric_period_ns);
    idle_reads_stop = 1;
    #(4.8 * fabric_period_ns);
    set_resets(1, 1, 1);
    if (fabric) begin
      ahb_first_transfers();
    end
    idle_reads_stop = 0;
  endtask

  task automatic ahb_idle_reads(int count);
    logic [31:0] value;
    bit error;
    for (int i = 0; i < count && !idle_reads_stop; i++) begin
      ahb_read(i % 2 ? REGISTER_STATUS : REGISTER_ID, value, error);
    end
  endtask

  task automatic ahb_address_phase(bit write, logic [31:0] address);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic expect_ignored(string what, bit read);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || (read && ahb_hrdata !== 32'd0)) begin
      fail($sformatf("%s after fabric reset not ignored: hreadyout %b hresp %b hrdata %h", what, ahb_hreadyout, ahb_hresp,
                     ahb_hrdata));
    end
  endtask

  // runs from the rise of fabric_rst_n. Transfers at its first and second fabric edges are ignored, and the one at the
  // third edge is the first taken.
  task automatic ahb_first_transfers();
    logic [31:0] identity;
    bit write_taken;
    bit error;
    int waited;
    identity = 32'h4D4C_1D00 + line_buffers;
    write_taken = fabric_releases % 2 == 1;
    fabric_releases++;
    if (ahb_busy) begin
      fail("bench: AHB bus busy when fabric_rst_n rose");
    end
    ahb_busy = 1;

    // ignored write or read at the first edge
    ahb_address_phase(!write_taken, write_taken ? REGISTER_ID : REGISTER_IRQ_ENABLE);
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hwdata = 32'd1;

    // ignored read at the second edge
    ahb_address_phase(0, REGISTER_ID);
    expect_ignored("transfer at the first edge", write_taken);
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    expect_ignored("read at the second edge", 1);

    // first transfer taken, at the third edge
    ahb_address_phase(write_taken, write_taken ? REGISTER_IRQ_ENABLE : REGISTER_ID);
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd1;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 20) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("transfer at the third fabric edge after reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    else if (!write_taken && ahb_hrdata !== identity) begin
      fail($sformatf("read of ID at the third fabric edge after reset gave %h", ahb_hrdata));
    end
    ahb_busy = 0;

    // only the write at the third edge took effect
    ahb_expect(REGISTER_IRQ_ENABLE, write_taken, 32'h1, write_taken ? "IRQ_ENABLE written at the third edge after reset" :
               "IRQ_ENABLE written at the first edge after reset");
    if (write_taken) begin
      ahb_write(REGISTER_IRQ_ENABLE, 32'd0, error);
    end
  endtask

  task automatic check_log_empty(string what);
    ahb_expect(REGISTER_STATUS, 32'd0, 32'h1, $sformatf("%s: log not empty", what));
    ahb_expect(REGISTER_LOG, 32'd0, 32'hFFFF_FFFF, $sformatf("%s: empty log pop", what));
    if (ahb_irq !== 1'b0) begin
      fail($sformatf("%s: ahb_irq high with the log empty", what));
    end
  endtask

  task automatic recover_after_reset();
    logic [31:0] value;
    bit error;
    ahb_read(REGISTER_ID, value, error);
    if (error || value !== 32'h4D4C_1D00 + line_buffers) begin
      fail($sformatf("first AHB read after reset gave %h", value));
    end
    wait_port();
  endtask

  // a fabric reset alone released around the kind 2 reports of misses of the head. Offsets count core_clk edges from
  // the release, and a pulse at offset k comes in the cycle that starts at the k-th edge after it. The core domain's
  // copy of fabric_rst_n rises at edge 2, so pulses from offset 2 on are logged, also before the fabric side's own
  // copy rises at the second fabric_clk edge, and earlier ones are dropped without setting the overflow flag.
  localparam int LOG_OPEN_OFFSET = 2;
  int fabric_release_cycle;
  int fabric_open_cycle;

  task automatic read_set_for_miss(int set, int head, int reader, int salt, output logic [39:0] missing);
    logic [39:0] lines[8];
    int tag;
    empty_set(set);
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_address(set, 16'h5200 + 16'h10 * salt + i);
    end
    missing = line_address(set, 16'h5200 + 16'h10 * salt + 8);
    foreach (lines[i]) begin
      load_hit(lines[i], head);
    end
    foreach (lines[i]) begin
      tag = issue(lines[i], reader, 0, 128'd0, 16'd0, 0);
      wait_result(tag);
      expect_true(result_hit[tag], $sformatf("set %0d: line %h left the set before the miss", set, lines[i]));
    end
  endtask

  // one miss, or two in consecutive cycles, in sets whose every way holds read bits of the reader, with the first
  // pulse planned at first_offset; at most offset 4, since the release is placed after the first acceptance
  task automatic log_release_trial(int trial, int first_offset, bit pair, output int offsets[2], output int open_offset);
    int ids[4];
    int count;
    int sets[2];
    logic [39:0] missing[2];
    int tags[2];
    int accept;
    int since;
    int pulses;
    int kept;
    logic [31:0] expected[$];
    logic [31:0] value;
    bit error;
    count = pair ? 2 : 1;
    start_versions(2, ids);
    for (int i = 0; i < count; i++) begin
      sets[i] = 8 + 2 * trial + i;
      read_set_for_miss(sets[i], ids[0], ids[1], 2 * trial + i, missing[i]);
    end
    wait_cycles(8);
    hold_report_squashes = 1;
    since = cycle;

    // fabric reset of the minimum length, the misses, then the release placed from the first acceptance
    set_resets(0, 1, 0);
    wait_reset_length(now_ps());
    wait_cycles(2);
    tags[0] = issue(missing[0], ids[0], 0, 128'd0, 16'd0, 0);
    if (pair) begin
      tags[1] = issue(missing[1], ids[0], 0, 128'd0, 16'd0, 1);
    end
    @(negedge core_clk);
    while (!(presenting && presented.tag == tags[0] && lsu_req_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    accept = cycle + 1;
    while (cycle < accept + 3 - first_offset) begin
      @(negedge core_clk);
    end
    set_resets(0, 1, 1);
    fabric_release_cycle = cycle;
    fork
      begin
        repeat (2) begin
          @(posedge fabric_clk);
        end
        fabric_open_cycle = core_cycle_after(now_ps()) - 1;
      end
      ahb_first_transfers();
    join
    for (int i = 0; i < count; i++) begin
      wait_result(tags[i]);
    end
    wait_crossing(20, 7);

    // offsets as they came, and the entries the rule keeps
    pulses = 0;
    open_offset = fabric_open_cycle - fabric_release_cycle;
    foreach (report_cycles[i]) begin
      if (report_cycles[i] >= since) begin
        expect_true(report_ids[i] == ids[1], $sformatf("trial %0d: miss reported v%0d, not the reader v%0d", trial,
                                                       report_ids[i], ids[1]));
        if (pulses < count) begin
          offsets[pulses] = report_cycles[i] - 1 - fabric_release_cycle;
          if (offsets[pulses] >= LOG_OPEN_OFFSET) begin
            expected.push_back({1'b1, 3'd2, 6'(ids[1]), 6'(sets[pulses]), missing[pulses][27:12]});
          end
        end
        pulses++;
      end
    end
    expect_true(pulses == count, $sformatf("trial %0d: %0d reports for %0d misses", trial, pulses, count));
    expect_true(offsets[0] == first_offset, $sformatf("trial %0d: first pulse at offset %0d, planned %0d", trial,
                                                      offsets[0], first_offset));

    // the log read once the port takes transfers
    ahb_expect(REGISTER_STATUS, expected.size() > 0 ? 32'h1 : 32'h0, 32'h3, $sformatf("trial %0d: STATUS", trial));
    foreach (expected[i]) begin
      ahb_expect(REGISTER_LOG, expected[i], 32'hFFFF_FFFF, $sformatf("trial %0d: log entry %0d", trial, i));
    end
    ahb_read(REGISTER_LOG, value, error);
    expect_true(!error && value == 32'd0, $sformatf("trial %0d: log entry %h past the kept ones", trial, value));
    ahb_expect(REGISTER_STATUS, 32'h0, 32'h3, $sformatf("trial %0d: STATUS after the pops", trial));
    retire_all();
  endtask

  task automatic test_log_at_fabric_release();
    int offsets[2];
    int open_offset;
    case_begin("log_push_at_fabric_release");
    for (int offset = -1; offset <= 4; offset++) begin
      log_release_trial(offset + 1, offset, 0, offsets, open_offset);
      $display("log_push_at_fabric_release: pulse at offset %0d, fabric side out of reset after offset %0d, logged %0d",
               offsets[0], open_offset, offsets[0] >= LOG_OPEN_OFFSET);
    end

    // one pulse just before the core side's release and one after it, both before the fabric side's
    log_release_trial(6, LOG_OPEN_OFFSET - 1, 1, offsets, open_offset);
    $display("log_push_at_fabric_release: pulses at offsets %0d and %0d, fabric side out of reset after offset %0d",
             offsets[0], offsets[1], open_offset);
    expect_true(offsets[1] == LOG_OPEN_OFFSET && offsets[1] <= open_offset,
                $sformatf("second pulse at offset %0d, fabric side out of reset after offset %0d", offsets[1], open_offset));
    case_end();
  endtask

  task automatic test_resets();
    int waiting_writes;
    logic [31:0] value;
    logic [31:0] entry;
    bit error;
    int v[4];
    grant_exclusive_percent = 60;
    random_working_set(4, 4);

    // core reset alone in mid-traffic, an access in the first cycle after it
    case_begin("r8_core_reset_alone");
    generator_on = 1;
    wait_cycles(600);
    #(0.37 * period_ns);
    set_resets(1, 0, 0);
    #(reset_ps / 1000.0);
    void'(issue(working_lines[0], 0, 0, 128'd0, 16'd0, 0));
    set_resets(1, 0, 1);
    wait_port();
    wait_cycles(800);
    case_end_running();

    // fabric reset alone in mid-traffic, with AHB transfers at the edges around its release
    case_begin("r8_fabric_reset_alone");
    fork
      ahb_idle_reads(30);
      core_reset_pulse(7.1 * period_ns, 0, 1);
    join
    ahb_read(REGISTER_ID, value, error);
    expect_true(!error && value === 32'h4D4C_1D00 + line_buffers, "ID read after fabric reset");
    ahb_expect(REGISTER_CONFIG, 32'd3, 32'h3, "CONFIG after fabric reset");
    wait_cycles(600);
    case_end_running();

    // both together from a running state, at the minimum length
    case_begin("r8_both_resets");
    probe_per_mille = 20;
    wait_cycles(300);
    fork
      ahb_idle_reads(30);
      core_reset_pulse(3.3 * period_ns, 1, 1);
    join
    void'(issue(working_lines[1], 0, 0, 128'd0, 16'd0, 0));
    recover_after_reset();
    wait_cycles(600);
    probe_per_mille = 0;
    generator_on = 0;
    quiesce();
    retire_all();
    case_end();

    // a reset in each core cycle of a configuration transfer, over 6.4 fabric cycles from its start
    case_begin("r8_reset_in_crossing");
    for (int offset = 0; (offset + 0.3) * period_ns < 6.4 * fabric_period_ns; offset++) begin
      fork
        begin
          bit ignored;
          ahb_write(REGISTER_CONFIG, offset % 4, ignored);
        end
        core_reset_pulse((offset + 0.3) * period_ns, offset % 3 != 1, offset % 3 != 0);
      join
      recover_after_reset();
      ahb_expect(REGISTER_CONFIG, 32'd3, 32'h3, $sformatf("CONFIG after a reset %0d cycles into its transfer", offset));
      ahb_write(REGISTER_CONFIG, 32'd3, error);
      expect_true(!error, "CONFIG write after a reset in a transfer");
      ahb_expect(REGISTER_CONFIG, 32'd3, 32'h3, "CONFIG written after a reset in a transfer");
    end

    waiting_writes = 0;

    // a core reset while a CONFIG write waits behind the previous one, in steps of 1.1 core cycles over 4.9 fabric
    // cycles. A write whose data phase began before the reset and that ends more than one and a half fabric cycles
    // after it was still waiting when CORE_IN_RESET rose, so it must end in ERROR.
    for (int offset = 0; offset * 1.1 * period_ns < 4.9 * fabric_period_ns; offset++) begin
      realtime asserted;
      realtime ended;
      bit waiting_error;
      fork
        begin
          bit ignored;
          ahb_write(REGISTER_CONFIG, 32'd0, ignored);
          ahb_write(REGISTER_CONFIG, 32'd1, waiting_error);
          ended = $realtime;
        end
        core_reset_pulse(2.6 * fabric_period_ns + offset * 1.1 * period_ns, 1, 0);
      join
      asserted = reset_asserted_ps / 1000.0;
      if (last_address_time + fabric_period_ns < asserted && ended > asserted + 1.5 * fabric_period_ns) begin
        waiting_writes++;
        expect_true(waiting_error, $sformatf("CONFIG write waiting through a core reset %0d steps in not answered ERROR",
                                             offset));
      end
      recover_after_reset();
      ahb_expect(REGISTER_CONFIG, 32'd3, 32'h3, $sformatf("CONFIG after a core reset %0d steps into a waiting write",
                                                          offset));
    end

    expect_true(waiting_writes > 0, "no CONFIG write waited through a core reset");

    // the core keeps LOG_STORES through the transfers above
    ahb_write(REGISTER_IRQ_ENABLE, 32'd1, error);
    start_versions(2, v);
    make_conflict(v[0], v[1], line_address(60, 16'h3001), entry);
    wait_crossing(30, 11);
    ahb_expect(REGISTER_LOG, entry, 32'hFFFF_FFFF, "log entry after the configuration transfers");
    retire_all();

    // a reset in each core cycle of a log transfer, over 4.8 fabric cycles from the push
    for (int offset = 0; (offset + 0.45) * period_ns < 4.8 * fabric_period_ns; offset++) begin
      start_versions(2, v);
      make_conflict(v[0], v[1], line_address(61, 16'h3100 + offset), entry);
      core_reset_pulse((offset + 0.45) * period_ns, offset % 3 != 1, offset % 3 != 0);
      recover_after_reset();
      wait_cycles(20);
      check_log_empty($sformatf("reset %0d cycles after a log push", offset));
      ahb_write(REGISTER_IRQ_ENABLE, 32'd1, error);
      if (offset % 3 != 0) begin
        wait_port();
      end
      retire_all();
    end
    case_end();

    test_log_at_fabric_release();
  endtask

  // cycle whose rising core_clk edge takes a CONFIG write that ends at the fabric_clk edge at at_ps: the third edge
  // strictly after it, counted on the core_clk edges
  function automatic int config_landing(longint at_ps);
    return core_cycle_after(at_ps) + 2;
  endfunction

  // position of a fabric_clk edge after the core_clk edge at or before it, as a share of that core cycle
  function automatic real config_phase(longint at_ps);
    int next_cycle;
    longint before_ps;
    next_cycle = core_cycle_after(at_ps);
    before_ps = core_edge_ps(next_cycle - 1);
    return real'(at_ps - before_ps) / real'(core_edge_ps(next_cycle) - before_ps);
  endfunction

  // the last fabric_clk edge, from the one at at_ps on, at which a CONFIG write still lands by the edge of target
  function automatic longint config_edge_before(longint at_ps, int target);
    longint candidate_ps;
    candidate_ps = at_ps;
    while (config_landing(candidate_ps + fabric_period_ps) <= target) begin
      candidate_ps += fabric_period_ps;
    end
    return candidate_ps;
  endfunction

  function automatic longint greatest_divisor(longint a, longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // the first rising fabric_clk edge from from_ps on that falls on a rising core_clk edge, searched over the common
  // period of the two clocks or 20 us, whichever is shorter; -1 if there is none
  localparam longint COINCIDENCE_SEARCH_PS = 20000000;

  function automatic longint coincident_edge(longint from_ps);
    longint common_ps;
    longint fabric_ps;
    longint until_ps;
    int edge_cycle;
    common_ps = core_period_ps / greatest_divisor(core_period_ps, fabric_period_ps) * fabric_period_ps;
    until_ps = from_ps + (common_ps < COINCIDENCE_SEARCH_PS ? common_ps : COINCIDENCE_SEARCH_PS);
    fabric_ps = fabric_next_rise_ps;
    while (fabric_ps < from_ps) begin
      fabric_ps += fabric_period_ps;
    end
    edge_cycle = core_cycle_after(fabric_ps - 1);
    while (fabric_ps <= until_ps) begin
      if (core_edge_ps(edge_cycle) == fabric_ps) begin
        return fabric_ps;
      end
      if (core_edge_ps(edge_cycle) < fabric_ps) begin
        edge_cycle++;
      end
      else begin
        fabric_ps += fabric_period_ps;
      end
    end
    return -1;
  endfunction

  // moves the fabric clock's phase later by some picoseconds, one in each of its periods, so that no period moves by
  // more than a picosecond
  task automatic slew_fabric(longint ps);
    fabric_slew_ps = ps;
    while (fabric_slew_ps > 0) begin
      @(negedge fabric_clk);
    end
    $display("sweep_hold_release: fabric_clk moved %.3f ns later against core_clk, in %0d periods of %.3f ns", ps / 1000.0,
             ps, (fabric_period_ps + 1) / 1000.0);
  endtask

  // the enabling write's fabric edge, among 16 from the first that a write can still reach, and a delay of the pass
  // by 0 to 3 core cycles, such that the clearing write can land exactly aim edges after the predicted first release,
  // with its fabric edge in the half of the core cycle given by half; returns 2 for such a choice, 1 for one with
  // the edge in the other half, and 0 for none, with the first edge, no delay and the clearing write as close as it
  // can land
  function automatic int aim_writes(int aim, int half, output longint enable_ps, output int delay,
                                    output longint clear_ps);
    longint first_ps;
    int found;
    found = 0;
    first_ps = fabric_next_rise_ps;
    while (first_ps < now_ps() + 3 * fabric_period_ps) begin
      first_ps += fabric_period_ps;
    end
    enable_ps = first_ps;
    delay = 0;
    clear_ps = config_edge_before(first_ps + 4 * fabric_period_ps,
                                  config_landing(first_ps) + sweep_release_delay + aim);
    for (int candidate = 0; candidate < 16; candidate++) begin
      for (int pause = 0; pause < 4; pause++) begin
        longint edge_ps;
        longint before_ps;
        int target;
        edge_ps = first_ps + candidate * fabric_period_ps;
        target = config_landing(edge_ps) + sweep_release_delay + pause + aim;
        before_ps = config_edge_before(edge_ps + 4 * fabric_period_ps, target);
        if (config_landing(before_ps) == target) begin
          if (found == 0 || (config_phase(before_ps) > 0.5) == half) begin
            enable_ps = edge_ps;
            delay = pause;
            clear_ps = before_ps;
            found = (config_phase(before_ps) > 0.5) == half ? 2 : 1;
          end
          if (found == 2) begin
            return found;
          end
        end
      end
    end
    return found;
  endfunction

  task automatic wait_config_landing(int landings, output int landed);
    int waited;
    waited = 0;
    while (model.config_landings == landings && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    expect_true(model.config_landings > landings, "CONFIG write never reached the core");
    landed = model.config_land_cycle;
  endtask

  // writes CONFIG so that its data phase ends at the fabric_clk edge at at_ps: the write starts at the falling edge
  // two cycles and a low half before
  task automatic config_write_at(longint at_ps, logic [1:0] value, output int landed);
    longint start_ps;
    int landings;
    bit error;
    start_ps = at_ps - 2 * fabric_period_ps - (fabric_period_ps - fabric_period_ps / 2);
    if (now_ps() > start_ps) begin
      fail($sformatf("bench: CONFIG write for the edge at %.3f ns started too late", at_ps / 1000.0));
    end
    while (now_ps() < start_ps) begin
      @(negedge fabric_clk);
    end
    landings = model.config_landings;
    ahb_write(REGISTER_CONFIG, {30'd0, value}, error);
    expect_true(!error, "CONFIG write answered ERROR");
    wait_config_landing(landings, landed);
    if (config_end_ps != at_ps) begin
      fail($sformatf("bench: CONFIG write ended at %.3f ns, not at %.3f ns", config_end_ps / 1000.0, at_ps / 1000.0));
    end
  endtask

  // edges from SWEEP_EN reaching the core to the first release of a pass, from the last trial that followed the run,
  // and the clearing write of the last trial
  int sweep_release_delay;
  longint sweep_clear_ps;
  int sweep_cleared;

  // IDs retire with the sweeper off, one pass sweeps them all, and SWEEP_EN is cleared so that it reaches the core
  // before, at or inside the run of releases that follows. With follow set it is cleared as soon as the first ID
  // shows free, which also gives the delay from SWEEP_EN to the first release. Otherwise the clearing write lands
  // aim edges after the predicted first release, or as close before it as a write can, from a fabric_clk edge in
  // the wanted half of the core cycle, or with coincident set from the next fabric_clk edge that falls on a core_clk
  // edge. A younger version, the pacer, may hold lsu_req_valid high for up to three cycles from the edge at which
  // SWEEP_EN comes on: the sweeper starts a job only in a cycle without a request, so each such cycle delays the run
  // by one edge. The fabric clock is moved by half a core period when no edge falls in the wanted half.
  // Returns the releases before the hold and how many edges after SWEEP_EN came back the first one was.
  task automatic sweep_hold_trial(int count, int folds, bit follow, int aim, int half, bit busy, bit coincident,
                                  output int held_after, output int resumed, output real phase);
    int ids[20];
    int busy_ids[2];
    int pacer;
    int delay;
    int pacer_tag;
    bit error;
    int enabled;
    int cleared;
    int first;
    int first_after;
    int landings;
    int predicted;
    int swept_from;
    int released;
    int late;
    longint enable_ps;
    longint clear_ps;
    logic [31:0] entry;
    logic [39:0] line;

    // a pass that began while the last IDs were released runs to its end first, so the next pass starts at set 0
    wait_engine_idle();
    sweeper_enable(0);
    wait_crossing(8, 1);
    for (int i = 0; i < count; i++) begin
      start_version(ids[i]);
    end
    for (int i = 0; i < folds; i++) begin
      line = line_address(52 + i, 'h4900 + 'h10 * (ids[0] % 16) + i);
      load_hit(line, ids[0]);
      store_hit(line | 40'h10, ids[i + 1], random_wide(), 16'hFFFF);
    end
    for (int i = 0; i < count; i++) begin
      commit_version(ids[i]);
    end
    start_version(pacer);
    line = line_address(35, 'h4D01 + 'h10 * (pacer % 16));
    load_hit(line, pacer);
    quiesce();
    wait_engine_idle();

    // one pass for all of them, from the enabling write that the mode gives
    freed_edges.delete();
    freed_ids.delete();
    delay = 0;
    if (follow) begin
      landings = model.config_landings;
      sweeper_enable(1);
      wait_config_landing(landings, enabled);
    end
    else begin
      if (coincident) begin
        clear_ps = coincident_edge(core_edge_ps(core_cycle_after(now_ps() + 4 * fabric_period_ps) +
                                                sweep_release_delay + aim + 8));
        if (clear_ps < 0) begin
          fail("bench: no fabric_clk edge on a core_clk edge within the search");
          clear_ps = config_edge_before(now_ps() + 8 * fabric_period_ps, 0);
        end
        enable_ps = clear_ps - fabric_period_ps;
        while (config_landing(clear_ps) - config_landing(enable_ps) - sweep_release_delay < aim) begin
          enable_ps -= fabric_period_ps;
        end
      end
      else if (aim_writes(aim, half, enable_ps, delay, clear_ps) < 2 && half >= 0) begin
        slew_fabric(core_period_ps / 2);
        void'(aim_writes(aim, half, enable_ps, delay, clear_ps));
      end
      fork
        config_write_at(enable_ps, 2'b11, enabled);
        if (delay > 0) begin
          while (cycle < config_landing(enable_ps) - 1) begin
            @(negedge core_clk);
          end
          for (int i = 0; i < delay; i++) begin
            pacer_tag = issue(line, pacer, 0, 128'd0, 16'd0, 0);
          end
          wait_result(pacer_tag);
        end
      join
    end
    swept_from = enabled;
    predicted = enabled + sweep_release_delay + delay;
    if (follow) begin
      while (version_free[ids[0]] !== 1'b1 && cycle < enabled + 5000) begin
        @(negedge core_clk);
      end
      expect_true(version_free[ids[0]] === 1'b1, $sformatf("v%0d not released after SWEEP_EN came on", ids[0]));
      landings = model.config_landings;
      ahb_write(REGISTER_CONFIG, 32'd2, error);
      expect_true(!error, "CONFIG write answered ERROR");
      wait_config_landing(landings, cleared);
    end
    else begin
      if (!coincident) begin
        clear_ps = config_edge_before(config_end_ps + 4 * fabric_period_ps, predicted + aim);
      end
      config_write_at(clear_ps, 2'b10, cleared);
    end
    phase = config_phase(config_end_ps);
    sweep_clear_ps = config_end_ps;
    sweep_cleared = cleared;
    if (issued_state[pacer] == VERSION_ACTIVE) begin
      commit_version(pacer);
    end

    // held: versions start, accesses and the log work, and nothing is released
    if (busy) begin
      for (int i = 0; i < 10; i++) begin
        ahb_read(REGISTER_LOG, entry, error);
      end
      start_version(busy_ids[0]);
      start_version(busy_ids[1]);
      line = line_address(33, 'h4801 + 'h10 * (busy_ids[0] % 16));
      load_hit(line, busy_ids[0]);
      store_hit(line | 40'h10, busy_ids[0], random_wide(), 16'hFFFF);
      load_hit(line | 40'h10, busy_ids[1]);
      make_conflict(busy_ids[0], busy_ids[1], line | 40'h20, entry);
      wait_crossing(40, 15);
      ahb_expect(REGISTER_LOG, entry, 32'hFFFF_FFFF, "log entry while SWEEP_EN holds the releases");
      retire_all();
    end
    wait_cycles(600);

    // the run up to the hold: one ID per edge from the first release, the last at the edge at which SWEEP_EN fell
    released = 0;
    late = 0;
    first = freed_edges.size() > 0 ? freed_edges[0] : -1;
    foreach (freed_edges[i]) begin
      if (i >= count || freed_ids[i] != ids[i]) begin
        fail($sformatf("v%0d released while SWEEP_EN held the run", freed_ids[i]));
      end
      else if (freed_edges[i] > cleared) begin
        late++;
      end
      else begin
        expect_true(freed_edges[i] == first + i, $sformatf("v%0d released at the edge of cycle %0d, not %0d, in a run of swept IDs",
                                                           ids[i], freed_edges[i], first + i));
        released++;
      end
    end
    expect_true(late == 0, $sformatf("%0d IDs released after SWEEP_EN fell at the edge of cycle %0d", late, cleared));
    expect_true(released < count, "bench: the run ended before SWEEP_EN fell");
    if (released > 0) begin
      expect_true(first + released - 1 == cleared,
                  $sformatf("the run stopped at the edge of cycle %0d, SWEEP_EN fell at %0d", first + released - 1, cleared));
    end

    // back on: the held IDs leave in ring order, and once swept the first goes at the next edge
    freed_edges.delete();
    freed_ids.delete();
    landings = model.config_landings;
    sweeper_enable(1);
    wait_config_landing(landings, enabled);
    wait_all_free();
    first_after = -1;
    foreach (freed_ids[i]) begin
      if (i < count - released - late) begin
        expect_true(freed_ids[i] == ids[released + late + i], $sformatf("v%0d released where v%0d was due", freed_ids[i],
                                                                          ids[released + late + i]));
        expect_true(freed_edges[i] == freed_edges[0] + i, $sformatf("v%0d released at the edge of cycle %0d, not %0d",
                                                                    freed_ids[i], freed_edges[i], freed_edges[0] + i));
      end
    end
    if (freed_edges.size() > 0 && released + late < count) begin
      first_after = freed_edges[0] - enabled;
    end
    if (released > 0 && released + late < count) begin
      expect_true(first_after == 1, $sformatf("first swept ID released %0d edges after SWEEP_EN came back, not 1",
                                              first_after));
    end
    if (follow) begin
      sweep_release_delay = first - swept_from;
    end
    held_after = released;
    resumed = first_after;
    $display("sweep_hold_release: %0d IDs, %0d folds, pass delayed %0d cycles, SWEEP_EN falls %0d edges from the first release (fabric edge %.2f after a core edge), %0d released up to it, %0d after it, first after SWEEP_EN is back at edge %0d",
             count, folds, delay, released > 0 ? cleared - first : cleared - predicted, phase, released, late, first_after);
  endtask

  // a CONFIG write whose data phase ends at a fabric_clk edge that falls on a rising core_clk edge, which is not
  // counted, so SWEEP_EN is taken at the third edge after it; the bench waits for such an edge and clears SWEEP_EN
  // from it inside a run of releases, which must stop at that third edge
  task automatic sweep_hold_coincident(int count, int folds);
    int edge_cycle;
    int held;
    int resumed;
    real phase;
    longint common_ps;
    common_ps = core_period_ps / greatest_divisor(core_period_ps, fabric_period_ps) * fabric_period_ps;
    if (coincident_edge(now_ps()) < 0) begin
      if (common_ps <= COINCIDENCE_SEARCH_PS) begin
        $display("config_edge_coincident: not made, since core_clk at %.3f ns and fabric_clk at %.3f ns never share a rising edge: from first rising edges at %.3f and %.3f ns, their edges repeat every %.3f ns without one",
                 period_ns, fabric_period_ns, core_edge_ps(1) / 1000.0,
                 (FABRIC_PHASE_PS + (fabric_period_ps + 1) / 2) / 1000.0, common_ps / 1000.0);
      end
      else begin
        $display("config_edge_coincident: not made, since core_clk at %.3f ns and fabric_clk at %.3f ns share no rising edge within the %.3f us that the bench waits, of the %.3f us after which their edges repeat",
                 period_ns, fabric_period_ns, COINCIDENCE_SEARCH_PS / 1000000.0, common_ps / 1000000.0);
      end
      return;
    end
    sweep_hold_trial(count, folds, 0, count / 2, -1, 0, 1, held, resumed, phase);
    edge_cycle = core_cycle_after(sweep_clear_ps - 1);
    expect_true(core_edge_ps(edge_cycle) == sweep_clear_ps,
                $sformatf("bench: the CONFIG write ended at %.3f ns, not on a core_clk edge", sweep_clear_ps / 1000.0));
    expect_true(sweep_cleared == edge_cycle + 3,
                $sformatf("model took the CONFIG write at the edge of cycle %0d, not %0d", sweep_cleared, edge_cycle + 3));
    expect_true(held > 0, "bench: the CONFIG write on a core_clk edge did not land inside the run of releases");
    $display("config_edge_coincident: CONFIG write ended at %.3f ns on the rising core_clk edge of cycle %0d, SWEEP_EN taken at the edge of cycle %0d, %0d IDs released up to it and none after",
             sweep_clear_ps / 1000.0, edge_cycle, sweep_cleared, held);
  endtask

  // after a core reset, for zero to two folds in the pass, each moving the run by 16 edges: a trial that clears
  // SWEEP_EN when the first ID shows free (the first with traffic during the hold), then trials aimed at the edge of
  // the predicted first release and at the edge before it, and last a trial from a write that ends on a core_clk
  // edge
  task automatic test_sweep_hold();
    int held;
    int resumed;
    real phase;
    bit swept_held;
    bit at_first;
    bit within_run;
    bit phase_seen[2];
    case_begin("sweep_hold_release");
    set_resets(1, 0, 0);
    wait_reset_length(now_ps());
    set_resets(1, 0, 1);
    wait_port();
    swept_held = 0;
    at_first = 0;
    within_run = 0;
    phase_seen = '{0, 0};
    for (int folds = 0; folds < 3; folds++) begin
      for (int trial = 0; trial < 3; trial++) begin
        int half;
        half = !phase_seen[0] ? 0 : !phase_seen[1] ? 1 : -1;
        sweep_hold_trial(20, folds, trial == 0, 1 - trial, half, folds == 0 && trial == 0, 0, held, resumed, phase);
        swept_held |= held == 0 && resumed == 1;
        at_first |= held == 1;
        within_run |= held > 1;
        if (held > 0 || resumed == 1) begin
          phase_seen[phase > 0.5] = 1;
        end
      end
    end
    sweep_hold_coincident(20, 2);
    expect_true(swept_held, "no trial held a swept run before its first release");
    expect_true(at_first, "no trial cleared SWEEP_EN at the edge of a run's first release");
    expect_true(within_run, "no trial cleared SWEEP_EN inside a run of releases");
    expect_true(phase_seen[0] && phase_seen[1], "the hold was not reached from both phases of fabric_clk");
    case_end();
  endtask

  // a fabric reset while SWEEP_EN holds swept IDs back, with LOG_STORES cleared too. The core register returns to
  // its reset value at the first core_clk edge after the assertion, so the held IDs leave in ring order from the edge
  // after it, during the reset. A store over a younger read, taken in the first core cycle after the release, is
  // answered as the model has it and logged, since LOG_STORES is 1 again and the write side opens before its event.
  task automatic sweep_hold_fabric_reset();
    int ids[20];
    int v[4];
    int enabled;
    int cleared;
    int landings;
    int held;
    int reset_landed;
    int release_cycle;
    int tag;
    longint asserted_ps;
    logic [39:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    bit error;
    case_begin("sweep_hold_fabric_reset");
    wait_engine_idle();
    landings = model.config_landings;
    ahb_write(REGISTER_CONFIG, 32'd0, error);
    wait_config_landing(landings, cleared);
    expect_true(!error && !model.sweep_enable && !model.log_stores, "CONFIG write of 0 not taken");
    for (int i = 0; i < 20; i++) begin
      start_version(ids[i]);
    end
    for (int i = 0; i < 20; i++) begin
      commit_version(ids[i]);
    end
    quiesce();
    wait_engine_idle();

    // one pass, and SWEEP_EN cleared as soon as the first ID shows free
    freed_edges.delete();
    freed_ids.delete();
    landings = model.config_landings;
    ahb_write(REGISTER_CONFIG, 32'd1, error);
    wait_config_landing(landings, enabled);
    while (version_free[ids[0]] !== 1'b1 && cycle < enabled + 5000) begin
      @(negedge core_clk);
    end
    landings = model.config_landings;
    ahb_write(REGISTER_CONFIG, 32'd0, error);
    wait_config_landing(landings, cleared);
    wait_cycles(100);
    held = 20 - freed_ids.size();
    expect_true(held > 0 && held < 20, $sformatf("bench: %0d of 20 swept IDs held before the fabric reset", held));

    // the store's two loads before the reset, the store offered once it has lasted its minimum
    start_versions(2, v);
    address = line_address(34, 'h4C01 + 'h10 * (v[0] % 16));
    load_hit(address, v[0]);
    load_hit(address, v[1]);
    freed_edges.delete();
    freed_ids.delete();
    set_resets(0, 1, 0);
    asserted_ps = now_ps();
    wait_reset_length(asserted_ps);
    reset_landed = model.config_land_cycle;
    tag = issue(address, v[0], 1, random_wide(), 16'hFFFF, 0);
    while (!(presenting && presented.tag == tag && lsu_req_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    set_resets(0, 1, 1);
    release_cycle = cycle;
    ahb_first_transfers();
    wait_result(tag);

    // the held IDs from the edge after the reset value landed, one per edge
    expect_true(reset_landed == core_cycle_after(asserted_ps) && model.sweep_enable && model.log_stores,
                $sformatf("model took the reset value of CONFIG at the edge of cycle %0d, the reset came before cycle %0d",
                          reset_landed, core_cycle_after(asserted_ps)));
    expect_true(freed_ids.size() == held, $sformatf("%0d of %0d held IDs released in the fabric reset", freed_ids.size(),
                                                    held));
    foreach (freed_ids[i]) begin
      expect_true(freed_ids[i] == ids[20 - held + i] && freed_edges[i] == reset_landed + 1 + i,
                  $sformatf("v%0d released at the edge of cycle %0d, v%0d due at %0d", freed_ids[i], freed_edges[i],
                            ids[20 - held + i], reset_landed + 1 + i));
    end

    // the store taken in the first cycle after the reset, and its log entry
    expect_true(result_accept[tag] == release_cycle + 1 && result_hit[tag] === 1'b1 && result_violation[tag] === 1'b1,
                $sformatf("store over a younger read taken at cycle %0d, %0d after the fabric reset, hit %b violation %b",
                          result_accept[tag], result_accept[tag] - release_cycle, result_hit[tag], result_violation[tag]));
    wait_crossing(40, 15);
    expected = model.log_stores ? {1'b1, 3'd0, 6'(v[0]), address[11:6], address[27:12]} : 32'd0;
    ahb_expect(REGISTER_LOG, expected, 32'hFFFF_FFFF,
               "log entry of a store taken in the first cycle after a fabric reset");
    ahb_read(REGISTER_LOG, value, error);
    expect_true(!error && value == 32'd0, $sformatf("log entry %h after the store's", value));
    $display("sweep_hold_fabric_reset: %0d of 20 IDs held, SWEEP_EN back at the core_clk edge of cycle %0d, the first after fabric_rst_n fell, held IDs released from cycle %0d; store taken at cycle %0d, the first after fabric_rst_n rose, answered hit %b violation %b, logged %0d",
             held, reset_landed, reset_landed + 1, result_accept[tag], result_hit[tag], result_violation[tag],
             expected != 32'd0);
    retire_all();
    case_end();
  endtask

  // kind 3 across the wrap of the ring: the head stores into a set of four lines whose other ways hold copies of
  // four younger versions, the youngest by age having the lowest ID and a copy of the fourth line, and a still
  // younger version holding no copy there. The report names the youngest copy's owner, its log entry carries that
  // copy's line, the copy is kept and the store replays until the squash, which frees the way. A second store of
  // the head into the full set then folds the head's own copy and makes no report.
  task automatic overflow_report_youngest();
    int ids[8];
    int head;
    int owner;
    int tag;
    int since;
    int entries;
    bit error;
    logic [31:0] value;
    logic [31:0] expected;
    logic [39:0] lines[4];
    logic [127:0] owner_data;
    case_begin("overflow_report_youngest");
    ring_to(60);
    empty_set(37);
    for (int i = 0; i < 10; i++) begin
      ahb_read(REGISTER_LOG, value, error);
    end
    for (int i = 0; i < 7; i++) begin
      start_version(ids[i]);
    end
    head = ids[0];
    owner = ids[4];
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_address(37, 'h4A01 + i);
      load_hit(lines[i], head);
    end
    owner_data = random_wide();
    store_hit(lines[0] | 40'h10, ids[1], random_wide(), 16'hFFFF);
    store_hit(lines[3] | 40'h30, owner, owner_data, 16'hFFFF);
    store_hit(lines[1] | 40'h10, ids[3], random_wide(), 16'hFFFF);
    store_hit(lines[2] | 40'h20, ids[2], random_wide(), 16'hFF00);
    expect_true(owner < ids[1] && owner < ids[2] && owner < ids[3] && owner < ids[6],
                "bench: the youngest copy's owner does not have the lowest ID");

    // the report, with the squash held
    hold_report_squashes = 1;
    wait_engine_idle();
    since = cycle;
    for (int attempt = 0; attempt < 2; attempt++) begin
      tag = issue(lines[1] | 40'h20, head, 1, random_wide(), 16'hFFFF, 0);
      wait_result(tag);
      expect_true(result_hit[tag] === 1'b0, "store of the head into a set full of copies took effect");
      wait_crossing(40, 15);
    end
    expect_true(reports_of(owner, since) > 0, $sformatf("no report of v%0d, the owner of the youngest copy", owner));
    foreach (report_cycles[i]) begin
      if (report_cycles[i] >= since) begin
        expect_true(report_ids[i] == owner, $sformatf("overflow reported v%0d, not v%0d", report_ids[i], owner));
      end
    end
    expected = {1'b1, 3'd3, 6'(owner), 6'd37, lines[3][27:12]};
    entries = 0;
    for (int i = 0; i < 9; i++) begin
      ahb_read(REGISTER_LOG, value, error);
      if (value != 32'd0) begin
        entries++;
        expect_true(value == expected, $sformatf("overflow log entry %h, expected %h", value, expected));
      end
    end
    expect_true(entries == reports_of(owner, since), $sformatf("%0d log entries for %0d reports", entries,
                                                               reports_of(owner, since)));

    // the reported copy stays readable by its owner until the squash
    tag = issue(lines[3] | 40'h30, owner, 0, 128'd0, 16'd0, 0);
    wait_result(tag);
    expect_true(result_hit[tag] === 1'b1 && result_data[tag] === owner_data,
                $sformatf("load of the reported copy by v%0d gave hit %b data %h", owner, result_hit[tag], result_data[tag]));

    // the squash frees the way, and the store goes in without another report
    release_held_squashes();
    wait_cycles(10);
    since = cycle;
    store_hit(lines[1] | 40'h20, head, random_wide(), 16'hFFFF);
    store_hit(lines[2] | 40'h10, head, random_wide(), 16'hFFFF);
    wait_cycles(40);
    expect_true(first_report_since(since) == -1, "a store of the head with its own copy in the full set made a report");
    for (int i = 0; i < 4; i++) begin
      for (int word = 0; word < 4; word++) begin
        load_hit(lines[i] | 40'(word << 4), head);
      end
    end
    retire_all();
    case_end();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] entry;
    logic [31:0] expected[$];
    bit error;
    int v[4];
    int releases_before;
    int since;
    logic [39:0] line;

    // identity and reset values
    case_begin("ahb_registers");
    ahb_expect(REGISTER_ID, 32'h4D4C_1D00 + line_buffers, 32'hFFFF_FFFF, "ID");
    ahb_expect(REGISTER_CONFIG, 32'd3, 32'hFFFF_FFFF, "CONFIG reset value");
    ahb_expect(REGISTER_STATUS, 32'd0, 32'h7, "STATUS reset value");
    ahb_expect(REGISTER_LOG, 32'd0, 32'hFFFF_FFFF, "LOG when empty");
    ahb_expect(REGISTER_IRQ_ENABLE, 32'd0, 32'h1, "IRQ_ENABLE reset value");
    expect_true(ahb_irq === 1'b0, "ahb_irq after reset");

    // unmapped addresses and sizes
    ahb_expect(32'h14, 32'd0, 32'hFFFF_FFFF, "unmapped read");
    ahb_write(32'h14, 32'hFFFF_FFFF, error);
    expect_true(!error, "unmapped write answered ERROR");
    ahb_expect(32'h14, 32'd0, 32'hFFFF_FFFF, "unmapped read after a write");
    ahb_expect(32'h0000_0F00, 32'd0, 32'hFFFF_FFFF, "far unmapped read");
    ahb_access(0, REGISTER_ID, 3'd0, 32'd0, value, error);
    expect_true(error, "byte read not answered ERROR");
    ahb_access(1, REGISTER_CONFIG, 3'd1, 32'd0, value, error);
    expect_true(error, "halfword write not answered ERROR");
    ahb_expect(REGISTER_CONFIG, 32'd3, 32'h3, "CONFIG after a refused halfword write");

    // CONFIG writes, back to back
    ahb_write(REGISTER_CONFIG, 32'd0, error);
    ahb_write(REGISTER_CONFIG, 32'd1, error);
    ahb_write(REGISTER_CONFIG, 32'd3, error);
    expect_true(!error, "CONFIG write answered ERROR");
    ahb_expect(REGISTER_CONFIG, 32'd3, 32'h3, "CONFIG after back-to-back writes");

    case_end();

    // log entries in order, and the interrupt
    case_begin("ahb_log_and_irq");
    react_to_violations = 0;
    grant_exclusive_percent = 100;
    start_versions(2, v);
    ahb_write(REGISTER_IRQ_ENABLE, 32'd1, error);
    ahb_expect(REGISTER_IRQ_ENABLE, 32'd1, 32'h1, "IRQ_ENABLE written");
    expect_true(ahb_irq === 1'b0, "ahb_irq with an empty log");
    for (int i = 0; i < 3; i++) begin
      make_conflict(v[0], v[1], line_address(10 + i, 16'h4001 + 16'h111 * i) | 40'(i << 4), entry);
      expected.push_back(entry);
    end
    wait_crossing(40, 15);
    expect_true(ahb_irq === 1'b1, "ahb_irq low with entries in the log");
    ahb_expect(REGISTER_STATUS, 32'h1, 32'h7, "STATUS with entries");
    foreach (expected[i]) begin
      ahb_expect(REGISTER_LOG, expected[i], 32'hFFFF_FFFF, $sformatf("log entry %0d", i));
    end
    expected.delete();
    check_log_empty("after three pops");
    ahb_write(REGISTER_IRQ_ENABLE, 32'd0, error);

    case_end();

    // overflow is sticky and cleared by writing one
    case_begin("ahb_log_overflow");
    for (int i = 0; i < 10; i++) begin
      make_conflict(v[0], v[1], line_address(20 + i % 4, 16'h4100 + i), entry);
      expected.push_back(entry);
    end
    wait_crossing(40, 15);
    ahb_expect(REGISTER_STATUS, 32'h3, 32'h3, "STATUS after ten entries");
    for (int i = 0; i < 8; i++) begin
      ahb_expect(REGISTER_LOG, expected[i], 32'hFFFF_FFFF, $sformatf("log entry %0d before the overflow", i));
    end
    ahb_expect(REGISTER_LOG, 32'd0, 32'hFFFF_FFFF, "pop past the overflow");
    ahb_expect(REGISTER_STATUS, 32'h2, 32'h3, "STATUS after draining an overflowed log");
    ahb_write(REGISTER_STATUS, 32'h2, error);
    ahb_expect(REGISTER_STATUS, 32'h0, 32'h3, "STATUS after clearing the overflow");

    case_end();

    // LOG_STORES off keeps store conflicts out of the log
    case_begin("ahb_log_stores_off");
    ahb_write(REGISTER_CONFIG, 32'd1, error);
    wait_crossing(20, 1);
    make_conflict(v[0], v[1], line_address(30, 16'h4201), entry);
    wait_crossing(40, 15);
    check_log_empty("store conflict with LOG_STORES off");
    ahb_write(REGISTER_CONFIG, 32'd3, error);
    wait_crossing(20, 1);

    case_end();

    // a probe report goes to the log as kind 1
    case_begin("ahb_probe_log");
    start_version(v[2]);
    line = line_address(31, 16'h4301);
    load_hit(line, v[0]);
    store_hit(line | 40'h10, v[1], random_wide(), 16'hFFFF);
    since = cycle;
    probe_line(line[39:6], 1);
    wait_crossing(40, 15);
    expect_true(reports_of(v[1], since) > 0, "probe over a speculative copy not reported");
    ahb_expect(REGISTER_LOG, {1'b1, 3'd1, 6'(v[1]), line[11:6], line[27:12]}, 32'hFFFF_FFFF, "log entry of a probe report");
    retire_all();

    case_end();

    // a head's miss in a set full of speculative copies reports the youngest copy's owner (kind 3)
    case_begin("overflow_report");
    begin
      int ids[8];
      logic [39:0] full;
      logic [39:0] other;
      for (int i = 0; i < 10; i++) begin
        ahb_read(REGISTER_LOG, value, error);
      end
      full = line_address(36, 16'h4501);
      other = line_address(36, 16'h4502);
      for (int i = 0; i < 8; i++) begin
        start_version(ids[i]);
      end
      load_hit(full, ids[0]);
      for (int i = 1; i < 8; i++) begin
        store_hit(full | 40'((i % 4) << 4), ids[i], random_wide(), 16'hFFFF);
      end
      since = cycle;
      load_hit(other, ids[0]);
      // a later request for room may name the next owner once the first is squashed
      expect_true(first_report_since(since) == ids[7], "overflow in a set full of copies not reported for the youngest owner");
      ahb_expect(REGISTER_LOG, {1'b1, 3'd3, 6'(ids[7]), 6'd36, 16'd0}, 32'hFFFF_0000, "log entry of an overflow report");
      for (int i = 0; i < 4; i++) begin
        ahb_read(REGISTER_LOG, value, error);
        expect_true(value == 32'd0 || value[31:22] == {1'b1, 3'd3, 6'(ids[6])} || value[31:22] == {1'b1, 3'd3, 6'(ids[7])},
                    $sformatf("log entry %h after an overflow report", value));
      end
      retire_all();
    end
    case_end();

    // the same report with the youngest copy in each way of the set in turn
    case_begin("overflow_report_by_way");
    for (int position = 1; position < 8; position++) begin
      int ids[8];
      int owner;
      int next_owner;
      logic [39:0] full;
      logic [39:0] other;
      full = line_address(40 + position, 16'h4601);
      other = line_address(40 + position, 16'h4602);
      for (int i = 0; i < 8; i++) begin
        start_version(ids[i]);
      end
      load_hit(full, ids[0]);
      next_owner = 1;
      for (int way = 1; way < 8; way++) begin
        if (way == position) begin
          owner = 7;
        end
        else begin
          owner = next_owner;
          next_owner++;
        end
        store_hit(full | 40'((way % 4) << 4), ids[owner], random_wide(), 16'hFFFF);
      end
      since = cycle;
      load_hit(other, ids[0]);
      expect_true(first_report_since(since) == ids[7],
                  $sformatf("overflow with the youngest copy stored %0d of 7 not reported for its owner", position));
      retire_all();
    end
    case_end();

    overflow_report_youngest();

    // SWEEP_EN off holds every release
    case_begin("ahb_sweep_disable");
    ahb_write(REGISTER_CONFIG, 32'd2, error);
    wait_crossing(20, 1);
    start_versions(1, v);
    store_hit(line_address(32, 16'h4401), v[0], random_wide(), 16'hFFFF);
    releases_before = releases;
    retire_all();
    wait_cycles(500);
    expect_true(releases == releases_before, "version released with SWEEP_EN off");
    ahb_write(REGISTER_CONFIG, 32'd3, error);
    for (int i = 0; i < 100 && releases == releases_before; i++) begin
      wait_cycles(100);
    end
    expect_true(releases > releases_before, "no release after SWEEP_EN came back on");

    case_end();

    test_sweep_hold();
    sweep_hold_fabric_reset();

    // core-side registers answer ERROR while the core is in reset
    case_begin("r8_ahb_during_core_reset");
    set_resets(1, 0, 0);
    wait_cycles(10);
    ahb_expect(REGISTER_STATUS, 32'h4, 32'h4, "STATUS in core reset");
    ahb_read(REGISTER_CONFIG, value, error);
    expect_true(error, "CONFIG read in core reset not answered ERROR");
    ahb_read(REGISTER_LOG, value, error);
    expect_true(error, "LOG read in core reset not answered ERROR");
    ahb_write(REGISTER_CONFIG, 32'd0, error);
    expect_true(error, "CONFIG write in core reset not answered ERROR");
    ahb_read(REGISTER_ID, value, error);
    expect_true(!error && value === 32'h4D4C_1D00 + line_buffers, "ID read in core reset");
    wait_reset_length(now_ps());
    set_resets(1, 0, 1);
    wait_port();
    ahb_expect(REGISTER_STATUS, 32'h0, 32'h4, "STATUS after core reset");
    ahb_expect(REGISTER_CONFIG, 32'd3, 32'h3, "CONFIG after core reset");
    case_end();

    ahb_transfer_start();
  endtask

  // address phases for the transfer rule, each for this block or for the second slave, with the write data that the
  // master drives in the cycle after it
  localparam int SLAVE_BLOCK = 1;
  localparam int SLAVE_OTHER = 2;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] BURST_INCR = 3'b001;
  localparam logic [2:0] BURST_WRAP4 = 3'b010;

  // the second slave's region, where the offsets of this block's registers reach it through the 4 KiB alias
  localparam logic [31:0] OTHER_BASE = 32'h0001_0000;

  typedef struct {
    int slave;
    logic [1:0] trans;
    bit write;
    logic [31:0] address;
    logic [2:0] size;
    logic [2:0] burst;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int waits;
  } beat_t;

  function automatic beat_t read_beat(int slave, logic [1:0] trans, logic [31:0] address, logic [2:0] size,
                                      logic [31:0] rdata);
    beat_t beat;
    beat.slave = slave;
    beat.trans = trans;
    beat.write = 0;
    beat.address = address;
    beat.size = size;
    beat.burst = BURST_INCR;
    beat.wdata = 32'hFFFF_FFFF;
    beat.rdata = rdata;
    beat.waits = 0;
    return beat;
  endfunction

  function automatic beat_t write_beat(int slave, logic [1:0] trans, logic [31:0] address, logic [2:0] size,
                                       logic [31:0] wdata);
    beat_t beat;
    beat = read_beat(slave, trans, address, size, 32'd0);
    beat.write = 1;
    beat.wdata = wdata;
    return beat;
  endfunction

  function automatic string beat_name(beat_t beat);
    string name;
    case (beat.trans)
      TRANS_IDLE: name = "IDLE";
      TRANS_BUSY: name = "BUSY";
      TRANS_NONSEQ: name = "NONSEQ";
      default: name = "SEQ";
    endcase
    if (beat.write) begin
      name = {name, " write"};
    end
    else begin
      name = {name, " read"};
    end
    name = {name, $sformatf(" of %h (size %0d) to ", beat.address, beat.size)};
    if (beat.slave == SLAVE_BLOCK) begin
      name = {name, "this block"};
    end
    else begin
      name = {name, "the second slave"};
    end
    return name;
  endfunction

  // The port while port_watch is set: with no data phase of its own the block answers ready and OKAY, and ahb_irq
  // follows IRQ_ENABLE as the taken writes set it. It is set with LOG_IRQ on, and the log must hold entries
  // throughout.
  bit port_watch;
  string watch_stage;
  int watch_response_faults;
  int watch_irq_faults;
  bit watch_armed;
  bit watch_data_phase;
  bit watch_write;
  bit watch_word;
  logic [31:0] watch_address;
  bit watch_irq_enable;
  bit watch_irq;

  always @(posedge fabric_clk) begin
    watch_armed <= port_watch;
    if (!port_watch || !watch_armed) begin
      watch_data_phase <= 1'b0;
      watch_irq_enable <= 1'b1;
      watch_irq <= 1'b1;
    end
    else begin
      if (ahb_hready === 1'b1) begin
        if (watch_data_phase && watch_write && watch_word && watch_address[11:2] == 10'h004) begin
          watch_irq_enable <= ahb_hwdata[0];
        end
        watch_data_phase <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
        watch_write <= ahb_hwrite === 1'b1;
        watch_word <= ahb_hsize === 3'd2;
        watch_address <= ahb_haddr;
      end
      watch_irq <= watch_irq_enable;
    end
  end

  // the first few faults of each kind in each stage
  always @(negedge fabric_clk) begin
    if (port_watch && watch_armed) begin
      if (!watch_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) && watch_response_faults < 4) begin
        fail($sformatf("transfer rule, %s: hreadyout %b hresp %b with no data phase of the block", watch_stage,
                       ahb_hreadyout, ahb_hresp));
        watch_response_faults++;
      end
      if (ahb_irq !== watch_irq && watch_irq_faults < 4) begin
        fail($sformatf("transfer rule, %s: ahb_irq %b, expected %b from IRQ_ENABLE with the log not empty", watch_stage,
                       ahb_irq, watch_irq));
        watch_irq_faults++;
      end
    end
  end

  // beats back to back, as a master pipelines them, each address phase held while ahb_hready is low. A transfer of
  // this block must end OKAY with no wait state, a read with the data given.
  task automatic ahb_beats(string stage, beat_t beats[$]);
    int previous;
    int waited;
    if (ahb_busy) begin
      fail("bench: two AHB transfers started at once");
    end
    ahb_busy = 1;
    watch_stage = stage;
    watch_response_faults = 0;
    watch_irq_faults = 0;
    @(negedge fabric_clk);
    previous = -1;
    for (int current = 0; current <= beats.size(); current++) begin
      if (current < beats.size()) begin
        ahb_hsel = beats[current].slave == SLAVE_BLOCK;
        other_hsel = beats[current].slave == SLAVE_OTHER;
        other_waits = beats[current].waits;
        ahb_htrans = beats[current].trans;
        ahb_haddr = beats[current].address;
        ahb_hwrite = beats[current].write;
        ahb_hsize = beats[current].size;
        ahb_hburst = beats[current].burst;
        ahb_hprot = 4'b0011;
      end
      else begin
        ahb_hsel = 0;
        other_hsel = 0;
        ahb_htrans = TRANS_IDLE;
      end
      if (previous >= 0) begin
        ahb_hwdata = beats[previous].wdata;
      end
      waited = 0;
      while (ahb_hready !== 1'b1 && waited <= 40) begin
        @(negedge fabric_clk);
        waited++;
      end
      if (waited > 40) begin
        fail($sformatf("transfer rule, %s: ahb_hready low for 40 cycles", stage));
      end
      if (previous >= 0 && beats[previous].slave == SLAVE_BLOCK && beats[previous].trans[1]) begin
        if (beats[previous].write && (waited > 0 || ahb_hresp !== 1'b0)) begin
          fail($sformatf("transfer rule, %s: %s answered after %0d wait states with hresp %b", stage,
                         beat_name(beats[previous]), waited, ahb_hresp));
        end
        else if (!beats[previous].write && (waited > 0 || ahb_hresp !== 1'b0 || ahb_hrdata !== beats[previous].rdata)) begin
          fail($sformatf("transfer rule, %s: %s answered after %0d wait states with hresp %b and data %h, expected %h",
                         stage, beat_name(beats[previous]), waited, ahb_hresp, ahb_hrdata, beats[previous].rdata));
        end
      end
      @(negedge fabric_clk);
      previous = current;
    end
    ahb_busy = 0;
  endtask

  // A transfer starts only in an address phase with ahb_hsel, ahb_hready and NONSEQ or SEQ. The log holds eight
  // entries with LOG_OVERFLOW set and LOG_IRQ on, so that a transfer taken by mistake shows in the registers, the log
  // or ahb_irq. Reads of this block between the others return the forwarded value of a write just before.
  task automatic ahb_transfer_start();
    int v[4];
    logic [31:0] identity;
    logic [31:0] entry;
    logic [31:0] entries[$];
    beat_t beats[$];
    beat_t beat;
    bit error;
    case_begin("ahb_transfer_start");
    react_to_violations = 0;
    grant_exclusive_percent = 100;
    identity = 32'h4D4C_1D00 + line_buffers;

    // ten store conflicts, eight logged
    start_versions(2, v);
    for (int i = 0; i < 10; i++) begin
      make_conflict(v[0], v[1], line_address(52 + i % 4, 'h4E00 + i), entry);
      entries.push_back(entry);
    end
    wait_crossing(40, 15);
    ahb_write(REGISTER_IRQ_ENABLE, 32'd1, error);
    ahb_expect(REGISTER_CONFIG, 32'd3, 32'hFFFF_FFFF, "transfer rule: CONFIG before");
    ahb_expect(REGISTER_STATUS, 32'h3, 32'h7, "transfer rule: STATUS before");
    expect_true(ahb_irq === 1'b1, "transfer rule: ahb_irq low with LOG_IRQ set and entries in the log");
    port_watch = 1;

    // to the second slave, with ahb_hsel low and ahb_hready high
    beats.push_back(write_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_CONFIG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_CONFIG, 3'd2, 32'd3));
    beats.push_back(write_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_IRQ_ENABLE, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_IRQ_ENABLE, 3'd2, 32'd1));
    beats.push_back(write_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_STATUS, 3'd2, 32'h2));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_STATUS, 3'd2, 32'h3));
    beats.push_back(read_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_LOG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_STATUS, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_OTHER, TRANS_SEQ, OTHER_BASE | REGISTER_LOG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_OTHER, TRANS_SEQ, OTHER_BASE | REGISTER_IRQ_ENABLE, 3'd2, 32'd0));
    beats.push_back(write_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_CONFIG, 3'd2, 32'd0));
    beats.push_back(write_beat(SLAVE_OTHER, TRANS_SEQ, OTHER_BASE | REGISTER_STATUS, 3'd2, 32'h2));
    beats.push_back(write_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_IRQ_ENABLE, 3'd0, 32'd0));
    beats.push_back(read_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_LOG, 3'd1, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_STATUS, 3'd2, 32'h3));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_CONFIG, 3'd2, 32'd3));
    ahb_beats("to the second slave", beats);
    beats.delete();

    // IDLE and BUSY with ahb_hsel high. BUSY also comes outside a burst here, which a slave must ignore all the same.
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_IDLE, REGISTER_CONFIG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_CONFIG, 3'd2, 32'd3));
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_IRQ_ENABLE, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_IRQ_ENABLE, 3'd2, 32'd1));
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_IDLE, REGISTER_STATUS, 3'd2, 32'h2));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_STATUS, 3'd2, 32'h3));
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_CONFIG, 3'd2, 32'd0));
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_STATUS, 3'd2, 32'h2));
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_IDLE, REGISTER_IRQ_ENABLE, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_IDLE, REGISTER_LOG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_LOG, 3'd2, 32'd0));
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_IDLE, REGISTER_IRQ_ENABLE, 3'd0, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_ID, 3'd1, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_IDLE, REGISTER_LOG, 3'd0, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_STATUS, 3'd2, 32'h3));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_CONFIG, 3'd2, 32'd3));
    ahb_beats("IDLE and BUSY", beats);
    beats.delete();

    // an incrementing read burst with BUSY beats, each SEQ beat served as a NONSEQ one
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_ID, 3'd2, identity));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_CONFIG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_SEQ, REGISTER_CONFIG, 3'd2, 32'd3));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_STATUS, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_SEQ, REGISTER_STATUS, 3'd2, 32'h3));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_LOG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_BUSY, REGISTER_LOG, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_SEQ, REGISTER_LOG, 3'd2, entries[0]));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_SEQ, REGISTER_IRQ_ENABLE, 3'd2, 32'd1));
    ahb_beats("SEQ reads", beats);
    beats.delete();

    // held while the second slave inserts wait states, and taken once when ahb_hready rises. The write data on the
    // bus during the wait is the second slave's.
    beat = read_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_LOG, 3'd2, 32'd0);
    beat.waits = 3;
    beats.push_back(beat);
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_LOG, 3'd2, entries[1]));
    beat = write_beat(SLAVE_OTHER, TRANS_NONSEQ, OTHER_BASE | REGISTER_IRQ_ENABLE, 3'd2, 32'd0);
    beat.waits = 1;
    beats.push_back(beat);
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_LOG, 3'd2, entries[2]));
    beat.waits = 2;
    beats.push_back(beat);
    beats.push_back(write_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_IRQ_ENABLE, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_IRQ_ENABLE, 3'd2, 32'd0));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_STATUS, 3'd2, 32'h3));
    ahb_beats("held in wait states", beats);
    beats.delete();

    // LOG_IRQ back on by the last beat of a wrapping write burst, whose others fall on unmapped offsets
    for (int i = 0; i < 4; i++) begin
      beats.push_back(write_beat(SLAVE_BLOCK, i == 0 ? TRANS_NONSEQ : TRANS_SEQ, 32'h10 | 32'((i + 1) % 4 * 4), 3'd2,
                                 i == 3 ? 32'd1 : 32'hFFFF_FFFF));
      beats[i].burst = BURST_WRAP4;
    end
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, REGISTER_IRQ_ENABLE, 3'd2, 32'd1));
    beats.push_back(read_beat(SLAVE_BLOCK, TRANS_NONSEQ, 32'h14, 3'd2, 32'd0));
    ahb_beats("SEQ writes", beats);
    beats.delete();
    port_watch = 0;

    // the registers unchanged and the log with no entry lost
    ahb_expect(REGISTER_CONFIG, 32'd3, 32'hFFFF_FFFF, "transfer rule: CONFIG after");
    ahb_expect(REGISTER_IRQ_ENABLE, 32'd1, 32'hFFFF_FFFF, "transfer rule: IRQ_ENABLE after");
    ahb_expect(REGISTER_STATUS, 32'h3, 32'h7, "transfer rule: STATUS after");
    for (int i = 3; i < 8; i++) begin
      ahb_expect(REGISTER_LOG, entries[i], 32'hFFFF_FFFF, $sformatf("transfer rule: log entry %0d after", i));
    end
    ahb_expect(REGISTER_STATUS, 32'h2, 32'h7, "transfer rule: STATUS after the log is drained");
    ahb_write(REGISTER_STATUS, 32'h2, error);
    check_log_empty("transfer rule: after the overflow is cleared");
    ahb_expect(REGISTER_STATUS, 32'h0, 32'h7, "transfer rule: STATUS after the overflow is cleared");
    ahb_write(REGISTER_IRQ_ENABLE, 32'd0, error);
    retire_all();
    case_end();
  endtask

  // a read as ahb_access makes it, but with no random numbers drawn for the idle bus, so that the traffic of a random
  // run is the same with these reads as without them
  task automatic log_bus_read(logic [31:0] address, output logic [31:0] value, output bit error);
    ahb_busy = 1;
    ahb_address_phase(0, address);
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
    end
    value = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    ahb_busy = 0;
  endtask

  // LOG read back to back while the random traffic runs. An entry that does not match may follow entries that a full
  // log dropped, and the pairing then stops.
  task automatic log_reader();
    logic [31:0] value;
    bit error;
    while (!log_lost) begin
      @(negedge fabric_clk);
      if (!ahb_busy && ahb_hreadyout === 1'b1) begin
        log_bus_read(REGISTER_LOG, value, error);
        if (error) begin
          fail("LOG read answered ERROR in random traffic");
        end
        else if (value[31] && !log_entry_read(value)) begin
          @(negedge fabric_clk);
          log_bus_read(REGISTER_STATUS, value, error);
          if (value[1]) begin
            fail("LOG_OVERFLOW set: entries were dropped, so the log is no longer paired with its events");
            log_lost = 1;
          end
        end
      end
    end
  endtask

  task automatic wait_log_read();
    int waited;
    waited = 0;
    while (log_expected.size() > 0 && waited < LOG_WAIT_CYCLES && !log_lost) begin
      @(negedge core_clk);
      waited++;
    end
    if (log_expected.size() > 0 && !log_lost) begin
      fail($sformatf("%0d events of the violation log never read, the first at cycle %0d", log_expected.size(),
                     log_expected[0].cycle));
    end
  endtask

  task automatic default_settings();
    latency_min = 6;
    latency_max = 40;
    ack_latency_min = 2;
    ack_latency_max = 30;
    req_ready_percent = 80;
    wb_ready_percent = 80;
    fill_gap_percent = 10;
    grant_exclusive_percent = 50;
    stall_percent_per_mille = 0;
    access_percent = 70;
    store_percent = 40;
    max_active = 5;
    commit_per_mille = 30;
    squash_per_mille = 8;
    probe_per_mille = 0;
    aim_at_reports = 0;
    react_to_violations = 1;
  endtask

  task automatic random_working_set(int sets, int lines_per_set);
    working_lines.delete();
    for (int s = 0; s < sets; s++) begin
      int set;
      set = random_below(64);
      for (int l = 0; l < lines_per_set; l++) begin
        working_lines.push_back(line_address(set, 16'h100 + random_below(4096)));
      end
    end
  endtask

  // two sets that no working line uses, five lines for copies and ten crowded lines
  task automatic aim_sets();
    bit used[64];
    int sets[$];
    int copy_set;
    int crowd_set;
    foreach (working_lines[i]) begin
      used[working_lines[i][11:6]] = 1;
    end
    for (int set = 0; set < 64; set++) begin
      if (!used[set]) begin
        sets.push_back(set);
      end
    end
    copy_set = sets[random_below(sets.size())];
    crowd_set = sets[random_below(sets.size())];
    while (crowd_set == copy_set) begin
      crowd_set = sets[random_below(sets.size())];
    end
    copy_lines.delete();
    crowd_lines.delete();
    for (int i = 0; i < 5; i++) begin
      copy_lines.push_back(line_address(copy_set, 16'h2100 + 16'h111 * i));
    end
    for (int i = 0; i < 10; i++) begin
      crowd_lines.push_back(line_address(crowd_set, 16'h2400 + 16'h101 * i));
    end
  endtask

  // no probes, and fewer commits and squashes, so that speculative versions live long enough to read the crowded set
  // or fill the copy set
  task automatic aim_phase(int kind);
    probe_per_mille = 0;
    commit_per_mille = 10;
    squash_per_mille = 3;
    aim_kind = kind;
    aim_percent = AIM_PERCENT;
    wait_cycles(AIM_PHASE_CYCLES);
    aim_percent = 0;
  endtask

  task automatic test_random(int cycles);
    case (seed % 3)
      0: random_working_set(2, 6);
      1: random_working_set(6, 4);
      default: random_working_set(12, 2);
    endcase
    // a plain run keeps the long chains of speculative versions that the aimed squashes cut short
    aim_at_reports = !$test$plusargs("plain");
    probe_per_mille = aim_at_reports || seed % 3 == 2 ? 20 : 0;
    if (seed % 3 == 2) begin
      store_percent = 55;
    end
    aimed_kinds[1] = aim_at_reports;
    aimed_kinds[2] = aim_at_reports;
    aimed_kinds[3] = aim_at_reports;
    log_checking = 1;
    fork
      log_reader();
    join_none
    generator_on = 1;
    wait_cycles(cycles);
    if (aim_at_reports) begin
      aim_sets();
      aim_phase(2);
      aim_phase(3);
    end
    generator_on = 0;
    quiesce();
    retire_all();
    wait_cycles(LAG + 8);
    wait_log_read();
  endtask

  // peak workload: loads of the head every cycle, a streaming miss every 16 cycles
  task automatic test_workload();
    int id;
    int stream;
    logic [39:0] hot[$];
    request_t request;
    latency_min = 20;
    latency_max = 20;
    ack_latency_min = 20;
    ack_latency_max = 20;
    req_ready_percent = 100;
    wb_ready_percent = 100;
    fill_gap_percent = 0;
    grant_exclusive_percent = 0;
    start_version(id);
    for (int i = 0; i < 16; i++) begin
      hot.push_back(line_address(i, 16'h40 + i));
    end
    foreach (hot[i]) begin
      load_hit(hot[i], id);
    end
    quiesce();
    measuring = 1;
    refused_offered = 0;
    accountable_held = 0;
    no_effect_lost = 0;
    stream = 0;
    for (int step = 0; step < 4000; step++) begin
      while (lsu_queue.size() > 1) begin
        @(negedge core_clk);
      end
      if (step % 16 == 0) begin
        void'(issue(line_address(16 + stream % 48, 16'h800 + stream) | 40'(random_below(4) << 4), id, 0, 128'd0, 16'd0, 0));
        stream++;
      end
      else begin
        void'(issue(hot[random_below(16)] | 40'(random_below(4) << 4), id, 0, 128'd0, 16'd0, 0));
      end
      @(negedge core_clk);
    end
    quiesce();
    wait_cycles(60);
    measuring = 0;
    begin
      int lost;
      lost = refused_offered - accountable_held;
      if (lost < 0) begin
        lost = 0;
      end
      lost = lost + no_effect_lost;
      $display("workload: %0d accepted, %0d refused while offered, %0d held cycles accounted, %0d answers without effect",
               accepted_total, refused_offered, accountable_held, no_effect_lost);
      $display("FIGURE lost_cycles %0d", lost);
      $display("FIGURE hit_latency %0d", hit_latency_max);
    end
    retire_all();
  endtask

  // start of every run: both resets, the AHB identity
  task automatic power_up();
    logic [31:0] value;
    bit error;
    set_resets(1, 1, 0);
    #(reset_ps / 1000.0 + 3.0 * period_ns);
    set_resets(1, 0, 1);
    #(0.6 * period_ns);
    set_resets(0, 1, 1);
    #(4.0 * fabric_period_ns);
    ahb_read(32'h0, value, error);
    if (error || value[31:8] !== 24'h4D4C1D || value[7:0] < 4 || value[7:0] > 8) begin
      fail($sformatf("ID register reads %h", value));
      line_buffers = 8;
    end
    else begin
      line_buffers = value[7:0];
    end
    wait_port();
  endtask

  initial begin
    model = new();
    set_clocks();
    finished = 0;
    cycle = 0;
    reset_edges = 0;
    release_edges = 0;
    core_reset_seen = 0;
    core_falls = 0;
    fall_edges = 0;
    rise_edges = 0;
    readies_tracked = 0;
    port_up = 0;
    versions_synced = 0;
    presenting = 0;
    last_accept_cycle = 0;
    next_tag = 1;
    next_sequence = 1;
    next_start_id = 0;
    start_wanted = 0;
    last_commit_cycle = 0;
    strict_no_false = 0;
    strict_probe_head = 0;
    generator_on = 0;
    hold_fills = 0;
    measuring = 0;
    hit_latency_max = 0;
    hold_report_squashes = 0;
    probe_answer_plain = 0;
    commits_ignored = 0;
    reports_ignored = 0;
    reports = 0;
    reports_near_squash = 0;
    last_writeback_line = '1;
    last_writeback_cycle = 0;
    probes_bounded = 0;
    probe_wb_stalled = 0;
    probe_behind_writeback = 0;
    wb_beats_total = 0;
    last_ack_cycle = 0;
    wb_beat_limit = -1;
    hold_acks = 0;
    probe_overlap = 0;
    case_name = "";
    idle_reads_stop = 0;
    ahb_busy = 0;
    fabric_releases = 0;
    req_stall_cycles = 0;
    wb_stall_cycles = 0;
    line_buffers = 8;
    drive_lsu_valid = 0;
    drive_start_valid = 0;
    drive_commit_valid = 0;
    drive_squash_valid = 0;
    drive_l2_req_ready = 0;
    drive_l2_wb_ready = 0;
    drive_fill_valid = 0;
    drive_probe_valid = 0;
    lsu_req_addr = 0;
    lsu_req_version = 0;
    lsu_req_store = 0;
    lsu_req_wdata = 0;
    lsu_req_mask = 0;
    version_start_id = 0;
    version_commit_id = 0;
    version_squash_id = 0;
    l2_fill_data = 0;
    l2_fill_id = 0;
    l2_fill_last = 0;
    l2_fill_exclusive = 0;
    l2_probe_addr = 0;
    l2_probe_invalidate = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 0;
    ahb_hwdata = 0;
    other_hsel = 0;
    other_waits = 0;
    other_selected = 0;
    other_wait_count = 0;
    port_watch = 0;
    watch_stage = "";
    watch_response_faults = 0;
    watch_irq_faults = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    core_rst_n = 1;
    fabric_rst_n = 1;
    for (int i = 0; i < 8; i++) begin
      request_busy[i] = 0;
      wb_awaiting[i] = 0;
    end
    for (int id = 0; id < 64; id++) begin
      issued_state[id] = VERSION_FREE;
      issued_sequence[id] = 0;
      issued_start_cycle[id] = 0;
      issued_commit_cycle[id] = 0;
      issued_squash_cycle[id] = 0;
      report_pending[id] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    trace = $test$plusargs("trace");
    trace_ahb = $test$plusargs("trace_ahb");
    trace_all_lines = !$value$plusargs("trace_line=%h", trace_line);
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 30000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h0123_4567_89AB_CDEF ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    default_settings();
    if (clocks_fault != "") begin
      fail($sformatf("bench: %s", clocks_fault));
      finish_run();
    end
    else begin
      #(0.2 * period_ns);
      power_up();
      case (test_name)
        "workload": test_workload();
        "random": test_random(run_cycles);
        "directed": test_directed();
        "probes": test_probes();
        "resets": test_resets();
        "ahb": test_ahb();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      quiesce();
      wait_cycles(LAG + 8);
      finish_run();
    end
  end

  // watchdog
  initial begin
    wait (clocks_set);
    #(400000.0 * (period_ns > 0.4 * fabric_period_ns ? period_ns : 0.4 * fabric_period_ns));
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("%s: %0d accesses, %0d store hits, %0d loads checked, %0d unchecked, %0d fills, %0d write-backs, %0d probes",
             test_name, accepted_total, model.store_hits, model.loads_checked, model.loads_unchecked, fills_total,
             writebacks_total, probes_answered);
    $display("%s: %0d violations required, %0d flagged, %0d false, %0d reports, %0d releases, %0d upgrades",
             test_name, model.required_violations, model.flagged_violations, model.false_violations, reports, releases,
             upgrades_seen);
    $display("%s: %0d commits in the pulse cycle of their report, %0d reports of squashed versions ignored", test_name,
             commits_ignored, reports_ignored);
    $display("%s: %0d core_clk cycles in %.3f us", test_name, cycle, $realtime / 1000.0);
    if (clocks_fault == "") begin
      $display("reset lengths: at least %.3f ns (32 core_clk cycles %.3f ns, 16 fabric_clk cycles %.3f ns); %s %0d times, %.3f to %.3f ns; %s %0d times, %.3f to %.3f ns; %0d reset edges moved off a clock edge",
               reset_ps / 1000.0, 32 * core_period_ps / 1000.0, 16 * fabric_period_ps / 1000.0, RESET_NAMES[0],
               reset_pulses[0], reset_shortest_ps[0] / 1000.0, reset_longest_ps[0] / 1000.0, RESET_NAMES[1],
               reset_pulses[1], reset_shortest_ps[1] / 1000.0, reset_longest_ps[1] / 1000.0, reset_edges_moved);
    end
    $display("FIGURE report_checks %0d", reports);
    $display("FIGURE report_checks_near_squash %0d", reports_near_squash);
    if (log_checking) begin
      $display("%s: violation reports kind 1 %0d, kind 2 %0d, kind 3 %0d, store conflicts logged %0d", test_name,
               log_kinds[1], log_kinds[2], log_kinds[3], log_kinds[0]);
      $display("%s: reports of versions squashed up to %0d cycles before the pulse: kind 1 %0d, kind 2 %0d, kind 3 %0d",
               test_name, REPORT_NEAR_CYCLES, reports_near_squash_of_kind[1], reports_near_squash_of_kind[2],
               reports_near_squash_of_kind[3]);
      for (int kind = 1; kind <= 3; kind++) begin
        if (reports_judged[kind] != log_kinds[kind] && !log_lost) begin
          fail($sformatf("%0d of %0d kind %0d reports judged against the model", reports_judged[kind], log_kinds[kind],
                         kind));
        end
        if (aimed_kinds[kind] && log_kinds[kind] == 0) begin
          fail($sformatf("no kind %0d report, though the run aims at them", kind));
        end
      end
    end
    if (model.error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("%0d errors", model.error_count);
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", model.error_count);
      $finish;
    end
  endfunction

endmodule
