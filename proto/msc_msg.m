-- ============================================================================
-- msc_msg.m  Message-level coherence model of one slice
-- ============================================================================

const
  HEADS        : 2;
  LINES        : 3;
  UNITS        : 2;
  WAYS         : 2;
  ENTRIES      : 2;
  QUEUE        : 2;
  DEPTH        : 3;
  REQ_DEPTH    : 2;
  NDR_DEPTH    : 3;
  BISNP_DEPTH  : 2;
  BIRSP_DEPTH  : 2;
  WB_SLOTS     : 2;
  ENTRY_KEEP   : 1;
  WRITES       : 2;
  RUN          : 4;

  -- Set by the build to break one rule on purpose (0 is the design)
  BUG          : 0;

  -- completion records of a head, one fewer than the host's MemWr with BUG 4
  RECORDS      : WRITES - (BUG = 4 ? 1 : 0);

type
  Head     : scalarset(HEADS);
  Line     : scalarset(LINES);
  Unit     : scalarset(UNITS);
  Way      : 0..WAYS-1;
  Entry    : 0..ENTRIES-1;
  -- data is one bit per unit of a copy: 1 while it holds the last write
  Value    : 0..1;
  Data     : array [Unit] of Value;
  Mask     : array [Unit] of boolean;
  Slot     : 0..DEPTH-1;
  Count    : 0..DEPTH;
  Position : 0..QUEUE-1;
  Writes   : 0..WRITES;

  -- RD_S, RD_A: MemRd with meta S, A
  -- INV: MemInv meta A, CLN_EVCT: MemClnEvct, CONFLICT: BIConflict
  -- WR: MemWr of new data, WB_EVICT and WB_SNOOP: MemWr of a modified line
  Op : enum { RD_S, RD_A, INV, CLN_EVCT, CONFLICT, WR, WB_EVICT, WB_SNOOP,
              BIRSP_I, BIRSP_S, CMP, CMP_S, CMP_E, CONFLICT_ACK,
              SNP_DATA, SNP_INV };

  -- NDR classes: completion of a Req, of a MemWr, or the BIConflictAck
  Class : enum { C_REQ, C_WR, C_ACK };

  Message : record
    op    : Op;
    line  : Line;
    data  : Data;
    mask  : Mask;
    keep  : boolean;
    entry : Entry;
    class : Class;
  end;

  Queue : record
    count : Count;
    slot  : array [Slot] of Message;
  end;

  HostState  : enum { H_I, H_S, H_E, H_M };
  SnoopPhase : enum { S_IDLE, S_CONFLICT, S_AFTER };

  Copy : record
    state : HostState;
    data  : Data;
  end;

  Pending : record
    active   : boolean;
    op       : Op;
    line     : Line;
    got_cmp  : boolean;
    got_data : boolean;
    data     : Data;
  end;

  Host : record
    copy    : array [Line] of Copy;
    pending : Pending;
    writes  : array [Line] of Writes;
    phase   : SnoopPhase;
  end;

  TagWay : record
    valid   : boolean;
    line    : Line;
    dirty   : boolean;
    pending : boolean;
    excl    : boolean;
    sharer  : array [Head] of boolean;
    data    : Data;
  end;

  Requester : record
    head  : Head;
    op    : Op;
  end;

  EntryPhase : enum { E_VICTIM, E_FILL, E_REPLAY };

  MissEntry : record
    busy      : boolean;
    line      : Line;
    phase     : EntryPhase;
    evicting  : boolean;
    target    : Line;
    victim    : Way;
    wb_slot   : boolean;
    waiting   : array [Head] of boolean;
    owner     : array [Head] of boolean;
    protected : Mask;
    count     : 0..QUEUE;
    queue     : array [Position] of Requester;
  end;

  -- completion records of one head and line, by the meta of the write
  Records : record
    kept    : 0..RECORDS;
    dropped : 0..RECORDS;
  end;

  WbEntry : record
    line : Line;
    data : Data;
    mask : Mask;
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
  records      : array [Head] of array [Line] of Records;
  wb_buffer    : array [0..WB_SLOTS-1] of WbEntry;
  wb_count     : 0..WB_SLOTS;
  wb_reserved  : 0..WB_SLOTS;
  memory       : array [Line] of Data;
  issued       : 0..RUN;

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

