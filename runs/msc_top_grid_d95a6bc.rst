======================================================================
msc_top with the dense M8 and M9 grid: routing to iteration 10, IR drop
======================================================================

1. Design and inputs
====================

Run ``top_grid_d95a6bc`` builds the top from its grid stage to GDS with the
flow of d95a6bc, on the synthesized netlist and floorplan of run
``top_remove_buffers`` (RTL of 32ef391) and the partition views of run
``port_signoff_ed367c4`` (one corner a session). Every stage ran at 8
threads. Two things changed against run ``top_route_32ef391``:

* M8 and M9 straps at a pitch of 5.44 um in place of 21.6 um (1.6 um wide,
  1.12 um apart, 29% of each layer a rail), with each bump pad fed on every
  M9 strap of its rail under it (408 VDD and 384 VSS points, against 144).
* Detailed routing goes on to iteration 10 in place of 3.

The placement, tree, shift and func stages gave the same figures as the
runs they repeat, to the cell: 119,981 cells and 20,368.5 um2 placed (cclk
-34.8 ps), cclk top sinks 591.5 to 731.2 ps after the tree, 1,703 shift hold
buffers, and after the func repair cclk -246.1 ps with 139,542 cells and
23,677.2 um2. M8 and M9 carry no signal, so the grid change reaches the
routing only through the V7 cuts on the M7 straps.

2. Grid and IR drop
===================

The trial below took the new M8 and M9 shapes, cuts and supply pins from
this run's grid database into a copy of the routed database of run
``top_route_32ef391`` (the same placement) and ran ``signoff --only ir`` on
it (1,895 s at ``-j 3``), before this run was routed.

==================  ==================  ==================  ==================
Figure              M8, M9 at 21.6 um   M8, M9 at 5.44 um   limit (top share)
==================  ==================  ==================  ==================
VDD worst drop      10.12%              3.62%               2.25%
VSS worst drop      8.03%               3.06%               2.25%
Median cell node    about 1.8%          0.23% (VSS)
VSS 90th percentile                     0.64%
==================  ==================  ==================  ==================

The rest of the drop is local. Every node that drops more than 2% lies at
the membuf's eight register-file macros or among the cells around them (x
355 to 410 um, y 310 to 368 um on VDD). Sign-off's power analysis gives each
of them 6.46 mW (the plan budgets 2 mW), so the eight draw 52 mW from about
3,200 um2, about 16 W/mm2 against 1.2 W/mm2 over the die and 3.7 W/mm2
inside a data SRAM. Cells beside the macros drop 16 mV on VSS and the
macros' own pins 21.4 mV. The M5 straps cross each 8.4 um wide macro once or
twice a rail and M7 once at most, so the next grid needs M5 to M7 straps at
half pitch over that cluster, or the cluster spread over the middle band.

3. Routing
==========

Global routing took ten rounds in 982 s and left 66 overflow (68 in run
``top_route_32ef391``); setup at global route read cclk -778.8 ps. Detailed
routing took 4,930 s at 8 threads.

=========  ==========  ==================
Iteration  Violations  run top_route_32ef391
=========  ==========  ==================
0          80,449      76,348
1          18,879      17,094
2          16,137      14,397
3          1,570       1,635 (last)
4          847
5          617
6          558
7          508
8          494
9          470
10         457
=========  ==========  ==================

All 457 violations lie within 0.4 um of the west edge of the four east
partitions (x 456.46 um): 303 metal spacing, 108 shorts, 46 end-of-line and 4
cut spacing, 244 of them on M6, 114 on M5 and 83 on M4. The top's M5 straps
run the full height of the die at 456.19 um (VDD) and 456.00 um (VSS), 0.15
and 0.34 um from that edge, and the M6 straps end on the VDD one. The pins of
the mirrored partitions lie on that edge, and their access stubs meet the
straps (for example part_rwd_data[3815] to VDD on M6 at x 456.31 um). On the
west partitions the nearest top straps stand 1.16 and 1.35 um from the edge,
and no violation is left there. The grid therefore needs the top's M5 and M6
straps kept about 1 um off every partition edge, or the routed database an
ECO that cuts them back and routes those nets again.

4. Sign-off
===========

The routed database was signed off with ``--only`` (signoff 1.6d, ``-j 10``)
for placement, grid, parasitics, slack, electrical, corners, power, IR drop,
DRC and LVS. Routing, macros, the timing audits and the closing checks were
left out for time. The timing audits ran instead on the database of run
``top_route_32ef391``, whose timing this run repeats up to routing (section 5).

=============  ======================================  ======================
Check          top_grid_d95a6bc                        top_route_32ef391
=============  ======================================  ======================
placement      pass (4 of 4)                           pass
grid           pass (7 of 7)                           pass
parasitics     pass (3 of 3)                           pass
corners        pass (11 of 11)                         pass
power          pass (6 of 6)                           pass
ir             VDD 3.62%, VSS 3.06%                    VDD 10.43%, VSS 9.55%
drc            24 markers in 3 rules                   83 markers in 12 rules
lvs            5 shorts                                114 shorts
slack          setup func SS -767.9 ps                 -663.6 ps
electrical     11,545 slew pins at SS                  11,325
=============  ======================================  ======================

The DRC markers are M6 bends (12) and M6 spacing (12) at x 456.25 to 456.32
um, the same edge as the router's violations. Of the five LVS shorts, two
join VDD or VSS to nets into the partitions and three join signal nets.

Setup is 104 ps worse than in run ``top_route_32ef391`` on the same
placement, tree and repair; its worst path is now the core's P6 data into
the write-back buffer's falling-edge registers (``p6_data[40]`` to
``wdata_fall[40]``), the path that was worst at TT and FF before. Global
routing read cclk -778.8 ps here against -553.1 ps, so the detours of
another global route, not the grid, moved it.

Of the 11,545 slew pins at SS, 1,230 are over 1 ns. Synthesis maps every
constant 0 to one tie-low cell (``hilomap -singleton``), which here drives
1,154 AO21 inputs across the eight port columns at 35.2 ns. No stage splits
tie nets, so the next pass needs ``repair_tie_fanout`` after placement.

5. Timing audits on run top_route_32ef391
=========================================

``signoff --only`` for routing, clocks, sdc, constrained, exceptions, levels,
goals, faults and record ran on the database of run ``top_route_32ef391``
(``-j 6``). The per-port audits took 1 h 33 min in func at SS and about
1 h 25 min in shift at SS. After 3 h 44 min:

* sdc passed (23 of 23), constrained (19 of 19) and exceptions (3 of 3).
* clocks was open (10 of 16): port skew of cclk 95.0 ps at SS, 74.3 ps at TT
  and 64.6 ps at FF at one of 8 port registers (``u_core/u_cfg/snoop_fatal``),
  of mclk 67.0 ps at SS (24 of 727), against 62.5 ps; clock slew 83.7 ps at
  TT in both modes at 21 register clock pins, against 60 ps.

The run was then stopped to give its memory to the sign-off of this run,
with routing (its tiles one at a time), levels, goals, faults and record
not ended, so it wrote no report.json.

6. Next
=======

* Grid: keep the top's M5 and M6 straps about 1 um off every partition edge,
  which removes the cause of the router, DRC and LVS misses; add M5 to M7
  straps at half pitch over the membuf's register-file macros.
* Placement: split tie nets (``repair_tie_fanout``) so that no tie cell
  drives more than a few loads.
* Timing: setup after the tree is still repaired by nothing (section 1).
