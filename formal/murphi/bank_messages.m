-- ============================================================================
-- bank_messages.m
-- Constant bank protocol, message level
-- ============================================================================

const
  SECTORS:  2;
  PORTS:    2;
  WRAP:     16;
  SPAN:     2;
  GROUPS:   2;
  LINES:    1;
  SLOTS:    2;
  LOADQ:    2;
  LINK_LOSS:   1;
  LOAD_FAULTS: 1;

type
  sector_t:  scalarset(SECTORS);
  port_t:    scalarset(PORTS);
  line_t:    scalarset(LINES);
  slot_t:    scalarset(SLOTS);
  bank_t:    scalarset(2);
  event_t:   0..WRAP-1;
  version_t: 0..1;
  group_i:   0..GROUPS-1;
  group_n:   0..GROUPS;
  loadq_i:   0..LOADQ-1;
  loadq_n:   0..LOADQ;
  image_t:   array [sector_t] of version_t;

  load_kind_t: enum { TableWord, SwapMarker, ErrorClear };
  load_entry_t: record
    kind:    load_kind_t;
    sector:  sector_t;
  end;

  link_t: enum { Locked, Unlocked, Resync };
  port_rec_t: record
    link:     link_t;
    closed:   event_t;
    up_event: event_t;
    up_group: 0..1;
    stopped:  boolean;
  end;

  group_state_t: enum { Lookup, Waiting, Fitting };
  group_rec_t: record
    state:  group_state_t;
    sector: sector_t;
    bank:   bank_t;
    slot:   slot_t;
  end;

  line_rec_t: record
    valid:   boolean;
    sector:  sector_t;
    bank:    bank_t;
    version: version_t;
  end;

  slot_state_t: enum { Empty, Filling, Full };
  slot_rec_t: record
    state:   slot_state_t;
    sector:  sector_t;
    bank:    bank_t;
    version: version_t;
  end;

  read_state_t: enum { NoRead, ReadAsked, ReadDone };
  drain_t: enum { NoDrain, DrainEvent, DrainGroups };

  event_use_t: record
    used: boolean;
    bank: bank_t;
  end;

var
  -- host
  host_written: array [sector_t] of boolean;

  -- loader and SDRAM
  loadq:        array [loadq_i] of load_entry_t;
  loadq_count:  loadq_n;
  loader_open:  boolean;
  standby:      bank_t;
  load_error:   boolean;
  table:        array [bank_t] of image_t;
  generation:   array [bank_t] of version_t;
  read_state:   read_state_t;
  read_sector:  sector_t;
  read_bank:    bank_t;
  read_version: version_t;

  -- crossings
  swap_msg:     boolean;
  swap_bank:    bank_t;
  inval_msg:    boolean;
  inval_bank:   bank_t;
  open_msg:     boolean;
  open_bank:    bank_t;

  -- scheduler
  have_table:   boolean;
  event_seen:   boolean;
  active:       bank_t;
  drain:        drain_t;
  swap_event:   event_t;
  port:         array [port_t] of port_rec_t;
  event_bank:   array [event_t] of event_use_t;

  -- groups, cache and slots
  group:        array [group_i] of group_rec_t;
  group_count:  group_n;
  line:         array [line_t] of line_rec_t;
  slot:         array [slot_t] of slot_rec_t;

  -- progress check
  quiet:        boolean;

-- ----------------------------------------------------------------------------
-- Event numbers
-- ----------------------------------------------------------------------------

function later(a: event_t; b: event_t): boolean;
var d: event_t;
begin
  d := (a + WRAP - b) % WRAP;
  if d = WRAP / 2 then
    error "event numbers too far apart for a wrap-safe compare";
  end;
  return d > 0 & d < WRAP / 2;
end;

function next(e: event_t): event_t;
begin
  return (e + 1) % WRAP;
end;

function prev(e: event_t): event_t;
begin
  return (e + WRAP - 1) % WRAP;
