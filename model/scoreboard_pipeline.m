-- ============================================================================
-- scoreboard_pipeline.m
-- Scoreboard and write pipeline, one rule per clock cycle
-- ============================================================================

-- One rule firing is one clock cycle. Every decision of a cycle is taken from
-- the registers as they stand at its start, then the updates are applied.
-- Tile keys are held relative to R as in the message model.

-- The front end is reduced to three stages: A presents a header to the
-- scoreboard, B stands for the unpacker, decompressor and alignment, and W is
-- the bank write with its tag check. The tile timers are reduced to one input
-- bit per cycle: when it is set, the oldest open tile reaches its deadline.
-- That covers every value of DEADLINE.

-- PLANTED selects a known bug for the negative check:
--   0  none
--   1  PRB bit set at the first group of the PRB instead of the last
--   2  no write-time tag check, a write lands in the slot chosen at its header
--   3  header may open a tile in the cycle in which another tile is released
--   4  a waiting header also holds the groups ahead of it in stages B and W
--   5  rollback also clears the slot released in the same cycle

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  STREAMS : 2;
  PRBS    : 1;
  GROUPS  : 3;
  PAIRS   : 2;
  WINDOW  : 3;
  ENTRIES : 2;
  PLANTED : 0;

-- A tile holds one PRB here. With two PRBs the run passes five minutes, so
-- sections of several PRBs, sections across a tile edge and partial keep
-- masks are left to the message model.

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  stream_t   : scalarset(STREAMS);
  prb_t      : 0..PRBS-1;
  count_t    : 1..PRBS;
  group_t    : 0..GROUPS-1;
  key_t      : 0..WINDOW;
  live_t     : 1..WINDOW;
  slot_t     : 0..1;
  slot_find  : -1..1;
  slot_count : 0..2;
  entry_t    : scalarset(ENTRIES);
  span_t     : 0..1;
  position_t : 0..2*PRBS-1;
  pair_t     : 0..PAIRS-1;

  slot_state_t : enum { FREE, OPEN, RELEASED };
  source_t     : enum { IDLE, PACKET, BODY };
  kind_t       : enum { NONE, HEADER, GRP, PKT_END };
  outcome_t    : enum { WAIT, DROP, ACCEPT };

  prb_map    : array [prb_t] of boolean;
  stream_map : array [stream_t] of prb_map;
  group_map  : array [group_t] of boolean;

  slot_r : record
    state : slot_state_t;
    key   : key_t;
    map   : stream_map;
  end;

  entry_r : record
    held   : boolean;
    stream : stream_t;
    key    : array [span_t] of key_t;
    slot   : array [span_t] of slot_t;
    keep   : array [span_t] of prb_map;
  end;

  item_r : record
    kind         : kind_t;
    stream       : stream_t;
    key          : array [span_t] of key_t;
    start        : prb_t;
    count        : count_t;
    entry        : entry_t;
    span         : span_t;
    prb          : prb_t;
    group        : group_t;
    section_last : boolean;
    failed       : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- scoreboard
  slot          : array [slot_t] of slot_r;
  entry         : array [entry_t] of entry_r;
  packet_map    : array [slot_t] of prb_map;

  -- readout
  readout_head  : slot_t;
  readout_pair  : pair_t;
  read_first    : boolean;

  -- front end
  stage_a       : item_r;
  stage_b       : item_r;
  stage_w       : item_r;
  section_entry : entry_t;
  section_drop  : boolean;

  -- radio unit
  source        : source_t;
  stream        : stream_t;
  section       : item_r;
  body_next     : position_t;
  body_group    : group_t;

  -- reference, indexed by tile key
  written        : array [live_t] of array [stream_t] of array [prb_t] of group_map;
  packet_written : array [live_t] of prb_map;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function last_position(start : prb_t; count : count_t) : position_t;
begin
  return start + count - 1;
end;

function span_used(h : item_r; i : span_t) : boolean;
begin
  return (i = 0) | (last_position(h.start, h.count) >= PRBS);
end;

function find_open(k : key_t) : slot_find;
begin
  for t : slot_t do
    if slot[t].state = OPEN & slot[t].key = k then
      return t;
    end;
  end;
  return -1;
end;

function free_slots() : slot_count;
var n : slot_count;
begin
  n := 0;
  for t : slot_t do
    if slot[t].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function complete(g : group_map) : boolean;
begin
  return forall i : group_t do g[i] endforall;
