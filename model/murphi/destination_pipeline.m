const
  LANES: 2;
  DESTS: 2;
  TAGS: 4;
  HALF: 2;
  QUARTERS: 2;
  SLOTS: 2;
  SORTER: 2;
  PORT_DEPTH: 2;
  HELD: 0;
  COPIES: 1;

type
  lane_t: 0..LANES-1;
  dest_t: 0..DESTS-1;
  tag_t: 0..TAGS-1;
  quarter_t: 0..QUARTERS-1;
  slot_t: 0..SLOTS-1;
  seg_t: 0..COPIES-1;
  outcome_t: enum {PASS, FAIL, LOST};
  timer_event_t: enum {NONE, PULSE, STROBE};
  quarter_state_t: enum {FREE, OPEN, CLOSED};
  action_t: 0..9;
  actions_t: array[lane_t] of action_t;

  -- a lane port entry; good is the lane's check result as known to the lane, kept for the data check only
  item_t: record
    marker: boolean;
    tag: tag_t;
    dest: array[dest_t] of boolean;
    seg: seg_t;
    ok: boolean;
    good: boolean;
  end;

  lane_rec_t: record
    next: tag_t;
    active: boolean;
    outcome: outcome_t;
    sent: 0..COPIES;
  end;

  port_t: record
    count: 0..PORT_DEPTH;
    entry: array[0..PORT_DEPTH-1] of item_t;
    pointer: array[dest_t] of 0..PORT_DEPTH;
  end;

  stored_t: record
    lane: lane_t;
    seg: seg_t;
    tag: tag_t;
    good: boolean;
  end;

  sort_entry_t: record
    slot: slot_t;
    lane: lane_t;
    seg: seg_t;
  end;

  quarter_rec_t: record
    state: quarter_state_t;
    tag: tag_t;
    kept: 0..SORTER;
    list: array[0..SORTER-1] of sort_entry_t;
  end;

  word_t: record
    trailer: boolean;
    lane: lane_t;
    seg: seg_t;
    tag: tag_t;
    good: boolean;
    kept: 0..SORTER;
    count: tag_t;
    dropped: boolean;
  end;

  dest_rec_t: record
    open: tag_t;
    dropped: boolean;
    quarter: quarter_t;
    used: 0..SLOTS;
    ended: array[lane_t] of boolean;
    passed: array[lane_t] of boolean;
    sorter_count: 0..SORTER;
    sorter: array[0..SORTER-1] of sort_entry_t;
    last_grant: lane_t;
    alloc: quarter_t;
    read: quarter_t;
    ring: array[quarter_t] of quarter_rec_t;
    sram: array[quarter_t] of array[slot_t] of stored_t;
    record_valid: boolean;
    record_first: tag_t;
    record_count: tag_t;
    position: 0..SORTER;
    stage_valid: boolean;
    stage: word_t;
    out_valid: boolean;
    out: word_t;
    expect: tag_t;
    seen: 0..SORTER;
    seen_lane: lane_t;
    seen_seg: seg_t;
  end;

var
  bx: tag_t;
  phase_passed: boolean;
  strobe_allowed: boolean;
  enable: array[lane_t] of boolean;
  lane: array[lane_t] of lane_rec_t;
  port: array[lane_t] of port_t;
  dest: array[dest_t] of dest_rec_t;

-- tag arithmetic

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

function deadline(frame: tag_t; event: timer_event_t): boolean;
begin
  return (event = PULSE & bx = tag_add(frame, 1)) | (tag_distance(frame, bx) >= 2 & tag_distance(frame, bx) <= HALF);
end;

-- sorter key: lower lane is better, then lower segment index

function better(a_lane: lane_t; a_seg: seg_t; b_lane: lane_t; b_seg: seg_t): boolean;
begin
  return a_lane < b_lane | (a_lane = b_lane & a_seg < b_seg);
end;

procedure sorter_insert(var d: dest_rec_t; slot: slot_t; l: lane_t; s: seg_t);
var position: 0..SORTER;
begin
  position := d.sorter_count;
  for i := 0 to SORTER-1 do
    if i < d.sorter_count & position = d.sorter_count & better(l, s, d.sorter[i].lane, d.sorter[i].seg) then
      position := i;
    end;
  end;
  if position < SORTER then
    for i := SORTER-1 to 1 by -1 do
      if i > position & i - 1 < d.sorter_count then
        d.sorter[i] := d.sorter[i-1];
      end;
    end;
    d.sorter[position].slot := slot;
    d.sorter[position].lane := l;
    d.sorter[position].seg := s;
    if d.sorter_count < SORTER then
      d.sorter_count := d.sorter_count + 1;
    end;
  end;
