-- -----------------------------------------------------------------------------
-- dsk_pipeline.m
-- Descriptor table and release pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- One rule firing is one clock edge. Every register is computed from the
-- state before the edge. One partition is modelled in full (descriptor table,
-- write and slot pointers, input registers, result register, read control,
-- SRAM contents per word) together with the controller's release decision,
-- spacing counter and the rejoin of that plane. The peer stands for the other
-- live planes, one or three of them with equal timing. It sees the same source
-- slices with a fixed extra delay and keeps only the state that its lookup
-- outputs need.
--
-- Sizes are scaled. LEAD_LEVEL counts the leading plane's descriptors at the
-- decision edge that sees the lagging plane miss, so WINDOW = LEAD_LEVEL - 1
-- holds at any size. The headroom above LEAD_LEVEL only has to hold the
-- descriptors written between that decision and the exclusion, so the full
-- design's 7 entries (WINDOW = ENTRIES - 8) become 2 here
-- (WINDOW = ENTRIES - 3). ENTRIES = SLOTS as in the design, so the slot of
-- the entry at wp is the one that the next slice writes. Tags keep the
-- half-space compare. The expected tag is current for TAGS cycles after a
-- release or a take, counting only cycles in which no live plane holds a
-- head, as it is for 4,096 cycles in the design.
--
-- Delays up to NEAR_DELAY cycles run with any source gaps before the calm
-- point. Longer delays, which only an early plane beyond the window that
-- rejoins needs, run with a source that never pauses.
--
-- Left out: resync, loss of lock, lane skew inside a plane (fixed aligner
-- latency), faults and reads of the peer, and the merge. Register writes
-- (LIVE 0 and 1) reach this plane only.
--
-- Faults are counted against FAULT_LIMIT: a lost slice, a tag in doubt (a
-- tag parity failure or a marker error, received as the expected tag, the
-- next one or another), a data error and a LIVE write.

-- =============================================================================
-- Constants
-- =============================================================================

const
  ENTRIES    : 4;
  SLOTS      : ENTRIES;
  LEAD_LEVEL : ENTRIES - 2;
  WINDOW     : LEAD_LEVEL - 1;
  TAGS       : 32;
  HALF       : TAGS / 2;
  NEAR_DELAY : 4 * (WINDOW + 1);
  MAX_DELAY  : 4 * ENTRIES;
  HISTORY    : MAX_DELAY + 5;
  FAULT_LIMIT: 1;
  STALL_LIMIT: 24;

-- =============================================================================
-- Types
-- =============================================================================

type
  index_t : 0..ENTRIES-1;
  slot_t  : 0..SLOTS-1;
  word_t  : 0..3;
  tag_t   : 0..TAGS-1;
  delay_t : 0..MAX_DELAY;
  since_t : 1..4;
  stall_t : 0..STALL_LIMIT+1;

  fault_t : enum { F_NONE, F_LOST, F_TAG_EXP, F_TAG_NEXT, F_TAG_PARITY, F_DATA,
                   F_REJOIN, F_CUT };
  weight_t : 0..4;

  entry_t : record
    valid : boolean;
    tag   : tag_t;
    slot  : slot_t;
    err   : boolean;
  end;

  -- Slice inside the partition, phase = cycles since word 0 at the pins
  slice_t : record
    active : boolean;
    phase  : 0..7;
    tag    : tag_t;
    cell   : tag_t;
    slot   : slot_t;
    err    : boolean;
    bad    : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

