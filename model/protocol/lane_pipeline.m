-- ------------------------------------------------------------------
-- lane_pipeline.m
-- Copy scheduler and lane pipeline, cycle by cycle
-- ------------------------------------------------------------------

const
  LANES:     2;
  QUEUES:    2;
  PACKETS:   2;
  ROWS:      2;
  ALLOWANCE: 2;
  SLOTS:     4;
  FRONT:     4;
  SKID:      2;
  COPIES:    PACKETS * LANES * ROWS;
  ENTRIES:   2 * QUEUES;
  SHARES:    1 + ENTRIES + QUEUES * QUEUES;
  PICKS:     SHARES * SHARES;
  KEYS:      2 * ROWS;

type
  lane_t:    0..LANES - 1;
  queue_t:   0..QUEUES - 1;
  packet_t:  0..PACKETS - 1;
  arrived_t: 0..PACKETS;
  row_t:     0..ROWS - 1;
  rows_t:    0..ROWS;
  key_t:     0..KEYS - 1;
  beats_t:   1..2;
  index_t:   0..1;
  seq_t:     0..COPIES;
  slot_t:    0..SLOTS - 1;
  front_t:   0..FRONT - 1;
  fill_t:    0..FRONT;
  stored_t:  0..SKID;
  skid_t:    0..SKID - 1;
  credit_t:  0..ALLOWANCE;
  status_t:  enum { NONE, PLANNED, ISSUED, OPEN, DONE };

  entry_t: record
    queue: queue_t;
    beats: beats_t;
  end;

  copy_t: record
    packet: packet_t;
    row:    row_t;
    queue:  queue_t;
    beats:  beats_t;
    seq:    seq_t;
    slot:   slot_t;
    final:  boolean;
  end;

  beat_t: record
    packet: packet_t;
    row:    row_t;
    queue:  queue_t;
    seq:    seq_t;
    first:  boolean;
    last:   boolean;
    header: packet_t;
  end;

  ranks_t: array [row_t] of row_t;
  keys_t:  array [row_t] of key_t;

  -- Rows of a lane are read into its entry buffer one a cycle and land
  -- in the next. The order is held from the first take, and key is the
  -- sort key that each row had then.
  place_t: record
    valid:   boolean;
    packet:  packet_t;
    taken:   array [lane_t] of rows_t;
    read:    array [lane_t] of rows_t;
    landed:  array [lane_t] of rows_t;
    shown:   array [lane_t] of boolean;
    rank:    array [lane_t] of ranks_t;
    key:     array [lane_t] of keys_t;
    written: array [lane_t] of boolean;
    slot:    array [lane_t] of slot_t;
  end;

var
  -- ================================================================
  -- Packets, up to two rows a lane
  -- ================================================================

  arrived:     arrived_t;
  share:       array [packet_t] of array [lane_t] of rows_t;
  entry:       array [packet_t] of array [lane_t] of array [row_t] of entry_t;
  status:      array [packet_t] of array [lane_t] of array [row_t] of status_t;
  unfinished:  array [packet_t] of array [queue_t] of 0..LANES * ROWS;
  in_block:    array [queue_t] of 0..ALLOWANCE;
  left_count:  array [queue_t] of seq_t;

  -- ================================================================
  -- Scheduler
  -- ================================================================

  head:        place_t;
  next:        place_t;
  issue_count: array [queue_t] of seq_t;
  seen:        array [queue_t] of boolean;
  last_lane:   array [queue_t] of lane_t;
  last_slot:   array [queue_t] of row_t;
  iss_ready:   array [lane_t] of boolean;
  blocked:     array [lane_t] of boolean;
  iss_valid:   array [lane_t] of boolean;
  iss:         array [lane_t] of copy_t;

  -- ================================================================
  -- Credits and queue manager
  -- ================================================================

  credit:      array [queue_t] of credit_t;
  taken:       array [queue_t] of 0..2;
  busy:        array [queue_t] of boolean;
  returned:    array [queue_t] of credit_t;
  stored:      array [queue_t] of credit_t;
  owed:        array [queue_t] of credit_t;

  -- ================================================================
  -- Lanes
  -- ================================================================

  slot_busy:     array [lane_t] of array [slot_t] of boolean;
  slot_header:   array [lane_t] of array [slot_t] of packet_t;
  front_count:   array [lane_t] of fill_t;
  front:         array [lane_t] of array [front_t] of copy_t;
  front_index:   array [lane_t] of index_t;
  run:           array [lane_t] of boolean;
  skid_count:    array [lane_t] of stored_t;
  skid:          array [lane_t] of array [skid_t] of beat_t;
  full:          array [lane_t] of boolean;
  port:          array [lane_t] of beat_t;
  cp_valid:      array [lane_t] of boolean;
  done_valid:    array [lane_t] of boolean;
  done_queue:    array [lane_t] of queue_t;
  count:         array [lane_t] of array [queue_t] of seq_t;

