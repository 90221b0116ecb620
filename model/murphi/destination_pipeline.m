const
  LANES: 2;
  DESTS: 2;
  TAGS: 4;
  HALF: 2;
  QUARTERS: 2;
  SLOTS: 2;
  SORTER: 2;
  COPIES: 1;
  -- one entry more than a lane frame, so that a full port holds an item of the lane's next frame
  PORT_DEPTH: COPIES + 2;
  HELD: 0;
  -- cycles after a close decision in which a destination's pointers hold
  SETTLE: 2;
  -- copies a destination can have in ports, sorter, closed quarters and readout at once
  OWED: LANES * PORT_DEPTH + SORTER * (QUARTERS + 1) + 2;
  -- cycles from reset that a run explores, counted in the state so that the search is exact with several threads,
  -- and frames that lanes 0 and 1 send; 0 for no limit
  CYCLES: 5;
  LANE0_FRAMES: 0;
  LANE1_FRAMES: 0;
  -- inputs that a run may leave out: back-pressure on the held link, CONTROL writes and frames that fail their check
  BACK_PRESSURE: true;
  CONTROL_WRITES: true;
  FAILED_FRAMES: true;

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
    frames: 0..LANE0_FRAMES + LANE1_FRAMES;
  end;

  -- drop_frame is the frame of the pass on full that set dropping, kept for the checks only
  port_t: record
    count: 0..PORT_DEPTH;
    entry: array[0..PORT_DEPTH-1] of item_t;
    pointer: array[dest_t] of 0..PORT_DEPTH;
    dropping: array[dest_t] of boolean;
    drop_frame: array[dest_t] of tag_t;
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

  -- owed counts the copies offered to the destination that were neither sent, counted nor passed with their lane
  -- disabled, kept for the checks only
  dest_rec_t: record
    open: tag_t;
    dropped: boolean;
    settle: 0..SETTLE;
    owed: 0..OWED;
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
  cycles: 0..CYCLES;
  bx: tag_t;
  phase_passed: boolean;
  strobe_allowed: boolean;
  lane_allowed: array[lane_t] of array[action_t] of boolean;
  lane_late: array[lane_t] of boolean;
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

  -- a full sorter loses the new copy or its last entry, counted in COPIES_DISPLACED
  if d.sorter_count = SORTER then
    d.owed := d.owed - 1;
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
        else
          d.owed := d.owed - 1;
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

    -- slots that the readout list does not name are never read
    for slot: slot_t do
      keep := false;
      for i := 0 to SORTER-1 do
        if i < kept & d.ring[d.quarter].list[i].slot = slot then
          keep := true;
        end;
      end;
      if !keep then
        undefine d.sram[d.quarter][slot];
      end;
    end;
  end;

  d.open := tag_add(d.open, 1);
  d.settle := SETTLE;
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
    d.owed := d.owed - 1;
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

-- copies offered to destination d that wait in a lane port or the destination, or are on their way to its link
function pending(d: dest_t): 0..OWED;
var total: 0..OWED;
begin
  total := dest[d].sorter_count;
  for l: lane_t do
    for i := 0 to PORT_DEPTH-1 do
      if i >= port[l].pointer[d] & i < port[l].count & !port[l].entry[i].marker & port[l].entry[i].dest[d] then
        total := total + 1;
      end;
    end;
  end;
  for q: quarter_t do
    if dest[d].ring[q].state = CLOSED then
      total := total + dest[d].ring[q].kept;
      if q = dest[d].read then
        total := total - dest[d].position;
      end;
    end;
  end;
  if dest[d].stage_valid & !dest[d].stage.trailer then
    total := total + 1;
  end;
  if dest[d].out_valid & !dest[d].out.trailer then
    total := total + 1;
  end;
  return total;
end;

-- destination side of the lane ports: the item at each pointer, the arbiter, the slot write and the passes
-- without a grant, all judged on the ports as they stood at the start of the cycle

