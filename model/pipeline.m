const
  ENTRIES: 2;
  MAX_BEATS: 2;
  MAX_OPEN: 2;

  -- the design; make model also runs each variant with one of these flipped
  OLDER_BYPASS: true;
  VECTOR_AT_L2: false;

type
  index_t: 0..ENTRIES-1;
  address_t: 0..1;
  beats_t: 1..MAX_BEATS;
  beat_t: 0..MAX_BEATS-1;
  count_t: 0..MAX_OPEN;
  protocol_t: enum { SPLIT, IN_ORDER };

  -- address stands for every field written by the address record
  entry_t: record
    address: address_t;
    beats: beats_t;
    done: beat_t;
  end;

  stage_t: record
    valid: boolean;
    aq: boolean;
    dq: boolean;
    address: address_t;
    beats: beats_t;
    read_index: index_t;
    write_index: index_t;
    reads: boolean;
    writes: boolean;
    newer_hit: boolean;
    older_hit: boolean;
    open: boolean;
    cycle: boolean;
    beat: beat_t;
    free_beat: boolean;
    open_address: boolean;
    full_address: boolean;
    data: entry_t;
  end;

  write_t: record
    valid: boolean;
    index: index_t;
    open: boolean;
    entry: entry_t;
  end;

  tenure_t: record
    open: boolean;
    entry: entry_t;
  end;

var
  protocol: protocol_t;

  -- pipeline registers
  l3: stage_t;
  l4: stage_t;
  port_a: write_t;
  older: write_t;

  -- table and open-tenure vector
  ram: array[index_t] of entry_t;
  vector: array[index_t] of boolean;

  -- in-order tenure queue at L2
  head: index_t;
  opened: count_t;
  head_done: beat_t;
  queue: array[index_t] of beats_t;

  -- reference, updated at once as each record leaves L4
  ideal: array[index_t] of tenure_t;
  ideal_head: index_t;
  ideal_opened: count_t;

procedure free_entry(var entry: entry_t);
begin
  undefine entry.address;
  undefine entry.beats;
  undefine entry.done;
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure empty_write(var request: write_t);
begin
  undefine request;
  request.valid := false;
end;

procedure free_tenure(var tenure: tenure_t);
begin
  tenure.open := false;
  free_entry(tenure.entry);
end;

-- L2: indices, requests, bypass selects

procedure l2_split(var next: stage_t);
begin
  next.read_index := next.write_index;
  next.reads := next.dq & !next.aq;
  next.writes := true;

  -- computed with the read request, because the older select suppresses it
  next.newer_hit := l3.valid & l3.writes & l3.write_index = next.read_index;
  next.older_hit := OLDER_BYPASS & l4.valid & l4.writes & l4.write_index = next.read_index;

  next.open := vector[next.write_index];

  if VECTOR_AT_L2 then
    -- variant: L2 decides from a vector set here and cleared at L4
    next.open_address := next.aq & next.open;
    next.free_beat := next.dq & !next.aq & !next.open;
    next.cycle := next.dq & !next.free_beat;
    if next.free_beat then
      next.reads := false;
    end;
  end;
end;

procedure l2_in_order(var next: stage_t);
begin
  -- the beat belongs to the oldest tenure opened by an earlier record
  next.reads := false;
  next.cycle := false;
  next.free_beat := false;
  if next.dq then
    if opened = 0 then
      next.free_beat := true;
    else
      next.reads := true;
      next.cycle := true;
      next.read_index := head;
      next.beat := head_done;
      if head_done + 1 = queue[head] then
        undefine queue[head];
        head := (head + 1) % ENTRIES;
        opened := opened - 1;
        head_done := 0;
      else
        head_done := head_done + 1;
      end;
    end;
  end;

  -- then the address joins the tail
  next.writes := false;
  next.full_address := false;
  if next.aq then
    if opened = MAX_OPEN then
      next.full_address := true;
    else
      next.writes := true;
      next.write_index := (head + opened) % ENTRIES;
      queue[next.write_index] := next.beats;
      opened := opened + 1;
    end;
  end;

  next.newer_hit := next.reads & l3.valid & l3.writes & l3.write_index = next.read_index;
  next.older_hit := OLDER_BYPASS & next.reads & l4.valid & l4.writes &
                    l4.write_index = next.read_index;
end;

-- L4: bypass, beat count, write-back, completion

procedure l4_split(var request: write_t; var cycle: boolean; var seen: entry_t;
                   var beat: beat_t; var free_beat: boolean; var open_address: boolean;
                   var closes: boolean);