procedure send_write_cmp(h : Head; a : Line);
var m : Message;
begin
  undefine m;
  m.op := CMP;
  m.class := C_WR;
  m.line := a;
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
  return op = RD_S | op = RD_A;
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

-- entry that holds a resident line: its own entry, or the one evicting it
function holder_exists(a : Line) : boolean;
begin
  return entry_for(a) | victim_busy(a);
end;

function holder(a : Line) : Entry;
begin
  for e : Entry do
    if entry[e].busy & (entry[e].line = a | entry[e].evicting & entry[e].target = a) then
      return e;
    end;
  end;
  error "holder: no entry";
end;

-- line whose sharers the entry snoops
function held_line(e : Entry) : Line;
begin
  if entry[e].evicting then
    return entry[e].target;
  end;
  return entry[e].line;
end;

function snooping(e : Entry) : boolean;
begin
  return exists o : Head do entry[e].waiting[o] end;
end;

function has_records(a : Line) : boolean;
begin
  return exists o : Head do records[o][a].kept + records[o][a].dropped > 0 end;
end;

function records_of(h : Head) : 0..HEADS*RECORDS*LINES;
var n : 0..HEADS*RECORDS*LINES;
begin
  n := 0;
  for a : Line do
    n := n + records[h][a].kept + records[h][a].dropped;
  end;
  return n;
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
function dram_value(a : Line; u : Unit) : Value;
var v : Value;
begin
  v := memory[a][u];
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_buffer[i].line = a & wb_buffer[i].mask[u] then
      v := wb_buffer[i].data[u];
    end;
  end;
  return v;
end;

function full() : Mask;
var k : Mask;
begin
  for u : Unit do
    k[u] := true;
  end;
  return k;
end;

procedure wb_push(a : Line; d : Data; k : Mask);
begin
  assert wb_count < WB_SLOTS "write-back buffer overflow";
  wb_buffer[wb_count].line := a;
  for u : Unit do
    if k[u] then
      wb_buffer[wb_count].data[u] := d[u];
    else
      undefine wb_buffer[wb_count].data[u];
    end;
  end;
  wb_buffer[wb_count].mask := k;
  wb_count := wb_count + 1;
end;

-- a write of one unit turns every other copy of that unit stale
procedure stale(a : Line; u : Unit);
begin
  for h : Head do
    if host[h].copy[a].state != H_I then
      host[h].copy[a].data[u] := 0;
    end;
    if host[h].pending.active & host[h].pending.line = a & host[h].pending.got_data then
      host[h].pending.data[u] := 0;
    end;
    if drs[h].count > 0 & host[h].pending.line = a then
      drs[h].slot[0].data[u] := 0;
    end;
    for i : Slot do
      if i < wbs[h].count & wbs[h].slot[i].line = a then
        wbs[h].slot[i].data[u] := 0;
      end;
      if i < rwd[h].count & rwd[h].slot[i].line = a & rwd[h].slot[i].op = WB_EVICT then
        rwd[h].slot[i].data[u] := 0;
      end;
    end;
  end;
  for w : Way do
    if tag[w].valid & tag[w].line = a & !tag[w].pending then
      tag[w].data[u] := 0;
    end;
  end;
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_buffer[i].line = a & wb_buffer[i].mask[u] then
      wb_buffer[i].data[u] := 0;
    end;
  end;
  memory[a][u] := 0;
end;

-- ============================================================================
-- Serving a request from a resident line
-- ============================================================================

procedure respond(h : Head; op : Op; w : Way);
var m : Message;
begin
  if is_read(op) then
    assert forall u : Unit do tag[w].data[u] = 1 end "read returns stale data";
    undefine m;
    m.op := CMP;
    m.data := tag[w].data;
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