-- Tags are stored relative to the source: value v is source tag + v, where
-- the source tag is the next one to be sent.
var
  -- Source history, one bit per cycle, newest first
  history  : array [0..HISTORY] of boolean;
  gap      : 0..3;
  main_dly : delay_t;
  peer_dly : delay_t;
  peer_many: boolean;

  -- Partition: slices, table and pointers
  slice    : array [0..1] of slice_t;
  table    : array [index_t] of entry_t;
  wp       : index_t;
  sp       : slot_t;
  last_tag : tag_t;
  sram     : array [slot_t] of array [word_t] of tag_t;

  -- Partition: input, result and output registers
  lkp_tag_q: tag_t;
  lkp_vld_q: boolean;
  flush_q  : boolean;
  rd_req_q : boolean;
  res_hit  : boolean;
  res_idx  : index_t;
  res_slot : slot_t;
  res_err  : boolean;
  head_vld : boolean;
  head_tag : tag_t;
  lead     : boolean;
  hit_early : boolean;
  head_early: boolean;

  -- Partition: read address register, words still to be read
  rd_cnt   : 0..4;
  rd_slot  : slot_t;
  rd_word  : word_t;
  rd_err   : boolean;
  rd_en    : boolean;
  rd_cell  : tag_t;

  -- Peer plane: valid tags are low .. newest, outputs registered
  peer_any : boolean;
  peer_low : tag_t;
  peer_new : tag_t;
  peer_tag_q : tag_t;
  peer_vld_q : boolean;
  peer_hit : boolean;
  peer_head_vld : boolean;
  peer_head : tag_t;
  peer_lead : boolean;

  -- Controller
  exp      : tag_t;
  lkp_vld  : boolean;
  since    : since_t;
  rd_req   : boolean;
  flush    : boolean;
  main_live: boolean;
  peer_live: boolean;
  rejoin   : boolean;
  rejoin_wait : 0..3;
  rel_cell : tag_t;
  rel_gap  : 0..4;
  age      : 0..TAGS-1;
  joined   : boolean;

  -- Checker state
  last_rel : tag_t;
  has_last : boolean;
  skip_ok  : boolean;
  faults   : 0..FAULT_LIMIT;
  calm     : boolean;
  stall    : stall_t;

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

function at_or_after(a: tag_t; b: tag_t) : boolean;
begin
  return a = b | newer(a, b);
end;

-- =============================================================================
-- Controller functions
-- =============================================================================

-- Planes in a group for the majority rule, the peer counting as one or three
function weight(main: boolean; peer: boolean) : weight_t;
var n: weight_t;
begin
  n := 0;
  if main then n := n + 1; endif;
  if peer & peer_many then
    n := n + 3;
  elsif peer then
    n := n + 1;
  endif;
  return n;
end;

-- =============================================================================
-- Source
-- =============================================================================

function wide() : boolean;
begin
  return main_dly > NEAR_DELAY | peer_dly > NEAR_DELAY;
end;

-- Tag of the slice started `age` cycles ago, relative to the source
function start_tag(age: 0..HISTORY) : tag_t;
var n: 0..HISTORY+1;
begin
  n := 1;
  for k := 0 to HISTORY do
    if k < age & history[k] then
      n := n + 1;
    endif;
  endfor;
  return (TAGS - n) % TAGS;
end;

-- =============================================================================
-- Partition functions
-- =============================================================================

-- First index at or after wp with a valid entry (optionally matching a tag)
function oldest(match: boolean; t: tag_t) : 0..ENTRIES;
var i: index_t;
begin
  for k := 0 to ENTRIES-1 do
    i := (wp + k) % ENTRIES;
    if table[i].valid & (!match | table[i].tag = t) then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

-- Newest live head plus one, the tag that a take sets
function newest_next() : tag_t;
var t: tag_t;
begin
  if main_live then
    t := head_tag;
    if peer_live & newer(peer_head, t) then t := peer_head; endif;
  else
    t := peer_head;
  endif;
  return tag_add(t, 1);
end;

-- A plane that joined since the last release or take of a new expected tag
-- may have missed releases, so a take keeps a current expected tag that is
-- newer than the newest head plus one
function keeps(next: tag_t) : boolean;
begin
  return joined & !isundefined(age) & newer(exp, next);
end;

function evicting(i: index_t) : boolean;
begin
  return i = wp & table[i].valid &
         exists s: 0..1 do slice[s].active & slice[s].phase = 3 endexists;
end;

function slot_referenced(s: slot_t) : boolean;
begin
  return (exists i: index_t do table[i].valid & table[i].slot = s endexists)
       | (rd_cnt > 0 & rd_en & rd_slot = s)
       | (exists k: 0..1 do slice[k].active & slice[k].phase >= 4 &
                            slice[k].slot = s endexists);
end;