end;

function other(b: bank_t): bank_t;
var o: bank_t;
begin
  for c: bank_t do
    if c != b then o := c; end;
  end;
  return o;
end;

function is_open(p: port_t): boolean;
begin
  return port[p].link = Locked & port[p].up_group != 0;
end;

-- Newest event seen on either port, from a port's open event or else its
-- last closed one. Closed events do not run ahead of the events seen.
function newest(): event_t;
var n: event_t; e: event_t; first: boolean;
begin
  first := true;
  for p: port_t do
    if is_open(p) then e := port[p].up_event; else e := port[p].closed; end;
    if first then
      n := e;
      first := false;
    elsif later(e, n) then
      n := e;
    end;
  end;
  return n;
end;

-- Upstream moves only while every live event number stays within SPAN of
-- the others, so that every compare is wrap-safe. The quiet environment
-- gets two more, for the resyncing ports that must still resume.
function offset(e: event_t; base: event_t): 0..WRAP-1;
begin
  return (e + WRAP + WRAP / 2 - base) % WRAP;
end;

function fits(p: port_t; e: event_t): boolean;
var base: event_t; low: 0..WRAP-1; high: 0..WRAP-1; o: 0..WRAP-1;
    first: boolean;
begin
  if !event_seen then return true; end;

  first := true;
  for q: port_t do
    if first then base := port[q].closed; first := false; end;
  end;
  low := offset(e, base);
  high := low;
  for q: port_t do
    o := offset(port[q].closed, base);
    if o < low then low := o; end;
    if o > high then high := o; end;
    if q != p & port[q].link = Resync then
      o := offset(port[q].up_event, base);
      if o < low then low := o; end;
      if o > high then high := o; end;
    end;
  end;
  if drain = DrainEvent then
    o := offset(swap_event, base);
    if o < low then low := o; end;
    if o > high then high := o; end;
  end;
  return high - low <= (quiet ? SPAN + 2 : SPAN);
end;

-- ----------------------------------------------------------------------------
-- Status records
-- ----------------------------------------------------------------------------

procedure forget_events();
begin
  for e: event_t do
    if event_bank[e].used then
      if forall p: port_t do !later(e, port[p].closed) end then
        event_bank[e].used := false;
        undefine event_bank[e].bank;
      end;
    end;
  end;
end;

-- Once both ports have closed E - 1, no group of an earlier event can
-- arrive, so E is dropped before it ages out of the wrap-safe range.
procedure check_swap_event();
begin
  if drain = DrainEvent then
    if forall p: port_t do !later(prev(swap_event), port[p].closed) end then
      drain := DrainGroups;
      undefine swap_event;
    end;
  end;
end;

-- Emit p's status records up to e. An unlocked port closes along.
procedure close_to(p: port_t; e: event_t);
begin
  if !later(e, port[p].closed) then
    error "second status record for one event and port";
  end;
  port[p].closed := e;
  for q: port_t do
    if q != p & port[q].link = Unlocked then
      if later(e, port[q].closed) then
        port[q].closed := e;
      end;
    end;
  end;
  forget_events();
  check_swap_event();
end;

-- Event numbers are only ever compared, so every state is rotated until the
-- oldest port status sits at WRAP - 1. This keeps one state per rotation.
procedure rotate_events();
var base: event_t; shift: event_t; first: boolean;
    old: array [event_t] of event_use_t;
begin
  if !event_seen then return; end;
  first := true;
  for p: port_t do
    if first then
      base := port[p].closed;
      first := false;
    elsif later(base, port[p].closed) then
      base := port[p].closed;
    end;
  end;
  shift := (base + 1) % WRAP;

  if shift != 0 then
    for p: port_t do
      port[p].closed := (port[p].closed + WRAP - shift) % WRAP;
      if port[p].link != Unlocked then
        port[p].up_event := (port[p].up_event + WRAP - shift) % WRAP;
      end;
    end;
    if drain = DrainEvent then
      swap_event := (swap_event + WRAP - shift) % WRAP;
    end;
    old := event_bank;
    for e: event_t do
      event_bank[(e + WRAP - shift) % WRAP] := old[e];
    end;
  end;