-- The snoop of an exclusive owner starts its protected bytes: the owner's copy
-- is the newest data before them.
procedure snoop_head(e : Entry; o : Head; op : Op);
var m : Message;
    w : Way;
begin
  w := way_of(held_line(e));
  if tag[w].excl & tag[w].sharer[o] then
    entry[e].owner[o] := true;
    if BUG != 7 then
      for u : Unit do
        entry[e].protected[u] := false;
      end;
    end;
  end;
  undefine m;
  m.op := op;
  m.line := held_line(e);
  m.entry := e;
  push(bisnp[o], BISNP_DEPTH, m);
  entry[e].waiting[o] := true;
end;

procedure snoop(e : Entry; w : Way; op : Op; except : Head; all : boolean);
begin
  for o : Head do
    if (all | o != except) & tag[w].sharer[o] & !entry[e].waiting[o] &
       (op = SNP_INV | tag[w].excl) then
      snoop_head(e, o, op);
    end;
  end;
end;

-- true when served, false when entry e was set to snoop
function serve(h : Head; op : Op; w : Way; e : Entry) : boolean;
begin
  assert tag[w].valid & !tag[w].pending "serve from a line not present";
  if op = RD_S then
    if other_owner(w, h) then
      snoop(e, w, SNP_DATA, h, false);
      return false;
    end;
    tag[w].sharer[h] := true;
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
  entry[e].phase := E_REPLAY;
  entry[e].evicting := false;
  entry[e].wb_slot := false;
  entry[e].count := 0;
  for o : Head do
    entry[e].waiting[o] := false;
    entry[e].owner[o] := false;
  end;
  for u : Unit do
    entry[e].protected[u] := false;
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
-- Requests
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
    if m.op = RD_S & !other_owner(w, h) |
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
    snoop(e, w, SNP_INV, h, true);
  end;
  ndr_reserved[h] := ndr_reserved[h] + 1;
  if is_read(m.op) then
    drs_reserved[h] := drs_reserved[h] + 1;
  end;
  enqueue(e, h, m.op);
  return true;
end;

-- ============================================================================
-- Writes
-- ============================================================================

-- no head other than h may hold a copy older than h's write
function completes(h : Head; a : Line; keep : boolean) : boolean;
var e : Entry;
    w : Way;
begin
  e := holder(a);
  w := way_of(a);
  return forall o : Head do
    o = h |
    !(tag[w].sharer[o] | entry[e].waiting[o]) |
    records[o][a].dropped > 0 & BUG != 6 |
    keep & records[o][a].kept > 0 & BUG != 5
  end;
end;

-- BISnpInv to every listed head that the entry does not snoop yet
procedure snoop_sharers(e : Entry; h : Head);
var w : Way;
begin
  w := way_of(held_line(e));
  for o : Head do
    if o != h & tag[w].sharer[o] & !entry[e].waiting[o] then
      snoop_head(e, o, SNP_INV);
    end;
  end;
end;

-- the data and tag update of the write pass
procedure write_line(h : Head; m : Message; w : Way; held : boolean; e : Entry);
var masked : boolean;
begin
  for u : Unit do
    if m.mask[u] then
      masked := held & entry[e].owner[h] & entry[e].protected[u] & BUG != 3;
      if masked then
        -- the write is older than the bytes a head not snooped wrote
        if m.keep then
          host[h].copy[m.line].data[u] := 0;
        end;
      else
        if held & !entry[e].owner[h] then
          entry[e].protected[u] := true;
        end;
        if m.op = WR then
          stale(m.line, u);
          tag[w].data[u] := 1;
          if m.keep then
            host[h].copy[m.line].data[u] := 1;
          end;
        else
          tag[w].data[u] := m.data[u];
        end;
      end;
    end;
  end;
  tag[w].dirty := true;
  tag[w].excl := false;
  tag[w].sharer[h] := m.keep;
end;

-- true when the write leaves its stream
function take_write(h : Head; m : Message) : boolean;
var w : Way;
    e : Entry;
    d : Data;
