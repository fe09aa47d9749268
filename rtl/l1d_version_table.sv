module l1d_version_table (
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        start_valid,
  input  logic [5:0]  start_id,
  input  logic        commit_valid,
  input  logic [5:0]  commit_id,
  input  logic        squash_valid,
  input  logic [5:0]  squash_id,
  input  logic        report_valid,
  input  logic [5:0]  report_id,
  input  logic [5:0]  query_version,
  input  logic        sweep_pass_start,
  input  logic        sweep_pass_done,
  input  logic [63:0] release_block,
  input  logic        release_enable,
  output logic [63:0] vis,
  output logic [63:0] not_younger,
  output logic        head_valid,
  output logic [5:0]  head_id,
  output logic [5:0]  tail_id,
  output logic [63:0] state_active,
  output logic [63:0] state_committed,
  output logic [63:0] state_squashed,
  output logic [63:0] squash_pending,
  output logic        sweep_needed,
  output logic        youngest_live_valid,
  output logic [5:0]  youngest_live_id,
  output logic        oldest_spec_valid,
  output logic [5:0]  oldest_spec_id,
  output logic [63:0] version_free
);

  logic [63:0] active_q;
  logic [63:0] committed_q;
  logic [63:0] squashed_q;
  logic [63:0] pass_started_q;
  logic [63:0] swept_q;
  logic [5:0]  tail_q;
  logic [63:0] tail_onehot_q;
  logic [63:0] at_or_after_tail_q;

  logic [63:0] retired;
  logic [63:0] above_query;
  logic [63:0] at_or_above_commit;
  logic [63:0] at_or_above_squash;
  logic        query_wraps;
  logic        commit_wraps;
  logic        squash_wraps;
  logic [63:0] up_to_query;
  logic [63:0] older_than_squash;

  logic [63:0] start_hit;
  logic [63:0] active_started;
  logic        older_active_inside;
  logic        older_active_wrapped;
  logic        older_active;
  logic        commit_is_head;
  logic        commit_is_started;
  logic        commit_ok;
  logic [63:0] commit_hit;
  logic [63:0] active_committed;
  logic [63:0] squash_hit;
  logic        release_ok;
  logic [63:0] release_hit;

  logic [127:0] ring_order;
  logic [127:0] ring_first;
  logic [127:0] ring_second;
  logic [127:0] ring_last;

  // first set bit of a ring-ordered vector, as a one-hot, in groups of eight
  function automatic logic [127:0] first_onehot(input logic [127:0] bits);
    logic [15:0] group_any;
    logic        group_before;
    logic        lower_in_group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    for (int i = 0; i < 128; i++) begin
      group_before = |(group_any & ((16'd1 << (i/8)) - 16'd1));
      lower_in_group = |(bits[8*(i/8) +: 8] & ((8'd1 << (i%8)) - 8'd1));
      first_onehot[i] = bits[i] & !group_before & !lower_in_group;
    end
  endfunction

  // second set bit of a ring-ordered vector, as a one-hot
  function automatic logic [127:0] second_onehot(input logic [127:0] bits);
    logic [15:0] group_any;
    logic [15:0] group_two;
    logic [15:0] one_before;
    logic [15:0] two_before;
    logic [7:0]  group_bits;
    logic [7:0]  lower_mask;
    logic        one_lower;
    logic        two_lower;
    for (int g = 0; g < 16; g++) begin
      group_bits = bits[8*g +: 8];
      group_any[g] = |group_bits;
      group_two[g] = 1'b0;
      for (int b = 1; b < 8; b++) begin
        group_two[g] = group_two[g] | (group_bits[b] & |(group_bits & ((8'd1 << b) - 8'd1)));
      end
    end
    for (int g = 0; g < 16; g++) begin
      one_before[g] = |(group_any & ((16'd1 << g) - 16'd1));
    end
    for (int g = 0; g < 16; g++) begin
      two_before[g] = |((group_two | (group_any & one_before)) & ((16'd1 << g) - 16'd1));
    end
    for (int i = 0; i < 128; i++) begin
      group_bits = bits[8*(i/8) +: 8];
      lower_mask = (8'd1 << (i%8)) - 8'd1;
      one_lower = |(group_bits & lower_mask);
      two_lower = 1'b0;
      for (int b = 1; b < 8; b++) begin
        two_lower = two_lower | (lower_mask[b] & group_bits[b] & |(group_bits & lower_mask & ((8'd1 << b) - 8'd1)));
      end
      second_onehot[i] = bits[i] & ((one_before[i/8] & !two_before[i/8] & !one_lower) | (!one_before[i/8] & one_lower & !two_lower));
    end
  endfunction

  // last set bit of a ring-ordered vector, as a one-hot
  function automatic logic [127:0] last_onehot(input logic [127:0] bits);
    logic [127:0] reversed;
    logic [127:0] reversed_first;
    for (int i = 0; i < 128; i++) begin
      reversed[i] = bits[127-i];
    end
    reversed_first = first_onehot(reversed);
    for (int i = 0; i < 128; i++) begin
      last_onehot[i] = reversed_first[127-i];
    end
  endfunction

  function automatic logic [5:0] onehot_index(input logic [63:0] onehot);
    onehot_index = '0;
    for (int x = 0; x < 64; x++) begin
      onehot_index = onehot_index | ({6{onehot[x]}} & 6'(x));
    end
  endfunction

  assign retired = committed_q | squashed_q;

  // thermometer masks of the ids in s1 and in the commands
  always_comb begin
    for (int x = 0; x < 64; x++) begin
      above_query[x] = 6'(x) > query_version;
      at_or_above_commit[x] = 6'(x) >= commit_id;
      at_or_above_squash[x] = 6'(x) >= squash_id;
    end
  end

  // ring order from the tail: age(x) = (x - tail) mod 64
  assign query_wraps = tail_q > query_version;
  assign commit_wraps = tail_q > commit_id;
  assign squash_wraps = tail_q > squash_id;
  assign up_to_query = at_or_after_tail_q ^ above_query ^ {64{query_wraps}};
  assign older_than_squash = at_or_after_tail_q ^ at_or_above_squash ^ {64{squash_wraps}};

  // visibility for the access in s1
  assign vis = committed_q | (active_q & up_to_query);
  assign not_younger = up_to_query;

  // start of a free id
  always_comb begin
    for (int x = 0; x < 64; x++) begin
      start_hit[x] = start_valid && start_id == 6'(x) && !active_q[x] && !retired[x];
    end
  end

  assign active_started = active_q | start_hit;

  // commit of the head, or of an id started in the same cycle when none was active
  assign older_active_inside = |(active_q & at_or_after_tail_q & ~at_or_above_commit);
  assign older_active_wrapped = |(active_q & at_or_after_tail_q) | |(active_q & ~at_or_above_commit);
  assign older_active = commit_wraps ? older_active_wrapped : older_active_inside;
  assign commit_is_head = active_q[commit_id] && !older_active;
  assign commit_is_started = !head_valid && start_valid && start_id == commit_id && !retired[start_id];
  // a commit presented in the cycle of a report that names the same version is ignored, since the core may
  // present it before it sees the report
  logic       report_last_valid;
  logic [5:0] report_last_id;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      report_last_valid <= 1'b0;
      report_last_id <= '0;
    end else begin
      report_last_valid <= report_valid;
      report_last_id <= report_id;
    end
  end

  assign commit_ok = commit_valid && (commit_is_head || commit_is_started) && !(report_last_valid && report_last_id == commit_id);

  always_comb begin
    for (int x = 0; x < 64; x++) begin
      commit_hit[x] = commit_ok && commit_id == 6'(x);
    end
  end

  // squash of an id and every younger active id
  assign active_committed = active_started & ~commit_hit;
  assign squash_hit = active_committed & ~older_than_squash & {64{squash_valid}};

  // release of the tail id; the block is a cycle old, which is safe because a sweep pass lies between an id's
  // retirement and its release, and the block covers an access from S1 on
  logic [63:0] release_block_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      release_block_q <= '1;
    end else begin
      release_block_q <= release_block;
    end
  end

  // SWEEP_EN holds every release, also of ids that a finished pass has swept
  assign release_ok = release_enable && |(tail_onehot_q & retired & swept_q & ~release_block_q);
  assign release_hit = tail_onehot_q & {64{release_ok}};

  // state update; a sweep pass counts for an id only if it started after the id retired, and the pass flags,
  // which are set only for retired ids, are cleared at the release
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      active_q <= '0;
      committed_q <= '0;
      squashed_q <= '0;
      pass_started_q <= '0;
      swept_q <= '0;
    end else begin
      active_q <= active_committed & ~squash_hit;
      committed_q <= (committed_q | commit_hit) & ~release_hit;
      squashed_q <= (squashed_q | squash_hit) & ~release_hit;
      pass_started_q <= ~release_hit & (pass_started_q | (retired & {64{sweep_pass_start}}));
      swept_q <= ~release_hit & (swept_q | (pass_started_q & {64{sweep_pass_done}}));
    end
  end

  // tail kept in binary, one-hot and thermometer form
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      tail_q <= '0;
      tail_onehot_q <= 64'd1;
      at_or_after_tail_q <= '1;
    end else if (release_ok) begin
      tail_q <= tail_q + 6'd1;
      tail_onehot_q <= {tail_onehot_q[62:0], tail_onehot_q[63]};
      at_or_after_tail_q <= {at_or_after_tail_q[62:0], 1'b0} | {64{tail_onehot_q[63]}};
    end
  end

  // head, oldest speculative and youngest live ids; ids at or after the tail come first
  assign ring_order = {active_q & ~at_or_after_tail_q, active_q & at_or_after_tail_q};
  assign ring_first = first_onehot(ring_order);
  assign ring_second = second_onehot(ring_order);
  assign ring_last = last_onehot(ring_order);

  assign head_valid = |active_q;
  assign head_id = onehot_index(ring_first[127:64] | ring_first[63:0]);
  assign oldest_spec_valid = |ring_second;
  assign oldest_spec_id = onehot_index(ring_second[127:64] | ring_second[63:0]);
  assign youngest_live_valid = |active_q;
  assign youngest_live_id = onehot_index(ring_last[127:64] | ring_last[63:0]);

  assign tail_id = tail_q;
  assign state_active = active_q;
  assign state_committed = committed_q;
  assign state_squashed = squashed_q;

  // ids that the registered squash takes, for the report checks
  assign squash_pending = ~older_than_squash & {64{squash_valid}};

  assign sweep_needed = |(retired & ~swept_q);

  // nothing is offered while the core side is in reset
  assign version_free = ~(active_q | retired) & {64{core_rst_sync_n}};

endmodule
