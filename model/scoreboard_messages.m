-- ============================================================================
-- scoreboard_messages.m
-- Scoreboard tile protocol at the message level
-- ============================================================================

-- Tile keys are held relative to R, the key of the last released tile, and
-- every key is shifted down at a release. Key 0 stands for every tile that is
-- not newer than R, so the model runs forever in a finite state space.

-- PLANTED selects a known bug for the negative check:
--   0  none
--   1  no write-time tag check, a write lands in the slot chosen at its header
--   2  packet end overtakes the packet's writes still in the write pipeline
--   3  duplicate check ignores open entries
--   4  write ignores the keep mask of its entry
--   5  entry freed only when its last write lands

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  STREAMS : 2;
  PRBS    : 2;
  WINDOW  : 3;
  ENTRIES : 2;
  DEPTH   : 2;
  PLANTED : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  stream_t  : scalarset(STREAMS);
  prb_t     : 0..PRBS-1;
  count_t   : 1..PRBS;
  key_t     : 0..WINDOW;
  live_t    : 1..WINDOW;
  slot_t    : 0..1;
  slot_find : -1..1;
  entry_t   : scalarset(ENTRIES);
  span_t    : 0..1;
  fill_t    : 0..DEPTH;
  place_t   : 0..DEPTH-1;
  slot_count: 0..2;

  slot_state_t : enum { FREE, OPEN, RELEASED };
  source_t     : enum { IDLE, PACKET, HEADER, BODY, ENDING };
  outcome_t    : enum { WAIT, DROP, ACCEPT };

  prb_map    : array [prb_t] of boolean;
  stream_map : array [stream_t] of prb_map;

  slot_r : record
    state   : slot_state_t;
    key     : key_t;
    map     : stream_map;
  end;

  entry_r : record
    held   : boolean;
    stream : stream_t;
    key    : array [span_t] of key_t;
    slot   : array [span_t] of slot_t;
    keep   : array [span_t] of prb_map;
  end;

  write_r : record
    entry : entry_t;
    span  : span_t;
    prb   : prb_t;
    key   : key_t;
    last  : boolean;
  end;

  header_r : record
    key   : array [span_t] of key_t;
    start : prb_t;
    count : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- scoreboard
  slot          : array [slot_t] of slot_r;
  readout_head  : slot_t;
  entry         : array [entry_t] of entry_r;
  packet_map    : array [slot_t] of prb_map;

  -- write pipeline, oldest at place 0
  pipe          : array [place_t] of write_r;
  pipe_fill     : fill_t;

  -- input
  source        : source_t;
  stream        : stream_t;
  packet_error  : boolean;
  header        : header_r;
  body_entry    : entry_t;
  body_next     : prb_t;

  -- reference, indexed by tile key
  written        : array [live_t] of stream_map;
  packet_written : array [live_t] of prb_map;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function last_position(start : prb_t; count : count_t) : 0..2*PRBS-1;
begin
  return start + count - 1;
end;

function span_used(h : header_r; i : span_t) : boolean;
begin
  return (i = 0) | (last_position(h.start, h.count) >= PRBS);
end;

function find_open(k : key_t) : slot_find;
begin
  for s : slot_t do
    if slot[s].state = OPEN & slot[s].key = k then
      return s;
    end;
  end;
  return -1;
end;

function find_free_slot() : slot_find;
begin
  for s : slot_t do
    if slot[s].state = FREE then
      return s;
    end;
  end;
  return -1;
end;

function entry_free() : boolean;
begin
  return exists e : entry_t do !entry[e].held endexists;
end;

function free_slots() : slot_count;
var n : slot_count;
begin
  n := 0;
  for s : slot_t do
    if slot[s].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- open entry of this stream covering a PRB of tile k
function entry_covers(s : stream_t; k : live_t; q : prb_t) : boolean;
begin
  for e : entry_t do
    if entry[e].held then
      if entry[e].stream = s then
        for i : span_t do
          if !isundefined(entry[e].key[i]) then
            if entry[e].key[i] = k & entry[e].keep[i][q] then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- duplicate as the scoreboard sees it, from maps and entries
function duplicate(s : stream_t; k : live_t; q : prb_t) : boolean;
var t : slot_find;
begin
  t := find_open(k);
  if t = -1 then
    return false;
  end;
  if slot[t].map[s][q] then
    return true;
  end;
  if PLANTED = 3 then
    return false;
  end;
  return entry_covers(s, k, q);