begin
  -- miss: around the cache
  if !resident(m.line) then
    assert m.op = WR "write-back of a line that is not cached";
    if wb_count + wb_reserved = WB_SLOTS then
      return false;
    end;
    for u : Unit do
      if m.mask[u] then
        stale(m.line, u);
        d[u] := 1;
      else
        undefine d[u];
      end;
    end;
    wb_push(m.line, d, m.mask);
    send_write_cmp(h, m.line);
    return true;
  end;

  -- fill pending: wait for it
  w := way_of(m.line);
  if tag[w].pending then
    return false;
  end;
  assert m.op = WR | tag[w].sharer[h] "write-back from a head that is not listed";

  -- hit, nobody else: in place
  if !holder_exists(m.line) & !others_hold(w, h) then
    write_line(h, m, w, false, 0);
    send_write_cmp(h, m.line);
    return true;
  end;

  -- every other hit: in place at once, Cmp when the rule holds
  if !holder_exists(m.line) then
    if free_entries() = 0 then
      return false;
    end;
    e := free_entry_index();
    open_entry(e, m.line);
  end;
  e := holder(m.line);
  snoop_sharers(e, h);
  write_line(h, m, w, true, e);
  if entry[e].evicting & m.keep & !entry[e].waiting[h] then
    snoop_head(e, h, SNP_INV);
  end;
  if completes(h, m.line, m.keep) then
    send_write_cmp(h, m.line);
  elsif m.keep then
    records[h][m.line].kept := records[h][m.line].kept + 1;
  else
    records[h][m.line].dropped := records[h][m.line].dropped + 1;
  end;
  return true;
end;

-- ============================================================================
-- Host side
-- ============================================================================

function writes_of(h : Head) : 0..WRITES*LINES;
var n : 0..WRITES*LINES;
begin
  n := 0;
  for a : Line do
    n := n + host[h].writes[a];
  end;
  return n;
end;

procedure issue(h : Head; op : Op; a : Line);
begin
  undefine host[h].pending;
  host[h].pending.active := true;
  host[h].pending.op := op;
  host[h].pending.line := a;
  host[h].pending.got_cmp := false;
  host[h].pending.got_data := false;
  issued := issued + 1;
end;

-- a host makes no new request for a line whose snoop it is answering
function answering(h : Head; a : Line) : boolean;
begin
  return host[h].phase != S_IDLE & bisnp[h].slot[0].line = a;
end;

-- one request of a host to a line at a time, writes of the line excepted
function busy_line(h : Head; a : Line) : boolean;
begin
  return answering(h, a) | host[h].pending.active & host[h].pending.line = a;
end;

procedure reset();
begin
  for h : Head do
    for a : Line do
      host[h].copy[a].state := H_I;
      undefine host[h].copy[a].data;
      host[h].writes[a] := 0;
      records[h][a].kept := 0;
      records[h][a].dropped := 0;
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
  issued := 0;
  for a : Line do
    for u : Unit do
      memory[a][u] := 1;
    end;
  end;
end;

function quiet() : boolean;
begin
  return forall h : Head do
           !host[h].pending.active & host[h].phase = S_IDLE & writes_of(h) = 0
         end &
         forall e : Entry do !entry[e].busy end;
end;

-- a run that has taken all its requests starts again from reset once quiet
procedure next_run();
begin
  if issued = RUN & quiet() then
    reset();
  end;
end;

function can_request(h : Head; a : Line) : boolean;
begin
  return !busy_line(h, a) & host[h].writes[a] = 0 & !host[h].pending.active &
         req[h].count < REQ_DEPTH & issued < RUN;
end;

function can_write(h : Head; a : Line) : boolean;
begin
  return !busy_line(h, a) & writes_of(h) < WRITES & rwd[h].count < WRITES &
         issued < RUN;
end;

procedure drop(h : Head; a : Line);
begin
  host[h].copy[a].state := H_I;
  undefine host[h].copy[a].data;
end;

