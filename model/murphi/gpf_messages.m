-- miss merge and completion counting, message level
--
-- One lane with one miss-table set, one slice merger, the distributor and
-- the completion tracker.  Every lane step is atomic here; the cycle-level
-- hazards of the lane are the subject of gpf_lane_pipeline.m.  Not modelled:
-- AXI errors and the error flag, chunking over slices, the output credit, the
-- tracker's read-modify-write pipeline and more than one merger.

const
  TAG_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  GATHER_COUNT: 3;
  DEGREE_MAX: 2;
  FRONTIER_MAX: 2;
  -- stands for the 16-bit source counters, so that the overflow stall is reached
  COUNTER_MAX: 1;

type
  Tag: 0..TAG_COUNT-1;
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  Gather: scalarset(GATHER_COUNT);
  Count: 0..COUNTER_MAX;
  Total: 0..FRONTIER_MAX;
  Degree: 0..DEGREE_MAX;
  QueueIndex: 0..GATHER_COUNT-1;
  QueueLength: 0..GATHER_COUNT;
  Source: enum { DISTRIBUTOR, MERGER };

  FrontierPhase: enum { IDLE, OPEN, CLOSED };
  GatherPhase: enum { UNUSED, QUEUED, WAITING };
  WayPhase: enum { FREE, PENDING, FILLED, DRAINING };

  GatherRecord: record
    phase: GatherPhase;
    tag: Tag;
    line: Line;
    way: Way;
  end;

  WayRecord: record
    phase: WayPhase;
    line: Line;
    fill: Line;
    waiters: array [QueueIndex] of Gather;
    length: QueueLength;
  end;

  Delta: record
    valid: boolean;
    tag: Tag;
    count: Total;
    last: boolean;
  end;

  Entry: record
    issued: Total;
    delivered: Total;
    last: boolean;
    done: boolean;
  end;

var
  -- frontier source
  frontier: array [Tag] of FrontierPhase;
  sent: array [Tag] of Total;

  -- distributor
  vertex_valid: boolean;
  vertex_tag: Tag;
  vertex_left: Degree;
  vertex_last: boolean;
  issued_counter: array [Tag] of Count;
  last_pending: array [Tag] of boolean;
  issued_pointer: Tag;

  -- lane
  gather: array [Gather] of GatherRecord;
  lane_queue: array [QueueIndex] of Gather;
  lane_length: QueueLength;
  way: array [Way] of WayRecord;
  line_valid: boolean;
  line_way: Way;
  line_data: Line;

  -- memory: one request per pending way, answered in any order
  request_valid: array [Way] of boolean;
  request_line: array [Way] of Line;

  -- merger
  delivered_counter: array [Tag] of Count;
  delivered_pointer: Tag;

  -- tracker
  entry: array [Tag] of Entry;
  service_pointer: Source;
  done_queue: array [Tag] of Tag;
  done_length: 0..TAG_COUNT;

  -- progress bounds of the two round-robin arbiters
  issued_wait: array [Tag] of 0..TAG_COUNT;
  delivered_wait: array [Tag] of 0..TAG_COUNT;
  service_wait: array [Source] of 0..2;


function in_flight(t: Tag): Total;
var n: Total;
begin
  n := 0;
  for g: Gather do
    if gather[g].phase != UNUSED & gather[g].tag = t then n := n + 1; end;
  end;
  return n;
end;

function vertex_gathers(t: Tag): Total;
begin
  if vertex_valid & vertex_tag = t then return vertex_left; end;
  return 0;
end;

function match_exists(l: Line): boolean;
begin
  return exists w: Way do way[w].phase != FREE & way[w].line = l endexists;
end;

function draining_match(l: Line): boolean;
begin
  return exists w: Way do way[w].phase = DRAINING & way[w].line = l endexists;
end;

procedure finish_vertex();
begin
  if vertex_last then last_pending[vertex_tag] := true; end;
  vertex_valid := false;
  undefine vertex_tag;
  undefine vertex_left;
  undefine vertex_last;
end;

procedure free_way(w: Way);
begin
  way[w].phase := FREE;
  undefine way[w].line;
  undefine way[w].fill;
  undefine way[w].waiters;
  way[w].length := 0;
end;

-- pair or delivered-without-pair to the merger
procedure deliver(g: Gather; data: Line);
begin
  if gather[g].phase = UNUSED then error "a waiter was delivered twice"; end;
  if data != gather[g].line then error "a waiter got another line's data"; end;
  if delivered_counter[gather[g].tag] = COUNTER_MAX then
    error "delivery with a full delivered counter";
  end;
  delivered_counter[gather[g].tag] := delivered_counter[gather[g].tag] + 1;
  gather[g].phase := UNUSED;
  undefine gather[g].tag;
  undefine gather[g].line;
  undefine gather[g].way;
