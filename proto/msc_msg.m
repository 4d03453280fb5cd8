-- ============================================================================
-- msc_msg.m  Message-level coherence model of one slice
-- ============================================================================

const
  HEADS        : 2;
  LINES        : 3;
  WAYS         : 2;
  ENTRIES      : 2;
  QUEUE        : 2;
  DEPTH        : 3;
  REQ_DEPTH    : 2;
  NDR_DEPTH    : 3;
  BISNP_DEPTH  : 2;
  BIRSP_DEPTH  : 2;
  WB_SLOTS     : 1;
  ENTRY_KEEP   : 1;

  -- Set by the build to break one rule on purpose (0 is the design)
  BUG          : 0;

type
  Head     : scalarset(HEADS);
  Line     : scalarset(LINES);
  Way      : 0..WAYS-1;
  Entry    : 0..ENTRIES-1;
  -- data is one bit per copy: 1 while the copy holds the last write
  Value    : 0..1;
  Slot     : 0..DEPTH-1;
  Count    : 0..DEPTH;
  Position : 0..QUEUE-1;

  -- RD_S, RD_A, RD_I: MemRd with meta S, A, I
  -- INV: MemInv meta A, CLN_EVCT: MemClnEvct, CONFLICT: BIConflict
  -- WR: MemWr from a host without a copy, WB_EVICT: MemWr of a modified line
  Op : enum { RD_S, RD_A, RD_I, INV, CLN_EVCT, CONFLICT, WR, WB_EVICT,
              WB_SNOOP, BIRSP_I, BIRSP_S, CMP, CMP_S, CMP_E, CONFLICT_ACK,
              SNP_DATA, SNP_INV };

  -- NDR classes: completion of the host's request, of its snoop write-back,
  -- or the answer to its BIConflict
  Class : enum { C_REQ, C_WB, C_ACK };

  Message : record
    op    : Op;
    line  : Line;
    value : Value;
    keep  : boolean;
    entry : Entry;
    class : Class;
  end;

  Queue : record
    count : Count;
    slot  : array [Slot] of Message;
  end;

  HostState  : enum { H_I, H_S, H_E, H_M };
  SnoopPhase : enum { S_IDLE, S_CONFLICT, S_AFTER, S_WB };

  Copy : record
    state : HostState;
    data  : Value;
  end;

  Pending : record
    active   : boolean;
    op       : Op;
    line     : Line;
    got_cmp  : boolean;
    got_data : boolean;
    data     : Value;
  end;

  Host : record
    copy    : array [Line] of Copy;
    pending : Pending;
    phase   : SnoopPhase;
  end;

  TagWay : record
    valid   : boolean;
    line    : Line;
    dirty   : boolean;
    pending : boolean;
    excl    : boolean;
    sharer  : array [Head] of boolean;
    data    : Value;
  end;

  Requester : record
    head  : Head;
    op    : Op;
  end;

  EntryPhase : enum { E_SNOOP, E_VICTIM, E_FILL, E_REPLAY };

  MissEntry : record
    busy     : boolean;
    line     : Line;
    phase    : EntryPhase;
    evicting : boolean;
    target   : Line;
    victim   : Way;
    wb_slot  : boolean;
    waiting  : array [Head] of boolean;
    count    : 0..QUEUE;
    queue    : array [Position] of Requester;
  end;

  WbEntry : record
    line  : Line;
    value : Value;
  end;

var
  host         : array [Head] of Host;
  req          : array [Head] of Queue;
  rwd          : array [Head] of Queue;
  wbs          : array [Head] of Queue;
  birsp        : array [Head] of Queue;
  ndr          : array [Head] of Queue;
  drs          : array [Head] of Queue;
  bisnp        : array [Head] of Queue;
  ndr_reserved : array [Head] of Count;
  drs_reserved : array [Head] of Count;
  tag          : array [Way] of TagWay;
  entry        : array [Entry] of MissEntry;
  wb_buffer    : array [0..WB_SLOTS-1] of WbEntry;
  wb_count     : 0..WB_SLOTS;
  wb_reserved  : 0..WB_SLOTS;
  memory       : array [Line] of Value;