-- ==================================================================
-- Helpers
-- ==================================================================

-- A lane's share code is 0 for no row, else one row to a queue with its
-- beats, or two rows of one beat each. Queues are alike, so the first
-- packet's first row goes to queue 0.
function share_rows(code: 0..SHARES - 1): rows_t;
begin
  if code = 0 then
    return 0;
  elsif code <= ENTRIES then
    return 1;
  end;
  return 2;
end;

function share_entry(code: 0..SHARES - 1; row: row_t): 0..ENTRIES - 1;
begin
  if code <= ENTRIES then
    return code - 1;
  elsif row = 0 then
    return (code - 1 - ENTRIES) % QUEUES;
  end;
  return (code - 1 - ENTRIES) / QUEUES;
end;

function group_code(pick: 0..PICKS - 1): boolean;
var
  code:  0..PICKS - 1;
begin
  code := pick;
  for lane: lane_t do
    if code % SHARES != 0 then
      return arrived > 0 | share_entry(code % SHARES, 0) % QUEUES = 0;
    end;
    code := code / SHARES;
  end;
  return false;
end;

function in_mask(packet: packet_t; queue: queue_t): boolean;
begin
  return exists lane: lane_t do
    exists row: row_t do
      row < share[packet][lane] & entry[packet][lane][row].queue = queue
    end
  end;
end;

function to_issue(var place: place_t; lane: lane_t): boolean;
begin
  return place.valid & place.taken[lane] < share[place.packet][lane];
end;

function remaining(var place: place_t): boolean;
begin
  return exists lane: lane_t do to_issue(place, lane) end;
end;

-- The row whose rank is the count of rows taken
function front_row(var place: place_t; lane: lane_t): row_t;
begin
  for row: row_t do
    if row < share[place.packet][lane] & place.rank[lane][row] = place.taken[lane] then
      return row;
    end;
  end;
  error "sort: no row of the next rank";
end;

-- The key of a queue is the slot of its last copy, doubled, plus one if
-- that copy is on another lane. A lane's next copy of the head packet
-- counts as taken.
function key_of(queue: queue_t; lane: lane_t): key_t;
var
  key: key_t;
begin
  key := 0;
  if seen[queue] then
    key := 2 * last_slot[queue] + (last_lane[queue] != lane ? 1 : 0);
  end;
  for other: lane_t do
    if to_issue(head, other) & head.shown[other] then
      if entry[head.packet][other][front_row(head, other)].queue = queue then
        key := 2 * head.taken[other] + (other != lane ? 1 : 0);
      end;
    end;
  end;
  return key;
end;

function ahead(first_key: key_t; first: row_t; second_key: key_t; second: row_t): boolean;
begin
  return first_key < second_key | (first_key = second_key & first < second);
end;

-- Order of a lane's rows once all have landed, from the keys as they
-- stand at the start of the cycle
procedure settle(var place: place_t; lane: lane_t; var shown: boolean;
                 var rank: ranks_t; var key: keys_t);
var
  count: rows_t;
