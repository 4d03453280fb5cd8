==============================================================
msc_top on the frozen RTL: clock trees, routing and sign-off
==============================================================

1. Design
=========

Run ``top_final_rtl_frozen`` builds the top from synthesis to GDS on the
RTL of 6866187 (the frozen RTL of 881a7cd with the miss table's one-match
check made simulation-only), on the views of the partition of run
``port_signoff_ed367c4``, one corner a session. Every stage ran at 12
threads. A first attempt placed the top on views of the older partition,
whose outline is 0.108 um wider; it was stopped at the tree stage and
discarded, because its pins no longer matched the partition's.

=====================  ==========================================
Stage                  Figure
=====================  ==========================================
Synthesis              100,667 cells, 15,986.7 um2 with scan flops
Floorplan              die 581.5 x 391.0 um, 52.7% of the core,
                       channels 10.80 um
Placement              121,976 cells, 20,059.1 um2; cclk -141.0 ps
                       (1,615 endpoints), mclk +61.4 ps, pclk
                       +404.1 ps, hclk0-7 at least +50.8 ps
Clock trees            see 2.1
Repair, func           131,666 cells; cclk -296.4 ps (1,548 pins),
                       hold-buffer area 1.47%
Repair, shift          135,826 cells; hold-buffer area 3.28%
Global route           overflow 8,126 after three rounds; cclk
                       -363.5 ps at SS
=====================  ==========================================

2. Causes and fixes
===================

2.1 cclk root
-------------

The routed top of run ``top_final_376d773``, extracted, put cclk at 816 ps
mean at the top's sinks (skew 237 ps) and 675 ps into the partitions with
their views. Of the 816 ps, 287 ps lay between the cclk port and the
multiplexer's output: the port on the south edge feeds the eight partitions
and the multiplexer, the tree builder balanced all nine, and the placer had
left the multiplexer mid-die. The tree stage now moves the multiplexer
beside the port and connects its cclk input to the port net itself after
the tree is built, and the partitions' cclk target follows the top's mean
plus the plan's 245 ps. At SS with placement parasitics the tree stage
reported::

   latency cclk   top sinks  17434  min 599.3  mean 707.5  max 823.4  skew 224.1 ps
   latency cclk   partitions   8  min 887.8  mean 935.0  max 965.9  skew  78.0 ps (view included)
   latency mclk   top sinks   1109  min 421.4  mean 549.7  max 605.2  skew 183.7 ps
   latency pclk   top sinks   1088  min 419.3  mean 424.6  max 433.1  skew  13.7 ps
   latency hclk0  partitions   1  mean 610.1 ps (view included); hclk1-7 610.0 to 614.2 ps

The partitions now sit 228 ps after the top's sinks, against 85 ps before
them. The top's own tree still misses its 350 ps target and its 80 ps
window: from the multiplexer it has ten buffer levels of about 45 ps each
with routed wires, and the gated branches add three more.

2.2 Congestion
--------------

Global-route overflow by 50 um tile (x to the right, y upwards, um)::

         0    50   100  150  200  250  300  350  400  450  500  550
   350   0     0     0    0  149  210    0    0    0    0    0    2
   300   0     0     4    0  324  841   14   12  202   79   87   43
   250   0     0     6    0    0    0    5    0   12  183    0    0
   200   0     0     0    1   47   32  488  281  655 1018    0    0
   150   0     0    10    0   28  105 2159   13   23  189    0    0
   100   0     0     7    0    0    0    5    0   49   23    0    0
    50   0     0     2    0   53   91    0    0    0   82   87   43
     0   0     0     0    0  202  253    0    0    0    0    0    1

Most of it lies between the tag macros in the middle row (x 300 to 350,
y 150 to 200) and in the east column beside partitions 5 and 6; M4 carries
3,709 of the 8,126.

3. Detailed route, fill and GDS
===============================

``TOP_ROUTE_ITERATIONS=1`` (iterations 0 and 1) took 2,504 s at 12 threads
and left 86,128 violations after iteration 0 and 21,498 after iteration 1.
Fill and the final database took 181 s, and the GDS was written with the
partition of run ``port_signoff_ed367c4`` merged and the SRAM cells empty
(0 errors).