end;

procedure pop_lane_queue();
begin
  for i: QueueIndex do
    if i + 1 < lane_length then
      lane_queue[i] := lane_queue[i + 1];
    end;
  end;
  lane_length := lane_length - 1;
  undefine lane_queue[lane_length];
end;

-- tracker update, one delta a service
procedure receive_delta(source: Source; d: Delta);
var t: Tag;
begin
  t := d.tag;
  cover "last flag without a count" d.last & d.count = 0;
  cover "delivered before issued arrives" source = MERGER & entry[t].issued < entry[t].delivered + d.count;
  if frontier[t] = IDLE then error "delta for a tag that is not in flight"; end;
  if entry[t].done then error "delta for a frontier already done"; end;
  if source = DISTRIBUTOR then
    if entry[t].last then error "issued delta after the last flag"; end;
    if entry[t].issued + d.count > FRONTIER_MAX then error "issued overflow"; end;
    entry[t].issued := entry[t].issued + d.count;
    entry[t].last := d.last;
  else
    if d.last then error "last flag from the merger"; end;
    if d.count = 0 then error "empty delivered delta"; end;
    if entry[t].delivered + d.count > FRONTIER_MAX then error "delivered overflow"; end;
    entry[t].delivered := entry[t].delivered + d.count;
  end;

  if entry[t].last & entry[t].delivered = entry[t].issued then
    if in_flight(t) != 0 then error "done while a gather is still in flight"; end;
    if issued_counter[t] != 0 | last_pending[t] then error "done with issued count outstanding"; end;
    if delivered_counter[t] != 0 then error "done with delivered count outstanding"; end;
    if vertex_valid & vertex_tag = t then error "done while a vertex is being issued"; end;
    entry[t].done := true;
    done_queue[done_length] := t;
    done_length := done_length + 1;
  end;
end;


startstate
begin
  for t: Tag do
    frontier[t] := IDLE;
    sent[t] := 0;
    issued_counter[t] := 0;
    last_pending[t] := false;
    delivered_counter[t] := 0;
    entry[t].issued := 0;
    entry[t].delivered := 0;
    entry[t].last := false;
    entry[t].done := false;
    issued_wait[t] := 0;
    delivered_wait[t] := 0;
  end;
  vertex_valid := false;
  undefine vertex_tag;
  undefine vertex_left;
  undefine vertex_last;
  issued_pointer := 0;
  for g: Gather do
    gather[g].phase := UNUSED;
    undefine gather[g].tag;
    undefine gather[g].line;
    undefine gather[g].way;
  end;
  undefine lane_queue;
  lane_length := 0;
  for w: Way do
    free_way(w);
    request_valid[w] := false;
    undefine request_line[w];
  end;
  line_valid := false;
  undefine line_way;
  undefine line_data;
  delivered_pointer := 0;
  service_pointer := DISTRIBUTOR;
  undefine done_queue;
  done_length := 0;
  for s: Source do service_wait[s] := 0; end;
end;


-- frontier source: a vertex of a tag that is idle or open
ruleset t: Tag; d: Degree; last: boolean do
  rule "vertex accepted"
    !vertex_valid & frontier[t] != CLOSED & sent[t] + d <= FRONTIER_MAX
  ==>
  begin
    frontier[t] := (last ? CLOSED : OPEN);
    sent[t] := sent[t] + d;
    vertex_valid := true;
    vertex_tag := t;
    vertex_left := d;
    vertex_last := last;
    if d = 0 then finish_vertex(); end;
  end;
end;


-- distributor: one gather a step, counted before it leaves
ruleset g: Gather; l: Line do
  rule "gather issued"
    vertex_valid & vertex_left > 0 & issued_counter[vertex_tag] < COUNTER_MAX &
    gather[g].phase = UNUSED
  ==>
  begin
    issued_counter[vertex_tag] := issued_counter[vertex_tag] + 1;
    gather[g].phase := QUEUED;
    gather[g].tag := vertex_tag;
    gather[g].line := l;
    lane_queue[lane_length] := g;
    lane_length := lane_length + 1;
    vertex_left := vertex_left - 1;
    if vertex_left = 0 then finish_vertex(); end;
  end;
end;

-- lane lookup of the gather at the head of its queue
rule "lookup"
  lane_length > 0 &
  (match_exists(gather[lane_queue[0]].line) | exists w: Way do way[w].phase = FREE endexists) &
  (draining_match(gather[lane_queue[0]].line) ->
     delivered_counter[gather[lane_queue[0]].tag] < COUNTER_MAX)
