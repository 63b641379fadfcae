-- -----------------------------------------------------------------------------
-- dsk_messages.m
-- Plane and alignment controller message protocol
-- -----------------------------------------------------------------------------

-- One rule firing is one message or one decision. Time moves in slice steps:
-- within a step every running plane delivers one slice, in any order against
-- the decisions, and the step ends with a tick. Any change of lkp_tag, lkp_vld
-- or a live plane's flush clears `settled`, and only the next tick sets it
-- again, which stands for the spacing counter reaching 4.
--
-- Sizes are scaled. The descriptor pipeline collapses to one step at this
-- level, so the headroom above LEAD_LEVEL that the full design keeps for its
-- cycle pipeline (7 entries) shrinks to MARGIN entries. ENTRIES = SLOTS as in
-- the design, so the slot of the entry at wp is the one that the next slice
-- rewrites. A read of that entry in the step that rewrites it is an error
-- here, although at cycle level the good check of the read control either
-- flags such a read or lets it run ahead of the writes (dsk_pipeline.m checks
-- that). A plane may fall LEAD_LEVEL + 3 slices behind the source, so that a
-- plane that joins alone still holds tags that were sent after the steps of
-- its rejoin, a kept take and a resync. The tag
-- space keeps its half-space compare and is larger than twice the span of
-- tags that can be live at once.
--
-- The expected tag is current for CURRENT ticks after a release or a take,
-- counting only ticks at which no live plane holds a descriptor. A tick is
-- one slice time, so CURRENT = TAGS / 4 ticks is TAGS cycles, as 4,096 cycles
-- are in the design. A stale expected tag outside the run state is never used
-- again, so it is left undefined. The join flag is held low while the tag is
-- stale, because the next release or take clears it before it is read.
--
-- Left out: cycle timing inside a step, the lane aligner and lock sequence
-- (a loss of lock is a flush, relock slices are lost tags), the merge and
-- cell data, registers, alarms, counters and APB, and byte parity errors.
-- A marker error enters as a tag in doubt. Reads end within their step.
--
-- Faults are counted against FAULT_LIMIT: a tag in doubt, a lost slice,
-- a link stop or restart, a loss of lock, a resync request, a LIVE write, and
-- a start skew that can exceed the window. Progress is required after the
-- `calm traffic` point only while at most one fault has occurred. A take that
-- keeps the expected tag needs two of them (an exclusion and a rejoin), so
-- one resync request beyond FAULT_LIMIT is allowed while such a take stands,
-- and the acquisition that follows is reached (cover below).

-- =============================================================================
-- Constants
-- =============================================================================

const
  PLANES     : 4;
  ENTRIES    : 5;
  SLOTS      : ENTRIES;
  MARGIN     : 2;
  LEAD_LEVEL : ENTRIES - MARGIN;
  WINDOW     : LEAD_LEVEL - 1;
  MAX_LAG    : LEAD_LEVEL + 3;
  TAGS       : 32;
  HALF       : TAGS / 2;
  CURRENT    : TAGS / 4;
  STALL_LIMIT: 10;
  FAULT_LIMIT: 2;

-- =============================================================================
-- Types
-- =============================================================================

type
  plane_t : scalarset(PLANES);
  index_t : 0..ENTRIES-1;
  tag_t   : 0..TAGS-1;
  lag_t   : 0..MAX_LAG;
  count_t : 0..PLANES;
  stall_t : 0..STALL_LIMIT+1;
  age_t   : 0..CURRENT-1;

  rejoin_t : enum { RJ_NONE, RJ_WAIT, RJ_READY };

  -- Entry 0 is the entry at wp (oldest position), entry ENTRIES-1 the newest.
  -- `cell` is the cell held in the entry's slot.
  entry_t : record
    valid : boolean;
    tag   : tag_t;
    err   : boolean;
    cell  : tag_t;
  end;

  plane_state_t : record
    table    : array [index_t] of entry_t;
    lag      : lag_t;
    stopped  : boolean;
    last_tag : tag_t;
    arrived  : boolean;
    reading  : boolean;
    read_age : 0..SLOTS;
  end;

  decision_t : enum { D_NONE, D_ACQUIRE, D_ACQUIRE_EXCLUDE, D_RELEASE,
                      D_EXCLUDE, D_REACQUIRE, D_DROP };

