const
  VERSIONS: 3;
  LINES: 2;
  WAYS: 3;
  WORDS: 2;
  FILL_BUFFERS: 1;
  ACCESSES: 5;
  DEPTH: 2;
  REQUEST_DEPTH: 2;
  CHANNEL_DEPTH: 1;

  -- a fix set to false brings back the failing case that it removed
  FIX_R5: true;
  FIX_R6_READ_BITS: true;
  FIX_R6_PROBE_FOLD: true;
  FIX_R7_WB_CHANNEL: true;
  FIX_R7_WB_BUFFER: true;
  FIX_CASE1: true;
  FIX_CASE2: true;
  FIX_CASE3: true;
  FIX_CASE4: true;
  FIX_CASE5: true;
  FIX_VICTIM_LOAD: true;
  FIX_UPGRADE_RESERVE: true;
  FIX_ROOM_EVICT: true;
  HEAD_GOAL: true;

  -- true sends a miss's request at the miss, as the RTL does. A fill that arrives before the eviction of its dirty
  -- victim then waits in its buffer, and a probe of its line waits for the install.
  REQUEST_AT_MISS: false;
  FIX_FILL_AFTER_EVICTION: true;
  FIX_PROBE_AFTER_INSTALL: true;

type
  version_t: 0..VERSIONS-1;
  age_t: 0..VERSIONS-1;
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  word_t: 0..WORDS-1;
  buffer_t: 0..FILL_BUFFERS;
  source_t: 0..VERSIONS+1;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  shape_t: 1..4;

  word_data_t: boolean;
  line_data_t: array [word_t] of word_data_t;
  word_flags_t: array [word_t] of boolean;

  version_state_t: enum { FREE, ACTIVE, COMMITTED, SQUASHED };
  table_t: array [version_t] of version_state_t;
  line_state_t: enum { INVALID, SHARED, EXCLUSIVE };
  job_t: enum { IDLE, FILL, EVICT, WAIT_ACK };
  kind_t: enum { READ_SHARED, READ_EXCLUSIVE, UPGRADE, WRITE_BACK, ANSWER_DATA, ANSWER_NO_DATA, FILL_DATA, ACK, PROBE };

  way_r: record
    state: line_state_t;
    tag: line_t;
    spec: boolean;
    owner: version_t;
    dirty: boolean;
    reader: version_t;
    read_bits: word_flags_t;
    write_bits: word_flags_t;
    data: line_data_t;
  end;

  buffer_r: record
    job: job_t;
    line: line_t;
    way: way_t;
    op: kind_t;
    requested: boolean;
    full: boolean;
    fill_flag: boolean;
    fill_data: line_data_t;
  end;

  message_r: record
    kind: kind_t;
    line: line_t;
    id: buffer_t;
    flag: boolean;
    data: line_data_t;
  end;

  channel_r: record
    count: count_t;
    entry: array [slot_t] of message_r;
  end;

  directory_r: record
    state: line_state_t;
    memory: line_data_t;
  end;

var
  -- cache
  way: array [way_t] of way_r;
  buffer: array [buffer_t] of buffer_r;
  table: table_t;
  swept: array [version_t] of boolean;

  -- channels
  request_channel: channel_r;
  writeback_channel: channel_r;
  fill_channel: channel_r;
  probe_channel: channel_r;

  -- l2 directory
  directory: array [line_t] of directory_r;
  probe_busy: boolean;
  probe_line: line_t;

  -- core and reference
  core_table: table_t;
  issue: version_t;
  ref_memory: array [line_t] of line_data_t;
  ref_written: array [version_t] of array [line_t] of word_flags_t;
  ref_value: array [version_t] of array [line_t] of line_data_t;
  ref_source: array [version_t] of array [line_t] of array [word_t] of source_t;

  budget: 0..ACCESSES;

  -- head progress goal
  goal_active: boolean;
  goal_done: boolean;
  goal_line: line_t;
  goal_store: boolean;

-- versions

function age(v: version_t): age_t;
begin
  return v;
end;

function any_active(t: table_t): boolean;
begin
  return exists v: version_t do t[v] = ACTIVE end;
end;

function oldest_active(t: table_t): version_t;
var best: version_t;
var found: boolean;
begin
  found := false;
  for v: version_t do
    if t[v] = ACTIVE & (!found | age(v) < age(best)) then
      best := v;
      found := true;
    endif;
  end;
  assert found "no active version";
  return best;
end;

function is_head(v: version_t): boolean;
begin
  return table[v] = ACTIVE & oldest_active(table) = v;
end;

function core_speculative(v: version_t): boolean;
begin
  return core_table[v] = ACTIVE & oldest_active(core_table) != v;
end;

function visible(x: version_t; w: version_t): boolean;
begin
  return table[x] = COMMITTED | (table[x] = ACTIVE & age(x) <= age(w));
end;

function live_reader(r: version_t): boolean;
begin
  return table[r] = SQUASHED | (table[r] = ACTIVE & !is_head(r));
end;

function any_bit(f: word_flags_t): boolean;
begin
  return exists k: word_t do f[k] end;
end;

function has_live_read_bits(w: way_t): boolean;
begin
  return way[w].state != INVALID & any_bit(way[w].read_bits) & live_reader(way[w].reader);
end;

-- ways

