-- ============================================================================
-- msc_pipe.m  Cycle model of the P1 to P5 pipeline and miss table
-- ============================================================================

const
  HEADS      : 2;
  LINES      : 4;
  BANKS      : 2;
  WAYS       : 2;
  ENTRIES    : 2;
  QUEUE      : 2;
  WB_SLOTS   : 2;
  ENTRY_KEEP : 0;
  BUDGET     : 3;

  -- Set by the build to break one rule on purpose (0 is the design)
  BUG        : 0;

type
  Head     : 0..HEADS-1;
  Line     : 0..LINES-1;
  Bank     : 0..BANKS-1;
  Way      : 0..WAYS-1;
  Entry    : 0..ENTRIES-1;
  Position : 0..QUEUE-1;

  -- streams 0 to 2 belong to head 0 (Req, RwD, BIRsp), 3 to 5 to head 1
  Stream   : 0..3*HEADS-1;
  Kind     : enum { K_REQ, K_RWD, K_BIRSP };

  Op : enum { RD_S, RD_A, WR, BIRSP, PASS };

  Action : enum { A_NEW_TAG, A_FILL, A_SERVE };

  Request : record
    op    : Op;
    line  : Line;
    entry : Entry;
  end;

  StreamReg : record
    valid  : boolean;
    flight : boolean;
    req    : Request;
  end;

  -- pipeline register; an internal pass carries the entry number
  Stage : record
    valid    : boolean;
    internal : boolean;
    stream   : Stream;
    entry    : Entry;
    req      : Request;
    alloc    : boolean;
    update   : boolean;
    action   : Action;
    way      : Way;
  end;

  TagWay : record
    valid   : boolean;
    line    : Line;
    pending : boolean;
    excl    : boolean;
    dirty   : boolean;
    sharer  : array [Head] of boolean;
    data    : Line;
  end;

  -- SNOOP: BIRsp due, VICTIM: new tag to write, FILL: DRAM read issued,
  -- FILLED: data back, REPLAY: requesters to serve
  Phase : enum { P_SNOOP, P_VICTIM, P_FILL, P_FILLED, P_REPLAY };

  Requester : record
    stream : Stream;
    op     : Op;
  end;

  MissEntry : record
    busy     : boolean;
    line     : Line;
    phase    : Phase;
    evicting : boolean;
    target   : Line;
    victim   : Way;
    reserved : boolean;
    flight   : boolean;
    waiting  : array [Head] of boolean;
    answered : array [Head] of boolean;
    count    : 0..QUEUE;
    queue    : array [Position] of Requester;
  end;

var
  source    : array [Stream] of StreamReg;
  stage     : array [1..3] of Stage;
  tag       : array [Bank] of array [Way] of TagWay;
  entry     : array [Entry] of MissEntry;
  wb_line   : array [0..WB_SLOTS-1] of Line;
  wb_count  : 0..WB_SLOTS;
  issued    : 0..BUDGET;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(a : Line) : Bank;
begin
  if a = LINES - 1 then
    return 1;
  end;
  return 0;
end;

function head_of(s : Stream) : Head;
begin
  return s / 3;
end;

function kind_of(s : Stream) : Kind;
begin
  if s % 3 = 0 then
    return K_REQ;
  elsif s % 3 = 1 then
    return K_RWD;
  end;
  return K_BIRSP;
end;

function stage_line(k : 1..3) : Line;
begin
  return stage[k].req.line;
end;

-- bank busy from the grant until the tag write
function bank_free(b : Bank) : boolean;
begin
  return !exists k : 1..2 do stage[k].valid & bank_of(stage_line(k)) = b end;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if !entry[e].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

-- grants that may open an entry and have not yet passed P3
function alloc_in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  for k : 1..2 do
    if stage[k].valid & stage[k].alloc & BUG != 3 then
      n := n + 1;
    end;
  end;
  return n;
end;