end;

function outcome() : outcome_t;
var need : slot_count;
var kept : boolean;
var k    : key_t;
var q    : prb_t;
begin
  need := 0;
  kept := false;
  for i : span_t do
    if span_used(header, i) then
      k := header.key[i];
      if k > 0 & find_open(k) = -1 then
        need := need + 1;
      end;
    end;
  end;
  if need > free_slots() then
    return WAIT;
  end;

  for j := 0 to header.count - 1 do
    k := header.key[(header.start + j) / PRBS];
    q := (header.start + j) % PRBS;
    if k > 0 then
      if find_open(k) = -1 then
        kept := true;
      elsif !duplicate(stream, k, q) then
        kept := true;
      end;
    end;
  end;
  if !kept then
    return DROP;
  end;
  if !entry_free() then
    return WAIT;
  end;
  return ACCEPT;
end;

-- move every key down by d after a release
function shifted(k : key_t; d : live_t) : key_t;
begin
  if k > d then
    return k - d;
  end;
  return 0;
end;

procedure shift_keys(d : live_t);
begin
  for s : slot_t do
    if slot[s].state != FREE then
      slot[s].key := shifted(slot[s].key, d);
    end;
  end;

  for e : entry_t do
    if entry[e].held then
      for i : span_t do
        if !isundefined(entry[e].key[i]) then
          entry[e].key[i] := shifted(entry[e].key[i], d);
        end;
      end;
    end;
  end;

  for p : place_t do
    if p < pipe_fill then
      pipe[p].key := shifted(pipe[p].key, d);
    end;
  end;

  if source = HEADER | source = BODY then
    for i : span_t do
      if span_used(header, i) then
        header.key[i] := shifted(header.key[i], d);
      end;
    end;
  end;

  for k : live_t do
    if k + d <= WINDOW then
      written[k] := written[k + d];
      packet_written[k] := packet_written[k + d];
    else
      for s : stream_t do
        for q : prb_t do
          written[k][s][q] := false;
        end;
      end;
      for q : prb_t do
        packet_written[k][q] := false;
      end;
    end;
  end;
end;

procedure clear_packet_map(s : slot_t);
begin
  for q : prb_t do
    packet_map[s][q] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for s : slot_t do
    slot[s].state := FREE;
    undefine slot[s].key;
    undefine slot[s].map;
    clear_packet_map(s);
  end;
  undefine readout_head;
  for e : entry_t do
    entry[e].held := false;
    undefine entry[e].stream;
    undefine entry[e].key;
    undefine entry[e].slot;
    undefine entry[e].keep;
  end;
  undefine pipe;
  pipe_fill := 0;
  source := IDLE;
  undefine stream;
  undefine packet_error;
  undefine header;
  undefine body_entry;
  undefine body_next;
  for k : live_t do
    for s : stream_t do
      for q : prb_t do
        written[k][s][q] := false;
      end;
    end;
    for q : prb_t do
      packet_written[k][q] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Input messages
-- ----------------------------------------------------------------------------

ruleset s : stream_t do
  rule "packet start"
    source = IDLE
  ==>
  begin
    source := PACKET;
    stream := s;
  end;
end;

-- Section keys: a section starting in a late tile may end in tile 1.
ruleset k0 : key_t; k1 : key_t; start : prb_t; count : count_t do
  rule "section header"
    source = PACKET
    & ((last_position(start, count) < PRBS & k1 = 0)
     | (last_position(start, count) >= PRBS
        & ((k0 > 0 & k1 = k0 + 1) | (k0 = 0 & k1 <= 1))))
  ==>
  begin
    source := HEADER;
    header.key[0] := k0;
    if last_position(start, count) >= PRBS then
      header.key[1] := k1;
    else
      undefine header.key[1];
    end;
    header.start := start;
    header.count := count;
  end;
end;

ruleset e : boolean do
  rule "packet end in order"
    source = PACKET
  ==>
  begin
    source := ENDING;
    packet_error := e;
  end;
end;

rule "packet truncated"
  source = BODY
==>
begin
  source := ENDING;
  packet_error := true;
  undefine header;
  undefine body_entry;
  undefine body_next;
end;

-- ----------------------------------------------------------------------------
-- Header match
-- ----------------------------------------------------------------------------

rule "header dropped"
  source = HEADER & outcome() = DROP
