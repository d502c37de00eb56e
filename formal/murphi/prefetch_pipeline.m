-- ============================================================================
-- prefetch_pipeline.m
-- Constant prefetch pipeline, cycle level
-- ============================================================================

const
  SECTORS:  2;
  BANKS:    2;
  SLOTS:    2;
  LINES:    2;
  QUEUE:    3;
  READS:    2;
  FITTERS:  2;
  BEATS:    2;
  USERS:    5;

  -- acc-domain resets, which drop the queued groups but not their reads
  ACC_RESETS: 0;

type
  sector_t:  scalarset(SECTORS);
  bank_t:    scalarset(BANKS);
  slot_t:    scalarset(SLOTS);
  line_t:    scalarset(LINES);
  fitter_t:  scalarset(FITTERS);
  queue_i:   0..QUEUE-1;
  queue_n:   0..QUEUE;
  read_i:    0..READS-1;
  read_n:    0..READS;
  version_t: 0..1;

  -- which set a table entry's words came from
  data_t: record
    sector:  sector_t;
    bank:    bank_t;
    version: version_t;
  end;

  stage_t:    enum { Queued, Action, Slotted };
  decision_t: enum { Join, HitFill, MissFill, Attach, Prefetch };
  group_t: record
    stage:    stage_t;
    sector:   sector_t;
    bank:     bank_t;
    decision: decision_t;
    slot:     slot_t;
    line:     line_t;
  end;

  slot_state_t: enum { Empty, Filling, Ready };
  slot_rec_t: record
    state:  slot_state_t;
    sector: sector_t;
    bank:   bank_t;
    users:  0..USERS;
    data:   data_t;
  end;

  line_state_t: enum { Invalid, Fetching, Valid };
  line_rec_t: record
    state:  line_state_t;
    sector: sector_t;
    bank:   bank_t;
    data:   data_t;
  end;

  read_state_t: enum { Waiting, Returned };
  read_rec_t: record
    state:   read_state_t;
    owned:   boolean;
    stale:   boolean;
    sector:  sector_t;
    bank:    bank_t;
    slot:    slot_t;
    line:    line_t;
    version: version_t;
  end;

  fitter_rec_t: record
    busy: boolean;
    slot: slot_t;
  end;

  -- compares of the probe cycle, decided on in the next cycle
  probe_t: record
    valid:        boolean;
    found:        boolean;
    found_slot:   slot_t;
    free:         boolean;
    free_slot:    slot_t;
    hit:          boolean;
    hit_line:     line_t;
    pending:      boolean;
    pending_line: line_t;
    victim:       boolean;
    victim_line:  line_t;
    room:         boolean;
  end;

var
  -- group queue and tables
  queue:       array [queue_i] of group_t;
  queue_count: queue_n;
  slot:        array [slot_t] of slot_rec_t;
  line:        array [line_t] of line_rec_t;
  read:        array [read_i] of read_rec_t;
  read_count:  read_n;
  bus_left:    0..BEATS;
  bus_slot:    slot_t;
  bus_data:    data_t;
  fitter:      array [fitter_t] of fitter_rec_t;

  -- probe register and the late table writes
  probe:       probe_t;
  written:     boolean;
  usable:      array [line_t] of boolean;
  taken:       array [slot_t] of boolean;
  retired:     array [slot_t] of boolean;
  filled:      boolean;
  filled_line: line_t;
  filled_drop: boolean;

  -- banks as the scheduler and loader see them
  live:        array [bank_t] of boolean;
  table:       array [bank_t] of array [sector_t] of version_t;
  inval:       boolean;
  inval_bank:  bank_t;

  -- progress check
  quiet:       boolean;
  tick:        boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function first_queued(): queue_n;
begin
  for i: queue_i do
    if i < queue_count then
      if queue[i].stage = Queued then return i; end;
    end;
  end;
  return QUEUE;
end;

function first_action(): queue_n;
begin
  for i: queue_i do
    if i < queue_count then
      if queue[i].stage = Action then return i; end;
    end;
  end;
  return QUEUE;