end;

procedure lose_lock(p: port_t);
begin
  if is_open(p) then
    close_to(p, port[p].up_event);
  end;
  port[p].link := Unlocked;
  port[p].stopped := false;
  undefine port[p].up_event;
  undefine port[p].up_group;
  for q: port_t do
    if q != p & later(port[q].closed, port[p].closed) then
      close_to(p, port[q].closed);
    end;
  end;
  rotate_events();
end;

-- ----------------------------------------------------------------------------
-- Scheduler functions
-- ----------------------------------------------------------------------------

function bank_for(e: event_t): bank_t;
begin
  if drain = DrainEvent then
    if later(swap_event, e) then
      return other(active);
    end;
  end;
  return active;
end;

procedure accept_group(p: port_t; s: sector_t);
var e: event_t; b: bank_t;
begin
  e := port[p].up_event;
  b := bank_for(e);
  event_seen := true;

  if event_bank[e].used then
    if event_bank[e].bank != b then
      error "one event given two banks";
    end;
  else
    event_bank[e].used := true;
    event_bank[e].bank := b;
  end;

  group[group_count].state := Lookup;
  group[group_count].sector := s;
  group[group_count].bank := b;
  undefine group[group_count].slot;
  group_count := group_count + 1;
end;

function bank_in_use(b: bank_t): boolean;
begin
  return (exists i: group_i do i < group_count & group[i].bank = b end)
    | (exists l: line_t do line[l].valid & line[l].bank = b end)
    | (exists k: slot_t do slot[k].state != Empty & slot[k].bank = b end)
    | (read_state != NoRead & read_bank = b);
end;

function first_lookup(): group_n;
begin
  for i: group_i do
    if i < group_count then
      if group[i].state = Lookup then return i; end;
    end;
  end;
  return GROUPS;
end;

function first_waiting(): group_n;
begin
  for i: group_i do
    if i < group_count then
      if group[i].state != Fitting then return i; end;
    end;
  end;
  return GROUPS;
end;

function slot_free(k: slot_t): boolean;
begin
  return !exists i: group_i do
    i < group_count & group[i].state != Lookup & group[i].slot = k
  end;
end;

function slot_holds(k: slot_t; s: sector_t; b: bank_t): boolean;
begin
  return slot[k].state != Empty & slot[k].sector = s & slot[k].bank = b;
end;

function line_holds(l: line_t; s: sector_t; b: bank_t): boolean;
begin
  return line[l].valid & line[l].sector = s & line[l].bank = b;
end;

function any_slot_holds(s: sector_t; b: bank_t): boolean;
begin
  return exists k: slot_t do slot_holds(k, s, b) end;
end;

function any_line_holds(s: sector_t; b: bank_t): boolean;
begin
  return exists l: line_t do line_holds(l, s, b) end;
end;

function marker_queued(): boolean;
begin
  return exists i: loadq_i do i < loadq_count & loadq[i].kind = SwapMarker end;
end;

procedure pop_loadq();
begin
  for i: loadq_i do
    if i + 1 < loadq_count then
      loadq[i] := loadq[i + 1];
    end;
  end;
  loadq_count := loadq_count - 1;
  undefine loadq[loadq_count];
end;

procedure push_loadq(kind: load_kind_t);
begin
  undefine loadq[loadq_count];
  loadq[loadq_count].kind := kind;
  loadq_count := loadq_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset s: sector_t do
  rule "host writes table word"
    !quiet & loadq_count < LOADQ & !host_written[s]
    & (LOAD_FAULTS = 1 | (loader_open & !marker_queued()))
  ==>
  begin
    host_written[s] := true;
    push_loadq(TableWord);
    loadq[loadq_count - 1].sector := s;
  end;