4. Sign-off
===========

``signoff run signoff/msc_top.toml -j 14 --record`` on this database, with
the configuration and pending list of commit 73d9e02. Checks that had ended
when this record was written (the run had taken 66 minutes by then):

===========  ============  ==================================================
Check        Result        Figure or first failure
===========  ============  ==================================================
lock         pass
bench        pass          18 of 18
design       pass
equiv        pass          final against synthesized netlist
coverage     pass
mutants      pass          29 of 30, control 19 of 20 (survivors 27, 91)
structure    fail          12 constant AXI4 address bits and 6 unread
                           response inputs not listed; listed since
                           (0980890), 7 of 7 with --only structure
crossings    fail          cclk/mclk buffer crossings and raw resets into
                           the partitions not listed; listed since
                           (0980890), 8 of 8 with --only crossings
gatesim      fail          23 of 24: test=config,seed=7, synthesized
                           netlist, second random start
rtl          fail          2,031 of 23,892 registers differ, many unpaired
size         open          92,548 cells, bar 57,000
drc          open          3 of 19 items, the routing violations
placement    pass
parasitics   pass
corners      pass
electrical   fail          slew at 10,607 pins at SS (29.9 ns worst, broken
                           nets); 80 outputs over capacitance
slack        open          setup func SS -630.4 ps (3,638 endpoints), TT
                           -192.6 ps, FF -76.9 ps; hold func SS -458.4 ps at
                           head inputs; output setup -557.6 ps from the
                           partitions' scan_out; output hold shift
                           -194.4 ps at axi_awaddr
power        pass          6 of 6
===========  ============  ==================================================

The checks grid, routing, ir, lvs, clocks, sdc, constrained, exceptions,
levels and record had not ended when this record was first written.

4.1 Second full run
-------------------

The same command, at 10 threads, was run again on the same database with
the configuration of 0980890, so that every check could end. Its
clocks, sdc, constrained and exceptions checks took almost five hours,
nearly all in sign-off's port audit at SS in each mode. Results that the
first run did not give:

===========  ============  ==================================================
Check        Result        Figure or first failure
===========  ============  ==================================================
structure    pass          7 of 7
crossings    pass          8 of 8
grid         pass          7 of 7
exceptions   pass          3 of 3
sdc          pass          23 of 23
constrained  pass          19 of 19
clocks       open          6 of 16: port skew at func SS 115.3 ps at cclk
                           and 102.0 ps at mclk (bar 62.5 ps); tclk port
                           skew in shift 699.0 ps at the feed-through's
                           first stage (bar 500 ps); clock slew 168.2 ps at
                           59 sinks at TT (bar 60 ps)
lvs          fail          1,334 shorts where the routing violations lie,
                           VDD to VSS among them
===========  ============  ==================================================

The other checks repeated the first run's results. The gatesim miss was
traced to the testbench: a write that the old range refused and a
configuration change then let in was never added to the scoreboard's
record of the line, so its data read back later looked impossible. The
same fault failed 18 of 77 random starts of the RTL. It is fixed in
a5b8b31.

4.2 Own checks
--------------

Flat timing (``make flat-timing``, both netlists with their SPEF) gave at
func SS: cclk -729.8 ps, mclk -151.5 ps, pclk -522.5 ps, and hclk0 to
hclk7 -57.1 to -63.5 ps setup with +24.5 ps hold; at func FF cclk hold
-24.3 ps, hclk hold +7.9 ps; in shift tclk hold -555.4 ps at SS and
-444.3 ps at FF, from a partition's flop into a port column's register
(its tclk arrives at 407 ps against 1,155 ps at the column). The head
ports, whose budgets sign-off counts from the ideal edge, thus meet hold
in flat timing. The check also failed on 5,822 drivers without
parasitics, which were clock-tree dummy loads and unread input ports; it
now counts only drivers with loads. Scan shift through all 40 chains
(91,441 scan flops with the partitions) passed, each chain exactly its
length. ``make targets-msc_top`` passed: utilization 54.8% placed,
hold-buffer area 3.53% (7,602 cells), SLVT 20.6%, channels 10.86 um.