-- ============================================================================
-- Queues
-- ============================================================================

procedure push(var q : Queue; capacity : Count; m : Message);
begin
  assert q.count < capacity "queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  assert q.count > 0 "pop of an empty queue";
  for i : Slot do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

function message(op : Op; line : Line) : Message;
var m : Message;
begin
  undefine m;
  m.op := op;
  m.line := line;
  return m;
end;

procedure send_ndr(h : Head; op : Op; class : Class);
var m : Message;
begin
  undefine m;
  m.op := op;
  m.class := class;
  push(ndr[h], NDR_DEPTH, m);
end;

-- ============================================================================
-- Slice state helpers
-- ============================================================================

function ndr_free(h : Head) : 0..NDR_DEPTH;
begin
  return NDR_DEPTH - ndr[h].count - ndr_reserved[h];
end;

function drs_free(h : Head) : 0..1;
begin
  if drs[h].count + drs_reserved[h] = 0 then
    return 1;
  end;
  return 0;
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

function is_read(op : Op) : boolean;
begin
  return op = RD_S | op = RD_A | op = RD_I;
end;

function resident(a : Line) : boolean;
begin
  return exists w : Way do tag[w].valid & tag[w].line = a end;
end;

function way_of(a : Line) : Way;
begin
  for w : Way do
    if tag[w].valid & tag[w].line = a then
      return w;
    end;
  end;
  error "way_of: line not resident";
end;

-- entry that serves the line itself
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
  error "entry_index: no entry";
end;

-- line chosen as a victim and still in the tag array
function victim_busy(a : Line) : boolean;
begin
  return exists e : Entry do
    entry[e].busy & entry[e].evicting & entry[e].target = a
  end;
end;

function others_hold(w : Way; h : Head) : boolean;
begin
  return exists o : Head do o != h & tag[w].sharer[o] end;
end;

function other_owner(w : Way; h : Head) : boolean;
begin
  return tag[w].excl & !tag[w].sharer[h];
end;

function sharers(w : Way) : boolean;
begin
  return exists o : Head do tag[w].sharer[o] end;
end;

function wb_has(a : Line) : boolean;
begin
  return exists i : 0..WB_SLOTS-1 do i < wb_count & wb_buffer[i].line = a end;
end;

-- what a read of DRAM would return once the buffer has drained
function dram_value(a : Line) : Value;
var v : Value;
begin
  v := memory[a];
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_buffer[i].line = a then
      v := wb_buffer[i].value;
    end;
  end;
  return v;
end;

procedure wb_push(a : Line; v : Value);
begin
  assert wb_count < WB_SLOTS "write-back buffer overflow";
  wb_buffer[wb_count].line := a;
  wb_buffer[wb_count].value := v;
  wb_count := wb_count + 1;
end;

-- a write to the line turns every other copy stale
procedure stale(a : Line);
begin
  for h : Head do
    if host[h].copy[a].state != H_I then
      host[h].copy[a].data := 0;
    end;
    if host[h].pending.active & host[h].pending.line = a & host[h].pending.got_data then
      host[h].pending.data := 0;
    end;
    if drs[h].count > 0 & host[h].pending.line = a then
      drs[h].slot[0].value := 0;
    end;
    for i : Slot do
      if i < wbs[h].count & wbs[h].slot[i].line = a then
        wbs[h].slot[i].value := 0;
      end;
      if i < rwd[h].count & rwd[h].slot[i].line = a & rwd[h].slot[i].op = WB_EVICT then
        rwd[h].slot[i].value := 0;
      end;
    end;
  end;
  for w : Way do
    if tag[w].valid & tag[w].line = a & !tag[w].pending then
      tag[w].data := 0;
    end;
  end;
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_buffer[i].line = a then
      wb_buffer[i].value := 0;
    end;
  end;
  memory[a] := 0;
end;

