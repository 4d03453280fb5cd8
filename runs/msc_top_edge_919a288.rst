=============================================================================
msc_top with straps off the partitions' edges, split ties, register-file grid
=============================================================================

1. Design and inputs
====================

Run ``top_edge_919a288`` builds the top from its grid stage to GDS on the
synthesized netlist and floorplan of run ``top_remove_buffers`` (RTL of
32ef391) and the partition views of run ``port_signoff_ed367c4`` (one
corner a session). The grid, placement, tree, shift and func stages ran
with the flow of 919a288, global routing with that of ec790ab (the same
script with ``-resistance_aware``; it ran at 4 threads, every other stage
at 8). Three things changed against run ``top_grid_d95a6bc``, each for a
cause found in that run's sign-off:

* The partitions' macro grid has a halo of 1 um, so the top's M5 and M6
  straps stay at least 1 um off every partition edge at the sides where
  the pins are (run ``top_grid_d95a6bc`` had an M5 strap 0.15 um from the
  west edge of each east partition, where all its router violations, DRC
  markers and LVS shorts lay).
* The eight register files of the membuf have a macro grid of their own:
  M5 straps 0.312 um wide at 1.44 um, M6 0.544 um at 2.7 um and M7
  0.544 um at 5.4 um for each rail (the top's grid gave each 8.4 um wide
  footprint two 0.12 um M5 straps of a rail, two-cut vias to M6, and M7 at
  10.8 um, which missed some footprints).
* Each load of a tie cell gets its own tie cell after global placement
  (``repair_tie_fanout``): 1,374 tie-low and 666 tie-high cells, where one
  tie-low cell had driven 1,154 AO21 inputs at 35 ns of slew.

Placement came to 122,032 cells and 20,460.4 um2 (119,981 and 20,368.5
before, the difference being mostly the 2,040 tie cells); cclk read -34.7 ps
after the placement repair, as before. After the tree cclk reached the top's
sinks at 591.5 to 731.5 ps (mean 656.5, skew 140.0 ps) and the partitions
at 898.0 ps mean (skew 66.0 ps), as in run ``top_grid_d95a6bc``. Shift
repair added 1,784 hold buffers (1,706 kept, 0.74% of the area), func 1,822
more: 141,589 cells and 23,766.9 um2, hold buffers 2.47% of the area, cclk
-252.5 ps after the func repair (-246.1 ps before; failing endpoints 1,671
against 1,512). The disk was full for about three minutes at the start of
the tree stage, so its log may lack lines from then (33,670 lines against
33,865 in run ``top_grid_d95a6bc``); the stage went on and wrote its
database after space was freed, and its figures above match the earlier
run's.

2. Grid and IR drop trials
==========================

Each trial copied the grid of a grid-stage database (every VDD and VSS
shape, cut and supply pin) into a copy of the routed database of run
``top_grid_d95a6bc`` and ran ``signoff --only ir`` on it at ``-j 4``
(about 32 minutes each). The feed points are those of
``flow/msc_top/bumps.tcl``: bumps on a 50 um array, each 16 um pad fed on
every M9 strap of its rail under it.

