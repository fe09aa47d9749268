diff --git a/tb/l1d_model.sv b/tb/l1d_model.sv
index 0b512de..41e4af3 100644
--- a/tb/l1d_model.sv
+++ b/tb/l1d_model.sv
@@ -61,6 +61,17 @@ package l1d_model_pkg;
     int doom_high[$];
     int doom_cycle[$];
 
+    // the core register of CONFIG and the writes on their way to it, with times in picoseconds
+    bit sweep_enable;
+    bit log_stores;
+    bit release_gate;
+    bit release_gate_last;
+    logic [1:0] config_value[$];
+    longint config_time_ps[$];
+    int config_edges_left[$];
+    int config_land_cycle;
+    int config_landings;
+
     // results
     int error_count;
     int loads_checked;
@@ -76,6 +87,12 @@ package l1d_model_pkg;
     function new();
       error_count = 0;
       verbose = 0;
+      sweep_enable = 1;
+      log_stores = 1;
+      release_gate = 1;
+      release_gate_last = 1;
+      config_land_cycle = 0;
+      config_landings = 0;
       reset_versions();
     endfunction
 
@@ -111,6 +128,47 @@ package l1d_model_pkg;
       end
     endfunction
 
+    // a CONFIG write whose data phase ended at the fabric_clk edge at time at_ps reaches the core at the third core_clk
+    // edge after it, not counting an edge at the same time
+    function void config_write(logic [1:0] value, longint at_ps);
+      config_value.push_back(value);
+      config_time_ps.push_back(at_ps);
+      config_edges_left.push_back(3);
+    endfunction
+
+    // either reset drops the writes in flight, and the core register holds its reset value from the next edge
+    function void config_reset(longint at_ps);
+      config_value.delete();
+      config_time_ps.delete();
+      config_edges_left.delete();
+      config_value.push_back(2'b11);
+      config_time_ps.push_back(at_ps);
+      config_edges_left.push_back(1);
+    endfunction
+
+    // a release at an edge is gated by the value held before that edge
+    function void core_edge(longint at_ps, int cycle);
+      release_gate_last = release_gate;
+      release_gate = sweep_enable;
+      for (int i = 0; i < config_value.size(); i++) begin
+        if (config_time_ps[i] < at_ps) begin
+          config_edges_left[i]--;
+        end
+      end
+      while (config_value.size() > 0 && config_edges_left[0] == 0) begin
+        {log_stores, sweep_enable} = config_value.pop_front();
+        void'(config_time_ps.pop_front());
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
index 0ded509..791adb3 100644
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -229,16 +229,20 @@ module l1d_tb;
   localparam real FABRIC_PERIOD_NS = 2.5;
   localparam longint FABRIC_PHASE_PS = 370;
 
-  // The fabric period must lie between 1.5 and 10 core periods. The log release trials need the fabric side to leave
-  // reset no earlier than the second core_clk edge after the release, and 10 is the largest ratio that was run.
+  // The fabric period must lie between 1.5 and 5 core periods. The log release trials need the fabric side to leave
+  // reset no earlier than the second core_clk edge after the release, and the sweep hold trials clear SWEEP_EN
+  // through the AHB port within a run of 20 releases.
   localparam real FABRIC_RATIO_MIN = 1.5;
-  localparam real FABRIC_RATIO_MAX = 10.0;
+  localparam real FABRIC_RATIO_MAX = 5.0;
 
   longint core_rise_ps[$];
   longint core_next_rise_ps;
   longint fabric_last_rise_ps;
   longint fabric_next_rise_ps;
 
+  // picoseconds still to be added to fabric_clk periods, one to each, to move its phase against core_clk
+  longint fabric_slew_ps;
+
   // through a real variable, since a cast of an expression with $realtime takes it in whole nanoseconds
   function automatic longint now_ps();
     realtime now;
@@ -314,6 +318,10 @@ module l1d_tb;
       fabric_clk = 1;
       fabric_last_rise_ps = now_ps();
       fabric_next_rise_ps = fabric_last_rise_ps + fabric_period_ps;
+      if (fabric_slew_ps > 0) begin
+        fabric_next_rise_ps++;
+        fabric_slew_ps--;
+      end
       #((fabric_period_ps / 2) / 1000.0);
       fabric_clk = 0;
     end
@@ -409,6 +417,8 @@ module l1d_tb;
   int squash_closes_doom[$];
   int last_commit_cycle;
   int releases;
+  int freed_edges[$];
+  int freed_ids[$];
 
   // L2 model
   bit request_busy[8];
@@ -892,8 +902,18 @@ module l1d_tb;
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
@@ -1804,6 +1824,7 @@ module l1d_tb;
   // the core clock edge
   always @(posedge core_clk) begin
     cycle++;
+    model.core_edge(now_ps(), cycle);
     if (core_rst_n !== 1'b1) begin
       if (reset_edges == 0) begin
         core_reset_flush();
@@ -2045,6 +2066,39 @@ module l1d_tb;
     end
   end
 
+  // CONFIG writes as the port takes them, handed to the model at the edge that ends the data phase. The port takes
+  // transfers from the third fabric_clk edge after fabric_rst_n rises, and a write that meets either reset is lost.
+  int fabric_open_edges;
+  bit config_data_phase;
+  longint config_end_ps;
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
+          config_end_ps = now_ps();
+          model.config_write(ahb_hwdata[1:0], config_end_ps);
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
+      model.config_reset(now_ps());
+    end
+  end
+
   // debug print of the AHB port
   always @(negedge fabric_clk) begin
     if (trace_ahb) begin
@@ -4720,6 +4774,618 @@ module l1d_tb;
     test_log_at_fabric_release();
   endtask
 
+  // cycle whose rising core_clk edge takes a CONFIG write that ends at the fabric_clk edge at at_ps: the third edge
+  // strictly after it, counted on the core_clk edges
+  function automatic int config_landing(longint at_ps);
+    return core_cycle_after(at_ps) + 2;
+  endfunction
+
+  // position of a fabric_clk edge after the core_clk edge at or before it, as a share of that core cycle
+  function automatic real config_phase(longint at_ps);
+    int next_cycle;
+    longint before_ps;
+    next_cycle = core_cycle_after(at_ps);
+    before_ps = core_edge_ps(next_cycle - 1);
+    return real'(at_ps - before_ps) / real'(core_edge_ps(next_cycle) - before_ps);
+  endfunction
+
+  // the last fabric_clk edge, from the one at at_ps on, at which a CONFIG write still lands by the edge of target
+  function automatic longint config_edge_before(longint at_ps, int target);
+    longint candidate_ps;
+    candidate_ps = at_ps;
+    while (config_landing(candidate_ps + fabric_period_ps) <= target) begin
+      candidate_ps += fabric_period_ps;
+    end
+    return candidate_ps;
+  endfunction
+
+  function automatic longint greatest_divisor(longint a, longint b);
+    while (b != 0) begin
+      longint rest;
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  // the first rising fabric_clk edge from from_ps on that falls on a rising core_clk edge, searched over the common
+  // period of the two clocks or 20 us, whichever is shorter; -1 if there is none
+  localparam longint COINCIDENCE_SEARCH_PS = 20000000;
+
+  function automatic longint coincident_edge(longint from_ps);
+    longint common_ps;
+    longint fabric_ps;
+    longint until_ps;
+    int edge_cycle;
+    common_ps = core_period_ps / greatest_divisor(core_period_ps, fabric_period_ps) * fabric_period_ps;
+    until_ps = from_ps + (common_ps < COINCIDENCE_SEARCH_PS ? common_ps : COINCIDENCE_SEARCH_PS);
+    fabric_ps = fabric_next_rise_ps;
+    while (fabric_ps < from_ps) begin
+      fabric_ps += fabric_period_ps;
+    end
+    edge_cycle = core_cycle_after(fabric_ps - 1);
+    while (fabric_ps <= until_ps) begin
+      if (core_edge_ps(edge_cycle) == fabric_ps) begin
+        return fabric_ps;
+      end
+      if (core_edge_ps(edge_cycle) < fabric_ps) begin
+        edge_cycle++;
+      end
+      else begin
+        fabric_ps += fabric_period_ps;
+      end
+    end
+    return -1;
+  endfunction
+
+  // moves the fabric clock's phase later by some picoseconds, one in each of its periods, so that no period moves by
+  // more than a picosecond
+  task automatic slew_fabric(longint ps);
+    fabric_slew_ps = ps;
+    while (fabric_slew_ps > 0) begin
+      @(negedge fabric_clk);
+    end
+    $display("sweep_hold_release: fabric_clk moved %.3f ns later against core_clk, in %0d periods of %.3f ns", ps / 1000.0,
+             ps, (fabric_period_ps + 1) / 1000.0);
+  endtask
+
+  // the enabling write's fabric edge, among 16 from the first that a write can still reach, and a delay of the pass
+  // by 0 to 3 core cycles, such that the clearing write can land exactly aim edges after the predicted first release,
+  // with its fabric edge in the half of the core cycle given by half; returns 2 for such a choice, 1 for one with
+  // the edge in the other half, and 0 for none, with the first edge, no delay and the clearing write as close as it
+  // can land
+  function automatic int aim_writes(int aim, int half, output longint enable_ps, output int delay,
+                                    output longint clear_ps);
+    longint first_ps;
+    int found;
+    found = 0;
+    first_ps = fabric_next_rise_ps;
+    while (first_ps < now_ps() + 3 * fabric_period_ps) begin
+      first_ps += fabric_period_ps;
+    end
+    enable_ps = first_ps;
+    delay = 0;
+    clear_ps = config_edge_before(first_ps + 4 * fabric_period_ps,
+                                  config_landing(first_ps) + sweep_release_delay + aim);
+    for (int candidate = 0; candidate < 16; candidate++) begin
+      for (int pause = 0; pause < 4; pause++) begin
+        longint edge_ps;
+        longint before_ps;
+        int target;
+        edge_ps = first_ps + candidate * fabric_period_ps;
+        target = config_landing(edge_ps) + sweep_release_delay + pause + aim;
+        before_ps = config_edge_before(edge_ps + 4 * fabric_period_ps, target);
+        if (config_landing(before_ps) == target) begin
+          if (found == 0 || (config_phase(before_ps) > 0.5) == half) begin
+            enable_ps = edge_ps;
+            delay = pause;
+            clear_ps = before_ps;
+            found = (config_phase(before_ps) > 0.5) == half ? 2 : 1;
+          end
+          if (found == 2) begin
+            return found;
+          end
+        end
+      end
+    end
+    return found;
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
+  // writes CONFIG so that its data phase ends at the fabric_clk edge at at_ps: the write starts at the falling edge
+  // two cycles and a low half before
+  task automatic config_write_at(longint at_ps, logic [1:0] value, output int landed);
+    longint start_ps;
+    int landings;
+    bit error;
+    start_ps = at_ps - 2 * fabric_period_ps - (fabric_period_ps - fabric_period_ps / 2);
+    if (now_ps() > start_ps) begin
+      fail($sformatf("bench: CONFIG write for the edge at %.3f ns started too late", at_ps / 1000.0));
+    end
+    while (now_ps() < start_ps) begin
+      @(negedge fabric_clk);
+    end
+    landings = model.config_landings;
+    ahb_write(REGISTER_CONFIG, {30'd0, value}, error);
+    expect_true(!error, "CONFIG write answered ERROR");
+    wait_config_landing(landings, landed);
+    if (config_end_ps != at_ps) begin
+      fail($sformatf("bench: CONFIG write ended at %.3f ns, not at %.3f ns", config_end_ps / 1000.0, at_ps / 1000.0));
+    end
+  endtask
+
+  // edges from SWEEP_EN reaching the core to the first release of a pass, from the last trial that followed the run,
+  // and the clearing write of the last trial
+  int sweep_release_delay;
+  longint sweep_clear_ps;
+  int sweep_cleared;
+
+  // IDs retire with the sweeper off, one pass sweeps them all, and SWEEP_EN is cleared so that it reaches the core
+  // before, at or inside the run of releases that follows. With follow set it is cleared as soon as the first ID
+  // shows free, which also gives the delay from SWEEP_EN to the first release. Otherwise the clearing write lands
+  // aim edges after the predicted first release, or as close before it as a write can, from a fabric_clk edge in
+  // the wanted half of the core cycle, or with coincident set from the next fabric_clk edge that falls on a core_clk
+  // edge. A younger version, the pacer, may hold lsu_req_valid high for up to three cycles from the edge at which
+  // SWEEP_EN comes on: the sweeper starts a job only in a cycle without a request, so each such cycle delays the run
+  // by one edge. The fabric clock is moved by half a core period when no edge falls in the wanted half.
+  // Returns the releases before the hold and how many edges after SWEEP_EN came back the first one was.
+  task automatic sweep_hold_trial(int count, int folds, bit follow, int aim, int half, bit busy, bit coincident,
+                                  output int held_after, output int resumed, output real phase);
+    int ids[20];
+    int busy_ids[2];
+    int pacer;
+    int delay;
+    int pacer_tag;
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
+    longint enable_ps;
+    longint clear_ps;
+    logic [31:0] entry;
+    logic [39:0] line;
+
+    // a pass that began while the last IDs were released runs to its end first, so the next pass starts at set 0
+    wait_engine_idle();
+    sweeper_enable(0);
+    wait_crossing(8, 1);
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
+    start_version(pacer);
+    line = line_address(35, 'h4D01 + 'h10 * (pacer % 16));
+    load_hit(line, pacer);
+    quiesce();
+    wait_engine_idle();
+
+    // one pass for all of them, from the enabling write that the mode gives
+    freed_edges.delete();
+    freed_ids.delete();
+    delay = 0;
+    if (follow) begin
+      landings = model.config_landings;
+      sweeper_enable(1);
+      wait_config_landing(landings, enabled);
+    end
+    else begin
+      if (coincident) begin
+        clear_ps = coincident_edge(core_edge_ps(core_cycle_after(now_ps() + 4 * fabric_period_ps) +
+                                                sweep_release_delay + aim + 8));
+        if (clear_ps < 0) begin
+          fail("bench: no fabric_clk edge on a core_clk edge within the search");
+          clear_ps = config_edge_before(now_ps() + 8 * fabric_period_ps, 0);
+        end
+        enable_ps = clear_ps - fabric_period_ps;
+        while (config_landing(clear_ps) - config_landing(enable_ps) - sweep_release_delay < aim) begin
+          enable_ps -= fabric_period_ps;
+        end
+      end
+      else if (aim_writes(aim, half, enable_ps, delay, clear_ps) < 2 && half >= 0) begin
+        slew_fabric(core_period_ps / 2);
+        void'(aim_writes(aim, half, enable_ps, delay, clear_ps));
+      end
+      fork
+        config_write_at(enable_ps, 2'b11, enabled);
+        if (delay > 0) begin
+          while (cycle < config_landing(enable_ps) - 1) begin
+            @(negedge core_clk);
+          end
+          for (int i = 0; i < delay; i++) begin
+            pacer_tag = issue(line, pacer, 0, 128'd0, 16'd0, 0);
+          end
+          wait_result(pacer_tag);
+        end
+      join
+    end
+    swept_from = enabled;
+    predicted = enabled + sweep_release_delay + delay;
+    if (follow) begin
+      while (version_free[ids[0]] !== 1'b1 && cycle < enabled + 5000) begin
+        @(negedge core_clk);
+      end
+      expect_true(version_free[ids[0]] === 1'b1, $sformatf("v%0d not released after SWEEP_EN came on", ids[0]));
+      landings = model.config_landings;
+      ahb_write(REGISTER_CONFIG, 32'd2, error);
+      expect_true(!error, "CONFIG write answered ERROR");
+      wait_config_landing(landings, cleared);
+    end
+    else begin
+      if (!coincident) begin
+        clear_ps = config_edge_before(config_end_ps + 4 * fabric_period_ps, predicted + aim);
+      end
+      config_write_at(clear_ps, 2'b10, cleared);
+    end
+    phase = config_phase(config_end_ps);
+    sweep_clear_ps = config_end_ps;
+    sweep_cleared = cleared;
+    if (issued_state[pacer] == VERSION_ACTIVE) begin
+      commit_version(pacer);
+    end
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
+      wait_crossing(40, 15);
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
+    $display("sweep_hold_release: %0d IDs, %0d folds, pass delayed %0d cycles, SWEEP_EN falls %0d edges from the first release (fabric edge %.2f after a core edge), %0d released up to it, %0d after it, first after SWEEP_EN is back at edge %0d",
+             count, folds, delay, released > 0 ? cleared - first : cleared - predicted, phase, released, late, first_after);
+  endtask
+
+  // a CONFIG write whose data phase ends at a fabric_clk edge that falls on a rising core_clk edge, which is not
+  // counted, so SWEEP_EN is taken at the third edge after it; the bench waits for such an edge and clears SWEEP_EN
+  // from it inside a run of releases, which must stop at that third edge
+  task automatic sweep_hold_coincident(int count, int folds);
+    int edge_cycle;
+    int held;
+    int resumed;
+    real phase;
+    longint common_ps;
+    common_ps = core_period_ps / greatest_divisor(core_period_ps, fabric_period_ps) * fabric_period_ps;
+    if (coincident_edge(now_ps()) < 0) begin
+      if (common_ps <= COINCIDENCE_SEARCH_PS) begin
+        $display("config_edge_coincident: not made, since core_clk at %.3f ns and fabric_clk at %.3f ns never share a rising edge: from first rising edges at %.3f and %.3f ns, their edges repeat every %.3f ns without one",
+                 period_ns, fabric_period_ns, core_edge_ps(1) / 1000.0,
+                 (FABRIC_PHASE_PS + (fabric_period_ps + 1) / 2) / 1000.0, common_ps / 1000.0);
+      end
+      else begin
+        $display("config_edge_coincident: not made, since core_clk at %.3f ns and fabric_clk at %.3f ns share no rising edge within the %.3f us that the bench waits, of the %.3f us after which their edges repeat",
+                 period_ns, fabric_period_ns, COINCIDENCE_SEARCH_PS / 1000000.0, common_ps / 1000000.0);
+      end
+      return;
+    end
+    sweep_hold_trial(count, folds, 0, count / 2, -1, 0, 1, held, resumed, phase);
+    edge_cycle = core_cycle_after(sweep_clear_ps - 1);
+    expect_true(core_edge_ps(edge_cycle) == sweep_clear_ps,
+                $sformatf("bench: the CONFIG write ended at %.3f ns, not on a core_clk edge", sweep_clear_ps / 1000.0));
+    expect_true(sweep_cleared == edge_cycle + 3,
+                $sformatf("model took the CONFIG write at the edge of cycle %0d, not %0d", sweep_cleared, edge_cycle + 3));
+    expect_true(held > 0, "bench: the CONFIG write on a core_clk edge did not land inside the run of releases");
+    $display("config_edge_coincident: CONFIG write ended at %.3f ns on the rising core_clk edge of cycle %0d, SWEEP_EN taken at the edge of cycle %0d, %0d IDs released up to it and none after",
+             sweep_clear_ps / 1000.0, edge_cycle, sweep_cleared, held);
+  endtask
+
+  // after a core reset, for zero to two folds in the pass, each moving the run by 16 edges: a trial that clears
+  // SWEEP_EN when the first ID shows free (the first with traffic during the hold), then trials aimed at the edge of
+  // the predicted first release and at the edge before it, and last a trial from a write that ends on a core_clk
+  // edge
+  task automatic test_sweep_hold();
+    int held;
+    int resumed;
+    real phase;
+    bit swept_held;
+    bit at_first;
+    bit within_run;
+    bit phase_seen[2];
+    case_begin("sweep_hold_release");
+    set_resets(1, 0, 0);
+    wait_reset_length(now_ps());
+    set_resets(1, 0, 1);
+    wait_port();
+    swept_held = 0;
+    at_first = 0;
+    within_run = 0;
+    phase_seen = '{0, 0};
+    for (int folds = 0; folds < 3; folds++) begin
+      for (int trial = 0; trial < 3; trial++) begin
+        int half;
+        half = !phase_seen[0] ? 0 : !phase_seen[1] ? 1 : -1;
+        sweep_hold_trial(20, folds, trial == 0, 1 - trial, half, folds == 0 && trial == 0, 0, held, resumed, phase);
+        swept_held |= held == 0 && resumed == 1;
+        at_first |= held == 1;
+        within_run |= held > 1;
+        if (held > 0 || resumed == 1) begin
+          phase_seen[phase > 0.5] = 1;
+        end
+      end
+    end
+    sweep_hold_coincident(20, 2);
+    expect_true(swept_held, "no trial held a swept run before its first release");
+    expect_true(at_first, "no trial cleared SWEEP_EN at the edge of a run's first release");
+    expect_true(within_run, "no trial cleared SWEEP_EN inside a run of releases");
+    expect_true(phase_seen[0] && phase_seen[1], "the hold was not reached from both phases of fabric_clk");
+    case_end();
+  endtask
+
+  // a fabric reset while SWEEP_EN holds swept IDs back, with LOG_STORES cleared too. The core register returns to
+  // its reset value at the first core_clk edge after the assertion, so the held IDs leave in ring order from the edge
+  // after it, during the reset. A store over a younger read, taken in the first core cycle after the release, is
+  // answered as the model has it and logged, since LOG_STORES is 1 again and the write side opens before its event.
+  task automatic sweep_hold_fabric_reset();
+    int ids[20];
+    int v[4];
+    int enabled;
+    int cleared;
+    int landings;
+    int held;
+    int reset_landed;
+    int release_cycle;
+    int tag;
+    longint asserted_ps;
+    logic [39:0] address;
+    logic [31:0] expected;
+    logic [31:0] value;
+    bit error;
+    case_begin("sweep_hold_fabric_reset");
+    wait_engine_idle();
+    landings = model.config_landings;
+    ahb_write(REGISTER_CONFIG, 32'd0, error);
+    wait_config_landing(landings, cleared);
+    expect_true(!error && !model.sweep_enable && !model.log_stores, "CONFIG write of 0 not taken");
+    for (int i = 0; i < 20; i++) begin
+      start_version(ids[i]);
+    end
+    for (int i = 0; i < 20; i++) begin
+      commit_version(ids[i]);
+    end
+    quiesce();
+    wait_engine_idle();
+
+    // one pass, and SWEEP_EN cleared as soon as the first ID shows free
+    freed_edges.delete();
+    freed_ids.delete();
+    landings = model.config_landings;
+    ahb_write(REGISTER_CONFIG, 32'd1, error);
+    wait_config_landing(landings, enabled);
+    while (version_free[ids[0]] !== 1'b1 && cycle < enabled + 5000) begin
+      @(negedge core_clk);
+    end
+    landings = model.config_landings;
+    ahb_write(REGISTER_CONFIG, 32'd0, error);
+    wait_config_landing(landings, cleared);
+    wait_cycles(100);
+    held = 20 - freed_ids.size();
+    expect_true(held > 0 && held < 20, $sformatf("bench: %0d of 20 swept IDs held before the fabric reset", held));
+
+    // the store's two loads before the reset, the store offered once it has lasted its minimum
+    start_versions(2, v);
+    address = line_address(34, 'h4C01 + 'h10 * (v[0] % 16));
+    load_hit(address, v[0]);
+    load_hit(address, v[1]);
+    freed_edges.delete();
+    freed_ids.delete();
+    set_resets(0, 1, 0);
+    asserted_ps = now_ps();
+    wait_reset_length(asserted_ps);
+    reset_landed = model.config_land_cycle;
+    tag = issue(address, v[0], 1, random_wide(), 16'hFFFF, 0);
+    while (!(presenting && presented.tag == tag && lsu_req_ready === 1'b1)) begin
+      @(negedge core_clk);
+    end
+    set_resets(0, 1, 1);
+    release_cycle = cycle;
+    ahb_first_transfers();
+    wait_result(tag);
+
+    // the held IDs from the edge after the reset value landed, one per edge
+    expect_true(reset_landed == core_cycle_after(asserted_ps) && model.sweep_enable && model.log_stores,
+                $sformatf("model took the reset value of CONFIG at the edge of cycle %0d, the reset came before cycle %0d",
+                          reset_landed, core_cycle_after(asserted_ps)));
+    expect_true(freed_ids.size() == held, $sformatf("%0d of %0d held IDs released in the fabric reset", freed_ids.size(),
+                                                    held));
+    foreach (freed_ids[i]) begin
+      expect_true(freed_ids[i] == ids[20 - held + i] && freed_edges[i] == reset_landed + 1 + i,
+                  $sformatf("v%0d released at the edge of cycle %0d, v%0d due at %0d", freed_ids[i], freed_edges[i],
+                            ids[20 - held + i], reset_landed + 1 + i));
+    end
+
+    // the store taken in the first cycle after the reset, and its log entry
+    expect_true(result_accept[tag] == release_cycle + 1 && result_hit[tag] === 1'b1 && result_violation[tag] === 1'b1,
+                $sformatf("store over a younger read taken at cycle %0d, %0d after the fabric reset, hit %b violation %b",
+                          result_accept[tag], result_accept[tag] - release_cycle, result_hit[tag], result_violation[tag]));
+    wait_crossing(40, 15);
+    expected = model.log_stores ? {1'b1, 3'd0, 6'(v[0]), address[11:6], address[27:12]} : 32'd0;
+    ahb_expect(REGISTER_LOG, expected, 32'hFFFF_FFFF,
+               "log entry of a store taken in the first cycle after a fabric reset");
+    ahb_read(REGISTER_LOG, value, error);
+    expect_true(!error && value == 32'd0, $sformatf("log entry %h after the store's", value));
+    $display("sweep_hold_fabric_reset: %0d of 20 IDs held, SWEEP_EN back at the core_clk edge of cycle %0d, the first after fabric_rst_n fell, held IDs released from cycle %0d; store taken at cycle %0d, the first after fabric_rst_n rose, answered hit %b violation %b, logged %0d",
+             held, reset_landed, reset_landed + 1, result_accept[tag], result_hit[tag], result_violation[tag],
+             expected != 32'd0);
+    retire_all();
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
+      wait_crossing(40, 15);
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
@@ -4894,6 +5560,8 @@ module l1d_tb;
     end
     case_end();
 
+    overflow_report_youngest();
+
     // SWEEP_EN off holds every release
     case_begin("ahb_sweep_disable");
     ahb_write(REGISTER_CONFIG, 32'd2, error);
@@ -4912,6 +5580,9 @@ module l1d_tb;
 
     case_end();
 
+    test_sweep_hold();
+    sweep_hold_fabric_reset();
+
     // core-side registers answer ERROR while the core is in reset
     case_begin("r8_ahb_during_core_reset");
     set_resets(1, 0, 0);