procedure tidy();
begin
  for k := 0 to HISTORY do
    if k > main_dly & k > peer_dly + 4 then
      history[k] := false;
    endif;
  endfor;
  if !rejoin then undefine rejoin_wait; endif;

  -- Currency matters only for a take after a join, so the count is dropped
  -- once no join can come, and the join flag once the tag is stale.
  if !rejoin & !joined & (calm | faults = FAULT_LIMIT) then
    undefine age;
    if !lkp_vld then undefine exp; endif;
  endif;
  if isundefined(age) then joined := false; endif;
  for i: index_t do
    if !table[i].valid then
      undefine table[i].tag;
      undefine table[i].slot;
      undefine table[i].err;
    endif;
  endfor;
  for s: slot_t do
    if !slot_referenced(s) then
      undefine sram[s];
    endif;
  endfor;
  for k := 0 to 1 do
    if !slice[k].active then
      undefine slice[k];
      slice[k].active := false;
    endif;
  endfor;
  if !res_hit then
    undefine res_idx;
    undefine res_slot;
    undefine res_err;
  endif;
  if !head_vld then undefine head_tag; endif;
  if rd_cnt = 0 then
    undefine rd_slot;
    undefine rd_word;
    undefine rd_err;
    undefine rd_en;
    undefine rd_cell;
  endif;
  if !peer_any then
    undefine peer_low;
    undefine peer_new;
  endif;
  if !peer_head_vld then undefine peer_head; endif;
  if !lkp_vld_q then undefine lkp_tag_q; endif;
  if !peer_vld_q then undefine peer_tag_q; endif;
  if !rd_req & !rd_req_q then undefine rel_cell; endif;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- One plane sees the source with no delay, the other up to MAX_DELAY later.
-- Only the peer runs later than NEAR_DELAY, so larger delays of this plane
-- start as NEAR_DELAY.
ruleset delay: delay_t; peer_late: boolean; many: boolean do
startstate "reset"
begin
  for k := 0 to HISTORY do history[k] := false; endfor;
  gap := 0;
  if peer_late then
    main_dly := 0;
    peer_dly := delay;
  elsif delay > NEAR_DELAY then
    main_dly := NEAR_DELAY;
    peer_dly := 0;
  else
    main_dly := delay;
    peer_dly := 0;
  endif;
  peer_many := many;

  for k := 0 to 1 do slice[k].active := false; endfor;
  for i: index_t do table[i].valid := false; endfor;
  wp := 0;
  sp := 0;
  last_tag  := TAGS - 1;
  lkp_vld_q := false;
  flush_q   := false;
  rd_req_q  := false;
  res_hit   := false;
  head_vld  := false;
  lead      := false;
  hit_early := false;
  head_early:= false;
  rd_cnt    := 0;

  peer_any      := false;
  peer_vld_q    := false;
  peer_hit      := false;
  peer_head_vld := false;
  peer_lead     := false;

  undefine exp;
  undefine age;
  joined    := false;
  lkp_vld   := false;
  since     := 4;
  rd_req    := false;
  rel_gap   := 4;
  flush     := false;
  main_live := true;
  peer_live := true;
  rejoin    := false;

  undefine last_rel;
  has_last := false;
  skip_ok  := false;
  faults   := 0;
  calm     := false;
  stall    := 0;
  tidy();
end;
endruleset;

-- =============================================================================
-- Clock edge
-- =============================================================================

ruleset start: boolean; fault: fault_t do
rule "edge"
  -- Source sends at most one slice every four cycles, without gaps once calm
  -- or with a delay beyond NEAR_DELAY
  (!start | gap = 0) & (!(calm | wide()) | start | gap > 0) &
  (fault = F_NONE |
   (!calm & faults < FAULT_LIMIT &
    (fault = F_REJOIN & !main_live & !rejoin |
     fault = F_CUT & (main_live | rejoin) |
     fault != F_REJOIN & fault != F_CUT &
     ((main_dly = 0 & start) | (main_dly > 0 & history[main_dly - 1])))))