function committed_way(l: line_t): way_or_none_t;
begin
  for w: way_t do
    if way[w].state != INVALID & !way[w].spec & way[w].tag = l then
      return w;
    endif;
  end;
  return WAYS;
end;

function copy_way(l: line_t; v: version_t): way_or_none_t;
begin
  for w: way_t do
    if way[w].state != INVALID & way[w].spec & way[w].tag = l & way[w].owner = v then
      return w;
    endif;
  end;
  return WAYS;
end;

function is_copy(w: way_t): boolean;
begin
  return way[w].state != INVALID & way[w].spec;
end;

function live_copy(w: way_t): boolean;
begin
  return is_copy(w) & (table[way[w].owner] = ACTIVE | table[way[w].owner] = COMMITTED);
end;

function serving(l: line_t; k: word_t; v: version_t): way_or_none_t;
var best: way_or_none_t;
begin
  best := WAYS;
  for w: way_t do
    if is_copy(w) & way[w].tag = l & visible(way[w].owner, v) & way[w].write_bits[k] then
      if best = WAYS then
        best := w;
      elsif age(way[w].owner) > age(way[best].owner) then
        best := w;
      endif;
    endif;
  end;
  if best = WAYS then
    best := committed_way(l);
  endif;
  return best;
end;

function reserved(w: way_t): boolean;
begin
  return exists b: buffer_t do
    (buffer[b].job = FILL | buffer[b].job = EVICT) & buffer[b].way = w &
    (FIX_UPGRADE_RESERVE | buffer[b].job != FILL | buffer[b].op != UPGRADE)
  end;
end;

function victim_reserved(w: way_t): boolean;
begin
  return exists b: buffer_t do
    buffer[b].job = FILL & buffer[b].way = w & buffer[b].op != UPGRADE
  end;
end;

function free_way(): way_or_none_t;
begin
  for w: way_t do
    if !reserved(w) & (way[w].state = INVALID | (is_copy(w) & table[way[w].owner] = SQUASHED)) then
      return w;
    endif;
  end;
  return WAYS;
end;

procedure clear_way(w: way_t);
begin
  undefine way[w];
  way[w].state := INVALID;
end;

procedure mark_read(w: way_t; k: word_t; v: version_t);
begin
  if !any_bit(way[w].read_bits) then
    way[w].reader := v;
  elsif age(v) > age(way[w].reader) then
    way[w].reader := v;
  endif;
  way[w].read_bits[k] := true;
end;

-- store shapes write part or all of one 64-bit word

function touches(s: shape_t; k: word_t): boolean;
begin
  return (s - 1) / 2 = k;
end;

function partial(s: shape_t; k: word_t): boolean;
begin
  return touches(s, k) & (s - 1) % 2 = 0;
end;

-- reference

function ref_writer(v: version_t; l: line_t; k: word_t): source_t;
var best: source_t;
begin
  best := VERSIONS;
  if !core_speculative(v) then
    return VERSIONS;
  endif;
  for x: version_t do
    if core_speculative(x) & age(x) <= age(v) & ref_written[x][l][k] then
      if best = VERSIONS then
        best := x;
      elsif age(x) > age(best) then
        best := x;
      endif;
    endif;
  end;
  return best;
end;

function ref_view(v: version_t; l: line_t; k: word_t): boolean;
var s: source_t;
begin
  s := ref_writer(v, l, k);
  if s = VERSIONS then
    return ref_memory[l][k];
  endif;
  return ref_value[s][l][k];
end;

function exposed(s: source_t; x: version_t): boolean;
begin
  if s = VERSIONS + 1 then
    return false;
  endif;
  if s = VERSIONS then
    return true;
  endif;
  return age(s) <= age(x);
end;

procedure ref_note_read(v: version_t; l: line_t; k: word_t);
var s: source_t;
begin
  s := ref_writer(v, l, k);
  if ref_source[v][l][k] = VERSIONS + 1 then
    ref_source[v][l][k] := s;
  elsif ref_source[v][l][k] != VERSIONS & (s = VERSIONS | age(s) < age(ref_source[v][l][k])) then
    ref_source[v][l][k] := s;
  endif;
end;

procedure ref_forget(v: version_t);
begin
  for l: line_t do
    for k: word_t do
      ref_written[v][l][k] := false;
      ref_source[v][l][k] := VERSIONS + 1;
    end;
    undefine ref_value[v][l];
  end;
end;

-- a version becomes the head: its writes are performed
procedure ref_new_head();
var h: version_t;
begin
  if any_active(core_table) then
    h := oldest_active(core_table);
    for l: line_t do
      for k: word_t do
        if ref_written[h][l][k] then
          ref_memory[l][k] := ref_value[h][l][k];
        endif;
        for y: version_t do
          if ref_source[y][l][k] = h then
            ref_source[y][l][k] := VERSIONS;
          endif;
        end;
      end;
    end;
    ref_forget(h);
  endif;
end;

-- squash of v and every younger active version, seen by cache and core at once
procedure squash_from(v: version_t);
var a: age_t;
begin
  a := age(v);
  for x: version_t do
    if age(x) >= a & table[x] = ACTIVE then
      table[x] := SQUASHED;
      swept[x] := false;
    endif;
    if age(x) >= a & core_table[x] = ACTIVE then
      core_table[x] := SQUASHED;
      ref_forget(x);
    endif;
  end;
end;