end;

function entry_covers(s : stream_t; k : live_t; q : prb_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].held & entry[e].stream = s
    & exists i : span_t do
        !isundefined(entry[e].key[i]) & entry[e].key[i] = k & entry[e].keep[i][q]
      endexists
  endexists;
end;

function duplicate(s : stream_t; k : live_t; q : prb_t) : boolean;
var t : slot_find;
begin
  t := find_open(k);
  if t = -1 then
    return false;
  end;
  return slot[t].map[s][q] | entry_covers(s, k, q);
end;

function header_outcome(h : item_r) : outcome_t;
var need : slot_count;
var kept : boolean;
var k    : key_t;
var q    : prb_t;
begin
  need := 0;
  for i : span_t do
    if span_used(h, i) then
      if h.key[i] > 0 & find_open(h.key[i]) = -1 then
        need := need + 1;
      end;
    end;
  end;
  if need > free_slots() then
    return WAIT;
  end;

  kept := false;
  for j := 0 to h.count - 1 do
    k := h.key[(h.start + j) / PRBS];
    q := (h.start + j) % PRBS;
    if k > 0 then
      if find_open(k) = -1 | !duplicate(h.stream, k, q) then
        kept := true;
      end;
    end;
  end;
  if !kept then
    return DROP;
  end;
  if forall e : entry_t do entry[e].held endforall then
    return WAIT;
  end;
  return ACCEPT;
end;

-- oldest open tile, -1 when none is open
function oldest_open() : slot_find;
var best : slot_find;
begin
  best := -1;
  for t : slot_t do
    if slot[t].state = OPEN then
      if best = -1 then
        best := t;
      elsif slot[t].key < slot[best].key then
        best := t;
      end;
    end;
  end;
  return best;
end;

function tile_full(t : slot_t) : boolean;
begin
  return forall s : stream_t do forall q : prb_t do slot[t].map[s][q] endforall endforall;
end;

-- slot released in this cycle, -1 when none
function releasing(deadline : boolean) : slot_find;
var t : slot_find;
begin
  t := oldest_open();
  if t != -1 then
    if deadline | tile_full(t) then
      return t;
    end;
  end;
  return -1;
end;

function end_pending() : boolean;
begin
  return stage_b.kind = PKT_END | stage_w.kind = PKT_END;
end;

-- header in stage A is matched this cycle
function header_decided(deadline : boolean) : boolean;
begin
  if stage_a.kind != HEADER | end_pending() then
    return false;
  end;
  if header_outcome(stage_a) = WAIT then
    return false;
  end;
  if PLANTED != 3 & releasing(deadline) != -1 then
    return false;
  end;
  return true;
end;

function read_wanted() : boolean;
begin
  return !isundefined(readout_head);
end;

function write_wanted() : boolean;
begin
  return stage_w.kind = GRP;
end;

-- bank port, reads and writes alternate when both are pending
function read_granted() : boolean;
begin
  return read_wanted() & (!write_wanted() | read_first);
end;

function front_end_frozen() : boolean;
begin
  return PLANTED = 4 & stage_a.kind = HEADER
         & (end_pending() | header_outcome(stage_a) = WAIT);
end;

function stage_w_moves() : boolean;
begin
  if front_end_frozen() & stage_w.kind != PKT_END then
    return false;
  end;
  return stage_w.kind != GRP | !read_granted();
end;

function stage_b_moves() : boolean;
begin
  return stage_b.kind = NONE | stage_w_moves();
end;

function stage_a_moves(deadline : boolean) : boolean;
begin
  switch stage_a.kind
    case NONE:
      return true;
    case HEADER:
      return header_decided(deadline);
    case GRP:
      return section_drop | stage_b_moves();
    case PKT_END:
      return stage_b_moves();
  endswitch;
  return false;
end;

procedure clear_item(var x : item_r);
begin
  undefine x;
  x.kind := NONE;
end;

function shifted(k : key_t; d : live_t) : key_t;
begin
  if k > d then
    return k - d;
  end;
  return 0;
end;

procedure shift_item(var x : item_r; d : live_t);
begin
  if x.kind = HEADER then
    for i : span_t do
      if span_used(x, i) then
        x.key[i] := shifted(x.key[i], d);
      end;
    end;
  elsif x.kind = GRP then
    x.key[0] := shifted(x.key[0], d);
  end;
end;