function wb_in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  for k : 1..2 do
    if stage[k].valid & stage[k].alloc then
      n := n + 1;
    end;
  end;
  return n;
end;

function wb_reserved() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entry[e].busy & entry[e].reserved then
      n := n + 1;
    end;
  end;
  return n;
end;

function hit(a : Line) : boolean;
begin
  return exists w : Way do tag[bank_of(a)][w].valid & tag[bank_of(a)][w].line = a end;
end;

function hit_way(a : Line) : Way;
begin
  for w : Way do
    if tag[bank_of(a)][w].valid & tag[bank_of(a)][w].line = a then
      return w;
    end;
  end;
  error "no hit";
end;

function entry_for(a : Line) : boolean;
begin
  return exists e : Entry do entry[e].busy & entry[e].line = a end;
end;

function entry_index(a : Line) : Entry;
begin
  for e : Entry do
    if entry[e].busy & entry[e].line = a then
      return e;
    end;
  end;
  error "no entry";
end;

function victim_busy(a : Line) : boolean;
begin
  return exists e : Entry do entry[e].busy & entry[e].evicting & entry[e].target = a end;
end;

function free_entry_index() : Entry;
begin
  for e : Entry do
    if !entry[e].busy then
      return e;
    end;
  end;
  error "miss table full at P3";
end;

function reserved_way(b : Bank; w : Way) : boolean;
begin
  return exists e : Entry do
    entry[e].busy & !isundefined(entry[e].victim) &
    bank_of(entry[e].line) = b & entry[e].victim = w
  end;
end;

function victim_ok(b : Bank; w : Way) : boolean;
begin
  if BUG = 4 then
    return true;
  end;
  return !tag[b][w].pending & !reserved_way(b, w) &
         !(tag[b][w].valid & entry_for(tag[b][w].line));
end;

function sharers(b : Bank; w : Way) : boolean;
begin
  return exists o : Head do tag[b][w].sharer[o] end;
end;

function rank(b : Bank; w : Way) : 0..3;
begin
  if !victim_ok(b, w) then
    return 3;
  elsif !tag[b][w].valid then
    return 0;
  elsif !sharers(b, w) then
    return 1;
  end;
  return 2;
end;

function victim_way(b : Bank) : Way;
var best : Way;
begin
  best := 0;
  for w : Way do
    if rank(b, w) < rank(b, best) then
      best := w;
    end;
  end;
  return best;
end;

function others_hold(b : Bank; w : Way; h : Head) : boolean;
begin
  return exists o : Head do o != h & tag[b][w].sharer[o] end;
end;

function other_owner(b : Bank; w : Way; h : Head) : boolean;
begin
  return tag[b][w].excl & !tag[b][w].sharer[h];
end;

function wants_pass(e : Entry) : boolean;
begin
  return entry[e].busy & !entry[e].flight &
         (entry[e].phase = P_SNOOP & !exists o : Head do entry[e].waiting[o] end |
          entry[e].phase = P_VICTIM | entry[e].phase = P_FILLED |
          entry[e].phase = P_REPLAY);
end;

function pass_line(e : Entry) : Line;
begin
  if entry[e].evicting then
    return entry[e].target;
  end;
  return entry[e].line;
end;

procedure open_entry(e : Entry; a : Line);
begin
  undefine entry[e];
  entry[e].busy := true;
  entry[e].line := a;
  entry[e].evicting := false;
  entry[e].reserved := false;
  entry[e].flight := false;
  entry[e].count := 0;
  for o : Head do
    entry[e].waiting[o] := false;
    entry[e].answered[o] := false;
  end;
end;

procedure enqueue(e : Entry; s : Stream; op : Op);
begin
  assert entry[e].count < QUEUE "entry queue overflow";
  entry[e].queue[entry[e].count].stream := s;
  entry[e].queue[entry[e].count].op := op;
  entry[e].count := entry[e].count + 1;
end;