procedure report_oldest_speculative();
var h: version_t;
var found: boolean;
var best: version_t;
begin
  if !any_active(table) then
    return;
  endif;
  h := oldest_active(table);
  found := false;
  for x: version_t do
    if table[x] = ACTIVE & x != h & (!found | age(x) < age(best)) then
      best := x;
      found := true;
    endif;
  end;
  if found then
    squash_from(best);
  endif;
end;

-- first access or command names a version the cache was never told about
procedure note_version(v: version_t);
begin
  if table[v] = FREE then
    table[v] := ACTIVE;
    swept[v] := false;
  endif;
end;

-- channels

procedure push(var c: channel_r; m: message_r);
begin
  assert c.count < DEPTH "channel overflow";
  c.entry[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_r);
begin
  for i: slot_t do
    if i + 1 < c.count then
      c.entry[i] := c.entry[i + 1];
    endif;
  end;
  c.count := c.count - 1;
  undefine c.entry[c.count];
end;

function room(c: channel_r): boolean;
begin
  return c.count < CHANNEL_DEPTH;
end;

function request_room(): boolean;
begin
  return request_channel.count < REQUEST_DEPTH;
end;

-- folds

function foldable_owner(v: version_t; with_head: boolean): boolean;
begin
  return table[v] = COMMITTED | (with_head & is_head(v));
end;

function oldest_foldable(l: line_t; with_head: boolean): way_or_none_t;
var best: way_or_none_t;
begin
  best := WAYS;
  for w: way_t do
    if is_copy(w) & way[w].tag = l & foldable_owner(way[w].owner, with_head) then
      if best = WAYS then
        best := w;
      elsif age(way[w].owner) < age(way[best].owner) then
        best := w;
      endif;
    endif;
  end;
  return best;
end;

procedure fold(w: way_t);
var c: way_or_none_t;
begin
  c := committed_way(way[w].tag);
  assert c != WAYS "fold without a committed line";
  assert way[c].state = EXCLUSIVE "fold into a line that is not exclusive";
  for k: word_t do
    if way[w].write_bits[k] | !FIX_CASE1 then
      way[c].data[k] := way[w].data[k];
    endif;
  end;
  if FIX_R6_READ_BITS & any_bit(way[w].read_bits) then
    if !any_bit(way[c].read_bits) then
      way[c].reader := way[w].reader;
    elsif age(way[w].reader) > age(way[c].reader) then
      way[c].reader := way[w].reader;
    endif;
    for k: word_t do
      way[c].read_bits[k] := way[c].read_bits[k] | way[w].read_bits[k];
    end;
  endif;
  way[c].dirty := true;
  clear_way(w);
end;

-- every committed copy and, when asked, the head's copy of l, oldest first
procedure fold_line(l: line_t; with_head: boolean);
var w: way_or_none_t;
begin
  w := oldest_foldable(l, with_head);
  while w != WAYS do
    fold(w);
    w := oldest_foldable(l, with_head);
  end;
end;

function line_exclusive(l: line_t): boolean;
var c: way_or_none_t;
begin
  c := committed_way(l);
  return c != WAYS & way[c].state = EXCLUSIVE;
end;

-- the line as memory sees it: committed line, committed copies, then the head's copy
function committed_view(l: line_t; k: word_t): boolean;
var best: way_or_none_t;
begin
  best := WAYS;
  for w: way_t do
    if is_copy(w) & way[w].tag = l & foldable_owner(way[w].owner, true) & way[w].write_bits[k] then
      if best = WAYS then
        best := w;
      elsif age(way[w].owner) > age(way[best].owner) then
        best := w;
      endif;
    endif;
  end;
  if best = WAYS then
    return way[committed_way(l)].data[k];
  endif;
  return way[best].data[k];
end;

-- misses

function fill_buffer_for(l: line_t): boolean;
begin
  return exists b: buffer_t do buffer[b].job = FILL & buffer[b].line = l end;
end;

function writeback_of(l: line_t): boolean;
begin
  return exists b: buffer_t do (buffer[b].job = EVICT | buffer[b].job = WAIT_ACK) & buffer[b].line = l end;
end;

function idle_fill_buffer(): buffer_t;
begin
  for b: buffer_t do
    if buffer[b].job = IDLE & (b != 0 | !FIX_R7_WB_BUFFER) then
      return b;
    endif;
  end;
  return 0;
end;

function has_idle_fill_buffer(): boolean;
begin
  return exists b: buffer_t do buffer[b].job = IDLE & (b != 0 | !FIX_R7_WB_BUFFER) end;
end;

function idle_writeback_buffer(avoid: 0..FILL_BUFFERS+1): 0..FILL_BUFFERS+1;
begin
  for b: buffer_t do
    if buffer[b].job = IDLE & b != avoid & (b = 0 | !FIX_R7_WB_BUFFER) then
      return b;
    endif;
  end;
  return avoid;
end;

function line_has_live_copies(l: line_t): boolean;
begin
  return exists w: way_t do live_copy(w) & way[w].tag = l end;
end;

-- victim rank: 0 invalid, 1 squashed copy, 2 clean line, 3 dirty line, 4 not eligible
function victim_rank(w: way_t; v: version_t; with_live: boolean): 0..4;
begin
  if reserved(w) then
    return 4;
  endif;
  if way[w].state = INVALID then
    return 0;
  endif;
  if way[w].spec then
    if table[way[w].owner] = SQUASHED then
      return 1;
    endif;
    return 4;
  endif;
  if line_has_live_copies(way[w].tag) then
    return 4;
  endif;
  if has_live_read_bits(w) & FIX_CASE2 & !with_live then
    return 4;
  endif;
  if way[w].dirty then
    return 3;
  endif;
  return 2;