end;

-- references to a slot, counted from the groups themselves
function references(k: slot_t): 0..USERS;
var n: 0..USERS;
begin
  n := 0;
  for i: queue_i do
    if i < queue_count then
      if queue[i].stage = Slotted & queue[i].slot = k then n := n + 1; end;
    end;
  end;
  for f: fitter_t do
    if fitter[f].busy & fitter[f].slot = k then n := n + 1; end;
  end;
  return n;
end;

function seeds(k: slot_t): 0..USERS;
var n: 0..USERS;
begin
  n := 0;
  for f: fitter_t do
    if fitter[f].busy & fitter[f].slot = k then n := n + 1; end;
  end;
  return n;
end;

function slot_holds(k: slot_t; s: sector_t; b: bank_t): boolean;
begin
  return slot[k].state != Empty & slot[k].sector = s & slot[k].bank = b;
end;

function bank_referenced(b: bank_t): boolean;
begin
  return (exists i: queue_i do i < queue_count & queue[i].bank = b end)
    | (exists f: fitter_t do fitter[f].busy & slot[fitter[f].slot].bank = b end);
end;

function current(d: data_t): boolean;
begin
  return d.version = table[d.bank][d.sector];
end;

procedure clear_slot(k: slot_t);
begin
  slot[k].state := Empty;
  undefine slot[k].sector;
  undefine slot[k].bank;
  undefine slot[k].data;
end;

procedure pop_read();
begin
  for i: read_i do
    if i + 1 < read_count then read[i] := read[i + 1]; end;
  end;
  read_count := read_count - 1;
  undefine read[read_count];
end;

procedure clear_line(l: line_t);
begin
  line[l].state := Invalid;
  undefine line[l].sector;
  undefine line[l].bank;
  undefine line[l].data;
end;

-- A slot that the action stage took in the last cycle stays taken while
-- its user count is still on the way.
function slot_free(k: slot_t): boolean;
begin
  return slot[k].users = 0 & !taken[k] & slot[k].state != Filling
    & !(bus_left > 0 & bus_slot = k);
end;

function line_read(l: line_t): boolean;
begin
  for i: read_i do
    if i < read_count then
      if read[i].line = l then return true; end;
    end;
  end;
  return false;
end;

-- valid, or fetching for a read whose words will be kept
function line_live(l: line_t): boolean;
begin
  if line[l].state = Valid then return true; end;
  if line[l].state = Invalid then return false; end;
  if filled & filled_line = l then return !filled_drop; end;
  for i: read_i do
    if i < read_count then
      if read[i].line = l & !read[i].stale then return true; end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- pick_slot and pick_line stand for any choice the allocator may make. An
-- unusable pick falls back to the first usable entry, so no choice adds a
-- stall of its own.
ruleset pick_slot: slot_t; pick_line: line_t do
rule "clock"
  true
==>
var bus_free: boolean; fill_started: boolean; popped: boolean;
    a: queue_n; q: queue_n; go: boolean;
    s: sector_t; b: bank_t; k: slot_t; l: line_t;
    completing: boolean; claimed: boolean; releasing: boolean;
    kind: decision_t;
    next: probe_t;
    line_usable: array [line_t] of boolean;