-- =============================================================================
-- State
-- =============================================================================

-- Tags are stored relative to the source: value v stands for source tag + v,
-- so the source itself is not part of the state.
var
  plane    : array [plane_t] of plane_state_t;
  exp      : tag_t;
  lkp_vld  : boolean;
  live     : array [plane_t] of boolean;
  rejoin   : array [plane_t] of rejoin_t;
  settled  : boolean;
  age      : age_t;
  joined   : boolean;

  -- Checker state
  last_rel : tag_t;
  has_last : boolean;
  skip_ok  : boolean;
  released : boolean;
  calm     : boolean;
  faults   : 0..FAULT_LIMIT+1;
  kept     : boolean;
  cut      : boolean;
  stall    : stall_t;
  join_wait: stall_t;

-- =============================================================================
-- Tag arithmetic
-- =============================================================================

function tag_add(a: tag_t; d: 0..TAGS) : tag_t;
begin
  return (a + d) % TAGS;
end;

function newer(a: tag_t; b: tag_t) : boolean;
var d: 0..TAGS-1;
begin
  d := (a + TAGS - b) % TAGS;
  return d >= 1 & d <= HALF - 1;
end;

function older(a: tag_t; b: tag_t) : boolean;
begin
  return newer(b, a);
end;

function may_fault() : boolean;
begin
  return !calm & faults < FAULT_LIMIT;
end;

-- =============================================================================
-- Plane side
-- =============================================================================

procedure tidy(p: plane_t);
begin
  for i: index_t do
    if !plane[p].table[i].valid then
      undefine plane[p].table[i].tag;
      undefine plane[p].table[i].err;
      undefine plane[p].table[i].cell;
    endif;
  endfor;
  if !plane[p].reading then
    undefine plane[p].read_age;
  endif;
end;

function head_vld(p: plane_t) : boolean;
begin
  return exists i: index_t do plane[p].table[i].valid endexists;
end;

function head_tag(p: plane_t) : tag_t;
begin
  for i: index_t do
    if plane[p].table[i].valid then
      return plane[p].table[i].tag;
    endif;
  endfor;
  error "head_tag read with an empty table";
end;