end;

rule "host requests swap"
  !quiet & loadq_count < LOADQ & forall s: sector_t do host_written[s] end
==>
begin
  push_loadq(SwapMarker);
  for s: sector_t do host_written[s] := false; end;
end;

rule "host clears load error"
  !quiet & loadq_count < LOADQ & load_error
==>
begin
  push_loadq(ErrorClear);
  for s: sector_t do host_written[s] := false; end;
end;

-- ----------------------------------------------------------------------------
-- Loader and SDRAM
-- ----------------------------------------------------------------------------

rule "loader writes table word"
  loadq_count > 0 & loadq[0].kind = TableWord
==>
begin
  if loader_open then
    if have_table & standby = active then
      error "loader writes the active bank";
    end;
    if bank_in_use(standby) then
      error "loader writes a bank that is still referenced";
    end;
    table[standby][loadq[0].sector] := generation[standby];
  else
    load_error := true;
  end;
  pop_loadq();
end;

rule "loader passes swap marker"
  loadq_count > 0 & loadq[0].kind = SwapMarker
==>
begin
  if loader_open & !load_error then
    if swap_msg then
      error "swap marker while a swap is in flight";
    end;
    swap_msg := true;
    swap_bank := standby;
    loader_open := false;
  else
    load_error := true;
  end;
  pop_loadq();
end;

-- The host reloads the whole bank after a clear, so the words written
-- before it no longer count towards a complete load.
rule "loader clears load error"
  loadq_count > 0 & loadq[0].kind = ErrorClear
==>
begin
  load_error := false;
  if loader_open then
    undefine table[standby];
  end;
  pop_loadq();
end;

rule "loader reopens standby bank"
  open_msg
==>
begin
  if loader_open then
    error "standby bank opened twice";
  end;
  loader_open := true;
  standby := open_bank;
  generation[standby] := 1 - generation[standby];
  undefine table[standby];
  open_msg := false;
  undefine open_bank;
end;

-- The loader state and the swap crossing are kept through the reset. Every
-- loader entry still queued is lost, and a set read in flight is repeated.
rule "sdram reset"
  LOAD_FAULTS = 1 & !quiet & (loadq_count > 0 | read_state = ReadDone)
==>
begin
  if loadq_count > 0 then
    load_error := true;
  end;
  for i: loadq_i do undefine loadq[i]; end;
  loadq_count := 0;
  if read_state = ReadDone then
    read_state := ReadAsked;
    undefine read_version;
  end;
end;

rule "sdram reads constant set"
  read_state = ReadAsked
==>
begin
  read_version := table[read_bank][read_sector];
  read_state := ReadDone;
end;

-- ----------------------------------------------------------------------------
-- Ports
-- ----------------------------------------------------------------------------

ruleset p: port_t; s: sector_t do
  rule "locked port takes group 0"
    port[p].link = Locked & port[p].up_group = 0 & have_table & !port[p].stopped
    & group_count < GROUPS & fits(p, port[p].up_event)
    & (!quiet | !later(port[p].up_event, newest()))
  ==>
  begin
    if port[p].up_event != next(port[p].closed) then
      error "locked port skipped an event";
    end;
    accept_group(p, s);
    port[p].up_group := 1;
  end;

  rule "resyncing port resumes at group 0"
    port[p].link = Resync & port[p].up_group = 0 & have_table & !port[p].stopped
    & group_count < GROUPS
    & (!event_seen | later(port[p].up_event, port[p].closed))
  ==>
  begin
    if !event_seen then
      for q: port_t do port[q].closed := prev(port[p].up_event); end;
    elsif later(prev(port[p].up_event), port[p].closed) then
      close_to(p, prev(port[p].up_event));
    end;
    port[p].link := Locked;
    accept_group(p, s);
    port[p].up_group := 1;
    rotate_events();
  end;
end;