end;

-- make room in the set after a store or miss found no way: fold, then evict a line, then drop a copy
procedure make_room(requester: version_t; keep: line_t);
var w: way_or_none_t;
var best: way_or_none_t;
var rank: 0..4;
var e: buffer_t;
begin
  for l: line_t do
    w := oldest_foldable(l, FIX_CASE3);
    if w != WAYS & line_exclusive(l) then
      fold(w);
      return;
    endif;
  end;
  if FIX_ROOM_EVICT then
    best := WAYS;
    rank := 4;
    for x: way_t do
      if victim_rank(x, requester, is_head(requester)) < rank & victim_rank(x, requester, is_head(requester)) >= 2 &
         way[x].tag != keep & (victim_rank(x, requester, is_head(requester)) = 2 | idle_writeback_buffer(FILL_BUFFERS + 1) != FILL_BUFFERS + 1) then
        best := x;
        rank := victim_rank(x, requester, is_head(requester));
      endif;
    end;
    if best != WAYS then
      if has_live_read_bits(best) then
        report_oldest_speculative();
      endif;
      if rank = 2 then
        clear_way(best);
      else
        e := idle_writeback_buffer(FILL_BUFFERS + 1);
        buffer[e].job := EVICT;
        buffer[e].line := way[best].tag;
        buffer[e].way := best;
        undefine buffer[e].op;
        undefine buffer[e].requested;
      endif;
      return;
    endif;
  endif;
  if is_head(requester) then
    best := WAYS;
    for x: way_t do
      if is_copy(x) & table[way[x].owner] = ACTIVE & !is_head(way[x].owner) then
        if best = WAYS then
          best := x;
        elsif age(way[x].owner) > age(way[best].owner) then
          best := x;
        endif;
      endif;
    end;
    if best != WAYS then
      w := way[best].owner;
      clear_way(best);
      squash_from(w);
    endif;
  endif;
end;

procedure start_fill(b: buffer_t; l: line_t; w: way_t; op: kind_t);
begin
  buffer[b].job := FILL;
  buffer[b].line := l;
  buffer[b].way := w;
  buffer[b].op := op;
  buffer[b].requested := false;
  buffer[b].full := false;
end;

procedure miss(v: version_t; l: line_t; op: kind_t);
var b: buffer_t;
var e: buffer_t;
var best: way_or_none_t;
var rank: 0..4;
var with_live: boolean;
begin
  if fill_buffer_for(l) | writeback_of(l) | !has_idle_fill_buffer() then
    return;
  endif;
  b := idle_fill_buffer();
  if op = UPGRADE then
    start_fill(b, l, committed_way(l), UPGRADE);
    return;
  endif;
  for pass: 0..1 do
    with_live := pass = 1;
    if pass = 0 | is_head(v) then
      best := WAYS;
      rank := 4;
      for w: way_t do
        if victim_rank(w, v, with_live) < rank then
          if victim_rank(w, v, with_live) != 3 | idle_writeback_buffer(b) != b then
            best := w;
            rank := victim_rank(w, v, with_live);
          endif;
        endif;
      end;
      if best != WAYS then
        if has_live_read_bits(best) & !way[best].spec & FIX_CASE2 then
          report_oldest_speculative();
        endif;
        if rank = 3 then
          e := idle_writeback_buffer(b);
          buffer[e].job := EVICT;
          buffer[e].line := way[best].tag;
          buffer[e].way := best;
          undefine buffer[e].op;
          undefine buffer[e].requested;
        endif;
        start_fill(b, l, best, op);
        return;
      endif;
    endif;
  end;
  make_room(v, l);
end;

-- goal

function may_access(v: version_t; l: line_t; store: boolean): boolean;
begin
  if !goal_active then
    return budget > 0;
  endif;
  return !goal_done & oldest_active(core_table) = v & l = goal_line & store = goal_store;
end;

procedure reach_goal();
begin
  if goal_active then
    goal_done := true;
  endif;
end;

startstate
begin
  for w: way_t do
    clear_way(w);
  end;
  for b: buffer_t do
    undefine buffer[b];
    buffer[b].job := IDLE;
  end;
  for v: version_t do
    table[v] := FREE;
    core_table[v] := FREE;
    swept[v] := false;
    ref_forget(v);
  end;
  issue := 0;
  undefine request_channel;
  undefine writeback_channel;
  undefine fill_channel;
  undefine probe_channel;
  request_channel.count := 0;
  writeback_channel.count := 0;
  fill_channel.count := 0;
  probe_channel.count := 0;
  for l: line_t do
    directory[l].state := INVALID;
    for k: word_t do
      directory[l].memory[k] := false;
      ref_memory[l][k] := false;
    end;
  end;
  probe_busy := false;
  undefine probe_line;
  budget := ACCESSES;
  goal_active := false;
  goal_done := false;
  undefine goal_line;
  undefine goal_store;
end;

-- core commands

rule "start"
  !goal_active & core_table[issue] = FREE & table[issue] = FREE
==>
begin
  core_table[issue] := ACTIVE;
  ref_forget(issue);
  if FIX_CASE5 then
    table[issue] := ACTIVE;
    swept[issue] := false;
  endif;
  issue := (issue + 1) % VERSIONS;