end;

-- close of the open frame and open of the next one

procedure close_frame(var d: dest_rec_t; quarter_free: boolean);
var keep: boolean;
var kept: 0..SORTER;
begin
  if d.dropped then
    if d.record_valid then
      d.record_count := tag_add(d.record_count, 1);
    else
      d.record_valid := true;
      d.record_first := d.open;
      d.record_count := 1;
    end;
  else
    assert d.ring[d.quarter].state = OPEN "closing a quarter the frame does not own";
    kept := 0;
    for i := 0 to SORTER-1 do
      if i < d.sorter_count then
        -- a copy stays only if its lane ended the frame with the check passed, so a lane disabled before its marker loses its copies
        keep := d.passed[d.sorter[i].lane];
        if keep then
          d.ring[d.quarter].list[kept] := d.sorter[i];
          kept := kept + 1;
        end;
      end;
    end;
    d.ring[d.quarter].state := CLOSED;
    d.ring[d.quarter].tag := d.open;
    d.ring[d.quarter].kept := kept;
    for i := 0 to SORTER-1 do
      if i >= kept then
        undefine d.ring[d.quarter].list[i];
      end;
    end;
  end;

  d.open := tag_add(d.open, 1);
  d.used := 0;
  d.sorter_count := 0;
  undefine d.sorter;
  for l: lane_t do
    d.ended[l] := false;
    d.passed[l] := false;
  end;
  if quarter_free & !d.record_valid then
    d.dropped := false;
    d.quarter := d.alloc;
    d.ring[d.alloc].state := OPEN;
    d.alloc := (d.alloc + 1) % QUARTERS;
  else
    d.dropped := true;
    undefine d.quarter;
  end;
end;

-- output link, with the checks of the transmitter side

procedure receive(var d: dest_rec_t; w: word_t);
begin
  if w.trailer then
    assert w.tag = d.expect "trailer out of frame order";
    assert w.kept = d.seen "trailer kept count differs from the copies sent";
    assert !w.dropped | d.seen = 0 "copies sent before a dropped-run trailer";
    d.expect := tag_add(w.tag, w.count);
    d.seen := 0;
    undefine d.seen_lane;
    undefine d.seen_seg;
  else
    assert w.tag = d.expect "copy sent with the trailer of another frame";
    assert w.good "copy sent from a lane that did not pass its check";
    assert d.seen < SORTER "more copies than the sorter holds";
    if d.seen > 0 then
      assert better(d.seen_lane, d.seen_seg, w.lane, w.seg) "copies out of rank order";
    end;
    d.seen := d.seen + 1;
    d.seen_lane := w.lane;
    d.seen_seg := w.seg;
  end;
end;

procedure readout(var d: dest_rec_t; ready: boolean; record_taken: boolean);
var entry: sort_entry_t;
var word: stored_t;
begin
  if d.out_valid & ready then
    receive(d, d.out);
    d.out_valid := false;
    undefine d.out;
  end;

  if d.stage_valid & !d.out_valid then
    d.out := d.stage;
    d.out_valid := true;
    d.stage_valid := false;
    undefine d.stage;
  end;

  if !d.stage_valid then
    if d.ring[d.read].state = CLOSED then
      if d.position < d.ring[d.read].kept then
        entry := d.ring[d.read].list[d.position];
        word := d.sram[d.read][entry.slot];
        assert word.lane = entry.lane & word.seg = entry.seg "slot overwritten before readout";
        d.stage.trailer := false;
        d.stage.lane := word.lane;
        d.stage.seg := word.seg;
        d.stage.tag := word.tag;
        d.stage.good := word.good;
        d.stage_valid := true;
        d.position := d.position + 1;
      else
        d.stage.trailer := true;
        d.stage.tag := d.ring[d.read].tag;
        d.stage.kept := d.ring[d.read].kept;
        d.stage.count := 1;
        d.stage.dropped := false;
        d.stage_valid := true;
        d.position := 0;
        d.ring[d.read].state := FREE;
        undefine d.ring[d.read].tag;
        undefine d.ring[d.read].kept;
        undefine d.ring[d.read].list;
        undefine d.sram[d.read];
        d.read := (d.read + 1) % QUARTERS;
      end;
    elsif record_taken then
      d.stage.trailer := true;
      d.stage.tag := d.record_first;
      d.stage.kept := 0;
      d.stage.count := d.record_count;
      d.stage.dropped := true;
      d.stage_valid := true;
      d.record_valid := false;
      undefine d.record_first;
      undefine d.record_count;
    end;
  end;