ruleset p: port_t do
  rule "locked port ends event"
    is_open(p) & !port[p].stopped
  ==>
  begin
    close_to(p, port[p].up_event);
    port[p].up_event := next(port[p].up_event);
    port[p].up_group := 0;
    rotate_events();
  end;

  rule "resyncing port discards rest of event"
    port[p].link = Resync & !port[p].stopped
    & (port[p].up_group != 0
       | (event_seen & !later(port[p].up_event, port[p].closed)))
    & fits(p, next(port[p].up_event))
  ==>
  begin
    port[p].up_event := next(port[p].up_event);
    port[p].up_group := 0;
  end;

  rule "port loses lock"
    LINK_LOSS = 1 & !quiet & event_seen & port[p].link != Unlocked
  ==>
  begin
    lose_lock(p);
  end;

  -- Upstream stops for good inside an event, or never sends the group 0
  -- that a resyncing port waits for, while the port keeps its lock.
  rule "upstream stops with the port locked"
    LINK_LOSS = 1 & !quiet & drain = DrainEvent & port[p].link != Unlocked
    & !port[p].stopped & !exists q: port_t do port[q].stopped end
  ==>
  begin
    port[p].stopped := true;
  end;

  -- The scheduler retrains a locked port that brings nothing for 218 us
  -- while E waits for its status of E - 1. A port that still sends brings
  -- a slot far sooner, so only a stopped upstream lets the timer expire.
  rule "scheduler retrains port holding the swap"
    drain = DrainEvent & port[p].link != Unlocked & port[p].stopped
    & later(prev(swap_event), port[p].closed)
  ==>
  begin
    lose_lock(p);
  end;
end;

ruleset p: port_t; ahead: boolean; mid: boolean do
  rule "port relocks"
    !quiet & event_seen & port[p].link = Unlocked
    & fits(p, ahead ? next(port[p].closed) : prev(port[p].closed))
  ==>
  begin
    port[p].link := Resync;
    port[p].up_event := ahead ? next(port[p].closed) : prev(port[p].closed);
    port[p].up_group := mid ? 1 : 0;
  end;
end;

-- A port that was unlocked from power-up locks before any event has been
-- accepted, with its upstream at, behind or ahead of the other port's.
ruleset p: port_t; start: 0..2; mid: boolean do
  rule "unused port locks before any event"
    !quiet & !event_seen & port[p].link = Unlocked
  ==>
  begin
    port[p].link := Resync;
    port[p].up_event := (start + WRAP - 1) % WRAP;
    port[p].up_group := mid ? 1 : 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

rule "scheduler takes swap"
  swap_msg
==>
begin
  if drain != NoDrain then
    error "swap while the old bank is still draining";
  end;
  if have_table & swap_bank = active then
    error "swap to the active bank";
  end;
  for s: sector_t do
    if isundefined(table[swap_bank][s]) then
      error "swap activates a bank whose load is incomplete";
    end;
  end;

  if !event_seen then
    if inval_msg then
      error "release while a release is in flight";
    end;
    active := swap_bank;
    have_table := true;
    inval_msg := true;
    inval_bank := other(swap_bank);
  else
    swap_event := next(newest());
    drain := DrainEvent;
    active := swap_bank;
    check_swap_event();
  end;

  swap_msg := false;
  undefine swap_bank;
end;

rule "scheduler releases old bank"
  drain = DrainGroups & !inval_msg
  & !(exists i: group_i do i < group_count & group[i].bank = other(active) end)
==>
begin
  inval_msg := true;
  inval_bank := other(active);
  drain := NoDrain;
end;

-- ----------------------------------------------------------------------------
-- Constant cache
-- ----------------------------------------------------------------------------

rule "cache invalidates released bank"
  inval_msg
