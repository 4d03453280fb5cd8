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
msc_msg.m    message protocol: hosts, the head streams, per-head response slots, tag array, miss table,
             write-back buffer and DRAM, each message taken in one atomic step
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

Three lines map to the one set. Each head has the streams Req, RwD, snoop write-back and BIRsp towards the slice,
and NDR, DRS and BISnp back, each a FIFO in order. The hosts issue MemRd (meta S and A), MemInv (meta A, followed by a
full-line store), MemClnEvct, MemWr of a modified line, MemWr without a copy, and BIConflict, and they answer BISnpData
and BISnpInv with BIRspS or BIRspI after writing back a modified line. The slice answers with MemData on DRS together
with Cmp-S or Cmp-E on NDR, Cmp, and BIConflictAck.

Data is one bit per copy (host caches, data bank, messages in flight, write-back buffer, DRAM). A write sets its own
copy to 1 and every other copy of the line to 0, so a read that returns 0 is a read of a value older than the last
completed write.

The properties are listed in the following table.

======================= ==========================================================================================
Property                Checked as
======================= ==========================================================================================
single writer           a host in E or M excludes every other host's copy
inclusion               a host copy implies a resident line with the host's sharer bit (and the exclusive bit)
host data               a host copy is current unless a BISnp to it is still unanswered
cache data              a resident line is current unless the tag records an exclusive owner
memory data             a line that is not resident is current in DRAM or in the write-back buffer
read data               every MemData sent is current (assertion)
order                   completions arrive in the order the host expects, Cmp before BIConflictAck
progress                stuttering deadlock check and the liveness property of section 1
======================= ==========================================================================================

2.2 Left out
------------

The message model leaves out partial writes and byte enables, MemRdData, MemInv with meta I, MemWr with meta S from
an eviction, CmpErr and poison, resets, snoop time-outs, configuration requests and AXI4 timing (a write-back drains
and a fill returns at any time). Each head has one request outstanding. A host whose MemWr of a line it holds no copy
of is in flight answers a snoop of that line at once, not after the write's Cmp. A host writes only as the owner or
without a copy, and a write without a copy leaves none. Write claims, the turns of waiting heads, writes served ahead
of an entry's queue and writes that keep a copy are therefore not modelled. MemRd with meta I was in the first runs
and was removed to bring the run under 5 minutes. The victim is chosen in a fixed order (invalid, unshared, lowest
way) instead of pseudo-LRU. Two entries with one kept for writes means that two Req entries never exist at once, so
conflicts between two Req entries are covered only by the pipeline model.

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

============================================= ========= ========== ============================================
Run                                           States    Time       Result
============================================= ========= ========== ============================================
msc_msg, cache data check without owner       1,989     0 s        cache data failed (section 6.4)
msc_msg, BIConflict on the Req stream         90,795    1 s        deadlock (section 6.1)
msc_msg, MemClnEvct after snoop write-back    118,114   1 s        cache data failed (section 6.5)
msc_msg, MemClnEvct clears the exclusive bit  1,012,012 9 s        inclusion failed (section 6.4)
msc_msg, data as two values and a ghost copy  > 21 M    > 300 s    cut at the time limit
msc_pipe, 4 requests a run, 1 slot            8.2 M     > 200 s    cut in the liveness proof
``make -C proto``: msc_msg                    1,754,925 70 s       No error found
``make -C proto``: msc_pipe                   661,202   21 s       No error found
============================================= ========= ========== ============================================

The whole ``make -C proto`` took 2 minutes 54 seconds, the broken variants of section 5 included.

5 Broken variants
=================

Each model has a constant ``BUG``, 0 in the source. The Makefile writes a copy with another value into
``build/proto`` and requires that the run reports the error in the following table.

======== ===== ================================================ ====================================== ========
Model    BUG   Rule broken                                      Reported                               States
======== ===== ================================================ ====================================== ========
msc_msg  1     a fill answers every merged requester            invariant "single writer" failed       4,508
msc_msg  2     a fill reads DRAM before an older write-back     read returns stale data                227
msc_pipe 4     victim choice ignores reserved and pending ways  invariant "no way reserved twice"      3,082
======== ===== ================================================ ====================================== ========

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

A MemWr from the head that the tag records as exclusive owner is written in place on either write stream, whatever
the miss table holds, and clears or keeps the owner's sharer bit by its meta. Until it arrives, the line stays exclusive
to that head, so a read from another head snoops the owner even though the owner has dropped the line (test
``tests/cases/murphi_owner_writeback_in_flight.txt``).

A MemWr from a head without a copy goes around the cache when the line is not resident, is written in place when no
other head holds it, opens an entry that snoops the owner and is cancelled when another head holds it exclusive, and
is written in place with its Cmp withheld in a new entry when other heads share it. The message model cancels such a
write while its line or victim line has an entry. The RTL cancels it without a claim only while its line is a victim
under eviction. On a line that an entry holds, the write claims the entry and is served in its turn, and a snoop
write-back is served at once. The outcome of every write on such a line is given in the interface specification,
section 4.3.

A MemClnEvct is done in place. It clears the sender's sharer bit and the exclusive bit only when the sender is listed
as a sharer, and changes nothing otherwise (test ``tests/cases/murphi_clean_evict_not_sharer.txt``).

6.5 Host behaviour assumed
--------------------------

The models assume the following of a host, except where section 2.2 says otherwise, and the testbench's host model
must follow it:

* A host answers a snoop of a modified line with MemWr on the snoop write-back stream and sends its BIRsp after that
  MemWr's Cmp.
* A host with its own MemWr of the snooped line in flight answers the snoop after that write's Cmp.
* A host with any other request outstanding to the snooped line sends BIConflict and answers after BIConflictAck.
* A host sends no request for a line while it is answering a snoop to it. Without this rule, a MemClnEvct sent after
  a BISnpData write-back overtook that write-back and cleared the owner's exclusive bit while the line's data was in
  flight.

Because of the second rule, the RTL serves the write of a head that an entry snoops ahead of that entry's queue,
without waiting for other snooped heads whose own writes of the line wait.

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
======================================== ===================================================================
