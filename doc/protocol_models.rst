.. ============================================================================
.. protocol_models.rst  Murphi models of the coherence protocol
.. ============================================================================

======================================
SEARSPORT-MSC protocol models
======================================

1 Models
========

The coherence protocol of the slice and the pipeline that carries it are checked in two Murphi models before
their RTL is written. Both are run with Rumur at the smallest size at which requests collide: two heads, one set of
two ways and two miss-table entries. ``make -C proto`` (and ``make model`` at the top) generates, compiles and runs
both, then runs the broken variants of section 5 and fails unless each of them reports its error.

The models are listed in the following table.

============ ============================================================================================
Model        Contents
============ ============================================================================================
msc_msg.m    message protocol: hosts, the head streams, per-head response slots, tag array, miss table
             with protected bytes, completion records, write-back buffer and DRAM, each message taken
             in one atomic step
msc_pipe.m   P1 to P4 cycle by cycle: arbiter, bank busy, P3 compare and miss table, P4 tag write,
             internal passes of the entries, write-back slot reservation, fill pending and reserved ways
============ ============================================================================================

A message that a state does not expect is an assertion failure in both models. Deadlock is Rumur's stuttering
check, and progress is the liveness property that a state with every request answered and every entry free can be
reached from every reachable state.

2 Message model
===============

2.1 Contents
------------

Three lines map to the one set of two ways, and each line has two data units, so that partial writes merge. Each
head has the streams Req, RwD, snoop write-back and BIRsp towards the slice, and NDR, DRS and BISnp back, each a FIFO
in order. The RwD stream holds the head's writes in order and the slice takes only the oldest. This stands for a
store of one write line in the partition, fewer than the RTL's line slots, so a write that waits holds back every
later write of its head.

The hosts issue MemRd (meta S and A), MemInv (meta A, followed by a full-line store), MemClnEvct, and MemWr. A MemWr
writes the whole line or one unit. It is sent by a host without a copy (meta I), by a host in S that keeps its copy
(meta S) or drops it (meta I), and by a host in M as a write-back that keeps S or drops the line. A host keeps at
most ``WRITES`` (2) MemWr outstanding, its snoop write-backs included, and one Req. It sends no Req for a line while
its own MemWr of that line is outstanding and no MemWr while its Req of the line is outstanding. Hosts answer snoops
by the host obligations of section 6.5. The slice answers with MemData on DRS together with Cmp-S or Cmp-E on NDR,
Cmp, and BIConflictAck.

Writes follow the write rule of the interface specification. A write is written into a present line at once,
ahead of the requests queued in the line's entry. Its Cmp is sent in the same pass when the completion rule holds,
and otherwise the slice keeps a completion record of the head and retries it. A head is granted a write only while
it has a free record, and it has ``RECORDS`` (2) of them. Writes to a missing line go around the cache through the
write-back buffer, writes to a line whose fill is pending wait for the fill, and writes to an evicted victim are
written in place before the eviction ends. Each entry keeps protected bytes per unit, cleared as section 6.4
requires. Two records a head is the smallest number at which the D7 order of the design review is reached,
because each host then has its write of the other host's line and its own write-back outstanding at once. The
RTL's 4 records and the host limits of 3 MemWr and one write-back are scaled to 2 MemWr in all.

Data is one bit per unit of every copy (host caches, data bank, messages in flight, write-back buffer, DRAM). A
write of new data sets its own unit to 1 and the same unit of every other copy to 0, so a read that returns 0 is a
read of a value older than the last write. A write-back carries the bits of the copy it was made from. A unit that
the protected bytes mask is not written, and the writer's copy of it becomes 0. A store of a snooped host to a
protected unit is older than the write that set the unit, so it is lost in the same way.

The properties are listed in the following table.

======================= ==========================================================================================
Property                Checked as
======================= ==========================================================================================
single writer           a host in E or M excludes every other host's copy
inclusion               a host copy implies a resident line with the host's sharer bit, and for E or M the
                        exclusive bit unless an entry that holds the line snoops the host
host data               every unit of a host copy is current unless an entry that holds the line snoops the host
cache data              every unit of a resident line is current unless a host holds the line modified or its
                        write-back is in flight
memory data             every unit of a line that is not resident is current in DRAM or in the write-back buffer
read data               every MemData sent is current in both units (assertion)
order                   completions arrive in the order the host expects, Cmp before BIConflictAck
progress                stuttering deadlock check and the liveness property of section 1
======================= ==========================================================================================

The inclusion property was restated for the write rule. A write of another head clears the exclusive bit and sends BISnpInv to the owner in the same pass, so the owner holds the line in E or M without the exclusive bit
until it answers. The host data property is unchanged. Exception (b) of the completion rule did not need a weaker
one in any state reached, because every head that it does not wait for is snooped by the same pass.

