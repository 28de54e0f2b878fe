-- tile slots of banksia_tile_directory and banksia_l2_engine against one L2 slice

const
  SLOTS: 2;
  WORDS: 2;
  TILES: 3;
  VALUES: 2;
  STAGES: 1;
  SKID: 2;
  STRAYS: 0;
  COMMANDS: true;
  FILL_GAPS: false;
  PROVE_LIVENESS: false;
  CORE_RESETS: true;
  -- 0 as planned, 1 one global clear color (R1), 7 core reset leaves the L2 ends running (R7)
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  tile_t: 0..TILES-1;
  value_t: 0..VALUES-1;
  sample_t: 0..1;
  stage_t: 0..STAGES-1;
  skid_t: 0..SKID;
  stray_t: 0..STRAYS;
  dropped_t: 0..2;

  word_data_t: array [sample_t] of value_t;

  beat_t: record
    valid: boolean;
    tile: tile_t;
    index: word_t;
    cleared: boolean;
    last: boolean;
    data: word_data_t;
    equal: boolean;
  end;

  slot_state_t: record
    valid: boolean;
    tag: tile_t;
    dirty: boolean;
    color: value_t;
    cleared: array [word_t] of boolean;
    data: array [word_t] of word_data_t;
    equal: array [word_t] of boolean;
  end;

  l2_tile_t: record
    cleared: boolean;
    color: value_t;
    data: array [word_t] of word_data_t;
    equal: array [word_t] of boolean;
  end;

  sequencer_t: enum { SeqIdle, SeqEvictRead, SeqEvictWait, SeqRequest, SeqFillWait, SeqFlushNext };
  operation_t: enum { OpMiss, OpFlush };
  command_t: enum { CmdNone, CmdApply, CmdFastClear, CmdFlush };

var
  -- tile directory and sequencer
  slot: array [slot_t] of slot_state_t;
  victim: slot_t;
  applied_color: value_t;
  seq_state: sequencer_t;
  seq_op: operation_t;
  seq_slot: slot_t;
  seq_tile: tile_t;
  read_index: count_t;
  fill_index: count_t;
  evict_done: boolean;
  head_miss: boolean;
  head_tile: tile_t;
  command: command_t;
  command_color: value_t;
  dropped: dropped_t;

  -- l2 engine registers
  read_pipe: array [stage_t] of beat_t;
  skid: array [0..SKID-1] of beat_t;
  skid_count: skid_t;
  evict_out: beat_t;
  req_valid: boolean;
  req_tile: tile_t;
  fill_in: beat_t;

  -- l2 slice
  l2: array [tile_t] of l2_tile_t;
  l2_fill_busy: boolean;
  l2_fill_tile: tile_t;
  l2_fill_index: count_t;
  l2_evict_busy: boolean;
  l2_evict_tile: tile_t;
  l2_evict_index: count_t;
  l2_evict_buffer: array [word_t] of word_data_t;
  l2_evict_equal: array [word_t] of boolean;
  strays: stray_t;

  -- reference contents of every tile as a read would return them
  golden: array [tile_t] of array [word_t] of word_data_t;

function resident(t: tile_t): boolean;
begin
  return exists s: slot_t do slot[s].valid & slot[s].tag = t end;
end;

function all_clear(s: slot_t): boolean;
begin
  return forall w: word_t do slot[s].cleared[w] end;
end;

function substitute_color(s: slot_t): value_t;
begin
  if FAULT = 1 then
    return applied_color;
  end;
  return slot[s].color;
end;

function read_sample(s: slot_t; w: word_t; k: sample_t): value_t;
begin
  if slot[s].cleared[w] then
    return substitute_color(s);
  end;
  return slot[s].data[w][k];
end;

function l2_matches_golden(t: tile_t): boolean;
begin
  if l2[t].cleared then
    return forall w: word_t do forall k: sample_t do golden[t][w][k] = l2[t].color end end;
  end;
  return forall w: word_t do golden[t][w] = l2[t].data[w] end;
end;

function slot_matches_golden(s: slot_t): boolean;
begin
  return forall w: word_t do forall k: sample_t do
    read_sample(s, w, k) = golden[slot[s].tag][w][k]
  end end;