begin
  undefine rank;
  undefine key;
  shown := place.valid & place.landed[lane] = share[place.packet][lane];
  if shown then
    for row: row_t do
      if row < share[place.packet][lane] then
        key[row] := key_of(entry[place.packet][lane][row].queue, lane);
      end;
    end;
    for row: row_t do
      if row < share[place.packet][lane] then
        count := 0;
        for other: row_t do
          if other < share[place.packet][lane] & other != row
             & ahead(key[other], other, key[row], row) then
            count := count + 1;
          end;
        end;
        rank[row] := count;
      end;
    end;
  end;
end;

-- A first beat may be shown once its sequence number is its queue's emit
-- count after this cycle's hand-offs
function in_order(var beat: beat_t; lane: lane_t; incoming: boolean): boolean;
begin
  if !beat.first then
    return true;
  end;
  if incoming then
    return beat.seq = count[lane][beat.queue] + 1;
  end;
  return beat.seq = count[lane][beat.queue];
end;

function complete(): boolean;
begin
  return arrived = PACKETS
    & forall packet: packet_t do
        forall lane: lane_t do
          forall row: row_t do
            status[packet][lane][row] = NONE | status[packet][lane][row] = DONE
          end
        end
      end;
end;

procedure clear_place(var place: place_t);
begin
  undefine place;
  place.valid := false;
end;

-- ==================================================================
-- Port checks on a hand-off
-- ==================================================================

procedure hand_off(lane: lane_t; var beat: beat_t);
begin
  assert beat.header = beat.packet "data: beat carries another packet's header";
  alias state: status[beat.packet][lane][beat.row] do
    if beat.first then
      assert state = ISSUED "ownership: first beat of a copy not waiting on this lane";
      for other: lane_t do
        for packet: packet_t do
          for row: row_t do
            assert status[packet][other][row] != OPEN
                   | entry[packet][other][row].queue != beat.queue
              "order: first beat inside another copy to its queue";
          end;
        end;
      end;
      for packet: packet_t do
        assert packet >= beat.packet | unfinished[packet][beat.queue] = 0
          "order: copy leaves before a copy of an earlier packet to its queue";
      end;
      assert beat.seq = left_count[beat.queue] "order: copy of a queue leaves out of sequence";
      left_count[beat.queue] := left_count[beat.queue] + 1;
      state := beat.last ? DONE : OPEN;
    else
      assert state = OPEN "ownership: second beat without its first";
      state := DONE;
    end;
    if state = DONE then
      unfinished[beat.packet][beat.queue] := unfinished[beat.packet][beat.queue] - 1;
    end;
  end;
  in_block[beat.queue] := in_block[beat.queue] - 1;
end;

-- ==================================================================
-- Issue of a lane's front row
-- ==================================================================

procedure take_copy(var place: place_t; lane: lane_t; row: row_t; var copy: copy_t);
begin
  alias item: entry[place.packet][lane][row] do
    assert place.landed[lane] = share[place.packet][lane]
      "sort: copy taken before its lane's rows are in the entry buffer";
    for other: row_t do
      if other != row & other < share[place.packet][lane]
         & status[place.packet][lane][other] = PLANNED then
        assert place.key[lane][row] < place.key[lane][other]
               | (place.key[lane][row] = place.key[lane][other] & row < other)
          "sort: copy taken ahead of a row with a lower key";
      end;
    end;
    copy.packet := place.packet;
    copy.row := row;
    copy.queue := item.queue;
    copy.beats := item.beats;
    copy.seq := issue_count[item.queue];
    copy.slot := place.slot[lane];
    copy.final := place.taken[lane] + 1 = share[place.packet][lane];
    issue_count[item.queue] := issue_count[item.queue] + 1;
    status[place.packet][lane][row] := ISSUED;
    seen[item.queue] := true;
    last_lane[item.queue] := lane;
    last_slot[item.queue] := place.taken[lane];
    place.taken[lane] := place.taken[lane] + 1;
  end;
end;