-- ============================================================================
-- Serving a request from a resident line
-- ============================================================================

procedure respond(h : Head; op : Op; w : Way);
var m : Message;
begin
  if is_read(op) then
    assert tag[w].data = 1 "read returns stale data";
    undefine m;
    m.op := CMP;
    m.value := tag[w].data;
    drs_reserved[h] := drs_reserved[h] - 1;
    push(drs[h], 1, m);
  end;
  ndr_reserved[h] := ndr_reserved[h] - 1;
  if op = RD_S then
    send_ndr(h, CMP_S, C_REQ);
  elsif op = RD_A | op = INV then
    send_ndr(h, CMP_E, C_REQ);
  else
    send_ndr(h, CMP, C_REQ);
  end;
end;

procedure snoop(e : Entry; w : Way; op : Op; except : Head; all : boolean);
var m : Message;
begin
  entry[e].phase := E_SNOOP;
  entry[e].target := tag[w].line;
  for o : Head do
    if (all | o != except) & tag[w].sharer[o] & (op = SNP_INV | tag[w].excl) then
      undefine m;
      m.op := op;
      m.line := tag[w].line;
      m.entry := e;
      push(bisnp[o], BISNP_DEPTH, m);
      entry[e].waiting[o] := true;
    end;
  end;
end;

-- true when served, false when entry e was set to snoop
function serve(h : Head; op : Op; w : Way; e : Entry) : boolean;
begin
  assert tag[w].valid & !tag[w].pending "serve from a line not present";
  if op = RD_S | op = RD_I then
    if other_owner(w, h) then
      snoop(e, w, SNP_DATA, h, false);
      return false;
    end;
    if op = RD_S then
      tag[w].sharer[h] := true;
    end;
  elsif op = RD_A | op = INV then
    if others_hold(w, h) then
      snoop(e, w, SNP_INV, h, false);
      return false;
    end;
    tag[w].sharer[h] := true;
    tag[w].excl := true;
  end;
  respond(h, op, w);
  return true;
end;

procedure free_entry(e : Entry);
begin
  undefine entry[e];
  entry[e].busy := false;
end;

procedure open_entry(e : Entry; a : Line);
begin
  undefine entry[e];
  entry[e].busy := true;
  entry[e].line := a;
  entry[e].evicting := false;
  entry[e].wb_slot := false;
  entry[e].count := 0;
  for o : Head do
    entry[e].waiting[o] := false;
  end;
end;

procedure enqueue(e : Entry; h : Head; op : Op);
begin
  assert entry[e].count < QUEUE "entry queue overflow";
  entry[e].queue[entry[e].count].head := h;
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

function free_entry_index() : Entry;
begin
  for e : Entry do
    if !entry[e].busy then
      return e;
    end;
  end;
  error "no free entry";
end;

-- victim order: invalid, then unshared, then any way not reserved
function victim_ok(w : Way) : boolean;
begin
  return !tag[w].pending & !(tag[w].valid & entry_for(tag[w].line)) &
         !(exists e : Entry do
             entry[e].busy & !isundefined(entry[e].victim) & entry[e].victim = w
           end);
end;

function victim_rank(w : Way) : 0..3;
begin
  if !victim_ok(w) then
    return 3;
  elsif !tag[w].valid then
    return 0;
  elsif !sharers(w) then
    return 1;
  end;
  return 2;
end;

function victim_way() : Way;
var best : Way;
begin
  best := 0;
  for w : Way do
    if victim_rank(w) < victim_rank(best) then
      best := w;
    end;
  end;
  return best;
end;

-- ============================================================================
-- Processing one message from a head's stream
-- ============================================================================

-- true when the request leaves its stream
function take_request(h : Head; m : Message) : boolean;
var e : Entry;
    w : Way;
    served : boolean;
