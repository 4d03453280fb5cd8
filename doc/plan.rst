.. ============================================================================
.. plan.rst  Slice specification, floorplan and clocking
.. ============================================================================

=====================================
SEARSPORT-MSC plan
=====================================

1 Design
========

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a CXL memory appliance. It caches 64 KB in front
of one DDR5-6400 subchannel, records for every cached line which of eight hosts may hold it, and serves eight
CXL.mem heads. It is built in ASAP7 for an 800 MHz core clock.

The slice has two levels. The port partition ``msc_port`` is hardened once and placed eight times (``u_port0`` to
``u_port7``), one for each head. The top ``msc_top`` holds the arbiter, the tag and data pipeline, the miss table,
the fill and write-back buffers with the AXI4 master, the feed-through and all 20 SRAMs.

A request from head N is registered by partition N on ``hclkN``, crosses to ``cclk`` in a flop FIFO, is checked
against the head's address range and waits in the top's P0 register beside the partition. The top grants one
request per ``cclk`` cycle, looks the line up in one of four tag banks and then reads or writes the data bank or
opens a miss. The response returns as one 512-bit line to the partition, which sends it to the head as two 256-bit
beats. Misses and write-backs reach DRAM through the fill and write-back buffers and the AXI4 master on ``mclk``.
Ports, encodings, registers and the outcome of every request are given in the interface specification.

1.1 Cache organisation
----------------------

The cache holds 64 KB / 64 B = 1,024 lines, as 4 banks x 64 sets x 4 ways = 1,024. The slice-local line address is
the 46-bit line address less the three slice-select bits, 43 bits, and its bank, set and tag fields are given in
the interface specification, section 6.2. The tag is 43 - 2 - 6 = 35 bits. The resulting sizes are listed in the
following table.

=========================== =========== ================================================
Item                        Value       Derivation
=========================== =========== ================================================
Lines                       1,024       4 banks x 64 sets x 4 ways
Tag entry                   64 bits     see the next table
Tag bank word               256 bits    4 ways x 64 bits, one set a word
Tag bank depth              64 words    one word per set
Data bank word              512 bits    one line, on two 256-bit macros side by side
Data bank depth             256 words   64 sets x 4 ways, address {set, way}
Data capacity               64 KB       8 macros x 256 words x 256 bits = 524,288 bits
Fill or write-back buffer   32 lines    4 macros x 64 words x 64 bits = 32 x 512 bits
=========================== =========== ================================================

A tag entry holds 57 data bits and 7 check bits. Its fields are listed in the following table.

=================== ====== ==================================================
Field               Bits   Contents
=================== ====== ==================================================
tag                 35     bits 42 to 8 of the slice-local line address
state               5      valid, dirty, exclusive, fill pending, failed
sharers             8      one bit per head
reserved            9      written as 0
check               7      (64,57) extended Hamming code
total               64     35 + 5 + 8 + 9 + 7
=================== ====== ==================================================

The 57 data bits need 6 Hamming check bits, because 2^6 = 64 >= 57 + 6 + 1, and one overall parity bit detects
double errors. The check bits are a linear function of the data bits, so P2 can prepare the updated entry of every
way from its corrected entry, and P3 only selects one of four ready entries.

2 Top pipeline
==============

2.1 Stages
----------

The stages of the top are listed in the following table. Edge n is the rising edge of ``cclk`` at the end of cycle
n, and n.5 is the falling edge half a cycle after it.

======= ====== ========================================================================================
Stage   Edge   Work
======= ====== ========================================================================================
P0      0      request registers in the port column, two for each Req, snoop write-back and BIRsp stream and
               one for each RwD line of each partition, and a copy of the offered RwD header
P1      1      arbitration among the 32 partition streams and the internal requester, grant registered
P2      2      tag bank read (address from a falling-edge register at 1.5), SEC-DED check and correction
               of four ways, updated entries prepared for each way
P3      3      tag compare, miss-table merge loop, victim choice, pass or cancel, updated entry to a
               falling-edge register at 3.5
P4      4      tag write (hits only), decision registered, data address to a falling-edge register at 4.5
P5      5      data bank read or full-line write
P6      6      read data registered through the four-bank select, partial-write merge
P6.5    6.5    response register on the falling edge, broadcast to the partitions of its side
======= ====== ========================================================================================