begin
  bus_free := bus_left = 0;
  a := first_action();
  q := first_queued();
  releasing := inval;
  for j: line_t do line_usable[j] := line[j].state != Fetching; end;

  -- A read leaves the queue in this cycle. No lookup probes or decides in
  -- such a cycle, so none attaches a slot to a read that is leaving.
  completing := false;
  if read_count > 0 & !inval then
    if read[0].state = Returned & (read[0].stale | !read[0].owned | bus_free) then
      completing := true;
    end;
  end;

  -- decision, from the compares registered in the probe cycle
  go := false;
  if probe.valid & q < QUEUE & a = QUEUE & !completing then
    if probe.found then
      kind := Join;
      k := probe.found_slot;
      go := true;
    elsif probe.free & probe.hit then
      kind := HitFill;
      k := probe.free_slot;
      l := probe.hit_line;
      go := true;
    elsif probe.free & probe.pending then
      kind := Attach;
      k := probe.free_slot;
      l := probe.pending_line;
      go := true;
    elsif !probe.hit & !probe.pending then
      -- without a free slot the read still starts, into a line only
      if probe.room & probe.victim then
        l := probe.victim_line;
        if probe.free then
          kind := MissFill;
          k := probe.free_slot;
        else
          kind := Prefetch;
        end;
        go := true;
      end;
    end;
  end;

  -- probe, from the tables as they stand at the start of the cycle
  undefine next;
  next.valid := q < QUEUE & a = QUEUE & !completing & !inval & !written;
  if next.valid then
    s := queue[q].sector;
    b := queue[q].bank;

    next.found := false;
    for j: slot_t do
      if !next.found & slot_holds(j, s, b) then
        next.found_slot := j;
        next.found := true;
      end;
    end;

    if !next.found then
      next.free := slot_free(pick_slot);
      if next.free then
        next.free_slot := pick_slot;
      else
        for j: slot_t do
          if !next.free & slot_free(j) then next.free_slot := j; next.free := true; end;
        end;
      end;

      next.hit := false;
      for j: line_t do
        if !next.hit & line[j].state = Valid & line[j].sector = s & line[j].bank = b then
          next.hit_line := j;
          next.hit := true;
        end;
      end;

      -- a read of the set that no slot has claimed yet
      next.pending := false;
      for i: read_i do
        if !next.pending & i < read_count then
          if !read[i].owned & !read[i].stale & read[i].sector = s & read[i].bank = b then
            next.pending_line := read[i].line;
            next.pending := true;
          end;
        end;
      end;

      -- victim candidates, one cycle old
      if !next.hit & !next.pending then
        next.room := read_count < READS;
        next.victim := usable[pick_line];
        if next.victim then
          next.victim_line := pick_line;
        else
          for j: line_t do
            if !next.victim & usable[j] then next.victim_line := j; next.victim := true; end;
          end;
        end;
      end;
    end;
  end;

  -- counts and tag states written one cycle after their events
  for j: slot_t do
    if taken[j] then
      slot[j].users := slot[j].users + 1;
      taken[j] := false;
    end;
    if retired[j] then
      slot[j].users := slot[j].users - 1;
      retired[j] := false;
    end;
  end;
  -- A release in the cycle of the late write makes the line invalid
  if filled then
    if filled_drop | (releasing & line[filled_line].bank = inval_bank) then
      clear_line(filled_line);
    else
      line[filled_line].state := Valid;
    end;
    filled := false;
    undefine filled_line;
    undefine filled_drop;
  end;

  -- invalidation of a released bank. A line that is being filled stays
  -- fetching, and its read is marked stale.
  if inval then
    for j: line_t do
      if line[j].state = Valid then
        if line[j].bank = inval_bank then clear_line(j); end;
      end;
    end;
    for i: read_i do
      if i < read_count then
        if read[i].bank = inval_bank then read[i].stale := true; end;
      end;
    end;
    for j: slot_t do
      if slot[j].state != Empty then
        if slot[j].bank = inval_bank then
          if references(j) != 0 then
            error "invalidating a slot in use";
          end;
          clear_slot(j);
        end;
      end;
    end;
    inval := false;
    undefine inval_bank;
  end;

  -- broadcast beats
  if bus_left > 0 then
    bus_left := bus_left - 1;
    if bus_left = 0 then
      -- a slot emptied by a release during the broadcast stays empty
      if slot[bus_slot].state != Empty then
        if slot[bus_slot].state != Filling
           | slot[bus_slot].sector != bus_data.sector
           | slot[bus_slot].bank != bus_data.bank then
          error "broadcast lands in a slot that now wants another set";
        end;
        slot[bus_slot].state := Ready;
        slot[bus_slot].data := bus_data;
      end;
      undefine bus_slot;
      undefine bus_data;
    end;
  end;

  -- fill from SDRAM takes the bus first
  fill_started := false;
  popped := false;
  -- from the oldest read, since the SDRAM answers in order. A read that no
  -- slot has claimed only fills its line, unless a slot is being attached.
  -- No read leaves the queue in the cycle of an invalidation.
  claimed := false;
  if a < QUEUE & read_count > 0 then
    if queue[a].decision = Attach then
      if queue[a].line = read[0].line then claimed := true; end;
    end;
  end;
  -- A stale read is taken and dropped, and its line made invalid.
  if read_count > 0 & !claimed & !releasing then
    if read[0].state = Returned & read[0].stale then
      filled := true;
      filled_line := read[0].line;
      filled_drop := true;
      popped := true;
      pop_read();
    end;
  end;
  if read_count > 0 & !claimed & !releasing & !popped then
    if read[0].state = Returned & !read[0].owned & !read[0].stale then
      alias r: read[0] do
        if line[r.line].state != Fetching
           | line[r.line].sector != r.sector
           | line[r.line].bank != r.bank then
          error "fill returns to a line that was reused";
        end;
        line[r.line].data.sector := r.sector;
        line[r.line].data.bank := r.bank;
        line[r.line].data.version := r.version;
        filled := true;
        filled_line := r.line;
        filled_drop := false;
      end;
      popped := true;
      pop_read();
    end;
  end;
  if bus_free & read_count > 0 & !releasing & !popped then
    if read[0].state = Returned & read[0].owned & !read[0].stale then
      alias r: read[0] do
        if line[r.line].state != Fetching
           | line[r.line].sector != r.sector
           | line[r.line].bank != r.bank then
          error "fill returns to a line that was reused";
        end;
        line[r.line].data.sector := r.sector;
        line[r.line].data.bank := r.bank;
        line[r.line].data.version := r.version;
        filled := true;
        filled_line := r.line;
        filled_drop := false;
        bus_slot := r.slot;
        bus_data := line[r.line].data;
      end;
      bus_left := BEATS;
      fill_started := true;
      popped := true;
      pop_read();
    end;
  end;

  -- action stage
  if a < QUEUE then
    alias g: queue[a] do
      if g.decision = Join then
        if !slot_holds(g.slot, g.sector, g.bank) then
          error "group joins a slot that no longer holds its set";
        end;
        taken[g.slot] := true;
        g.stage := Slotted;
        undefine g.decision;
        undefine g.line;

      elsif g.decision = HitFill then
        if bus_free & !fill_started then
          if references(g.slot) != 0 then
            error "slot overwritten while a group uses it";
          end;
          if line[g.line].state != Valid
             | line[g.line].sector != g.sector | line[g.line].bank != g.bank then
            error "hit line changed before its broadcast";
          end;
          slot[g.slot].state := Filling;
          slot[g.slot].sector := g.sector;
          slot[g.slot].bank := g.bank;
          undefine slot[g.slot].data;
          taken[g.slot] := true;
          bus_slot := g.slot;
          bus_data := line[g.line].data;
          bus_left := BEATS;
          g.stage := Slotted;
          undefine g.decision;
          undefine g.line;
        end;

      elsif g.decision = Attach then
        claimed := false;
        for i: read_i do
          if !claimed & i < read_count then
            if !read[i].owned & read[i].line = g.line then
              if read[i].sector != g.sector | read[i].bank != g.bank then
                error "slot attached to a read of another set";
              end;
              read[i].owned := true;
              read[i].slot := g.slot;
              claimed := true;
            end;
          end;
        end;
        if !claimed then
          error "slot attached to a read that has gone";
        end;
        if references(g.slot) != 0 then
          error "slot overwritten while a group uses it";
        end;
        slot[g.slot].state := Filling;
        slot[g.slot].sector := g.sector;
        slot[g.slot].bank := g.bank;
        undefine slot[g.slot].data;
        taken[g.slot] := true;
        g.stage := Slotted;
        undefine g.decision;
        undefine g.line;

      elsif g.decision = Prefetch then
        if read_count = READS then
          error "miss issued while every read is outstanding";
        end;
        if line[g.line].state = Fetching then
          error "victim line is still being filled";
        end;
        line[g.line].state := Fetching;
        line[g.line].sector := g.sector;
        line[g.line].bank := g.bank;
        undefine line[g.line].data;
        undefine read[read_count];
        read[read_count].state := Waiting;
        read[read_count].owned := false;
        read[read_count].stale := false;
        read[read_count].sector := g.sector;
        read[read_count].bank := g.bank;
        read[read_count].line := g.line;
        read_count := read_count + 1;
        g.stage := Queued;
        undefine g.decision;
        undefine g.slot;
        undefine g.line;

      else
        if read_count = READS then
          error "miss issued while every read is outstanding";
        end;
        if references(g.slot) != 0 then
          error "slot overwritten while a group uses it";
        end;
        if line[g.line].state = Fetching then
          error "victim line is still being filled";
        end;
        slot[g.slot].state := Filling;
        slot[g.slot].sector := g.sector;
        slot[g.slot].bank := g.bank;
        undefine slot[g.slot].data;
        taken[g.slot] := true;
        line[g.line].state := Fetching;
        line[g.line].sector := g.sector;
        line[g.line].bank := g.bank;
        undefine line[g.line].data;
        undefine read[read_count];
        read[read_count].state := Waiting;
        read[read_count].owned := true;
        read[read_count].stale := false;
        read[read_count].sector := g.sector;
        read[read_count].bank := g.bank;
        read[read_count].slot := g.slot;
        read[read_count].line := g.line;
        read_count := read_count + 1;
        g.stage := Slotted;
        undefine g.decision;
        undefine g.line;
      end;
    end;
  end;

  -- decision into the action stage
  if go then
    queue[q].stage := Action;
    queue[q].decision := kind;
    if kind = Prefetch then
      undefine queue[q].slot;
    else
      queue[q].slot := k;
    end;
    if kind = Join then
      undefine queue[q].line;
    else
      queue[q].line := l;
    end;
  end;

  -- The probe is dropped when the action stage, a read leaving the queue
  -- or an invalidation wrote the tables in this cycle or the one before.
  probe := next;
  written := a < QUEUE | popped | releasing;
  usable := line_usable;
