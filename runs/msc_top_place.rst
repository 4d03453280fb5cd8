=====================================================
msc_top placement with the placed partition views
=====================================================

1. Design
=========

The top was rebuilt from synthesis to placement on the views of the placed
partition (168.3 x 74.0 um, written from its placement database one corner a
session). Synthesis used the shared script with Yosys clock gating, which
gave 263 ICG cells and 119,749 cells of the top's own logic (161,278
before). The top RTL is the revision whose partition ports match the placed
partition, because the BIConflict change that followed it adds 18 pins per
partition that the placed database does not have yet.

The die was sized as before, from the synthesized area at 53% in a 3:2
outline. The wider partition left the north macro row 21 um short between
the port columns, so the columns were narrowed from 38 um to 27.22 um
before the outline would be widened. The resulting floorplan is given in
the following table.

==========================  =====================  =====================
Item                        Before (stub view)     After
==========================  =====================  =====================
Partition                   100.0 x 74.5 um        168.3 x 74.0 um
Die                         568.9 x 382.3 um       653.2 x 438.5 um
Core                        564.6 x 378.0 um       648.9 x 434.2 um
Utilization of the core     52.7%                  52.8%
Channel between partitions  10.80 um               10.80 um
Port column                 38.00 um               27.22 um
Bank and tag channels       25.0 um                25.0 um
Buffer channel              10.0 um                10.0 um
Middle band height          210.0 um               266.2 um
Feed-through strip          424.30 to 432.30 um    451.01 to 459.01 um
==========================  =====================  =====================

2. Causes and fixes
===================

2.1 Partition clock in the view
-------------------------------

The first placement read -4,095 ps on cclk and -3,985 ps on every head clock.
The placed partition has no clock tree yet, so its clock multiplexers each
drive about 4,000 sinks, and the timing model carried that net as clock tree
path::

    pin("cclk") ... timing_type : min_clock_tree_path;  values("3030.14771");
    u_port3/c_cfg_data[30] (msc_port)    -1931.90 2163.48 -4095.38 (VIOLATED)

The view stage now moves those sinks onto the clock port in its own session
and gives clock wires no resistance until the partition has a tree, so the
view's clocks are ideal like the top's. The clock tree path then reads 0 ps.

2.2 Feed-through stages
-----------------------

The earlier run split the 2,176 feed-through cells by their global height,
so second-stage registers landed at the south end and drove ft_out across
the die (-632 ps). The cells are now split by stage: the walk back from each
ft_out port through its buffer and inverter marks the second stage, which
goes to the north 70 um of the strip, and everything else (the first stage
and its inverters) goes to the south 70 um. Electrical repair follows the
move, so the wire between the stages is buffered where it runs.

Each end keeps its 350 ps budget with one stage. At the ft_in end the input
buffer and first register sit within 70 um of the pin. The cycle between
the stages spans 294 to 434 um of strip, inside 1,000 - 30 = 970 ps of
pclk, and the output path after the second register measured 250 ps of
the 620 ps allowed. The pins therefore stay where the plan puts them.

2.3 AXI4 outputs
----------------

Placement had no setup repair. A pass of repair_timing now follows legal
placement, with cclk paths excluded for that pass only, because their
misses need RTL changes and a repair over them would run for hours. The
AXI4 write data outputs moved from -21 ps to +13.9 ps.

2.4 Scan ports of the head chains
---------------------------------

After 2.1, eight paths per head remained at -492 ps. They are the scan_in
ports of each partition's chains 0 and 1, which run on the head clock but
were given their input delay on cclk. The functional constraints now time
scan_in and scan_out 4p and 4p+1 against hclk p. This change came after the
placement below and was not rerun through it.

3. Results
==========

The placement figures at SS with ideal clocks and placement parasitics are
compared in the following table. The first column is the previous run on
the stub view.

=================  =============  ==============  ==============
Figure             Stub view      Placed view,    Placed view,
                                  first run       ideal clocks