A write line is pulled from the partition after the grant. The pull leaves the top at 1.5, the partition registers
it at 2 and presents the line at 3, and the port column captures it at 4. The line reaches the data bank's
falling-edge input register at 4.5.

A request that cannot finish in P3 is cancelled there and stays in its P0 register to be granted again. This
happens when the miss table or the entry's merge slots are full, no victim is free, the write-back buffer has no
slot, or one of the rules of section 3 sends it back. A request leaves its stream only when it passes P3, and then
its P0 register is freed and the stream's credit goes back to the partition. At most one request of each partition
stream is between P1 and P3, so a cancel never has to rewind younger requests of the same stream.

2.2 Bank occupancy
------------------

A request granted at edge 1 reads its tag bank at edge 2 and writes it at edge 4. The bank can be read again at
edge 5 at the earliest, so the arbiter issues to one bank at most once in three cycles. When the arbiter chooses
the grant of edge g, only the banks granted at edges g - 1 and g - 2 are busy. At most two of the four banks are
busy, so two are free in every cycle even at one grant per cycle, which leaves room for uneven traffic. Requests
to one bank are serialized, so a tag read never meets a pending write to its bank and the pipeline needs no bypass.

A full-line write hit writes the data bank at edge 5. A partial write reads the line at edge 5, merges the enabled
bytes in P6 and writes at edge 7 through a falling-edge register at 6.5, in the same bank slot, because the data
macros have no byte mask. When a request is granted at edge 1, the next request to its bank is granted at edge 4
at the earliest and reaches the data bank at edge 8, after the partial write.

With one grant per cycle and two free banks, read hits spread over the banks return one line per ``cclk`` cycle.
The testbench run ``test=workload`` prints ``FIGURE hit_lines_per_cycle``, the lines delivered at P6.5 per ``cclk``
cycle over 2,000 cycles of read hits from all eight heads after warm-up, where each head's lines rotate through
the four banks. The figure must be at least 1.0. The run ``test=random_banks`` prints the same figure for uniformly
random banks, for information.

2.3 Latency and grant wait
--------------------------

An uncontended read hit takes 6.5 cycles from P0 to P6.5, 6.5 x 1.25 = 8.1 ns, against the limit of 8 cycles
(10 ns), which leaves 1.5 cycles. Cycles spent in P0 waiting for the grant are not part of this figure.

The arbiter has 33 requesters: the 32 partition streams and the miss table's candidate entry, which carries the
fill passes, replays and new-tag writes and steps to the next entry that wants a pass only after its own grant. A
requester is ready while it offers a request, its head has the response slots that the grant takes and, for a
request that may allocate, the miss table has room. Each bank keeps a rotating pointer and the banks take turns,
but whether a requester can be granted in a cycle follows the grants of others (bank busy, no push in the cycle
after a push, fewer slots after a grant of the same partition), so the pointers alone give no bound. A ready
requester that is not granted is therefore owed a grant. The owed requesters are taken in turn, first as the next
one, whose bank is held for it from the cycle after it is chosen, and then as the favoured one, for which the other
requesters of its bank and of its partition are held off, and the other pushes too when it pushes into the
write-back buffer.

A requester that stays ready and is first passed over at cycle t0 is owed from t0 + 1. Each of the other 32
requesters is favoured at most once before it, and two favoured grants are at most 3 cycles apart, because the next
one's bank has been held for it since before the grant of the one ahead, and its other holds act from the cycle
after that grant. Its own grant is at the latest the 33rd favoured grant, so it comes by t0 + 1 + 3 x 33 = t0 + 100,
also when every requester targets one bank. Each time a favoured or next requester stops being ready before its
grant, up to 2 cycles are added. While a favoured push waits for a write-back slot the bound does not hold, because
that wait ends only when the memory side frees a slot. A cancelled request starts its wait again.

3 Design rules
==============

The rules below decide how requests meet in the miss table and around resets. The outcome seen at the ports is
specified in the interface specification, sections 2.2 and 4.

Writes and the miss table
  A write never merges into a miss-table entry and never waits for a host. A write to a line whose fill has been
  requested is cancelled in P3 and granted again from its P0 register until the fill has ended. Every other write
  to a cached line is written in its first pass, ahead of the queue of the entry that holds the line, by the rules
  of the interface specification, section 4.3. A pull reads the write line without removing it, and the line
  leaves the partition only when its request passes P3 and the stream's credit returns, so a cancelled write keeps
  its data.