procedure shift_keys(d : live_t);
begin
  for t : slot_t do
    if slot[t].state != FREE then
      slot[t].key := shifted(slot[t].key, d);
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

  shift_item(stage_a, d);
  shift_item(stage_b, d);
  shift_item(stage_w, d);
  if source = BODY then
    shift_item(section, d);
  end;

  for k : live_t do
    if k + d <= WINDOW then
      written[k] := written[k + d];
      packet_written[k] := packet_written[k + d];
    else
      for s : stream_t do
        for q : prb_t do
          for g : group_t do
            written[k][s][q][g] := false;
          end;
        end;
      end;
      for q : prb_t do
        packet_written[k][q] := false;
      end;
    end;
  end;
end;

procedure free_entry(e : entry_t);
begin
  entry[e].held := false;
  undefine entry[e].stream;
  undefine entry[e].key;
  undefine entry[e].slot;
  undefine entry[e].keep;
end;

-- ----------------------------------------------------------------------------
-- Cycle steps
-- ----------------------------------------------------------------------------

-- Group write at stage W. A group item carries its tile key in key[0].
procedure write_group(x : item_r);
var s      : stream_t;
var k      : key_t;
var keep   : boolean;
var target : slot_find;
var sets   : boolean;
begin
  assert entry[x.entry].held "group for a free entry";
  s := entry[x.entry].stream;
  k := x.key[0];
  keep := entry[x.entry].keep[x.span][x.prb];

  -- tag check
  if PLANTED = 2 then
    if isundefined(entry[x.entry].slot[x.span]) then
      target := -1;
    else
      target := entry[x.entry].slot[x.span];
    end;
  else
    target := find_open(k);
  end;

  if keep & target != -1 then
    assert slot[target].state = OPEN "write counted after release";
    assert slot[target].key = k "write landed in another tile";
    assert !written[k][s][x.prb][x.group] "group written twice into an open tile";
    written[k][s][x.prb][x.group] := true;

    if PLANTED = 1 then
      sets := x.group = 0;
    else
      sets := x.group = GROUPS - 1;
    end;
    if sets then
      slot[target].map[s][x.prb] := true;
      packet_map[target][x.prb] := true;
      packet_written[k][x.prb] := true;
    end;
  else
    assert !(keep & k > 0) "write of an open tile dropped";
  end;

  if x.section_last then
    free_entry(x.entry);
  end;
end;

-- Packet end at stage W, behind the packet's last group. A rollback spares
-- the slot released in the same cycle, which leaves with the PRBs as written.
procedure end_packet(x : item_r; spared : slot_find);
var spared_key : key_t;
begin
  if spared = -1 then
    spared_key := 0;
  else
    spared_key := slot[spared].key;
  end;

  if x.failed then
    for t : slot_t do
      if slot[t].state = OPEN & (t != spared | PLANTED = 5) then
        for q : prb_t do
          if packet_map[t][q] then
            slot[t].map[x.stream][q] := false;
          end;
        end;
      end;
    end;
    for k : live_t do
      for q : prb_t do
        if packet_written[k][q] & k != spared_key then
          for g : group_t do
            written[k][x.stream][q][g] := false;
          end;
        end;
      end;
    end;
  end;

  -- groups of a truncated PRB leave no mark
  for k : live_t do
    for q : prb_t do
      if !complete(written[k][x.stream][q]) then
        for g : group_t do
          written[k][x.stream][q][g] := false;
        end;
      end;
    end;
  end;

  for e : entry_t do
    if entry[e].held then
      free_entry(e);
    end;
  end;
  for t : slot_t do
    for q : prb_t do
      packet_map[t][q] := false;
    end;
  end;
  for k : live_t do
    for q : prb_t do
      packet_written[k][q] := false;
    end;
  end;
end;