==>
begin
  for i: group_i do
    if i < group_count then
      if group[i].bank = inval_bank then
        error "invalidating a bank that a group still uses";
      end;
    end;
  end;
  if read_state != NoRead then
    if read_bank = inval_bank then
      error "invalidating a bank with a read in flight";
    end;
  end;

  for l: line_t do
    if line[l].valid then
      if line[l].bank = inval_bank then
        line[l].valid := false;
        undefine line[l].sector;
        undefine line[l].bank;
        undefine line[l].version;
      end;
    end;
  end;
  for k: slot_t do
    if slot[k].state != Empty then
      if slot[k].bank = inval_bank then
        slot[k].state := Empty;
        undefine slot[k].sector;
        undefine slot[k].bank;
        undefine slot[k].version;
      end;
    end;
  end;

  if open_msg then
    error "standby bank released twice";
  end;
  open_msg := true;
  open_bank := inval_bank;
  inval_msg := false;
  undefine inval_bank;
end;

ruleset k: slot_t do
  rule "group joins slot holding its set"
    first_lookup() < GROUPS
    & slot_holds(k, group[first_lookup()].sector, group[first_lookup()].bank)
  ==>
  var i: group_i;
  begin
    i := first_lookup();
    group[i].slot := k;
    group[i].state := Waiting;
  end;
end;

ruleset k: slot_t; l: line_t do
  rule "group takes free slot on cache hit"
    first_lookup() < GROUPS
    & !any_slot_holds(group[first_lookup()].sector, group[first_lookup()].bank)
    & slot_free(k)
    & line_holds(l, group[first_lookup()].sector, group[first_lookup()].bank)
  ==>
  var i: group_i;
  begin
    i := first_lookup();
    slot[k].state := Full;
    slot[k].sector := group[i].sector;
    slot[k].bank := group[i].bank;
    slot[k].version := line[l].version;
    group[i].slot := k;
    group[i].state := Waiting;
  end;
end;

ruleset k: slot_t do
  rule "group takes free slot on cache miss"
    first_lookup() < GROUPS
    & !any_slot_holds(group[first_lookup()].sector, group[first_lookup()].bank)
    & !any_line_holds(group[first_lookup()].sector, group[first_lookup()].bank)
    & slot_free(k) & read_state = NoRead
  ==>
  var i: group_i;
  begin
    i := first_lookup();
    slot[k].state := Filling;
    slot[k].sector := group[i].sector;
    slot[k].bank := group[i].bank;
    undefine slot[k].version;
    read_state := ReadAsked;
    read_sector := group[i].sector;
    read_bank := group[i].bank;
    group[i].slot := k;
    group[i].state := Waiting;
  end;
end;

ruleset l: line_t do
  rule "cache fills line and slot"
    read_state = ReadDone
  ==>
  var found: boolean;
  begin
    found := false;
    for k: slot_t do
      if slot[k].state = Filling then
        if slot[k].sector = read_sector & slot[k].bank = read_bank then
          slot[k].state := Full;
          slot[k].version := read_version;
          found := true;
        end;
      end;
    end;
    if !found then
      error "set read returned for no filling slot";
    end;

    line[l].valid := true;
    line[l].sector := read_sector;
    line[l].bank := read_bank;
    line[l].version := read_version;

    read_state := NoRead;
    undefine read_sector;
    undefine read_bank;
    undefine read_version;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fitters
-- ----------------------------------------------------------------------------

rule "fitter takes group"
  first_waiting() < GROUPS
  & group[first_waiting()].state = Waiting
  & slot[group[first_waiting()].slot].state = Full
==>
var i: group_i; k: slot_t;
begin
  i := first_waiting();
  k := group[i].slot;
  if slot[k].sector != group[i].sector | slot[k].bank != group[i].bank then
    error "group fitted with another sector's or bank's set";
  end;
  if slot[k].version != table[group[i].bank][group[i].sector] then
    error "group fitted with stale constants";
  end;
  group[i].state := Fitting;
end;