procedure send_write(h : Head; op : Op; a : Line; k : Mask; keep : boolean);
var m : Message;
begin
  m := message(op, a);
  m.mask := k;
  m.keep := keep;
  if op = WR then
    undefine m.data;
  else
    m.data := host[h].copy[a].data;
  end;
  host[h].writes[a] := host[h].writes[a] + 1;
  if op = WB_SNOOP then
    push(wbs[h], 1, m);
  else
    push(rwd[h], WRITES, m);
    issued := issued + 1;
  end;
end;

function protected_against(h : Head; a : Line; u : Unit) : boolean;
begin
  return exists e : Entry do
    entry[e].busy & held_line(e) = a & entry[e].owner[h] & entry[e].protected[u]
  end;
end;

-- A store of a snooped head to a protected unit is older than the write that
-- set the unit, so the store is lost and the copy stays stale.
procedure store(h : Head; a : Line; u : Unit);
begin
  if protected_against(h, a, u) then
    host[h].copy[a].data[u] := 0;
  else
    stale(a, u);
    host[h].copy[a].data[u] := 1;
  end;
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
    for u : Unit do
      store(h, p.line, u);
    end;
  end;
  undefine host[h].pending;
  host[h].pending.active := false;
end;

-- true when the host answered the snoop at the head of its BISnp queue
function answer(h : Head) : boolean;
var s : Message;
    m : Message;
    c : Copy;
begin
  s := bisnp[h].slot[0];
  c := host[h].copy[s.line];
  if c.state = H_M then
    -- the write-back counts against the host's MemWr limit
    if writes_of(h) = WRITES then
      return false;
    end;
    send_write(h, WB_SNOOP, s.line, full(), s.op = SNP_DATA);
    if s.op = SNP_DATA then
      host[h].copy[s.line].state := H_S;
    else
      drop(h, s.line);
    end;
    return false;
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
  return true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  reset();
end;

-- ============================================================================
-- Host rules
-- ============================================================================

ruleset h : Head; a : Line do

  rule "host reads shared"
    can_request(h, a) & host[h].copy[a].state = H_I
  ==>
  begin
    issue(h, RD_S, a);
    push(req[h], REQ_DEPTH, message(RD_S, a));
  end;

  rule "host reads exclusive"
    can_request(h, a) & host[h].copy[a].state = H_I
  ==>
  begin
    issue(h, RD_A, a);
    push(req[h], REQ_DEPTH, message(RD_A, a));
  end;

  rule "host asks ownership without data"
    can_request(h, a) & host[h].copy[a].state = H_S
  ==>
  begin
    issue(h, INV, a);
    push(req[h], REQ_DEPTH, message(INV, a));
  end;

  rule "host drops a clean copy"
    can_request(h, a) &
    (host[h].copy[a].state = H_S | host[h].copy[a].state = H_E)
  ==>
  begin
    issue(h, CLN_EVCT, a);
    drop(h, a);
    push(req[h], REQ_DEPTH, message(CLN_EVCT, a));
  end;

endruleset;

ruleset h : Head; a : Line; u : Unit do

  rule "host stores"
    (host[h].copy[a].state = H_E |
     host[h].copy[a].state = H_M & host[h].copy[a].data[u] = 0) &
    !protected_against(h, a, u)
  ==>
  begin
    host[h].copy[a].state := H_M;
    store(h, a, u);
  end;

endruleset;

-- Writes with a whole-line or a one-unit mask; keep is meta S, else meta I
ruleset h : Head; a : Line; part : Unit; whole : boolean; keep : boolean do

  rule "host writes without a copy"
    host[h].copy[a].state = H_I & !keep & can_write(h, a)
  ==>
  var k : Mask;
  begin
    for u : Unit do
      k[u] := whole | u = part;
    end;
    send_write(h, WR, a, k, false);
  end;

  rule "host writes a shared copy"
    host[h].copy[a].state = H_S & can_write(h, a)
  ==>
  var k : Mask;
  begin
    for u : Unit do
      k[u] := whole | u = part;
    end;
    send_write(h, WR, a, k, keep);
    if !keep then
      drop(h, a);
    end;
  end;