-- Header match at stage A
procedure accept_header(h : item_r);
var k : key_t;
var q : prb_t;
var t : slot_find;
var n : span_t;
var e : entry_t;
begin
  -- open new tiles
  for i : span_t do
    if span_used(h, i) then
      k := h.key[i];
      if k > 0 & find_open(k) = -1 then
        t := -1;
        for u : slot_t do
          if t = -1 & slot[u].state = FREE then
            t := u;
          end;
        end;
        assert t != -1 "no free slot for a tile";
        slot[t].state := OPEN;
        slot[t].key := k;
        for s : stream_t do
          for r : prb_t do
            slot[t].map[s][r] := false;
          end;
        end;
        for r : prb_t do
          packet_map[t][r] := false;
        end;
      end;
    end;
  end;

  -- take an entry
  for f : entry_t do
    if !entry[f].held then
      e := f;
    end;
  end;
  entry[e].held := true;
  entry[e].stream := h.stream;
  for i : span_t do
    if span_used(h, i) then
      entry[e].key[i] := h.key[i];
      t := find_open(h.key[i]);
      if t != -1 & PLANTED = 2 then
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
  for j := 0 to h.count - 1 do
    n := (h.start + j) / PRBS;
    k := h.key[n];
    q := (h.start + j) % PRBS;
    if k > 0 then
      if !duplicate(h.stream, k, q) then
        assert !complete(written[k][h.stream][q]) & !entry_covers(h.stream, k, q)
          "duplicate PRB accepted";
        entry[e].keep[n][q] := true;
      end;
    end;
  end;

  section_entry := e;
  section_drop := false;
end;

procedure release_tile(t : slot_t);
var d : live_t;
begin
  assert slot[t].key > 0 "released tile not newer than R";
  d := slot[t].key;
  for s : stream_t do
    for q : prb_t do
      assert slot[t].map[s][q] = complete(written[d][s][q])
        "released map differs from the PRBs written";
    end;
  end;

  slot[t].state := RELEASED;
  for q : prb_t do
    packet_map[t][q] := false;
  end;
  if isundefined(readout_head) then
    readout_head := t;
    readout_pair := 0;
  end;
  shift_keys(d);
end;

procedure read_pair();
var t : slot_t;
begin
  t := readout_head;
  assert slot[t].state = RELEASED "readout of a slot not released";
  if readout_pair = PAIRS - 1 then
    slot[t].state := FREE;
    undefine slot[t].key;
    undefine slot[t].map;
    if slot[1 - t].state = RELEASED then
      readout_head := 1 - t;
      readout_pair := 0;
    else
      undefine readout_head;
      undefine readout_pair;
    end;
  else
    readout_pair := readout_pair + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for t : slot_t do
    slot[t].state := FREE;
    undefine slot[t].key;
    undefine slot[t].map;
    for q : prb_t do
      packet_map[t][q] := false;
    end;
  end;
  for e : entry_t do
    free_entry(e);
  end;
  undefine readout_head;
  undefine readout_pair;
  read_first := false;
  clear_item(stage_a);
  clear_item(stage_b);
  clear_item(stage_w);
  undefine section_entry;
  undefine section_drop;
  source := IDLE;
  undefine stream;
  clear_item(section);
  undefine body_next;
  undefine body_group;
  for k : live_t do
    for s : stream_t do
      for q : prb_t do
        for g : group_t do
          written[k][s][q][g] := false;
        end;
      end;
    end;
    for q : prb_t do
      packet_written[k][q] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

procedure clock(deadline : boolean);
var release   : slot_find;
var decided   : boolean;
var outcome   : outcome_t;
var grant     : boolean;
var conflict  : boolean;
var w_moves   : boolean;
var b_moves   : boolean;
var a_moves   : boolean;
var old_a     : item_r;
var old_w     : item_r;
begin
  -- decisions from the registers
  release := releasing(deadline);
  decided := header_decided(deadline);
  if decided then
    outcome := header_outcome(stage_a);
  end;
  grant := read_granted();
  conflict := read_wanted() & write_wanted();
  w_moves := stage_w_moves();
  b_moves := stage_b_moves();
  a_moves := stage_a_moves(deadline);
  old_a := stage_a;
  old_w := stage_w;

  -- header match at A
  if decided then
    if outcome = ACCEPT then
      accept_header(old_a);
    else
      undefine section_entry;
      section_drop := true;
    end;
  end;

  -- bank write or packet end at W
  if w_moves then
    if old_w.kind = GRP then
      write_group(old_w);
    elsif old_w.kind = PKT_END then
      end_packet(old_w, release);
    end;
  end;

  -- release at the end of the cycle
  if release != -1 then
    release_tile(release);
  end;

  -- bank read
  if grant then
    read_pair();
  end;
  if conflict then
    read_first := !grant;
  end;

  -- pipeline moves
  if w_moves then
    if b_moves then
      stage_w := stage_b;
    else
      clear_item(stage_w);
    end;
  end;
  if b_moves then
    if a_moves & old_a.kind = GRP & !section_drop then
      stage_b := stage_a;
      stage_b.entry := section_entry;
    elsif a_moves & old_a.kind = PKT_END then
      stage_b := stage_a;
    else
      clear_item(stage_b);
    end;
  end;
  if a_moves then
    clear_item(stage_a);
  end;