end;

rule "commit"
  !goal_active & any_active(core_table)
==>
var h: version_t;
begin
  h := oldest_active(core_table);
  note_version(h);
  assert is_head(h) "cache head differs from core head at commit";
  table[h] := COMMITTED;
  swept[h] := false;
  core_table[h] := COMMITTED;
  ref_forget(h);
  ref_new_head();
end;

ruleset v: version_t do
  rule "squash"
    !goal_active & core_speculative(v)
  ==>
  begin
    note_version(v);
    squash_from(v);
  end;
end;

-- loads

ruleset v: version_t; l: line_t do
  rule "load"
    core_table[v] = ACTIVE & may_access(v, l, false)
  ==>
  var c: way_or_none_t;
  var s: way_or_none_t;
  begin
    if !goal_active then
      budget := budget - 1;
    endif;
    note_version(v);
    c := committed_way(l);
    if c = WAYS then
      miss(v, l, READ_SHARED);
    elsif victim_reserved(c) & !FIX_VICTIM_LOAD then
      -- the load hits a line that a fill will drop
      for k: word_t do
        s := serving(l, k, v);
        assert way[s].data[k] = ref_view(v, l, k) "load data";
        if !is_head(v) then
          mark_read(s, k, v);
        endif;
        if core_speculative(v) then
          ref_note_read(v, l, k);
        endif;
      end;
      reach_goal();
    elsif victim_reserved(c) & !is_head(v) then
      -- replay
    else
      for k: word_t do
        s := serving(l, k, v);
        assert way[s].data[k] = ref_view(v, l, k) "load data";
        if !is_head(v) then
          mark_read(s, k, v);
        endif;
        if core_speculative(v) then
          ref_note_read(v, l, k);
        endif;
      end;
      reach_goal();
    endif;
  end;
end;

-- stores

ruleset v: version_t; l: line_t; shape: shape_t do
  rule "store"
    core_table[v] = ACTIVE & may_access(v, l, true)
  ==>
  var c: way_or_none_t;
  var target: way_or_none_t;
  var s: way_or_none_t;
  var violation: boolean;
  var fresh: boolean;
  var seen: word_data_t;
  var merged: line_data_t;
  begin
    if !goal_active then
      budget := budget - 1;
    endif;
    note_version(v);
    c := committed_way(l);
    if c = WAYS then
      miss(v, l, READ_EXCLUSIVE);
      return;
    endif;
    if way[c].state = SHARED then
      miss(v, l, UPGRADE);
      return;
    endif;
    if reserved(c) then
      return;
    endif;

    target := copy_way(l, v);
    fresh := target = WAYS;
    if fresh then
      target := free_way();
      if target = WAYS then
        make_room(v, l);
        return;
      endif;
    endif;

    -- conflict check
    violation := false;
    for k: word_t do
      if touches(shape, k) then
        for w: way_t do
          if way[w].state != INVALID & way[w].tag = l & way[w].read_bits[k] & age(way[w].reader) > age(v) &
             (!way[w].spec | age(way[w].owner) <= age(v)) then
            violation := true;
          endif;
        end;
      endif;
    end;

    -- reference check
    for k: word_t do
      if touches(shape, k) then
        for y: version_t do
          if core_speculative(y) & age(y) > age(v) & exposed(ref_source[y][l][k], v) then
            assert violation "missed violation on a store";
          endif;
        end;
      endif;
    end;

    -- new words, each written part flips what the version sees
    undefine merged;
    for k: word_t do
      if touches(shape, k) then
        seen := ref_view(v, l, k);
        s := serving(l, k, v);
        assert way[s].data[k] = seen "store merge data";
        -- a partial store keeps the bytes it does not write, so only a full one flips the word
        if partial(shape, k) then
          merged[k] := way[s].data[k];
        else
          merged[k] := !seen;
        endif;
        if partial(shape, k) then
          if FIX_R5 & !is_head(v) then
            mark_read(s, k, v);
          endif;
          if core_speculative(v) then
            ref_note_read(v, l, k);
          endif;
        endif;
      endif;
    end;

    -- a fresh copy holds no data where it is not written
    if fresh then
      clear_way(target);
      way[target].state := EXCLUSIVE;
      way[target].tag := l;
      way[target].spec := true;
      way[target].owner := v;
      for k: word_t do
        way[target].read_bits[k] := false;
        way[target].write_bits[k] := false;
      end;
    endif;
    for k: word_t do
      if touches(shape, k) then
        way[target].data[k] := merged[k];
        way[target].write_bits[k] := true;
        if core_speculative(v) then
          ref_written[v][l][k] := true;
          ref_value[v][l][k] := merged[k];
        else
          ref_memory[l][k] := merged[k];
        endif;
      endif;
    end;

    if violation then
      for y: version_t do
        if core_table[y] = ACTIVE & age(y) = age(v) + 1 then
          squash_from(y);
        endif;
      end;
    endif;
    reach_goal();
  end;
end;

-- copy engine


rule "sweep"
  (exists v: version_t do (table[v] = COMMITTED | table[v] = SQUASHED) & !swept[v] end) &
  (forall w: way_t do !(is_copy(w) & table[way[w].owner] = COMMITTED) | line_exclusive(way[w].tag) end)
