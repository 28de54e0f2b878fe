-- issue to write-back pipeline of banksia_rop, one rule firing per core clock edge

const
  LANES: 4;
  PIXELS: 3;
  COMMANDS: 1;
  CREDITS: 2;
  -- 0 as planned, 3 sequencer and commands wait for an empty scoreboard (R3),
  -- 4 the hold gates the issue valid flop (R4), 14 the beat register and write-back
  -- pipeline left one stage ahead of the bank read register (R14), 15 a bypassed
  -- record returns no credit (R15)
  FAULT: 0;

  BEATS: 16 / LANES;
  HALVES: BEATS / 2;
  SPACING: 6 + BEATS / 2;
  OLDER_SLOTS: SPACING - 2;

type
  pixel_t: 0..PIXELS-1;
  pixel_count_t: 0..PIXELS;
  tile_t: 0..1;
  coarse_t: 0..1;
  row_t: 0..1;
  half_t: 0..HALVES-1;
  beat_index_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  version_t: 0..1;
  coverage_t: 0..3;
  stage_t: 0..5;
  entry_t: 1..OLDER_SLOTS;
  credit_t: 0..CREDITS;
  queue_index_t: 0..CREDITS-1;
  word_t: 0..3;

  progress_t: enum { Waiting, Queued, Issued, Written };

  ghost_t: record
    progress: progress_t;
    tile: tile_t;
    coarse: coarse_t;
    coverage: coverage_t;
    expect: array [row_t] of version_t;
    written: array [row_t] of boolean;
  end;

  beat_t: record
    valid: boolean;
    pixel: pixel_t;
    beat: beat_index_t;
    value: version_t;
  end;

  tag_t: record
    valid: boolean;
    pixel: pixel_t;
  end;

  word_data_t: array [coarse_t] of array [row_t] of array [half_t] of version_t;

  slot_state_t: record
    valid: boolean;
    tag: tile_t;
    dirty: boolean;
    color: version_t;
    cleared: array [coarse_t] of array [row_t] of boolean;
    data: word_data_t;
  end;

  l2_tile_t: record
    cleared: boolean;
    color: version_t;
    data: word_data_t;
  end;

  sequencer_t: enum { SeqIdle, SeqEvict, SeqRequest, SeqFill, SeqFlushEvict };
  control_t: enum { CtlIdle, CtlDrain, CtlTiles, CtlRelease };
  command_t: enum { CmdApply, CmdFastClear, CmdFlush };

var
  -- what each accepted record must see and do
  ghost: array [pixel_t] of ghost_t;
  accepted: pixel_count_t;

  -- input stage, queue and prefetch register
  se_ready: boolean;
  credit: credit_t;
  credit_late: boolean;
  port: tag_t;
  queue: array [queue_index_t] of pixel_t;
  queue_count: credit_t;
  read_stage: tag_t;
  prefetch: tag_t;

  -- head register with the compare and lookup registered beside it
  head: tag_t;
  head_conflict: boolean;
  head_hit: boolean;
  head_lookup_valid: boolean;

  -- issue, scoreboard, beats and lanes
  issue_valid: boolean;
  issue_pixel: pixel_t;
  entry: array [entry_t] of tag_t;
  read_beat: beat_count_t;
  read_pixel: pixel_t;
  lane: array [stage_t] of beat_t;
  retire_count: pixel_count_t;

  -- tile slot and L2
  slot: slot_state_t;
  l2: array [tile_t] of l2_tile_t;
  applied_color: version_t;
  seq_state: sequencer_t;
  seq_word: word_t;
  seq_tile: tile_t;
  evict_buffer: l2_tile_t;
  sequencer_done: boolean;

  -- command control and crossing
  cmd_pending: boolean;
  cmd_code: command_t;
  cmd_color: version_t;
  control: control_t;
  commands: 0..COMMANDS;

function coarse_of(w: word_t): coarse_t;
begin
  return w / 2;
end;

function row_of(w: word_t): row_t;
begin
  return w % 2;
end;

function covers(c: coverage_t; r: row_t): boolean;
begin
  return ((c >> r) & 1) = 1;
end;

function same_address(p: pixel_t; q: pixel_t): boolean;
begin
  return ghost[p].tile = ghost[q].tile & ghost[p].coarse = ghost[q].coarse;
end;