-- ==================================================================
-- Start
-- ==================================================================

procedure start();
begin
  arrived := 0;
  undefine entry;
  for packet: packet_t do
    for lane: lane_t do
      share[packet][lane] := 0;
      for row: row_t do
        status[packet][lane][row] := NONE;
      end;
    end;
    for queue: queue_t do
      unfinished[packet][queue] := 0;
    end;
  end;
  clear_place(head);
  clear_place(next);
  for queue: queue_t do
    in_block[queue] := 0;
    left_count[queue] := 0;
    issue_count[queue] := 0;
    seen[queue] := false;
    undefine last_lane[queue];
    undefine last_slot[queue];
    credit[queue] := 0;
    taken[queue] := 0;
    busy[queue] := false;
    returned[queue] := 0;
    stored[queue] := 0;
    owed[queue] := ALLOWANCE;
  end;
  for lane: lane_t do
    iss_ready[lane] := true;
    blocked[lane] := false;
    iss_valid[lane] := false;
    undefine iss[lane];
    for slot: slot_t do
      slot_busy[lane][slot] := false;
      undefine slot_header[lane][slot];
    end;
    front_count[lane] := 0;
    undefine front[lane];
    undefine front_index[lane];
    run[lane] := true;
    skid_count[lane] := 0;
    undefine skid[lane];
    full[lane] := false;
    undefine port[lane];
    cp_valid[lane] := false;
    done_valid[lane] := false;
    undefine done_queue[lane];
    for queue: queue_t do
      count[lane][queue] := 0;
    end;
  end;
end;

startstate "reset"
begin
  start();
end;

-- Once every copy has left, the model starts over, so that the end of
-- the packets is not taken for a deadlock
rule "start over"
  complete()
==>
begin
  start();
end;

-- ==================================================================
-- Header arrival
-- ==================================================================

-- A packet takes the free place behind the others, with no row, one or
-- two rows in each lane
ruleset pick: 0..PICKS - 1 do
  rule "arrive"
    arrived < PACKETS & !next.valid & group_code(pick)
  ==>
  var
    code:  0..PICKS - 1;
    place: place_t;
  begin
    code := pick;
    undefine place;
    place.valid := true;
    place.packet := arrived;
    for lane: lane_t do
      place.taken[lane] := 0;
      place.read[lane] := 0;
      place.landed[lane] := 0;
      place.shown[lane] := false;
      share[arrived][lane] := share_rows(code % SHARES);
      place.written[lane] := share[arrived][lane] = 0;
      for row: row_t do
        if row < share[arrived][lane] then
          alias item: entry[arrived][lane][row] do
            item.queue := share_entry(code % SHARES, row) % QUEUES;
            item.beats := 1 + share_entry(code % SHARES, row) / QUEUES;
            status[arrived][lane][row] := PLANNED;
            unfinished[arrived][item.queue] := unfinished[arrived][item.queue] + 1;
          end;
        end;
      end;
      code := code / SHARES;
    end;
    if head.valid then
      next := place;
    else
      head := place;
    end;
    arrived := arrived + 1;
  end;
end;

-- ==================================================================
-- Clock cycle
-- ==================================================================