end;

function equal_bits_match(s: slot_t): boolean;
begin
  return forall w: word_t do
    slot[s].cleared[w] | slot[s].equal[w] = (slot[s].data[w][0] = slot[s].data[w][1])
  end;
end;

function in_eviction(t: tile_t): boolean;
begin
  return (exists i: stage_t do read_pipe[i].valid & read_pipe[i].tile = t end)
       | (exists i: 0..SKID-1 do i < skid_count & skid[i].tile = t end)
       | (evict_out.valid & evict_out.tile = t)
       | (l2_evict_busy & l2_evict_tile = t);
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].valid := false;
end;

procedure bump_dropped();
begin
  if dropped < 2 then
    dropped := dropped + 1;
  end;
end;

-- reference view after a core reset: every tile as L2 holds it
procedure load_golden_from_l2();
begin
  for t: tile_t do
    for w: word_t do
      for k: sample_t do
        if l2[t].cleared then
          golden[t][w][k] := l2[t].color;
        else
          golden[t][w][k] := l2[t].data[w][k];
        end;
      end;
    end;
  end;
end;

procedure reset_l2_ends();
begin
  l2_fill_busy := false;
  undefine l2_fill_tile;
  undefine l2_fill_index;
  l2_evict_busy := false;
  undefine l2_evict_tile;
  undefine l2_evict_index;
  undefine l2_evict_buffer;
  undefine l2_evict_equal;
end;

procedure reset_core();
begin
  for s: slot_t do
    clear_slot(s);
  end;
  victim := 0;
  applied_color := 0;
  seq_state := SeqIdle;
  undefine seq_op;
  undefine seq_slot;
  undefine seq_tile;
  undefine read_index;
  undefine fill_index;
  evict_done := false;
  head_miss := false;
  undefine head_tile;
  command := CmdNone;
  undefine command_color;
  dropped := 0;
  for i: stage_t do
    clear_beat(read_pipe[i]);
  end;
  for i: 0..SKID-1 do
    clear_beat(skid[i]);
  end;
  skid_count := 0;
  clear_beat(evict_out);
  req_valid := false;
  undefine req_tile;
  clear_beat(fill_in);
end;

-- eviction of one slot, or straight to the next step when it is clean
procedure start_eviction(s: slot_t);
begin
  seq_slot := s;
  evict_done := false;
  if slot[s].valid & !slot[s].dirty then
    assert l2_matches_golden(slot[s].tag) "clean slot dropped while l2 holds other data";
  end;
  if slot[s].valid & slot[s].dirty then
    read_index := 0;
    seq_state := SeqEvictRead;
  elsif seq_op = OpMiss then
    seq_state := SeqRequest;
  else
    seq_state := SeqFlushNext;
  end;
end;

procedure finish_operation();
begin
  seq_state := SeqIdle;
  undefine seq_op;
  undefine seq_slot;
  undefine seq_tile;
  undefine read_index;
  undefine fill_index;
  evict_done := false;
end;

procedure act_command();
begin
  switch command
  case CmdApply:
    applied_color := command_color;
  case CmdFastClear:
    for s: slot_t do
      if slot[s].valid then
        slot[s].color := applied_color;
        slot[s].dirty := true;
        for w: word_t do
          slot[s].cleared[w] := true;
          undefine slot[s].data[w];
          undefine slot[s].equal[w];
          for k: sample_t do
            golden[slot[s].tag][w][k] := applied_color;
          end;
        end;
      end;
    end;
  case CmdFlush:
    seq_op := OpFlush;
    start_eviction(0);
  end;
  if command != CmdFlush then
    command := CmdNone;
    undefine command_color;
  end;
end;

-- one core clock edge of the sequencer and the l2 engine
procedure core_cycle();
var
  s: slot_t;
  b: beat_t;
  in_flight: 0..STAGES+SKID;
  accept: boolean;