2.2 Left out
------------

The message model leaves out MemRdData, MemRd I, MemInv with meta I or S, MemWr with meta A, CmpErr and poison
(a failed fill included), resets, snoop time-outs, configuration requests and AXI4 timing (a write-back drains and
a fill returns at any time). The victim is chosen in a fixed order (invalid, unshared, lowest way) instead of
pseudo-LRU. Two entries with one kept for writes means that two Req entries never exist at once, so conflicts
between two Req entries are covered only by the pipeline model, and only one entry evicts at a time.

A run takes at most ``RUN`` (4) requests and writes from the hosts and then starts again from reset once the slice
is quiet. Snoop write-backs are not counted. At this size the D7 order is reached with one write of the other
host's line and a snoop write-back (BUG 8 of section 5). The form in which each host evicts its line ahead of the
snoop needs six operations, and orders in which a host holds two writes of another host's line need five or six.
A run of 5, with one-unit writes only and without write-backs that keep S, explored 6.0 million states in 199 s
without an error, but its liveness proof did not finish within 5
minutes, and a run of 6 was not made. The write-back buffer has two lines, one more than the entries that can
evict at once, as the RTL's buffer has more lines than its entries can reserve. With one line, a write around the
cache waited for an eviction that waited for a write behind it on the same head.

The model cannot tell a write of new data that the protected bytes mask correctly from one that they mask wrongly,
because both leave a current value in the line. The mask is checked through the write-backs of modified lines
and through the host stores, whose data is marked.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model has two banks. Three lines map to the one set of bank 0 and one line to bank 1, each set with two
ways. Each head has a Req and a BIRsp stream with its own P0 register, and head 0 has an RwD stream. One rule is one
clock edge: P4 writes the tag decided in P3, P3 compares, merges, allocates, chooses the victim and passes or cancels,
the stages shift, and the arbiter registers one grant in P1. The arbiter is work-conserving and grants any stream or
entry pass whose bank is free.

The properties are listed in the following table.

=================================== ==============================================================================
Property                            Checked as
=================================== ==============================================================================
bank busy                           at most one request of a bank from its grant to its tag write
stream order                        at most one request of a stream between P1 and P3
tag unchanged P2 to P4              the line in the way at P4 is the line compared in P3 (assertion)
table never full at P3              a request that must allocate always finds a free entry (assertion)
write-back slot                     the buffer is never full when P3 pushes a line (assertion)
reserved ways                       no way is reserved by two entries, no line is in two ways
data belongs to its tag             a valid way that is not pending holds its own line's data
snoop before eviction               a victim has no sharer when its new tag is written (assertion)
progress                            stuttering deadlock check and the liveness property of section 1
=================================== ==============================================================================

3.2 Left out
------------

Hosts are not modelled. A BIRsp arrives on its stream at any time after the snoop, and the write-back of a snooped
owner is folded into its BIRsp. Only head 0 writes, with one P0 register, so the RwD line slots and the order in
which the port column offers them (plan, section 3) are not modelled. The model's arbiter has no turn for owed
requesters. The RTL's arbiter can leave a free bank idle for the favoured requester, and the model has no such idle
cycle. P5 and P6 are left out, so a read's data is checked at P4, and the partial write at edge 7 is not modelled.
Response slots are checked in the message model only. The entry reserve for writes is 0 here, so that two Req
entries can meet in one set. A run takes at most 3 requests from the heads and then starts again from reset once the
slice is quiet. A budget of 4 gave 8.2 million states, and its liveness proof did not finish within 5 minutes.

4 Runs
======

The runs that were made are listed in the following table. Each used 4 threads, except the first, and the times
include the liveness proof.

============================================= ========== ========== ===========================================
Run                                           States     Time       Result
============================================= ========== ========== ===========================================
msc_msg, cache data check without owner       1,989      0 s        cache data failed (section 6.4)
msc_msg, BIConflict on the Req stream         90,795     1 s        deadlock (section 6.1)
msc_msg, MemClnEvct after snoop write-back    118,114    1 s        cache data failed (section 6.5)
msc_msg, MemClnEvct clears the exclusive bit  1,012,012  9 s        inclusion failed (section 6.4)
msc_msg, data as two values and a ghost copy  > 21 M     > 300 s    cut at the time limit
msc_pipe, 4 requests a run, 1 slot            8.2 M      > 200 s    cut in the liveness proof
msc_msg, write rule, inclusion unchanged      225,034    6 s        inclusion failed (section 2.1)
msc_msg, write rule, no run limit             > 8.8 M    > 300 s    cut at the time limit
msc_msg, protected bytes kept from allocation 288,981    31 s       cache data failed (section 6.4), 1 thread
msc_msg, one write-back line                  677,751    73 s       deadlock (section 2.2), 1 thread
msc_msg, 4 per busy period, two lines         > 32 M     > 900 s    cut at the time limit
msc_msg, 5 a run, one-unit writes only        6.0 M      > 300 s    no error, cut in the liveness proof
msc_msg, one MemWr and one record a head      231,648    9 s        deadlock (section 6.5)
``make -C proto``: msc_msg                    915,602    170 s      No error found (4,297,251 rules fired)
``make -C proto``: msc_pipe                   661,202    20 s       No error found
============================================= ========== ========== ===========================================

