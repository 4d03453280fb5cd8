==============================================================
msc_top with register names kept: placement, trees and routing
==============================================================

1. Design
=========

Run ``top_memwords`` rebuilds the top on the frozen RTL of 881a7cd and the
partition views of run ``port_signoff_ed367c4``, with one change in
synthesis: register arrays are mapped to flops word by word before the
coarse passes (``SYNTH_MEMORY_WORDS=1``). Synthesis, floorplan and grid ran
at 4 threads, placement at 4, the tree, repair and global route at 10 and
12, as the table gives. The testbench fix of a5b8b31 (a write that a
configuration change lets in joins the scoreboard's writes) came in with it.

=====================  ============================================  =======
Stage                  Figure                                        Threads
=====================  ============================================  =======
Synthesis              103,980 cells, 16,282.6 um2 with scan flops   4
Floorplan              die 581.9 x 391.0 um, 52.7% of the core,      4
                       channels 10.80 um
Placement              125,240 cells, 20,348.7 um2; cclk -113.3 ps   4
                       (1,898 endpoints), mclk +60.9 ps, pclk
                       +401.3 ps, hclk0-7 at least +52.7 ps
Clock trees            cclk top sinks 582.2 to 842.4 ps (mean        10
                       718.7, skew 260.1 ps); partitions 941.3 ps
                       mean with their view, skew 54.6 ps
Repair, func           135,512 cells; cclk -329.8 ps (2,079 pins),   10
                       hold-buffer area 1.54%
Repair, shift          142,057 cells; hold-buffer area 4.32%;        10
                       SLVT 22.1% of cells
Global route           overflow 6,961 after three rounds; cclk       12
                       -852.5 ps at SS (one path), 2,841 pins
=====================  ============================================  =======

2. Causes and fixes
===================

2.1 Register names
------------------

Sign-off's RTL match of run ``top_final_rtl_frozen`` left 1,898 RTL
registers and 1,077 netlist registers without a partner. Most were register
arrays that Yosys had turned into memories and then widened, because every
word is read at once. Its log read::

   Widening base width of memory line_addr in module msc_wb_push$msc_top.u_membuf.u_wb_push by factor 8.
   Widening base width of memory items in module msc_miss_table$msc_top.u_core.u_miss_table by factor 8.

The write-back buffer's 32 line addresses of 43 bits became four words of
344 bits, so a flop the RTL calls ``line_addr[2][14]`` was named
``line_addr[0][100]``. The top's synthesis now runs ``proc`` and
``memory -nowiden`` ahead of the coarse passes, and the netlist names 32
words of 43 bits as the RTL does. The partition keeps its netlist, which
sign-off pairs in full. The cost is 3,272 cells in synthesis (103,980 against
100,708).

2.2 Global placement modes
--------------------------

Three trials on the same floorplan, at 4 threads:

=========================  ===============================  ==============
Global placement           cclk after the repair pass       Placed cclk
=========================  ===============================  ==============
stock (``top_place_memwords``)   -153.7 ps                  -113.3 ps
``-routability_driven``    -251.0 ps                        -179.7 ps
``-timing_driven``         stopped                          none
=========================  ===============================  ==============

The timing-driven placer's first repair_design, at an overflow of 0.63, had
not finished after 15 minutes in either of two attempts, the second with the
four nets of 1,000 loads or more held; both were stopped. The stock mode
stays, and ``TOP_PLACE_MODES`` sets another for a trial.

2.3 Wider tag channel
---------------------

The global route of run ``top_final_rtl_frozen`` overflowed most in the
channel between the second pair of tag macros, where both macros' 520 pins
face a 25 um channel. A trial with a 40 um channel (placement at 4 threads,
trial global route of three rounds before the tree) gave:

==================  ===========  ===============  ==========
Tag channel         Placed cclk  Failing          Overflow
==================  ===========  ===============  ==========
25 um (stock)       -113.3 ps    1,898 endpoints  3,290
40 um               -180.4 ps    1,770 endpoints  3,717
==================  ===========  ===============  ==========

It is not taken. The channel's logic spreads with it, and the response
path to the west partitions gets longer wires.

2.4 Clock gates and skew
------------------------

The tree stage now passes ``-balance_levels``. It did not narrow cclk's
spread at the top's sinks (260.1 ps against 224.1 ps in the earlier run).
The arrival of each of the 17,694 top sinks, traced back through its tree
(placement parasitics, SS), shows the cause::

   sinks behind no clock gate   5,214   582.2 to 683.4 ps, mean 617.6   11 stages
   sinks behind a clock gate   12,480   693.3 to 842.4 ps               13 to 16 stages

Each clock gate is a sink of the main tree, and its own tree of two to
four levels comes after it, so the gated registers are clocked about
180 ps after the free ones. After the tree, cclk setup went from -113.3 ps
(ideal clocks) to -329.8 ps. Balancing the gated branches against the free
ones, for example by driving each gate from a net higher in the tree and
checking its enable timing, is the next change to the tree stage.

3. Detailed route
=================

``TOP_ROUTE_ITERATIONS=1`` at 12 threads was stopped by the machine's
memory limit in iteration 0 (47,488 violations at 60%), while sign-off's
audit of the earlier database and two flat timing sessions ran beside it.
It was started again with ``TOP_ROUTE_ITERATIONS=0`` at 8 threads, which
took 2,048 s and left 87,000 violations (86,128 after the same iteration in
run ``top_final_rtl_frozen``). Fill, the final database (213 s) and the GDS
with the partition merged followed (0 errors).

4. Sign-off
===========

The netlist checks were run on this database from a checkout of 3b70218
(``signoff run signoff/msc_top.toml --only size,bench,design,structure,
equiv,gatesim,rtl,crossings,placement -j 8``). The layout checks were not
run on it, because the routing is as dirty as that of the database before.

===========  ========  ===================================================
Check        Result    Figure
===========  ========  ===================================================
size         open      94,392 cells, bar 57,000
bench        pass      18 of 18
structure    pass      7 of 7
design       pass      14 of 14
equiv        pass      6 of 6
placement    pass      4 of 4
crossings    pass      8 of 8
gatesim      pass      24 of 24; the run failed only on the pending row
                       that named the earlier miss
rtl          pass      7 of 7; 330 of 91,572 compare points rest on 20,000
                       random cycles (the tag pipe's correction bits among
                       them); the run failed only on the pending row
===========  ========  ===================================================

With the names kept, the RTL match pairs every register, against 2,031
differing and 2,975 unpaired in run ``top_final_rtl_frozen``. Both rows
are removed from the pending list.