var
  open: boolean;
  entry: entry_t;
begin
  -- bypass mux, youngest write first
  if l4.newer_hit then
    open := port_a.open;
    entry := port_a.entry;
  elsif l4.older_hit then
    open := older.open;
    entry := older.entry;
  else
    open := l4.open;
    entry := l4.data;
  end;

  cycle := false;
  free_beat := false;
  open_address := false;
  closes := false;

  if VECTOR_AT_L2 then
    -- variant: trust the L2 decision
    open_address := l4.open_address;
    free_beat := l4.free_beat;
    if l4.aq then
      open := true;
      entry.address := l4.address;
      entry.beats := l4.beats;
      entry.done := 0;
    end;
    if l4.cycle then
      cycle := true;
      seen := entry;
      beat := entry.done;
      if entry.done + 1 = entry.beats then
        open := false;
        closes := true;
        free_entry(entry);
      else
        entry.done := entry.done + 1;
      end;
    end;
  else
    if l4.aq then
      open_address := open;
      open := true;
      entry.address := l4.address;
      entry.beats := l4.beats;
      entry.done := 0;
    end;
    if l4.dq then
      if open then
        cycle := true;
        seen := entry;
        beat := entry.done;
        if entry.done + 1 = entry.beats then
          open := false;
          free_entry(entry);
        else
          entry.done := entry.done + 1;
        end;
      else
        free_beat := true;
      end;
    end;
  end;

  -- one port-A write a record, also for a dropped beat
  request.valid := true;
  request.index := l4.write_index;
  request.open := open;
  request.entry := entry;
end;

procedure l4_in_order(var request: write_t; var seen: entry_t);
begin
  if l4.cycle then
    if l4.newer_hit then
      seen := port_a.entry;
    elsif l4.older_hit then
      seen := older.entry;
    else
      seen := l4.data;
    end;
  end;

  if l4.writes then
    request.valid := true;
    request.index := l4.write_index;
    undefine request.open;
    request.entry.address := l4.address;
    request.entry.beats := l4.beats;
    undefine request.entry.done;
  end;
end;

-- reference checks as the record leaves L4

procedure check_split(cycle: boolean; seen: entry_t; beat: beat_t;
                      free_beat: boolean; open_address: boolean);
var
  tenure: tenure_t;
begin
  tenure := ideal[l4.write_index];

  if l4.aq then
    assert open_address = tenure.open "address on an open tag counted wrongly";
    tenure.open := true;
    tenure.entry.address := l4.address;
    tenure.entry.beats := l4.beats;
    tenure.entry.done := 0;
  else
    assert !open_address "address error without an address";
  end;

  if l4.dq & tenure.open then
    assert cycle "bus cycle lost";
    assert seen.address = tenure.entry.address "cycle with another tenure's fields";
    assert seen.beats = tenure.entry.beats "cycle with another tenure's beat count";
    assert beat = tenure.entry.done "cycle with a wrong beat index";
    assert !free_beat "beat of an open tenure dropped";
    if tenure.entry.done + 1 = tenure.entry.beats then
      free_tenure(tenure);
    else
      tenure.entry.done := tenure.entry.done + 1;
    end;
  else
    assert !cycle "bus cycle without a tenure";
    assert free_beat = l4.dq "beat on a free tag counted wrongly";
  end;

  ideal[l4.write_index] := tenure;
end;

procedure check_in_order(seen: entry_t);
var
  tail: index_t;
begin
  if l4.dq & ideal_opened > 0 then
    assert l4.cycle "bus cycle lost";
    assert !l4.free_beat "beat of an open tenure dropped";
    assert seen.address = ideal[ideal_head].entry.address "cycle with another tenure's fields";
    assert seen.beats = ideal[ideal_head].entry.beats "cycle with another tenure's beat count";
    assert l4.beat = ideal[ideal_head].entry.done "cycle with a wrong beat index";
    if ideal[ideal_head].entry.done + 1 = ideal[ideal_head].entry.beats then
      free_tenure(ideal[ideal_head]);
      ideal_head := (ideal_head + 1) % ENTRIES;
      ideal_opened := ideal_opened - 1;
    else
      ideal[ideal_head].entry.done := ideal[ideal_head].entry.done + 1;
    end;
  else
    assert !l4.cycle "bus cycle without a tenure";
    assert l4.free_beat = l4.dq "beat without a tenure counted wrongly";
  end;

  if l4.aq & ideal_opened < MAX_OPEN then
    assert !l4.full_address "address dropped below the queue limit";
    tail := (ideal_head + ideal_opened) % ENTRIES;
    assert l4.write_index = tail "address written to another entry";
    ideal[tail].open := true;
    ideal[tail].entry.address := l4.address;
    ideal[tail].entry.beats := l4.beats;
    ideal[tail].entry.done := 0;
    ideal_opened := ideal_opened + 1;
  else
    assert l4.full_address = l4.aq "address over the queue limit not dropped";
  end;
