const
  TAGS: 2;
  MAX_BEATS: 2;

type
  tag_t: 0..TAGS-1;
  address_t: 0..1;
  beats_t: 1..MAX_BEATS;
  beat_t: 0..MAX_BEATS-1;

  tenure_t: record
    open: boolean;
    address: address_t;
    beats: beats_t;
    done: beat_t;
  end;

  outcome_t: record
    cycle: boolean;
    address: address_t;
    beats: beats_t;
    beat: beat_t;
    free_beat: boolean;
    open_address: boolean;
  end;

var
  bus: array[tag_t] of tenure_t;
  lane: array[tag_t] of tenure_t;
  erroneous: boolean;

procedure close(var tenure: tenure_t);
begin
  tenure.open := false;
  undefine tenure.address;
  undefine tenure.beats;
  undefine tenure.done;
end;

procedure nothing(var outcome: outcome_t);
begin
  outcome.cycle := false;
  undefine outcome.address;
  undefine outcome.beats;
  undefine outcome.beat;
  outcome.free_beat := false;
  outcome.open_address := false;
end;

-- the lane's transition table, written case by case so that a combination
-- the specification leaves open stops the model
procedure lane_record(t: tag_t; aq: boolean; dq: boolean;
                      address: address_t; beats: beats_t;
                      var outcome: outcome_t);
var
  entry: tenure_t;
begin
  entry := lane[t];
  nothing(outcome);

  if !aq & !dq then
    error "record with no qualifier reached the tenure table";

  elsif aq & !dq then
    -- open, or replace and count
    outcome.open_address := entry.open;
    entry.open := true;
    entry.address := address;
    entry.beats := beats;
    entry.done := 0;

  elsif !aq & dq & entry.open & entry.done + 1 < entry.beats then
    -- beat that leaves the tenure open
    outcome.cycle := true;
    outcome.address := entry.address;
    outcome.beats := entry.beats;
    outcome.beat := entry.done;
    entry.done := entry.done + 1;

  elsif !aq & dq & entry.open & entry.done + 1 = entry.beats then
    -- last beat
    outcome.cycle := true;
    outcome.address := entry.address;
    outcome.beats := entry.beats;
    outcome.beat := entry.done;
    close(entry);

  elsif !aq & dq & !entry.open then
    -- beat on a free tag, which also covers every beat past the burst
    outcome.free_beat := true;

  elsif aq & dq then
    -- the address first, then the record's beat is the new tenure's first
    outcome.open_address := entry.open;
    outcome.cycle := true;
    outcome.address := address;
    outcome.beats := beats;
    outcome.beat := 0;
    if beats = 1 then
      close(entry);
    else
      entry.open := true;
      entry.address := address;
      entry.beats := beats;
      entry.done := 1;
    end;

  else
    error "record not expected in this tag state";
  end;

  assert (outcome.cycle -> !outcome.free_beat) "cycle and dropped beat in one record";
  lane[t] := entry;
end;

-- compare a well-formed record's outcome with what the bus did
procedure check(t: tag_t; synced: boolean; expected: outcome_t; seen: outcome_t);
begin
  if synced then
    -- tag in step with the bus before this record
    assert seen.cycle = expected.cycle "lost or doubled bus cycle";
    if expected.cycle then
      assert seen.address = expected.address "cycle with another tenure's address";
      assert seen.beats = expected.beats "cycle with another tenure's attributes";
      assert seen.beat = expected.beat "cycle with a wrong beat index";
    end;
    assert !seen.free_beat & !seen.open_address "error counted on well-formed traffic";
    assert lane[t] = bus[t] "lane and bus disagree after a well-formed record";
  end;
end;

startstate
begin
  for t: tag_t do
    close(bus[t]);
    close(lane[t]);
  end;
  erroneous := true;
end;

-- well-formed traffic