begin
  if m.op = CLN_EVCT then
    if resident(m.line) then
      w := way_of(m.line);
      if tag[w].sharer[h] then
        tag[w].sharer[h] := false;
        tag[w].excl := false;
      end;
    end;
    send_ndr(h, CMP, C_REQ);
    return true;
  end;

  -- merge into the line's own entry
  if entry_for(m.line) then
    e := entry_index(m.line);
    if entry[e].count = QUEUE then
      return false;
    end;
    ndr_reserved[h] := ndr_reserved[h] + 1;
    if is_read(m.op) then
      drs_reserved[h] := drs_reserved[h] + 1;
    end;
    enqueue(e, h, m.op);
    return true;
  end;

  if victim_busy(m.line) then
    return false;
  end;

  -- hit
  if resident(m.line) then
    w := way_of(m.line);
    ndr_reserved[h] := ndr_reserved[h] + 1;
    if is_read(m.op) then
      drs_reserved[h] := drs_reserved[h] + 1;
    end;
    if (m.op = RD_S | m.op = RD_I) & !other_owner(w, h) |
       (m.op = RD_A | m.op = INV) & !others_hold(w, h) then
      served := serve(h, m.op, w, 0);
      assert served "hit not served";
      return true;
    end;
    if free_entries() <= ENTRY_KEEP then
      ndr_reserved[h] := ndr_reserved[h] - 1;
      if is_read(m.op) then
        drs_reserved[h] := drs_reserved[h] - 1;
      end;
      return false;
    end;
    e := free_entry_index();
    open_entry(e, m.line);
    enqueue(e, h, m.op);
    served := serve(h, m.op, w, e);
    assert !served "snoop expected";
    return true;
  end;

  -- miss
  if free_entries() <= ENTRY_KEEP then
    return false;
  end;
  w := victim_way();
  if !victim_ok(w) then
    return false;
  end;
  if tag[w].valid & wb_count + wb_reserved = WB_SLOTS then
    return false;
  end;
  e := free_entry_index();
  open_entry(e, m.line);
  entry[e].victim := w;
  entry[e].phase := E_VICTIM;
  if tag[w].valid then
    wb_reserved := wb_reserved + 1;
    entry[e].wb_slot := true;
    entry[e].evicting := true;
    entry[e].target := tag[w].line;
    if sharers(w) then
      snoop(e, w, SNP_INV, h, true);
    end;
  end;
  ndr_reserved[h] := ndr_reserved[h] + 1;
  if is_read(m.op) then
    drs_reserved[h] := drs_reserved[h] + 1;
  end;
  enqueue(e, h, m.op);
  return true;
end;

-- owner's write-back, from either write stream
procedure owner_write(h : Head; m : Message);
var w : Way;
begin
  w := way_of(m.line);
  tag[w].data := m.value;
  tag[w].dirty := true;
  tag[w].excl := false;
  tag[w].sharer[h] := m.keep;
end;

function owner_of(h : Head; a : Line) : boolean;
var w : Way;
begin
  if !resident(a) then
    return false;
  end;
  w := way_of(a);
  return tag[w].valid & !tag[w].pending & tag[w].excl & tag[w].sharer[h];
end;

-- true when the write leaves its stream
function take_write(h : Head; m : Message) : boolean;
var w : Way;
    e : Entry;
begin
  if m.op = WB_EVICT then
    assert owner_of(h, m.line) "write-back from a host that is not the owner";
    owner_write(h, m);
    send_ndr(h, CMP, C_REQ);
    return true;
  end;

  -- write from a host without a copy
  if entry_for(m.line) | victim_busy(m.line) then
    return false;
  end;

  if !resident(m.line) then
    if wb_count + wb_reserved = WB_SLOTS then
      return false;
    end;
    stale(m.line);
    wb_push(m.line, 1);
    send_ndr(h, CMP, C_REQ);
    return true;
  end;

  w := way_of(m.line);
  if other_owner(w, h) then
    if free_entries() = 0 then
      return false;
    end;
    e := free_entry_index();
    open_entry(e, m.line);
    snoop(e, w, SNP_INV, h, false);
    return false;
  end;

  if others_hold(w, h) then
    if free_entries() = 0 then
      return false;
    end;
    e := free_entry_index();
    open_entry(e, m.line);
    stale(m.line);
    tag[w].data := 1;
    tag[w].dirty := true;
    snoop(e, w, SNP_INV, h, false);
    ndr_reserved[h] := ndr_reserved[h] + 1;
    enqueue(e, h, WR);
    return true;
  end;

  stale(m.line);
  tag[w].data := 1;
  tag[w].dirty := true;
  send_ndr(h, CMP, C_REQ);
  return true;