function valid_count(p: plane_t) : 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: index_t do
    if plane[p].table[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lead(p: plane_t) : boolean;
begin
  return valid_count(p) >= LEAD_LEVEL;
end;

function hit(p: plane_t) : boolean;
begin
  return lkp_vld &
         exists i: index_t do
           plane[p].table[i].valid & plane[p].table[i].tag = exp
         endexists;
end;

-- Oldest match, first at or after wp
function match_index(p: plane_t) : index_t;
begin
  for i: index_t do
    if plane[p].table[i].valid & plane[p].table[i].tag = exp then
      return i;
    endif;
  endfor;
  error "rd_req without a hit";
end;

-- Pruning against lkp_tag
procedure prune(p: plane_t);
begin
  if lkp_vld then
    for i: index_t do
      if plane[p].table[i].valid & older(plane[p].table[i].tag, exp) then
        plane[p].table[i].valid := false;
      endif;
    endfor;
  endif;
  tidy(p);
end;

procedure prune_all();
begin
  for p: plane_t do
    prune(p);
  endfor;
end;

procedure flush(p: plane_t);
begin
  for i: index_t do
    plane[p].table[i].valid := false;
  endfor;
  tidy(p);
end;

function any_live() : boolean;
begin
  return exists p: plane_t do live[p] endexists;
end;

procedure mark_join();
begin
  if !isundefined(age) then
    joined := true;
  endif;
end;

-- A plane joins only with lead low, because a plane that joins with a full
-- table has its oldest slot under the next slice's write at every release
function can_join(p: plane_t) : boolean;
begin
  return rejoin[p] = RJ_READY & head_vld(p) & !lead(p) &
         (older(head_tag(p), exp) | head_tag(p) = exp);
end;

-- Slice written at wp, evicting the oldest position
procedure write_slice(p: plane_t; t: tag_t; c: tag_t; e: boolean);
begin
  assert !(plane[p].reading & plane[p].read_age = SLOTS)
    "slot rewritten while its read is in progress";

  for i := 0 to ENTRIES-2 do
    plane[p].table[i] := plane[p].table[i+1];
  endfor;
  plane[p].table[ENTRIES-1].valid := true;
  plane[p].table[ENTRIES-1].tag   := t;
  plane[p].table[ENTRIES-1].err   := e;
  plane[p].table[ENTRIES-1].cell  := c;
  if plane[p].reading then
    plane[p].read_age := plane[p].read_age + 1;
  endif;

  plane[p].last_tag := t;
  if lkp_vld & any_live() & can_join(p) then
    live[p]   := true;
    rejoin[p] := RJ_NONE;
    mark_join();
  endif;
  prune(p);
end;

-- Read request from the controller
procedure read_request(p: plane_t);
var m: index_t;
begin
  assert live[p] "rd_req to a plane that is not live";
  assert !plane[p].reading "rd_req while a read is in progress";
  m := match_index(p);

  assert plane[p].table[m].cell = exp | plane[p].table[m].err
    "released slot holds another cell without an error flag";

  for i: index_t do
    if i <= m then
      plane[p].table[i].valid := false;
    endif;
  endfor;
  plane[p].reading  := true;
  plane[p].read_age := ENTRIES - m;
  tidy(p);
end;

-- =============================================================================
-- Controller side
-- =============================================================================

function live_count() : count_t;
var n: count_t;
begin
  n := 0;
  for p: plane_t do
    if live[p] then n := n + 1; endif;
  endfor;
  return n;
end;

function stopped_count() : count_t;
var n: count_t;
begin
  n := 0;
  for p: plane_t do
    if plane[p].stopped then n := n + 1; endif;
  endfor;
  return n;
end;

-- Some live or rejoining plane still receives slices
function any_running() : boolean;
begin
  return exists p: plane_t do
           (live[p] | rejoin[p] != RJ_NONE) & !plane[p].stopped
         endexists;
end;

function all_live_head() : boolean;
begin
  return forall p: plane_t do !live[p] | head_vld(p) endforall;
end;

function any_live_lead() : boolean;
begin
  return exists p: plane_t do live[p] & lead(p) endexists;
end;

function all_live_hit() : boolean;
begin
  return any_live() & forall p: plane_t do !live[p] | hit(p) endforall;
end;

function any_live_miss() : boolean;
begin
  return exists p: plane_t do live[p] & !hit(p) endexists;
end;

function all_heads_newer() : boolean;
begin
  return forall p: plane_t do
           !live[p] | (head_vld(p) & newer(head_tag(p), exp))
         endforall;
end;

function any_join() : boolean;
begin
  return exists p: plane_t do can_join(p) endexists;
end;

-- First decision that applies, plane inputs only when settled
function decision() : decision_t;
begin
  if !settled then
    return D_NONE;
  endif;

  if !lkp_vld then
    if !any_live() then
      return D_NONE;
    elsif all_live_head() then
      return D_ACQUIRE;
    elsif any_live_lead() &
          exists p: plane_t do live[p] & !head_vld(p) endexists then
      return D_ACQUIRE_EXCLUDE;
    else
      return D_NONE;
    endif;
  endif;

  if !any_live() then
    return D_DROP;
  elsif all_live_hit() then
    return D_RELEASE;
  elsif any_live_miss() & any_live_lead() then
    return D_EXCLUDE;
  elsif any_live_miss() & all_heads_newer() then
    return D_REACQUIRE;
  else
    return D_NONE;
  endif;
end;

-- Newest head of the live planes, by pairwise compare
function newest_head() : tag_t;
var newest: tag_t;
    first : boolean;
begin
  first := true;
  for p: plane_t do
    if live[p] then
      if first | newer(head_tag(p), newest) then
        newest := head_tag(p);
      endif;
      first := false;
    endif;
  endfor;
  return newest;
end;

-- Expected tag left from before an acquisition, kept only while current
procedure drop_lookup();
begin
  lkp_vld := false;
  if isundefined(age) then
    undefine exp;
  endif;
end;

procedure join_planes();
begin
  for p: plane_t do
    if can_join(p) then
      live[p]   := true;
      rejoin[p] := RJ_NONE;
      mark_join();
    endif;
  endfor;
end;

-- A plane that joined since the last release or take of a new expected tag
-- may have missed releases and still hold tags that were sent, so a current
-- expected tag that is newer than the newest live head plus one is kept. Only
-- a take that moves the tag ends the join state here, as in the RTL.
procedure take_tag();
var next: tag_t;
begin
  next := tag_add(newest_head(), 1);
  cover kept "an acquisition follows a kept one before a release";
  if joined & !isundefined(age) & newer(exp, next) then
    kept    := true;
  else
    exp     := next;
    skip_ok := true;
    joined  := false;
    kept    := false;
  endif;
  age     := 0;
  settled := false;
  prune_all();
end;

-- =============================================================================
-- Start
-- =============================================================================

function max_lag(a: lag_t; b: lag_t; c: lag_t; d: lag_t) : lag_t;
var m: lag_t;
begin
  m := a;
  if b > m then m := b; endif;
  if c > m then m := c; endif;
  if d > m then m := d; endif;
  return m;
end;

function min_lag(a: lag_t; b: lag_t; c: lag_t; d: lag_t) : lag_t;
var m: lag_t;
begin
  m := a;
  if b < m then m := b; endif;
  if c < m then m := c; endif;
  if d < m then m := d; endif;
  return m;
end;

-- Planes start with any skew up to MAX_LAG
ruleset lag0: lag_t; lag1: lag_t; lag2: lag_t; lag3: lag_t do
startstate "reset"
var skew: array [0..PLANES-1] of lag_t;
    n   : 0..PLANES;
begin
  skew[0] := lag0;
  skew[1] := lag1;
  skew[2] := lag2;
  skew[3] := lag3;
  n := 0;
  for p: plane_t do
    for i: index_t do
      plane[p].table[i].valid := false;
    endfor;
    plane[p].lag      := skew[n];
    plane[p].stopped  := false;
    plane[p].arrived  := false;
    plane[p].reading  := false;
    plane[p].last_tag := TAGS - 1 - skew[n];
    tidy(p);
    live[p]   := true;
    rejoin[p] := RJ_NONE;
    n := n + 1;
  endfor;
  undefine exp;
  undefine age;
  lkp_vld  := false;
  joined   := false;
  kept     := false;
  settled  := true;
  undefine last_rel;
  has_last := false;
  skip_ok  := false;
  released := false;
  calm     := false;

  -- A skew that can exceed the window counts as a fault. Arrivals within a
  -- step are unordered, so a skew of WINDOW steps covers cycle skews above
  -- WINDOW slices.
  if max_lag(lag0, lag1, lag2, lag3) - min_lag(lag0, lag1, lag2, lag3) >= WINDOW then
    faults := 1;
  else
    faults := 0;
  endif;
  cut      := false;
  stall    := 0;
  join_wait:= 0;
end;
endruleset;

-- =============================================================================
-- Slice arrival
-- =============================================================================

ruleset p: plane_t do

  rule "slice good"
    !plane[p].stopped & !plane[p].arrived & plane[p].lag >= 1
  ==>
  var t: tag_t;
  begin
    t := TAGS - plane[p].lag;
    plane[p].lag     := plane[p].lag - 1;
    plane[p].arrived := true;
    write_slice(p, t, t, false);
  end;

  -- Tag in doubt, from a tag parity failure or a marker error: the
  -- descriptor takes last_tag + 1
  rule "slice tag in doubt"
    may_fault() & !plane[p].stopped & !plane[p].arrived & plane[p].lag >= 1
  ==>
  var t: tag_t;
  begin
    faults := faults + 1;
    t := TAGS - plane[p].lag;
    plane[p].lag     := plane[p].lag - 1;
    plane[p].arrived := true;
    write_slice(p, tag_add(plane[p].last_tag, 1), t, true);
  end;

  -- Slice not framed: its tag never reaches the table
  rule "slice lost"
    may_fault() & !plane[p].stopped & !plane[p].arrived & plane[p].lag >= 1
  ==>
  begin
    faults := faults + 1;
    plane[p].lag     := plane[p].lag - 1;
    plane[p].arrived := true;
  end;

  -- Link stops or starts again
  rule "link stop"
    may_fault() & !plane[p].stopped
  ==>
  begin
    faults := faults + 1;
    plane[p].stopped := true;
  end;

  rule "link restart"
    may_fault() & plane[p].stopped
  ==>
  begin
    faults := faults + 1;
    plane[p].stopped := false;
    plane[p].arrived := true;
  end;

  -- Loss of lock flushes the table; the two lock slices count as lost tags
  rule "loss of lock"
    may_fault()
  ==>
  begin
    faults := faults + 1;
    flush(p);
  end;

endruleset;

-- =============================================================================
-- Register writes
-- =============================================================================

rule "resync request"
  may_fault()
==>
begin
  faults := faults + 1;
  for p: plane_t do
    if live[p] then
      flush(p);
    endif;
  endfor;
  drop_lookup();
  settled := false;
end;

-- The one resync request beyond FAULT_LIMIT, while a kept take stands
rule "resync request after a kept take"
  !calm & kept & faults = FAULT_LIMIT
==>
begin
  faults := faults + 1;
  for p: plane_t do
    if live[p] then
      flush(p);
    endif;
  endfor;
  drop_lookup();
  settled := false;
end;

ruleset p: plane_t do

  rule "live write 0"
    may_fault() & (live[p] | rejoin[p] != RJ_NONE)
  ==>
  begin
    faults := faults + 1;
    cut := true;
    live[p]   := false;
    rejoin[p] := RJ_NONE;
  end;

  rule "live write 1"
    may_fault() & !live[p] & rejoin[p] = RJ_NONE
  ==>
  begin
    faults := faults + 1;
    flush(p);
    rejoin[p] := RJ_WAIT;
  end;

  -- LIVE written with planes p and q set (p = q for one plane) and the
  -- others clear, in one write
  ruleset q: plane_t do
    rule "live write mask"
      may_fault() &
      exists r: plane_t do
        (r = p | r = q) & !live[r] & rejoin[r] = RJ_NONE |
        r != p & r != q & (live[r] | rejoin[r] != RJ_NONE)
      endexists
    ==>
    begin
      faults := faults + 1;
      for r: plane_t do
        if r = p | r = q then
          if !live[r] & rejoin[r] = RJ_NONE then
            flush(r);
            rejoin[r] := RJ_WAIT;
          endif;
        elsif live[r] | rejoin[r] != RJ_NONE then
          cut := true;
          live[r]   := false;
          rejoin[r] := RJ_NONE;
        endif;
      endfor;
    end;
  endruleset;

endruleset;

-- =============================================================================
-- Controller decision
-- =============================================================================

rule "decide"
  decision() != D_NONE
==>
var d     : decision_t;
    hits  : count_t;
    misses: count_t;
    hit_p : array [plane_t] of boolean;
begin
  d := decision();

  switch d

  -- Acquire
  case D_ACQUIRE:
    lkp_vld := true;
    take_tag();

  -- Majority rule during acquisition. Excluding the planes without a head
  -- alone lets one plane far beyond the window shut out three aligned ones.
  case D_ACQUIRE_EXCLUDE:
    hits := 0;
    misses := 0;
    for p: plane_t do
      hit_p[p] := head_vld(p);
      if live[p] then
        if hit_p[p] then hits := hits + 1; else misses := misses + 1; endif;
      endif;
    endfor;
    for p: plane_t do
      if live[p] & hit_p[p] = (misses > hits) then
        live[p] := false;
      endif;
    endfor;

  -- Release to every live plane
  case D_RELEASE:
    if has_last then
      assert newer(exp, last_rel) "cell released out of tag order";
      assert skip_ok | exp = tag_add(last_rel, 1)
        "cell skipped outside an acquisition";
    endif;
    last_rel := exp;
    has_last := true;
    skip_ok  := false;
    released := true;
    joined   := false;
    kept     := false;
    age      := 0;

    for p: plane_t do
      if live[p] then
        read_request(p);
      endif;
    endfor;
    exp     := tag_add(exp, 1);
    settled := false;
    prune_all();

  -- Majority rule
  case D_EXCLUDE:
    hits := 0;
    misses := 0;
    for p: plane_t do
      hit_p[p] := hit(p);
      if live[p] then
        if hit_p[p] then hits := hits + 1; else misses := misses + 1; endif;
      endif;
    endfor;
    if misses > hits then
      for p: plane_t do
        if live[p] & hit_p[p] then live[p] := false; endif;
      endfor;
      drop_lookup();
      settled := false;
    else
      for p: plane_t do
        if live[p] & !hit_p[p] then live[p] := false; endif;
      endfor;
    endif;

  -- Expected tag lost everywhere: take it again at once
  case D_REACQUIRE:
    take_tag();

  -- No live plane left while aligned
  case D_DROP:
    drop_lookup();
    settled := false;

  else
    error "unexpected decision";
  endswitch;
end;

-- The rejoin check runs in every cycle of the run state, not only at decision
-- edges. A plane that trails the live planes by part of a slice holds a tag at
-- or before exp only between its write and the pruning two edges later, so a
-- check gated by the spacing counter never sees it.
rule "rejoin check"
  lkp_vld & any_live() & any_join()
==>
begin
  join_planes();
end;

-- =============================================================================
-- Slice step
-- =============================================================================

rule "calm traffic"
  !calm
==>
begin
  calm := true;
end;

ruleset advance: boolean do
  rule "tick"
    decision() = D_NONE & !(lkp_vld & any_live() & any_join()) &
    (advance | !calm) &
    forall p: plane_t do
      plane[p].arrived | plane[p].stopped | plane[p].lag = 0
    endforall
  ==>
  var restarted: boolean;
  begin

    -- Source moves one tag, all stored tags move down by one
    if advance then
      for p: plane_t do
        for i: index_t do
          if !isundefined(plane[p].table[i].tag) then
            plane[p].table[i].tag := tag_add(plane[p].table[i].tag, TAGS-1);
          endif;
          if !isundefined(plane[p].table[i].cell) then
            plane[p].table[i].cell := tag_add(plane[p].table[i].cell, TAGS-1);
          endif;
        endfor;
        if !isundefined(plane[p].last_tag) then
          plane[p].last_tag := tag_add(plane[p].last_tag, TAGS-1);
        endif;
        if plane[p].lag < MAX_LAG then
          plane[p].lag := plane[p].lag + 1;
        endif;
      endfor;
      if !isundefined(exp) then
        exp := tag_add(exp, TAGS-1);
      endif;
      if has_last then
        last_rel := tag_add(last_rel, TAGS-1);
        if (TAGS - last_rel) % TAGS >= HALF - 2 then
          has_last := false;
          undefine last_rel;
        endif;
      endif;
    endif;

    -- Expected tag goes stale
    if !isundefined(age) &
       !exists p: plane_t do live[p] & head_vld(p) endexists then
      if age = CURRENT - 1 then
        undefine age;
        joined := false;
        kept   := false;
        if !lkp_vld then
          undefine exp;
        endif;
      else
        age := age + 1;
      endif;
    endif;

    -- Reads finish within the step
    for p: plane_t do
      plane[p].arrived := false;
      plane[p].reading := false;
      tidy(p);
    endfor;

    -- Rejoin wait ends, at once when no plane is live. A plane that waited
    -- through an acquisition holds a full table, so it is flushed again as it
    -- becomes live; acquiring on its oldest entry would keep a backlog of
    -- ENTRIES - 1 and read each slot as the next slice overwrites it.
    for p: plane_t do
      if rejoin[p] = RJ_WAIT then
        rejoin[p] := RJ_READY;
      endif;
    endfor;
    restarted := false;
    if !any_live() then
      for p: plane_t do
        if rejoin[p] = RJ_READY then
          restarted := true;
          flush(p);
          live[p]   := true;
          rejoin[p] := RJ_NONE;
        endif;
      endfor;
      if any_live() then
        drop_lookup();
        mark_join();
      endif;
    endif;

    -- Progress while traffic continues
    if calm then
      if released | faults > 1 | (cut & !any_running()) |
         (!any_live() & forall p: plane_t do rejoin[p] = RJ_NONE endforall) then
        stall := 0;
      elsif stall <= STALL_LIMIT then
        stall := stall + 1;
      endif;
      -- A plane that holds LEAD_LEVEL - 1 descriptors at a tick can reach lead
      -- with its next slice, and it never joins with lead high. It waits for
      -- idle slices then, so a join is required only below that.
      if exists p: plane_t do
           rejoin[p] = RJ_READY & !plane[p].stopped &
           valid_count(p) < LEAD_LEVEL - 1
         endexists then
        if join_wait <= STALL_LIMIT then join_wait := join_wait + 1; endif;
      else
        join_wait := 0;
      endif;
    endif;
    released := false;
    settled  := !restarted;
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "expected tag never behind a released cell"
  !(lkp_vld & has_last) | newer(exp, last_rel);

invariant "release while traffic continues"
  stall <= STALL_LIMIT;

invariant "rejoin completes while traffic continues"
  join_wait <= STALL_LIMIT;