end;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

ruleset s: sector_t; b: bank_t do
  rule "scheduler queues group"
    !quiet & queue_count < QUEUE & live[b]
  ==>
  begin
    undefine queue[queue_count];
    queue[queue_count].stage := Queued;
    queue[queue_count].sector := s;
    queue[queue_count].bank := b;
    queue_count := queue_count + 1;
  end;
end;

rule "sdram returns oldest set"
  read_count > 0 & read[0].state = Waiting
==>
begin
  read[0].version := table[read[0].bank][read[0].sector];
  read[0].state := Returned;
end;

ruleset f: fitter_t do
  rule "fitter takes head group"
    queue_count > 0 & !fitter[f].busy
    & queue[0].stage = Slotted & slot[queue[0].slot].state = Ready
  ==>
  begin
    if slot[queue[0].slot].state != Ready then
      error "group dispatched before its set is in the slot";
    end;
    alias g: queue[0]; d: slot[queue[0].slot].data do
      if !slot_holds(g.slot, g.sector, g.bank)
         | d.sector != g.sector | d.bank != g.bank then
        error "group dispatched with another set";
      end;
      if !current(d) then
        error "group dispatched with stale constants";
      end;
    end;
    fitter[f].busy := true;
    fitter[f].slot := queue[0].slot;
    for i: queue_i do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- the fitters retire one group a cycle
  rule "fitter finishes group"
    fitter[f].busy & forall k: slot_t do !retired[k] end
  ==>
  begin
    retired[fitter[f].slot] := true;
    fitter[f].busy := false;
    undefine fitter[f].slot;
  end;