==>
var k : key_t;
var q : prb_t;
begin
  for j := 0 to header.count - 1 do
    k := header.key[(header.start + j) / PRBS];
    q := (header.start + j) % PRBS;
    if k > 0 then
      assert written[k][stream][q] | entry_covers(stream, k, q)
        "PRB dropped as duplicate that nobody wrote";
    end;
  end;
  source := PACKET;
  undefine header;
end;

ruleset e : entry_t do
rule "header accepted"
  source = HEADER & !entry[e].held & outcome() = ACCEPT
==>
var k : key_t;
var q : prb_t;
var t : slot_find;
var n : span_t;
begin
  -- open new tiles
  for i : span_t do
    if span_used(header, i) then
      k := header.key[i];
      if k > 0 & find_open(k) = -1 then
        t := find_free_slot();
        assert t != -1 "no free slot for a tile";
        for r : prb_t do
          assert !packet_map[t][r] "stale per-packet bit in a new tile";
        end;
        for s : stream_t do
          for r : prb_t do
            assert !written[k][s][r] "new tile already written";
          end;
        end;
        slot[t].state := OPEN;
        slot[t].key := k;
        for s : stream_t do
          for r : prb_t do
            slot[t].map[s][r] := false;
          end;
        end;
      end;
    end;
  end;

  -- take an entry
  entry[e].held := true;
  entry[e].stream := stream;
  for i : span_t do
    if span_used(header, i) then
      entry[e].key[i] := header.key[i];
      t := find_open(header.key[i]);
      if t != -1 & PLANTED = 1 then
        entry[e].slot[i] := t;
      else
        undefine entry[e].slot[i];
      end;
    else
      undefine entry[e].key[i];
      undefine entry[e].slot[i];
    end;
    for r : prb_t do
      entry[e].keep[i][r] := false;
    end;
  end;

  -- keep mask, late and duplicate PRBs left out
  for j := 0 to header.count - 1 do
    n := (header.start + j) / PRBS;
    k := header.key[n];
    q := (header.start + j) % PRBS;
    if k > 0 then
      if duplicate(stream, k, q) then
        assert written[k][stream][q] | entry_covers(stream, k, q)
          "PRB dropped as duplicate that nobody wrote";
      else
        assert !written[k][stream][q] & !entry_covers(stream, k, q)
          "duplicate PRB accepted";
        entry[e].keep[n][q] := true;
      end;
    end;
  end;

  source := BODY;
  body_entry := e;
  body_next := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Front end sends the section's writes in PRB order
-- ----------------------------------------------------------------------------

rule "write sent"
  source = BODY & pipe_fill < DEPTH
==>
var position : 0..2*PRBS-1;
var i        : span_t;
begin
  position := header.start + body_next;
  i := position / PRBS;
  pipe[pipe_fill].entry := body_entry;
  pipe[pipe_fill].span := i;
  pipe[pipe_fill].prb := position % PRBS;
  pipe[pipe_fill].key := header.key[i];
  pipe[pipe_fill].last := body_next = header.count - 1;
  pipe_fill := pipe_fill + 1;

  if body_next = header.count - 1 then
    source := PACKET;
    undefine header;
    undefine body_entry;
    undefine body_next;
  else
    body_next := body_next + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Write lands at the corner-turn buffer
-- ----------------------------------------------------------------------------

rule "write lands"
  pipe_fill > 0
==>
var w      : write_r;
var s      : stream_t;
var keep   : boolean;
var target : slot_find;
var counts : boolean;
begin
  w := pipe[0];
  for p : place_t do
    if p + 1 < pipe_fill then
      pipe[p] := pipe[p + 1];
    end;
  end;
  undefine pipe[pipe_fill - 1];
  pipe_fill := pipe_fill - 1;

  if !entry[w.entry].held then
    error "write for a free entry";
  end;
  s := entry[w.entry].stream;
  keep := entry[w.entry].keep[w.span][w.prb] | PLANTED = 4;

  -- tag check
  if PLANTED = 1 then
    if isundefined(entry[w.entry].slot[w.span]) then
      target := -1;
    else
      target := entry[w.entry].slot[w.span];
    end;
  else
    target := find_open(w.key);
  end;

  counts := keep & w.key > 0;
  if keep & target != -1 then
    assert slot[target].state = OPEN "write counted after release";
    assert slot[target].key = w.key "write landed in another tile";
    assert counts "write counted after release";
    assert !written[w.key][s][w.prb] "PRB written twice into an open tile";
    slot[target].map[s][w.prb] := true;
    packet_map[target][w.prb] := true;
    written[w.key][s][w.prb] := true;
    packet_written[w.key][w.prb] := true;
  else
    assert !counts "write of an open tile dropped";
  end;

  if w.last & (PLANTED != 5 | (keep & target != -1)) then
    entry[w.entry].held := false;
    undefine entry[w.entry].stream;
    undefine entry[w.entry].key;
    undefine entry[w.entry].slot;
    undefine entry[w.entry].keep;
  end;
