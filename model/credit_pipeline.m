-- Announcements, line tokens, credits and the merge of two bank slices into the formatter, cycle by cycle.
-- Left out: data, error flags, abort, single-channel passes and the dma_ stage. A pass has at most
-- three segments of 4 or 6 lanes, timestamps are 0 or 1, and staging holds 9 lanes.

const
  SEGMENTS: 2;
  SLICE1_SEGMENTS: 1;
  TS_MAX: 1;
  DELTA_LIMIT: 1;
  RING_LINES: 2;

  -- Nine lanes is the least that cannot stall: a partial beat of three lanes
  -- stays put while a first credit waits for four lanes and two header lanes
  STAGING_LANES: 9;
  CREDIT_LATENCY: 6;
  LANES: 4;
  MAX_LINES: 2;

type
  slice_t: 0..1;
  seg_t: 0..SEGMENTS-1;
  seg_count_t: 0..SEGMENTS;
  ts_t: 0..TS_MAX;
  seg_lanes_t: 1..MAX_LINES*LANES;
  line_index_t: 0..MAX_LINES-1;
  credited_t: 0..MAX_LINES;
  line_count_t: 0..SEGMENTS*MAX_LINES;
  token_t: 0..RING_LINES;
  lane_count_t: 0..LANES;
  header_t: 0..2;
  space_t: -LANES..STAGING_LANES;
  occupancy_t: 0..STAGING_LANES;
  stage_t: 0..CREDIT_LATENCY;

  -- A slice's event in a cycle: 0 none, 1 a line written, 2 index exhausted,
  -- 3 and up a release of (ts, 4 or 6 lanes)
  event_t: 0..2*(TS_MAX+1)+2;

  segment_t: record
    ts: ts_t;
    lanes: seg_lanes_t;
  end;

  -- seg is for the checks only, the hardware does not carry it
  announce_t: record
    valid: boolean;
    ts: ts_t;
    lanes: seg_lanes_t;
    ended: boolean;
    tag: boolean;
    seg: seg_t;
  end;

  -- A line's identity stands for its data
  line_msg_t: record
    valid: boolean;
    slice: slice_t;
    seg: seg_t;
    line: line_index_t;
  end;

  credit_record_t: record
    valid: boolean;
    slice: slice_t;
    seg: seg_t;
    line: line_index_t;
    lanes: lane_count_t;
    header: header_t;
  end;

  pack_t: record
    valid: boolean;
    slice: slice_t;
    seg: seg_t;
    next_line: credited_t;
  end;

  merge_slot_t: record
    valid: boolean;
    slice: slice_t;
    seg: seg_t;
    lanes: seg_lanes_t;
    header: header_t;
    credited: credited_t;
  end;

  slice_state_t: record
    released: seg_count_t;
    lines_released: line_count_t;
    exhausted: boolean;
    segs: array [seg_t] of segment_t;
    taken: seg_count_t;
    written: line_count_t;
    drained: line_count_t;
    take_in: boolean;
    credit_in: boolean;
    read_out: line_msg_t;
    line_out: line_msg_t;
    ann_out: announce_t;
    avail_out: boolean;
  end;

  flags_t: array [slice_t] of boolean;

var
  slices: array [slice_t] of slice_state_t;

  -- Top spine, one register stage each way
  spine_ann: array [slice_t] of announce_t;
  spine_avail: flags_t;
  spine_take: flags_t;
  spine_credit: flags_t;
  spine_line: line_msg_t;

  -- Formatter
  ann_in: array [slice_t] of announce_t;
  avail_in: flags_t;
  line_in: line_msg_t;
  take_out: flags_t;
  credit_out: flags_t;
  tokens: array [slice_t] of token_t;
  waiting: flags_t;
  take_tag: flags_t;
  current: merge_slot_t;
  following: merge_slot_t;
  merge_done: boolean;
  first_segment: boolean;
  previous_ts: ts_t;
  in_flight: array [stage_t] of credit_record_t;
  space: space_t;
  occupancy: occupancy_t;
  pass_done: boolean;

  -- Checks only
  packing: pack_t;
  streamed: array [slice_t] of seg_count_t;
  last_valid: boolean;
  last_ts: ts_t;
  last_slice: slice_t;