==>
var h: version_t;
begin
  for w: way_t do
    if is_copy(w) & table[way[w].owner] = SQUASHED then
      clear_way(w);
    endif;
  end;
  for l: line_t do
    fold_line(l, false);
  end;
  for w: way_t do
    if way[w].state != INVALID & any_bit(way[w].read_bits) then
      if table[way[w].reader] = COMMITTED then
        for k: word_t do
          way[w].read_bits[k] := false;
        end;
        undefine way[w].reader;
      elsif table[way[w].reader] = SQUASHED then
        if any_active(table) then
          h := oldest_active(table);
          for x: version_t do
            if table[x] = ACTIVE & age(x) > age(h) then
              h := x;
            endif;
          end;
          way[w].reader := h;
        else
          for k: word_t do
            way[w].read_bits[k] := false;
          end;
          undefine way[w].reader;
        endif;
      endif;
    endif;
  end;
  for v: version_t do
    if table[v] = COMMITTED | table[v] = SQUASHED then
      swept[v] := true;
    endif;
  end;
end;

-- IDs are kept renumbered so that the tail is always 0, which leaves one state per ring rotation
function older_id(v: version_t): version_t;
begin
  return (v + VERSIONS - 1) % VERSIONS;
end;

rule "release"
  (table[0] = COMMITTED | table[0] = SQUASHED) & swept[0]
==>
begin
  for w: way_t do
    assert !(is_copy(w) & way[w].owner = 0) "released version still owns a way";
    assert !(way[w].state != INVALID & any_bit(way[w].read_bits) & way[w].reader = 0) "released version still reads a way";
  end;
  for w: way_t do
    if is_copy(w) then
      way[w].owner := older_id(way[w].owner);
    endif;
    if way[w].state != INVALID & any_bit(way[w].read_bits) then
      way[w].reader := older_id(way[w].reader);
    endif;
  end;
  for v: version_t do
    if v < VERSIONS - 1 then
      table[v] := table[v + 1];
      core_table[v] := core_table[v + 1];
      swept[v] := swept[v + 1];
      ref_written[v] := ref_written[v + 1];
      ref_value[v] := ref_value[v + 1];
      ref_source[v] := ref_source[v + 1];
    endif;
  end;
  table[VERSIONS - 1] := FREE;
  core_table[VERSIONS - 1] := FREE;
  swept[VERSIONS - 1] := false;
  ref_forget(VERSIONS - 1);
  for v: version_t do
    for l: line_t do
      for k: word_t do
        if ref_source[v][l][k] < VERSIONS then
          assert ref_source[v][l][k] != 0 "read source names a released version";
          ref_source[v][l][k] := older_id(ref_source[v][l][k]);
        endif;
      end;
    end;
  end;
  issue := older_id(issue);
end;

-- only in the variants without the fold fixes: a fold that needs exclusive asks L2
ruleset l: line_t do
  rule "fold needs exclusive"
    committed_way(l) != WAYS & way[committed_way(l)].state = SHARED &
    (exists w: way_t do is_copy(w) & way[w].tag = l & table[way[w].owner] = COMMITTED end) &
    !fill_buffer_for(l) & has_idle_fill_buffer()
  ==>
  begin
    start_fill(idle_fill_buffer(), l, committed_way(l), UPGRADE);
  end;
end;

-- line buffers

function eviction_pending(w: way_t): boolean;
begin
  return exists e: buffer_t do buffer[e].job = EVICT & buffer[e].way = w end;
end;

function fill_waiting(l: line_t): boolean;
begin
  return exists b: buffer_t do buffer[b].job = FILL & buffer[b].full & buffer[b].line = l end;
end;

procedure install_fill(b: buffer_t; flag: boolean; data: line_data_t);
var w: way_t;
begin
  w := buffer[b].way;
  if buffer[b].op = UPGRADE & way[w].state != INVALID & !way[w].spec & way[w].tag = buffer[b].line then
    assert flag "upgrade answered shared";
    assert way[w].data = data "upgrade data differs from the shared line";
    way[w].state := EXCLUSIVE;
  else
    assert !(way[w].state != INVALID & !way[w].spec & way[w].dirty) "dirty victim dropped";
    if way[w].state != INVALID & !way[w].spec then
      assert !line_has_live_copies(way[w].tag) "victim line has copies";
    endif;
    if way[w].state != INVALID & FIX_UPGRADE_RESERVE = false & buffer[b].op = UPGRADE then
      error "upgrade reply lands on a way that was given away";
    endif;
    clear_way(w);
    way[w].tag := buffer[b].line;
    way[w].state := flag ? EXCLUSIVE : SHARED;
    way[w].spec := false;
    way[w].dirty := false;
    for k: word_t do
      way[w].read_bits[k] := false;
    end;
    way[w].data := data;
  endif;
  undefine buffer[b];
  buffer[b].job := IDLE;
end;

ruleset b: buffer_t do
  rule "send request"
    buffer[b].job = FILL & !buffer[b].requested & request_room() &
    (REQUEST_AT_MISS | !eviction_pending(buffer[b].way))
  ==>
  var m: message_r;
  begin
    undefine m;
    m.kind := buffer[b].op;
    m.line := buffer[b].line;
    m.id := b;
    push(request_channel, m);
    buffer[b].requested := true;
  end;

  rule "evict"
    buffer[b].job = EVICT & room(writeback_channel)
  ==>
  var w: way_t;
  var m: message_r;
  begin
    w := buffer[b].way;
    if way[w].state != INVALID & !way[w].spec & way[w].tag = buffer[b].line & way[w].dirty then
      undefine m;
      m.kind := WRITE_BACK;
      m.line := buffer[b].line;
      m.id := b;
      m.data := way[w].data;
      push(writeback_channel, m);
      clear_way(w);
      buffer[b].job := WAIT_ACK;
    else
      -- a probe took the line first
      undefine buffer[b];
      buffer[b].job := IDLE;
    endif;
  end;
