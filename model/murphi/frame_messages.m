const
  LANES: 2;
  DESTS: 2;
  TAGS: 4;
  HALF: 2;
  QUARTERS: 4;
  COPIES: 1;
  SORTER: 2;
  PORT_DEPTH: 1;
  HELD: 0;

type
  lane_t: 0..LANES-1;
  dest_t: 0..DESTS-1;
  tag_t: 0..TAGS-1;
  quarter_t: 0..QUARTERS-1;
  copies_t: 0..COPIES;
  outcome_t: enum {PASS, FAIL, LOST};
  quarter_state_t: enum {FREE, OPEN, CLOSED};
  message_kind_t: enum {COPY, MARKER, DEADLINE, WORD, TRAILER};

  message_t: record
    kind: message_kind_t;
    lane: lane_t;
    tag: tag_t;
    dest: array[dest_t] of boolean;
    ok: boolean;
    good: boolean;
    kept: 0..SORTER;
    count: tag_t;
    dropped: boolean;
  end;

  lane_rec_t: record
    next: tag_t;
    active: boolean;
    outcome: outcome_t;
    sent: copies_t;
  end;

  port_t: record
    count: 0..PORT_DEPTH;
    entry: array[0..PORT_DEPTH-1] of message_t;
    pointer: array[dest_t] of 0..PORT_DEPTH;
  end;

  -- the kept set of a frame: copies per lane and the check result those copies came with
  kept_t: record
    copies: array[lane_t] of copies_t;
    good: array[lane_t] of boolean;
  end;

  quarter_rec_t: record
    state: quarter_state_t;
    tag: tag_t;
    kept: kept_t;
  end;

  dest_rec_t: record
    open: tag_t;
    dropped: boolean;
    quarter: quarter_t;
    ended: array[lane_t] of boolean;
    passed: array[lane_t] of boolean;
    sorter: kept_t;
    alloc: quarter_t;
    read: quarter_t;
    ring: array[quarter_t] of quarter_rec_t;
    record_valid: boolean;
    record_first: tag_t;
    record_count: tag_t;
    read_lane: 0..LANES;
    read_copy: copies_t;
    deadline_valid: boolean;
    deadline: message_t;
    link_valid: boolean;
    link: message_t;
    expect: tag_t;
    seen: 0..SORTER;
  end;

var
  bx: tag_t;
  phase_passed: boolean;
  enable: array[lane_t] of boolean;
  lane: array[lane_t] of lane_rec_t;
  port: array[lane_t] of port_t;
  dest: array[dest_t] of dest_rec_t;

function tag_add(t: tag_t; n: 0..TAGS): tag_t;
begin
  return (t + n) % TAGS;
end;

function tag_distance(first: tag_t; second: tag_t): tag_t;
begin
  return (second + TAGS - first) % TAGS;
end;

function is_older(tag: tag_t; frame: tag_t): boolean;
begin
  return tag_distance(tag, frame) >= 1 & tag_distance(tag, frame) <= HALF;
end;

function kept_total(k: kept_t): 0..LANES*COPIES;
var total: 0..LANES*COPIES;
begin
  total := 0;
  for l: lane_t do
    total := total + k.copies[l];
  end;
  return total;
end;

procedure clear_kept(var k: kept_t);
begin
  for l: lane_t do
    k.copies[l] := 0;
    undefine k.good[l];
  end;
end;

-- whether lane port l lets destination d take its next item

function offered(l: lane_t; d: dest_t): boolean;
var item: message_t;
begin
  if port[l].pointer[d] >= port[l].count then
    return false;
  end;
  item := port[l].entry[port[l].pointer[d]];
  if !enable[l] | (item.kind = COPY & !item.dest[d]) then
    return true;
  end;
  return item.tag = dest[d].open | is_older(item.tag, dest[d].open);
end;

procedure pass_item(l: lane_t; d: dest_t);
var freed: boolean;
begin
  port[l].pointer[d] := port[l].pointer[d] + 1;
  freed := true;
  for e: dest_t do
    if port[l].pointer[e] = 0 then
      freed := false;
    end;
  end;
  if freed then
    for i: 0..PORT_DEPTH-1 do
      if i < PORT_DEPTH-1 then
        port[l].entry[i] := port[l].entry[i+1];
      end;
    end;
    undefine port[l].entry[PORT_DEPTH-1];
    port[l].count := port[l].count - 1;
    for e: dest_t do
      port[l].pointer[e] := port[l].pointer[e] - 1;
    end;
  end;
