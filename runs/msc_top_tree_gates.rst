=====================================================================
msc_top: placement repair, clock-gate cloning and the half-cycle paths
=====================================================================

1. Placement repair without buffer removal
==========================================

Run ``top_place_rerepair`` reads the placed database of run
``top_place_memwords`` and repairs it again at SS, 4 threads:
``repair_design``, ``detailed_placement``, then ``repair_timing -setup
-setup_margin 0 -max_passes 10 -skip_buffer_removal`` with the arbiter's
paths among themselves excluded, as the placement stage does, and a last
``detailed_placement``.

========================  ==========  ===========  ==================
Step                      cclk WNS    cclk TNS     Failing endpoints
========================  ==========  ===========  ==================
placed (as saved)         -112.8 ps   -53,891 ps   1,906
after repair_design       -112.7 ps   -53,508 ps   not counted
after repair_timing       -105.0 ps   -824 ps      35
========================  ==========  ===========  ==================

The saved placement had a net from the response path's west data register
to four partitions driven by one INVx3 into 59.6 fF, with 730 ps of slew
and 243 ps of wire delay: the stage's own repair_timing had taken its
buffers off. Without buffer removal, 394 buffers and 3,328 resized gates
left 35 endpoints. The placement stage now passes ``-skip_buffer_removal``.

The 35 were the response header into the partitions (``c_rsp_drs``
-105.0 ps at u_port3, ``c_rsp_meta``, ``c_rsp_opcode``, ``c_rsp_poison``),
each bit one register for the four partitions of a side, and the snoop
engine (``take_n[0]`` -53.6 ps), whose path starts at ``col_head_rst`` in
the west port column and spent 242 ps reaching the core. Both were changed
in the RTL of 11fdecb: the snoop engine registers the partitions' head
resets itself, and each partition has its own header register.

2. Clock gates
==============

Synthesis gives one clock gate to each enable: 226 gates for 13,410
registers, seven with 128 or more. The tree builder takes each gate as a
sink of the main tree and builds a tree of its own behind it. The tree
stage now copies each gate until a copy drives at most 12 registers within
40 um of width plus height (226 gates, 1,647 copies), and places each copy
at its group's centre. The trials below start from the placed database of
run ``top_memwords`` and run the tree stage at 4 threads; the first row is
that run's own tree (10 threads, ``-balance_levels``, which this OpenROAD
reports as obsolete, CTS-0132, and which the stage no longer passes).

======================  =========  ==========  ============  ============
Tree                    cclk top   cclk mean   gated less    mclk top
                        skew       arrival     free (mean)   skew
======================  =========  ==========  ============  ============
``top_memwords``        260.1 ps   718.7 ps    not measured  213.6 ps
copies, LVT tree        172.1 ps   698.9 ps    86.9 ps       143.2 ps
(``top_cts_clone_lvt``)
copies, SLVT tree       142.4 ps   629.7 ps    79.8 ps       110.5 ps
(``top_cts_clone_slvt``)
copies as ICGx2 SLVT,   125.1 ps   586.8 ps    64.2 ps       99.0 ps
SLVT tree, port
buffers
(``top_cts_clone_icg``)
copies as ICGx2 SLVT,   154.5 ps   653.7 ps    70.6 ps       106.9 ps
LVT tree, port
buffers
(``top_cts_clone_icg_lvt``)
======================  =========  ==========  ============  ============

The two first trials went on through repair and a global route of three
rounds (4 threads):

======================  ================  ==========  ==========  ========
Run                     func repair cclk  shift SLVT  Global      cclk at
                        (WNS, TNS)        share       overflow    global
                                                                  route
======================  ================  ==========  ==========  ========
``top_memwords``        -329.8 ps,        22.1%       6,961       -852.5
                        -269,239 ps                               ps
``top_cts_clone_lvt``   -354.4 ps,        20.9%       6,738       -938.4
                        -134,961 ps                               ps
``top_cts_clone_slvt``  -346.0 ps,        27.4%       6,072       -939.5
                        -112,501 ps                               ps
======================  ================  ==========  ==========  ========

Cloning halves the total negative slack after the tree. The worst path
at global route is in each case the single path from the fill-done
synchroniser into the fill tracker (-852.5 to -939.5 ps), then the
partition outputs into the port columns (section 3). The SLVT tree is
faster and tighter, but its 4,340 SLVT tree buffers bring the SLVT share
to 27.4% of cells, against a bar of 28%, before the gates' copies and the
later repairs add to it; the stage keeps the LVT tree (``TOP_CLOCK_VT``
sets another for a trial), and takes the SLVT ICGx2 copies and the port
buffers (last row). What is left between the gated registers and the free
ones, about 70 ps, is the gate's own delay and its net; hanging each copy
one level higher in the main tree would take most of it, at the cost of
the enable's setup time, which already misses on the miss table's gates.

Each clock port was driven by the SDC's BUFx4 into 58 fF (cclk: 137 ps
rising, 207 ps falling, 239 ps of slew), so that the edges of a half-cycle
path differed by 35 to 70 ps at the port. A BUFx16f now stands at each
clock port.

3. The half-cycle paths between partitions and port columns
===========================================================

Propagated clocks on the repaired database of run ``top_memwords``
(placement parasitics, SS) give the cost of the plan's 245 ps between the
top's sinks and the partitions' on the two half-cycle directions::

   u_port7/c_head_rst -> g_column[7] c_pull_wb (falling edge)   -291.6 ps
     partition pin at 704.4 ps, c_head_rst out 530.1 ps later,
     column flop clocked at 1288.9 ps (fall)
   c_rsp_data_west[244] (falling edge) -> u_port3                 +13.8 ps