end;

-- ============================================================================
-- Host side
-- ============================================================================

procedure issue(h : Head; op : Op; a : Line);
begin
  undefine host[h].pending;
  host[h].pending.active := true;
  host[h].pending.op := op;
  host[h].pending.line := a;
  host[h].pending.got_cmp := false;
  host[h].pending.got_data := false;

end;

-- a host makes no new request for a line whose snoop it is answering
function answering(h : Head; a : Line) : boolean;
begin
  return host[h].phase != S_IDLE & bisnp[h].slot[0].line = a;
end;

procedure drop(h : Head; a : Line);
begin
  host[h].copy[a].state := H_I;
  undefine host[h].copy[a].data;
end;

procedure complete(h : Head);
var p : Pending;
begin
  p := host[h].pending;
  if p.op = RD_S then
    host[h].copy[p.line].state := H_S;
    host[h].copy[p.line].data := p.data;
  elsif p.op = RD_A then
    host[h].copy[p.line].state := H_E;
    host[h].copy[p.line].data := p.data;
  elsif p.op = INV then
    -- MemInv is followed by the full-line store it was asked for
    host[h].copy[p.line].state := H_M;
    stale(p.line);
    host[h].copy[p.line].data := 1;
  end;
  undefine host[h].pending;
  host[h].pending.active := false;
end;

function needs_data(op : Op) : boolean;
begin
  return op = RD_S | op = RD_A | op = RD_I;
end;

-- answer the snoop at the head of the host's BISnp queue
procedure answer(h : Head);
var s : Message;
    m : Message;
    c : Copy;
begin
  s := bisnp[h].slot[0];
  c := host[h].copy[s.line];
  if c.state = H_M then
    undefine m;
    m.op := WB_SNOOP;
    m.line := s.line;
    m.value := c.data;
    m.keep := s.op = SNP_DATA;
    push(wbs[h], 1, m);
    if s.op = SNP_DATA then
      host[h].copy[s.line].state := H_S;
    else
      drop(h, s.line);
    end;
    host[h].phase := S_WB;
    return;
  end;

  undefine m;
  m.entry := s.entry;
  if c.state != H_I & s.op = SNP_DATA then
    host[h].copy[s.line].state := H_S;
    m.op := BIRSP_S;
  else
    drop(h, s.line);
    m.op := BIRSP_I;
  end;
  push(birsp[h], BIRSP_DEPTH, m);
  pop(bisnp[h]);
  host[h].phase := S_IDLE;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for h : Head do
    for a : Line do
      host[h].copy[a].state := H_I;
      undefine host[h].copy[a].data;
    end;
    undefine host[h].pending;
    host[h].pending.active := false;
    host[h].phase := S_IDLE;
    undefine req[h];    req[h].count := 0;
    undefine rwd[h];    rwd[h].count := 0;
    undefine wbs[h];    wbs[h].count := 0;
    undefine birsp[h];  birsp[h].count := 0;
    undefine ndr[h];    ndr[h].count := 0;
    undefine drs[h];    drs[h].count := 0;
    undefine bisnp[h];  bisnp[h].count := 0;
    ndr_reserved[h] := 0;
    drs_reserved[h] := 0;
  end;
  for w : Way do
    undefine tag[w];
    tag[w].valid := false;
    tag[w].pending := false;
  end;
  for e : Entry do
    undefine entry[e];
    entry[e].busy := false;
  end;
  undefine wb_buffer;
  wb_count := 0;
  wb_reserved := 0;
  for a : Line do
    memory[a] := 1;

  end;