end;

-- close of the open frame and open of the next one

procedure close_frame(d: dest_t);
begin
  alias dd: dest[d] do
    if dd.dropped then
      if dd.record_valid then
        dd.record_count := tag_add(dd.record_count, 1);
      else
        dd.record_valid := true;
        dd.record_first := dd.open;
        dd.record_count := 1;
      end;
    else
      assert dd.ring[dd.quarter].state = OPEN "closing a quarter the frame does not own";
      dd.ring[dd.quarter].state := CLOSED;
      dd.ring[dd.quarter].tag := dd.open;
      dd.ring[dd.quarter].kept := dd.sorter;
      for l: lane_t do
        if !dd.passed[l] then
          dd.ring[dd.quarter].kept.copies[l] := 0;
          undefine dd.ring[dd.quarter].kept.good[l];
        end;
      end;
    end;

    dd.open := tag_add(dd.open, 1);
    clear_kept(dd.sorter);
    for l: lane_t do
      dd.ended[l] := false;
      dd.passed[l] := false;
    end;
    if dd.ring[dd.alloc].state = FREE & !dd.record_valid then
      dd.dropped := false;
      dd.quarter := dd.alloc;
      dd.ring[dd.alloc].state := OPEN;
      dd.alloc := (dd.alloc + 1) % QUARTERS;
    else
      dd.dropped := true;
      undefine dd.quarter;
    end;
  end;
end;

function all_ended(d: dest_t): boolean;
var any: boolean;
begin
  any := false;
  for l: lane_t do
    if enable[l] then
      any := true;
      if !dest[d].ended[l] then
        return false;
      end;
    end;
  end;
  return any;
end;

-- readout of destination d puts its next word on the link

procedure send_word(d: dest_t);
var q: quarter_t;
begin
  alias dd: dest[d] do
    q := dd.read;
    undefine dd.link;
    if dd.ring[q].state = CLOSED then
      while dd.read_lane < LANES & dd.read_copy >= dd.ring[q].kept.copies[dd.read_lane] do
        dd.read_lane := dd.read_lane + 1;
        dd.read_copy := 0;
      end;
      if dd.read_lane < LANES then
        dd.link.kind := WORD;
        dd.link.lane := dd.read_lane;
        dd.link.tag := dd.ring[q].tag;
        dd.link.good := dd.ring[q].kept.good[dd.read_lane];
        dd.read_copy := dd.read_copy + 1;
      else
        dd.link.kind := TRAILER;
        dd.link.tag := dd.ring[q].tag;
        dd.link.kept := kept_total(dd.ring[q].kept);
        dd.link.count := 1;
        dd.link.dropped := false;
        dd.ring[q].state := FREE;
        undefine dd.ring[q].tag;
        undefine dd.ring[q].kept;
        dd.read := (dd.read + 1) % QUARTERS;
        dd.read_lane := 0;
        dd.read_copy := 0;
      end;
    else
      dd.link.kind := TRAILER;
      dd.link.tag := dd.record_first;
      dd.link.kept := 0;
      dd.link.count := dd.record_count;
      dd.link.dropped := true;
      dd.record_valid := false;
      undefine dd.record_first;
      undefine dd.record_count;
    end;
    dd.link_valid := true;
  end;
end;

-- the transmitter of destination d takes the word on the link

procedure transmit(d: dest_t);
begin
  alias dd: dest[d] do
    switch dd.link.kind
    case WORD:
      if dd.link.tag != dd.expect then
        error "copy sent with the trailer of another frame";
      end;
      if !dd.link.good then
        error "copy sent from a lane that did not pass its check";
      end;
      dd.seen := dd.seen + 1;
    case TRAILER:
      if dd.link.tag != dd.expect then
        error "trailer out of frame order";
      end;
      if dd.link.kept != dd.seen then
        error "trailer kept count differs from the copies sent";
      end;
      dd.expect := tag_add(dd.link.tag, dd.link.count);
      dd.seen := 0;
    else
      error "link carries a message the transmitter does not expect";
    end;
    dd.link_valid := false;
    undefine dd.link;
  end;
