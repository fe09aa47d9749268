diff --git a/tb/l1d_model.sv b/tb/l1d_model.sv
index b8f0af1..c6a9c30 100644
--- a/tb/l1d_model.sv
+++ b/tb/l1d_model.sv
@@ -57,6 +57,16 @@ package l1d_model_pkg;
     int doom_high[$];
     int doom_cycle[$];
 
+    // core-side SWEEP_EN and the CONFIG writes on their way to it
+    bit sweep_enable;
+    bit release_gate;
+    bit release_gate_last;
+    bit config_value[$];
+    realtime config_time[$];
+    int config_edges_left[$];
+    int config_land_cycle;
+    int config_landings;
+
     // results
     int error_count;
     int loads_checked;
@@ -72,6 +82,11 @@ package l1d_model_pkg;
     function new();
       error_count = 0;
       verbose = 0;
+      sweep_enable = 1;
+      release_gate = 1;
+      release_gate_last = 1;
+      config_land_cycle = 0;
+      config_landings = 0;
       reset_versions();
     endfunction
 
@@ -106,6 +121,47 @@ package l1d_model_pkg;
       end
     endfunction
 
+    // a CONFIG write whose data phase ended at the fabric_clk edge at time at reaches the core at the third core_clk
+    // edge after it, not counting an edge at the same time
+    function void config_write(bit enable, realtime at);
+      config_value.push_back(enable);
+      config_time.push_back(at);
+      config_edges_left.push_back(3);
+    endfunction
+
+    // either reset drops the writes in flight, and the core register holds its reset value from the next edge
+    function void config_reset(realtime at);
+      config_value.delete();
+      config_time.delete();
+      config_edges_left.delete();
+      config_value.push_back(1);
+      config_time.push_back(at);
+      config_edges_left.push_back(1);
+    endfunction
+
+    // a release at an edge is gated by the value held before that edge
+    function void core_edge(realtime at, int cycle);
+      release_gate_last = release_gate;
+      release_gate = sweep_enable;
+      for (int i = 0; i < config_value.size(); i++) begin
+        if (config_time[i] < at) begin
+          config_edges_left[i]--;
+        end
+      end
+      while (config_value.size() > 0 && config_edges_left[0] == 0) begin
+        sweep_enable = config_value.pop_front();
+        void'(config_time.pop_front());
+        void'(config_edges_left.pop_front());
+        config_land_cycle = cycle;
+        config_landings++;
+      end
+    endfunction
+
+    // for a release that version_free shows at this edge, made at the edge before
+    function bit release_allowed();
+      return release_gate_last;
+    endfunction
+
     function logic [63:0] backing_word(logic [36:0] word);
       if (l2_memory.exists(word)) begin
         return l2_memory[word];
diff --git a/tb/l1d_tb.sv b/tb/l1d_tb.sv
index ab0848e..812baf7 100644
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -296,6 +296,8 @@ module l1d_tb;
   int squash_closes_doom[$];
   int last_commit_cycle;
   int releases;
+  int freed_edges[$];
+  int freed_ids[$];
 
   // L2 model
   bit request_busy[8];
@@ -709,8 +711,18 @@ module l1d_tb;
         else begin
           void'(issued_live.pop_front());
         end
+        if (!model.release_allowed()) begin
+          fail($sformatf("v%0d released at the core_clk edge of cycle %0d, while SWEEP_EN is 0 at the core from the edge of cycle %0d",
+                         id, cycle - 1, model.config_land_cycle));
+        end
         issued_state[id] = VERSION_FREE;
         releases++;
+        freed_edges.push_back(cycle - 1);
+        freed_ids.push_back(id);
+        if (freed_edges.size() > 256) begin
+          void'(freed_edges.pop_front());
+          void'(freed_ids.pop_front());
+        end
       end
       if (version_free[id] === 1'b0 && free_previous[id] === 1'b1) begin
         if (issued_state[id] == VERSION_FREE || cycle - issued_start_cycle[id] > 4) begin
@@ -1407,6 +1419,7 @@ module l1d_tb;
   // the core clock edge
   always @(posedge core_clk) begin
     cycle++;