end;

-- the frames of the previous crossing have reached the ports and passed them before the next strobe
function strobe_may(): boolean;
begin
  if !phase_passed then
    return false;
  end;
  for l: lane_t do
    if lane[l].active & lane[l].next = tag_add(bx, TAGS-1) then
      return false;
    end;
    for i := 0 to PORT_DEPTH-1 do
      if i < port[l].count & port[l].entry[i].tag = tag_add(bx, TAGS-1) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- one core clock cycle

procedure cycle(event: timer_event_t; action: actions_t; ready: boolean; toggle: 0..LANES);
var start_port: array[lane_t] of port_t;
var item: item_t;
var request: array[lane_t] of boolean;
var advance: boolean;
var granted: boolean;
var grant: lane_t;
var candidate: lane_t;
var all_ended: boolean;
var record_taken: boolean;
var quarter_free: boolean;
begin
  start_port := port;

  -- destination side of each lane port, arbiter, slot write and close
  for d: dest_t do
    for l: lane_t do
      request[l] := false;
    end;
    for l: lane_t do
      advance := false;
      if start_port[l].pointer[d] < start_port[l].count then
        item := start_port[l].entry[start_port[l].pointer[d]];
        if !enable[l] then
          advance := true;
        elsif !item.marker & !item.dest[d] then
          advance := true;
        elsif is_older(item.tag, dest[d].open) then
          advance := true;
        elsif item.tag = dest[d].open then
          if item.marker then
            assert !dest[d].ended[l] "second end marker for one frame";
            dest[d].ended[l] := true;
            dest[d].passed[l] := item.ok;
            advance := true;
          else
            assert !dest[d].ended[l] "copy after the end marker of its frame";
            request[l] := true;
          end;
        end;
      end;
      if advance then
        port[l].pointer[d] := port[l].pointer[d] + 1;
      end;
    end;

    granted := false;
    for k := 1 to LANES do
      candidate := (dest[d].last_grant + k) % LANES;
      if !granted & request[candidate] then
        granted := true;
        grant := candidate;
      end;
    end;

    if granted then
      item := start_port[grant].entry[start_port[grant].pointer[d]];
      port[grant].pointer[d] := port[grant].pointer[d] + 1;
      dest[d].last_grant := grant;
      if !dest[d].dropped & dest[d].used < SLOTS then
        assert dest[d].ring[dest[d].quarter].state = OPEN "copy written to a quarter the frame does not own";
        dest[d].sram[dest[d].quarter][dest[d].used].lane := grant;
        dest[d].sram[dest[d].quarter][dest[d].used].seg := item.seg;
        dest[d].sram[dest[d].quarter][dest[d].used].tag := item.tag;
        dest[d].sram[dest[d].quarter][dest[d].used].good := item.good;
        sorter_insert(dest[d], dest[d].used, grant, item.seg);
        dest[d].used := dest[d].used + 1;
      end;
    end;

    -- readout sees the ring and the record as they stood at the start of the cycle
    record_taken := dest[d].record_valid & dest[d].ring[dest[d].read].state != CLOSED;
    quarter_free := dest[d].ring[dest[d].alloc].state = FREE;
    -- only one destination sees back-pressure; the other's link is always ready
    readout(dest[d], ready | d != HELD, record_taken);

    -- with no lane enabled the frame waits for its deadline, or the destination closes one frame a cycle and runs ahead of the timer
    all_ended := exists l: lane_t do enable[l] end;
    for l: lane_t do
      if enable[l] & !dest[d].ended[l] then
        all_ended := false;
      end;
    end;
    if all_ended | deadline(dest[d].open, event) then
      close_frame(dest[d], quarter_free);
    end;
  end;

  -- free the port entry that every destination has passed
  for l: lane_t do
    advance := port[l].count > 0;
    for d: dest_t do
      if port[l].pointer[d] = 0 then
        advance := false;
      end;
    end;
    if advance then
      for i: 0..PORT_DEPTH-1 do
        if i < PORT_DEPTH-1 then
          port[l].entry[i] := port[l].entry[i+1];
        end;
      end;
      undefine port[l].entry[PORT_DEPTH-1];
      port[l].count := port[l].count - 1;
      for d: dest_t do
        port[l].pointer[d] := port[l].pointer[d] - 1;
      end;
    end;
  end;

  -- lane actions: 0 idle, 1..6 copy (frame outcome, then destination 0 alone or both), 7 end of frame, 8..9 frame with no copies
  for l: lane_t do
    if action[l] >= 1 & action[l] <= 6 then
      if !lane[l].active then
        lane[l].active := true;
        lane[l].sent := 0;
        if action[l] <= 2 then
          lane[l].outcome := PASS;
        elsif action[l] <= 4 then
          lane[l].outcome := FAIL;
        else
          lane[l].outcome := LOST;
        end;
      end;
      item.marker := false;
      item.tag := lane[l].next;
      for d: dest_t do
        item.dest[d] := d = 0 | action[l] % 2 = 0;
      end;
      item.seg := lane[l].sent;
      undefine item.ok;
      item.good := lane[l].outcome = PASS;
      port[l].entry[port[l].count] := item;
      port[l].count := port[l].count + 1;
      lane[l].sent := lane[l].sent + 1;
    elsif action[l] >= 7 then
      if action[l] = 8 then
        lane[l].outcome := PASS;
      elsif action[l] = 9 then
        lane[l].outcome := FAIL;
      end;
      if lane[l].outcome != LOST then
        item.marker := true;
        item.tag := lane[l].next;
        for d: dest_t do
          item.dest[d] := false;
        end;
        item.seg := 0;
        item.ok := lane[l].outcome = PASS;
        item.good := lane[l].outcome = PASS;
        port[l].entry[port[l].count] := item;
        port[l].count := port[l].count + 1;
      end;
      lane[l].active := false;
      undefine lane[l].outcome;
      lane[l].sent := 0;
      lane[l].next := tag_add(lane[l].next, 1);
    end;
  end;

  -- bunch timer; a lane that never started the frame of the previous crossing loses it
  if event = PULSE then
    phase_passed := true;
  elsif event = STROBE then
    for l: lane_t do
      if !lane[l].active & lane[l].next = tag_add(bx, TAGS-1) then
        lane[l].next := bx;
      end;
    end;
    bx := tag_add(bx, 1);
    phase_passed := false;
  end;

  -- configuration write of CONTROL.lane_enable
  if toggle < LANES then
    enable[toggle] := !enable[toggle];
  end;

  strobe_allowed := strobe_may();
