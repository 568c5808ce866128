-- One bank slice's read messages: planner, scheduler, controller and return buffer, with 3 IDs and 6 lines.
-- Left out: row and age rules (any queued read may issue), error responses, credits (a complete head
-- line drains at any time), rready, and more than one descriptor read in flight.

const
  READ_IDS: 3;
  RING_LINES: 6;
  MAX_READ_LINES: 3;
  LINE_TAGS: 12;
  DESC_BEATS: 1;
  R_DEPTH: 2;

type
  data_id_t: 0..READ_IDS-1;
  read_id_t: 0..READ_IDS;
  line_t: 0..RING_LINES-1;
  fill_t: 0..RING_LINES;
  tag_t: 0..LINE_TAGS-1;
  lines_t: 1..MAX_READ_LINES;
  beat_count_t: 0..2*MAX_READ_LINES;
  half_t: 0..1;
  depth_t: 0..R_DEPTH;

  slot_state_t: enum { FREE, QUEUED, ISSUED };

  -- Slice's table, one entry per read ID
  slot_t: record
    state: slot_state_t;
    first: line_t;
    tag: tag_t;
    lines: lines_t;
    beats: beat_count_t;
  end;

  -- Beat data is the sequence number of the line that it was read for, and its half
  half_data_t: record
    tag: tag_t;
    half: half_t;
  end;

  ring_line_t: record
    reserved: boolean;
    expect: tag_t;
    written: array [half_t] of boolean;
    data: array [half_t] of half_data_t;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
    beats: beat_count_t;
  end;

  beat_t: record
    id: read_id_t;
    data: half_data_t;
    last: boolean;
  end;

var
  -- Planner and scheduler
  slot: array [data_id_t] of slot_t;
  next_id: data_id_t;
  reserve_line: line_t;
  reserve_tag: tag_t;
  desc_busy: boolean;
  desc_beats: beat_count_t;

  -- Return buffer
  ring: array [line_t] of ring_line_t;
  ring_fill: fill_t;
  drain_line: line_t;
  drain_tag: tag_t;
  pair_valid: boolean;
  pair_id: data_id_t;
  pair_data: half_data_t;

  -- Controller, indexed by ID, READ_IDS standing for the descriptor ID
  accepted: array [read_id_t] of request_t;
  returning: boolean;
  return_id: read_id_t;
  return_beat: beat_count_t;

  -- R beats in flight, oldest first
  r_queue: array [0..R_DEPTH-1] of beat_t;
  r_count: depth_t;


procedure accept(id: read_id_t; tag: tag_t; beats: beat_count_t);
begin
  if accepted[id].valid then
    error "read ID reused while its read is outstanding";
  endif;
  accepted[id].valid := true;
  accepted[id].tag := tag;
  accepted[id].beats := beats;
end;

procedure write_half(line: line_t; half: half_t; data: half_data_t);
begin
  if !ring[line].reserved then
    error "beat written to a line that is not reserved";
  endif;
  if ring[line].written[half] then
    error "line half written twice before drain";
  endif;
  ring[line].written[half] := true;
  ring[line].data[half] := data;
end;

procedure take_data_beat(beat: beat_t);
var
  beat_index: beat_count_t;
  line: line_t;
begin
  alias entry: slot[beat.id] do
    if entry.state != ISSUED then
      error "R beat for an ID with no read issued";
    endif;
    beat_index := entry.beats;
    if beat.last != (beat_index = 2 * entry.lines - 1) then
      error "rlast on the wrong beat";
    endif;

    -- Pair the two beats of a line, then write both halves at once
    if beat_index % 2 = 0 then
      if pair_valid then
        error "line started while another line is half paired";
      endif;
      pair_valid := true;
      pair_id := beat.id;
      pair_data := beat.data;
    else
      if !pair_valid | pair_id != beat.id then
        error "second beat of a line from another read";
      endif;
      line := (entry.first + beat_index / 2) % RING_LINES;
      write_half(line, 0, pair_data);
      write_half(line, 1, beat.data);
      pair_valid := false;
      undefine pair_id;
      undefine pair_data;
    endif;

    entry.beats := beat_index + 1;
    if beat.last then
      undefine entry;
      entry.state := FREE;
    endif;
  endalias;
end;

procedure take_desc_beat(beat: beat_t);
begin
  if !desc_busy then
    error "descriptor beat with no descriptor read";
  endif;
  if pair_valid then
    error "descriptor beat inside a data line";
  endif;
  desc_beats := desc_beats + 1;
  if beat.last != (desc_beats = DESC_BEATS) then
    error "rlast on the wrong descriptor beat";
  endif;
  if beat.last then
    desc_busy := false;
    undefine desc_beats;
  endif;
end;

function reserved_lines(): fill_t;
var
  count: fill_t;
begin
  count := 0;
  for line: line_t do
    if ring[line].reserved then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- A line that a read has reserved and not yet written
function pending(id: data_id_t; line: line_t): boolean;
var
  offset: 0..RING_LINES-1;
begin
  if slot[id].state = FREE then
    return false;
  endif;
  offset := (line - slot[id].first + RING_LINES) % RING_LINES;
  return offset >= slot[id].beats / 2 & offset < slot[id].lines;
