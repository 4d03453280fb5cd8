.. ============================================================================
.. interface.rst  SEARSPORT-MSC ports, registers and behaviour
.. ============================================================================

==========================================
SEARSPORT-MSC interface specification
==========================================

1 Overview
==========

SEARSPORT-MSC is one slice of a memory-side inclusive cache. It serves eight CXL.mem host heads, holds 1,024 lines of
64 bytes (64 KB) and tracks, for every cached line, which of the eight hosts may hold a copy. Misses and write-backs
go to one DDR5 subchannel through a 256-bit AXI4 master. The slice also carries a 544-bit feed-through bus for the
neighbouring slice.

The slice is built as a top (``msc_top``) and eight copies of one port partition (``msc_port``, instances
``u_port0`` to ``u_port7``). This document specifies everything that is seen at the ports of both levels: signals,
encodings, handshakes, the configuration registers and the outcome wherever requests can meet.

2 Clocks and resets
===================

2.1 Clocks
----------

The clocks are listed in the following table. All functional clocks are mutually asynchronous.

=============== ========= =================================================
Port            Period    Domain
=============== ========= =================================================
``hclk0-7``     1.000 ns  head ``N`` ports and the head side of partition N
``cclk``        1.250 ns  core (tag and data pipeline, partition core side)
``mclk``        1.250 ns  AXI4 master and the memory side of the buffers
``pclk``        1.000 ns  feed-through registers
``tclk``        10.00 ns  every register in scan shift
=============== ========= =================================================

2.2 Resets
----------

Each functional domain has one active-low reset input. The input may change at any time: a two-stage synchronizer
samples it on the domain's own clock, so both assertion and release take effect two clock edges after the input
changes, and every register behind it resets synchronously (no scan flop of the library has an asynchronous clear).
The clock must therefore run while the reset is low. The feed-through has no reset. The reset inputs are listed in the following
table with the minimum low time that guarantees a complete reset.

=============== ============ ==================================================================
Port            Minimum low  What it clears
=============== ============ ==================================================================
``rst_h0_n-7``  20 ns        head N: both sides of partition N's FIFOs, its credits, its snoop
                             write-back sorting and head-side snoop addresses
``rst_c_n``     20 ns        core: pipeline, miss table, arbiter, buffers' core side, the core
                             side of every partition, configuration registers, tag array (sweep)
``rst_m_n``     20 ns        memory: AXI4 master and the buffers' memory side
=============== ============ ==================================================================

The minimum of 20 ns covers two synchronizer stages and the handshake back across every crossing on both sides
(sixteen ``cclk`` cycles, twenty ``hclk`` cycles, sixteen ``mclk`` cycles).

A reset clears both sides of every crossing that its domain touches. While the logic behind a port is in reset,
from either side of a crossing, its ``ready`` (for inputs) and ``valid`` (for outputs) are held low, so no transfer
is accepted or offered.

Head reset alone (``rst_hN_n``)
  Requests, write data and responses held in partition N are lost, and so are head N's requests and writes still
  waiting in the top's P0 registers. Every snoop outstanding to head N is answered by the partition with BIRspI, so
  the miss-table entries that wait for it go on, and a BIRsp of head N that has already reached the top is applied
  to its entry. A request of head N that the top has granted or queued in the miss table before the reset is still
  carried out (fills, write-backs, snoops and tag updates), except that a write which reaches the tag compare while
  the top sees the reset is not written. No response to a request from before the reset reaches head N after it,
  and the top restores head N's response credits to the FIFO sizes. Other heads see no effect except that snoops to
  head N complete at once. Port registers (base, limit, enable) keep their values. Head N's sharer bits, and the
  exclusive bit of any line it owns, are kept, so a later request to such a line snoops head N once more. The host
  comes out of its reset holding no copy and answers those snoops with BIRspI.

Core reset alone (``rst_c_n``)
  Every cached line, the miss table and every partition's queued requests and responses are lost, on both clocks of
  each partition. Heads see ``ready`` low from assertion until the tag array has been swept (64 ``cclk`` cycles
  after release). Requests accepted after that wait until the memory side reports no AXI4 transfer outstanding.
  Bursts already issued on AXI4 are finished by the memory side, and their R and B responses are discarded.
  Configuration registers return to their reset values. Host copies are not snooped: the hosts must be reset or must
  drop their copies, since the slice no longer tracks them.

Memory reset alone (``rst_m_n``)
  The buffers keep their contents. AXI4 outputs are idle during reset. After release the core side issues again
  every write-back that had no BRESP and every fill that had not received all its data. The core sees fills and
  write-backs delayed, never lost. The AXI4 slave must be reset together with ``rst_m_n``.

All resets together
  The slice starts empty. The first request is accepted after the tag sweep.

3 Head ports
============

3.1 Handshake
-------------

Every head stream is a valid/ready stream on ``hclkN``. A transfer takes place on a rising edge where both
``valid`` and ``ready`` are 1. Once ``valid`` is 1, the sender holds ``valid`` and the payload until the transfer.
``ready`` may depend on nothing but registers, so it can be 0 in any cycle. Lines on RwD and DRS move as two beats,
bytes 0 to 31 first. The header of an RwD line is held equal on both beats and is sampled on the first. The header
of a DRS line is equal on both beats.