=========================================  =========  =========
Grid and bumps                             VDD worst  VSS worst
=========================================  =========  =========
top_grid_d95a6bc (no register-file grid),  3.62%      3.06%
rails in alternate bump columns
register-file grid of 919a288, columns     3.07%      2.26%
register-file grid of 919a288,             2.74%      2.53%
checkerboard bumps (adbcc1c)
lighter register-file grid (M5 0.216 um    2.82%      2.56%
at 2.88 um, M6 0.544 um at 5.4 um),
checkerboard bumps
limit (the top's share of 3%)              2.25%      2.25%
=========================================  =========  =========

With the register-file grid the worst nodes moved from the macros' pins
(now 0.6809 V on VDD at worst, against 0.6746 V) to the cells between
them, and the figures follow the bumps' positions more than the local
straps: the eight macros and the cells among them draw about 0.1 A from
an area of some 60 by 60 um, and by an estimate from the sheet resistance
of the M8 and M9 mesh (each rail 29% of both layers, about 1.4 ohm a
square), spreading that current from bumps 30 to 50 um away costs about
20 mV, the whole of the drop read. In alternate columns
the cluster lay between two VDD columns 100 um apart; in the checkerboard a
VDD bump stands at its north-west and south-east corners. The remaining
drop needs the cluster spread over more of the middle band, or more
supply closer to it.

3. Global route
===============

The same func database was routed globally three ways (10 rounds each):

===================================  ========  =========  =========  =========
Global route                         overflow  cclk WNS   cclk TNS   mclk WNS
===================================  ========  =========  =========  =========
register-file grid, flow of 919a288  402       -576.0 ps  -457.5 ns  -260.4 ps
same, -resistance_aware (this run)   400       -354.6 ps  -379.6 ns  -245.4 ps
lighter register-file grid,          81        -660.9 ps  -416.6 ns  -247.8 ps
-resistance_aware (trial)
run top_grid_d95a6bc                 66        -778.8 ps
===================================  ========  =========  =========  =========

The worst sign-off path of run ``top_grid_d95a6bc`` lost 0.84 ns in one net
of 93 fF and 15 kOhm (about 28 ohm/um, which is M2 and M3), so the router
now weighs each layer's resistance. The worst slack moves by up to 300 ps
between global routes of the same placement, since it rests on a few long
nets; the total is the steadier figure, and it improved by 17% with the
option. Of the 400 overflows, 183 lie at x 360 to 400 um and y 320 to 360
um and 49 just south-east of it: the register files' grid blocks 43% of M5,
40% of M6 and 20% of M7 over the macros, where the membuf's wires cross.
The lighter grid of the trial leaves 81 overflows for 0.08 points more
drop, and is the next pass's grid.

4. Routing
==========

Detailed routing took 5,777 s at 8 threads (4,930 s in run
``top_grid_d95a6bc``, where the grid held fewer straps; the first two
iterations here also shared the machine with the trials above).

=========  ==========  ===================
Iteration  Violations  run top_grid_d95a6bc
=========  ==========  ===================
0          80,765      80,449
1          20,062      18,879
2          17,885      16,137
3          1,216       1,570
4          408         847
5          207         617
6          161         558
7          137         508
8          107         494
9          77          470
10         76          457
=========  ==========  ===================

No violation is left at the partitions' edges. Of the 76, 37 lie on M4, M6
and V6 over the register files (x 363.6 to 413.9 um, y 305.3 to 356.0 um),
among their grid's M6 straps and cuts; 37 on M1 to M4 in one spot of about
14 by 10 um at x 415.8 to 429.1 um, y 220.2 to 229.7 um, north-east of the
tag SRAM ``u_core/u_tag_pipe/g_bank[3]``; and one each on M3 and M4 elsewhere.
By type: 27 shorts, 21 end-of-line keep-outs, 14 metal spacing, 8 cut
spacing, 5 end-of-line spacing and one cut short.

5. Sign-off
===========

The routed database was signed off with ``--only`` (signoff 1.6d, ``-j 12``,
4,803 s) for placement, grid, parasitics, corners, power, macros, IR drop,
DRC, LVS, slack, electrical and antenna. A second run of the routing check
alone started beside it; it checked tiles one at a time and was stopped
after 16 minutes, when free memory fell to 1 GB. The timing audits and the
closing checks were left out for time. Check lines are in
``runs/msc_top_edge_919a288_signoff.txt``.

=============  ======================================  ======================
Check          top_edge_919a288                        top_grid_d95a6bc
=============  ======================================  ======================
placement      pass (4 of 4)                           pass
grid           pass (7 of 7)                           pass
parasitics     pass (3 of 3)                           pass
corners        pass (11 of 11)                         pass
power          pass (6 of 6)                           pass
macros         pass (19 of 19)                         not run
ir             VDD 2.80%, VSS 2.56%                    VDD 3.62%, VSS 3.06%
drc            no judged marker (pending row to go)    24 markers in 3 rules
lvs            17 shorts                               5 shorts
slack          setup func SS -475.8 ps                 -767.9 ps
electrical     8,025 slew pins at SS                   11,545
=============  ======================================  ======================

DRC found no marker in the judged rules on the 472 of 2,360 windows that
it samples, and failed only because the pending row ``msc_top:drc`` no
longer covers a miss; the row is removed.

Setup: func SS -475.8 ps (5,361 endpoints; worst a tag SRAM's read register
into the tag pipe's correction register), TT -313.1 ps (the core's P6 data
into the write-back buffer's falling-edge registers) and FF -239.3 ps (the
response data into partition 5). Shift hold -28.9 ps at SS (13 endpoints,
scan inputs), -29.4 ps at TT; output hold in shift -27.0 ps at SS (111
endpoints). The head ports' items (rows starting with ``tool:``) read as
before: hold -456.7 ps at ``h3_rwd_data[57]``, output setup -556.7 ps at
``scan_out[17]``.

Of the 8,025 slew pins at SS, 61 are over 1 ns, all on the test-mode and
clock-multiplexer nets (``u_core_reset/_4_/A`` at 5.81 ns, the SRAM
wrappers' test gates and the inputs of ``u_cclk_mux``, ``u_mclk_mux`` and
``u_pclk_mux``); the median pin over the limit is at 0.38 ns against
0.32 ns. The 17 LVS shorts join VSS and VDD to one signal net each and
signal nets among themselves, where the router left its 27 shorts.

6. Own checks
=============

* Scan shift through all 40 chains (91,491 scan flops) passes on the
  sign-off netlist (``make scan-shift-top``, 11 min 25 s).
* Targets on the routed database (``make targets-msc_top``): hold buffers
  2.58% of the area (6,036 cells, 613.3 um2), SLVT 20.2% of cells (28,648 of
  141,589), utilization 54.6% placed (56.1% routed), widest channel
  10.86 um: all pass.
* IR split (``make targets-ir``): top 2.80% and partition 0.21%, 3.01%
  summed against 3%: fail.
* Flat timing (``make flat-timing`` with the partition of run
  ``port_signoff_32ef391``): func SS cclk -1,225.8 ps setup (response data
  bit 431 into partition 7's response FIFO) and -19.6 ps hold, hclk0-7
  -57.4 to -62.1 ps setup and +24.5 ps hold, mclk -244.1 ps, pclk
  -180.6 ps; func FF cclk -697.5 ps setup and -31.8 ps hold; shift SS tclk
  -200.4 ps setup (the core reset input into partition 4's reset
  synchronizer) and -265.0 ps hold (a head input into partition 4), shift
  FF -87.8 and -245.0 ps: fail.
* Clocks in func (``make targets-clocks``, extracted at SS): cclk reaches
  the top's sinks at 504.2 to 1,327.6 ps (mean 728.9, skew 823.4 ps) and
  the partitions' registers at 862.9 ps mean (skew 173.4 ps across them),
  against 350 and 595 ps: fail; hclk0-7 at 598.6 ps mean with 64.4 ps across
  the heads: pass (run ``top_route_32ef391``: cclk mean 791.1 ps, skew
  863.2 ps).
* Clocks in shift (same): tclk reaches the partitions'
  registers at 460.8 to 1,047.7 ps (skew 586.9 ps across them, 44.7 ps
  within each) and the top's at 439.0 to 5,775.1 ps: fail.
* Correction: the clock check of that time took a falling-edge sink's
  arrival with the falling edge's own time in it (half a period). With
  the check of 3367a4e on the same netlist and parasitics, cclk reaches
  the top's sinks at 504.2 to 702.6 ps (mean 594.7, skew 198.4 ps; the
  rising-edge ones at 504.2 to 673.7 ps, the falling-edge ones at 562.6
  to 702.6 ps), mclk at 509.1 to 616.8 ps (skew 107.7 ps), and tclk the
  top's sinks in shift at 439.0 to 775.1 ps (skew 336.2 ps); the
  partitions' figures do not change. Every clock but hclk still fails.

7. Next
=======

* Grid: the lighter register-file grid of 6b86103 (81 overflows in the
  trial), and the register files spread over the middle band at the
  floorplan, since the remaining drop is the mesh's spreading resistance
  around the cluster.
* Routing: an ECO stage on the routed database for the violations left,
  with the nets that touch them destroyed and routed again.
* Electrical: buffer the test-mode net, and repair slew and capacitance
  again after global route.
* Timing: setup after the tree is still repaired by nothing.