==>
var g: Gather; hit: boolean; target: Way; data: Line;
begin
  g := lane_queue[0];
  if gather[g].phase != QUEUED then error "lookup of a gather that is not queued"; end;
  hit := false;
  for w: Way do
    if way[w].phase != FREE & way[w].line = gather[g].line then
      if hit then error "line held by two ways"; end;
      hit := true;
      target := w;
    end;
  end;

  cover "merge onto a filled line" hit & way[target].phase = FILLED;
  cover "draining hit" hit & way[target].phase = DRAINING;

  if hit & way[target].phase = DRAINING then
    -- draining hit, word from the line register
    if !line_valid | line_way != target then error "draining way without the line register"; end;
    pop_lane_queue();
    data := line_data;
    deliver(g, data);
  elsif hit then
    -- merge onto the pending line
    pop_lane_queue();
    if way[target].length = GATHER_COUNT then error "waiter list overflow"; end;
    for i := GATHER_COUNT - 1 to 1 by -1 do
      if i <= way[target].length then way[target].waiters[i] := way[target].waiters[i - 1]; end;
    end;
    way[target].waiters[0] := g;
    way[target].length := way[target].length + 1;
    gather[g].phase := WAITING;
    gather[g].way := target;
  else
    -- allocate the lowest free way and send its miss request
    target := 0;
    while way[target].phase != FREE do target := target + 1; end;
    if request_valid[target] then error "miss request for a way with a request outstanding"; end;
    pop_lane_queue();
    way[target].phase := PENDING;
    way[target].line := gather[g].line;
    way[target].waiters[0] := g;
    way[target].length := 1;
    gather[g].phase := WAITING;
    gather[g].way := target;
    request_valid[target] := true;
    request_line[target] := gather[g].line;
  end;
end;

-- property lines return in any order
ruleset w: Way do
  rule "fill"
    request_valid[w]
  ==>
  begin
    if way[w].phase != PENDING then error "fill for a way that is not pending"; end;
    way[w].phase := FILLED;
    way[w].fill := request_line[w];
    request_valid[w] := false;
    undefine request_line[w];
  end;

  rule "drain start"
    way[w].phase = FILLED & !line_valid
  ==>
  begin
    if way[w].length = 0 then error "drain of a line without waiters"; end;
    way[w].phase := DRAINING;
    line_valid := true;
    line_way := w;
    line_data := way[w].fill;
    undefine way[w].fill;
  end;
end;

-- walk one waiter from the head, then free the way after the last one
rule "walk"
  line_valid & delivered_counter[gather[way[line_way].waiters[0]].tag] < COUNTER_MAX
==>
var w: Way; g: Gather;
begin
  w := line_way;
  if way[w].phase != DRAINING then error "walk of a way that is not draining"; end;
  g := way[w].waiters[0];
  if gather[g].phase != WAITING | gather[g].way != w then error "walked a waiter of another list"; end;
  deliver(g, line_data);
  for i: QueueIndex do
    if i + 1 < way[w].length then way[w].waiters[i] := way[w].waiters[i + 1]; end;
  end;
  way[w].length := way[w].length - 1;
  undefine way[w].waiters[way[w].length];
  if way[w].length = 0 then
    free_way(w);
    line_valid := false;
    undefine line_way;
    undefine line_data;
  end;
end;


-- each source offers one counter, round robin over the tags; the last flag
-- rides on a delta even when the last vertices add nothing
function issued_offered(): boolean;
begin
  return exists t: Tag do issued_counter[t] > 0 | last_pending[t] endexists;
end;

function delivered_offered(): boolean;
begin
  return exists t: Tag do delivered_counter[t] > 0 endexists;
end;

procedure take_issued(var d: Delta);
var t: Tag;
begin
  t := issued_pointer;
  while issued_counter[t] = 0 & !last_pending[t] do t := (t + 1) % TAG_COUNT; end;
  for u: Tag do
    if u != t & (issued_counter[u] > 0 | last_pending[u]) then
      issued_wait[u] := issued_wait[u] + 1;
      if issued_wait[u] >= TAG_COUNT then error "issued counter passed over too often"; end;
    end;
  end;
  issued_wait[t] := 0;
  d.valid := true;
  d.tag := t;
  d.count := issued_counter[t];
  d.last := last_pending[t];
  issued_counter[t] := 0;
  last_pending[t] := false;
  issued_pointer := (t + 1) % TAG_COUNT;
end;

procedure take_delivered(var d: Delta);
var t: Tag;
begin
  t := delivered_pointer;
  while delivered_counter[t] = 0 do t := (t + 1) % TAG_COUNT; end;
  for u: Tag do
    if u != t & delivered_counter[u] > 0 then
      delivered_wait[u] := delivered_wait[u] + 1;
      if delivered_wait[u] >= TAG_COUNT then error "delivered counter passed over too often"; end;
    end;
  end;
  delivered_wait[t] := 0;
  d.valid := true;
  d.tag := t;
  d.count := delivered_counter[t];
  d.last := false;
  delivered_counter[t] := 0;
  delivered_pointer := (t + 1) % TAG_COUNT;
