-- lane lookup pipeline, one rule firing per clock cycle
--
-- All gathers fall in one miss-table set, so every lookup ahead is in the
-- same set and every bypass applies.  A lookup in stage 2 then holds back a
-- start at the walk's last step, so a start hit beside the walk's last push,
-- for which the walk leaves its last pair FIFO entry, is not reached.  Line
-- numbers are a scalarset and the property data of a line is modelled as its
-- number.  The miss table and the list heads are never cleared, so both
-- start undefined and a freed way keeps its old tag and head.  Not modelled:
-- the stage 1 set compare across sets, fill and edge errors, the word select
-- within a line, the output merger and the order of entries in the pair
-- FIFO, which is held as a count.

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  SLOT_COUNT: 4;
  PAIR_DEPTH: 3;
  MISS_DEPTH: 1;
  FLIGHT_MAX: SLOT_COUNT + PAIR_DEPTH + 3;

type
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  WayChoice: 0..WAY_COUNT;
  Slot: 0..SLOT_COUNT-1;
  Link: 0..SLOT_COUNT;
  Owner: 0..WAY_COUNT;
  WayPhase: enum { FREE, PENDING, DRAINING };
  RequestPhase: enum { NONE, QUEUED, OUTSTANDING, FILLED, STAGED, LOADED };
  Decision: enum { STALL, MERGE, ALLOCATE, HIT };

var
  -- stage 1
  s1_valid: boolean;
  s1_line: Line;

  -- stage 2, with the tags it holds
  s2_valid: boolean;
  s2_held: boolean;
  s2_line: Line;
  s2_tag: array [Way] of Line;

  -- stage 3
  s3_valid: boolean;
  s3_allocate: boolean;
  s3_way: Way;
  s3_slot: Slot;
  s3_line: Line;

  -- miss table set, way state and heads
  table: array [Way] of Line;
  phase: array [Way] of WayPhase;
  head: array [Way] of Link;

  -- queue bank
  used: array [Slot] of boolean;
  bank_line: array [Slot] of Line;
  bank_next: array [Slot] of Link;

  -- miss request queue, memory and fill buffer
  miss_queue: array [0..MISS_DEPTH-1] of Way;
  miss_length: 0..MISS_DEPTH;
  request: array [Way] of RequestPhase;
  request_line: array [Way] of Line;
  fill_line: array [Way] of Line;

  -- staging register, line register and walk read data
  stage_valid: boolean;
  stage_way: Way;
  stage_line: Line;
  line_valid: boolean;
  line_way: Way;
  line_data: Line;
  walk_valid: boolean;
  walk_fetch: boolean;
  walk_slot: Slot;
  walk_line: Line;
  walk_next: Link;

  pair_count: 0..PAIR_DEPTH;

  -- reference state, not in the design
  owner: array [Slot] of Owner;
  way_line: array [Way] of Line;
  in_flight: 0..FLIGHT_MAX;
  walk_appended: boolean;


function list_start(w: Way): Link;
begin
  if phase[w] = DRAINING & walk_valid & line_way = w then return walk_slot; end;
  if phase[w] = PENDING then
    -- the allocating waiter is still in stage 3 and the head is stale
    if s3_valid & s3_allocate & s3_way = w then return SLOT_COUNT; end;
    return head[w];
  end;
  return SLOT_COUNT;
end;

-- position of slot s on the list of way w, SLOT_COUNT when absent
function list_position(w: Way; s: Slot): Link;
var p: Link; n: Link;
begin
  p := list_start(w);
  n := 0;
  while p != SLOT_COUNT & n < SLOT_COUNT do
    if p = s then return n; end;
    if isundefined(bank_next[p]) then return SLOT_COUNT; end;
    p := bank_next[p];
    n := n + 1;
  end;
  return SLOT_COUNT;
end;

function list_length(w: Way): 0..SLOT_COUNT+1;
var p: Link; n: 0..SLOT_COUNT+1;
begin
  p := list_start(w);
  n := 0;
  while p != SLOT_COUNT & n <= SLOT_COUNT do
    n := n + 1;
    if isundefined(bank_next[p]) then return SLOT_COUNT + 1; end;
    p := bank_next[p];
  end;
  return n;
end;

function owned_count(w: Owner): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: Slot do
    if owner[s] = w then n := n + 1; end;
  end;
  return n;
end;

function gathers_held(): 0..FLIGHT_MAX;
begin
  return (s1_valid ? 1 : 0) + (s2_valid ? 1 : 0) + (s3_valid ? 1 : 0) +
         (SLOT_COUNT - owned_count(WAY_COUNT)) + pair_count;