endruleset;

ruleset h : Head; a : Line; keep : boolean do

  rule "host evicts a modified line"
    host[h].copy[a].state = H_M & can_write(h, a)
  ==>
  begin
    send_write(h, WB_EVICT, a, full(), keep);
    if keep then
      host[h].copy[a].state := H_S;
    else
      drop(h, a);
    end;
  end;

endruleset;

ruleset h : Head do

  rule "host takes NDR"
    ndr[h].count > 0
  ==>
  var m : Message;
      done : boolean;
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
        if !is_read(p.op) | p.got_data then
          complete(h);
        end;
      end;
    elsif m.class = C_WR then
      assert host[h].writes[m.line] > 0 "unexpected write completion";
      host[h].writes[m.line] := host[h].writes[m.line] - 1;
    else
      assert host[h].phase = S_CONFLICT "unexpected BIConflictAck";
      if host[h].pending.active & host[h].pending.line = bisnp[h].slot[0].line &
         !host[h].pending.got_cmp then
        -- the snoop was ordered first, answer from the state held now
        done := answer(h);
        assert done "answer after BIConflictAck";
      else
        host[h].phase := S_AFTER;
      end;
    end;
    next_run();
  end;

  rule "host takes DRS"
    drs[h].count > 0
  ==>
  begin
    alias p : host[h].pending do
      assert p.active & is_read(p.op) & !p.got_data "unexpected data";
      p.got_data := true;
      p.data := drs[h].slot[0].data;
      pop(drs[h]);
      if p.got_cmp then
        complete(h);
      end;
    end;
    next_run();
  end;

  rule "host takes snoop"
    host[h].phase = S_IDLE & bisnp[h].count > 0
  ==>
  var s : Message;
      done : boolean;
  begin
    s := bisnp[h].slot[0];
    if host[h].pending.active & host[h].pending.line = s.line then
      -- BIConflict is sorted onto the BIRsp stream at the head receive, so
      -- that it never waits behind a cancelled request of its own head
      push(birsp[h], BIRSP_DEPTH, message(CONFLICT, s.line));
      host[h].phase := S_CONFLICT;
    else
      host[h].phase := S_AFTER;
      if host[h].writes[s.line] = 0 then
        done := answer(h);
      end;
    end;
  end;

  -- after the host's own MemWr of the line, a write-back included
  rule "host answers after its writes"
    host[h].phase = S_AFTER &
    !(host[h].pending.active & host[h].pending.line = bisnp[h].slot[0].line) &
    host[h].writes[bisnp[h].slot[0].line] = 0 &
    (host[h].copy[bisnp[h].slot[0].line].state != H_M | writes_of(h) < WRITES)
  ==>
  var done : boolean;
  begin
    done := answer(h);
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

  -- a write is granted only with a free completion record of its head
  rule "slice takes RwD"
    rwd[h].count > 0 & ndr_free(h) >= 2 & records_of(h) < RECORDS
  ==>
  begin
    if take_write(h, rwd[h].slot[0]) then
      pop(rwd[h]);
    end;
  end;

  rule "slice takes snoop write-back"
    wbs[h].count > 0 & ndr_free(h) >= 1 & records_of(h) < RECORDS
  ==>
  begin
    if take_write(h, wbs[h].slot[0]) then
      pop(wbs[h]);
    end;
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
      assert e.busy & e.waiting[h] "BIRsp matches no snoop";
      e.waiting[h] := false;
      e.owner[h] := false;
      w := way_of(held_line(m.entry));
      if m.op = BIRSP_I then
        tag[w].sharer[h] := false;
      end;
      tag[w].excl := false;
    end;
  end;

endruleset;