end;

rule "receive fill channel"
  fill_channel.count > 0
==>
var m: message_r;
var b: buffer_t;
begin
  m := fill_channel.entry[0];
  pop(fill_channel);
  b := m.id;
  if m.kind = ACK then
    if buffer[b].job != WAIT_ACK then
      error "unexpected write-back acknowledgment";
    endif;
    undefine buffer[b];
    buffer[b].job := IDLE;
    return;
  endif;
  if buffer[b].job != FILL | !buffer[b].requested | buffer[b].full then
    error "unexpected fill";
  endif;
  if REQUEST_AT_MISS & FIX_FILL_AFTER_EVICTION & eviction_pending(buffer[b].way) then
    buffer[b].full := true;
    buffer[b].fill_flag := m.flag;
    buffer[b].fill_data := m.data;
    return;
  endif;
  install_fill(b, m.flag, m.data);
end;

ruleset b: buffer_t do
  rule "install after eviction"
    buffer[b].job = FILL & buffer[b].full & !eviction_pending(buffer[b].way)
  ==>
  begin
    install_fill(b, buffer[b].fill_flag, buffer[b].fill_data);
  end;
end;

-- probes

function probe_answer_ready(): boolean;
var l: line_t;
var c: way_or_none_t;
begin
  l := probe_channel.entry[0].line;
  c := committed_way(l);
  if FIX_PROBE_AFTER_INSTALL & fill_waiting(l) then
    return false;
  endif;
  if FIX_R7_WB_CHANNEL then
    if !room(writeback_channel) then
      return false;
    endif;
  else
    if !request_room() then
      return false;
    endif;
  endif;
  if c = WAYS then
    return true;
  endif;
  -- committed copies must fold first, so the line must be exclusive
  if FIX_R6_PROBE_FOLD & way[c].state != EXCLUSIVE &
     (exists w: way_t do is_copy(w) & way[w].tag = l & table[way[w].owner] = COMMITTED end) then
    return false;
  endif;
  if way[c].dirty | (FIX_R6_PROBE_FOLD & oldest_foldable(l, FIX_CASE4) != WAYS) then
    if FIX_R7_WB_BUFFER then
      return buffer[0].job = IDLE;
    endif;
    return exists b: buffer_t do buffer[b].job = IDLE end;
  endif;
  return true;
end;

rule "probe"
  probe_channel.count > 0 & probe_answer_ready()
==>
var l: line_t;
var invalidate: boolean;
var c: way_or_none_t;
var violation: boolean;
var m: message_r;
begin
  l := probe_channel.entry[0].line;
  invalidate := probe_channel.entry[0].flag;
  pop(probe_channel);
  c := committed_way(l);
  violation := false;

  if c != WAYS & FIX_R6_PROBE_FOLD then
    fold_line(l, FIX_CASE4);
  endif;
  for w: way_t do
    if way[w].state != INVALID & way[w].tag = l then
      if has_live_read_bits(w) then
        violation := true;
      endif;
      if FIX_CASE4 & is_copy(w) then
        if table[way[w].owner] = ACTIVE then
          violation := true;
        endif;
        clear_way(w);
      endif;
    endif;
  end;

  undefine m;
  m.line := l;
  m.id := 0;
  if c = WAYS then
    m.kind := ANSWER_NO_DATA;
    m.flag := false;
  else
    if way[c].dirty then
      m.kind := ANSWER_DATA;
      m.data := way[c].data;
    else
      m.kind := ANSWER_NO_DATA;
    endif;
    m.flag := !invalidate;
    if invalidate then
      clear_way(c);
    else
      way[c].state := SHARED;
      way[c].dirty := false;
    endif;
  endif;
  if FIX_R7_WB_CHANNEL then
    push(writeback_channel, m);
  else
    push(request_channel, m);
  endif;
  if violation then
    report_oldest_speculative();
  endif;
end;

-- l2

procedure l2_answer(m: message_r);
begin
  if !probe_busy | probe_line != m.line then
    error "unexpected probe answer";
  endif;
  if m.kind = ANSWER_DATA then
    assert directory[m.line].state = EXCLUSIVE "probe answer with data for a line that was not exclusive";
    directory[m.line].memory := m.data;
  endif;
  assert directory[m.line].memory = ref_memory[m.line] "probe answer loses a store";
  if m.flag then
    directory[m.line].state := SHARED;
  else
    directory[m.line].state := INVALID;
  endif;
  probe_busy := false;
  undefine probe_line;
end;