end;

-- ----------------------------------------------------------------------------
-- Packet end at the scoreboard
-- ----------------------------------------------------------------------------

-- The packet end is applied only after the packet's writes have landed.
rule "packet end"
  source = ENDING & (pipe_fill = 0 | PLANTED = 2)
==>
begin
  if packet_error then
    for t : slot_t do
      if slot[t].state = OPEN then
        for q : prb_t do
          if packet_map[t][q] then
            slot[t].map[stream][q] := false;
          end;
        end;
      end;
    end;
    for k : live_t do
      for q : prb_t do
        if packet_written[k][q] then
          written[k][stream][q] := false;
        end;
      end;
    end;
  end;

  -- entries of truncated sections
  for e : entry_t do
    if entry[e].held then
      entry[e].held := false;
      undefine entry[e].stream;
      undefine entry[e].key;
      undefine entry[e].slot;
      undefine entry[e].keep;
    end;
  end;

  for t : slot_t do
    clear_packet_map(t);
  end;
  for k : live_t do
    for q : prb_t do
      packet_written[k][q] := false;
    end;
  end;
  source := IDLE;
  undefine stream;
  undefine packet_error;
end;

-- ----------------------------------------------------------------------------
-- Deadline, release and readout
-- ----------------------------------------------------------------------------

-- The timer of a tile may reach DEADLINE at any time, so the oldest open tile
-- may leave at any time, full or not.
ruleset t : slot_t do
  rule "tile released"
    slot[t].state = OPEN
    & !exists u : slot_t do u != t & slot[u].state = OPEN & slot[u].key < slot[t].key endexists
  ==>
  var d : live_t;
  begin
    assert slot[t].key > 0 "released tile not newer than R";
    d := slot[t].key;
    for s : stream_t do
      for q : prb_t do
        assert slot[t].map[s][q] = written[d][s][q]
          "released map differs from the PRBs written";
      end;
    end;

    slot[t].state := RELEASED;
    clear_packet_map(t);
    if slot[1 - t].state != RELEASED then
      readout_head := t;
    end;
    shift_keys(d);
  end;
end;

-- The map of a released tile is frozen, so zero fill flags exactly the PRBs
-- left clear at release.
rule "readout ends"
  !isundefined(readout_head)
==>
var t : slot_t;
begin
  t := readout_head;
  assert slot[t].state = RELEASED "readout of a slot not released";
  slot[t].state := FREE;
  undefine slot[t].key;
  undefine slot[t].map;
  if slot[1 - t].state = RELEASED then
    readout_head := 1 - t;
  else
    undefine readout_head;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a slot holds one tile"
  (slot[0].state = OPEN & slot[1].state = OPEN) -> slot[0].key != slot[1].key;

invariant "open tiles are newer than R"
  forall t : slot_t do slot[t].state = OPEN -> slot[t].key > 0 endforall;

invariant "open map matches the reference"
  forall t : slot_t do
    slot[t].state = OPEN ->
      forall s : stream_t do forall q : prb_t do
        slot[t].map[s][q] = written[slot[t].key][s][q]
      endforall endforall
  endforall;

-- Draining implies that every open tile is released and read and that a
-- waiting header proceeds or becomes late.
liveness "everything drains"
  slot[0].state = FREE & slot[1].state = FREE & pipe_fill = 0 & source = IDLE;

cover "header waits for a slot"
  source = HEADER & free_slots() = 0 & exists i : span_t do
    span_used(header, i) & header.key[i] > 0 & find_open(header.key[i]) = -1 endexists;
cover "header waits for an entry"
  source = HEADER & forall e : entry_t do entry[e].held endforall;
cover "both slots released" slot[0].state = RELEASED & slot[1].state = RELEASED;
cover "write in flight for a released tile" pipe_fill > 0 & pipe[0].key = 0;