Completion records
  A write on a held line whose Cmp must wait for other heads' answers passes P3 as written. Its line leaves the
  partition, and its header stays in the port column as a completion record of its head, with the entry that holds
  the line. The column offers its records in the rounds of its write lines, and a record's pass sends the Cmp once
  no other head may hold an older copy. Each column holds 4 records and offers a write line or a snoop write-back
  only while a free record can be reserved for it, so a write that must wait never keeps a line slot, the
  write-back register or the head receive. The host obligations bound the records: at most 3 MemWr and one
  write-back of a modified line outstanding, so a host that waits for other heads with three writes can still send
  the write-back that its own answer needs.
  Some bound is needed: when two hosts each hold the other's target line modified and each sends K writes of that
  line ahead of its own write-back, every one of one host's K writes must be taken before either write-back can be
  reached, none of them can complete before the other host answers, and the slice must keep K distinct tags. An
  entry is not released, evicts nothing and serves no queued request while a record refers to it, and for three
  cycles after each write on its line, which covers the time until the record is seen.

Protected bytes
  The data of an exclusive owner that an entry snoops is older than every write of another head on the line from
  the pass that sent the snoop. Each entry keeps the byte enables of those writes (64 bits), cleared by that pass,
  and a write of the owner is merged under them, so an owner's write-back never overwrites a later write. A head
  that obtained the line after an earlier write has a copy that holds it, so the bytes count only from the snoop.
  The bytes are added and read in P5, one write a cycle, so a write in P5 always sees the bytes of every write ahead
  of it without a bypass.