end;

-- ============================================================================
-- Host rules
-- ============================================================================

ruleset h : Head; a : Line do

  rule "host reads shared"
    !host[h].pending.active & !answering(h, a) & host[h].copy[a].state = H_I &
    req[h].count < REQ_DEPTH
  ==>
  begin
    issue(h, RD_S, a);
    push(req[h], REQ_DEPTH, message(RD_S, a));
  end;

  rule "host reads exclusive"
    !host[h].pending.active & !answering(h, a) & host[h].copy[a].state = H_I &
    req[h].count < REQ_DEPTH
  ==>
  begin
    issue(h, RD_A, a);
    push(req[h], REQ_DEPTH, message(RD_A, a));
  end;

  rule "host drops a clean copy"
    !host[h].pending.active & !answering(h, a) &
    (host[h].copy[a].state = H_S | host[h].copy[a].state = H_E) &
    req[h].count < REQ_DEPTH
  ==>
  begin
    issue(h, CLN_EVCT, a);
    drop(h, a);
    push(req[h], REQ_DEPTH, message(CLN_EVCT, a));
  end;

  rule "host evicts a modified line"
    !host[h].pending.active & !answering(h, a) & host[h].copy[a].state = H_M &
    rwd[h].count = 0
  ==>
  var m : Message;
  begin
    issue(h, WB_EVICT, a);
    m := message(WB_EVICT, a);
    m.value := host[h].copy[a].data;
    m.keep := false;
    drop(h, a);
    push(rwd[h], 1, m);
  end;

endruleset;

ruleset h : Head; a : Line do

  rule "host asks ownership without data"
    !host[h].pending.active & !answering(h, a) & host[h].copy[a].state = H_S &
    req[h].count < REQ_DEPTH
  ==>
  begin
    issue(h, INV, a);
    push(req[h], REQ_DEPTH, message(INV, a));
  end;

  rule "host writes without a copy"
    !host[h].pending.active & !answering(h, a) & host[h].copy[a].state = H_I &
    rwd[h].count = 0
  ==>
  var m : Message;
  begin
    issue(h, WR, a);
    m := message(WR, a);
    m.keep := false;
    push(rwd[h], 1, m);
  end;

  rule "host stores"
    host[h].copy[a].state = H_E
  ==>
  begin
    host[h].copy[a].state := H_M;
    stale(a);
    host[h].copy[a].data := 1;
  end;

endruleset;

ruleset h : Head do

  rule "host takes NDR"
    ndr[h].count > 0
  ==>
  var m : Message;
  begin
    m := ndr[h].slot[0];
    pop(ndr[h]);
    if m.class = C_REQ then
      assert host[h].pending.active & !host[h].pending.got_cmp "unexpected completion";
      alias p : host[h].pending do
        if p.op = RD_S then
          assert m.op = CMP_S "wrong completion for MemRd S";
        elsif p.op = RD_A | p.op = INV then
          assert m.op = CMP_E "wrong completion for ownership";
        else
          assert m.op = CMP "wrong completion";
        end;
        p.got_cmp := true;
        if !needs_data(p.op) | p.got_data then
          complete(h);
        end;
      end;
    elsif m.class = C_WB then
      assert host[h].phase = S_WB "unexpected write-back completion";
      undefine m;
      m.op := BIRSP_I;
      if host[h].copy[bisnp[h].slot[0].line].state = H_S then
        m.op := BIRSP_S;
      end;
      m.entry := bisnp[h].slot[0].entry;
      push(birsp[h], BIRSP_DEPTH, m);
      pop(bisnp[h]);
      host[h].phase := S_IDLE;
    else
      assert host[h].phase = S_CONFLICT "unexpected BIConflictAck";
      if host[h].pending.active & host[h].pending.line = bisnp[h].slot[0].line &
         !host[h].pending.got_cmp then
        -- the snoop was ordered first, answer from the state held now
        answer(h);
      else
        host[h].phase := S_AFTER;
      end;
    end;
  end;

  rule "host takes DRS"
    drs[h].count > 0
  ==>
  begin
    alias p : host[h].pending do
      assert p.active & needs_data(p.op) & !p.got_data "unexpected data";
      p.got_data := true;
      p.data := drs[h].slot[0].value;
      pop(drs[h]);
      if p.got_cmp then
        complete(h);
      end;
    end;
  end;

  rule "host takes snoop"
    host[h].phase = S_IDLE & bisnp[h].count > 0
  ==>
  var s : Message;
  begin
    s := bisnp[h].slot[0];
    if host[h].pending.active & host[h].pending.line = s.line &
       host[h].pending.op != WR & host[h].pending.op != WB_EVICT then
      -- BIConflict is sorted onto the BIRsp stream at the head receive, so
      -- that it never waits behind a cancelled request of its own head
      push(birsp[h], BIRSP_DEPTH, message(CONFLICT, s.line));
      host[h].phase := S_CONFLICT;
    elsif host[h].pending.active & host[h].pending.line = s.line &
          host[h].pending.op = WB_EVICT then
      -- a modified line in flight is answered after its completion
      host[h].phase := S_AFTER;
    else
      answer(h);
    end;
  end;

  rule "host answers after its request"
    host[h].phase = S_AFTER &
    !(host[h].pending.active & host[h].pending.line = bisnp[h].slot[0].line)
  ==>
  begin
    answer(h);
  end;