end;

ruleset b: bank_t do
  rule "scheduler releases bank"
    !quiet & live[b] & !inval & !bank_referenced(b)
    & exists c: bank_t do c != b & live[c] end
  ==>
  begin
    live[b] := false;
    inval := true;
    inval_bank := b;
  end;

  rule "host reloads released bank"
    !quiet & !live[b] & !inval
  ==>
  begin
    for s: sector_t do table[b][s] := 1 - table[b][s]; end;
  end;

  rule "scheduler swaps to bank"
    !quiet & !live[b] & !inval
  ==>
  begin
    live[b] := true;
  end;
end;

-- The reset is one step between two cycles. It ends every group that has
-- not reached the fitters, and their reads run on.
rule "acc-domain reset"
  ACC_RESETS = 1 & !quiet & queue_count > 0
==>
begin
  for i: queue_i do undefine queue[i]; end;
  queue_count := 0;
  for k: slot_t do
    slot[k].users := seeds(k) + (retired[k] ? 1 : 0);
    taken[k] := false;
  end;
  undefine probe;
  probe.valid := false;
end;

rule "environment falls quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "settled"
  quiet & queue_count = 0 & read_count = 0 & bus_left = 0 & !inval & !filled
  & forall f: fitter_t do !fitter[f].busy end
  & forall k: slot_t do !taken[k] & !retired[k] end