-- value of a half word as a read returns it, wherever the tile lives
function view(t: tile_t; c: coarse_t; r: row_t; h: half_t): version_t;
begin
  if slot.valid & slot.tag = t then
    if slot.cleared[c][r] then
      return slot.color;
    end;
    return slot.data[c][r][h];
  end;
  if l2[t].cleared then
    return l2[t].color;
  end;
  return l2[t].data[c][r][h];
end;

function pending_write(t: tile_t): boolean;
begin
  return exists p: pixel_t do
    p < accepted & ghost[p].tile = t
    & (ghost[p].progress = Issued | (issue_valid & issue_pixel = p))
    & ((covers(ghost[p].coverage, 0) & !ghost[p].written[0]) | (covers(ghost[p].coverage, 1) & !ghost[p].written[1]))
  end;
end;

function issued_count(): pixel_count_t;
var
  n: pixel_count_t;
begin
  n := 0;
  for p: pixel_t do
    if ghost[p].progress = Issued then
      n := n + 1;
    end;
  end;
  return n;
end;

function all_written(): boolean;
begin
  return forall p: pixel_t do p >= accepted | ghost[p].progress = Written end;
end;

function idle(): boolean;
begin
  return accepted = PIXELS & all_written() & seq_state = SeqIdle & control = CtlIdle & !cmd_pending;
end;

-- head compare against the issue register and the older issue slots
function direct_conflict(h: pixel_t): boolean;
begin
  if issue_valid & same_address(issue_pixel, h) then
    return true;
  end;
  return exists i: entry_t do entry[i].valid & same_address(entry[i].pixel, h) end;
end;

function direct_hit(h: pixel_t): boolean;
begin
  return slot.valid & slot.tag = ghost[h].tile;
end;