procedure port_side(d: dest_t);
var item: item_t;
var request: array[lane_t] of boolean;
var advance: array[lane_t] of boolean;
var granted: boolean;
var grant: lane_t;
var candidate: lane_t;
var on_full: boolean;
var drop: boolean;
begin
  for l: lane_t do
    request[l] := false;
    advance[l] := false;
    if port[l].pointer[d] < port[l].count then
      item := port[l].entry[port[l].pointer[d]];
      if !enable[l] then
        -- a disabled lane's items pass, and its copies are not counted
        advance[l] := true;
        if !item.marker & item.dest[d] then
          dest[d].owed := dest[d].owed - 1;
        end;
      elsif !item.marker & !item.dest[d] then
        advance[l] := true;
      elsif is_older(item.tag, dest[d].open) then
        advance[l] := true;
        if !item.marker then
          dest[d].owed := dest[d].owed - 1;
        end;
      elsif item.tag = dest[d].open then
        if item.marker then
          assert !dest[d].ended[l] "second end marker for one frame";
          dest[d].ended[l] := true;
          dest[d].passed[l] := item.ok;
          advance[l] := true;
        else
          assert !dest[d].ended[l] "copy after the end marker of its frame";
          request[l] := true;
        end;
      end;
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
    item := port[grant].entry[port[grant].pointer[d]];
    advance[grant] := true;
    dest[d].last_grant := grant;
    if !dest[d].dropped & dest[d].used < SLOTS then
      assert dest[d].ring[dest[d].quarter].state = OPEN "copy written to a quarter the frame does not own";
      dest[d].sram[dest[d].quarter][dest[d].used].lane := grant;
      dest[d].sram[dest[d].quarter][dest[d].used].seg := item.seg;
      dest[d].sram[dest[d].quarter][dest[d].used].tag := item.tag;
      dest[d].sram[dest[d].quarter][dest[d].used].good := item.good;
      sorter_insert(dest[d], dest[d].used, grant, item.seg);
      dest[d].used := dest[d].used + 1;
    else
      -- discarded in a dropped frame or beyond the quarter's slots, counted dropped
      dest[d].owed := dest[d].owed - 1;
    end;
  end;

  -- a request that is not granted passes and counts dropped when its entry is the oldest of a full port,
  -- and after that for the rest of its lane frame
  for l: lane_t do
    if request[l] then
      on_full := port[l].count = PORT_DEPTH & port[l].pointer[d] = 0;
      drop := (on_full | port[l].dropping[d]) & !(granted & grant = l);
      if drop then
        item := port[l].entry[port[l].pointer[d]];
        assert (port[l].count = PORT_DEPTH & port[l].pointer[d] = 0) |
               (port[l].dropping[d] & port[l].drop_frame[d] = item.tag)
               "copy passed without a grant outside a full port's oldest entry and the rest of its lane frame";
        cover "pass on full" on_full;
        advance[l] := true;
        dest[d].owed := dest[d].owed - 1;
        if !port[l].dropping[d] then
          port[l].dropping[d] := true;
          port[l].drop_frame[d] := item.tag;
        end;
      end;
    end;
  end;

  -- a marker is never passed unrecorded, and an item newer than the open frame never passes while its lane is enabled
  for l: lane_t do
    if advance[l] then
      item := port[l].entry[port[l].pointer[d]];
      if enable[l] & (item.marker | item.dest[d]) then
        assert item.tag = dest[d].open | is_older(item.tag, dest[d].open) "item newer than the open frame passed";
        assert !item.marker | is_older(item.tag, dest[d].open) | dest[d].ended[l] "end marker passed without the lane's end recorded";
      end;
      if item.marker then
        port[l].dropping[d] := false;
        undefine port[l].drop_frame[d];
      end;
      port[l].pointer[d] := port[l].pointer[d] + 1;
    end;
  end;
end;

-- lane actions: 0 idle, 1..6 copy (frame outcome in pairs, then destination 0 alone or both), 7 end of frame,
-- 8..9 frame with no copies

function copy_outcome(a: action_t): outcome_t;
begin
  if a <= 2 then
    return PASS;
  elsif a <= 4 then
    return FAIL;
  end;
  return LOST;
end;

function frame_limit(l: lane_t): 0..LANE0_FRAMES + LANE1_FRAMES;
begin
  if l = 0 then
    return LANE0_FRAMES;
  end;
  return LANE1_FRAMES;
end;

-- the actions each lane may take in the next cycle, decided once a cycle rather than in every rule's guard;
-- a frame in progress keeps its outcome, so only the copy actions of that outcome are offered
procedure allow_lane_actions();
var room: boolean;
var start: boolean;
begin
  for l: lane_t do
    room := port[l].count < PORT_DEPTH;
    start := !lane[l].active & (lane[l].next = bx | lane[l].next = tag_add(bx, TAGS-1)) &
             (frame_limit(l) = 0 | lane[l].frames < frame_limit(l));
    lane_late[l] := !lane[l].active & lane[l].next = tag_add(bx, TAGS-1);
    lane_allowed[l][0] := true;
    for a := 1 to 6 do
      if lane[l].active then
        lane_allowed[l][a] := room & lane[l].sent < COPIES & copy_outcome(a) = lane[l].outcome;
      else
        lane_allowed[l][a] := room & start & (FAILED_FRAMES | copy_outcome(a) != FAIL);
      end;
    end;
    lane_allowed[l][7] := lane[l].active & (room | lane[l].outcome = LOST);
    lane_allowed[l][8] := room & start;
    lane_allowed[l][9] := room & start & FAILED_FRAMES;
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