end;


startstate "reset"
begin
  undefine slot;
  for id: data_id_t do
    slot[id].state := FREE;
  endfor;
  next_id := 0;
  reserve_line := 0;
  reserve_tag := 0;
  desc_busy := false;
  undefine desc_beats;

  undefine ring;
  for line: line_t do
    ring[line].reserved := false;
    ring[line].written[0] := false;
    ring[line].written[1] := false;
  endfor;
  ring_fill := 0;
  drain_line := 0;
  drain_tag := 0;
  pair_valid := false;
  undefine pair_id;
  undefine pair_data;

  undefine accepted;
  for id: read_id_t do
    accepted[id].valid := false;
  endfor;
  returning := false;
  undefine return_id;
  undefine return_beat;

  undefine r_queue;
  r_count := 0;
endstartstate;


-- Planner: reserves lines in ring order and takes the next ID in turn
ruleset lines: lines_t do
  rule "plan read"
    slot[next_id].state = FREE & ring_fill + lines <= RING_LINES
  ==>
  begin
    for k := 0 to lines - 1 do
      alias entry: ring[(reserve_line + k) % RING_LINES] do
        if entry.reserved then
          error "line reserved twice";
        endif;
        entry.reserved := true;
        entry.expect := (reserve_tag + k) % LINE_TAGS;
      endalias;
    endfor;
    slot[next_id].state := QUEUED;
    slot[next_id].first := reserve_line;
    slot[next_id].tag := reserve_tag;
    slot[next_id].lines := lines;
    slot[next_id].beats := 0;
    ring_fill := ring_fill + lines;
    reserve_line := (reserve_line + lines) % RING_LINES;
    reserve_tag := (reserve_tag + lines) % LINE_TAGS;
    next_id := (next_id + 1) % READ_IDS;
  endrule;
endruleset;

-- Scheduler: any queued read may be the one whose row is open
ruleset id: data_id_t do
  rule "issue read"
    slot[id].state = QUEUED
  ==>
  begin
    slot[id].state := ISSUED;
    accept(id, slot[id].tag, 2 * slot[id].lines);
  endrule;
endruleset;

rule "fetch descriptors"
  !desc_busy
==>
begin
  desc_busy := true;
  desc_beats := 0;
  accept(READ_IDS, 0, DESC_BEATS);
endrule;

-- Controller: any accepted read may return next, its beats back to back
ruleset id: read_id_t do
  rule "controller starts read"
    !returning & accepted[id].valid
  ==>
  begin
    returning := true;
    return_id := id;
    return_beat := 0;
  endrule;
endruleset;

rule "controller sends beat"
  returning & r_count < R_DEPTH
==>
var
  beat: beat_t;
begin
  alias request: accepted[return_id] do
    beat.id := return_id;
    beat.data.tag := (request.tag + return_beat / 2) % LINE_TAGS;
    beat.data.half := return_beat % 2;
    beat.last := return_beat = request.beats - 1;
    r_queue[r_count] := beat;
    r_count := r_count + 1;
    return_beat := return_beat + 1;
    if beat.last then
      undefine request;
      request.valid := false;
      returning := false;
      undefine return_id;
      undefine return_beat;
    endif;
  endalias;
endrule;

-- Return buffer: takes the oldest beat whenever rready is high
rule "slice takes beat"
  r_count > 0
==>
var
  beat: beat_t;
begin
  beat := r_queue[0];
  for k := 1 to R_DEPTH - 1 do
    r_queue[k - 1] := r_queue[k];
  endfor;
  undefine r_queue[R_DEPTH - 1];
  r_count := r_count - 1;
  if beat.id = READ_IDS then
    take_desc_beat(beat);
  else
    take_data_beat(beat);
  endif;
endrule;

rule "drain line"
  ring[drain_line].reserved & ring[drain_line].written[0] & ring[drain_line].written[1]
==>
begin
  alias entry: ring[drain_line] do
    if entry.expect != drain_tag then
      error "line drained out of order";
    endif;
    for half: half_t do
      if entry.data[half].tag != entry.expect | entry.data[half].half != half then
        error "drained line holds another line's data";
      endif;
    endfor;
    undefine entry;
    entry.reserved := false;
    entry.written[0] := false;
    entry.written[1] := false;
  endalias;
  ring_fill := ring_fill - 1;
  drain_line := (drain_line + 1) % RING_LINES;
  drain_tag := (drain_tag + 1) % LINE_TAGS;
endrule;


invariant "reserved lines match the fill count"
  ring_fill = reserved_lines();

invariant "no line is pending for two reads"
  forall line: line_t do forall a: data_id_t do forall b: data_id_t do
    (a != b) -> !(pending(a, line) & pending(b, line))
  endforall endforall endforall;

invariant "a pending line is reserved and not written"
  forall id: data_id_t do forall line: line_t do
    pending(id, line) -> ring[line].reserved & !ring[line].written[1]
  endforall endforall;

liveness "the return buffer can always empty"
  ring_fill = 0;

liveness "every read ID can become free"
  forall id: data_id_t do slot[id].state = FREE endforall;