end;


startstate
begin
  s1_valid := false;
  undefine s1_line;
  s2_valid := false;
  s2_held := false;
  undefine s2_line;
  undefine s2_tag;
  s3_valid := false;
  undefine s3_allocate;
  undefine s3_way;
  undefine s3_slot;
  undefine s3_line;
  undefine table;
  undefine head;
  for w: Way do
    phase[w] := FREE;
    request[w] := NONE;
  end;
  for s: Slot do
    used[s] := false;
    owner[s] := WAY_COUNT;
  end;
  undefine bank_line;
  undefine bank_next;
  undefine miss_queue;
  miss_length := 0;
  undefine request_line;
  undefine fill_line;
  stage_valid := false;
  undefine stage_way;
  undefine stage_line;
  line_valid := false;
  undefine line_way;
  undefine line_data;
  walk_valid := false;
  walk_fetch := false;
  undefine walk_slot;
  undefine walk_line;
  undefine walk_next;
  pair_count := 0;
  undefine way_line;
  in_flight := 0;
  walk_appended := false;
end;


-- inputs of a cycle: a new gather, a returning fill, read port grant and
-- output credit
ruleset arrive: boolean; l: Line; fill: WayChoice; grant: boolean; pop: boolean do
  rule "cycle"
    (fill = WAY_COUNT | request[fill] = OUTSTANDING) &
    (grant -> miss_length > 0) & (pop -> pair_count > 0)
  ==>
  var
    effective: array [Way] of Line;
    match: array [Way] of boolean;
    matched: boolean;
    hit_way: Way;
    slot_free: boolean;
    free_slot: Slot;
    way_free: boolean;
    free_way: Way;
    decision: Decision;
    room: 0..PAIR_DEPTH;
    way_draining: boolean;
    last_waiter: boolean;
    can_push: boolean;
    walk_go: boolean;
    last_step: boolean;
    bus_valid: boolean;
    bus_way: Way;
    waiting: boolean;
    from_stage: boolean;
    start_way: Way;
    start_line: Line;
    other_walk: boolean;
    full_wait: boolean;
    drain: boolean;
    starting: boolean;
    appended: boolean;
    hit_line: Line;
    held_hit: boolean;
    stale_match: boolean;
    stale_link: boolean;
    pushes: 0..2;
    read_slot: Link;
    s1_advance: boolean;
    written: boolean;
    written_way: Way;
    written_line: Line;
    old_phase: array [Way] of WayPhase;
    old_table: array [Way] of Line;
    old_head: array [Way] of Link;
    old_line: array [Slot] of Line;
    old_next: array [Slot] of Link;
  begin
    -- values at the start of the cycle
    old_phase := phase;
    old_table := table;
    old_head := head;
    old_line := bank_line;
    old_next := bank_next;
    written := s3_valid & s3_allocate;
    if written then
      written_way := s3_way;
      written_line := s3_line;
    else
      undefine written_way;
      undefine written_line;
    end;

    -- stage 2 compare with the bypass from stage 3
    room := PAIR_DEPTH - pair_count;
    matched := false;
    undefine hit_way;
    slot_free := false;
    way_free := false;
    stale_match := false;
    if s2_valid then
      for w: Way do
        if s3_valid & s3_allocate & s3_way = w then
          effective[w] := s3_line;
        elsif isundefined(s2_tag[w]) then
          undefine effective[w];
        else
          effective[w] := s2_tag[w];
        end;
        match[w] := false;
        if phase[w] = FREE & !isundefined(effective[w]) then
          if effective[w] = s2_line then stale_match := true; end;
        end;
        if phase[w] != FREE then
          if isundefined(effective[w]) then
            error "stage 2 compares a tag that was never written";
          end;
          match[w] := (effective[w] = s2_line);
        end;
        if match[w] then
          if matched then error "line held by two ways"; end;
          matched := true;
          hit_way := w;
        end;
      end;

      undefine free_slot;
      for s: Slot do
        if !slot_free & !used[s] then
          slot_free := true;
          free_slot := s;
        end;
      end;
      undefine free_way;
      for w: Way do
        if !way_free & phase[w] = FREE then
          way_free := true;
          free_way := w;
        end;
      end;
    end;

    -- drain bus, taken only into an empty staging register.  With one set
    -- of two ways the fill buffer never holds two lines for the lane while
    -- the staging register is empty, so it has no choice to make.
    bus_valid := false;
    undefine bus_way;
    if !stage_valid then
      for w: Way do
        if !bus_valid & request[w] = FILLED then
          bus_valid := true;
          bus_way := w;
        end;
      end;
    end;

    -- line waiting to start, staged line first
    waiting := stage_valid | bus_valid;
    from_stage := stage_valid;
    if stage_valid then
      start_way := stage_way;
      start_line := stage_line;
    elsif bus_valid then
      start_way := bus_way;
      start_line := fill_line[bus_way];
    else
      undefine start_way;
      undefine start_line;
    end;

    -- walk steps with two free entries, or one that no lookup can claim.
    -- While a line waits and the walk is at its last waiter, a lookup that
    -- may hit the starting line claims the entry too.
    way_draining := exists w: Way do phase[w] = DRAINING endexists;
    last_waiter := walk_valid & !walk_fetch & walk_next = SLOT_COUNT;
    can_push := s2_valid & (s2_held ? (matched & phase[hit_way] = DRAINING) : way_draining);
    if waiting & (!walk_valid | last_waiter) & s2_valid then
      if !s2_held | (matched & hit_way = start_way) then can_push := true; end;
    end;
    walk_go := walk_valid & !walk_fetch & (room >= 2 | (room = 1 & !can_push));
    last_step := walk_go & walk_next = SLOT_COUNT;

    -- drain start once the line register is free.  With one set, every
    -- lookup is in the starting line's set and a running walk is of the
    -- set's other way.
    other_walk := s2_valid & walk_valid;
    full_wait := false;
    if waiting & room = 0 & s2_valid then
      full_wait := !s2_held | (matched & hit_way = start_way);
    end;
    drain := waiting & (!line_valid | last_step) & !other_walk & !full_wait;
    starting := false;
    if drain & s2_valid & matched then starting := hit_way = start_way; end;
    appended := false;
    if drain & s3_valid then appended := s3_way = start_way; end;

    -- stage 2 decision, in which a lookup of the starting way is a draining hit
    decision := STALL;
    if s2_valid then
      if matched & (phase[hit_way] = DRAINING | starting) then
        if room > 0 then decision := HIT; end;
      elsif matched then
        if slot_free then decision := MERGE; end;
      else
        if way_free & slot_free &
           miss_length + ((s3_valid & s3_allocate) ? 1 : 0) < MISS_DEPTH then
          decision := ALLOCATE;
        end;
      end;
    end;

    cover "merge" decision = MERGE;
    cover "draining hit" decision = HIT;
    cover "stall with both ways busy" s2_valid & !matched & !way_free;
    cover "stall with no free slot" s2_valid & decision = STALL & (matched -> phase[hit_way] = PENDING) & !slot_free;
    cover "stall on the miss request queue" s2_valid & decision = STALL & !matched & way_free & slot_free;
    cover "stall on the pair FIFO" s2_valid & decision = STALL & matched & phase[hit_way] = DRAINING;
    cover "held tags take a write" s2_valid & decision = STALL & written;
    cover "lookup of the old line of a free way" stale_match;

    -- a draining hit never waits for the walk, and two free entries take a
    -- step except in the cycle that reads an appended head
    if s2_valid & matched & decision != HIT & room > 0 then
      if phase[hit_way] = DRAINING | starting then error "draining hit waits for the walk"; end;
    end;
    if walk_valid & room >= 2 & !walk_go & !(walk_fetch & walk_appended) then
      error "walk waits with two free entries";
    end;

    cover "walk and hit push in one cycle" walk_go & decision = HIT;
    cover "walk waits for a draining hit" walk_valid & !walk_go & decision = HIT;
    cover "walk waits for a fresh lookup that takes no entry" walk_valid & room = 1 & can_push & decision != HIT;
    cover "walk leaves its last entry to a held lookup of the waiting line"
      last_waiter & room = 1 & s2_held & waiting & matched & hit_way = start_way & phase[hit_way] = PENDING;

    held_hit := s2_valid & matched & line_valid & decision = STALL;
    if held_hit then held_hit := hit_way = line_way; end;

    cover "drain from staging" drain & from_stage;
    cover "drain in the cycle of the last waiter" drain & last_step;
    cover "drain under a stalled lookup of its way" drain & s2_valid & s2_held & matched & hit_way = start_way;
    cover "line staged behind a walk" bus_valid & !drain & line_valid;
    cover "line waits behind a staged line" stage_valid & exists w: Way do request[w] = FILLED endexists;
    cover "start hit" starting & decision = HIT;
    cover "start waits on a full pair FIFO" waiting & (!line_valid | last_step) & !other_walk & full_wait;
    cover "start waits for a walk of the other way" waiting & last_step & other_walk;
    cover "appended waiter heads the walk" appended;

    -- the start waits while the pair FIFO is full, so a start hit never stalls
    if starting & room = 0 then error "start hit meets a full pair FIFO"; end;

    -- pair FIFO input, the walk's entry first
    pushes := 0;
    if walk_go then
      if owner[walk_slot] != line_way then error "walk visits a slot of another list"; end;
      if walk_line != line_data then error "walked pair carries another line's word"; end;
      pushes := pushes + 1;
    end;
    if s2_valid & decision = HIT then
      if starting then
        hit_line := start_line;
      else
        if !line_valid | line_way != hit_way then error "draining hit without its line"; end;
        hit_line := line_data;
      end;
      if hit_line != s2_line then error "draining hit took another line's word"; end;
      pushes := pushes + 1;
    end;
    if pair_count + pushes > PAIR_DEPTH then error "pair FIFO overflow"; end;

    -- output
    if pop & pair_count > 0 then
      pair_count := pair_count - 1;
      in_flight := in_flight - 1;
    end;
    pair_count := pair_count + pushes;

    -- a head appended in the start cycle is read a cycle later, without a push
    if walk_fetch then
      walk_line := old_line[walk_slot];
      walk_next := old_next[walk_slot];
      walk_fetch := false;
      walk_appended := false;
    end;

    -- walk step: free the slot, read the next one
    if walk_go then
      used[walk_slot] := false;
      owner[walk_slot] := WAY_COUNT;
      undefine bank_line[walk_slot];
      undefine bank_next[walk_slot];
      if walk_next != SLOT_COUNT then
        read_slot := walk_next;
        walk_slot := read_slot;
        walk_line := old_line[read_slot];
        walk_next := old_next[read_slot];
      else
        if owned_count(line_way) != 0 then error "drained way left a waiter behind"; end;
        phase[line_way] := FREE;
        undefine way_line[line_way];
        request[line_way] := NONE;
        line_valid := false;
        undefine line_way;
        undefine line_data;
        walk_valid := false;
        undefine walk_slot;
        undefine walk_line;
        undefine walk_next;
      end;
    end;

    -- drain start loads the line register and reads the head slot, or takes
    -- the waiter that stage 3 appends in this cycle as the head
    if drain then
      if line_valid | walk_valid then error "line register reloaded during a walk"; end;
      if held_hit then error "line register reloaded under a held draining hit"; end;
      phase[start_way] := DRAINING;
      request[start_way] := LOADED;
      line_valid := true;
      line_way := start_way;
      line_data := start_line;
      if from_stage then
        stage_valid := false;
        undefine stage_way;
        undefine stage_line;
      else
        undefine fill_line[start_way];
      end;
      walk_valid := true;
      walk_appended := appended;
      if appended then
        walk_fetch := true;
        walk_slot := s3_slot;
        undefine walk_line;
        undefine walk_next;
      else
        read_slot := old_head[start_way];
        walk_slot := read_slot;
        walk_line := old_line[read_slot];
        walk_next := old_next[read_slot];
      end;
    elsif bus_valid then
      stage_valid := true;
      stage_way := bus_way;
      stage_line := fill_line[bus_way];
      undefine fill_line[bus_way];
      request[bus_way] := STAGED;
    end;

    -- read port takes the oldest miss request
    if grant & miss_length > 0 then
      request[miss_queue[0]] := OUTSTANDING;
      for i: 0..MISS_DEPTH-1 do
        if i + 1 < miss_length then miss_queue[i] := miss_queue[i + 1]; end;
      end;
      miss_length := miss_length - 1;
      undefine miss_queue[miss_length];
    end;

    -- stage 3 writes the waiter, and on allocation the tag and the miss request
    if s3_valid then
      if used[s3_slot] = false | owner[s3_slot] != WAY_COUNT then
        error "stage 3 writes a slot it does not hold";
      end;
      bank_line[s3_slot] := s3_line;
      stale_link := false;
      if s3_allocate & !isundefined(old_head[s3_way]) then
        if old_head[s3_way] != SLOT_COUNT then stale_link := used[old_head[s3_way]]; end;
      end;
      cover "allocation while the old head names a used slot" stale_link;
      if s3_allocate then
        bank_next[s3_slot] := SLOT_COUNT;
        table[s3_way] := s3_line;
        if miss_length = MISS_DEPTH then error "miss request queue overflow"; end;
        miss_queue[miss_length] := s3_way;
        miss_length := miss_length + 1;
        request[s3_way] := QUEUED;
        request_line[s3_way] := s3_line;
      else
        if old_phase[s3_way] != PENDING then error "merge onto a way that is not pending"; end;
        bank_next[s3_slot] := old_head[s3_way];
      end;
      head[s3_way] := s3_slot;
      owner[s3_slot] := s3_way;
    end;

    -- a fill for an outstanding request
    if fill != WAY_COUNT then
      request[fill] := FILLED;
      fill_line[fill] := request_line[fill];
    end;

    -- stage 2 result into stage 3
    s1_advance := s1_valid & (!s2_valid | decision != STALL);
    if s2_valid & (decision = MERGE | decision = ALLOCATE) then
      s3_valid := true;
      s3_allocate := (decision = ALLOCATE);
      s3_slot := free_slot;
      s3_line := s2_line;
      used[free_slot] := true;
      if decision = ALLOCATE then
        s3_way := free_way;
        phase[free_way] := PENDING;
        way_line[free_way] := s2_line;
      else
        s3_way := hit_way;
      end;
    else
      s3_valid := false;
      undefine s3_allocate;
      undefine s3_way;
      undefine s3_slot;
      undefine s3_line;
    end;

    -- stage 1 into stage 2; the tags read this cycle miss this cycle's write
    if s2_valid & decision = STALL then
      -- held tags take every miss-table write, S2
      s2_held := true;
      if written then s2_tag[written_way] := written_line; end;
    elsif s1_advance then
      s2_valid := true;
      s2_held := false;
      s2_line := s1_line;
      s2_tag := old_table;
      if written then s2_tag[written_way] := written_line; end;
    else
      s2_valid := false;
      s2_held := false;
      undefine s2_line;
      undefine s2_tag;
    end;

    -- input queue presents the next gather
    if !s1_valid | s1_advance then
      if arrive then
        s1_valid := true;
        s1_line := l;
        in_flight := in_flight + 1;
      else
        s1_valid := false;
        undefine s1_line;
      end;
    end;
  end;