end;

-- every destination but the held one has its link ready at all times, so its readout drains at close
procedure drain(d: dest_t);
begin
  while dest[d].ring[dest[d].read].state = CLOSED | dest[d].record_valid do
    send_word(d);
    transmit(d);
  end;
end;

procedure close_and_drain(d: dest_t);
begin
  close_frame(d);
  if d != HELD then
    drain(d);
  end;
end;

-- destination d takes the item that lane port l offers it

procedure receive_item(l: lane_t; d: dest_t);
var item: message_t;
begin
  item := port[l].entry[port[l].pointer[d]];
  alias dd: dest[d] do
    if !enable[l] then
      -- a disabled lane is skipped whatever it holds
    elsif is_older(item.tag, dd.open) then
      -- a copy or marker of a closed frame is passed and its copy counted dropped
    else
      switch item.kind
      case COPY:
        if !item.dest[d] then
        elsif dd.ended[l] then
          error "copy after the end marker of its frame";
        elsif item.tag != dd.open then
          error "copy of a frame that is not open";
        elsif !dd.dropped & kept_total(dd.sorter) < SORTER then
          dd.sorter.copies[l] := dd.sorter.copies[l] + 1;
          dd.sorter.good[l] := item.good;
        end;
      case MARKER:
        if dd.ended[l] then
          error "second end marker for one frame";
        elsif item.tag != dd.open then
          error "end marker of a frame that is not open";
        else
          dd.ended[l] := true;
          dd.passed[l] := item.ok;
        end;
      else
        error "lane port holds a message it cannot carry";
      end;
    end;
  end;
  pass_item(l, d);
  if all_ended(d) then
    close_and_drain(d);
  end;
end;

-- destination d takes the deadline the timer sent it

procedure receive_deadline(d: dest_t);
begin
  alias dd: dest[d] do
    switch dd.deadline.kind
    case DEADLINE:
      if dd.deadline.tag = dd.open then
        close_and_drain(d);
      elsif is_older(dd.deadline.tag, dd.open) then
        -- the frame closed early, when every enabled lane had ended it
      else
        error "deadline of a frame that is not open yet";
      end;
    else
      error "timer channel holds a message it cannot carry";
    end;
    dd.deadline_valid := false;
    undefine dd.deadline;
  end;
end;

startstate
begin
  bx := 1;
  phase_passed := false;
  for l: lane_t do
    enable[l] := true;
    lane[l].next := 1;
    lane[l].active := false;
    undefine lane[l].outcome;
    lane[l].sent := 0;
    port[l].count := 0;
    undefine port[l].entry;
    for d: dest_t do
      port[l].pointer[d] := 0;
    end;
  end;
  for d: dest_t do
    undefine dest[d];
    dest[d].open := 1;
    dest[d].dropped := false;
    dest[d].quarter := 0;
    for l: lane_t do
      dest[d].ended[l] := false;
      dest[d].passed[l] := false;
    end;
    clear_kept(dest[d].sorter);
    for q: quarter_t do
      dest[d].ring[q].state := FREE;
    end;
    dest[d].ring[0].state := OPEN;
    dest[d].alloc := 1;
    dest[d].read := 0;
    dest[d].record_valid := false;
    dest[d].read_lane := 0;
    dest[d].read_copy := 0;
    dest[d].deadline_valid := false;
    dest[d].link_valid := false;
    dest[d].expect := 1;
    dest[d].seen := 0;
  end;
end;

-- lanes: start a frame with its outcome, send copies in order, then the end marker

ruleset l: lane_t; outcome: outcome_t do
  rule "lane starts a frame"
    !lane[l].active & (lane[l].next = bx | lane[l].next = tag_add(bx, TAGS-1))
  ==>
  begin
    lane[l].active := true;
    lane[l].outcome := outcome;
    lane[l].sent := 0;
  end;
end;