endruleset;

-- ============================================================================
-- Slice rules
-- ============================================================================

ruleset h : Head do

  -- a Req needs three free NDR slots, so two stay for the write streams
  rule "slice takes Req"
    req[h].count > 0 & ndr_free(h) >= 3 &
    (!is_read(req[h].slot[0].op) | drs_free(h) = 1)
  ==>
  begin
    if take_request(h, req[h].slot[0]) then
      pop(req[h]);
    end;
  end;

  rule "slice takes RwD"
    rwd[h].count > 0 & ndr_free(h) >= 2
  ==>
  begin
    if take_write(h, rwd[h].slot[0]) then
      pop(rwd[h]);
    end;
  end;

  rule "slice takes snoop write-back"
    wbs[h].count > 0 & ndr_free(h) >= 1
  ==>
  var m : Message;
  begin
    m := wbs[h].slot[0];
    assert owner_of(h, m.line) "snoop write-back from a host that is not the owner";
    owner_write(h, m);
    send_ndr(h, CMP, C_WB);
    pop(wbs[h]);
  end;

  rule "slice takes BIConflict"
    birsp[h].count > 0 & birsp[h].slot[0].op = CONFLICT & ndr_free(h) >= 1
  ==>
  begin
    pop(birsp[h]);
    send_ndr(h, CONFLICT_ACK, C_ACK);
  end;

  rule "slice takes BIRsp"
    birsp[h].count > 0 & birsp[h].slot[0].op != CONFLICT
  ==>
  var m : Message;
      w : Way;
  begin
    m := birsp[h].slot[0];
    pop(birsp[h]);
    alias e : entry[m.entry] do
      assert e.busy & e.phase = E_SNOOP & e.waiting[h] "BIRsp matches no snoop";
      e.waiting[h] := false;
      w := way_of(e.target);
      if m.op = BIRSP_I then
        tag[w].sharer[h] := false;
      end;
      tag[w].excl := false;
    end;
  end;

endruleset;