At the top the signals carry the prefix ``hN_`` (``h0_req_valid``), in the partition the prefix ``h_``.

3.2 Signals
-----------

The head signals of one partition are listed in the following table. Direction is seen from the slice.

================== === ====== ==========================================================
Signal             Dir Width  Meaning
================== === ====== ==========================================================
``req_valid``      in  1      M2S Req valid
``req_ready``      out 1      M2S Req ready
``req_opcode``     in  4      M2S Req opcode (table 3.3)
``req_meta``       in  2      requested state: 00 I, 10 S, 11 A (01 is taken as I)
``req_tag``        in  16     request tag, returned in the response
``req_addr``       in  46     line address (byte address bits 51 to 6)
``rwd_valid``      in  1      M2S RwD beat valid
``rwd_ready``      out 1      M2S RwD beat ready
``rwd_opcode``     in  4      RwD opcode (table 3.3)
``rwd_meta``       in  2      host state after the write: 00 I, 10 S, 11 A
``rwd_tag``        in  16     request tag
``rwd_addr``       in  46     line address
``rwd_data``       in  256    write data beat
``rwd_be``         in  32     byte enables of the beat
``birsp_valid``    in  1      M2S BIRsp valid
``birsp_ready``    out 1      M2S BIRsp ready
``birsp_opcode``   in  3      BIRsp opcode (table 3.3)
``birsp_bitag``    in  12     BITag of the snoop answered
``ndr_valid``      out 1      S2M NDR valid
``ndr_ready``      in  1      S2M NDR ready
``ndr_opcode``     out 3      NDR opcode (table 3.3)
``ndr_meta``       out 2      state granted to the host
``ndr_tag``        out 16     tag of the request completed
``drs_valid``      out 1      S2M DRS beat valid
``drs_ready``      in  1      S2M DRS beat ready
``drs_meta``       out 2      state granted to the host
``drs_tag``        out 16     tag of the request answered
``drs_poison``     out 1      data is poisoned (error)
``drs_data``       out 256    read data beat
``bisnp_valid``    out 1      S2M BISnp valid
``bisnp_ready``    in  1      S2M BISnp ready
``bisnp_opcode``   out 3      BISnp opcode (table 3.3)
``bisnp_bitag``    out 12     BITag; bits 11 to 5 are 0
``bisnp_addr``     out 46     line address snooped
================== === ====== ==========================================================

3.3 Encodings
-------------

The opcodes used by the slice are listed in the following table. An opcode not listed is reserved.

============ ============= ===== ==============================================================
Stream       Name          Code  Use
============ ============= ===== ==============================================================
Req          MemInv        0x0   ownership without data (meta A), or give up the copy (meta I)
Req          MemRd         0x1   read, granted the state asked in ``req_meta``
Req          MemRdData     0x2   read, granted A when no other host holds the line, else S
Req          BIConflict    0x4   host request met a snoop to the same line
Req          MemClnEvct    0xA   host drops a clean copy
RwD          MemWr         0x1   write the enabled bytes of the line
BIRsp        BIRspI        0x0   host holds no copy now
BIRsp        BIRspS        0x1   host keeps a shared copy
BIRsp        BIRspE        0x2   host keeps an exclusive copy (only for BISnpCur, not sent)
NDR          Cmp           0x0   completion
NDR          Cmp-S         0x1   completion, host may hold the line shared
NDR          Cmp-E         0x2   completion, host holds the line exclusive
NDR          BIConflictAck 0x4   answer to BIConflict
NDR          CmpErr        0x7   error completion (out of range, reserved opcode, failed set)
BISnp        BISnpData     0x1   host must drop to S or I, writing back modified data first
BISnp        BISnpInv      0x2   host must drop to I, writing back modified data first
============ ============= ===== ==============================================================