-- The cycle's input is cp_ready of each lane. The queue manager drains
-- a stored beat of each queue in every cycle and returns its credit in
-- the next.
ruleset ready_code: 0..(1 << LANES) - 1 do
  rule "cycle"
    true
  ==>
  var
    ready:         array [lane_t] of boolean;
    handoff:       array [lane_t] of boolean;
    own_last:      array [lane_t] of boolean;
    peer_last:     array [lane_t] of array [queue_t] of boolean;
    received:      array [queue_t] of 0..LANES;
    open_before:   array [queue_t] of 0..1;
    free_before:   array [lane_t] of array [slot_t] of boolean;

    emitted_valid: boolean;
    emitted:       beat_t;
    leaving:       boolean;
    load:          boolean;
    incoming:      boolean;
    held:          beat_t;
    occupied:      0..SKID + 1;

    head_left:     boolean;
    granted:       array [lane_t] of boolean;
    queue_granted: array [queue_t] of boolean;
    taking:        array [queue_t] of 0..2;
    row:           row_t;
    head_shown:    array [lane_t] of boolean;
    head_rank:     array [lane_t] of ranks_t;
    head_key:      array [lane_t] of keys_t;
    next_shown:    array [lane_t] of boolean;
    next_rank:     array [lane_t] of ranks_t;
    next_key:      array [lane_t] of keys_t;
    writer:        0..2;
    picked:        boolean;

    next_count:    array [lane_t] of array [queue_t] of seq_t;
    next_done:     array [lane_t] of boolean;
  begin
    for lane: lane_t do
      ready[lane] := (ready_code >> lane) % 2 = 1;
      for slot: slot_t do
        free_before[lane][slot] := !slot_busy[lane][slot];
      end;
    end;
    for queue: queue_t do
      open_before[queue] := 0;
      for packet: packet_t do
        for lane: lane_t do
          for row: row_t do
            if status[packet][lane][row] = OPEN & entry[packet][lane][row].queue = queue then
              open_before[queue] := 1;
            end;
          end;
        end;
      end;
      received[queue] := 0;
      queue_granted[queue] := false;
      taking[queue] := 0;
    end;

    -- ==============================================================
    -- Copy ports, emit counters and done pulses
    -- ==============================================================

    for lane: lane_t do
      handoff[lane] := cp_valid[lane] & ready[lane];
      own_last[lane] := cp_valid[lane] & port[lane].last;
      for queue: queue_t do
        peer_last[lane][queue] := false;
        for other: lane_t do
          if other != lane & done_valid[other] & done_queue[other] = queue then
            peer_last[lane][queue] := true;
          end;
        end;
      end;
    end;

    for lane: lane_t do
      next_done[lane] := handoff[lane] & port[lane].last;
      for queue: queue_t do
        next_count[lane][queue] := count[lane][queue];
        if next_done[lane] & port[lane].queue = queue then
          assert !peer_last[lane][queue] "counter: own and peer hand-off to one queue in one cycle";
          next_count[lane][queue] := count[lane][queue] + 1;
        elsif peer_last[lane][queue] then
          next_count[lane][queue] := count[lane][queue] + 1;
        end;
      end;
    end;

    for lane: lane_t do
      if handoff[lane] then
        hand_off(lane, port[lane]);
        received[port[lane].queue] := received[port[lane].queue] + 1;
      end;
      if next_done[lane] then
        done_queue[lane] := port[lane].queue;
      else
        undefine done_queue[lane];
      end;
      done_valid[lane] := next_done[lane];
    end;

    -- ==============================================================
    -- Lane pipelines
    -- ==============================================================

    for lane: lane_t do

      -- issue stage, the first place of the front: one beat a cycle into
      -- the output while run is high
      emitted_valid := false;
      undefine emitted;
      if run[lane] & front_count[lane] > 0 then
        alias copy: front[lane][0] do
          assert slot_busy[lane][copy.slot] "ownership: copy reads a free header slot";
          emitted_valid := true;
          emitted.packet := copy.packet;
          emitted.row := copy.row;
          emitted.queue := copy.queue;
          emitted.seq := copy.seq;
          emitted.first := front_index[lane] = 0;
          emitted.last := front_index[lane] = copy.beats - 1;
          emitted.header := slot_header[lane][copy.slot];
          if emitted.last & copy.final then
            slot_busy[lane][copy.slot] := false;
            undefine slot_header[lane][copy.slot];
          end;
        end;
      end;

      -- output register and skid buffer
      occupied := skid_count[lane] + (full[lane] ? 1 : 0);
      load := !full[lane] | handoff[lane];
      held := port[lane];
      if emitted_valid then
        assert skid_count[lane] < SKID "ownership: skid buffer overrun";
        skid[lane][skid_count[lane]] := emitted;
        skid_count[lane] := skid_count[lane] + 1;
      end;
      if !load then
        cp_valid[lane] := cp_valid[lane] | in_order(held, lane, peer_last[lane][held.queue]);
      elsif skid_count[lane] = 0 then
        full[lane] := false;
        undefine port[lane];
        cp_valid[lane] := false;
      else
        full[lane] := true;
        port[lane] := skid[lane][0];
        for index: skid_t do
          if index + 1 < skid_count[lane] then
            skid[lane][index] := skid[lane][index + 1];
          else
            undefine skid[lane][index];
          end;
        end;
        skid_count[lane] := skid_count[lane] - 1;
        incoming := peer_last[lane][port[lane].queue];
        if own_last[lane] then
          incoming := incoming | held.queue = port[lane].queue;
        end;
        cp_valid[lane] := in_order(port[lane], lane, incoming);
      end;
      run[lane] := occupied + (emitted_valid ? 1 : 0) <= 2;

      -- front: copies leave in issue order, an issue takes the first
      -- free place
      if emitted_valid & emitted.last then
        for place: front_t do
          if place + 1 < front_count[lane] then
            front[lane][place] := front[lane][place + 1];
          else
            undefine front[lane][place];
          end;
        end;
        front_count[lane] := front_count[lane] - 1;
        front_index[lane] := 0;
      elsif emitted_valid then
        front_index[lane] := 1;
      end;
      if iss_valid[lane] then
        assert front_count[lane] < FRONT "ownership: lane has no room for an issue it allowed";
        front[lane][front_count[lane]] := iss[lane];
        front_count[lane] := front_count[lane] + 1;
        if front_count[lane] = 1 then
          front_index[lane] := 0;
        end;
      end;
      if front_count[lane] = 0 then
        undefine front_index[lane];
      end;

      for queue: queue_t do
        count[lane][queue] := next_count[lane][queue];
      end;
    end;

    -- ==============================================================
    -- Entry buffers and issue
    -- ==============================================================

    -- rows read in the last cycle land
    for lane: lane_t do
      if head.valid then
        head.landed[lane] := head.read[lane];
      end;
      if next.valid then
        next.landed[lane] := next.read[lane];
      end;
    end;

    -- order of each lane's rows from the keys before this cycle's grants
    for lane: lane_t do
      settle(head, lane, head_shown[lane], head_rank[lane], head_key[lane]);
      settle(next, lane, next_shown[lane], next_rank[lane], next_key[lane]);
    end;

    -- Head candidates rank before the next packet's, lower lanes first.
    -- Below 4 x LANES credits a queue takes one copy a cycle, and none in
    -- the cycle after it took one, so the allowance never reaches the rule
    -- for several copies to one queue in a cycle.
    head_left := remaining(head);
    for lane: lane_t do
      granted[lane] := false;
      undefine iss[lane];
    end;

    for lane: lane_t do
      if iss_ready[lane] & !blocked[lane] & to_issue(head, lane) & head.shown[lane]
         & head.written[lane] then
        row := front_row(head, lane);
        alias candidate: entry[head.packet][lane][row] do
          if !busy[candidate.queue] & !queue_granted[candidate.queue]
             & credit[candidate.queue] >= candidate.beats then
            take_copy(head, lane, row, iss[lane]);
            granted[lane] := true;
            queue_granted[candidate.queue] := true;
            taking[candidate.queue] := candidate.beats;
          end;
        end;
      end;
    end;

    for lane: lane_t do
      if !granted[lane] & iss_ready[lane] & !blocked[lane] & to_issue(next, lane)
         & next.shown[lane] & next.written[lane] then
        row := front_row(next, lane);
        alias candidate: entry[next.packet][lane][row] do
          if !(head_left & in_mask(head.packet, candidate.queue))
             & !busy[candidate.queue] & !queue_granted[candidate.queue]
             & credit[candidate.queue] >= candidate.beats then
            take_copy(next, lane, row, iss[lane]);
            granted[lane] := true;
            queue_granted[candidate.queue] := true;
            taking[candidate.queue] := candidate.beats;
          end;
        end;
      end;
    end;

    -- the order is held from the first take
    for lane: lane_t do
      if head.valid & head.taken[lane] = 0 then
        head.shown[lane] := head_shown[lane];
        head.rank[lane] := head_rank[lane];
        head.key[lane] := head_key[lane];
      end;
      if next.valid & next.taken[lane] = 0 then
        next.shown[lane] := next_shown[lane];
        next.rank[lane] := next_rank[lane];
        next.key[lane] := next_key[lane];
      end;
    end;

    -- one edit read a lane, the head packet's rows first
    for lane: lane_t do
      if head.valid & head.read[lane] < share[head.packet][lane] then
        head.read[lane] := head.read[lane] + 1;
      elsif next.valid & next.read[lane] < share[next.packet][lane] then
        next.read[lane] := next.read[lane] + 1;
      end;
    end;

    for lane: lane_t do
      iss_valid[lane] := granted[lane];
      blocked[lane] := granted[lane] & iss[lane].beats = 2;
      -- at most three copies in the front when the next issue is taken,
      -- if the issue stage does not move then
      alias head_copy: front[lane][0] do
        leaving := front_count[lane] > 0 & run[lane]
                   & (head_copy.beats = 1 | front_index[lane] = 1);
      end;
      iss_ready[lane] := front_count[lane] + (granted[lane] ? 1 : 0)
                         <= FRONT - 1 + (leaving ? 1 : 0);
    end;

    -- ==============================================================
    -- Header slot writes
    -- ==============================================================

    -- The oldest packet with a lane still to write drives the slot bus
    writer := 0;
    if exists lane: lane_t do head.valid & !head.written[lane] end then
      writer := 1;
    elsif exists lane: lane_t do next.valid & !next.written[lane] end then
      writer := 2;
    end;
    for lane: lane_t do
      picked := false;
      for slot: slot_t do
        if !picked & free_before[lane][slot] then
          if writer = 1 & !head.written[lane] then
            picked := true;
            slot_busy[lane][slot] := true;
            slot_header[lane][slot] := head.packet;
            head.slot[lane] := slot;
            head.written[lane] := true;
          elsif writer = 2 & !next.written[lane] then
            picked := true;
            slot_busy[lane][slot] := true;
            slot_header[lane][slot] := next.packet;
            next.slot[lane] := slot;
            next.written[lane] := true;
          end;
        end;
      end;
    end;

    -- The head place frees in the cycle of its last issue
    if head.valid & !remaining(head) then
      head := next;
      clear_place(next);
    end;

    -- ==============================================================
    -- Credits and queue manager
    -- ==============================================================

    for queue: queue_t do
      assert credit[queue] >= taken[queue] "credits: a grant without its credits";
      credit[queue] := credit[queue] - taken[queue] + returned[queue];
      taken[queue] := taking[queue];
      busy[queue] := queue_granted[queue];
      in_block[queue] := in_block[queue] + taking[queue];
      returned[queue] := owed[queue];
      owed[queue] := 0;
      if stored[queue] > open_before[queue] then
        stored[queue] := stored[queue] - 1;
        owed[queue] := 1;
      end;
      assert stored[queue] + received[queue] <= ALLOWANCE
        "credits: queue holds more beats than its allowance";
      stored[queue] := stored[queue] + received[queue];
    end;
  end;
end;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "credit conservation"
  forall queue: queue_t do
    credit[queue] - taken[queue] + returned[queue] + in_block[queue]
      + stored[queue] + owed[queue] = ALLOWANCE
  end;

invariant "one copy of a queue shown across the block"
  forall lane: lane_t do
    !(cp_valid[lane] & port[lane].first)
    | forall other: lane_t do
        other = lane | !cp_valid[other] | port[other].queue != port[lane].queue
      end
  end;

invariant "valid only with a beat"
  forall lane: lane_t do
    !cp_valid[lane] | full[lane]
  end;