end;

-- tracker: sources served round robin
rule "tracker service"
  issued_offered() | delivered_offered()
==>
var s: Source; d: Delta;
begin
  s := service_pointer;
  if s = DISTRIBUTOR & !issued_offered() then s := MERGER; end;
  if s = MERGER & !delivered_offered() then s := DISTRIBUTOR; end;
  if s = DISTRIBUTOR then
    if delivered_offered() then
      service_wait[MERGER] := service_wait[MERGER] + 1;
      if service_wait[MERGER] > 1 then error "merger passed over twice"; end;
    end;
    service_wait[DISTRIBUTOR] := 0;
    take_issued(d);
    receive_delta(DISTRIBUTOR, d);
    service_pointer := MERGER;
  else
    if issued_offered() then
      service_wait[DISTRIBUTOR] := service_wait[DISTRIBUTOR] + 1;
      if service_wait[DISTRIBUTOR] > 1 then error "distributor passed over twice"; end;
    end;
    service_wait[MERGER] := 0;
    take_delivered(d);
    receive_delta(MERGER, d);
    service_pointer := DISTRIBUTOR;
  end;
end;

-- frontier done transfer; the tag may be reused after it
rule "frontier done"
  done_length > 0
==>
var t: Tag;
begin
  t := done_queue[0];
  if !entry[t].done | frontier[t] != CLOSED then error "done transfer for a frontier not done"; end;
  if sent[t] != entry[t].issued then error "done count differs from the gathers sent"; end;
  for i: 0..TAG_COUNT-1 do
    if i + 1 < done_length then done_queue[i] := done_queue[i + 1]; end;
  end;
  done_length := done_length - 1;
  undefine done_queue[done_length];
  entry[t].issued := 0;
  entry[t].delivered := 0;
  entry[t].last := false;
  entry[t].done := false;
  frontier[t] := IDLE;
  sent[t] := 0;
end;


invariant "a line is held by one way at a time"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & way[w1].phase != FREE & way[w2].phase != FREE) -> way[w1].line != way[w2].line
  endforall endforall;

invariant "every waiter is on the list of its own line"
  forall w: Way do forall i: QueueIndex do
    i < way[w].length ->
      (gather[way[w].waiters[i]].phase = WAITING & gather[way[w].waiters[i]].way = w &
       gather[way[w].waiters[i]].line = way[w].line)
  endforall endforall;

invariant "every gather in flight is in exactly one place"
  forall g: Gather do
    gather[g].phase = UNUSED |
    (exists i: QueueIndex do i < lane_length & lane_queue[i] = g endexists ? 1 : 0) +
    (exists w: Way do exists i: QueueIndex do
       i < way[w].length & way[w].waiters[i] = g endexists endexists ? 1 : 0) = 1
  endforall;

invariant "no list holds a gather twice"
  forall w: Way do forall i: QueueIndex do forall j: QueueIndex do
    (i < j & j < way[w].length) -> way[w].waiters[i] != way[w].waiters[j]
  endforall endforall endforall;

invariant "pending ways have their request or their fill"
  forall w: Way do
    (way[w].phase = PENDING -> request_valid[w] & request_line[w] = way[w].line) &
    (way[w].phase = FILLED -> !request_valid[w] & way[w].fill = way[w].line) &
    (way[w].phase = FREE -> !request_valid[w] & way[w].length = 0) &
    (way[w].phase != FREE -> way[w].length > 0)
  endforall;

invariant "gathers are conserved per tag"
  forall t: Tag do
    entry[t].issued + issued_counter[t] + vertex_gathers(t)
      = sent[t] &
    entry[t].delivered + delivered_counter[t] + in_flight(t)
      = entry[t].issued + issued_counter[t]
  endforall;

invariant "delivered never exceeds issued"
  forall t: Tag do
    entry[t].delivered <= entry[t].issued + issued_counter[t] &
    (entry[t].last -> entry[t].delivered <= entry[t].issued)
  endforall;

invariant "done only when every gather is delivered"
  forall t: Tag do
    entry[t].done -> (in_flight(t) = 0 & entry[t].delivered = sent[t] & entry[t].issued = sent[t])
  endforall;

cover "lookup waits with both ways busy"
  lane_length > 0 & !match_exists(gather[lane_queue[0]].line) &
  forall w: Way do way[w].phase != FREE endforall;

cover "second way filled first"
  way[1].phase = FILLED & way[0].phase = PENDING;

cover "walk waits on a full delivered counter"
  line_valid & delivered_counter[gather[way[line_way].waiters[0]].tag] = COUNTER_MAX;

cover "one frontier done while the other counts"
  done_length = 1 & frontier[1 - done_queue[0]] != IDLE;

liveness "every frontier completes" forall t: Tag do frontier[t] = IDLE endforall;