ruleset i: group_i do
  rule "fitter finishes group"
    i < group_count & group[i].state = Fitting
  ==>
  begin
    for j: group_i do
      if j >= i & j + 1 < group_count then
        group[j] := group[j + 1];
      end;
    end;
    group_count := group_count - 1;
    undefine group[group_count];
  end;
end;

-- ----------------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------------

-- Upstream may be anywhere when the stage comes out of reset. Port order
-- and event numbering are symmetric, so one port starts at event 0. With
-- link loss the other port may also start unlocked, as an unused port that
-- has not locked yet, and is then down from power-up.
ruleset first: bank_t; start_event: 0..1; start_group: 0..1; second_up: boolean do
startstate "power-up"
var n: 0..PORTS;
begin
  quiet := false;
  for s: sector_t do
    host_written[s] := false;
  end;

  for i: loadq_i do undefine loadq[i]; end;
  loadq_count := 0;
  loader_open := true;
  standby := first;
  load_error := false;
  undefine table;
  for b: bank_t do generation[b] := 0; end;
  read_state := NoRead;
  undefine read_sector;
  undefine read_bank;
  undefine read_version;

  swap_msg := false;
  undefine swap_bank;
  inval_msg := false;
  undefine inval_bank;
  open_msg := false;
  undefine open_bank;

  have_table := false;
  event_seen := false;
  undefine active;
  drain := NoDrain;
  undefine swap_event;
  n := 0;
  for p: port_t do
    undefine port[p].closed;
    port[p].stopped := false;
    if n = 1 & LINK_LOSS = 1 & !second_up then
      port[p].link := Unlocked;
      undefine port[p].up_event;
      undefine port[p].up_group;
    else
      port[p].link := Resync;
      port[p].up_event := (n = 0) ? 0 : start_event;
      port[p].up_group := (n = 0) ? 0 : start_group;
    end;
    n := n + 1;
  end;
  for e: event_t do
    event_bank[e].used := false;
    undefine event_bank[e].bank;
  end;

  for i: group_i do undefine group[i]; end;
  group_count := 0;
  for l: line_t do
    line[l].valid := false;
    undefine line[l].sector;
    undefine line[l].bank;
    undefine line[l].version;
  end;
  for k: slot_t do
    slot[k].state := Empty;
    undefine slot[k].sector;
    undefine slot[k].bank;
    undefine slot[k].version;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "open standby bank is idle"
  loader_open ->
    ((!have_table | standby != active) & drain = NoDrain & !swap_msg
     & !inval_msg & !bank_in_use(standby));

invariant "one slot per set"
  forall j: slot_t do forall k: slot_t do
    j = k | slot[j].state = Empty | slot[k].state = Empty
    | slot[j].sector != slot[k].sector | slot[j].bank != slot[k].bank
  end end;

invariant "slot users want its set"
  forall i: group_i do
    i >= group_count | group[i].state = Lookup
    | slot_holds(group[i].slot, group[i].sector, group[i].bank)
  end;

invariant "filling slot has its read in flight"
  forall k: slot_t do
    slot[k].state != Filling
    | (read_state != NoRead & read_sector = slot[k].sector
       & read_bank = slot[k].bank)
  end;

-- Progress: the environment may fall quiet at any point. From then on the
-- host sends nothing, no reset or relock happens, upstream sends only
-- events already seen, and every path must end in the settled state. A
-- port whose upstream has stopped may stay where it is once no swap
-- waits for it. A
-- state short of it with no rule left to fire is reported as a deadlock.
function settled(): boolean;
begin
  return group_count = 0 & loadq_count = 0 & read_state = NoRead
    & !swap_msg & drain = NoDrain & !inval_msg & !open_msg & loader_open
    & (!event_seen | forall p: port_t do
        port[p].stopped
        | (port[p].link != Resync & !is_open(p)
           & (port[p].closed = newest() | exists q: port_t do port[q].stopped end))
      end);
end;

rule "environment falls quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "settled"
  quiet & settled()
==>
begin
end;