Two runs failed on faults of the model itself and are not listed: a full-line store after MemInv that ignored the
protected bytes, and a lost store that left its unit undefined. The run of 5 a run also left out meta S
write-backs, meta I writes from S and the second place of the Req stream. The whole ``make -C proto`` took
11 minutes 49 seconds, the broken variants of section 5 included, most
of it in compiling the generated C. State counts of the variants vary a little between runs with 4 threads.

5 Broken variants
=================

Each model has a constant ``BUG``, 0 in the source. The Makefile writes a copy with another value into
``build/proto`` and requires that the run reports the error in the following table.

======== ===== ================================================ ====================================== =========
Model    BUG   Rule broken                                      Reported                               States
======== ===== ================================================ ====================================== =========
msc_msg  1     a fill answers every merged requester            invariant "single writer" failed       55,447
msc_msg  2     a fill reads DRAM before an older write-back     read returns stale data                13,763
msc_msg  3     writes ignore the protected bytes                invariant "cache data" failed          96,169
msc_msg  4     one record a head, two MemWr a host              deadlock                               438,205
msc_msg  5     no exception (b) of the completion rule          deadlock                               642,652
msc_msg  6     no exception (a) of the completion rule          deadlock                               108,351
msc_msg  7     protected bytes not cleared at the owner's snoop invariant "cache data" failed          112,221
msc_msg  8     none, the D7 order is a reachable state          invariant "D7 order not reached"       383,709
msc_pipe 4     victim choice ignores reserved and pending ways  invariant "no way reserved twice"      362
======== ===== ================================================ ====================================== =========

BUG 5 and 6 show that each exception is needed. Without (b), two heads in S that each write a unit with meta S
while the other's snoop is outstanding wait for each other. Without (a), the same happens when one of the two writes
has meta I. BUG 4 is the D7 order with more writes than records, and BUG 8 reaches the D7 order in the design.

The pipeline model also has ``BUG`` 3, which drops the count of allocating grants between P1 and P3. It was run
with 3 requests a run and one write-back line, and with 4 requests a run and one and two write-back lines, and the
state space held no error in any of them. With one write-back line the reservation at grant already allows only one
allocating grant in flight. With two lines a state with two allocating grants in flight and one free entry was
reached, but none in which both needed an entry, and the reason was not worked out. The count is therefore not shown
to be needed at this size, and the testbench run of the design review (R1) remains its test.

6 Rules for the RTL
===================

6.1 BIConflict
--------------

A BIConflict is sorted onto the head's BIRsp stream at the head receive, ahead of the request FIFO, and the top
grants it with at least 1 free NDR slot of the head. It never waits behind a request of its own head. With BIConflict
on the Req stream the message model deadlocks: head 1's request to line A is cancelled in P3 because A is the victim
being evicted, its BIConflict waits behind it, and the eviction waits for head 1's BIRsp (test
``tests/cases/murphi_conflict_behind_request.txt``). On the Req stream it would also need 3 free NDR slots while the
head's own request holds one.

Note that the model gives each head one outstanding request, so the request FIFO never fills. The RTL must make
sure that a BIConflict can enter the partition while its head's request FIFO is full of cancelled requests, for
example by keeping one FIFO place free for it while a snoop is outstanding to the head.

6.2 Responses and slots
-----------------------

A read completes with its DRS line alone, which carries the granted state, and every other request with exactly one
NDR. A BIConflictAck is presented after the head has taken every BISnp sent to it before the Ack, and after every
completion already queued for the head, DRS lines included, so a host that sees its completion before the
BIConflictAck answers the snoop from its new state. In the message model a MemData comes with Cmp-S or Cmp-E on
NDR, and the BIConflictAck follows that NDR in the NDR FIFO, which gives the same order.

The grant thresholds are given in the following table. A request holds its NDR slot (and its DRS slot for a read)
from the cycle it passes P3 until its response enters the FIFO, also while it waits in an entry.

=================== ====================
Stream              Free NDR slots
=================== ====================
Req                 3 and 1 DRS slot
RwD                 2
snoop write-back    1
BIConflict          1
BIRsp               0
=================== ====================