ruleset h : Head; a : Line; keep : boolean do

  -- a completion record is offered again until the rule holds
  rule "slice retries a completion record"
    (keep & records[h][a].kept > 0 | !keep & records[h][a].dropped > 0) &
    ndr_free(h) >= 2
  ==>
  var e : Entry;
  begin
    e := holder(a);
    snoop_sharers(e, h);
    if completes(h, a, keep) then
      if keep then
        records[h][a].kept := records[h][a].kept - 1;
      else
        records[h][a].dropped := records[h][a].dropped - 1;
      end;
      send_write_cmp(h, a);
    end;
  end;

endruleset;

ruleset e : Entry do

  rule "entry writes the new tag"
    entry[e].busy & entry[e].phase = E_VICTIM & !snooping(e) &
    !(entry[e].evicting & has_records(entry[e].target))
  ==>
  begin
    alias t : tag[entry[e].victim] do
      if t.valid then
        assert !sharers(entry[e].victim) "victim still held by a host";
        if t.dirty then
          wb_push(t.line, t.data, full());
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

  -- no queued request is served while a snoop or a record is open
  rule "entry replays a request"
    entry[e].busy & entry[e].phase = E_REPLAY & !snooping(e) &
    !has_records(entry[e].line)
  ==>
  var served : boolean;
      r : Requester;
  begin
    if entry[e].count = 0 then
      free_entry(e);
      next_run();
    else
      r := entry[e].queue[0];
      served := serve(r.head, r.op, way_of(entry[e].line), e);
      if served then
        dequeue(e);
      end;
    end;
  end;

endruleset;

rule "memory takes a write-back"
  wb_count > 0
==>
begin
  for u : Unit do
    if wb_buffer[0].mask[u] then
      memory[wb_buffer[0].line][u] := wb_buffer[0].data[u];
    end;
  end;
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

-- a modified copy of the line, or its write-back, is still outside the slice
function modified_outside(a : Line) : boolean;
begin
  return exists h : Head do
    host[h].copy[a].state = H_M |
    exists i : Slot do
      i < wbs[h].count & wbs[h].slot[i].line = a |
      i < rwd[h].count & rwd[h].slot[i].line = a & rwd[h].slot[i].op = WB_EVICT
    end
  end;
end;

invariant "single writer"
  forall a : Line do forall h : Head do forall o : Head do
    h = o | !(host[h].copy[a].state = H_E | host[h].copy[a].state = H_M) |
    host[o].copy[a].state = H_I
  end end end;

function snooped(h : Head; a : Line) : boolean;
begin
  return exists e : Entry do
    entry[e].busy & held_line(e) = a & entry[e].waiting[h]
  end;
end;

-- another head's write clears the exclusive bit and snoops the owner
invariant "inclusion"
  forall a : Line do forall h : Head do
    host[h].copy[a].state = H_I |
    resident(a) & !tag[way_of(a)].pending & tag[way_of(a)].sharer[h] &
    (host[h].copy[a].state = H_S | tag[way_of(a)].excl | snooped(h, a))
  end end;

-- a stale copy is allowed only while an invalidation to it is outstanding
invariant "host data"
  forall a : Line do forall h : Head do forall u : Unit do
    host[h].copy[a].state = H_I | host[h].copy[a].data[u] = 1 | snooped(h, a)
  end end end;

invariant "cache data"
  forall w : Way do forall u : Unit do
    !tag[w].valid | tag[w].pending | tag[w].data[u] = 1 |
    modified_outside(tag[w].line)
  end end;

invariant "memory data"
  forall a : Line do forall u : Unit do
    resident(a) | dram_value(a, u) = 1
  end end;

-- BUG 8 turns this into a witness that the D7 order is reached: each host
-- holds a write of the other's line while its own write-back is in flight
invariant "D7 order not reached"
  BUG != 8 |
  !exists h : Head do exists g : Head do exists z : Line do exists w : Line do
    h != g & z != w &
    host[h].writes[z] > 0 & wbs[h].count > 0 & wbs[h].slot[0].line = w &
    host[g].writes[w] > 0 & wbs[g].count > 0 & wbs[g].slot[0].line = z
  end end end end;

liveness "every request completes"
  quiet();