procedure dequeue(e : Entry);
begin
  for i : Position do
    if i + 1 < entry[e].count then
      entry[e].queue[i] := entry[e].queue[i + 1];
    end;
  end;
  entry[e].count := entry[e].count - 1;
  undefine entry[e].queue[entry[e].count];
end;

procedure snoop(e : Entry; b : Bank; w : Way; h : Head; inv : boolean; all : boolean);
begin
  entry[e].phase := P_SNOOP;
  entry[e].target := tag[b][w].line;
  for o : Head do
    if (all | o != h) & tag[b][w].sharer[o] & (inv | tag[b][w].excl) then
      entry[e].waiting[o] := true;
      entry[e].answered[o] := false;
    end;
  end;
end;

-- a hit that needs no snoop can be served
function servable(b : Bank; w : Way; h : Head; op : Op) : boolean;
begin
  if op = RD_S then
    return !other_owner(b, w, h);
  end;
  return !others_hold(b, w, h);
end;

procedure grant_state(b : Bank; w : Way; h : Head; op : Op);
begin
  assert tag[b][w].valid & !tag[b][w].pending "served from a line not present";
  assert tag[b][w].data = tag[b][w].line "data of another line";
  tag[b][w].sharer[h] := true;
  if op = RD_A then
    tag[b][w].excl := true;
  end;
end;

-- ============================================================================
-- P3: compare, miss table, victim, pass or cancel
-- ============================================================================

-- true when the request passes P3
function p3_stream(k : 1..3) : boolean;
var s : Stream;
    h : Head;
    a : Line;
    b : Bank;
    w : Way;
    e : Entry;
begin
  s := stage[k].stream;
  h := head_of(s);
  a := stage[k].req.line;
  b := bank_of(a);

  if kind_of(s) = K_BIRSP then
    e := stage[k].req.entry;
    assert entry[e].busy & entry[e].phase = P_SNOOP & entry[e].waiting[h] "stray BIRsp";
    entry[e].waiting[h] := false;
    entry[e].answered[h] := false;
    stage[k].update := true;
    stage[k].way := hit_way(a);
    return true;
  end;

  if kind_of(s) = K_REQ then
    if entry_for(a) then
      e := entry_index(a);
      if entry[e].count = QUEUE then
        return false;
      end;
      enqueue(e, s, stage[k].req.op);
      return true;
    end;
    if victim_busy(a) then
      return false;
    end;
    if hit(a) then
      w := hit_way(a);
      if servable(b, w, h, stage[k].req.op) then
        stage[k].update := true;
        stage[k].way := w;
        return true;
      end;
      e := free_entry_index();
      open_entry(e, a);
      enqueue(e, s, stage[k].req.op);
      snoop(e, b, w, h, stage[k].req.op = RD_A, false);
      return true;
    end;
    w := victim_way(b);
    if !victim_ok(b, w) then
      return false;
    end;
    e := free_entry_index();
    open_entry(e, a);
    entry[e].victim := w;
    entry[e].phase := P_VICTIM;
    enqueue(e, s, stage[k].req.op);
    if tag[b][w].valid then
      entry[e].reserved := true;
      entry[e].evicting := true;
      entry[e].target := tag[b][w].line;
      if sharers(b, w) then
        snoop(e, b, w, h, true, true);
      end;
    end;
    return true;
  end;

  -- write from a host without a copy
  if entry_for(a) | victim_busy(a) then
    return false;
  end;
  if !hit(a) then
    assert wb_count < WB_SLOTS "write-back buffer full at P3";
    wb_line[wb_count] := a;
    wb_count := wb_count + 1;
    return true;
  end;
  w := hit_way(a);
  if other_owner(b, w, h) then
    e := free_entry_index();
    open_entry(e, a);
    snoop(e, b, w, h, true, false);
    return false;
  end;
  if others_hold(b, w, h) then
    e := free_entry_index();
    open_entry(e, a);
    snoop(e, b, w, h, true, false);
    enqueue(e, s, WR);
  end;
  stage[k].update := true;
  stage[k].way := w;
  return true;