-- l2 serves one request at a time and none while a probe is out
ruleset grant: boolean do
  rule "l2 serve request"
    request_channel.count > 0 & request_channel.entry[0].kind != ANSWER_DATA &
    request_channel.entry[0].kind != ANSWER_NO_DATA & !probe_busy & room(fill_channel) &
    (grant | request_channel.entry[0].kind = READ_SHARED)
  ==>
  var m: message_r;
  var f: message_r;
  begin
    m := request_channel.entry[0];
    pop(request_channel);
    if m.kind = UPGRADE & directory[m.line].state = EXCLUSIVE then
      error "upgrade of a line that is already exclusive";
    endif;
    undefine f;
    f.kind := FILL_DATA;
    f.line := m.line;
    f.id := m.id;
    f.flag := grant;
    f.data := directory[m.line].memory;
    push(fill_channel, f);
    directory[m.line].state := grant ? EXCLUSIVE : SHARED;
  end;
end;

rule "l2 answer on request channel"
  request_channel.count > 0 &
  (request_channel.entry[0].kind = ANSWER_DATA | request_channel.entry[0].kind = ANSWER_NO_DATA)
==>
var m: message_r;
begin
  m := request_channel.entry[0];
  pop(request_channel);
  l2_answer(m);
end;

rule "l2 write-back channel"
  writeback_channel.count > 0 & (writeback_channel.entry[0].kind != WRITE_BACK | room(fill_channel))
==>
var m: message_r;
var a: message_r;
begin
  m := writeback_channel.entry[0];
  pop(writeback_channel);
  if m.kind = WRITE_BACK then
    if directory[m.line].state != EXCLUSIVE then
      error "unexpected write-back";
    endif;
    assert m.data = ref_memory[m.line] "write-back loses a store";
    directory[m.line].memory := m.data;
    directory[m.line].state := INVALID;
    undefine a;
    a.kind := ACK;
    a.id := m.id;
    push(fill_channel, a);
  else
    l2_answer(m);
  endif;
end;

ruleset l: line_t; invalidate: boolean do
  rule "l2 probe"
    !goal_active & !probe_busy & probe_channel.count = 0 & directory[l].state != INVALID &
    (invalidate | directory[l].state = EXCLUSIVE) &
    !(exists i: slot_t do i < fill_channel.count & fill_channel.entry[i].kind = FILL_DATA & fill_channel.entry[i].line = l end)
  ==>
  var m: message_r;
  begin
    undefine m;
    m.kind := PROBE;
    m.line := l;
    m.flag := invalidate;
    push(probe_channel, m);
    probe_busy := true;
    probe_line := l;
  end;
end;

ruleset l: line_t do
  rule "other core writes"
    directory[l].state = INVALID & !goal_active
  ==>
  begin
    for y: version_t do
      if core_speculative(y) then
        assert ref_source[y][l][0] != VERSIONS "missed violation on a write by another core";
      endif;
    end;
    directory[l].memory[0] := !directory[l].memory[0];
    ref_memory[l][0] := directory[l].memory[0];
  end;
end;

-- head progress

-- a store by the head that must be able to complete with no help from the core; a load takes
-- the same miss path, and new probes are held off since one path to completion is enough
ruleset l: line_t do
  rule "set goal"
    HEAD_GOAL & !goal_active & budget > 0 & any_active(core_table)
  ==>
  begin
    goal_active := true;
    goal_done := false;
    goal_line := l;
    goal_store := true;
  end;
end;

-- the store is done and every probe, write-back and fill has finished
rule "goal reached"
  goal_active & goal_done & !probe_busy & probe_channel.count = 0 & request_channel.count = 0 &
  writeback_channel.count = 0 & fill_channel.count = 0 &
  (forall b: buffer_t do buffer[b].job = IDLE end)
==>
begin
  goal_active := false;
  goal_done := false;
  undefine goal_line;
  undefine goal_store;
  budget := 0;
end;

-- invariants

invariant "one committed line per tag"
  forall a: way_t do forall b: way_t do
    (a != b & way[a].state != INVALID & way[b].state != INVALID & !way[a].spec & !way[b].spec) -> way[a].tag != way[b].tag
  end end;

invariant "one copy per version and line"
  forall a: way_t do forall b: way_t do
    (a != b & is_copy(a) & is_copy(b) & way[a].tag = way[b].tag) -> way[a].owner != way[b].owner
  end end;

invariant "copies only over exclusive lines"
  FIX_CASE4 -> forall w: way_t do live_copy(w) -> line_exclusive(way[w].tag) end;

invariant "single writer"
  forall l: line_t do
    committed_way(l) != WAYS ->
      (directory[l].state != INVALID & (way[committed_way(l)].state = EXCLUSIVE -> directory[l].state = EXCLUSIVE))
  end;

function data_in_flight(c: channel_r; l: line_t): boolean;
begin
  return exists i: slot_t do i < c.count & c.entry[i].kind = ANSWER_DATA & c.entry[i].line = l end;
end;

invariant "clean line matches l2"
  forall l: line_t do
    (committed_way(l) != WAYS & !way[committed_way(l)].dirty &
     !data_in_flight(writeback_channel, l) & !data_in_flight(request_channel, l)) ->
      way[committed_way(l)].data = directory[l].memory
  end;

invariant "l2 current unless exclusive"
  forall l: line_t do
    directory[l].state != EXCLUSIVE -> directory[l].memory = ref_memory[l]
  end;

invariant "committed view"
  forall l: line_t do
    committed_way(l) != WAYS -> forall k: word_t do committed_view(l, k) = ref_memory[l][k] end
  end;

invariant "reader names a version"
  forall w: way_t do
    (way[w].state != INVALID & any_bit(way[w].read_bits)) -> table[way[w].reader] != FREE
  end;