The column's pull and credit registers take the partition's head reset
through the grant logic in the same half cycle, and the partition's view
gives that output 530 ps after its clock pin, so the path misses even with
no wire. Ideal clocks at placement hide it; with the plan's latencies set on
the partition pins at placement, the column flops miss by up to -278.7 ps.
A shorter offset moves the loss to the responses into the partitions. The
fix is in the RTL (the column's pull and credit logic from registered
partition outputs, or a partition output that is launched earlier); it is
not made here.

4. Run top_rsp_headers
======================

The top on the RTL of 11fdecb, synthesis to global route, 8 threads, with
the placement stage's repair without buffer removal (one round) and the
tree stage of section 2 (copies as ICGx2 SLVT, LVT tree, port buffers):

=====================  =================================================
Stage                  Figure
=====================  =================================================
Synthesis              103,925 cells, 16,291.4 um2 with scan flops
Placement              125,375 cells, 20,410.3 um2; cclk -94.4 ps (1,853
                       endpoints, TNS -65,188 ps), mclk +28.7 ps, pclk
                       +403.7 ps, hclk0-7 at least +52.7 ps
Clock trees            cclk top sinks 579.5 to 719.7 ps (mean 655.1,
                       skew 140.3 ps); gated registers 71.3 ps after free
                       ones; partitions 905.6 ps mean, skew 80.0 ps;
                       mclk skew 116.1 ps
Repair, func           142,804 cells; cclk -353.5 ps (2,094 pins, TNS
                       -243,464 ps); hold-buffer area 1.77%
Repair, shift          149,253 cells; hold-buffer area 4.30%; SLVT 22.3%
Global route           overflow 8,227 after three rounds; cclk -849.4 ps
                       (2,822 pins, TNS -416,086 ps)
=====================  =================================================

The worst path at global route, from the fill-done synchroniser into the
fill tracker's error flag, carries 14 hold-delay cells (HB4xp67, 1.6 ns at
SS). They were put there by the shift mode's hold repair at FF: tclk
reached the cclk tree 635 ps after its port against 412 ps for the mclk
tree, because placement's repair had buffered tclk as one chain up the
west side to where the multiplexers then stood (mclk's at 292 um up the
die, cclk's in the north-west before the tree stage moved it to its
port), so the mclk-to-cclk fill-error path missed hold by 483.3 ps. The
same path was the worst of sign-off in run ``top_final_rtl_frozen``
(-630.4 ps). The tree stage now moves every multiplexer next to its port,
gives each multiplexer's tclk input the port net, and trims the three
trees to the latest of their means, so that they meet in shift.

A second round of placement repair on this run's placed database (run
``top_place_rerepair2``, 4 threads) reached cclk -70.3 ps and -1,897.6 ps
in all; what was left is the response tag into u_port0 and u_port3, one
register for each side, and ``c_birsp_credit`` into u_port3 (-58.1 ps).

5. Run top_tclk_muxes
=====================

The placed database of run ``top_rsp_headers``, with the tree stage of
section 4 (multiplexers beside their ports, tclk inputs on the port net,
trees trimmed to their latest mean), then repair and a global route of
three rounds, all at 8 threads:

=====================  =================================================
Stage                  Figure
=====================  =================================================
Clock trees            cclk top sinks 579.5 to 719.7 ps (mean 655.1,
                       skew 140.3 ps); mclk mean 657.7 ps (6 delay
                       cells), pclk mean 677.4 ps (9 delay cells)
Repair, func           143,011 cells; cclk -353.5 ps (2,094 pins);
                       hold-buffer area 1.85%
Repair, shift          144,310 cells; hold-buffer area 2.35% (5,473
                       cells, against 10,201 in ``top_rsp_headers``);
                       SLVT 23.0%
Global route           overflow 8,195; cclk -397.6 ps (2,730 pins, TNS
                       -414,489 ps); mclk -218.6 ps (44 pins), pclk
                       -147.1 ps (2 pins)
=====================  =================================================

The fill-error path is gone from the worst list, and the shift mode's
hold buffers are halved. The worst cclk paths at global route are now the
partition outputs into the port columns (section 3; -397.6 ps into
g_column[3]), the enable paths of the miss table's clock gates (-386.4 ps),
and the tag pipe's own logic (-331.2 ps). The later mclk tree moves the
AXI4 paths, which now miss by 218.6 ps.

6. Run top_tag_registers
========================

The RTL of 52dd56b gave the response tag a register for each partition as
well. Synthesis (104,296 cells) and placement with the two-round repair
ran at 6 threads. The second round did its work (TNS from -139,468 ps to
-4,450 ps, 362 endpoints left), but the eight tag registers stood beside
their partitions, and the half-cycle paths into them from the core's P6
registers missed by 223.8 ps (30 endpoints). The change was reverted
(4d2c547); the side's tag register, after the same second round, had
missed by 70.3 ps (run ``top_place_rerepair2``). The placement stage of
the flow, with its two rounds, was then run on the RTL of 11fdecb from the
floorplan and grid of run ``top_rsp_headers`` (run
``top_place_two_rounds``, 8 threads): cclk -70.6 ps (5.6% of the period),
-1,929.5 ps in all, 93 endpoints, all of them the side's response tag and
data registers into u_port0 and u_port3; mclk +28.7 ps, pclk +403.7 ps,
hclk0-7 at least +52.7 ps.