end;

procedure p3_internal(k : 1..3);
var e : Entry;
    b : Bank;
    w : Way;
    r : Requester;
begin
  e := stage[k].entry;
  b := bank_of(entry[e].line);
  entry[e].flight := false;

  if entry[e].phase = P_SNOOP then
    assert !exists o : Head do entry[e].waiting[o] end "pass before every BIRsp";
    if entry[e].evicting then
      entry[e].phase := P_VICTIM;
    else
      entry[e].phase := P_REPLAY;
      undefine entry[e].target;
    end;
    return;
  end;

  if entry[e].phase = P_VICTIM then
    w := entry[e].victim;
    if tag[b][w].valid then
      assert !sharers(b, w) "victim still held by a host";
      if tag[b][w].dirty then
        assert wb_count < WB_SLOTS "write-back buffer full at P3";
        wb_line[wb_count] := tag[b][w].line;
        wb_count := wb_count + 1;
      end;
    end;
    entry[e].reserved := false;
    entry[e].evicting := false;
    undefine entry[e].target;
    stage[k].update := true;
    stage[k].action := A_NEW_TAG;
    stage[k].way := w;
    entry[e].phase := P_FILL;
    return;
  end;

  if entry[e].phase = P_FILLED then
    stage[k].update := true;
    stage[k].action := A_FILL;
    stage[k].way := entry[e].victim;
    entry[e].phase := P_REPLAY;
    return;
  end;

  -- replay of the oldest requester
  if entry[e].count = 0 then
    undefine entry[e];
    entry[e].busy := false;
    stage[k].update := false;
    return;
  end;
  r := entry[e].queue[0];
  if r.op = WR then
    dequeue(e);
    return;
  end;
  w := hit_way(entry[e].line);
  if servable(b, w, head_of(r.stream), r.op) then
    stage[k].update := true;
    stage[k].action := A_SERVE;
    stage[k].way := w;
    return;
  end;
  snoop(e, b, w, head_of(r.stream), r.op = RD_A, false);
end;

-- ============================================================================
-- P4: tag write of the decision taken in P3
-- ============================================================================

procedure p4(k : 1..3);
var a : Line;
    b : Bank;
    w : Way;
    e : Entry;
    h : Head;
    r : Requester;
begin
  if !stage[k].update then
    return;
  end;
  w := stage[k].way;

  if stage[k].internal then
    e := stage[k].entry;
    b := bank_of(entry[e].line);
    if stage[k].action = A_NEW_TAG then
      -- new tag, fill pending
      undefine tag[b][w];
      tag[b][w].valid := true;
      tag[b][w].line := entry[e].line;
      tag[b][w].pending := true;
      tag[b][w].excl := false;
      tag[b][w].dirty := false;
      for o : Head do
        tag[b][w].sharer[o] := false;
      end;
    elsif stage[k].action = A_FILL then
      -- fill pass, answers the oldest requester only
      assert tag[b][w].line = entry[e].line "fill into a way of another line";
      tag[b][w].pending := false;
      tag[b][w].data := entry[e].line;
      undefine entry[e].victim;
      r := entry[e].queue[0];
      grant_state(b, w, head_of(r.stream), r.op);
      dequeue(e);
    else
      r := entry[e].queue[0];
      grant_state(b, w, head_of(r.stream), r.op);
      dequeue(e);
    end;
    return;
  end;

  a := stage[k].req.line;
  b := bank_of(a);
  h := head_of(stage[k].stream);
  assert tag[b][w].valid & tag[b][w].line = a "tag changed between P2 and P4";
  if stage[k].req.op = BIRSP then
    if tag[b][w].excl then
      tag[b][w].dirty := true;
    end;
    tag[b][w].sharer[h] := false;
    tag[b][w].excl := false;
  elsif stage[k].req.op = WR then
    tag[b][w].dirty := true;
  else
    grant_state(b, w, h, stage[k].req.op);
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