The BITag of a snoop is ``{7'b0, generation, entry[3:0]}``, where ``entry`` is the miss-table entry that sent it and
``generation`` flips each time the entry is allocated.

3.4 Host obligations
--------------------

The slice relies on the following behaviour of each host:

* A host keeps at most 6 M2S Req outstanding (sent and not yet completed), BIConflict not counted.
* A host keeps at most 3 MemWr outstanding (sent and not yet completed), and besides them at most one MemWr that
  writes back a line that it holds modified.
* A host that holds a snooped line modified writes it back with MemWr and sends its BIRsp after that MemWr's Cmp.
* A host with its own MemWr of the snooped line in flight answers the snoop after that write's Cmp.
* A host with any other request outstanding to the snooped line sends BIConflict and answers the snoop after the
  BIConflictAck.
* A host sends no new request for a line while it is answering a snoop to that line.
* A host takes every BISnp without waiting for a BIConflictAck or a completion.

4 Requests and their outcome
============================

4.1 Line state
--------------

For every cached line the slice keeps a valid bit, a dirty bit (the line differs from DRAM), an exclusive bit and
eight sharer bits, one for each head. A head whose sharer bit is set may hold a copy. When the exclusive bit is set
exactly one sharer bit is set, and that head may hold the line modified. The cache is inclusive: a head can hold only
a line that the slice caches. A request never snoops its own head, except for a write on a line that a miss-table
entry holds (section 4.3). The entry can then snoop its own requester, and the head of a write that keeps a copy of
a line that the entry evicts.

4.2 Reads and ownership requests
--------------------------------

A read (MemRd or MemRdData) completes with its DRS line alone, and every other request with one NDR. The outcome of
a request from head ``r`` to line ``L`` is given in the following table. "Others" are the heads other than ``r``
whose sharer bits are set.

================ ================================= ===========================================================
Request          Line state                        Outcome
================ ================================= ===========================================================
MemRd I          hit, no other exclusive owner     DRS, meta I; state unchanged
MemRd S          hit, no other exclusive owner     DRS, meta S; ``r`` added to the sharers
MemRdData        hit, no others                    DRS, meta A; sharers = {r}, exclusive
MemRdData        hit, others share                 DRS, meta S; ``r`` added to the sharers
MemRd A          hit, no others                    DRS, meta A; sharers = {r}, exclusive
MemRd A          hit, others share                 BISnpInv to each other sharer, then as above
any read         hit, another head owns exclusive  BISnpData to the owner (BISnpInv for MemRd A), then as above
MemInv A         hit                               as MemRd A, answered with NDR Cmp-E and no data
MemInv I         hit                               ``r`` removed from the sharers; NDR Cmp
MemInv I         miss                              NDR Cmp
MemInv S         hit                               as MemRd S, answered with NDR Cmp-S and no data
MemClnEvct       hit, ``r`` a sharer               ``r`` removed from the sharers (and the exclusive bit); NDR Cmp
MemClnEvct       hit, ``r`` not a sharer           state unchanged; NDR Cmp
MemClnEvct       miss                              NDR Cmp
BIConflict       any                               NDR BIConflictAck (section 4.5)
any other Req    miss                              fill from DRAM (section 4.4), then as for a hit
================ ================================= ===========================================================

A snooped head answers BISnpData with BIRspS or BIRspI and BISnpInv with BIRspI. A head that holds the line modified
must first write it back with MemWr (meta S or I), which the partition sorts onto the snoop write-back stream or the
RwD stream (section 7.3). The request is served once every snoop it caused has been answered and every such
write-back has been written into the data bank.

4.3 Writes
----------

A MemWr writes the bytes whose enables are 1 and leaves the others. Its ``rwd_meta`` gives the head's state after the
write: I removes the head from the sharers, S keeps it as a sharer without the exclusive bit, A keeps it as the
exclusive owner once no other head is listed. A write never makes a head an owner of a line that another head shares.
A snoop write-back (section 7.3) is a write like any other. The outcome of a write from head ``w`` to line ``L`` is
given by the first row of the following table that applies.

=================================== ===========================================================================
Line state                          Outcome
=================================== ===========================================================================
fill of ``L`` requested, not ended  waits until the fill has ended, then as below; a failed fill (section 5.4)
                                    leaves ``L`` missing
miss                                written around the cache to DRAM with byte strobes; NDR Cmp when buffered
hit, not held, no others            written in place, dirty set; NDR Cmp
hit, not held, others listed        an entry opens and sends BISnpInv to the others; written in place at once,
                                    dirty set; NDR Cmp withheld until they have answered
hit, held by an entry               written in place at once, ahead of the entry's queued requests, dirty set;
                                    NDR Cmp in the same pass or withheld (below)
=================================== ===========================================================================

A write around the cache leaves no host state: the head is taken as holding no copy. A line is held by a miss-table
entry from the request that opens the entry until its queued requests have been served, its snoops have been
answered, no withheld Cmp of a write on the line is left and no head waits for the entry. A valid line is also held
while an entry evicts it, and a write to it is written into the victim before the victim's write-back. A write to a
missing line whose entry is still evicting its victim, and has not requested its fill, is written around the cache,
and the entry's fill is issued after this write.

The Cmp of a write on a held line is sent once no head other than ``w`` may still hold a copy older than the write.
That is the case once every other head that is listed as a sharer, or that the entry snoops, has answered. Two kinds
of head are not waited for:

* a head whose own write of ``L`` with meta I has been written and waits for its Cmp, since it holds no copy;
* for a write with meta S or A, a head whose own write of ``L`` with meta S or A has been written and waits for its
  Cmp.

The second case has no order in which both writes complete with every other copy current, because each of the two
heads answers its snoop only after its own Cmp (section 3.4). Each write then completes without the other head's
answer, and the copy of each head lacks the bytes of the other's write until it answers its snoop. The pass that
finds a listed head not yet snooped sends it BISnpInv. A write with meta S or A on a line that an entry evicts also
snoops its own head, so the line leaves the cache only after that head has answered.

While its Cmp is withheld, a write is kept in the top as a completion record of its head, in place of its line,
and is tried again in turn with the head's other writes (section 7.3). The top keeps 4 records for each head, and a
write line or snoop write-back is granted only while its head has a free record. By the obligations of section 3.4
(at most 3 MemWr and one write-back of a modified line outstanding), every write that must wait for other heads'
answers gets a record and leaves its partition, so the later writes of its head, and its write-back, reach the top.
Completions of one head's writes to one line are sent in the order of the writes: a write of a head that has a
withheld write of the line withholds its Cmp too.

While an entry snoops the line's exclusive owner and the owner has not answered, the owner's data (its copy and
every MemWr that it sends before it answers) is older than every write of another head on the line from the pass
that sent the snoop on. The entry keeps the byte enables of those writes, counted from that pass, and a write of the
owner leaves those bytes unchanged. An owner's write-back therefore never overwrites the bytes of a write that
another head made after the owner was snooped. Writes of heads that hold no exclusive copy are written in the order
in which they reach the tag compare.

The exclusive bit is cleared while a write's Cmp is withheld, and a write with meta A takes it with its Cmp when
``w`` is then the only sharer. No read and no MemInv with meta S or A is served on a held line before every snoop
of the entry has been answered and every withheld Cmp of the line has been sent.

4.4 Misses and evictions
------------------------

A miss allocates one of 16 miss-table entries and a victim way in its set. Victims are chosen in this order: an
invalid way, a valid way with no sharers, then the way that tree pseudo-LRU selects. A way whose fill is pending,
a way that an entry has reserved and a failed way (section 5.2) are never chosen. A victim with sharers is first
snooped with BISnpInv at each sharer. A dirty victim is then written back through the write-back buffer. The fill
read is issued after every older write to the same line in the write-back buffer has been accepted by AXI4 (BRESP
received). When the fill data has arrived, the line is written into the data bank and the tag array, and the oldest
request of the entry is answered. Every other request that merged into the entry (reads only) is then served
again in order by the rules of section 4.2. Requests of the Req stream hold at most 14 entries at a time, and
the last two are kept for writes that open an entry (section 4.3).

When the miss table or the write-back buffer is full, or every way of the set is pending or reserved, the request
waits in the top and is retried. An entry queues at most three requests, the one that opened it included. A read
that finds the line's entry with three requests queued, or other heads waiting for the entry, waits and is retried
in the same way, and its head joins the entry's waiting heads. A Req that waits holds back the later requests of the
head's Req stream. A write that waits holds back only the later writes of its head to the same line. Every write line that
the partition holds is offered to the top (section 7.3), so a later write of the head to another line may complete
first. Waiting never blocks another head's streams.

While heads wait for an entry, only the head whose turn it is may merge a read into it. The turn steps through the
heads in order, one head per cycle, and stops at a head that waits. A turn that is not taken by the second tick of a
free-running 128-cycle counter at which the entry has a free queue place passes to the next head. An entry is not released while heads wait for it, and a head reset takes its head off the list.

Let G be the grant bound of section 4.6 and T the time that an entry takes to serve its oldest request, which is at
most G + 4 cycles for a read that needs no snoop and about A + 3G for one that does, where A is the time in which
the hosts answer a snoop (bounded by the snoop time-out of section 5.3). A waiting head has at most seven turns
ahead of its own. A turn ends within T + G + 11 cycles when its head's host takes its responses, and a turn that is
not taken passes on within T + 264 cycles. When every turn ahead is taken, a refused read is answered within
11T + 8(G + 11) cycles of its first refusal.

A write is written in its first pass once the fill of its line, if one was requested, has ended. A withheld Cmp is
sent by a retry of the write's completion record after the last answer that it waits for. The column offers the
head's records and write lines in turn, so that retry comes within seven grants of the head's RwD stream.

The following waits have no bound: a request retried because the miss table is full or because every way of its
set is pending or reserved, and a read of a line that is being evicted, which is cancelled without a turn until the
eviction ends.

A host's own MemWr of a line snooped for another head's write never waits behind that write. A write that waits for
other heads' answers leaves its partition slot as a completion record, so the host's later writes reach the top and
are written like any other.

4.5 Where requests meet
-----------------------

The cases where two requests meet on one line or one resource are listed in the following table.

====================================== ==================================================================================
Case                                   Outcome
====================================== ==================================================================================
two requests of one head, one stream   served in arrival order when on the same line; completions of different lines may
                                       return in any order (matched by tag)
Req and RwD of one head, same line     order is free between the two streams
two heads, same line                   serialized; the request that reaches the miss table or the tag compare first is
                                       served first, except writes, which are written ahead of an entry's queued requests
                                       (section 4.3); heads that an entry refuses merge in turn (section 4.4)
write against a snoop to the same line a write of the snooped head completes before that head's BIRsp; a write of another head
                                       is written at once, its bytes are kept from the snooped head's later writes, and its
                                       Cmp follows the snooped head's answer (section 4.3)
fill against a write                   a write to a line whose fill was requested waits for the fill; a write around the
                                       cache that is older than a fill reaches DRAM before the fill read
BIConflict against BISnp               BIConflictAck is presented after the head has taken every BISnp that the slice sent
                                       to it before the Ack and every completion queued for it before the Ack, DRS lines
                                       included
configuration write against traffic    takes effect for every request that enters the partition after its NDR Cmp has been
                                       presented; earlier requests may see the old or the new value
HEAD_CTRL[N] write against a snoop     either may take effect last, and HEAD_CTRL[N], the head's range check and its
time-out of head N                     stuck state (section 5.3) take the same one, so HEAD_CTRL[N] reads 1 exactly
                                       when the head's requests that follow both are served
two partial writes, or partial and     each write is one read, merge and write pass in one bank slot, so no write is lost
full, to one line
====================================== ==================================================================================

4.6 Latency and throughput
--------------------------

A read hit that is granted at once returns its line at the top's response register 6.5 ``cclk`` cycles after it
enters the top's request register (limit 8). Read hits spread over the four banks sustain one line per ``cclk``
cycle.

The arbiter grants one of 33 requesters in each cycle: the four streams of each partition and the miss table's
candidate entry, which carries the internal passes and moves on to the next entry only after its own grant. A
requester is ready while it offers a request, its head has the response slots that the grant takes (section 7.3),
for a request that may allocate the miss table has room, and for a write line or a snoop write-back its head has a
free completion record (section 4.3). A ready requester that is not granted is owed a
grant, and the owed requesters are favoured in turn. A requester that stays ready and is first passed over in
cycle t0 is granted by cycle t0 + 100, also when every requester targets its bank (plan, section 2.3). Each time
the favoured requester or the next one in turn stops being ready before its grant, the bound grows by up to 2
cycles. The bound does not hold while a favoured requester that pushes into the write-back buffer (a write, a
snoop write-back or an allocation pass) waits for a free slot. A request cancelled in P3 starts its wait again.

5 Errors
========

5.1 Request errors
------------------

A request whose line address lies outside ``[BASE, LIMIT]`` of its head, or any request of a disabled head except a
configuration packet, is out of range. A snoop write-back is not range checked. An out-of-range read or MemRdData is
answered with DRS, ``drs_poison`` 1 and zero data, meta I. Any other out-of-range request and any reserved opcode is
answered with NDR CmpErr. The write data of a failed MemWr is discarded. The line state is never changed by a failed
request.

5.2 Tag errors
--------------

Every tag entry carries SEC-DED check bits. A single-bit error is corrected, the corrected entry is written back and
``ECC_CORRECTED`` is incremented. A way with a double-bit error is rewritten as a correctly encoded entry with its
failed bit set: it never hits and is never a victim. ``ECC_FAILED`` is incremented once for each way found with a
double-bit error. A miss in a set with a failed way is answered with poisoned data (reads) or CmpErr (writes and
ownership requests), and ``STATUS.tag_fatal`` and the ``fatal_error`` output are set, because the failed line's
owner cannot be snooped.

5.3 Snoop errors
----------------

A BIRsp that matches no outstanding snoop of its head (wrong entry, wrong generation or already answered) is
dropped and counted in ``BIRSP_UNMATCHED``.

A snoop to head N that the host has not answered in time is answered by the partition with BIRspI, the head is
disabled (the time-out clears ``HEAD_CTRL[N]`` bit 0) and ``STATUS`` bit N, ``STATUS.snoop_fatal`` and
``fatal_error`` are set. Writing ``HEAD_CTRL[N]`` with 1 enables the head again. The time-out is counted in nine
ticks of a free-running counter with a period of P = ceil(T / 8) ``cclk`` cycles, where T is the value of
``SNOOP_TIMEOUT``. For a snoop sampled on ``c_bisnp_valid`` at rising edge A, ``c_birsp_valid`` rises with its
BIRspI at one of the edges A + 8P + 3 to A + 9P + 2, given a free BIRsp credit and no other answer of the partition
waiting. A host answer that is ready in the partition (its snoop write-backs taken by the top) when the snoop
expires wins, also while it waits for a BIRsp credit, and the snoop does not time out. Otherwise the time-out wins,
and the host's answer is counted in ``BIRSP_UNMATCHED``.

A snoop that times out while it still waits in the partition stays queued for the head, and the host's answer to it
is counted in ``BIRSP_UNMATCHED``. A snoop to a head that a time-out has disabled is presented and timed out like
any other. The exception is a stuck head, one that leaves a presented BISnp untaken for 31 consecutive ``cclk``
cycles after a time-out. Later snoops to a stuck head are answered with BIRspI at once and are not presented, until
the host takes a snoop, ``HEAD_CTRL[N]`` is written 1 or the head is reset.

5.4 AXI4 errors
---------------

A fill whose R beats carry SLVERR or DECERR is not installed. The read that waits for it is answered with poisoned
data and meta I, and a MemInv whose fill fails is answered with CmpErr. A BRESP of SLVERR or DECERR is counted. Both
set ``STATUS.axi_error`` and increment ``AXI_ERRORS``.

6 Configuration
===============

6.1 Packets
-----------

Configuration arrives in-band on head 0's Req stream. A head 0 request whose line address bits 45 to 40 are all 1
is a configuration packet. It is not range checked. Address bits 39 to 32 give the register index and bits 31 to 0
the write data. A packet is handled in order with head 0's other requests. The packet kinds are listed in the
following table.

=========== ==================================================================
Opcode      Action
=========== ==================================================================
MemInv      register write; NDR Cmp once the write has taken effect
MemRd       register read; DRS with the value in data bits 31 to 0, all other
            data bits 0, meta I, no poison
other       NDR CmpErr
=========== ==================================================================

A request of heads 1 to 7 in this window, a MemWr included, is out of range. A MemWr of head 0 in the window is not
a packet and is range checked and served as any other write. An unknown index reads 0 and ignores writes.

6.2 Registers
-------------

The registers are listed in the following table. N is the head number, 0 to 7.

======= ===================== ====== =========== ====================================================
Index   Name                  Access Reset       Contents
======= ===================== ====== =========== ====================================================
0x00+N  HEAD_CTRL[N]          RW     0x1         bit 0 enable, reads back as written, cleared by a
                                                 snoop time-out of head N
0x08+N  BASE_LO[N]            RW     0x0         line address bits 31 to 0 of the head's lowest line
0x10+N  BASE_HI[N]            RW     0x0         bits 13 to 0: line address bits 45 to 32
0x18+N  LIMIT_LO[N]           RW     0xFFFFFFFF  line address bits 31 to 0 of the head's highest line
0x20+N  LIMIT_HI[N]           RW     0x3FFF      bits 13 to 0: line address bits 45 to 32
0x28    SLICE_SEL             RW     0x0         bits 5 to 0: lowest bit of the three slice-select bits
0x29    SNOOP_TIMEOUT         RW     0x10000     bits 23 to 0: snoop time-out T in ``cclk`` cycles
                                                 (section 5.3), must not be 0
0x2A    ERR_INJECT            RW     0x0         bits 6 to 0: check bits inverted on the next tag write;
                                                 bit 8 arm (cleared by that write)
0x30    STATUS                RO     0x0         bit N (0 to 7) head N disabled by a snoop time-out
                                                 (held until a core reset), bit 8 tag_fatal,
                                                 bit 9 snoop_fatal, bit 10 axi_error
0x31    ECC_CORRECTED         RO     0x0         bits 15 to 0, saturating
0x32    ECC_FAILED            RO     0x0         bits 15 to 0, saturating
0x33    BIRSP_UNMATCHED       RO     0x0         bits 15 to 0, saturating, all heads
0x34    AXI_ERRORS            RO     0x0         bits 15 to 0, saturating
======= ===================== ====== =========== ====================================================

SLICE_SEL may be written only while no line is cached (after a core reset, before the first request). The slice-local
line address is the 43-bit line address with the three slice-select bits removed. Its bits 1 to 0 select the bank,
bits 7 to 2 the set and bits 42 to 8 form the 35-bit tag. The DRAM byte address is the local line address times 64.

7 Partition core interface
==========================

7.1 Timing
----------

Every signal between a partition and the top is on ``cclk`` and registered on both sides. Signals from the top to a
partition are launched on the falling edge of the top's clock. A pulse signal is 1 for one cycle for each event.

7.2 Signals
-----------

The core side of ``msc_port`` is listed in the following table. Direction is seen from the partition.

==================== === ====== ================================================================
Signal               Dir Width  Meaning
==================== === ====== ================================================================
``c_req_valid``      out 1      pulse: one Req header, sent only with a Req credit
``c_req_opcode``     out 4      as ``h_req_opcode``
``c_req_meta``       out 2      as ``h_req_meta``
``c_req_tag``        out 16     as ``h_req_tag``
``c_req_addr``       out 46     as ``h_req_addr``
``c_req_error``      out 1      out of range or head disabled, 0 in the configuration window (decided
                                by the top)
``c_rwd_valid``      out 1      pulse: one RwD header, sent once for each line taken into a slot
``c_rwd_opcode``     out 4      as ``h_rwd_opcode``
``c_rwd_meta``       out 2      as ``h_rwd_meta``
``c_rwd_tag``        out 16     as ``h_rwd_tag``
``c_rwd_addr``       out 46     as ``h_rwd_addr``
``c_rwd_error``      out 1      out of range or head disabled, the configuration window included
``c_rwd_partial``    out 1      some byte enable of the line is 0
``c_rwd_slot``       out 2      slot of the header's line (section 7.3)
``c_wb_valid``       out 1      pulse: one snoop write-back header, with a wb credit
``c_wb_meta``        out 2      as ``h_rwd_meta``
``c_wb_tag``         out 16     as ``h_rwd_tag``
``c_wb_addr``        out 46     as ``h_rwd_addr``
``c_wb_partial``     out 1      some byte enable of the line is 0
``c_birsp_valid``    out 1      pulse: one matched BIRsp, with a BIRsp credit
``c_birsp_opcode``   out 3      as ``h_birsp_opcode``
``c_birsp_bitag``    out 5      {generation, entry}
``c_birsp_conflict`` out 1      the entry is a BIConflict, not a BIRsp
``c_birsp_tag``      out 16     request tag of the BIConflict
``c_birsp_error``    out 1      the BIConflict is out of range, from a disabled head or in the window
``c_rwd_data``       out 512    line pulled by ``c_pull_valid``, one cycle after the pull is seen
``c_rwd_mask``       out 64     byte enables of that line
``c_ndr_credit``     out 1      pulse: one NDR FIFO slot freed
``c_drs_credit``     out 1      pulse: one DRS FIFO line freed
``c_bisnp_credit``   out 1      pulse: one BISnp credit given back (section 7.3)
``c_head_rst``       out 1      head or partition in reset, from either side
``c_stat_timeout``   out 1      pulse: a snoop of the head timed out and the head is disabled
``c_stat_unmatched`` out 1      pulse: a BIRsp matched no snoop and was dropped
``c_req_credit``     in  1      pulse: the top took one Req header out of its P0 register
``c_rwd_credit``     in  1      pulse: the top took one RwD header. The line of slot ``c_line_slot``
                                leaves the partition
``c_wb_credit``      in  1      pulse: the top took one snoop write-back; its line leaves the FIFO
``c_birsp_credit``   in  1      pulse: the top took one BIRsp
``c_pull_valid``     in  1      pulse: present a write line on ``c_rwd_data``, the head line of the
                                snoop write-back FIFO or the RwD line of slot ``c_line_slot``
``c_pull_wb``        in  1      with ``c_pull_valid``: 1 snoop write-back stream, 0 RwD stream
``c_line_slot``      in  2      RwD slot presented by ``c_pull_valid`` and removed by ``c_rwd_credit``
``c_rsp_valid``      in  1      pulse: one response for this head
``c_rsp_drs``        in  1      1 DRS line, 0 NDR
``c_rsp_opcode``     in  3      NDR opcode
``c_rsp_meta``       in  2      granted state
``c_rsp_tag``        in  16     request tag
``c_rsp_poison``     in  1      DRS poison
``c_rsp_data``       in  512    DRS line (broadcast to all partitions of one side)
``c_bisnp_valid``    in  1      pulse: one snoop for this head
``c_bisnp_opcode``   in  3      BISnp opcode
``c_bisnp_bitag``    in  5      {generation, entry}
``c_bisnp_addr``     in  46     line address
``c_cfg_valid``      in  1      pulse: write one port register
``c_cfg_index``      in  3      0 HEAD_CTRL, 1 BASE_LO, 2 BASE_HI, 3 LIMIT_LO, 4 LIMIT_HI, 5 SNOOP_TIMEOUT
``c_cfg_data``       in  32     register value
==================== === ====== ================================================================

7.3 Credits and flow
--------------------

The top holds two request registers (P0) for each of the Req, snoop write-back and BIRsp streams of each
partition, so each of these streams starts with two credits after reset. A header is removed from P0, and its
credit returned, when the request passes the tag compare (P3) or is answered as an error. At most one request of
each stream is between P1 and P3. A pull reads a write line without removing it, and the line stays in the
partition until that credit comes back. A snoop write-back cancelled in P3 is granted again with its line still at
the head of its FIFO.

The partition keeps RwD lines in slots, ``WDATA_DEPTH`` / 2 of them rounded down (2 at a depth of 4 or 5, 3 at 6
or 7), and takes the first beat of a line only into a free slot. Each RwD header carries the slot of its line, and
the top holds one RwD P0 register for each slot, so RwD headers need no credit. The pull and the credit of a write
name its slot on ``c_line_slot``, and the slot is free for a new line of the head once its line has been removed.
Lines leave their slots in any order. The top offers one RwD header at a time, the oldest that may go and has not
been cancelled since its round began. A write may go once every older write of the head to the same line has
passed. At each cancel the offer moves on to the next such write, and when every write that may go has been
cancelled, a new round begins with the oldest. A write that is written with its Cmp withheld passes too: its line
leaves its slot, and its header stays in the column as a completion record of the head (section 4.3). The records
are offered in the same rounds as the lines, pull no line and need no slot, and a snoop write-back whose Cmp is
withheld becomes a record in the same way.

The response FIFOs of a partition hold 8 NDR, 4 DRS lines and 4 BISnp. The top keeps one credit counter per FIFO and
head. It grants a Req only with at least 3 free NDR slots (and one free DRS line for a read), an RwD write with at
least 2, and a snoop write-back with at least 1, so write-backs can always finish. A response slot is taken at the
grant and given back by the partition's credit pulse when the response leaves the FIFO for the head-transmit
register (a DRS line when its second beat is loaded).

A BIConflict is taken off the Req stream at the head receive, ahead of the request FIFO, and travels on the BIRsp
stream, so it never waits behind a request of its own head. The top grants it with at least 1 free NDR slot and
answers it with BIConflictAck without a tag lookup. With at most 6 Req outstanding at the host and room for 4 in the
request FIFO and 2 in P0, the Req input of the partition is never blocked when a BIConflict arrives.

The head side of the partition keeps the line addresses of the (at most 4) snoops that the head has taken and not
yet answered. A MemWr is sorted when its first beat leaves the head receive. It goes onto the snoop write-back
stream, whose FIFO holds one line, when its line is one of these and no older MemWr of the head to that line holds
an RwD slot. Every other MemWr goes onto the RwD stream. The rule does not depend on when the host sent the MemWr,
so it also applies to a MemWr sent before the host took the snoop whose first beat is still in the head receive at
the take. An RwD line holds its slot from its first beat until the slot is free for a new line of the head. A MemWr
behind an older write of its head to the same line therefore follows that write on the RwD stream, and the top takes
the writes of one head to one line in the order sent. A BIRsp is passed to the top only after the snoop write-back
stream is empty in the core domain, so the top always applies a head's write-back before its BIRsp.

The partition pulses ``c_bisnp_credit`` once for each snoop that has been answered (by a BIRsp passed to the top,
or by the partition) and has left its FIFO slot for the head-transmit register, and once for each snoop that it
answers at once without queueing it. After a time-out, while the head leaves a presented snoop untaken, the credits
are held back until the host takes a snoop or the head is found stuck (section 5.3). A stuck head whose queued
snoops hold all four credits gets one credit ahead, and the next slot freed then gives none.

While ``c_head_rst`` is 1 the top empties the head's Req, RwD and snoop write-back P0 registers, sets the head's
response and BISnp credits to the FIFO sizes, and sends the head no response and no new snoop. A BIRsp waiting in
the head's BIRsp P0 registers is applied to its miss-table entry, whose snoop of the head then counts as answered,
and the tag keeps the head as a sharer. A BIConflict waiting there is dropped. A request of the head that was
granted or queued in the miss table is carried out, but each queued request carries an answer flag that is cleared
while its head is in reset, so no response to a request from before the reset is sent, also after the reset ends,
and the credits set back at the reset stay exact. The partition sets its stream credits to 2, frees its RwD slots
and answers every outstanding snoop of the head with BIRspI. In the cycle where it enters the reset it takes
nothing from its streams, so no header or answer is lost between a stream and the core outputs.

A snoop that the partition samples at any of the 11 rising ``cclk`` edges after the edge where ``c_head_rst``
falls may be answered by the partition with BIRspI, as at the reset, because its BISnp FIFO is still starting up.
From the 12th edge on, a snoop is queued for the head.

The port column registers ``c_head_rst`` before it uses it (plan, section 6.3: partition outputs are registered at
the top with wire only before them), so it enters and leaves the head reset one cycle after the partition. A credit
or pull that it sends in the first cycle of the reset reaches the partition while the partition is still in reset
(the minimum reset low time lasts many cycles), and the partition drops it. The partition starts sending again
three cycles after ``c_head_rst`` falls, when the column has left the reset.

8 AXI4 master
=============

The AXI4 master is on ``mclk``. Every burst has two beats of 256 bits (``axlen`` 1, ``axsize`` 5, ``axburst`` INCR).
Reads use the miss-table entry as ``arid`` and may return in any order between IDs. Writes use ``awid`` 0 and are
issued in buffer order. The signals are listed in the following table.

=================== === ====== ===========================================
Signal              Dir Width  Meaning
=================== === ====== ===========================================
``axi_awvalid``     out 1      write address valid
``axi_awready``     in  1      write address ready
``axi_awid``        out 4      0
``axi_awaddr``      out 49     byte address, bits 5 to 0 zero
``axi_awlen``       out 8      1
``axi_awsize``      out 3      5
``axi_awburst``     out 2      1 (INCR)
``axi_wvalid``      out 1      write data valid
``axi_wready``      in  1      write data ready
``axi_wdata``       out 256    write data
``axi_wstrb``       out 32     byte strobes
``axi_wlast``       out 1      second beat
``axi_bvalid``      in  1      write response valid
``axi_bready``      out 1      write response ready
``axi_bid``         in  4      write response ID
``axi_bresp``       in  2      write response
``axi_arvalid``     out 1      read address valid
``axi_arready``     in  1      read address ready
``axi_arid``        out 4      miss-table entry
``axi_araddr``      out 49     byte address, bits 5 to 0 zero
``axi_arlen``       out 8      1
``axi_arsize``      out 3      5
``axi_arburst``     out 2      1 (INCR)
``axi_rvalid``      in  1      read data valid
``axi_rready``      out 1      read data ready
``axi_rid``         in  4      read ID
``axi_rdata``       in  256    read data
``axi_rresp``       in  2      read response
``axi_rlast``       in  1      last beat
=================== === ====== ===========================================

9 Feed-through, status and test
===============================

The remaining top-level ports are listed in the following table.

=================== === ====== ================================================================
Signal              Dir Width  Meaning
=================== === ====== ================================================================
``ft_in``           in  544    feed-through input, sampled on ``pclk``
``ft_out``          out 544    ``ft_in`` two ``pclk`` cycles later
``fatal_error``     out 1      ``cclk``: STATUS.tag_fatal or STATUS.snoop_fatal
``test_mode``       in  1      1 in scan shift: every register on ``tclk``, SRAM enables off
``scan_en``         in  1      1 in scan shift
``scan_in``         in  40     chains 4N to 4N+3 of partition N, 32 to 39 of the top
``scan_out``        out 40     as ``scan_in``
=================== === ====== ================================================================

The partition has ``test_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` of its own. The scan ports are
declared in the RTL with the outputs tied to 0, and the chains are stitched after placement.