+    model.core_edge($realtime, cycle);
     if (core_rst_n !== 1'b1) begin
       if (reset_edges == 0) begin
         core_reset_flush();
@@ -1568,6 +1581,39 @@ module l1d_tb;
     end
   end
 
+  // CONFIG writes as the port takes them, handed to the model at the edge that ends the data phase. The port takes
+  // transfers from the third fabric_clk edge after fabric_rst_n rises, and a write that meets either reset is lost.
+  int fabric_open_edges;
+  bit config_data_phase;
+  realtime config_end_time;
+
+  always @(posedge fabric_clk) begin
+    if (fabric_rst_n !== 1'b1) begin
+      fabric_open_edges = 0;
+      config_data_phase = 0;
+    end
+    else begin
+      fabric_open_edges++;
+      if (config_data_phase && ahb_hreadyout === 1'b1) begin
+        config_data_phase = 0;
+        if (ahb_hresp === 1'b0 && core_rst_n === 1'b1) begin
+          model.config_write(ahb_hwdata[0], $realtime);
+          config_end_time = $realtime;
+        end
+      end
+      if (fabric_open_edges >= 3 && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 &&
+          ahb_hwrite === 1'b1 && ahb_hsize === 3'd2 && ahb_haddr[11:2] == 10'h001) begin
+        config_data_phase = 1;
+      end
+    end
+  end
+
+  always @(negedge core_rst_n or negedge fabric_rst_n) begin
+    if (model != null) begin
+      model.config_reset($realtime);
+    end
+  end
+
   // debug print of the AHB port
   always @(negedge fabric_clk) begin
     if (trace_ahb) begin
@@ -4235,6 +4281,343 @@ module l1d_tb;
     test_log_at_fabric_release();
   endtask
 
+  // cycle whose rising core_clk edge takes a CONFIG write that ends at the fabric_clk edge at time at: the third
+  // edge after it, with cycle c's edge at (c - 0.5) periods
+  function automatic int config_landing(realtime at);
+    return int'($floor(at / period_ns + 0.5)) + 3;
+  endfunction
+
+  // position of a fabric_clk edge after the core_clk edge before it, in core periods
+  function automatic real config_phase(realtime at);
+    return at / period_ns + 0.5 - $floor(at / period_ns + 0.5);
+  endfunction
+
+  // the last fabric_clk edge, from the one at time at on, at which a CONFIG write still lands by the edge of target
+  function automatic realtime config_edge_before(realtime at, int target);
+    realtime candidate;
+    candidate = at;
+    while (config_landing(candidate + fabric_period_ns) <= target) begin
+      candidate += fabric_period_ns;
+    end
+    return candidate;
+  endfunction
+
+  task automatic wait_config_landing(int landings, output int landed);
+    int waited;
+    waited = 0;
+    while (model.config_landings == landings && waited < 200) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    expect_true(model.config_landings > landings, "CONFIG write never reached the core");
+    landed = model.config_land_cycle;
+  endtask
+
+  // writes SWEEP_EN with LOG_STORES kept at 1 so that its data phase ends at the fabric_clk edge at time at
+  task automatic config_write_at(realtime at, bit enable, output int landed);
+    int landings;
+    bit error;
+    if ($realtime > at - 2.5 * fabric_period_ns) begin
+      fail($sformatf("bench: CONFIG write for the edge at %0t started too late", at));
+    end
+    while ($realtime < at - 2.5 * fabric_period_ns - 0.001) begin
+      @(negedge fabric_clk);
+    end
+    landings = model.config_landings;
+    ahb_write(REGISTER_CONFIG, {30'd0, 1'b1, enable}, error);
+    expect_true(!error, "CONFIG write answered ERROR");
+    wait_config_landing(landings, landed);
+    if (config_end_time < at - 0.001 || config_end_time > at + 0.001) begin
+      fail($sformatf("bench: CONFIG write ended at %0t, not at %0t", config_end_time, at));
+    end
+  endtask
+
+  // edges from SWEEP_EN reaching the core to the first release of a pass, from the last trial that followed the run
+  int sweep_release_delay;
+
+  // IDs retire with the sweeper off, one pass sweeps them all, and SWEEP_EN is cleared so that it reaches the core
+  // before, at or inside the run of releases that follows. With follow set it is cleared as soon as the first ID
+  // shows free, which also gives the delay from SWEEP_EN to the first release, and otherwise it lands at the last
+  // edge that a write can reach up to aim edges after the first release that this delay predicts.
+  // Returns the releases before the hold and how many edges after SWEEP_EN came back the first one was.
+  task automatic sweep_hold_trial(int count, int folds, bit follow, int aim, bit busy, output int held_after, output int resumed,
+                                  output real phase);
+    int ids[20];
+    int busy_ids[2];
+    bit error;
+    int enabled;
+    int cleared;
+    int first;
+    int first_after;
+    int landings;
+    int predicted;
+    int swept_from;
+    int released;
+    int late;
+    realtime enable_time;
+    realtime clear_time;
+    logic [31:0] entry;
+    logic [39:0] line;
+
+    // a pass that began while the last IDs were released runs to its end first, so the next pass starts at set 0
+    wait_engine_idle();
+    sweeper_enable(0);
+    wait_cycles(8);
+    for (int i = 0; i < count; i++) begin
+      start_version(ids[i]);
+    end
+    for (int i = 0; i < folds; i++) begin
+      line = line_address(52 + i, 'h4900 + 'h10 * (ids[0] % 16) + i);
+      load_hit(line, ids[0]);
+      store_hit(line | 40'h10, ids[i + 1], random_wide(), 16'hFFFF);
+    end
+    for (int i = 0; i < count; i++) begin
+      commit_version(ids[i]);
+    end
+    quiesce();
+    wait_engine_idle();
+
+    // one pass for all of them, with SWEEP_EN set at the fabric_clk edge of the two next ones from which a write
+    // can clear it exactly at the aimed edge, if either can
+    freed_edges.delete();
+    freed_ids.delete();
+    if (follow) begin
+      landings = model.config_landings;
+      sweeper_enable(1);
+      wait_config_landing(landings, enabled);
+    end
+    else begin
+      enable_time = config_end_time;
+      while (enable_time < $realtime + 3.0 * fabric_period_ns) begin
+        enable_time += fabric_period_ns;
+      end
+      clear_time = config_edge_before(enable_time + 4.0 * fabric_period_ns,
+                                      config_landing(enable_time) + sweep_release_delay + aim);
+      if (config_landing(clear_time) != config_landing(enable_time) + sweep_release_delay + aim) begin
+        enable_time += fabric_period_ns;
+      end
+      config_write_at(enable_time, 1, enabled);
+    end
+    swept_from = enabled;
+    predicted = enabled + sweep_release_delay;
+    if (follow) begin
+      while (version_free[ids[0]] !== 1'b1 && cycle < enabled + 5000) begin
+        @(negedge core_clk);
+      end
+      expect_true(version_free[ids[0]] === 1'b1, $sformatf("v%0d not released after SWEEP_EN came on", ids[0]));
+      landings = model.config_landings;
+      sweeper_enable(0);
+      wait_config_landing(landings, cleared);
+    end
+    else begin
+      clear_time = config_edge_before(config_end_time + 4.0 * fabric_period_ns, predicted + aim);
+      config_write_at(clear_time, 0, cleared);
+    end
+    phase = config_phase(config_end_time);
+
+    // held: versions start, accesses and the log work, and nothing is released
+    if (busy) begin
+      for (int i = 0; i < 10; i++) begin
+        ahb_read(REGISTER_LOG, entry, error);
+      end
+      start_version(busy_ids[0]);
+      start_version(busy_ids[1]);
+      line = line_address(33, 'h4801 + 'h10 * (busy_ids[0] % 16));
+      load_hit(line, busy_ids[0]);
+      store_hit(line | 40'h10, busy_ids[0], random_wide(), 16'hFFFF);
+      load_hit(line | 40'h10, busy_ids[1]);
+      make_conflict(busy_ids[0], busy_ids[1], line | 40'h20, entry);
+      wait_cycles(40);
+      ahb_expect(REGISTER_LOG, entry, 32'hFFFF_FFFF, "log entry while SWEEP_EN holds the releases");
+      retire_all();
+    end
+    wait_cycles(600);
+
+    // the run up to the hold: one ID per edge from the first release, the last at the edge at which SWEEP_EN fell
+    released = 0;
+    late = 0;
+    first = freed_edges.size() > 0 ? freed_edges[0] : -1;
+    foreach (freed_edges[i]) begin
+      if (i >= count || freed_ids[i] != ids[i]) begin
+        fail($sformatf("v%0d released while SWEEP_EN held the run", freed_ids[i]));
+      end
+      else if (freed_edges[i] > cleared) begin
+        late++;
+      end
+      else begin
+        expect_true(freed_edges[i] == first + i, $sformatf("v%0d released at the edge of cycle %0d, not %0d, in a run of swept IDs",
+                                                           ids[i], freed_edges[i], first + i));
+        released++;
+      end
+    end
+    expect_true(late == 0, $sformatf("%0d IDs released after SWEEP_EN fell at the edge of cycle %0d", late, cleared));
+    expect_true(released < count, "bench: the run ended before SWEEP_EN fell");
+    if (released > 0) begin
+      expect_true(first + released - 1 == cleared,
+                  $sformatf("the run stopped at the edge of cycle %0d, SWEEP_EN fell at %0d", first + released - 1, cleared));
+    end
+
+    // back on: the held IDs leave in ring order, and once swept the first goes at the next edge
+    freed_edges.delete();
+    freed_ids.delete();
+    landings = model.config_landings;
+    sweeper_enable(1);
+    wait_config_landing(landings, enabled);
+    wait_all_free();
+    first_after = -1;
+    foreach (freed_ids[i]) begin
+      if (i < count - released - late) begin
+        expect_true(freed_ids[i] == ids[released + late + i], $sformatf("v%0d released where v%0d was due", freed_ids[i],
+                                                                          ids[released + late + i]));
+        expect_true(freed_edges[i] == freed_edges[0] + i, $sformatf("v%0d released at the edge of cycle %0d, not %0d",
+                                                                    freed_ids[i], freed_edges[i], freed_edges[0] + i));
+      end
+    end
+    if (freed_edges.size() > 0 && released + late < count) begin
+      first_after = freed_edges[0] - enabled;
+    end
+    if (released > 0 && released + late < count) begin
+      expect_true(first_after == 1, $sformatf("first swept ID released %0d edges after SWEEP_EN came back, not 1",
+                                              first_after));
+    end
+    if (follow) begin
+      sweep_release_delay = first - swept_from;
+    end
+    held_after = released;
+    resumed = first_after;
+    $display("sweep_hold_release: %0d IDs, %0d folds, SWEEP_EN falls %0d edges from the first release (fabric edge %.2f after a core edge), %0d released up to it, %0d after it, first after SWEEP_EN is back at edge %0d",
+             count, folds, released > 0 ? cleared - first : cleared - predicted, phase, released, late, first_after);
+  endtask
+
+  // after a core reset, for zero to two folds in the pass, each moving the run by 16 edges: a trial that clears
+  // SWEEP_EN when the first ID shows free (the first with traffic during the hold), then trials aimed at the edge of
+  // the predicted first release and at the edge before it
+  task automatic test_sweep_hold();
+    int held;
+    int resumed;
+    real phase;
+    bit swept_held;
+    bit at_first;
+    bit within_run;
+    bit phase_seen[2];
+    case_begin("sweep_hold_release");
+    core_rst_n = 0;
+    wait_cycles(RESET_CYCLES);
+    core_rst_n = 1;
+    wait_port();
+    swept_held = 0;
+    at_first = 0;
+    within_run = 0;
+    phase_seen = '{0, 0};
+    for (int folds = 0; folds < 3; folds++) begin
+      for (int trial = 0; trial < 3; trial++) begin
+        sweep_hold_trial(20, folds, trial == 0, 1 - trial, folds == 0 && trial == 0, held, resumed, phase);
+        swept_held |= held == 0 && resumed == 1;
+        at_first |= held == 1;
+        within_run |= held > 1;
+        if (held > 0 || resumed == 1) begin
+          phase_seen[phase > 0.5] = 1;
+        end
+      end
+    end
+    expect_true(swept_held, "no trial held a swept run before its first release");
+    expect_true(at_first, "no trial cleared SWEEP_EN at the edge of a run's first release");
+    expect_true(within_run, "no trial cleared SWEEP_EN inside a run of releases");
+    expect_true(phase_seen[0] && phase_seen[1], "the hold was not reached from both phases of fabric_clk");
+    case_end();
+  endtask
+
+  // kind 3 across the wrap of the ring: the head stores into a set of four lines whose other ways hold copies of
+  // four younger versions, the youngest by age having the lowest ID and a copy of the fourth line, and a still
+  // younger version holding no copy there. The report names the youngest copy's owner, its log entry carries that
+  // copy's line, the copy is kept and the store replays until the squash, which frees the way. A second store of
+  // the head into the full set then folds the head's own copy and makes no report.
+  task automatic overflow_report_youngest();
+    int ids[8];
+    int head;
+    int owner;
+    int tag;
+    int since;
+    int entries;
+    bit error;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [39:0] lines[4];
+    logic [127:0] owner_data;
+    case_begin("overflow_report_youngest");
+    ring_to(60);
+    empty_set(37);
+    for (int i = 0; i < 10; i++) begin
+      ahb_read(REGISTER_LOG, value, error);
+    end
+    for (int i = 0; i < 7; i++) begin
+      start_version(ids[i]);
+    end
+    head = ids[0];
+    owner = ids[4];
+    for (int i = 0; i < 4; i++) begin
+      lines[i] = line_address(37, 'h4A01 + i);
+      load_hit(lines[i], head);
+    end
+    owner_data = random_wide();
+    store_hit(lines[0] | 40'h10, ids[1], random_wide(), 16'hFFFF);
+    store_hit(lines[3] | 40'h30, owner, owner_data, 16'hFFFF);
+    store_hit(lines[1] | 40'h10, ids[3], random_wide(), 16'hFFFF);
+    store_hit(lines[2] | 40'h20, ids[2], random_wide(), 16'hFF00);
+    expect_true(owner < ids[1] && owner < ids[2] && owner < ids[3] && owner < ids[6],
+                "bench: the youngest copy's owner does not have the lowest ID");
+
+    // the report, with the squash held
+    hold_report_squashes = 1;
+    wait_engine_idle();
+    since = cycle;
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      tag = issue(lines[1] | 40'h20, head, 1, random_wide(), 16'hFFFF, 0);
+      wait_result(tag);
+      expect_true(result_hit[tag] === 1'b0, "store of the head into a set full of copies took effect");
+      wait_cycles(40);
+    end
+    expect_true(reports_of(owner, since) > 0, $sformatf("no report of v%0d, the owner of the youngest copy", owner));
+    foreach (report_cycles[i]) begin
+      if (report_cycles[i] >= since) begin
+        expect_true(report_ids[i] == owner, $sformatf("overflow reported v%0d, not v%0d", report_ids[i], owner));
+      end
+    end
+    expected = {1'b1, 3'd3, 6'(owner), 6'd37, lines[3][27:12]};
+    entries = 0;
+    for (int i = 0; i < 9; i++) begin
+      ahb_read(REGISTER_LOG, value, error);
+      if (value != 32'd0) begin
+        entries++;
+        expect_true(value == expected, $sformatf("overflow log entry %h, expected %h", value, expected));
+      end
+    end
+    expect_true(entries == reports_of(owner, since), $sformatf("%0d log entries for %0d reports", entries,
+                                                               reports_of(owner, since)));
+
+    // the reported copy stays readable by its owner until the squash
+    tag = issue(lines[3] | 40'h30, owner, 0, 128'd0, 16'd0, 0);
+    wait_result(tag);
+    expect_true(result_hit[tag] === 1'b1 && result_data[tag] === owner_data,
+                $sformatf("load of the reported copy by v%0d gave hit %b data %h", owner, result_hit[tag], result_data[tag]));
+
+    // the squash frees the way, and the store goes in without another report
+    release_held_squashes();
+    wait_cycles(10);
+    since = cycle;
+    store_hit(lines[1] | 40'h20, head, random_wide(), 16'hFFFF);
+    store_hit(lines[2] | 40'h10, head, random_wide(), 16'hFFFF);
+    wait_cycles(40);
+    expect_true(first_report_since(since) == -1, "a store of the head with its own copy in the full set made a report");
+    for (int i = 0; i < 4; i++) begin
+      for (int word = 0; word < 4; word++) begin
+        load_hit(lines[i] | 40'(word << 4), head);
+      end
+    end
+    retire_all();
+    case_end();
+  endtask
+
   task automatic test_ahb();
     logic [31:0] value;
     logic [31:0] entry;
@@ -4409,6 +4792,8 @@ module l1d_tb;
     end
     case_end();
 
+    overflow_report_youngest();
+
     // SWEEP_EN off holds every release
     case_begin("ahb_sweep_disable");
     ahb_write(REGISTER_CONFIG, 32'd2, error);
@@ -4427,6 +4812,8 @@ module l1d_tb;
 
     case_end();
 
+    test_sweep_hold();
+
     // core-side registers answer ERROR while the core is in reset
     case_begin("r8_ahb_during_core_reset");
     core_rst_n = 0;