6.3 Miss table and victims
--------------------------

An entry's victim line counts as a match in P3 from its allocation until the pass that writes the new tag. A Req or
a write to that line is cancelled, except a MemClnEvct and a write-back from the owner, which are done in place.
Victim choice skips ways that are fill pending, ways that an entry has reserved, and ways whose line has an entry of its
own. A fill reads DRAM only when the write-back buffer holds no line with its address. A fill pass answers only the
requester that allocated the entry (confirmed by BUG 1), and later requesters are replayed in order.

With two entries, a Req may allocate only while both are free, which is the scaled form of the rule that keeps entries
for writes.

6.4 Writes and clean evictions
------------------------------

Every write follows the write rule of the interface specification. A write is never held in a partition resource
for a snoop answer. Only its Cmp waits, in a completion record, and the record pass that finds a listed sharer not
yet snooped sends it BISnpInv. A write of a snooped exclusive owner is masked by the protected bytes, so the bytes
that other heads wrote after the owner was snooped are never overwritten by its older data (confirmed by BUG 3).

The protected bytes count from the pass that snoops the exclusive owner and are cleared by it, as in the RTL. Kept
from allocation on, they hold writes older than a copy that a head obtained later in the same entry, and the write-back of
that head, once it owns the line and is snooped, loses its stores (BUG 7, test
``tests/cases/murphi_protected_bytes_stale.txt``).

Until an owner's write-back arrives, the line stays exclusive to that head, so a read from another head snoops the
owner even though the owner has dropped the line (test ``tests/cases/murphi_owner_writeback_in_flight.txt``).

A MemClnEvct is done in place. It clears the sender's sharer bit and the exclusive bit only when the sender is listed
as a sharer, and changes nothing otherwise (test ``tests/cases/murphi_clean_evict_not_sharer.txt``).

6.5 Host behaviour assumed
--------------------------

The models assume the following of a host, and the testbench's host model must follow it:

* A host answers a snoop of a modified line with MemWr on the snoop write-back stream and sends its BIRsp after that
  MemWr's Cmp.
* A host with its own MemWr of the snooped line outstanding answers the snoop after the Cmps of those writes.
* A host with any other request outstanding to the snooped line sends BIConflict and answers after BIConflictAck.
* A host sends no request for a line while it is answering a snoop to it. Without this rule, a MemClnEvct sent after
  a BISnpData write-back overtook that write-back and cleared the owner's exclusive bit while the line's data was in
  flight.
* A host keeps at most as many MemWr outstanding as it has completion records, its write-backs included.
* A host sends no Req for a line while its own MemWr of the line is outstanding, and no MemWr of a line while its
  own Req of the line is outstanding.

The fifth rule leaves a host that has reached its limit unable to answer a snoop of a line that it holds modified,
because the write-back would exceed the limit. With one record and one MemWr a head, the model deadlocks when each of
two hosts owns a line and sends one write of the other's line: each write waits for the other host's answer, and
neither host can send its write-back. With 4 records the same order needs four writes of the other host's line from
each host, which the runs of section 4 do not reach, but the argument is the same. The write-back that answers a
snoop therefore needs a record that the host's other writes cannot take. The interface specification takes this
form: with 4 records a head, a host keeps at most 3 MemWr and besides them one write-back of a modified line
outstanding. The model's limit of 2 MemWr in all counts the write-back, which is the second MemWr of each host in
the D7 order that it reaches. A run with the limit in the specification's form was not made.

6.6 Pipeline
------------

A bank is granted only when no request to it was granted in the previous two cycles. Every Req and RwD grant counts
as one that may allocate and reserves one write-back slot while it is between P1 and P3, and a Req is granted only
while the free entries exceed those grants. Each partition stream has at most one request between P1 and P3, and a
cancelled request stays in its P0 register.

7 Directed tests
================

Each counterexample found, and each broken variant, is kept as a directed test in ``tests/cases`` as listed in the
following table.

======================================== ===================================================================
File                                     Case
======================================== ===================================================================
murphi_conflict_behind_request.txt       BIConflict while the head's own request to the victim is cancelled
murphi_clean_evict_not_sharer.txt        late MemClnEvct after the sender was invalidated
murphi_owner_writeback_in_flight.txt     read from one head while the owner's MemWr is in flight
murphi_fill_answers_merged.txt           two heads merged in one entry, MemRd S then MemRd A
murphi_fill_after_writeback.txt          fill of a line whose write-around is still in the buffer
murphi_victim_reserved.txt               two misses to one empty set, fills returned out of order
murphi_protected_bytes_stale.txt         write-back masked by the protected bytes of an older write
murphi_write_limit_writeback.txt         each host at its MemWr limit owns the line the other writes
======================================== ===================================================================