end;

-- ----------------------------------------------------------------------------
-- Radio unit
-- ----------------------------------------------------------------------------

procedure offer_section(k0 : key_t; k1 : key_t; start : prb_t; count : count_t);
begin
  stage_a.kind := HEADER;
  stage_a.stream := stream;
  stage_a.key[0] := k0;
  if last_position(start, count) >= PRBS then
    stage_a.key[1] := k1;
  end;
  stage_a.start := start;
  stage_a.count := count;
  section := stage_a;
  source := BODY;
  body_next := 0;
  body_group := 0;
end;

procedure offer_group();
var position : position_t;
var i        : span_t;
begin
  position := section.start + body_next;
  i := position / PRBS;
  stage_a.kind := GRP;
  stage_a.stream := stream;
  stage_a.key[0] := section.key[i];
  stage_a.span := i;
  stage_a.prb := position % PRBS;
  stage_a.group := body_group;
  stage_a.section_last := body_next = section.count - 1 & body_group = GROUPS - 1;
  if body_group = GROUPS - 1 then
    body_group := 0;
    if body_next = section.count - 1 then
      source := PACKET;
      clear_item(section);
      undefine body_next;
      undefine body_group;
    else
      body_next := body_next + 1;
    end;
  else
    body_group := body_group + 1;
  end;
end;

procedure offer_end(failed : boolean);
begin
  stage_a.kind := PKT_END;
  stage_a.stream := stream;
  stage_a.failed := failed;
  source := IDLE;
  undefine stream;
  clear_item(section);
  undefine body_next;
  undefine body_group;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- The deadline input expires the oldest open tile's timer in this cycle.
ruleset deadline : boolean do

  rule "cycle without input"
    deadline -> oldest_open() != -1
  ==>
  begin
    clock(deadline);
  end;

  ruleset s : stream_t do
    rule "cycle, packet starts"
      source = IDLE & (deadline -> oldest_open() != -1)
    ==>
    begin
      clock(deadline);
      source := PACKET;
      stream := s;
    end;
  end;

  ruleset k0 : key_t; k1 : key_t; start : prb_t; count : count_t do
    rule "cycle, section header"
      source = PACKET
      & ((last_position(start, count) < PRBS & k1 = 0)
         | (last_position(start, count) >= PRBS
            & ((k0 > 0 & k1 = k0 + 1) | (k0 = 0 & k1 <= 1))))
      & (deadline -> oldest_open() != -1)
      & stage_a_moves(deadline)
    ==>
    begin
      clock(deadline);
      offer_section(k0, k1, start, count);
    end;
  end;

  rule "cycle, group"
    source = BODY & (deadline -> oldest_open() != -1) & stage_a_moves(deadline)
  ==>
  begin
    clock(deadline);
    offer_group();
  end;

  ruleset failed : boolean do
    rule "cycle, packet end"
      (source = PACKET | (source = BODY & failed))
      & (deadline -> oldest_open() != -1)
      & stage_a_moves(deadline)
    ==>
    begin
      clock(deadline);
      offer_end(failed);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a slot holds one tile"
  (slot[0].state = OPEN & slot[1].state = OPEN) -> slot[0].key != slot[1].key;

invariant "open tiles are newer than R"
  forall t : slot_t do slot[t].state = OPEN -> slot[t].key > 0 endforall;

-- Draining implies that every open tile is released and read and that a
-- waiting header proceeds or becomes late.
liveness "everything drains"
  slot[0].state = FREE & slot[1].state = FREE & source = IDLE
  & stage_a.kind = NONE & stage_b.kind = NONE & stage_w.kind = NONE;

cover "header waits for a slot"
  stage_a.kind = HEADER & free_slots() = 0;
cover "header waits for an entry"
  stage_a.kind = HEADER & forall e : entry_t do entry[e].held endforall;
cover "write held by a read"
  stage_w.kind = GRP & read_wanted() & read_first;
cover "group in flight for a released tile"
  stage_w.kind = GRP & stage_w.key[0] = 0;
cover "rollback in a release cycle"
  stage_w.kind = PKT_END & stage_w.failed & oldest_open() != -1
  & tile_full(oldest_open())
  & exists q : prb_t do packet_map[oldest_open()][q] endexists;
