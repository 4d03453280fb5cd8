.. ============================================================================
.. design_review.rst  Review findings on the plan and their coverage
.. ============================================================================

=====================================
SEARSPORT-MSC design review
=====================================

1 Findings
==========

Before design work the plan was reviewed by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported the faults that they could show, R1 to R12. Findings D1 to
D6 come from a second review, found by reading the plan, and are answered by the design rules of the plan, section
3. Finding D7 was found later by reasoning about the RwD stream, and finding D8 by simulating the repairs of the
write rule at the slice's ports. Every finding is answered in the plan as it stands.

The findings are listed in the following table with the test or run that covers each. Testbench runs are named by
their ``test=`` argument, the Murphi models run with ``make model`` and the floorplan check with
``make check-floorplan``. Sign-off checks are named as the ``signoff`` command reports them. Status gives the result of the
covering test on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 32 16 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With 15 of 16 miss-table entries busy, two misses to different banks are granted on consecutive cycles. The
       first takes the last entry in P3 and the second reaches P3 with no entry and no way to wait. The write-back
       buffer had no such check.
     - high
     - Grants that may allocate are counted while they are between P1 and P3, a write-back slot is reserved at the
       grant, and a request that cannot finish in P3 is cancelled and granted again from its P0 register.
     - ``proto/msc_pipe.m``, ``test=full``
     - ``test=full`` passes; the model's R1 variant is not caught
   * - R2
     - Every entry evicts a line that host 1 holds modified while an older write of host 1 to an uncached line heads
       its RwD stream and gets no entry. Host 1's write-backs queue behind that write, the entries wait for its
       BIRsp, and the slice stops.
     - high
     - A write never waits for a host. A write-back that answers a snoop travels on its own stream, sorted on the
       ``hclk`` side. A write miss goes around the cache with byte strobes. Only a write to a line whose fill is
       requested waits, and then for DRAM alone.
     - ``proto/msc_msg.m`` (deadlock), ``test=full``
     - passes
   * - R3
     - A BISnpInv queued in partition 3 is cleared by ``rst_h3_n`` and its entry waits forever, so 16 such resets stop
       every head. A duplicate BIRspI can complete the next snoop of a reused entry while the host still holds the
       line.
     - high
     - The partition's ``cclk`` side records outstanding snoops by BITag (entry and generation bit) and answers them
       with BIRspI on head reset or time-out. A time-out also disables the head and raises a fatal error. A BIRsp
       that matches no record is dropped and counted.
     - ``test=reset_alone``, ``test=errors``, ``proto/msc_msg.m``
     - passes
   * - R4
     - ``rst_h2_n`` alone clears the request FIFO's write pointer while the ``cclk`` side keeps its read pointer, so
       old requests are replayed and the response FIFO returns one credit too many. A core reset alone leaves the
       head ports accepting into a core in reset.
     - high
     - Every reset clears both sides of each crossing that its domain touches. Each side synchronizes the other's
       reset and holds ``valid`` and ``ready`` low until both are released. The top drops the head's responses and
       restores its credits. A memory reset reissues write-backs without BRESP and fills without data.
     - ``test=reset_alone``, ``test=reset_min``, ``test=reset_sweep``, signoff crossings
     - bench passes; crossings run on the partition only
   * - R5
     - Two misses to one set both choose way 0, the only unshared way, and AXI4 returns their fills out of order, so
       one line's data is installed under the other's tag.
     - high
     - Each tag entry has a fill-pending bit and such a way is never a victim. A miss whose set has no eligible way
       is cancelled and granted again.
     - ``proto/msc_pipe.m``, ``test=coherence``
     - passes
   * - R6
     - Head 0 holds line L exclusive and modifies it, and head 1's read hits and receives the old data. Head 1's
       write hit leaves head 0's shared copy stale.
     - high
     - A read of a line that another head holds exclusive, and an ownership read of a line that others share, send
       BISnpData or BISnpInv, wait for every answer and write-back, and replay. Writes follow D4.
     - ``proto/msc_msg.m``, ``test=coherence``
     - passes
   * - R7
     - Head 1's partial write reads L at edge 5, head 2's full write to L takes the bank's next slot and completes,
       and head 1's merged line then brings back the old bytes of head 2's line.
     - high
     - A partial write is one pass in one bank slot. It reads at edge 5, merges in P6 and writes at edge 7, and the
       next request to the bank reaches its data at edge 8.
     - ``test=coherence``
     - passes
   * - R8
     - With the tag written at edge 5 a bank takes one request in four cycles, so exactly one bank is free in each
       cycle. A cycle whose waiting requests all target busy banks is lost, and every internal pass costs a slot.
     - medium
     - SEC-DED correction moves into P2 and the tag is written at edge 4 from a falling-edge register at 3.5, fed
       by entries prepared in P2. Two banks are then free in every cycle. Waiting for a grant is outside the
       hit-latency figure and is bounded in the plan, section 2.3.
     - ``test=workload`` (``FIGURE hit_lines_per_cycle``), ``test=random_bank`` (information), signoff timing
       (``func``) of the 3.5 path
     - 1.000 and 0.917; the top's placed timing is not met
   * - R9
     - Four partitions of 100 x 74 um fit the 347 um die height only with the 74 um side vertical, because
       4 x 100 = 400 um does not fit. The core pins then fall on 74 um, and alternate M4 and M6 tracks give only
       770 + 578 = 1,348 slots before the straps.
     - high
     - Pins go at up to one a track on M4 and M6 (1,456 pins on 2,697 tracks, 54%), the M6 straps stop short of the
       pin band, and overflow goes onto the inner ends of the north and south edges on M5.
     - ``make check-floorplan``, placement and global route of ``msc_port``
     - check passes; global route not run
   * - R10
     - With macro columns between the port columns and the arbiter, the write lines, response broadcasts and
       headers of every port column and the pins of every macro would cross macros east to west on M6, the only
       such layer free over a macro.
     - medium
     - The data banks stand in a north and a south row, each pair facing a 25 um channel that opens into a
       macro-free middle band. The tag macros stand in the middle band as facing pairs with their check logic
       beside the pins. No wide bus crosses a macro.
     - top global-route congestion record
     - not met yet
   * - R11
     - In shift a partition's ``hclk`` sinks lag its ``cclk`` sinks by about 350 ps (595 ps inside against 245 ps).
       Every path from a ``cclk`` register to an ``hclk`` register then needs about that much hold delay, which
       with ordinary repair exceeds the 8% hold-buffer share.
     - medium
     - The ``tclk`` branch into each clock multiplexer is delayed so that all shift sinks of a level fall in one
       80 ps window, and the ``HB`` delay cells are freed for hold repair.
     - signoff timing (``shift``) at both levels, hold-buffer report of each level
     - not run (no clock tree yet)
   * - R12
     - Way 2 holds X dirty with host 5 as owner and two of its bits flip. If the way stays eligible, pseudo-LRU can
       evict it without a snoop, and if it is only excluded, writes to the set have no defined answer.
     - medium
     - The way is rewritten with its failed bit set, never hits and is never a victim. Misses in its set get
       poisoned data or CmpErr, and a fatal error is raised. ``ERR_INJECT`` injects check-bit errors for test.
     - ``test=errors``
     - passes
   * - D1
     - A write is granted, its line is pulled from the partition, and in P3 it meets a line whose fill is
       requested and is cancelled. If the pull had removed the line, the write would come back without data, and
       merging it into the entry instead would need a line of storage in every entry.
     - high
     - Writes never merge into an entry. The write is cancelled in P3 and stays in P0, the pull reads the line
       without removing it, and the line leaves the partition only when its request passes P3 (plan, section 3).
     - ``proto/msc_pipe.m``, ``test=coherence``
     - passes
   * - D2
     - Head 0's MemRdData and head 1's MemRd A merge into one entry. If the fill answered both, both heads would be
       granted the line, one of them exclusive, with no snoop between them.
     - high
     - A fill pass answers only the request that allocated the entry. Every other merged request is replayed in
       order through the normal hit and snoop rules.
     - ``proto/msc_msg.m``, ``test=coherence``
     - passes
   * - D3
     - Heads 2 and 3 each fill their 8 NDR slots with ownership requests that wait for a snoop of the other head.
       Each snooped head must first write back its modified line, that write-back needs an NDR slot of its own
       head, none is free, and neither snoop completes.
     - high
     - The NDR slots are kept for the write streams by grant thresholds (interface specification, section 7.3), so
       a write-back can always be granted. The Murphi message model includes the response slots.
     - ``proto/msc_msg.m``, ``test=coherence``
     - passes
   * - D4
     - The plan let a write hit proceed in place under a snoop but made a write to a shared line snoop and replay.
       A replayed write waits for hosts and brings back the deadlock of R2, and a write completed at once lets
       another head read its stale shared copy after the Cmp. A write done in place on a line that another head
       holds modified is later overwritten by that owner's write-back.
     - high
     - A write to a line shared or owned by others is done in place, BISnpInv goes to the others, and only its Cmp
       waits, as a completion record, for the BIRsps, with entries kept for such writes. The entry keeps the bytes
       of every write of a head that it does not snoop, and the owner's write-back leaves them unchanged.
     - ``proto/msc_msg.m``, ``test=coherence``
     - passes
   * - D5
     - A core reset arrives with fills outstanding on AXI4. The master on ``mclk`` keeps running, and R data for an
       old ID arrives after the reset when that entry has been allocated again, so the old line is installed under
       the new tag.
     - high
     - The memory side finishes every issued burst and discards the responses that belong to requests from before
       the core reset. The core accepts no request until the memory side reports nothing outstanding and the tag
       sweep has finished.
     - ``test=reset_alone``, ``test=reset_sweep``
     - passes
   * - D6
     - A miss that wrote its new tag at edge 4 would remove the victim's tag while the victim's snoops and
       write-back are still running, so a request to the victim line would miss and read stale DRAM. The
       allocation and victim choice are also not ready for the register at 3.5.
     - high
     - Only hit updates are written at edge 4. A miss records its allocation and reserved victim way in its entry,
       a later internal pass writes the new tag with fill pending, and victim choice skips reserved ways.
     - ``proto/msc_pipe.m``, ``test=coherence``
     - passes
   * - D7
     - Head h sends a MemWr to line Z, which head g owns exclusive, and then a MemWr of its own modified line W.
       Head g sends a MemWr to W and then a MemWr of its modified Z. Each first write waits while its owner is
       snooped, each owner answers only after its own write's completion, and that write waits behind the
       waiting one in the same RwD stream.
     - high
     - The partition keeps its write lines in slots that the core reads and removes in any order, and the port
       column offers the writes in turn. A write that waits for an owner's answer is written at once and leaves its
       slot as a completion record (D8), so the owner's own write is reached behind any number of waiting writes up
       to the obligations of 3 MemWr and one write-back of a modified line outstanding. Writes of one head to one line
       keep their order.
     - ``test=ordering``, ``test=held_writes`` (three writes of each line ahead of each owner's write-back)
     - passes
   * - D8
     - The first repair of the write rule held a write on a held line in its partition slot, and a snoop
       write-back in the top's P0 register, until the other heads had answered. With three waiting writes ahead
       of a write-back at ``WDATA_DEPTH`` 4, two hosts deadlock as in D7. A held snoop write-back keeps the head's
       BIRsps of other lines in the partition, so its BISnp slots stay taken and other entries cannot snoop it. The
       exceptions that kept every write completing (a head whose own write waits, a head with a held snoop
       write-back) completed writes while a head kept an older copy.
     - high
     - Writes never wait for a host: data is written at once, and only the Cmp waits as a completion record in the
       port column, 4 for each head, reserved at the grant of a write line or snoop write-back. Protected bytes keep
       older data from overwriting a later write. A head is not waited for only when its own written write holds
       no copy, or when both writes keep a copy, which no order can complete (interface specification, section
       4.3). With K writes of each of two hosts ahead of its own write-back, the slice must keep K tags, so the
       host obligations bound the MemWr outstanding, with room for the write-back that a host's answer needs (a
       bound that counts it leaves a host with full records unable to send it, found by the message model).
     - ``test=held_writes``, ``proto/msc_msg.m``
     - passes