function lines_of(lanes: seg_lanes_t): credited_t;
begin
  return (lanes + LANES - 1) / LANES;
end;

function line_lanes(lanes: seg_lanes_t; line: line_index_t): lane_count_t;
begin
  return line + 1 < lines_of(lanes) ? LANES : lanes - LANES * line;
end;

function event_ts(event: event_t): ts_t;
begin
  return (event - 3) / 2;
end;

function event_lanes(event: event_t): seg_lanes_t;
begin
  return (event - 3) % 2 = 0 ? LANES : LANES + 2;
end;

function line_identity(s: slice_t; n: line_count_t): line_msg_t;
var
  base: line_count_t;
  found: line_msg_t;
begin
  base := 0;
  for k: seg_t do
    if k < slices[s].released then
      if n < base + lines_of(slices[s].segs[k].lanes) then
        found.valid := true;
        found.slice := s;
        found.seg := k;
        found.line := n - base;
        return found;
      endif;
      base := base + lines_of(slices[s].segs[k].lanes);
    endif;
  endfor;
  error "line beyond the released segments";
  return found;
end;

function event_allowed(s: slice_t; event: event_t): boolean;
begin
  alias sl: slices[s] do
    if event = 0 then
      return true;
    elsif event = 1 then
      return sl.written < sl.lines_released & sl.written - sl.drained < RING_LINES;
    elsif event = 2 then
      return !sl.exhausted;
    else
      return !sl.exhausted & sl.released < (s = 0 ? SEGMENTS : SLICE1_SEGMENTS)
           & (sl.released = 0 | sl.segs[sl.released - 1].ts <= event_ts(event));
    endif;
  endalias;
end;

procedure clear_line(var msg: line_msg_t);
begin
  undefine msg;
  msg.valid := false;
end;