begin
  -- eviction output register
  if !evict_out.valid & skid_count > 0 then
    evict_out := skid[0];
    for i: 0..SKID-2 do
      skid[i] := skid[i+1];
    end;
    clear_beat(skid[SKID-1]);
    skid_count := skid_count - 1;
  end;

  -- skid buffer and read pipeline
  in_flight := skid_count;
  for i: stage_t do
    if read_pipe[i].valid then
      in_flight := in_flight + 1;
    end;
  end;
  if read_pipe[STAGES-1].valid then
    assert skid_count < SKID "eviction skid buffer overflow";
    skid[skid_count] := read_pipe[STAGES-1];
    skid_count := skid_count + 1;
  end;
  for i: stage_t do
    if i < STAGES-1 then
      read_pipe[STAGES-1-i] := read_pipe[STAGES-2-i];
    end;
  end;
  clear_beat(read_pipe[0]);

  -- fill beats, never stalled
  if fill_in.valid then
    b := fill_in;
    clear_beat(fill_in);
    accept := seq_state = SeqFillWait & b.tile = seq_tile
              & b.index = fill_index & (!b.cleared | fill_index = 0);
    if accept then
      s := seq_slot;
      if b.cleared then
        slot[s].color := b.data[0];
        for w: word_t do
          slot[s].cleared[w] := true;
          undefine slot[s].data[w];
          undefine slot[s].equal[w];
        end;
      else
        slot[s].cleared[b.index] := false;
        slot[s].data[b.index] := b.data;
        slot[s].equal[b.index] := b.equal;
      end;
      if b.cleared | b.index = WORDS-1 then
        slot[s].valid := true;
        slot[s].tag := seq_tile;
        slot[s].dirty := false;
        assert slot_matches_golden(s) "filled tile differs from what was written";
        assert equal_bits_match(s) "filled equal bits do not match the words";
        head_miss := false;
        undefine head_tile;
        finish_operation();
      else
        fill_index := fill_index + 1;
      end;
    else
      bump_dropped();
    end;
  end;

  -- sequencer
  switch seq_state
  case SeqIdle:
    if head_miss then
      seq_op := OpMiss;
      seq_tile := head_tile;
      s := victim;
      for i: slot_t do
        if !slot[SLOTS-1-i].valid then
          s := SLOTS-1-i;
        end;
      end;
      if s = victim then
        victim := (victim + 1) % SLOTS;
      end;
      start_eviction(s);
    elsif command != CmdNone then
      act_command();
    end;

  case SeqEvictRead:
    if in_flight < SKID then
      s := seq_slot;
      undefine b;
      b.valid := true;
      b.tile := slot[s].tag;
      b.index := read_index;
      if all_clear(s) then
        b.cleared := true;
        b.last := true;
        b.data[0] := substitute_color(s);
        b.data[1] := 0;
        b.equal := true;
      else
        b.cleared := false;
        b.last := read_index = WORDS-1;
        for k: sample_t do
          b.data[k] := read_sample(s, read_index, k);
        end;
        if slot[s].cleared[read_index] then
          b.equal := true;
        else
          b.equal := slot[s].equal[read_index];
        end;
      end;
      read_pipe[0] := b;
      if b.last then
        undefine read_index;
        seq_state := SeqEvictWait;
      else
        read_index := read_index + 1;
      end;
    end;

  case SeqEvictWait:
    if evict_done then
      evict_done := false;
      if seq_op = OpMiss then
        seq_state := SeqRequest;
      else
        seq_state := SeqFlushNext;
      end;
    end;

  case SeqRequest:
    assert !req_valid "second fill request while one is outstanding";
    clear_slot(seq_slot);
    req_valid := true;
    req_tile := seq_tile;
    fill_index := 0;
    seq_state := SeqFillWait;

  case SeqFillWait:

  case SeqFlushNext:
    if seq_slot = SLOTS-1 then
      for i: slot_t do
        clear_slot(i);
      end;
      command := CmdNone;
      finish_operation();
    else
      start_eviction(seq_slot + 1);
    end;
  end;
end;

-- l2 slice

procedure l2_accept_request();
begin
  assert !l2_fill_busy "fill request while a fill is outstanding";
  assert !resident(req_tile) & !in_eviction(req_tile) "fill of a tile that a slot still owns";
  assert l2_matches_golden(req_tile) "fill requested while l2 holds stale data";
  l2_fill_busy := true;
  l2_fill_tile := req_tile;
  l2_fill_index := 0;
  req_valid := false;
  undefine req_tile;