function quiet() : boolean;
begin
  return (forall s : Stream do !source[s].valid end) &
         (forall k : 1..3 do !stage[k].valid end) &
         (forall e : Entry do !entry[e].busy end);
end;

procedure reset();
begin
  for s : Stream do
    undefine source[s];
    source[s].valid := false;
    source[s].flight := false;
  end;
  for k : 1..3 do
    undefine stage[k];
    stage[k].valid := false;
  end;
  for b : Bank do
    for w : Way do
      undefine tag[b][w];
      tag[b][w].valid := false;
      tag[b][w].pending := false;
    end;
  end;
  for e : Entry do
    undefine entry[e];
    entry[e].busy := false;
  end;
  undefine wb_line;
  wb_count := 0;
  issued := 0;
end;

startstate
begin
  reset();
end;

-- ============================================================================
-- Heads and DRAM
-- ============================================================================

-- a head waits for its request to be answered before sending the next
function outstanding(s : Stream) : boolean;
begin
  return source[s].valid |
         exists e : Entry do exists i : Position do
           entry[e].busy & i < entry[e].count & entry[e].queue[i].stream = s
         end end;
end;

ruleset h : Head; a : Line do

  rule "Req read shared arrives"
    !outstanding(3*h) & issued < BUDGET
  ==>
  begin
    issued := issued + 1;
    source[3*h].valid := true;
    source[3*h].flight := false;
    source[3*h].req.op := RD_S;
    source[3*h].req.line := a;
  end;

  rule "Req read exclusive arrives"
    !outstanding(3*h) & issued < BUDGET
  ==>
  begin
    issued := issued + 1;
    source[3*h].valid := true;
    source[3*h].flight := false;
    source[3*h].req.op := RD_A;
    source[3*h].req.line := a;
  end;

  -- writes come from head 0 only, to keep the state space small
  rule "RwD write arrives"
    h = 0 & !outstanding(3*h+1) & issued < BUDGET
  ==>
  begin
    issued := issued + 1;
    source[3*h+1].valid := true;
    source[3*h+1].flight := false;
    source[3*h+1].req.op := WR;
    source[3*h+1].req.line := a;
  end;

endruleset;

-- a snooped owner's write-back is folded into its BIRsp here
ruleset h : Head; e : Entry do

  rule "BIRsp arrives"
    !source[3*h+2].valid & entry[e].busy & entry[e].phase = P_SNOOP &
    entry[e].waiting[h] & !entry[e].answered[h]
  ==>
  begin
    entry[e].answered[h] := true;
    source[3*h+2].valid := true;
    source[3*h+2].flight := false;
    source[3*h+2].req.op := BIRSP;
    source[3*h+2].req.line := entry[e].target;
    source[3*h+2].req.entry := e;
  end;

endruleset;

ruleset e : Entry do

  rule "fill data returns"
    entry[e].busy & entry[e].phase = P_FILL &
    !exists i : 0..WB_SLOTS-1 do i < wb_count & wb_line[i] = entry[e].line end
  ==>
  begin
    entry[e].phase := P_FILLED;
  end;

endruleset;

-- a run is cut after BUDGET requests and starts again from reset, to keep
-- the state space small
rule "new run"
  quiet() & issued = BUDGET & wb_count = 0
==>
begin
  reset();
end;

rule "write-back leaves"
  wb_count > 0