RwD stream order
  A cancelled write must not hold back the later writes of its head, because the snoop that it waits for can itself
  wait for one of them (the owner's own write of the snooped line, interface specification, section 3.4). Freeing
  the place of a waiting write does not help, since the host fills it again. The partition therefore keeps its
  write lines in slots that the core reads and removes in any order, and a slot is given back to the head side only
  when its line is removed. The port column has an RwD register for each slot, so every write that the partition
  holds is visible to the top. It offers a registered copy of the oldest write that may go and has not been
  cancelled in the current round, and moves on at each cancel. Writes of one head to one line keep their order,
  because a write may go only once the older writes of its line have passed. The column compares a new header's
  line with the older ones in the cycle after it arrives, so no wide compare is in the grant path. A write that
  waits for other heads leaves its slot as a completion record, so the slots never fill with waiting writes.

Fill pass
  A fill pass answers only the oldest requester of its entry, the one that allocated it. Every other request
  merged into the entry is replayed in order and meets the normal hit and snoop rules.

Response slots
  The NDR FIFO of each partition keeps slots for the two write streams, with the thresholds of the interface
  specification, section 7.3. A Req can then never take the last NDR slots of a head, so a write-back of that head
  can always finish. The Murphi message model includes the response slots.

Writes to lines held by other heads
  A write to a line that other heads hold, shared or exclusive, is done in place at once, an entry opened for it
  sends BISnpInv to the others, and only the completion (NDR Cmp) waits as a completion record until they have
  answered, with the exceptions given in the interface specification, section 4.3. Entries are kept for such
  writes. A Req may allocate only
  while more than 2 entries, plus the grants between P1 and P3, are free, and a write only while more entries than
  those grants are free, so Req misses hold at most 14 entries and the last two are left to writes. The arbiter
  registers both decisions a cycle ahead from the free count and the grants of the cycle that uses them. They are
  therefore exact, and no allocation finds the table full.

Core reset and the memory side
  The AXI4 master runs on ``mclk`` and is not cleared by a core reset. It finishes every burst it has issued and
  discards the R and B responses that belong to requests from before the core reset. The core grants no request
  until the memory side reports nothing outstanding and the tag sweep has finished.

Tag writes
  Only hit updates are written to the tag array at edge 4. A miss records its allocation and its reserved victim
  way in the miss-table entry, and a later internal pass of the entry writes the new tag with fill pending. Victim
  choice skips every way that an entry has reserved. The half cycle before 3.5 then holds only the selection among
  the four prepared entries.

4 Port partition
================

The partition's units are listed in the following table.

=================== =============== ==========================================================================
Unit                Clock           Function
=================== =============== ==========================================================================
head receive        ``hclk``        registers Req, RwD and BIRsp at the pins with a skid stage, sorts snoop
                                    write-backs onto their own stream
head transmit       ``hclk``        registers NDR, DRS (two beats a line) and BISnp at the pins
request FIFO        hclk to cclk    Req headers, Gray-coded pointers
write lines         hclk to cclk    RwD lines of two 256-bit beats with byte enables in ``WDATA_DEPTH`` / 2
                                    slots, read and removed by slot, and a one-line FIFO for snoop write-backs
BIRsp FIFO          hclk to cclk    back-invalidate responses
response FIFOs      cclk to hclk    NDR, DRS lines and BISnp, each in its own flop FIFO
range check         ``cclk``        marks a request outside the head's base and limit
snoop record        ``cclk``        outstanding snoops by BITag, answered on head reset or time-out
port registers      ``cclk``        base, limit, enable and snoop time-out, written over the configuration bus
core interface      ``cclk``        registered outputs to the top, credits for the top's responses, the pulled
                                    write line
=================== =============== ==========================================================================

The write FIFO depth ``WDATA_DEPTH`` is counted in 256-bit beats, 6 planned and 4 to 7 accepted. The RwD store
holds ``WDATA_DEPTH`` / 2 lines, rounded down, because the first beat of a line is taken only into a free slot. A
first beat that waited in the store for a slot would hold back the host's own write of a snooped line behind it,
and the head receive can sort that write onto the snoop write-back stream only while it is still ahead of the
store. An odd depth therefore builds no more than the even depth below it. At 4 beats the store holds two lines.
The depth changes how long a burst a head can send without stalling, not the throughput of the slice, since a write
that waits for other heads leaves the store as a completion record in the top.

5 Memories
==========

The 20 SRAMs are listed in the following table. Sizes are those of the kit's LEF views.

=================== ===================== ===== ============== ========== ===========================================
Array               Macro                 Count Size (um)      Area (um2) Organization
=================== ===================== ===== ============== ========== ===========================================
data banks          ``fakeram7_256x256``  8     33.25 x 84.0   2,793.0    two a bank side by side, one line a word
tag banks           ``fakeram7_64x256``   4     33.25 x 46.8   1,556.1    one a bank, one set of four ways a word
fill buffer         ``fakeregfile_64x64`` 4     8.36 x 28.0    234.1      written on ``mclk``, read on ``cclk``
write-back buffer   ``fakeregfile_64x64`` 4     8.36 x 28.0    234.1      written on ``cclk``, read on ``mclk``
=================== ===================== ===== ============== ========== ===========================================

The macros cover 8 x 2,793.0 + 4 x 1,556.1 + 8 x 234.1 = 30,441 um2. Each is behind its own wrapper, and every
input is driven by a falling-edge register inside the wrapper beside the macro's pins. The inputs counted from the
LEFs are 8 x 266 + 4 x 264 + 8 x 142 = 4,320 pins (address, enables, write data and, on the register files, the
write mask). The enables (chip and write enables of the SRAMs, write and read enables of the register files) pass
one AND gate after their register, which holds them inactive at the macro pins while ``test_mode`` is 1, because in
shift the registers are scan flops whose outputs follow the chain.

The register and the macro are on one clock tree, so the macro samples each input half a period after it was
launched. With the 80 ps skew window of the tree and the 50 ps hold time of the macro's view, the hold slack at
the macro pins is about 625 - 80 - 50 = 495 ps, so none of the 4,320 pins needs a hold buffer at any corner. The half cycle before each
register is used only for multiplexing. The SRAMs have a typical timing view only, so every figure that includes a
macro arc is an estimate.

6 Clocks and timing
===================

6.1 Clocks
----------

The clocks are listed in the following table. Insertion is measured from the top-level port to the sinks at SS.
An insertion target is met when every sink of the group lies inside the skew window centred on the target.

=============== ========= ============================ ============================= =========================
Clock           Period    Sinks                        Insertion target              Skew window
=============== ========= ============================ ============================= =========================
``hclk0-7``     1.000 ns  head side of one partition   595 ps                        80 ps, 100 ps across heads
``cclk``        1.250 ns  top and core side of every   350 ps at top flops and SRAM  80 ps at one level,
                          partition                    clock pins, 595 ps at         100 ps across the eight
                                                       partition sinks               partitions
``mclk``        1.250 ns  AXI4 master, buffers'        none                          80 ps
                          memory side
``pclk``        1.000 ns  feed-through registers       none                          80 ps
``tclk``        10.00 ns  every register in shift      none                          80 ps at one level
=============== ========= ============================ ============================= =========================

All functional clocks are mutually asynchronous. The modes are ``func``, where every functional clock runs, and
``shift``, where ``test_mode`` and ``scan_en`` are 1 and every register is clocked by ``tclk``. Each level
multiplexes ``tclk`` into the root of each of its own trees through ``msc_clk_mux``. The partition has the clock
pins ``hclk``, ``cclk`` and ``tclk``, and the top multiplexes its ``cclk``, ``mclk`` and ``pclk`` roots and routes
``tclk`` to the eight partitions.

6.2 Budgets
-----------

The timing budgets are listed in the following table. Port budgets are the time outside the slice, counted from
the mean clock arrival at the port registers.

=============================== ==================================================
Item                            Budget
=============================== ==================================================
head ports, in and out          400 ps outside
AXI4 ports, in and out          625 ps outside
feed-through ports              350 ps outside, at each end
setup uncertainty               40 ps on ``cclk`` and ``mclk``, 30 ps on ``hclk``
                                and ``pclk``
hold uncertainty                10 ps
OCV derate at SS                5% on cells, 10% on SRAMs
=============================== ==================================================

6.3 Half-cycle paths
--------------------

The partition's ``cclk`` sinks are clocked 595 - 350 = 245 ps after those of the top. A path from the top into a
partition is launched by a falling-edge register at the top, at 350 + 625 = 975 ps, and captured by the partition
at 595 + 1,250 = 1,845 ps. Its setup window is 1,845 - 975 = 870 ps, and its hold slack is 975 - 595 = 380 ps, which
is 625 - 245. A rising-edge launch would instead have a hold slack of 350 - 595 = -245 ps and need about 255 ps of
delay on each of 8 x 635 = 5,080 partition inputs. A path from a partition to the top is launched at 595 ps and
captured at 350 + 1,250 = 1,600 ps, so it has 1,005 ps and a hold slack of 245 ps.

The paths that start or end on a falling edge are listed in the following table.

=================================== ========== ===================================================================
Path                                Window     Logic allowed
=================================== ========== ===================================================================
top to partition, 0.5 to 1          870 ps     clock-to-output, wire to the partition pin, partition input
partition to top, 0 to 1            1,005 ps   registered on both sides, wire only
grant to tag address, 1 to 1.5      625 ps     bank selection of the granted address
P3 to tag entry, 3 to 3.5           625 ps     selection among four entries prepared in P2
write line to data input, 4 to 4.5  625 ps     write-line AND-OR chain and the wire to the bank channel
merged line to data input, 6 to 6.5 625 ps     wire from the merge register to the bank channel
P6 to response register, 6 to 6.5   625 ps     wire to the west or east response register
SRAM input register to macro pin    625 ps     wire only, and one AND gate with ``test_mode`` on each enable
=================================== ========== ===================================================================

7 Resets
========

Each functional domain has one active-low reset port, sampled on assertion and release by a two-stage
synchronizer (``msc_reset_sync``) in every domain that uses it, so both take effect two edges late. Functional registers use the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. The ``pclk`` feed-through has no reset. What
each reset alone and all together clear, what the other domains see and the minimum length of each reset are
given in the interface specification, section 2.2.

A reset clears both sides of every crossing that its domain touches. Each side synchronizes the other side's
reset and holds its ``valid`` and ``ready`` low until both sides have been released, so no port accepts a transfer
while the logic behind it is in reset.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 3:2 rectangle, long east to west, sized at 58% utilization in the partition and 53% at the top.
Utilization is standard cells, macros and partition footprints over the core area, measured after global
placement. The figures below are first estimates from register counts and are replaced by the synthesized areas.

In a partition the registers fixed by width are about 7,500. They are the head pins and skid stages (808 + 439),
the core pins (1,453), the write FIFO (6 x 288 = 1,728), the snoop write-back line (576), the DRS FIFO (4 x 531 =
2,124) and the NDR and BISnp FIFOs (8 x 21 + 4 x 54 = 384). With a scan flop at 0.36 um2 and the other 17,500
cells at about 0.09 um2, the partition has 7,500 x 0.36 + 17,500 x 0.09 = 4,300 um2 of cells, and at 58% it needs
4,300 / 0.58 = 7,400 um2, so the partition is 100 x 74 um.

At the top the registers fixed by width are the P0 registers (8 x 424 = 3,392), the write-line capture
registers (8 x 576 = 4,608), the SRAM input registers (4,320), the feed-through (2 x 544 = 1,088) and the two
response registers (2 x 512 = 1,024), 14,432 in all. With the other 19,000 - 14,432 = 4,568 cells at 0.09 um2, the
top's own cells take 14,432 x 0.36 + 4,568 x 0.09 = 5,600 um2. With the partitions and the macros the core holds 8 x 7,400 + 30,441 + 5,600 = 95,200 um2, and at 53%
it needs 179,700 um2. A 3:2 outline of that area is 519 x 346 um, taken as 520 x 347 um.

8.2 Partitions and pins
-----------------------

Partitions 0 to 3 stand on the west edge and partitions 4 to 7 on the east edge, mirrored, each with its head pins
on the die edge and its 74 um side vertical. The plain channels between partitions are at most 12 um, so a stack
is 4 x 74 + 3 x 12 = 332 um tall and leaves 15 um of the die height.

A partition's core pins are on its inner 74 um edge, on M4 and M6 at up to one pin a track. The edge has
74 / 0.048 = 1,541 M4 tracks and 74 / 0.064 = 1,156 M6 tracks, 2,697 in all. The pins are the 1,453 signals of the
interface specification, section 7.2, with ``cclk``, ``tclk`` and ``rst_c_n``, 1,456 in all, which use
1,456 / 2,697 = 54% of the tracks. The partition's M6 straps stop short of the pin band. Pins that do not fit go
onto the inner ends of the north and south edges on M5. The head edge carries 808 head signals, ``hclk``,
``rst_h_n``, the eight scan pins, ``test_mode`` and ``scan_en``, 820 pins on 820 / 2,697 = 30% of the tracks. The
floorplan check counts the pin slots.

8.3 Top
-------

A port column of the top's logic, about 40 um wide, runs beside each stack. It holds the P0 registers, the stream
credits, the write-line capture registers and the first level of the write-line multiplexer, an AND-OR chain along
the column. Each side therefore sends one 576-bit write path across the middle and receives one 512-bit response
broadcast, not four. Along a 40 um column there are 40 / 0.036 = 1,111 M3, 40 / 0.048 = 833 M5 and 40 / 0.064 = 625
M7 tracks, 2,569 in all, and the 576 + 512 = 1,088 wires along it use 42% of them. Its cells are small beside that
(about 1,000 registers, 360 um2, for each partition in 40 x 74 = 2,960 um2), so its width is set by wiring.

The SRAMs block M1 to M4, so over a macro only M6 runs east to west. The data banks stand in a north row and a
south row, and no wide bus crosses a macro. Each bank is a pair of macros, the west one mirrored, both with their
pins facing a channel of about 25 um. The channel holds the bank's falling-edge input registers and opens into the
middle band. Each bank's 512 write and 512 read bits, its address and enables leave the channel on
25 / 0.036 + 25 / 0.048 + 25 / 0.064 = 694 + 520 + 390 = 1,604 vertical tracks, 1,034 wires at 64%.

The middle band, 347 - 2 x 84 = 179 um tall, holds the arbiter, the miss table, the configuration unit and the write
and response multiplexers, with every layer free outside the tag macros. The four tag macros stand in it as two facing pairs, and each
bank's SEC-DED and compare logic sits in the channel beside its pins, so only the request and the result travel to
the arbiter. The fill and write-back register files sit in the north row beside the AXI4 pins, two rows of four.

The feed-through runs north on M5 and M7 through a gap of about 18 um in each macro row. Its 544 wires need 272
tracks on each layer, 272 x 0.064 = 17.4 um of M7. Its two register stages (1,088 scan flops, 1,088 x 0.36 = 392 um2)
stand in a fenced strip in the middle band in line with the gaps, 18 x 44 um at 50%. Between the two port columns
the rows have 520 - 2 x 100 - 2 x 40 = 240 um. The north row uses 4 x 33.25 + 2 x 25 + 4 x 8.36 + 18 = 234 um of it
and the south row 4 x 33.25 + 2 x 25 + 18 = 201 um.

The floorplan is drawn below.

::

   north:  AXI4, mclk, rst_m_n                                 ft_out
   +-----+------+----------------------------------------------+------+-----+
   | P0  |      | D0a>|ch|<D0b  D1a>|ch|<D1b  FB/WB  ft        |      | P4  |
   |     |      |            north macro row, 84 um            |      |     |
   +-----+ west +----------------------------------------------+ east +-----+
   | P1  | port |  T0>|ch|<T1  arbiter, miss table  T2>|ch|<T3 | port | P5  |
   |     | col  |  config, write and response muxes, ft strip  | col  |     |
   +-----+      |          middle band, all layers free        |      +-----+
   | P2  |      |                                              |      | P6  |
   +-----+      +----------------------------------------------+      +-----+
   | P3  |      | D2a>|ch|<D2b  D3a>|ch|<D3b  ft               |      | P7  |
   |     |      |            south macro row, 84 um            |      |     |
   +-----+------+----------------------------------------------+------+-----+
   south:  cclk, pclk, tclk, rst_c_n, test_mode, scan_en       ft_in

9 Power
=======

Partitions route signals and supplies on M1 to M6, with their supply pins on M6 straps. The top routes signals up to
M7 and builds its grid from M7 stubs onto the partitions' straps and M8 and M9 over the die. The static IR drop
limit of 3% per rail is shared as 2.25% at the top and 0.75% in each partition, because a partition's drop adds to
the top's drop at its supply pins. The macros are budgeted at 8 mW for each 256x256, 4 mW for each 64x256 and
2 mW for each 64x64, 8 x 8 + 4 x 4 + 8 x 2 = 96 mW in all.

10 Scan
=======

Every functional register is a scan flop (``SDFH`` or ``SDFL``), swapped and stitched after placement by the
project's own scripts. Each partition has 4 chains, two on each of its trees, brought straight to top-level ports
beside the partition, and the top has 8 chains of its own. The top therefore has 8 x 4 + 8 = 40 ``scan_in`` and 40
``scan_out`` ports, and no scan path runs between levels.

Falling-edge flops are stitched at the head of their chains, so every flop shifts exactly once per ``tclk`` cycle.
A chain that leaves one clock tree of a level passes a lockup latch, and no chain ends on the first stage of a
synchronizer.

In shift every register of a level is clocked from one ``tclk`` pin through several trees whose functional
insertions differ. In a partition the ``hclk`` tree is almost all inside, about 595 ps, and the ``cclk`` tree has
about 595 - 350 = 245 ps inside, a difference of about 350 ps. The ``tclk`` branch into each multiplexer is
delayed so that all shift sinks of a level fall in one 80 ps window, and shift hold is then repaired with the
``HB`` delay cells, which the flow frees for this use. Hold in shift is checked on every arc that the timer
reports, the D pins included.

11 Size estimates
=================

The estimates are about 25,000 cells per partition and 19,000 cells of the top's own, the feed-through flops
included, so the slice has 8 x 25,000 + 19,000 = 219,000 cells. The top's registers fixed by width are already
14,432 (section 8.1), which leaves 4,568 cells for the arbiter, the SEC-DED logic, the miss table and the
write-line AND-OR. The AND-OR alone takes about one cell a bit, 8 x 576 = 4,608 cells, so the top is expected to
grow beyond its estimate, and its outline is resized from the synthesized area.

The partition's lever is ``WDATA_DEPTH`` (section 4). One beat is 288 flops and about as many
read-multiplexer cells, about 576 cells. An odd depth builds no more than the even depth below it, so the accepted
range moves the partition by 2 x 576 = 1,152 cells, 5% of its estimate.

12 Measured figures
===================

The first synthesis and placement replace the estimates of the sections above as follows. Each run is a row of the
run records, and figures that rest on the typical-only SRAM views are estimates.

===================================== ================== ============================================
Figure                                Estimate           Measured (run)
===================================== ================== ============================================
Partition cells, ``WDATA_DEPTH`` 4    25,000             26,586 synthesized, 27,913 placed (``port_place_depth4``)
Partition outline at 58%              100 x 74 um        119.3 x 74.0 um
Top cells of its own                  19,000             119,077 synthesized (``top_place_head``)
Die at 53%                            520 x 347 um       586.7 x 393.1 um, 52.9% (``top_place_head``)
Channels between partitions           at most 12 um      10.8 um (``top_place``)
Port columns                          about 40 um        27.2 um (``top_place``)
===================================== ================== ============================================

The ``WDATA_DEPTH`` of 4 is the accepted depth nearest the partition estimate (26,586, 27,298, 28,220 and 29,133
cells for depths 4 to 7, with clock gates). The top is larger than planned mainly because every register loaded
with an enable, the port columns' line registers and the write-back buffer's byte masks and addresses are flops.