ruleset t: tag_t; address: address_t; beats: beats_t do
  rule "address"
    !bus[t].open
  ==>
  var
    synced: boolean;
    expected: outcome_t;
    seen: outcome_t;
  begin
    synced := lane[t] = bus[t];
    nothing(expected);
    bus[t].open := true;
    bus[t].address := address;
    bus[t].beats := beats;
    bus[t].done := 0;
    lane_record(t, true, false, address, beats, seen);
    check(t, synced, expected, seen);
  end;

  rule "address and first beat"
    !bus[t].open
  ==>
  var
    synced: boolean;
    expected: outcome_t;
    seen: outcome_t;
  begin
    synced := lane[t] = bus[t];
    nothing(expected);
    expected.cycle := true;
    expected.address := address;
    expected.beats := beats;
    expected.beat := 0;
    bus[t].open := true;
    bus[t].address := address;
    bus[t].beats := beats;
    bus[t].done := 0;
    if beats = 1 then
      close(bus[t]);
    else
      bus[t].done := 1;
    end;
    lane_record(t, true, true, address, beats, seen);
    check(t, synced, expected, seen);
  end;
end;

ruleset t: tag_t do
  rule "beat"
    bus[t].open
  ==>
  var
    synced: boolean;
    expected: outcome_t;
    seen: outcome_t;
  begin
    synced := lane[t] = bus[t];
    nothing(expected);
    expected.cycle := true;
    expected.address := bus[t].address;
    expected.beats := bus[t].beats;
    expected.beat := bus[t].done;
    if bus[t].done + 1 = bus[t].beats then
      close(bus[t]);
    else
      bus[t].done := bus[t].done + 1;
    end;
    lane_record(t, false, true, 0, 1, seen);
    check(t, synced, expected, seen);
  end;
end;

-- erroneous records: the bus did not issue them, so only the lane moves,
-- and the outcome must be the one the specification defines

ruleset t: tag_t; address: address_t; beats: beats_t do
  rule "erroneous address"
    erroneous
  ==>
  var
    was_open: boolean;
    seen: outcome_t;
  begin
    was_open := lane[t].open;
    lane_record(t, true, false, address, beats, seen);
    assert seen.open_address = was_open "address on an open tag not counted";
    assert !seen.cycle & !seen.free_beat "address alone gave a beat";
    assert lane[t].open & lane[t].address = address & lane[t].beats = beats &
           lane[t].done = 0 "address did not replace the tenure";
  end;

  rule "erroneous address and beat"
    erroneous
  ==>
  var
    was_open: boolean;
    seen: outcome_t;
  begin
    was_open := lane[t].open;
    lane_record(t, true, true, address, beats, seen);
    assert seen.open_address = was_open "address on an open tag not counted";
    assert seen.cycle & seen.address = address & seen.beats = beats &
           seen.beat = 0 "beat not the first of the new tenure";
    assert lane[t].open = (beats > 1) "new tenure left in the wrong state";
  end;
end;

ruleset t: tag_t do
  rule "erroneous beat"
    erroneous
  ==>
  var
    before: tenure_t;
    seen: outcome_t;
  begin
    before := lane[t];
    lane_record(t, false, true, 0, 1, seen);
    assert !seen.open_address "beat counted as an address";
    if before.open then
      assert seen.cycle & seen.address = before.address &
             seen.beat = before.done "beat on an open tag lost";
    else
      assert seen.free_beat & !seen.cycle "beat on a free tag not dropped";
      assert lane[t] = before "beat on a free tag changed the tag";
    end;
  end;
end;

rule "erroneous records end"
  erroneous
==>
begin
  erroneous := false;
end;

-- checks

invariant "open tenure within its burst"
  forall t: tag_t do
    (lane[t].open -> lane[t].done < lane[t].beats) &
    (bus[t].open -> bus[t].done < bus[t].beats)
  end;

-- once erroneous records stop, well-formed traffic alone brings every
-- tag back in step with the bus
liveness "recovery"
  !erroneous & forall t: tag_t do lane[t] = bus[t] end;