procedure clear_slot(var slot: merge_slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure reset_pass();
begin
  undefine slices;
  for s: slice_t do
    alias sl: slices[s] do
      sl.released := 0;
      sl.lines_released := 0;
      sl.exhausted := false;
      sl.taken := 0;
      sl.written := 0;
      sl.drained := 0;
      sl.take_in := false;
      sl.credit_in := false;
      clear_line(sl.read_out);
      clear_line(sl.line_out);
      sl.ann_out.valid := false;
      sl.ann_out.ended := false;
      sl.ann_out.tag := false;
      sl.avail_out := false;
    endalias;

    spine_ann[s] := slices[s].ann_out;
    spine_avail[s] := false;
    spine_take[s] := false;
    spine_credit[s] := false;
    ann_in[s] := slices[s].ann_out;
    avail_in[s] := false;
    take_out[s] := false;
    credit_out[s] := false;
    tokens[s] := 0;
    waiting[s] := false;
    undefine take_tag[s];
    streamed[s] := 0;
  endfor;
  clear_line(spine_line);
  clear_line(line_in);

  clear_slot(current);
  clear_slot(following);
  merge_done := false;
  first_segment := true;
  undefine previous_ts;
  for k: stage_t do
    undefine in_flight[k];
    in_flight[k].valid := false;
  endfor;
  space := STAGING_LANES;
  occupancy := 0;
  pass_done := false;

  undefine packing;
  packing.valid := false;
  last_valid := false;
  undefine last_ts;
  undefine last_slice;
end;


-- A line reaches the packer: check it against its credit and the segment being packed
procedure land(expected: credit_record_t);
var
  ts: ts_t;
  filled: 0..STAGING_LANES+2*LANES;
begin
  if line_in.slice != expected.slice | line_in.seg != expected.seg | line_in.line != expected.line then
    error "line is not the one its credit was issued for";
  endif;

  if expected.line = 0 then
    if packing.valid & packing.next_line != lines_of(slices[packing.slice].segs[packing.seg].lanes) then
      error "segment starts inside another segment";
    endif;
    if expected.seg != streamed[expected.slice] then
      error "a slice's segments leave out of their release order";
    endif;
    ts := slices[expected.slice].segs[expected.seg].ts;
    if last_valid & (ts < last_ts | (ts = last_ts & expected.slice < last_slice)) then
      error "segments leave out of timestamp order";
    endif;
    last_valid := true;
    last_ts := ts;
    last_slice := expected.slice;
    streamed[expected.slice] := streamed[expected.slice] + 1;
    packing.valid := true;
    packing.slice := expected.slice;
    packing.seg := expected.seg;
    packing.next_line := 0;
  elsif !packing.valid | packing.slice != expected.slice | packing.seg != expected.seg
        | packing.next_line != expected.line then
    error "line lands inside another segment";
  endif;
  packing.next_line := packing.next_line + 1;

  filled := occupancy + expected.lanes + expected.header;
  if filled > STAGING_LANES then
    error "staging space overflows";
  endif;
  occupancy := filled;
end;

procedure formatter_cycle(ready: boolean; var take: flags_t; var credit: flags_t);
var
  arriving: credit_record_t;
  header: header_t;
  lanes: lane_count_t;
  all_ready: boolean;
  all_ended: boolean;
  found: boolean;
  pick: slice_t;
  quiet: boolean;
begin
  for s: slice_t do
    take[s] := false;
    credit[s] := false;
  endfor;

  -- Line tokens
  for s: slice_t do
    if avail_in[s] then
      if tokens[s] = RING_LINES then
        error "more line tokens than return-buffer lines";
      endif;
      tokens[s] := tokens[s] + 1;
    endif;
  endfor;

  -- Lines arrive exactly CREDIT_LATENCY edges after their credit
  arriving := in_flight[CREDIT_LATENCY];
  if line_in.valid & !arriving.valid then
    error "line arrives with no credit due";
  endif;
  if arriving.valid & !line_in.valid then
    error "credited line does not arrive in time";
  endif;
  if arriving.valid then
    land(arriving);
  endif;
  for k := CREDIT_LATENCY to 1 by -1 do
    in_flight[k] := in_flight[k - 1];
  endfor;
  undefine in_flight[0];
  in_flight[0].valid := false;

  -- Output beat, and the tlast beat once every credited line has landed
  quiet := true;
  for k: stage_t do
    if in_flight[k].valid then
      quiet := false;
    endif;
  endfor;
  if ready & occupancy >= LANES then
    occupancy := occupancy - LANES;
    space := space + LANES;
  elsif ready & merge_done & quiet then
    space := space + occupancy;
    occupancy := 0;
    if space != STAGING_LANES then
      error "staging space leaked over the pass";
    endif;
    for s: slice_t do
      if streamed[s] != slices[s].released then
        error "pass ended with a released segment not sent";
      endif;
    endfor;
    pass_done := true;
  endif;

  -- Announcements are ignored after a take until the tag changes
  for s: slice_t do
    if waiting[s] & ann_in[s].tag != take_tag[s] then
      waiting[s] := false;
      undefine take_tag[s];
    endif;
  endfor;

  -- Credits for the segment on the stream
  if !current.valid & following.valid then
    current := following;
    clear_slot(following);
  endif;
  if current.valid & tokens[current.slice] > 0 then
    header := current.credited = 0 ? current.header : 0;
    lanes := line_lanes(current.lanes, current.credited);
    if space >= LANES + header then
      credit[current.slice] := true;
      tokens[current.slice] := tokens[current.slice] - 1;
      space := space - lanes - header;
      in_flight[0].valid := true;
      in_flight[0].slice := current.slice;
      in_flight[0].seg := current.seg;
      in_flight[0].line := current.credited;
      in_flight[0].lanes := lanes;
      in_flight[0].header := header;
      current.credited := current.credited + 1;
      if current.credited = lines_of(current.lanes) then
        current := following;
        clear_slot(following);
      endif;
    endif;
  endif;

  -- Merge: smallest timestamp, lower slice on a tie, once every slice shows a head or its end
  if !following.valid & !merge_done then
    all_ready := true;
    all_ended := true;
    found := false;
    for s: slice_t do
      if waiting[s] | !(ann_in[s].valid | ann_in[s].ended) then
        all_ready := false;
      endif;
      if waiting[s] | !ann_in[s].ended then
        all_ended := false;
      endif;
      if !waiting[s] & ann_in[s].valid then
        if !found then
          found := true;
          pick := s;
        elsif ann_in[s].ts < ann_in[pick].ts then
          pick := s;
        endif;
      endif;
    endfor;

    if all_ready & found then
      take[pick] := true;
      waiting[pick] := true;
      take_tag[pick] := ann_in[pick].tag;
      header := (first_segment | ann_in[pick].ts - previous_ts >= DELTA_LIMIT) ? 2 : 1;
      first_segment := false;
      previous_ts := ann_in[pick].ts;
      following.valid := true;
      following.slice := pick;
      following.seg := ann_in[pick].seg;
      following.lanes := ann_in[pick].lanes;
      following.header := header;
      following.credited := 0;
      if !current.valid then
        current := following;
        clear_slot(following);
      endif;
    elsif all_ended & !current.valid then
      merge_done := true;
    endif;
  endif;
end;

procedure slice_cycle(s: slice_t; event: event_t);
var
  tag: boolean;
begin
  alias sl: slices[s] do
    if sl.take_in then
      if sl.taken >= sl.released then
        error "take with no segment announced";
      endif;
      sl.taken := sl.taken + 1;
    endif;

    if event = 2 then
      sl.exhausted := true;
    elsif event >= 3 then
      sl.segs[sl.released].ts := event_ts(event);
      sl.segs[sl.released].lanes := event_lanes(event);
      sl.released := sl.released + 1;
      sl.lines_released := sl.lines_released + lines_of(event_lanes(event));
    endif;

    -- Drain read in the cycle after the credit is captured, then the output flop
    sl.line_out := sl.read_out;
    if sl.credit_in then
      if sl.drained >= sl.written then
        error "credit for a line that was never announced available";
      endif;
      sl.read_out := line_identity(s, sl.drained);
      sl.drained := sl.drained + 1;
    else
      clear_line(sl.read_out);
    endif;

    if event = 1 then
      sl.written := sl.written + 1;
    endif;
    sl.avail_out := event = 1;

    -- The tag toggles with the first output that shows the state after a take
    tag := sl.ann_out.tag;
    undefine sl.ann_out;
    sl.ann_out.tag := sl.take_in ? !tag : tag;
    sl.ann_out.valid := sl.taken < sl.released;
    sl.ann_out.ended := sl.exhausted & sl.taken = sl.released;
    if sl.ann_out.valid then
      sl.ann_out.ts := sl.segs[sl.taken].ts;
      sl.ann_out.lanes := sl.segs[sl.taken].lanes;
      sl.ann_out.seg := sl.taken;
    endif;
  endalias;
end;


startstate "start of a pass"
begin
  reset_pass();
endstartstate;

rule "next pass"
  pass_done
==>
begin
  reset_pass();
endrule;

ruleset event0: event_t; event1: event_t; ready: boolean do
  rule "clock edge"
    !pass_done & event_allowed(0, event0) & event_allowed(1, event1)
  ==>
  var
    take: flags_t;
    credit: flags_t;
  begin
    -- Every register reads its source before the source is updated
    formatter_cycle(ready, take, credit);

    for s: slice_t do
      ann_in[s] := spine_ann[s];
      avail_in[s] := spine_avail[s];
    endfor;
    line_in := spine_line;

    if slices[0].line_out.valid & slices[1].line_out.valid then
      error "two slices drive the merged line bus in one cycle";
    endif;
    spine_line := slices[0].line_out.valid ? slices[0].line_out : slices[1].line_out;
    for s: slice_t do
      spine_ann[s] := slices[s].ann_out;
      spine_avail[s] := slices[s].avail_out;
    endfor;

    slice_cycle(0, event0);
    slice_cycle(1, event1);

    for s: slice_t do
      slices[s].take_in := spine_take[s];
      slices[s].credit_in := spine_credit[s];
      spine_take[s] := take_out[s];
      spine_credit[s] := credit_out[s];
      take_out[s] := take[s];
      credit_out[s] := credit[s];
    endfor;
  endrule;
endruleset;


invariant "credits and staging stay within the staging space"
  space >= 0 & space + occupancy <= STAGING_LANES;