end;


invariant "a line is held by one way at a time"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & phase[w1] != FREE & phase[w2] != FREE) -> way_line[w1] != way_line[w2]
  endforall endforall;

invariant "miss table holds the line of every written way"
  forall w: Way do
    (phase[w] != FREE & !(s3_valid & s3_allocate & s3_way = w)) -> table[w] = way_line[w]
  endforall;

invariant "each slot is free or used once"
  forall s: Slot do
    used[s] = (owner[s] != WAY_COUNT | (s3_valid & s3_slot = s)) &
    !(owner[s] != WAY_COUNT & s3_valid & s3_slot = s)
  endforall;

invariant "every waiter is on exactly one list, its own"
  forall s: Slot do
    owner[s] != WAY_COUNT ->
      (list_position(owner[s], s) != SLOT_COUNT &
       forall w: Way do w != owner[s] -> list_position(w, s) = SLOT_COUNT endforall)
  endforall;

invariant "lists hold only their own waiters"
  forall w: Way do list_length(w) = owned_count(w) endforall;

invariant "every waiter waits on its own line"
  forall s: Slot do
    owner[s] != WAY_COUNT -> (bank_line[s] = way_line[owner[s]] & phase[owner[s]] != FREE)
  endforall;

invariant "only the draining way holds the line register"
  forall w: Way do
    (phase[w] = DRAINING) = (line_valid & line_way = w)
  endforall &
  (line_valid = walk_valid) &
  (line_valid -> line_data = way_line[line_way]);

invariant "requests follow the way state"
  forall w: Way do
    (phase[w] = FREE -> request[w] = NONE) &
    (request[w] != NONE -> request_line[w] = way_line[w]) &
    ((phase[w] = DRAINING) = (request[w] = LOADED)) &
    ((request[w] = STAGED) = (stage_valid & stage_way = w)) &
    (request[w] = FILLED -> fill_line[w] = request_line[w])
  endforall;

invariant "a staged line's way is pending and its line is that way's requested line"
  stage_valid ->
    (phase[stage_way] = PENDING & stage_line = request_line[stage_way]);

invariant "no gather lost or duplicated"
  in_flight = gathers_held();

liveness "every gather is delivered once inputs stop"
  !s1_valid & !s2_valid & !s3_valid & pair_count = 0 &
  forall w: Way do phase[w] = FREE endforall;