-- one core clock cycle

procedure cycle(event: timer_event_t; action: actions_t; ready: boolean; toggle: 0..LANES);
var item: item_t;
var advance: boolean;
var closing: boolean;
var all_ended: boolean;
var record_taken: boolean;
var quarter_free: boolean;
begin
  -- destinations; in the two cycles after a close decision a destination's pointers hold and its grants are ignored
  for d: dest_t do
    if dest[d].settle = 0 then
      port_side(d);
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
    closing := dest[d].settle < SETTLE & (all_ended | deadline(dest[d].open, event));
    if dest[d].settle > 0 then
      dest[d].settle := dest[d].settle - 1;
    end;
    if closing then
      close_frame(dest[d], quarter_free);
      for l: lane_t do
        port[l].dropping[d] := false;
        undefine port[l].drop_frame[d];
      end;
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

  -- lane actions
  for l: lane_t do
    if action[l] >= 1 & action[l] <= 6 then
      if !lane[l].active then
        if frame_limit(l) > 0 then
          lane[l].frames := lane[l].frames + 1;
        end;
        lane[l].active := true;
        lane[l].sent := 0;
        lane[l].outcome := copy_outcome(action[l]);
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
      for d: dest_t do
        if item.dest[d] then
          dest[d].owed := dest[d].owed + 1;
        end;
      end;
    elsif action[l] >= 7 then
      if action[l] >= 8 & frame_limit(l) > 0 then
        lane[l].frames := lane[l].frames + 1;
      end;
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
  allow_lane_actions();
end;

startstate
begin
  cycles := 0;
  bx := 1;
  phase_passed := false;
  for l: lane_t do
    enable[l] := true;
    lane[l].next := 1;
    lane[l].active := false;
    undefine lane[l].outcome;
    lane[l].sent := 0;
    lane[l].frames := 0;
    port[l].count := 0;
    undefine port[l].entry;
    for d: dest_t do
      port[l].pointer[d] := 0;
      port[l].dropping[d] := false;
      undefine port[l].drop_frame[d];
    end;
  end;
  for d: dest_t do
    undefine dest[d];
    dest[d].open := 1;
    dest[d].dropped := false;
    dest[d].settle := 0;
    dest[d].owed := 0;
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
  allow_lane_actions();
end;

-- ready low is a different input only while the held link has a word to take, and a lane that starts the frame of the
-- previous crossing does so before the strobe, which would otherwise leave that frame in progress two crossings late
ruleset event: timer_event_t; action0: action_t; action1: action_t; ready: boolean; toggle: 1..LANES do
  rule "core clock cycle"
    (CYCLES = 0 | cycles < CYCLES) & lane_allowed[0][action0] & lane_allowed[1][action1] &
    (ready | BACK_PRESSURE & dest[HELD].out_valid) & (toggle = LANES | CONTROL_WRITES) & timer_may(event) &
    (event != STROBE | (action0 = 0 | !lane_late[0]) & (action1 = 0 | !lane_late[1]))
  ==>
  var action: actions_t;
  begin
    action[0] := action0;
    action[1] := action1;
    if CYCLES > 0 then
      cycles := cycles + 1;
    end;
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

-- lane ports
invariant "a full lane port holds an item of the lane's next frame"
  forall l: lane_t do
    port[l].count = PORT_DEPTH -> port[l].entry[PORT_DEPTH-1].tag != port[l].entry[0].tag
  end;

invariant "the rest of a lane frame passes only while the frame of its pass on full is open"
  forall l: lane_t do
    forall d: dest_t do
      port[l].dropping[d] -> port[l].drop_frame[d] = dest[d].open
    end
  end;

invariant "every copy offered to a destination waits, is sent or is counted"
  forall d: dest_t do
    dest[d].owed = pending(d)
  end;

-- every lane port can still drain and every closed frame be read out
liveness "lane ports and readout drain"
  forall l: lane_t do
    port[l].count = 0
  end &
  forall d: dest_t do
    !dest[d].record_valid & !dest[d].stage_valid & !dest[d].out_valid &
    forall q: quarter_t do dest[d].ring[q].state != CLOSED end
  end;