==>
begin
  for i : 0..WB_SLOTS-1 do
    if i + 1 < wb_count then
      wb_line[i] := wb_line[i + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb_line[wb_count];
end;

-- ============================================================================
-- Clock edge: P4, P3, shift and the grant of P1
-- ============================================================================

procedure edge(grant : Stage);
var passed : boolean;
    s : Stream;
begin
  if stage[3].valid then
    p4(3);
  end;

  if stage[2].valid then
    if stage[2].internal then
      p3_internal(2);
    else
      s := stage[2].stream;
      passed := p3_stream(2);
      if passed then
        undefine source[s];
        source[s].valid := false;
        source[s].flight := false;
      else
        -- cancelled, the request stays in its P0 register
        source[s].flight := false;
        stage[2].update := false;
      end;
    end;
    if !stage[2].update then
      undefine stage[2].action;
      undefine stage[2].way;
    end;
  end;

  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := grant;
  for k : 1..3 do
    if !stage[k].valid then
      undefine stage[k];
      stage[k].valid := false;
    end;
  end;
end;

function eligible(s : Stream) : boolean;
begin
  return source[s].valid & !source[s].flight & bank_free(bank_of(source[s].req.line)) &
         (kind_of(s) = K_BIRSP |
          kind_of(s) = K_REQ & free_entries() > alloc_in_flight() + ENTRY_KEEP &
            wb_count + wb_reserved() + wb_in_flight() < WB_SLOTS |
          kind_of(s) = K_RWD & free_entries() > alloc_in_flight() &
            wb_count + wb_reserved() + wb_in_flight() < WB_SLOTS);
end;

function idle_stage() : Stage;
var g : Stage;
begin
  undefine g;
  g.valid := false;
  return g;
end;

-- the arbiter grants whenever some stream or entry can go
rule "edge without grant"
  !quiet() &
  !(exists s : Stream do eligible(s) end) &
  !(exists e : Entry do wants_pass(e) & bank_free(bank_of(entry[e].line)) end)
==>
begin
  edge(idle_stage());
end;

ruleset s : Stream do

  rule "edge, grant stream"
    eligible(s)
  ==>
  var g : Stage;
  begin
    undefine g;
    g.valid := true;
    g.internal := false;
    g.stream := s;
    g.req := source[s].req;
    g.alloc := kind_of(s) != K_BIRSP;
    g.update := false;
    source[s].flight := true;
    edge(g);
  end;

endruleset;

ruleset e : Entry do

  rule "edge, grant entry pass"
    wants_pass(e) & bank_free(bank_of(entry[e].line))
  ==>
  var g : Stage;
  begin
    undefine g;
    g.valid := true;
    g.internal := true;
    g.entry := e;
    g.req.op := PASS;
    g.req.line := entry[e].line;
    g.alloc := false;
    g.update := false;
    entry[e].flight := true;
    edge(g);
  end;

endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one request per bank from grant to tag write"
  forall b : Bank do
    forall i : 1..3 do forall j : 1..3 do
      i = j | !stage[i].valid | !stage[j].valid |
      bank_of(stage[i].req.line) != b | bank_of(stage[j].req.line) != b
    end end
  end;

invariant "one request per stream between P1 and P3"
  forall i : 1..2 do forall j : 1..2 do
    i = j | !stage[i].valid | !stage[j].valid | stage[i].internal | stage[j].internal |
    stage[i].stream != stage[j].stream
  end end;

invariant "no line in two ways"
  forall b : Bank do forall v : Way do forall w : Way do
    v = w | !tag[b][v].valid | !tag[b][w].valid | tag[b][v].line != tag[b][w].line
  end end end;

invariant "no way reserved twice"
  forall d : Entry do forall e : Entry do
    d = e | !entry[d].busy | !entry[e].busy |
    isundefined(entry[d].victim) | isundefined(entry[e].victim) |
    bank_of(entry[d].line) != bank_of(entry[e].line) | entry[d].victim != entry[e].victim
  end end;

invariant "data belongs to its tag"
  forall b : Bank do forall w : Way do
    !tag[b][w].valid | tag[b][w].pending | tag[b][w].data = tag[b][w].line
  end end;

invariant "one entry per line"
  forall d : Entry do forall e : Entry do
    d = e | !entry[d].busy | !entry[e].busy | entry[d].line != entry[e].line
  end end;

liveness "every request passes"
  quiet();