==>
begin
  tick := !tick;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i: queue_i do undefine queue[i]; end;
  queue_count := 0;
  for k: slot_t do
    clear_slot(k);
    slot[k].users := 0;
  end;
  for l: line_t do clear_line(l); end;
  for i: read_i do undefine read[i]; end;
  read_count := 0;
  bus_left := 0;
  undefine bus_slot;
  undefine bus_data;
  for f: fitter_t do
    fitter[f].busy := false;
    undefine fitter[f].slot;
  end;
  undefine probe;
  probe.valid := false;
  written := true;
  for l: line_t do usable[l] := false; end;
  for k: slot_t do
    taken[k] := false;
    retired[k] := false;
  end;
  filled := false;
  undefine filled_line;
  undefine filled_drop;

  for b: bank_t do
    live[b] := true;
    for s: sector_t do table[b][s] := 0; end;
  end;
  inval := false;
  undefine inval_bank;
  quiet := false;
  tick := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slot user count matches the groups"
  forall k: slot_t do
    slot[k].users + (taken[k] ? 1 : 0) = references(k) + (retired[k] ? 1 : 0)
  end;

invariant "fetching lines have a read or a late write"
  forall l: line_t do
    line[l].state != Fetching | line_read(l) | (filled & filled_line = l)
  end;

invariant "one slot per set"
  forall j: slot_t do forall k: slot_t do
    j = k | slot[j].state = Empty | slot[k].state = Empty
    | slot[j].sector != slot[k].sector | slot[j].bank != slot[k].bank
  end end;

invariant "one line per set"
  forall j: line_t do forall k: line_t do
    j = k | !line_live(j) | !line_live(k)
    | line[j].sector != line[k].sector | line[j].bank != line[k].bank
  end end;

invariant "slot users want its set"
  forall i: queue_i do
    i >= queue_count | queue[i].stage != Slotted
    | slot_holds(queue[i].slot, queue[i].sector, queue[i].bank)
  end;

invariant "ready slots and valid lines hold current data"
  (forall k: slot_t do
     slot[k].state != Ready
     | (slot[k].data.sector = slot[k].sector & slot[k].data.bank = slot[k].bank
        & current(slot[k].data))
   end)
  & (forall l: line_t do
       line[l].state != Valid
       | (line[l].data.sector = line[l].sector & line[l].data.bank = line[l].bank
          & current(line[l].data))
     end);

invariant "slots are granted in queue order"
  forall i: queue_i do forall j: queue_i do
    i >= j | j >= queue_count | queue[j].stage = Queued | queue[i].stage != Queued
  end end;