==>
var
  -- Values before the edge
  o_table   : array [index_t] of entry_t;
  o_res_hit : boolean;
  o_res_idx : index_t;
  o_res_slot: slot_t;
  o_res_err : boolean;
  o_wp      : index_t;
  o_headed  : boolean;

  -- Controller decision
  miss_main : boolean;
  miss_peer : boolean;
  any_lead  : boolean;
  drop_main : boolean;
  drop_peer : boolean;
  join_run  : boolean;
  join_alone: boolean;
  released  : boolean;
  restart   : boolean;
  moved     : boolean;
  changed   : boolean;
  n_exp     : tag_t;
  n_vld     : boolean;
  n_rd_req  : boolean;
  n_flush   : boolean;
  newest    : tag_t;

  -- Partition
  m         : 0..ENTRIES;
  good      : boolean;
  t         : tag_t;
  cell      : tag_t;
  free      : boolean;
  k         : 0..1;
  i         : index_t;
  fin       : boolean;
  fin_idx   : index_t;
  early     : boolean;
  hide      : boolean;
begin
  o_table    := table;
  o_res_hit  := res_hit;
  if res_hit then
    o_res_idx  := res_idx;
    o_res_slot := res_slot;
    o_res_err  := res_err;
  endif;
  o_wp       := wp;
  o_headed   := (main_live & head_vld) | (peer_live & peer_head_vld);
  fin        := exists s: 0..1 do slice[s].active & slice[s].phase = 6 endexists;
  fin_idx    := (wp + ENTRIES - 1) % ENTRIES;
  early      := exists s: 0..1 do slice[s].active & slice[s].phase = 6 & slice[s].bad endexists;
  hide       := early & o_table[fin_idx].valid;
  released   := false;
  restart    := false;
  moved      := false;
  changed    := false;
  if !isundefined(exp) then n_exp := exp; endif;
  n_vld      := lkp_vld;
  n_rd_req   := false;
  n_flush    := false;

  if fault != F_NONE then
    faults := faults + 1;
  endif;

  -- ---------------------------------------------------------------------------
  -- Controller decision, plane inputs used only at since = 4
  -- ---------------------------------------------------------------------------

  miss_main := main_live & !res_hit;
  miss_peer := peer_live & !peer_hit;
  any_lead  := (main_live & lead) | (peer_live & peer_lead);
  drop_main := false;
  drop_peer := false;

  if since = 4 & !lkp_vld & (main_live | peer_live) then

    -- Acquire
    if (!main_live | head_vld) & (!peer_live | peer_head_vld) then
      newest := newest_next();
      if !keeps(newest) then
        n_exp   := newest;
        skip_ok := true;
        moved   := true;
      endif;
      n_vld   := true;
      restart := true;
      changed := true;

    -- Majority rule: the planes with a head go when they are fewer
    elsif any_lead then
      if weight(main_live & !head_vld, peer_live & !peer_head_vld) >
         weight(main_live & head_vld, peer_live & peer_head_vld) then
        drop_main := main_live & head_vld;
        drop_peer := peer_live & peer_head_vld;
      else
        drop_main := main_live & !head_vld;
        drop_peer := peer_live & !peer_head_vld;
      endif;
    endif;

  elsif since = 4 & lkp_vld & !main_live & !peer_live then

    -- No live plane left
    n_vld   := false;
    changed := true;

  elsif since = 4 & lkp_vld then

    if !miss_main & !miss_peer then

      -- Release
      assert !has_last | newer(exp, last_rel) "cell released out of tag order";
      assert !has_last | skip_ok | exp = tag_add(last_rel, 1)
        "cell skipped outside an acquisition";
      last_rel := exp;
      has_last := true;
      skip_ok  := false;
      n_rd_req := main_live;
      n_exp    := tag_add(exp, 1);
      changed  := true;
      released := true;

    -- Majority rule: the planes that hit go when they are fewer, and the
    -- controller acquires
    elsif any_lead then
      if weight(miss_main, miss_peer) >
         weight(main_live & !miss_main, peer_live & !miss_peer) then
        drop_main := main_live & !miss_main;
        drop_peer := peer_live & !miss_peer;
        n_vld     := false;
        changed   := true;
      else
        drop_main := miss_main;
        drop_peer := miss_peer;
      endif;

    elsif (!main_live | (head_vld & newer(head_tag, exp))) &
          (!peer_live | (peer_head_vld & newer(peer_head, exp))) then

      -- Expected tag lost everywhere: newest head plus one, lkp_vld kept
      newest := newest_next();
      if !keeps(newest) then
        n_exp   := newest;
        skip_ok := true;
        moved   := true;
      endif;
      restart := true;
      changed := true;
    endif;
  endif;

  -- Rejoin of this plane, on any edge, from the registered head and lead. It
  -- joins only with lead low, so never with a full table.
  join_run   := rejoin & rejoin_wait = 3 & fault != F_CUT & lkp_vld &
                head_vld & !newer(head_tag, exp) & !lead;
  join_alone := rejoin & rejoin_wait = 3 & fault != F_CUT &
                !main_live & !peer_live;
  if join_alone then
    n_vld   := false;
    changed := true;
  endif;
  n_flush := fault = F_REJOIN | join_alone;

  -- ---------------------------------------------------------------------------
  -- Partition: read control (rd_req_q high before this edge)
  -- ---------------------------------------------------------------------------

  -- SRAM port B samples the address register. A read that is not good leaves
  -- port B disabled, because its slot is stale and may be the one being written.
  if rd_cnt > 0 & rd_en then
    for q: 0..1 do
      if slice[q].active & slice[q].phase >= 4 & slice[q].slot = rd_slot &
         slice[q].phase - 4 = rd_word then
        error "read and write of one SRAM address in one cycle";
      endif;
    endfor;
    if !rd_err then
      assert sram[rd_slot][rd_word] = rd_cell
        "released slot holds another cell without rd_err";
    endif;
  endif;
  if rd_cnt > 0 then
    rd_cnt := rd_cnt - 1;
    if rd_cnt > 0 then rd_word := rd_word + 1; endif;
  endif;

  -- Good read: hit, the entry valid in the capture cycle and not evicted on
  -- this edge. With ENTRIES = SLOTS an entry evicted here has its slot
  -- rewritten from the next edge on.
  if rd_req_q then
    assert rd_cnt = 0 "rd_req while a read is in progress";
    good := o_res_hit;
    if good then
      good := o_table[o_res_idx].valid & !evicting(o_res_idx);
    endif;
    if good then
      rd_slot := o_res_slot;
    else
      undefine rd_slot;
    endif;
    rd_cnt  := 4;
    rd_word := 0;
    rd_err  := !good | o_res_err;
    rd_en   := good;
    rd_cell := rel_cell;

    -- Free wp up to the matched entry
    if good then
      free := true;
      for j := 0 to ENTRIES-1 do
        i := (o_wp + j) % ENTRIES;
        if free then
          table[i].valid := false;
        endif;
        if i = o_res_idx then free := false; endif;
      endfor;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Partition: result, head and lead registers (table before this edge)
  -- ---------------------------------------------------------------------------

  -- An entry whose tag is in doubt holds the received tag until this edge
  -- finalizes it, so it takes no part in the lookup or the head before then.

  m := ENTRIES;
  if lkp_vld_q then
    for j := 0 to ENTRIES-1 do
      i := (o_wp + j) % ENTRIES;
      if m = ENTRIES & o_table[i].valid & o_table[i].tag = lkp_tag_q &
         !(hide & i = fin_idx) then
        m := i;
      endif;
    endfor;
  endif;
  res_hit := m < ENTRIES;
  hit_early := res_hit & early & m = fin_idx;
  if res_hit then
    res_idx  := m;
    res_slot := o_table[m].slot;
    res_err  := o_table[m].err;
  endif;

  m := ENTRIES;
  for j := 0 to ENTRIES-1 do
    i := (o_wp + j) % ENTRIES;
    if m = ENTRIES & o_table[i].valid & !(hide & i = fin_idx) then m := i; endif;
  endfor;
  head_vld := m < ENTRIES;
  head_early := head_vld & early & m = fin_idx;
  if head_vld then head_tag := o_table[m].tag; endif;
  m := 0;
  for j: index_t do
    if o_table[j].valid then m := m + 1; endif;
  endfor;
  lead := m >= LEAD_LEVEL;

  -- ---------------------------------------------------------------------------
  -- Partition: slices in flight
  -- ---------------------------------------------------------------------------

  for s: 0..1 do
    if slice[s].active then
      switch slice[s].phase

      -- Word 0 at the SRAM write register: evict the entry at wp
      case 3:
        slice[s].slot := sp;
        if table[wp].valid then
          assert faults > 0 | !main_live "descriptor evicted while traffic is in the window";
          table[wp].valid := false;
        endif;

      -- Word 2 complete: descriptor written
      case 5:
        table[wp].valid := true;
        table[wp].tag   := slice[s].tag;
        table[wp].slot  := slice[s].slot;
        table[wp].err   := slice[s].err;
        wp := (wp + 1) % ENTRIES;
        sp := (sp + 1) % SLOTS;

      -- Word 3 checked: finalize the newest entry
      case 6:
        i := (wp + ENTRIES - 1) % ENTRIES;
        if slice[s].bad then
          slice[s].tag := tag_add(last_tag, 1);
          if table[i].valid then
            table[i].tag := slice[s].tag;
            table[i].err := true;
          endif;
        endif;
        last_tag := slice[s].tag;
      else
      endswitch;

      -- SRAM port A samples word phase - 4
      if slice[s].phase >= 4 then
        for v: slot_t do
          if v = slice[s].slot then
            for j: index_t do
              if table[j].valid & table[j].slot = v &
                 !(slice[s].phase = 5 & j = o_wp) &
                 !(slice[s].phase > 5 & j = (wp + ENTRIES - 1) % ENTRIES) then
                error "slot rewritten while its descriptor is live";
              endif;
            endfor;
            if rd_cnt > 0 & !rd_err & rd_slot = v & slice[s].phase - 4 >= rd_word then
              error "word rewritten before its good read";
            endif;
            sram[v][slice[s].phase - 4] := slice[s].cell;
          endif;
        endfor;
      endif;

      if slice[s].phase = 7 then
        slice[s].active := false;
      else
        slice[s].phase := slice[s].phase + 1;
      endif;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- Partition: prune and flush (input registers before this edge)
  -- ---------------------------------------------------------------------------

  if lkp_vld_q then
    for j: index_t do
      if o_table[j].valid & older(o_table[j].tag, lkp_tag_q) & !(fin & j = fin_idx) then
        table[j].valid := false;
      endif;
    endfor;
  endif;
  if flush_q then
    for j: index_t do table[j].valid := false; endfor;
  endif;

  -- Input registers
  if lkp_vld then lkp_tag_q := exp; endif;
  lkp_vld_q := lkp_vld;
  flush_q   := flush;
  rd_req_q  := rd_req;

  -- ---------------------------------------------------------------------------
  -- Peer plane
  -- ---------------------------------------------------------------------------

  peer_hit := peer_vld_q & peer_any &
              at_or_after(peer_tag_q, peer_low) & at_or_after(peer_new, peer_tag_q);
  peer_head_vld := peer_any;
  if peer_any then
    peer_head := peer_low;
    peer_lead := (peer_new + TAGS - peer_low) % TAGS + 1 >= LEAD_LEVEL;
  else
    peer_lead := false;
  endif;

  -- Prune, then its own descriptor write (evicting the oldest when full)
  if peer_any & peer_vld_q & older(peer_low, peer_tag_q) then
    if at_or_after(peer_new, peer_tag_q) then
      peer_low := peer_tag_q;
    else
      peer_any := false;
    endif;
  endif;
  if history[peer_dly + 4] then
    t := start_tag(peer_dly + 4);
    if !peer_any then
      peer_low := t;
      peer_any := true;
    elsif (t + TAGS - peer_low) % TAGS >= ENTRIES then
      peer_low := tag_add(peer_low, 1);
    endif;
    peer_new := t;
  endif;
  if lkp_vld then peer_tag_q := exp; endif;
  peer_vld_q := lkp_vld;

  -- ---------------------------------------------------------------------------
  -- Controller registers
  -- ---------------------------------------------------------------------------

  if released | restart then
    age := 0;
  elsif !isundefined(age) & !o_headed then
    if age = TAGS - 1 then undefine age; else age := age + 1; endif;
  endif;
  -- A take that keeps the tag leaves the join state, as in the RTL
  if join_run | join_alone then
    joined := true;
  elsif released | moved then
    joined := false;
  endif;
  lkp_vld := n_vld;
  if lkp_vld | !isundefined(age) then exp := n_exp; else undefine exp; endif;
  rd_req  := n_rd_req;
  if released then
    assert rel_gap = 4 "releases less than four cycles apart";
    rel_cell := last_rel;
    rel_gap  := 1;
  elsif rel_gap < 4 then
    rel_gap := rel_gap + 1;
  endif;
  flush   := n_flush;
  main_live := (main_live & !drop_main & fault != F_CUT) | join_run | join_alone;
  peer_live := peer_live & !drop_peer;
  if fault = F_REJOIN then
    rejoin      := true;
    rejoin_wait := 0;
  elsif fault = F_CUT | join_run | join_alone then
    rejoin := false;
  elsif rejoin & rejoin_wait < 3 then
    rejoin_wait := rejoin_wait + 1;
  endif;
  if changed then
    since := 1;
  elsif since < 4 then
    since := since + 1;
  endif;

  -- ---------------------------------------------------------------------------
  -- Source and the partition's own slice start
  -- ---------------------------------------------------------------------------

  for j := HISTORY to 1 by -1 do
    history[j] := history[j-1];
  endfor;
  history[0] := start;
  if start then
    gap := 3;
  elsif gap > 0 then
    gap := gap - 1;
  endif;

  -- Relative tags move down by one when the source sends
  if start then
    for j: index_t do
      if table[j].valid then table[j].tag := tag_add(table[j].tag, TAGS-1); endif;
    endfor;
    for s: 0..1 do
      if slice[s].active then
        slice[s].tag  := tag_add(slice[s].tag, TAGS-1);
        slice[s].cell := tag_add(slice[s].cell, TAGS-1);
      endif;
    endfor;
    for v: slot_t do
      for w: word_t do
        if !isundefined(sram[v][w]) then sram[v][w] := tag_add(sram[v][w], TAGS-1); endif;
      endfor;
    endfor;
    if !isundefined(last_tag) then last_tag := tag_add(last_tag, TAGS-1); endif;
    if lkp_vld_q then lkp_tag_q := tag_add(lkp_tag_q, TAGS-1); endif;
    if peer_vld_q then peer_tag_q := tag_add(peer_tag_q, TAGS-1); endif;
    if head_vld then head_tag := tag_add(head_tag, TAGS-1); endif;
    if rd_cnt > 0 then rd_cell := tag_add(rd_cell, TAGS-1); endif;
    if peer_any then
      peer_low := tag_add(peer_low, TAGS-1);
      peer_new := tag_add(peer_new, TAGS-1);
    endif;
    if peer_head_vld then peer_head := tag_add(peer_head, TAGS-1); endif;
    if !isundefined(exp) then exp := tag_add(exp, TAGS-1); endif;
    if rd_req | rd_req_q then rel_cell := tag_add(rel_cell, TAGS-1); endif;
    if has_last then
      last_rel := tag_add(last_rel, TAGS-1);
      if (TAGS - last_rel) % TAGS >= HALF - 2 then
        has_last := false;
        undefine last_rel;
      endif;
    endif;
  endif;

  -- Slice reaches this partition
  if history[main_dly] then
    t := start_tag(main_dly);
    if fault != F_LOST then
      k := 0;
      if slice[0].active then k := 1; endif;
      assert !slice[k].active "three slices in flight";
      slice[k].active := true;
      slice[k].phase  := 1;
      slice[k].cell   := t;
      slice[k].bad    := fault = F_TAG_EXP | fault = F_TAG_NEXT | fault = F_TAG_PARITY;
      slice[k].err    := fault = F_DATA;
      if fault = F_TAG_EXP & lkp_vld then
        slice[k].tag := exp;
      elsif fault = F_TAG_NEXT & lkp_vld then
        slice[k].tag := tag_add(exp, 1);
      else
        slice[k].tag := t;
      endif;
      undefine slice[k].slot;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Progress while traffic continues
  -- ---------------------------------------------------------------------------

  if calm & main_live then
    if released then
      stall := 0;
    elsif stall <= STALL_LIMIT then
      stall := stall + 1;
    endif;
  endif;

  tidy();
end;
endruleset;

rule "calm traffic"
  !calm
==>
begin
  calm := true;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "no lookup hit on a tag before it is final"
  !hit_early;

invariant "no head on a tag before it is final"
  !head_early;

invariant "expected tag never behind a released cell"
  !(lkp_vld & has_last) | newer(exp, last_rel);

invariant "release while traffic continues"
  stall <= STALL_LIMIT;

invariant "plane within the window stays live"
  faults > 0 | main_dly + 4 * WINDOW < peer_dly | peer_dly + 4 * WINDOW < main_dly |
  (main_live & peer_live);
