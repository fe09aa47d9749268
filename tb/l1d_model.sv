package l1d_model_pkg;

  typedef enum int {
    VERSION_FREE,
    VERSION_ACTIVE,
    VERSION_COMMITTED,
    VERSION_SQUASHED
  } version_state_t;

  localparam int COMMITTED_SOURCE = -1;

  // contents of a word that no store has reached yet
  function automatic logic [63:0] initial_word(logic [36:0] word_address);
    logic [63:0] value;
    value = {27'd0, word_address} * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29) ^ 64'hA5A5_0F0F_3C3C_5A5A;
    return value;
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old_value, logic [63:0] new_value, logic [7:0] mask);
    logic [63:0] result;
    result = old_value;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        result[8*i +: 8] = new_value[8*i +: 8];
      end
    end
    return result;
  endfunction

  class l1d_model;

    // versions as the table holds them
    version_state_t state[64];
    int sequence_of[64];
    int live[$];

    // committed data, and the backing store that L2 keeps
    logic [63:0] memory[logic [36:0]];
    logic [63:0] l2_memory[logic [36:0]];
    bit memory_unknown[logic [36:0]];

    // lines that left by a write-back and have not been filled since
    bit written_back[logic [33:0]];

    // speculative words, keyed by {version, word}
    logic [63:0] written[logic [42:0]];
    bit written_unknown[logic [42:0]];
    logic [36:0] written_words[64][$];
    int written_cycle[logic [42:0]];

    // cycle of the event being judged
    int now;

    // reads of speculative versions: oldest source, keyed by {reader, word}
    int read_source[logic [42:0]];
    logic [36:0] read_words[64][$];

    // versions reported violated, as intervals of start order
    int doom_low[$];
    int doom_high[$];
    int doom_cycle[$];

    // the core register of CONFIG and the writes on their way to it, with times in picoseconds
    bit sweep_enable;
    bit log_stores;
    bit release_gate;
    bit release_gate_last;
    logic [1:0] config_value[$];
    longint config_time_ps[$];
    int config_edges_left[$];
    int config_land_cycle;
    int config_landings;

    // results
    int error_count;
    int loads_checked;
    int loads_unchecked;
    int store_hits;
    int required_violations;
    int flagged_violations;
    int false_violations;
    int strict_false_violations;
    int ignored_commands;
    bit verbose;

    function new();
      error_count = 0;
      verbose = 0;
      sweep_enable = 1;
      log_stores = 1;
      release_gate = 1;
      release_gate_last = 1;
      config_land_cycle = 0;
      config_landings = 0;
      reset_versions();
    endfunction

    function void report_error(string text);
      error_count++;
      $display("ERROR %0t: %s", $time, text);
    endfunction

    // core reset: the cache forgets every line and every version
    function void reset_versions();
      logic [36:0] word;
      for (int id = 0; id < 64; id++) begin
        state[id] = VERSION_FREE;
        sequence_of[id] = 0;
        written_words[id].delete();
        read_words[id].delete();
      end
      live.delete();
      written.delete();
      written_unknown.delete();
      written_cycle.delete();
      read_source.delete();
      doom_low.delete();
      doom_high.delete();
      doom_cycle.delete();
      memory.delete();
      memory_unknown.delete();
      written_back.delete();
      if (l2_memory.first(word)) begin
        do begin
          memory[word] = l2_memory[word];
        end while (l2_memory.next(word));
      end
    endfunction

    // a CONFIG write whose data phase ended at the fabric_clk edge at time at_ps reaches the core at the third core_clk
    // edge after it, not counting an edge at the same time
    function void config_write(logic [1:0] value, longint at_ps);
      config_value.push_back(value);
      config_time_ps.push_back(at_ps);
      config_edges_left.push_back(3);
    endfunction

    // either reset drops the writes in flight, and the core register holds its reset value from the next edge
    function void config_reset(longint at_ps);
      config_value.delete();
      config_time_ps.delete();
      config_edges_left.delete();
      config_value.push_back(2'b11);
      config_time_ps.push_back(at_ps);
      config_edges_left.push_back(1);
    endfunction

    // a release at an edge is gated by the value held before that edge
    function void core_edge(longint at_ps, int cycle);
      release_gate_last = release_gate;
      release_gate = sweep_enable;
      for (int i = 0; i < config_value.size(); i++) begin
        if (config_time_ps[i] < at_ps) begin
          config_edges_left[i]--;
        end
      end
      while (config_value.size() > 0 && config_edges_left[0] == 0) begin
        {log_stores, sweep_enable} = config_value.pop_front();
        void'(config_time_ps.pop_front());
        void'(config_edges_left.pop_front());
        config_land_cycle = cycle;
        config_landings++;
      end
    endfunction

    // for a release that version_free shows at this edge, made at the edge before
    function bit release_allowed();
      return release_gate_last;
    endfunction

    function logic [63:0] backing_word(logic [36:0] word);
      if (l2_memory.exists(word)) begin
        return l2_memory[word];
      end
      return initial_word(word);
    endfunction

    function logic [63:0] committed_word(logic [36:0] word);
      if (memory.exists(word)) begin
        return memory[word];
      end
      return initial_word(word);
    endfunction

    function bit committed_known(logic [36:0] word);
      return !memory_unknown.exists(word);
    endfunction

    function int head();
      foreach (live[i]) begin
        if (state[live[i]] == VERSION_ACTIVE) begin
          return live[i];
        end
      end
      return -1;
    endfunction

    function bit is_active(int id);
      return state[id] == VERSION_ACTIVE;
    endfunction

    function bit is_doomed(int id);
      foreach (doom_low[i]) begin
        if (sequence_of[id] >= doom_low[i] && sequence_of[id] <= doom_high[i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a report dooms a version and every younger one, up to the last started before the squash is sent
    function void doom(int low_sequence, int high_sequence, int cycle);
      doom_low.push_back(low_sequence);
      doom_high.push_back(high_sequence);
      doom_cycle.push_back(cycle);
    endfunction

    function void close_doom(int last_sequence);
      foreach (doom_high[i]) begin
        if (doom_high[i] == 32'h7FFF_FFFF) begin
          doom_high[i] = last_sequence;
        end
      end
    endfunction

    function bit is_doomed_before(int id, int cycle);
      foreach (doom_low[i]) begin
        if (doom_cycle[i] < cycle && sequence_of[id] >= doom_low[i] && sequence_of[id] <= doom_high[i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void forget_version(int id);
      for (int i = 0; i < written_words[id].size(); i++) begin
        written.delete({id[5:0], written_words[id][i]});
        written_unknown.delete({id[5:0], written_words[id][i]});
        written_cycle.delete({id[5:0], written_words[id][i]});
      end
      written_words[id].delete();
      for (int i = 0; i < read_words[id].size(); i++) begin
        read_source.delete({id[5:0], read_words[id][i]});
      end
      read_words[id].delete();
    endfunction

    function void purge_live();
      while (live.size() > 0 && state[live[0]] != VERSION_ACTIVE) begin
        void'(live.pop_front());
      end
    endfunction

    function void start(int id, int order);
      forget_version(id);
      state[id] = VERSION_ACTIVE;
      sequence_of[id] = order;
      live.push_back(id);
    endfunction

    function void commit(int id);
      logic [36:0] word;
      if (state[id] != VERSION_ACTIVE || head() != id) begin
        ignored_commands++;
        return;
      end
      for (int i = 0; i < written_words[id].size(); i++) begin
        word = written_words[id][i];
        memory[word] = written[{id[5:0], word}];
        if (written_unknown.exists({id[5:0], word})) begin
          memory_unknown[word] = 1;
        end
        else begin
          memory_unknown.delete(word);
        end
      end
      forget_version(id);
      state[id] = VERSION_COMMITTED;
      purge_live();
    endfunction

    function void squash(int id);
      int first;
      int current_head;
      if (state[id] == VERSION_FREE) begin
        ignored_commands++;
        return;
      end
      first = sequence_of[id];
      current_head = head();
      foreach (live[i]) begin
        if (state[live[i]] == VERSION_ACTIVE && sequence_of[live[i]] >= first) begin
          // the head's copies may already be folded, so its words are no longer known, except for a reported
          // version, whose copies are kept from head folds so that its squash removes every store
          if (live[i] == current_head && !is_doomed(live[i])) begin
            for (int j = 0; j < written_words[live[i]].size(); j++) begin
              memory_unknown[written_words[live[i]][j]] = 1;
            end
          end
          forget_version(live[i]);
          state[live[i]] = VERSION_SQUASHED;
        end
      end
      purge_live();
    endfunction

    // value that version reader loads from word, with the sequence of the version that supplies it
    function void load_word(int reader, logic [36:0] word, output logic [63:0] value, output int source, output bit known);
      for (int i = live.size() - 1; i >= 0; i--) begin
        int id;
        id = live[i];
        if (state[id] == VERSION_ACTIVE && sequence_of[id] <= sequence_of[reader]) begin
          if (written.exists({id[5:0], word})) begin
            value = written[{id[5:0], word}];
            source = sequence_of[id];
            known = !written_unknown.exists({id[5:0], word});
            return;
          end
        end
      end
      value = committed_word(word);
      source = COMMITTED_SOURCE;
      known = committed_known(word);
    endfunction

    function void learn_word(int reader, logic [36:0] word, logic [63:0] value);
      for (int i = live.size() - 1; i >= 0; i--) begin
        int id;
        id = live[i];
        if (state[id] == VERSION_ACTIVE && sequence_of[id] <= sequence_of[reader]) begin
          if (written.exists({id[5:0], word})) begin
            written[{id[5:0], word}] = value;
            written_unknown.delete({id[5:0], word});
            return;
          end
        end
      end
      memory[word] = value;
      memory_unknown.delete(word);
    endfunction

    function void record_read(int reader, logic [36:0] word, int source);
      logic [42:0] key;
      key = {reader[5:0], word};
      if (read_source.exists(key)) begin
        if (source < read_source[key]) begin
          read_source[key] = source;
        end
      end
      else begin
        read_source[key] = source;
        read_words[reader].push_back(word);
      end
    endfunction

    // a store by writer to word must be flagged when a younger live reader took the word from writer or older
    function bit violation_required(int writer, logic [36:0] word, output int reader);
      foreach (live[i]) begin
        int id;
        id = live[i];
        if (state[id] == VERSION_ACTIVE && sequence_of[id] > sequence_of[writer] && !is_doomed(id)) begin
          if (read_source.exists({id[5:0], word})) begin
            if (read_source[{id[5:0], word}] <= sequence_of[writer]) begin
              reader = id;
              return 1;
            end
          end
        end
      end
      reader = -1;
      return 0;
    endfunction

    function void write_word(int writer, logic [36:0] word, logic [63:0] value, bit known);
      logic [42:0] key;
      key = {writer[5:0], word};
      if (!written.exists(key)) begin
        written_words[writer].push_back(word);
        written_cycle[key] = now;
      end
      written[key] = value;
      if (known) begin
        written_unknown.delete(key);
      end
      else begin
        written_unknown[key] = 1;
      end
    endfunction

    function void check_load(int version, logic [39:0] address, logic [127:0] data, bit hit, bit violation);
      logic [36:0] word;
      logic [63:0] expected;
      int source;
      bit known;
      bit checked;
      if (violation) begin
        report_error($sformatf("load of %h by v%0d answered with a violation", address, version));
      end
      if (!hit) begin
        if (data !== 128'd0) begin
          report_error($sformatf("load miss of %h by v%0d returned data %h", address, version, data));
        end
        return;
      end
      if (state[version] == VERSION_FREE || is_doomed(version)) begin
        loads_unchecked++;
        return;
      end
      checked = 0;
      for (int half = 0; half < 2; half++) begin
        word = {address[39:4], half[0]};
        load_word(version, word, expected, source, known);
        if (known) begin
          checked = 1;
          if (data[64*half +: 64] !== expected) begin
            report_error($sformatf("load of %h by v%0d: word %0d is %h, expected %h (from %s)", address, version,
                                   {address[5:4], half[0]}, data[64*half +: 64], expected,
                                   source == COMMITTED_SOURCE ? "committed line" : $sformatf("start %0d", source)));
          end
        end
        else begin
          learn_word(version, word, data[64*half +: 64]);
        end
        if (is_active(version) && version != head()) begin
          record_read(version, word, source);
        end
      end
      if (checked) begin
        loads_checked++;
      end
      else begin
        loads_unchecked++;
      end
    endfunction

    // returns 1 when the store flagged a violation that no live reader explains
    function bit check_store(int version, logic [39:0] address, logic [127:0] wdata, logic [15:0] mask, bit hit,
                             bit violation, logic [127:0] data, bit strict);
      logic [36:0] word;
      logic [63:0] old_value;
      int source;
      bit known;
      bit required;
      int reader;
      int first_reader;
      if (data !== 128'd0) begin
        report_error($sformatf("store to %h by v%0d returned data %h", address, version, data));
      end
      if (!hit) begin
        if (violation) begin
          report_error($sformatf("store to %h by v%0d without effect flagged a violation", address, version));
        end
        return 0;
      end
      store_hits++;
      required = 0;
      first_reader = -1;
      for (int half = 0; half < 2; half++) begin
        if (mask[8*half +: 8] != 8'd0) begin
          word = {address[39:4], half[0]};
          if (violation_required(version, word, reader)) begin
            required = 1;
            first_reader = reader;
          end
        end
      end
      if (required) begin
        required_violations++;
        if (!violation) begin
          report_error($sformatf("missed violation: store to %h by v%0d after a read by v%0d", address, version,
                                 first_reader));
        end
      end
      if (violation) begin
        flagged_violations++;
        if (!required) begin
          false_violations++;
          if (strict) begin
            strict_false_violations++;
            report_error($sformatf("false violation: store to %h by v%0d", address, version));
          end
        end
      end
      if (!is_active(version)) begin
        return violation && !required;
      end
      for (int half = 0; half < 2; half++) begin
        logic [7:0] half_mask;
        half_mask = mask[8*half +: 8];
        if (half_mask != 8'd0) begin
          word = {address[39:4], half[0]};
          load_word(version, word, old_value, source, known);
          if (half_mask != 8'hFF) begin
            if (version != head()) begin
              record_read(version, word, source);
            end
            write_word(version, word, merge_bytes(old_value, wdata[64*half +: 64], half_mask), known);
          end
          else begin
            write_word(version, word, wdata[64*half +: 64], 1);
          end
        end
      end
      return violation && !required;
    endfunction

    // oldest live speculative version that holds a copy of the line, or a read of it when the line is taken, or -1
    function int probe_involved(logic [33:0] line, int cycle, bit invalidate);
      int current_head;
      current_head = head();
      foreach (live[i]) begin
        int id;
        id = live[i];
        if (state[id] == VERSION_ACTIVE && id != current_head && !is_doomed_before(id, cycle)) begin
          for (int j = 0; j < written_words[id].size(); j++) begin
            if (written_words[id][j][36:3] == line) begin
              return id;
            end
          end
          for (int j = 0; j < read_words[id].size(); j++) begin
            if (invalidate && read_words[id][j][36:3] == line) begin
              return id;
            end
          end
        end
      end
      return -1;
    endfunction

    function int oldest_speculative();
      int current_head;
      current_head = head();
      foreach (live[i]) begin
        if (state[live[i]] == VERSION_ACTIVE && live[i] != current_head) begin
          return live[i];
        end
      end
      return -1;
    endfunction

    function int older_active(int id);
      int count;
      count = 0;
      foreach (live[i]) begin
        if (state[live[i]] == VERSION_ACTIVE && sequence_of[live[i]] < sequence_of[id]) begin
          count++;
        end
      end
      return count;
    endfunction

    // a copy of the line with this set and these low 16 tag bits, as the violation log names a line
    function bit holds_copy(int id, logic [5:0] set, logic [15:0] tag);
      foreach (written_words[id][j]) begin
        if (written_words[id][j][8:3] == set && written_words[id][j][24:9] == tag) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // an active version younger than id with a copy in the set, or -1. Versions reported before report_cycle are
    // left out, because a probe may have dropped their copies, and so are copies begun from the cycle recent on,
    // which the engine's lookup may not have seen.
    function int younger_copy_owner(int id, logic [5:0] set, int report_cycle, int recent);
      foreach (live[i]) begin
        int other;
        other = live[i];
        if (state[other] == VERSION_ACTIVE && sequence_of[other] > sequence_of[id] &&
            !is_doomed_before(other, report_cycle)) begin
          foreach (written_words[other][j]) begin
            logic [36:0] word;
            word = written_words[other][j];
            if (word[8:3] == set && written_cycle[{other[5:0], word}] < recent) begin
              return other;
            end
          end
        end
      end
      return -1;
    endfunction

    // line data leaving the block: the committed line, with or without the head's folded words
    function bit line_matches(logic [33:0] line, logic [511:0] data, bit allow_plain, bit allow_head);
      bit plain_ok;
      bit head_ok;
      int current_head;
      logic [36:0] word;
      current_head = head();
      plain_ok = 1;
      head_ok = 1;
      for (int k = 0; k < 8; k++) begin
        word = {line, k[2:0]};
        if (committed_known(word)) begin
          if (data[64*k +: 64] !== committed_word(word)) begin
            plain_ok = 0;
          end
        end
        if (current_head >= 0 && written.exists({current_head[5:0], word})) begin
          if (!written_unknown.exists({current_head[5:0], word})) begin
            if (data[64*k +: 64] !== written[{current_head[5:0], word}]) begin
              head_ok = 0;
            end
          end
        end
        else if (committed_known(word)) begin
          if (data[64*k +: 64] !== committed_word(word)) begin
            head_ok = 0;
          end
        end
      end
      return (allow_plain && plain_ok) || (allow_head && head_ok);
    endfunction

    // data now held by L2 also stands for every word that the cache lost track of
    function void accept_line(logic [33:0] line, logic [511:0] data);
      logic [36:0] word;
      for (int k = 0; k < 8; k++) begin
        word = {line, k[2:0]};
        l2_memory[word] = data[64*k +: 64];
      end
    endfunction

    function void line_written_back(logic [33:0] line);
      written_back[line] = 1;
    endfunction

    function void line_filled(logic [33:0] line);
      written_back.delete(line);
    endfunction

    // a written-back line is absent in the block, so its probe is answered without data and not kept, whatever the
    // probe asks and wherever the write-back was when the probe was taken
    function void check_probe_answer(logic [33:0] line, bit invalidate, int op, bit kept);
      if (written_back.exists(line) && (op != 2 || kept)) begin
        report_error($sformatf("%s probe of %h after the write-back of the line answered with op %0d, kept %b",
                               invalidate ? "invalidating" : "downgrading", line, op, kept));
      end
    endfunction

  endclass

endpackage