end;

-- guards of the inputs

function lane_may(l: lane_t; a: action_t): boolean;
var room: boolean;
var due: boolean;
begin
  room := port[l].count < PORT_DEPTH;
  due := lane[l].next = bx | lane[l].next = tag_add(bx, TAGS-1);
  if a = 0 then
    return true;
  elsif a <= 6 then
    return room & (lane[l].active | due) & lane[l].sent < COPIES;
  elsif a = 7 then
    return lane[l].active & (room | lane[l].outcome = LOST);
  else
    return room & !lane[l].active & due;
  end;
end;

function timer_may(event: timer_event_t): boolean;
begin
  if event = PULSE then
    return !phase_passed;
  elsif event = STROBE then
    return strobe_allowed;
  end;
  return true;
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
    dest[d].used := 0;
    for l: lane_t do
      dest[d].ended[l] := false;
      dest[d].passed[l] := false;
    end;
    dest[d].sorter_count := 0;
    dest[d].last_grant := LANES-1;
    for q: quarter_t do
      dest[d].ring[q].state := FREE;
    end;
    dest[d].ring[0].state := OPEN;
    dest[d].alloc := 1 % QUARTERS;
    dest[d].read := 0;
    dest[d].record_valid := false;
    dest[d].position := 0;
    dest[d].stage_valid := false;
    dest[d].out_valid := false;
    dest[d].expect := 1;
    dest[d].seen := 0;
  end;
  strobe_allowed := strobe_may();
end;

ruleset event: timer_event_t; action0: action_t; action1: action_t; ready: boolean; toggle: 1..LANES do
  rule "core clock cycle"
    timer_may(event) & lane_may(0, action0) & lane_may(1, action1)
  ==>
  var action: actions_t;
  begin
    action[0] := action0;
    action[1] := action1;
    cycle(event, action, ready, toggle);
  end;
end;

-- ownership of the quarters
invariant "quarter ownership"
  forall d: dest_t do
    forall q: quarter_t do
      (dest[d].ring[q].state = OPEN) = (!dest[d].dropped & dest[d].quarter = q)
    end
  end;

invariant "closed quarters wait in ring order"
  forall d: dest_t do
    forall q: quarter_t do
      dest[d].ring[q].state = CLOSED ->
        tag_distance(dest[d].ring[q].tag, dest[d].open) >= 1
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

-- every closed frame can still be read out once ready is high
liveness "readout drains"
  forall d: dest_t do
    !dest[d].record_valid & !dest[d].stage_valid & !dest[d].out_valid &
    forall q: quarter_t do dest[d].ring[q].state != CLOSED end
  end;