ruleset e : Entry do

  rule "entry snoops done"
    entry[e].busy & entry[e].phase = E_SNOOP &
    !(exists o : Head do entry[e].waiting[o] end)
  ==>
  begin
    if entry[e].evicting then
      entry[e].phase := E_VICTIM;
    else
      entry[e].phase := E_REPLAY;
    end;
  end;

  rule "entry writes the new tag"
    entry[e].busy & entry[e].phase = E_VICTIM
  ==>
  begin
    alias t : tag[entry[e].victim] do
      if t.valid then
        assert !sharers(entry[e].victim) "victim still held by a host";
        if t.dirty then
          wb_push(t.line, t.data);
        end;
      end;
      if entry[e].wb_slot then
        wb_reserved := wb_reserved - 1;
        entry[e].wb_slot := false;
      end;
      undefine t;
      t.valid := true;
      t.line := entry[e].line;
      t.pending := true;
      t.dirty := false;
      t.excl := false;
      for o : Head do
        t.sharer[o] := false;
      end;
    end;
    entry[e].evicting := false;
    undefine entry[e].target;
    entry[e].phase := E_FILL;
  end;

  rule "fill returns"
    entry[e].busy & entry[e].phase = E_FILL &
    (BUG = 2 | !wb_has(entry[e].line))
  ==>
  var served : boolean;
      r : Requester;
  begin
    alias t : tag[entry[e].victim] do
      t.data := memory[entry[e].line];
      t.pending := false;
    end;
    undefine entry[e].victim;
    if BUG = 1 then
      -- broken on purpose: the fill answers every merged requester
      while entry[e].count > 0 do
        r := entry[e].queue[0];
        alias t : tag[way_of(entry[e].line)] do
          if r.op = RD_S then
            t.sharer[r.head] := true;
          elsif r.op = RD_A | r.op = INV then
            t.sharer[r.head] := true;
            t.excl := true;
          end;
        end;
        respond(r.head, r.op, way_of(entry[e].line));
        dequeue(e);
      end;
    else
      r := entry[e].queue[0];
      served := serve(r.head, r.op, way_of(entry[e].line), e);
      assert served "fill requester not served";
      dequeue(e);
    end;
    entry[e].phase := E_REPLAY;
  end;

  rule "entry replays a request"
    entry[e].busy & entry[e].phase = E_REPLAY
  ==>
  var served : boolean;
      r : Requester;
      w : Way;
  begin
    if entry[e].count = 0 then
      free_entry(e);
    else
      r := entry[e].queue[0];
      if r.op = WR then
        ndr_reserved[r.head] := ndr_reserved[r.head] - 1;
        send_ndr(r.head, CMP, C_REQ);
        dequeue(e);
      else
        w := way_of(entry[e].line);
        served := serve(r.head, r.op, w, e);
        if served then
          dequeue(e);
        end;
      end;
    end;
  end;

endruleset;

rule "memory takes a write-back"
  wb_count > 0
==>
begin
  memory[wb_buffer[0].line] := wb_buffer[0].value;
  for i : 0..WB_SLOTS-1 do
    if i + 1 < wb_count then
      wb_buffer[i] := wb_buffer[i + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb_buffer[wb_count];
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "single writer"
  forall a : Line do forall h : Head do forall o : Head do
    h = o | !(host[h].copy[a].state = H_E | host[h].copy[a].state = H_M) |
    host[o].copy[a].state = H_I
  end end end;

invariant "inclusion"
  forall a : Line do forall h : Head do
    host[h].copy[a].state = H_I |
    resident(a) & !tag[way_of(a)].pending & tag[way_of(a)].sharer[h] &
    (host[h].copy[a].state = H_S | tag[way_of(a)].excl)
  end end;

-- a stale copy is allowed only while an invalidation to it is outstanding
invariant "host data"
  forall a : Line do forall h : Head do
    host[h].copy[a].state = H_I | host[h].copy[a].data = 1 |
    exists e : Entry do
      entry[e].busy & entry[e].phase = E_SNOOP & entry[e].target = a & entry[e].waiting[h]
    end
  end end;

invariant "cache data"
  forall w : Way do
    !tag[w].valid | tag[w].pending | tag[w].excl |
    tag[w].data = 1
  end;

invariant "memory data"
  forall a : Line do
    resident(a) | dram_value(a) = 1
  end;

liveness "every request completes"
  forall h : Head do
    !host[h].pending.active & host[h].phase = S_IDLE
  end &
  forall e : Entry do !entry[e].busy end;
