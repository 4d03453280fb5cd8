=====================================================
msc_top clock trees, routing and sign-off
=====================================================

1. Design
=========

The top was rebuilt from its floorplan on the views of the final partition
(6_final of the partition rebuilt after the core interface change), one
corner a session from the constraints without port drivers. That partition
is 119.07 um wide, 0.216 um narrower than the one of the first pass of
this run, so the 1,452 core-edge pins of every partition moved by that
much. The first pass, from placement to timing repair on the older views,
was therefore discarded, and its figures are kept below only where they
decided a setting. The top's RTL is that of 376d773 (unchanged since).
The floorplan came out as given in the following table.

=====================  =====================
Item                   Value
=====================  =====================
Die                    581.5 x 391.0 um
Utilization            52.7% of the core
Partition              119.07 x 74.0 um
Channels               10.80 um
Standard cells placed  123,971 (20,170 um2)
After repair           138,759 (22,095 um2)
=====================  =====================

2. Causes and fixes
===================

2.1 Scan enable
---------------

repair_design in placement had not finished after 25 minutes. A stack
sample showed it rebuilding the Steiner tree of one net after each buffer::

    #1 pdr::primDijkstra(...)
    #7 rsz::RepairDesign::repairNet(...)

The net is scan_en, with 24,834 loads. The placement stage now builds its
tree by location before repair_design: 777 leaf buffers of at most 32
loads in 20 um strips, 49 branches of 16 leaves and one root. That takes
0.8 s, and repair_design then takes 90 to 96 s.

2.2 Congestion
--------------

The trial global route of the previous placement overflowed most in the
north half of the middle band, where the placer had packed the standard
cells to its target density of 0.60, though they take only a fifth of the
area that the partitions and SRAMs leave. The density is now 0.40, so the
cells spread over the whole band. The trial route also used a flat 0.25
adjustment, and now uses the flow's own (0.15, and 0.30 on M2). Its
overflow after three rounds fell from 22,221 to 2,510::

    Layer  Resource  Demand   Usage   Max H / Max V / Total Overflow
    M2     3222528   949126   29.45%  3 / 0 / 955
    M4     3804007   1263476  33.21%  5 / 1 / 739
    Total  21873276  6575587  30.06%  14 / 15 / 2510

What is left sits beside the tag macros' pins and at the east column
beside partitions 4 and 5.

2.3 Long cclk wires
-------------------

The setup repair of placement now covers cclk too. Paths from the arbiter
back to itself are left out of that pass only, because they miss by logic
depth and would hold it for hours. On the final views placed cclk slack is
-238.9 ps (1,266 endpoints), against -1,448 ps (6,308) before. What remains
is logic: P3 into the 3.5 register of the tag pipe (27 logic cells), the
configuration and arbiter paths into the tag bank address registers, and
the snoop outputs of u_bi_engine to the far partitions (about -115 ps).

2.4 Clock trees
---------------

The trees miss their insertion targets. At SS with placement parasitics
the tree stage reports::

    latency cclk   top sinks  17169  min 665.1  mean 795.0  max 876.6  skew 211.5 ps
    latency cclk   partitions   8    min 663.4  mean 710.5  max 757.9  skew  94.5 ps (view included)
    latency mclk   top sinks   1109  min 410.6  mean 542.7  max 584.5  skew 173.9 ps
    latency pclk   top sinks   1088  min 419.7  mean 426.2  max 432.9  skew  13.3 ps

About 300 ps lies ahead of each clock multiplexer: the clock ports stand at
the south edge, the multiplexer (an AO21 and two inverters from synthesis)
was placed in the middle of the die, and the net between them got two
repair buffers at placement and three levels of tree. Behind the
multiplexer the cclk tree has eleven levels of BUFx12 across the die. Two
trial trees with other buffer distances and cluster sizes (mean 781 and
835 ps) were no better. The insertion delay of 350 ps at the top's sinks
and 595 ps into the partitions, and the 80 ps skew, are not met. The head
clocks get 13 or 14 delay buffers in front of each partition, which put
their sinks at 611 to 633 ps.

The partitions' cclk sinks therefore come about 85 ps before the top's,
where the timing plan has them 245 ps after. Each path from the top into a
partition, launched on the falling edge, loses about 330 ps of its window,
which is why the response broadcast (one cell from u_rsp_path to u_port4)
reads -412.9 ps after global route, as the unit report of that run beside
this record shows.

2.5 Head ports
--------------

After the tree every head port misses by about the partition's own hclk
latency (setup -602 to -628 ps, hold -483 to -509 ps at SS)::

    Startpoint: h1_birsp_bitag[1] (input port clocked by hclk1)
    Endpoint: u_port1 (rising edge-triggered flip-flop clocked by hclk1)
       0.0    0.0 ^ input external delay
           -504.4   slack (VIOLATED)