end;

-- one core cycle

procedure clock(valid: boolean; aq: boolean; dq: boolean; tag: index_t;
                address: address_t; beats: beats_t);
var
  next: stage_t;
  data: entry_t;
  request: write_t;
  cycle: boolean;
  seen: entry_t;
  beat: beat_t;
  free_beat: boolean;
  open_address: boolean;
  closes: boolean;
  set_at_l2: boolean;
begin
  -- L2
  empty_stage(next);
  set_at_l2 := false;
  if valid then
    next.valid := true;
    next.aq := aq;
    next.dq := dq;
    if aq then
      next.address := address;
      next.beats := beats;
    end;
    if protocol = SPLIT then
      next.write_index := tag;
      l2_split(next);
      set_at_l2 := VECTOR_AT_L2 & aq & !(dq & beats = 1);
    else
      l2_in_order(next);
    end;
  end;

  -- L3: port B read and port A write in the same cycle
  free_entry(data);
  if l3.valid & l3.reads & !l3.older_hit then
    assert !(port_a.valid & port_a.index = l3.read_index)
      "read and write of one address in one cycle";
    data := ram[l3.read_index];
  end;
  if port_a.valid then
    ram[port_a.index] := port_a.entry;
  end;

  -- L4
  empty_write(request);
  free_entry(seen);
  if l4.valid then
    if protocol = SPLIT then
      l4_split(request, cycle, seen, beat, free_beat, open_address, closes);
      check_split(cycle, seen, beat, free_beat, open_address);
      if !VECTOR_AT_L2 then
        vector[l4.write_index] := request.open;
      elsif closes then
        vector[l4.write_index] := false;
      end;
    else
      l4_in_order(request, seen);
      check_in_order(seen);
    end;
  end;
  if set_at_l2 then
    vector[tag] := true;
  end;

  -- registers
  older := port_a;
  port_a := request;
  l4 := l3;
  if l4.valid then
    l4.data := data;
  end;
  l3 := next;
end;

ruleset protocol_choice: protocol_t do
  startstate
  begin
    protocol := protocol_choice;
    empty_stage(l3);
    empty_stage(l4);
    empty_write(port_a);
    empty_write(older);
    for i: index_t do
      free_entry(ram[i]);
      free_tenure(ideal[i]);
    end;
    if protocol = SPLIT then
      for i: index_t do
        vector[i] := false;
      end;
      undefine head;
      undefine opened;
      undefine head_done;
      undefine queue;
      undefine ideal_head;
      undefine ideal_opened;
    else
      undefine vector;
      head := 0;
      opened := 0;
      head_done := 0;
      undefine queue;
      ideal_head := 0;
      ideal_opened := 0;
    end;
  end;
end;

-- inputs: one record at L2 each cycle, or none; in-order records have no tag

rule "no record"
  true
==>
begin
  clock(false, false, false, 0, 0, 1);
end;

ruleset tag: index_t; address: address_t; beats: beats_t do
  rule "address"
    protocol = SPLIT | tag = 0
  ==>
  begin
    clock(true, true, false, tag, address, beats);
  end;

  rule "address and beat"
    protocol = SPLIT | tag = 0
  ==>
  begin
    clock(true, true, true, tag, address, beats);
  end;
end;

ruleset tag: index_t do
  rule "beat"
    protocol = SPLIT | tag = 0
  ==>
  begin
    clock(true, false, true, tag, 0, 1);
  end;
end;

-- state at rest agrees with the reference

invariant "vector and table at rest"
  protocol = SPLIT & !l3.valid & !l4.valid & !port_a.valid ->
  forall i: index_t do
    vector[i] = ideal[i].open & (ideal[i].open -> ram[i] = ideal[i].entry)
  end;

invariant "queue and table at rest"
  protocol = IN_ORDER & !l3.valid & !l4.valid & !port_a.valid ->
  head = ideal_head & opened = ideal_opened &
  (opened > 0 -> head_done = ideal[head].entry.done) &
  forall i: index_t do
    ideal[i].open ->
      queue[i] = ideal[i].entry.beats &
      ram[i].address = ideal[i].entry.address &
      ram[i].beats = ideal[i].entry.beats
  end;