=================  =============  ==============  ==============
cclk WNS           -1,086 ps      -4,095 ps       -1,237.6 ps
cclk TNS           -3,767.6 ns    -16,991.3 ns    -1,734.1 ns
cclk failing       9,984          6,974           5,990
mclk WNS           -20.9 ps       -50.6 ps        +13.9 ps
pclk WNS           -632.4 ps      +369.5 ps       +369.5 ps
hclk WNS (worst)   +112.8 ps      -3,985.1 ps     -492.9 ps
Cells (top)        183,284        139,375         139,375
Cell area          26,040 um2     21,605 um2      21,579 um2
Placement run      1,001 s        356 s           349 s
=================  =============  ==============  ==============

4. cclk paths by unit
=====================

The worst placed path of each pair of start and end units is listed in the
following table, worst first. Depth counts the cells between the
registers, and logic depth leaves out buffers and inverters.

=================  =============  =====  =====  ==========  =========
Start unit         End unit       Depth  Logic  Slack (ps)  Endpoints
=================  =============  =====  =====  ==========  =========
u_core/u_arbiter   u_core/u_arb.  36     16     -1,237.6    238
u_core/u_cfg       u_port3        2      0      -1,065.2    36
u_core/u_rsp_path  u_port7        1      0      -1,046.2    514
u_core/u_cfg       u_port2        2      0      -1,020.7    36
u_core/u_rsp_path  u_port6        1      0      -984.9      514
u_core/u_cfg       u_port1        2      0      -916.7      36
u_core/u_rsp_path  u_port5        1      0      -846.0      519
u_core/u_cfg       u_port0        2      0      -753.4      35
u_port7            output port    0      0      -714.4      1
u_port1            output port    0      0      -711.0      1
=================  =============  =====  =====  ==========  =========

Only the first group is logic. The arbiter's P1 address registers are
reached through 16 logic cells in one cycle. The other groups are wires:
the configuration bus and the response broadcast leave the middle band for
the far partitions with one or two cells, and the partition outputs reach
the south-edge ports directly. They need buffering by cclk setup repair,
which this run excluded.

5. Trial global route
=====================

The trial global route runs on M2 to M7 with a 0.25 layer adjustment,
under a 1,200 s limit (make top-pictures, which also draws the pictures
below with KLayout). A first attempt with 20 overflow rounds was stopped
in its seventh round after 19 minutes. With 3 rounds it finished in 402 s
with the overflow given in the following table::

    Layer  Resource  Demand   Usage   Max H / Max V / Total Overflow
    M2     4289631   995643   23.21%  9 / 1  / 6495
    M3     5520626   1644858  29.79%  1 / 10 / 2228
    M4     4228180   1224596  28.96%  7 / 1  / 8848
    M5     4392743   1156507  26.33%  3 / 8  / 1464
    M6     3083490   950934   30.84%  7 / 2  / 2649
    M7     3105663   492341   15.85%  1 / 7  / 537
    Total  24620333  6464879  26.26%  28 / 29 / 22221

Usage is low over the die, and the overflow sits in the middle band
between the north banks and the tag pairs, where the arbiter, the write
path and the response broadcast meet, and in the bank channels. Partitions
and SRAMs read as full in the map because they block the lower layers.
After global route cclk read -1,425.6 ps, mclk +4.8 ps, pclk +366.6 ps and
the head clocks +45.2 ps or better, the last with the scan port constraints
of 2.4 in place.

.. image:: msc_top_place.png

.. image:: msc_top_congestion.png

In the layout picture partitions are grey, SRAMs blue, standard cells
green and the feed-through stages red. In the congestion picture each
4 um tile shows its worst gcell: blue below 50%, green to 80%, yellow to
100% and red above.

6. Not checked
==============

The views rest on the partition database placed before the BIConflict
ports were added, with ideal clocks. Clock trees, hold, the shift mode,
the fast corner and detailed routing were not run. The scan port
constraint of 2.4 and the BITag constant (bits 11 to 5 of each head's
BITag, tied low in the partition and declared constant in both modes)
were checked by the early sign-off run on the synthesized netlist and by
the global route timing, not by a new placement. The overflow was not
driven to zero, and no setup repair was run on cclk. SRAM timing rests on
typical-only models, so every SRAM path figure is an estimate.