end;

procedure l2_send_fill();
begin
  assert !in_eviction(l2_fill_tile) "fill beat of a tile whose eviction is not complete";
  fill_in.valid := true;
  fill_in.tile := l2_fill_tile;
  fill_in.index := l2_fill_index;
  if l2[l2_fill_tile].cleared then
    fill_in.cleared := true;
    fill_in.last := true;
    fill_in.data[0] := l2[l2_fill_tile].color;
    fill_in.data[1] := 0;
    fill_in.equal := true;
  else
    fill_in.cleared := false;
    fill_in.last := l2_fill_index = WORDS-1;
    fill_in.data := l2[l2_fill_tile].data[l2_fill_index];
    fill_in.equal := l2[l2_fill_tile].equal[l2_fill_index];
  end;
  if fill_in.last then
    l2_fill_busy := false;
    undefine l2_fill_tile;
    undefine l2_fill_index;
  else
    l2_fill_index := l2_fill_index + 1;
  end;
end;

-- a stray beat is any beat that the outstanding fill does not expect next
procedure l2_send_stray(t: tile_t; i: word_t; c: boolean);
begin
  if !(seq_state = SeqFillWait & t = seq_tile & i = fill_index & (!c | i = 0)) then
    strays := strays - 1;
    fill_in.valid := true;
    fill_in.tile := t;
    fill_in.index := i;
    fill_in.cleared := c;
    fill_in.last := c | i = WORDS-1;
    for k: sample_t do
      fill_in.data[k] := (golden[t][i][k] + 1) % VALUES;
    end;
    fill_in.equal := fill_in.data[0] = fill_in.data[1];
  end;
end;

procedure l2_accept_evict();
begin
  if !l2_evict_busy then
    assert evict_out.index = 0 "eviction starts at a beat other than 0";
    l2_evict_busy := true;
    l2_evict_tile := evict_out.tile;
    l2_evict_index := 0;
  end;
  assert evict_out.tile = l2_evict_tile "eviction beats of two tiles interleave";
  assert evict_out.index = l2_evict_index "eviction beat out of order";
  assert !evict_out.cleared | (evict_out.index = 0 & evict_out.last) "clear beat that is not a whole eviction";
  assert evict_out.cleared | evict_out.equal = (evict_out.data[0] = evict_out.data[1]) "equal bit does not match the beat";
  if evict_out.cleared then
    for w: word_t do
      for k: sample_t do
        assert evict_out.data[0] = golden[evict_out.tile][w][k] "evicted clear color differs from the tile";
      end;
    end;
    l2[evict_out.tile].cleared := true;
    l2[evict_out.tile].color := evict_out.data[0];
    undefine l2[evict_out.tile].data;
    undefine l2[evict_out.tile].equal;
  else
    for k: sample_t do
      assert evict_out.data[k] = golden[evict_out.tile][evict_out.index][k] "evicted word differs from what was written";
    end;
    l2_evict_buffer[evict_out.index] := evict_out.data;
    l2_evict_equal[evict_out.index] := evict_out.equal;
    if evict_out.last then
      l2[evict_out.tile].cleared := false;
      undefine l2[evict_out.tile].color;
      l2[evict_out.tile].data := l2_evict_buffer;
      l2[evict_out.tile].equal := l2_evict_equal;
    end;
  end;
  if evict_out.last then
    evict_done := true;
    l2_evict_busy := false;
    undefine l2_evict_tile;
    undefine l2_evict_index;
    undefine l2_evict_buffer;
    undefine l2_evict_equal;
  else
    l2_evict_index := l2_evict_index + 1;
  end;
  clear_beat(evict_out);
end;

startstate "l2 holds data"
begin
  reset_core();
  reset_l2_ends();
  for t: tile_t do
    l2[t].cleared := false;
    undefine l2[t].color;
    for w: word_t do
      for k: sample_t do
        l2[t].data[w][k] := 0;
      end;
      l2[t].equal[w] := true;
    end;
  end;
  strays := STRAYS;
  load_golden_from_l2();
end;