Port budgets count from the mean clock arrival at the registers, but the
registers of a head port are inside its partition, where the top cannot
see them, so the top's reference stays at the clock's ideal edge. These
paths are left out of the repair stage in func, so that hold repair does
not spend its budget on them. The miss stands in the pending list.

2.6 Scan ports in the functional mode
-------------------------------------

Each chain of the top starts on a falling-edge flop, so scan_in into it had
half a cycle against a 625 ps budget (-1,362 ps), and scan_in and scan_out
of the mclk and pclk chains were timed on cclk (-1,208 and -577 ps). Each
scan port is now timed on its chain's clock, and setup from the top's own
scan_in ports is declared false in func, where scan_en is held at 0 by
case analysis so that SI is not selected. Their hold check stays.

2.7 Global and detailed route
-----------------------------

After the tree and repair the global route carried more than the trial
(5,791 tree buffers, 7,741 hold buffers and the chains). With 30 overflow
rounds each round took about 2 minutes on the loaded machine, and the run
was stopped in round 7 after 14 minutes. With 3 rounds it ended in 515 s
at 5,458 overflow::

    M3     4845610   1814113  37.44%  2 / 7 / 1114
    M4     3801384   1329866  34.98%  6 / 1 / 2462
    Total  21848204  6936009  31.75%  19 / 18 / 5458

The detailed router's first iteration on that guide took 28 minutes, and
with 20 iterations allowed it would not have ended in time for sign-off.
It was stopped and run again with make TOP_ROUTE_ITERATIONS=1, so that the
pass reaches GDS and a full sign-off run with its violations left in
place. Note that -droute_end_iter 1 still runs iterations 0 and 1. The
first ended as follows (M2 to M7 counted together)::

    [INFO DRT-0199]   Number of violations = 80201.
    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
    Short           0   6544    352   3329    105   3032    260   2479
    eolKeepOut      0  18458      0   4059      0   3848      0   1224

Most of them are shorts and end-of-line spacing on M2 to M4, where the
global route overflowed. The second iteration left 17,911, and the whole
detailed route took 3,790 s::

    [INFO DRT-0199]   Number of violations = 17911.

3. Results
==========

The stage figures of the final-view run at SS (hold at SS and FF) are
given in the following table. Slack after the tree counts the head ports
of 2.5, which set the hclk figures.

================  ==========  ==========  ==========  ==========
Figure            Placement   Repair      Repair      Global
                              func        shift       route
================  ==========  ==========  ==========  ==========
cclk setup WNS    -238.9 ps   -331.6 ps   n/a         -425.3 ps
cclk hold (SS)    n/a         +10.0 ps    n/a         -68.0 ps
mclk setup WNS    +13.6 ps    -31.7 ps    n/a         -45.3 ps
pclk setup WNS    +401.8 ps   -170.5 ps   n/a         -338.5 ps
hclk setup WNS    +27.1 ps    -628.1 ps   n/a         -633.8 ps
tclk hold (FF)    n/a         n/a         +2.0 ps     n/a
Hold buffers      0           2.05%       3.56%       3.56%
Overflow          2,510 (1)   n/a         n/a         5,458
================  ==========  ==========  ==========  ==========

(1) Trial route of the first-pass placement, 3 rounds.

The figures of the first pass on the older views, where they decided a
setting, are compared with the final-view run in the following table.

=====================  =============  =============
Figure                 Before         After
=====================  =============  =============
Placement density      0.60           0.40
scan_en repair         over 25 min    0.8 s tree
Placed cclk WNS        -1,448 ps      -238.9 ps
Placed cclk failing    6,308          1,266
Trial overflow         22,221         2,510
Func scan_in to SI     -1,362 ps      false in func
=====================  =============  =============

3.1 Fill and GDS
----------------

The fill stage placed 3,011,620 filler cells in 291 s and wrote
6_final.odb. The first stream of the GDS stopped because KLayout takes the
format from the file name and the temporary name ended in .tmp::

    ERROR: RuntimeError: Cannot determine format from filename in Layout.write

The temporary file now ends in .gds. The second stream merged the three
cell libraries and the routed partition (RTL 629c30d) and wrote 556 MB with
0 errors. The full sign-off run of the top was not started in this pass.

4. Not checked
==============

The route has two detailed iterations, so its violations were not driven
down, and no timing repair was run on routed or extracted wires. Setup was
not repaired after the tree. The insertion targets, the 80 ps skew and the
head port budgets are missed for the causes in 2.4 and 2.5, and the cure
for each (clock ports and multiplexers placed together, and head budgets
referenced to the partition's sinks or no hclk delay at the top) is for
the next pass. The SRAMs have typical views only, so every SRAM path
figure is an estimate, and the fakeram and fakeregfile cells are empty in
the GDS because the platform has no layout for them. The stage figures
above rest on placement or global route parasitics.