procedure clear_tag(var x: tag_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_lane(var x: beat_t);
begin
  undefine x;
  x.valid := false;
end;

procedure reset_model();
begin
  undefine ghost;
  for p: pixel_t do
    ghost[p].progress := Waiting;
  end;
  accepted := 0;
  se_ready := false;
  credit := CREDITS;
  credit_late := false;
  clear_tag(port);
  undefine queue;
  queue_count := 0;
  clear_tag(read_stage);
  clear_tag(prefetch);
  clear_tag(head);
  undefine head_conflict;
  undefine head_hit;
  undefine head_lookup_valid;
  issue_valid := false;
  undefine issue_pixel;
  for i: entry_t do
    clear_tag(entry[i]);
  end;
  read_beat := BEATS;
  undefine read_pixel;
  for i: stage_t do
    clear_lane(lane[i]);
  end;
  retire_count := 0;
  undefine slot;
  slot.valid := false;
  for t: tile_t do
    l2[t].cleared := false;
    undefine l2[t].color;
    for c: coarse_t do
      for r: row_t do
        for h: half_t do
          l2[t].data[c][r][h] := 0;
        end;
      end;
    end;
  end;
  applied_color := 0;
  seq_state := SeqIdle;
  undefine seq_word;
  undefine seq_tile;
  undefine evict_buffer;
  sequencer_done := false;
  cmd_pending := false;
  undefine cmd_code;
  undefine cmd_color;
  control := CtlIdle;
  commands := COMMANDS;
end;

startstate
begin
  reset_model();
end;

-- a finished run starts again, so that a stuck state is the only kind without a way out
rule "next run"
  idle()
==>
begin
  reset_model();
end;

-- one core clock edge, at which the ruleset picks the record offered on se_data and the command that the
-- crossing raises (offer 0 and command 0 mean none)
ruleset offer: 0..16; command: 0..4 do
  rule "core clock edge"
    (offer = 0 | (se_ready & accepted < PIXELS))
    & (command = 0 | (commands > 0 & !cmd_pending & control = CtlIdle))
  ==>
  var
    read_port_busy: boolean;
    hold: boolean;
    issue_take: boolean;
    retired: boolean;
    input_idle: boolean;
    queue_idle: boolean;
    drained: boolean;
    miss_start: boolean;
    command_start: boolean;
    apply_now: boolean;
    cmd_done: boolean;
    head_open: boolean;
    head_load: boolean;
    prefetch_open: boolean;
    read_advance: boolean;
    record_read: boolean;
    bypass: boolean;
    accept: boolean;
    credit_taken: credit_t;
    accept_stop: boolean;
    pixel_write: boolean;
    pixel_retire: boolean;
    slot_changes: boolean;
    next_head: tag_t;
    next_conflict: boolean;
    next_hit: boolean;
    b: beat_t;
    d: beat_t;
    a: beat_t;
    p: pixel_t;
    n: pixel_count_t;
    c: coarse_t;
    r: row_t;
    h: half_t;
    done_before: boolean;
  begin
    -- hold, from registers only
    if head.valid then
      assert head_conflict = direct_conflict(head.pixel) "registered compare differs from a direct compare";
      if head_lookup_valid then
        assert head_hit = direct_hit(head.pixel) "registered lookup differs from a direct lookup";
      end;
    end;
    read_port_busy := issue_valid | read_beat < BEATS - 1;
    hold := read_port_busy | seq_state != SeqIdle | (head.valid & (head_conflict | !head_hit | !head_lookup_valid));
    issue_take := head.valid & !hold;

    -- drain conditions
    if FAULT = 3 then
      retired := !issue_valid & forall i: entry_t do !entry[i].valid end;
    else
      retired := retire_count = 0 & !issue_valid;
    end;
    input_idle := !port.valid & !se_ready;
    queue_idle := queue_count = 0 & !read_stage.valid & !prefetch.valid & !head.valid;
    drained := input_idle & queue_idle & retired & seq_state = SeqIdle;
    miss_start := head.valid & head_lookup_valid & !head_hit & retired & seq_state = SeqIdle
                  & (control = CtlIdle | control = CtlDrain);
    command_start := control = CtlDrain & drained & cmd_code != CmdApply;
    apply_now := control = CtlDrain & drained & cmd_code = CmdApply;
    done_before := sequencer_done;
    cmd_done := apply_now | (control = CtlTiles & done_before);
    accept_stop := cmd_pending | control != CtlIdle;

    -- head advance, prefetch, queue read and bypass
    head_open := !head.valid | issue_take;
    head_load := head_open & prefetch.valid;
    prefetch_open := !prefetch.valid | head_load;
    read_advance := !read_stage.valid | prefetch_open;
    record_read := read_advance & queue_count > 0;
    bypass := port.valid & queue_count = 0 & !read_stage.valid & prefetch_open;

    -- compare for the head after this edge, against the issue slots as they will be after it
    clear_tag(next_head);
    if head_load then
      next_head := prefetch;
    elsif head.valid & !issue_take then
      next_head := head;
    end;
    next_conflict := false;
    next_hit := false;
    if next_head.valid then
      if issue_take & same_address(head.pixel, next_head.pixel) then
        next_conflict := true;
      end;
      if issue_valid & same_address(issue_pixel, next_head.pixel) then
        next_conflict := true;
      end;
      for i: entry_t do
        if i < OLDER_SLOTS & entry[i].valid then
          if same_address(entry[i].pixel, next_head.pixel) then
            next_conflict := true;
          end;
        end;
      end;
      next_hit := direct_hit(next_head.pixel);
    end;

    -- read of the next beat, which sees the banks before this edge's write
    clear_lane(b);
    if issue_valid then
      assert ghost[issue_pixel].progress != Issued "pixel issued twice";
      assert ghost[issue_pixel].progress = Queued "issue of a pixel that is not queued";
      assert read_beat = BEATS "read port taken by two pixels";
    end;
    if issue_valid | read_beat < BEATS then
      if issue_valid then
        p := issue_pixel;
        b.beat := 0;
        ghost[p].progress := Issued;
        read_pixel := p;
        read_beat := 1;
      else
        p := read_pixel;
        b.beat := read_beat;
        if read_beat = BEATS - 1 then
          read_beat := BEATS;
          undefine read_pixel;
        else
          read_beat := read_beat + 1;
        end;
      end;
      c := ghost[p].coarse;
      r := b.beat / HALVES;
      h := b.beat % HALVES;
      assert slot.valid & slot.tag = ghost[p].tile "pixel reads a slot that holds another tile";
      b.valid := true;
      b.pixel := p;
      b.value := view(ghost[p].tile, c, r, h);
      assert b.value = ghost[p].expect[r] "pixel reads a stale word";
    end;

    -- masked write of the beat leaving lane stage 4, at the address and coverage of its beat register
    d := lane[5];
    if FAULT = 14 then
      a := lane[4];
    else
      a := lane[5];
    end;
    pixel_write := false;
    pixel_retire := false;
    if a.valid then
      p := a.pixel;
      r := a.beat / HALVES;
      h := a.beat % HALVES;
      c := ghost[p].coarse;
      if covers(ghost[p].coverage, r) then
        pixel_write := true;
        assert slot.valid & slot.tag = ghost[p].tile "pixel write lands in a slot that holds another tile";
        assert !ghost[p].written[r] "word written twice for one pixel";
        -- a data register without a beat still holds an older beat, modelled as version 0
        if d.valid then
          slot.data[c][r][h] := (d.value + 1) % 2;
        else
          slot.data[c][r][h] := 0;
        end;
        slot.dirty := true;
        if h = HALVES - 1 then
          for q: pixel_t do
            if q < p then
              if same_address(q, p) & covers(ghost[q].coverage, r) then
                assert ghost[q].written[r] "same-address writes out of acceptance order";
              end;
            end;
          end;
          ghost[p].written[r] := true;
          slot.cleared[c][r] := false;
        end;
      end;
      if a.beat = BEATS - 1 then
        pixel_retire := true;
        assert retire_count > 0 "retire without an issued pixel";
        ghost[p].progress := Written;
      end;
    end;

    -- sequencer, which owns both tile-buffer ports while it runs
    slot_changes := false;
    sequencer_done := false;
    switch seq_state
    case SeqIdle:
      if miss_start then
        seq_tile := ghost[head.pixel].tile;
        if slot.valid & slot.dirty then
          seq_word := 0;
          seq_state := SeqEvict;
        else
          seq_state := SeqRequest;
        end;
      elsif command_start & cmd_code = CmdFastClear then
        if slot.valid then
          slot.color := applied_color;
          slot.dirty := true;
          for i: coarse_t do
            for j: row_t do
              slot.cleared[i][j] := true;
              undefine slot.data[i][j];
            end;
          end;
        end;
        sequencer_done := true;
      elsif command_start & cmd_code = CmdFlush then
        if slot.valid & slot.dirty then
          seq_word := 0;
          seq_state := SeqFlushEvict;
        else
          undefine slot;
          slot.valid := false;
          slot_changes := true;
          sequencer_done := true;
        end;
      end;

    case SeqEvict, SeqFlushEvict:
      assert !pixel_write & !b.valid "eviction meets a pixel on the tile-buffer ports";
      assert !pending_write(slot.tag) "eviction while a pixel write to the victim is still coming";
      c := coarse_of(seq_word);
      r := row_of(seq_word);
      evict_buffer.cleared := false;
      for k: half_t do
        evict_buffer.data[c][r][k] := view(slot.tag, c, r, k);
      end;
      if seq_word = 3 then
        if forall i: coarse_t do forall j: row_t do slot.cleared[i][j] end end then
          evict_buffer.cleared := true;
          evict_buffer.color := slot.color;
          undefine evict_buffer.data;
        else
          undefine evict_buffer.color;
        end;
        l2[slot.tag] := evict_buffer;
        undefine evict_buffer;
        undefine seq_word;
        if seq_state = SeqEvict then
          seq_state := SeqRequest;
        else
          undefine slot;
          slot.valid := false;
          slot_changes := true;
          seq_state := SeqIdle;
          sequencer_done := true;
        end;
      else
        seq_word := seq_word + 1;
      end;

    case SeqRequest:
      assert !slot.valid | !pending_write(slot.tag) "slot replaced while a pixel write to it is still coming";
      undefine slot;
      slot.valid := false;
      slot_changes := true;
      seq_word := 0;
      seq_state := SeqFill;

    case SeqFill:
      assert !pixel_write & !b.valid "fill meets a pixel on the tile-buffer ports";
      c := coarse_of(seq_word);
      r := row_of(seq_word);
      if l2[seq_tile].cleared then
        slot.color := l2[seq_tile].color;
        for i: coarse_t do
          for j: row_t do
            slot.cleared[i][j] := true;
          end;
        end;
      else
        slot.cleared[c][r] := false;
        slot.data[c][r] := l2[seq_tile].data[c][r];
      end;
      if seq_word = 3 | l2[seq_tile].cleared then
        slot.valid := true;
        slot.tag := seq_tile;
        slot.dirty := false;
        slot_changes := true;
        undefine seq_word;
        undefine seq_tile;
        seq_state := SeqIdle;
        sequencer_done := true;
      else
        seq_word := seq_word + 1;
      end;
    end;

    -- bank read register and lane stages
    for i: stage_t do
      if i < 5 then
        lane[5-i] := lane[4-i];
      end;
    end;
    lane[0] := b;

    -- retire count, issued less fully written
    if issue_valid then
      retire_count := retire_count + 1;
    end;
    if pixel_retire then
      retire_count := retire_count - 1;
    end;

    -- scoreboard
    for i: entry_t do
      if i < OLDER_SLOTS then
        entry[OLDER_SLOTS+1-i] := entry[OLDER_SLOTS-i];
      end;
    end;
    entry[1].valid := issue_valid;
    if issue_valid then
      entry[1].pixel := issue_pixel;
    else
      undefine entry[1].pixel;
    end;

    -- issue register, whose valid flop is loaded at every edge unless the fault gates it
    if !(FAULT = 4 & hold) then
      issue_valid := issue_take;
      if issue_take then
        issue_pixel := head.pixel;
      else
        undefine issue_pixel;
      end;
    end;

    -- head register with its registered compare and lookup
    if head_open then
      head := prefetch;
    end;
    if head.valid then
      head_conflict := next_conflict;
      head_hit := next_hit;
      head_lookup_valid := !slot_changes;
    else
      undefine head_conflict;
      undefine head_hit;
      undefine head_lookup_valid;
    end;

    -- prefetch register, queue read stage and queue
    if prefetch_open then
      prefetch := read_stage;
    end;
    if read_advance then
      if record_read then
        read_stage.valid := true;
        read_stage.pixel := queue[0];
        for i: queue_index_t do
          if i + 1 < queue_count then
            queue[i] := queue[i+1];
          end;
        end;
        undefine queue[queue_count-1];
        queue_count := queue_count - 1;
      else
        clear_tag(read_stage);
      end;
    end;
    if bypass then
      prefetch := port;
    elsif port.valid then
      assert queue_count < CREDITS "queue write without a free entry";
      queue[queue_count] := port.pixel;
      queue_count := queue_count + 1;
    end;

    -- port register and the record offered at this edge
    accept := offer > 0;
    clear_tag(port);
    if accept then
      p := accepted;
      ghost[p].progress := Queued;
      ghost[p].tile := (offer - 1) / 8;
      ghost[p].coarse := ((offer - 1) / 4) % 2;
      ghost[p].coverage := (offer - 1) % 4;
      for j: row_t do
        ghost[p].written[j] := false;
        n := 0;
        for q: pixel_t do
          if q < accepted then
            if !ghost[q].written[j] & same_address(q, p) & covers(ghost[q].coverage, j) then
              n := n + 1;
            end;
          end;
        end;
        ghost[p].expect[j] := (view(ghost[p].tile, ghost[p].coarse, j, HALVES - 1) + n) % 2;
      end;
      port.valid := true;
      port.pixel := p;
      accepted := accepted + 1;
    end;

    -- credit count, returned one edge after a queue read or a bypass
    assert !accept | credit > 0 "record accepted without a credit";
    if accept then
      credit_taken := credit - 1;
    else
      credit_taken := credit;
    end;
    if credit_late then
      credit := credit_taken + 1;
    else
      credit := credit_taken;
    end;

    -- command control
    if apply_now | command_start then
      assert all_written() "command acts before an earlier record is written";
      assert !port.valid "record accepted while a command drains";
    end;
    if apply_now then
      applied_color := cmd_color;
    end;
    switch control
    case CtlIdle:
      if cmd_pending then
        control := CtlDrain;
      end;
    case CtlDrain:
      if drained then
        if cmd_code = CmdApply then
          control := CtlRelease;
        else
          control := CtlTiles;
        end;
      end;
    case CtlTiles:
      if done_before then
        control := CtlRelease;
      end;
    case CtlRelease:
      if !cmd_pending then
        control := CtlIdle;
      end;
    end;

    -- crossing request, seen at this edge and dropped once the command is done
    if cmd_done then
      cmd_pending := false;
      undefine cmd_code;
      undefine cmd_color;
    end;
    if command > 0 then
      commands := commands - 1;
      cmd_pending := true;
      if command <= 2 then
        cmd_code := CmdApply;
        cmd_color := command - 1;
      elsif command = 3 then
        cmd_code := CmdFastClear;
      else
        cmd_code := CmdFlush;
      end;
    end;

    se_ready := !accept_stop & (credit_late | credit_taken != 0) & accepted < PIXELS;
    credit_late := record_read | (bypass & FAULT != 15);
  end;
end;

invariant "retire count equals the pixels issued and not yet written"
  retire_count = issued_count();

invariant "every credit is free, held by a record before the queue read, or on its way back"
  credit + queue_count + (port.valid ? 1 : 0) + (credit_late ? 1 : 0) = CREDITS;