startstate "l2 holds a cleared tile"
begin
  reset_core();
  reset_l2_ends();
  for t: tile_t do
    l2[t].cleared := false;
    undefine l2[t].color;
    for w: word_t do
      for k: sample_t do
        l2[t].data[w][k] := 0;
      end;
      l2[t].equal[w] := true;
    end;
  end;
  l2[TILES-1].cleared := true;
  l2[TILES-1].color := VALUES-1;
  undefine l2[TILES-1].data;
  undefine l2[TILES-1].equal;
  strays := STRAYS;
  load_golden_from_l2();
end;

-- core clock edge, with what L2 does at the same edge (l2_evict_ready, a fill beat, a stray beat)

ruleset ready: boolean; fill: 0..2; t: tile_t; i: word_t; c: boolean do
  rule "core clock edge"
    (fill = 2 & strays > 0) | (fill = 1 & l2_fill_busy)
    | (fill = 0 & t = 0 & i = 0 & !c & (FILL_GAPS | !l2_fill_busy))
  ==>
  begin
    if ready & evict_out.valid then
      l2_accept_evict();
    end;
    core_cycle();
    if fill = 1 then
      l2_send_fill();
    elsif fill = 2 then
      l2_send_stray(t, i, c);
    end;
    if req_valid then
      l2_accept_request();
    end;
  end;
end;

-- pixels, seen here only as whole writes of one word
-- Pixels write tile 0 only, to keep the state count down. The other tiles force misses and
-- evictions and become dirty through fast clear.

ruleset s: slot_t; w: word_t; coverage: 1..3; v: value_t do
  rule "pixel write"
    seq_state = SeqIdle & !head_miss & slot[s].valid & slot[s].tag = 0
  ==>
  begin
    for k: sample_t do
      assert read_sample(s, w, k) = golden[slot[s].tag][w][k] "pixel reads a wrong destination sample";
    end;
    for k: sample_t do
      if ((coverage >> k) & 1) = 1 then
        slot[s].data[w][k] := v;
      elsif slot[s].cleared[w] then
        slot[s].data[w][k] := substitute_color(s);
      end;
      golden[slot[s].tag][w][k] := slot[s].data[w][k];
    end;
    slot[s].cleared[w] := false;
    slot[s].equal[w] := slot[s].data[w][0] = slot[s].data[w][1];
    slot[s].dirty := true;
  end;
end;

ruleset t: tile_t do
  rule "pixel misses at the head"
    !head_miss & !resident(t)
  ==>
  begin
    head_miss := true;
    head_tile := t;
  end;
end;

-- commands from the crossing

ruleset c: value_t do
  rule "apply a clear color"
    COMMANDS & command = CmdNone & !head_miss
  ==>
  begin
    command := CmdApply;
    command_color := c;
  end;
end;

rule "fast clear"
  COMMANDS & command = CmdNone & !head_miss
==>
begin
  command := CmdFastClear;
end;

rule "flush"
  COMMANDS & command = CmdNone & !head_miss
==>
begin
  command := CmdFlush;
end;

-- core reset, which also resets the L2 ends of the three channels

rule "core reset"
  CORE_RESETS
==>
begin
  reset_core();
  if FAULT != 7 then
    reset_l2_ends();
  end;
  load_golden_from_l2();
end;

-- ownership

invariant "a tile sits in at most one slot"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].valid & slot[b].valid) -> slot[a].tag != slot[b].tag
  end end;

invariant "one fill outstanding at most"
  !(req_valid & l2_fill_busy);

-- progress

invariant "the sequencer waits only for a transfer that is on its way"
  (seq_state = SeqEvictWait
   -> (evict_done | evict_out.valid | skid_count > 0 | exists i: stage_t do read_pipe[i].valid end))
  & (seq_state = SeqFillWait
     -> (req_valid | l2_fill_busy | (fill_in.valid & fill_in.tile = seq_tile & fill_in.index = fill_index)));

-- The liveness proof takes most of the run time, so only the smaller configuration turns it on.
-- That configuration has no core reset, which would otherwise lead back to idle from any state.
liveness "the sequencer returns to idle"
  !PROVE_LIVENESS | (seq_state = SeqIdle & command = CmdNone & !head_miss);