ruleset l: lane_t; mask: 1..3 do
  rule "lane sends a copy"
    lane[l].active & lane[l].sent < COPIES & port[l].count < PORT_DEPTH
  ==>
  begin
    alias item: port[l].entry[port[l].count] do
      item.kind := COPY;
      item.lane := l;
      item.tag := lane[l].next;
      for d: dest_t do
        item.dest[d] := (mask / (d + 1)) % 2 = 1;
      end;
      item.good := lane[l].outcome = PASS;
    end;
    port[l].count := port[l].count + 1;
    lane[l].sent := lane[l].sent + 1;
  end;
end;

ruleset l: lane_t do
  rule "lane ends a frame"
    lane[l].active & (port[l].count < PORT_DEPTH | lane[l].outcome = LOST)
  ==>
  begin
    if lane[l].outcome != LOST then
      alias item: port[l].entry[port[l].count] do
        item.kind := MARKER;
        item.lane := l;
        item.tag := lane[l].next;
        for d: dest_t do
          item.dest[d] := false;
        end;
        item.ok := lane[l].outcome = PASS;
        item.good := lane[l].outcome = PASS;
      end;
      port[l].count := port[l].count + 1;
    end;
    lane[l].active := false;
    undefine lane[l].outcome;
    lane[l].sent := 0;
    lane[l].next := tag_add(lane[l].next, 1);
  end;
end;

-- lane ports and destinations

ruleset l: lane_t; d: dest_t do
  rule "destination takes an item from a lane port"
    offered(l, d)
  ==>
  begin
    receive_item(l, d);
  end;
end;

ruleset d: dest_t do
  rule "destination takes its deadline"
    dest[d].deadline_valid
  ==>
  begin
    receive_deadline(d);
  end;

  rule "readout sends a word"
    !dest[d].link_valid &
    (dest[d].ring[dest[d].read].state = CLOSED | dest[d].record_valid)
  ==>
  begin
    send_word(d);
  end;

  rule "transmitter takes a word"
    dest[d].link_valid
  ==>
  begin
    transmit(d);
  end;
end;

-- bunch timer: the deadline of the previous crossing's frame, then the next strobe

rule "deadline phase reached"
  !phase_passed
==>
begin
  phase_passed := true;
  for d: dest_t do
    if dest[d].deadline_valid then
      error "deadline sent before the previous one was taken";
    end;
    dest[d].deadline_valid := true;
    dest[d].deadline.kind := DEADLINE;
    dest[d].deadline.tag := tag_add(bx, TAGS-1);
  end;
end;

rule "bunch strobe"
  phase_passed &
  forall d: dest_t do !dest[d].deadline_valid end &
  forall l: lane_t do
    !(lane[l].active & lane[l].next = tag_add(bx, TAGS-1)) &
    forall i: 0..PORT_DEPTH-1 do
      i >= port[l].count | port[l].entry[i].tag != tag_add(bx, TAGS-1)
    end
  end
==>
begin
  for l: lane_t do
    if !lane[l].active & lane[l].next = tag_add(bx, TAGS-1) then
      lane[l].next := bx;
    end;
  end;
  bx := tag_add(bx, 1);
  phase_passed := false;
end;

-- configuration write of CONTROL.lane_enable

ruleset l: lane_t do
  rule "lane enable toggles"
    true
  ==>
  begin
    enable[l] := !enable[l];
    for d: dest_t do
      if all_ended(d) then
        close_and_drain(d);
      end;
    end;
  end;
end;

invariant "quarter ownership"
  forall d: dest_t do
    forall q: quarter_t do
      (dest[d].ring[q].state = OPEN) = (!dest[d].dropped & dest[d].quarter = q)
    end
  end;

invariant "a dropped-run record waits only behind a dropped frame"
  forall d: dest_t do
    dest[d].record_valid -> dest[d].dropped
  end;

invariant "open frame stays within one crossing of the timer"
  forall d: dest_t do
    tag_distance(bx, dest[d].open) <= 1 | tag_distance(dest[d].open, bx) <= 1
  end;

liveness "readout drains"
  forall d: dest_t do
    !dest[d].record_valid & !dest[d].link_valid &
    forall q: quarter_t do dest[d].ring[q].state != CLOSED end
  end;
