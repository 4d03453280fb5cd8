======================================================================
msc_top on the RTL of 32ef391: repair after the tree, routing, sign-off
======================================================================

1. Design and inputs
====================

Run ``top_route_32ef391`` takes the top of run ``top_place_launch`` (RTL of
32ef391, placement stage of e099798 at 6 threads) through the tree, repair,
global and detailed routing, fill and GDS, on the partition views of run
``port_signoff_ed367c4`` (one corner a session), and signs it off. The tree
and shift stages are those recorded in ``runs/msc_top_place_launch.rst``
(section 5); the func stage and everything after it ran with the flow of
8443cf6, the func stage with ``TOP_SETUP_PASSES=0`` (hold repair only, the
default since 8443cf6) at 6 threads, routing at 8 threads.

=====================  ==================================================
Stage                  Figure (SS, placement parasitics unless named)
=====================  ==================================================
Clock trees            cclk top sinks 591.5 to 731.2 ps (mean 656.4,
                       skew 139.7 ps); partitions 898.0 ps mean with the
                       view (skew 66.0 ps); mclk mean 654.8 ps (skew
                       113.6 ps)
Shift repair           1,703 hold buffers, 171.4 um2 (0.74% of cell
                       area); tclk hold +16.2 ps at SS, +10.0 ps at FF;
                       135,279 cells
Func repair            hold repair of 5,190 endpoints in 610 s; cclk
                       -246.1 ps (1,512 failing pins, TNS -80,820.3 ps),
                       mclk -253.5 ps (51), pclk -166.1 ps (1); hold at
                       SS and FF at least +9.8 ps on cclk, mclk and pclk;
                       139,542 cells, 23,677.2 um2; hold buffers of both
                       modes 5,790 cells, 588.3 um2 (2.48%); SLVT 20.4%
Global route           ten rounds in 1,290 s: overflow 68 (against
                       1,916 after three rounds on the placed database);
                       cclk -553.1 ps (3,799 failing pins), mclk
                       -258.5 ps, pclk -107.4 ps; cclk hold -18.6 ps
=====================  ==================================================

2. Func repair after the tree
=============================

Each trial below started from the shift database of run
``top_place_launch`` with the func constraints.

- The repairs print their tables only at long intervals unless -verbose
  is given, so the stops after 37 minutes (hold, run
  ``top_remove_buffers``) and 50 minutes (setup, run ``top_place_launch``)
  were of repairs whose progress could not be seen. The setup repair now
  passes -verbose.
- With the head ports false-pathed, and with their input and output
  delays taken off instead, the setup repair ran at about the same rate
  (82 and 47 iterations in the first minutes at 3 threads). The stage now
  takes the delays off, which keeps exceptions out of the search; the
  stage report then has no head-port paths, which flat timing judges.
- Hold first (19 buffers, 9 cells resized by the func hold repair): the
  setup repair then found 1,869 failing endpoints. Without it: 931.
- Setup first, ten passes an endpoint: -253.8 to -117.0 ps in 90
  iterations (about 5 minutes at 8 threads), then about two iterations a
  minute (-103.3 ps at iteration 118); -max_iterations did not end it.
- Setup first, one pass an endpoint, no last-gasp round: -253.8 to
  -131.7 ps (578 endpoints, TNS -38,992.1 ps) in 1,183 s, 831 cells
  resized (819 to a faster flavour). The hold repair after it had not
  ended after 45 minutes and was stopped.
- Hold only (this run): 610 s.

So the flow repairs hold only after the tree (``TOP_SETUP_PASSES`` 0), and
the setup repair after the tree is an open item.

The worst cclk paths after the func repair of this run run from the core's
P3 address registers into the miss table's generation registers and clock
gate enables (-246.1 and -230.4 ps): 24 to 26 cells, with a hold buffer
(HB4xp67, 145 to 150 ps) on the launching register's output, where it
delays the setup path too. The worst mclk path is the AXI4 write ready
into the write clock gates of the AXI4 master (-253.8 ps): two shift hold
buffers (246 ps together) on a path with 350 ps for its logic after the
625 ps input budget, and the gate's clock 190 ps ahead of the port
reference.

3. Routing, fill and GDS
========================

``make`` targets ``5_4_groute.odb`` to ``6_final.gds`` of the top
(``TOP_ROUTE_ROUNDS=10``, ``TOP_ROUTE_ITERATIONS=3``, 8 threads):

=====================  ==================================================
Stage                  Figure
=====================  ==================================================
Global route           overflow 68 after ten rounds (9 horizontal, 5
                       vertical at the worst tile), 4,341,913 um of
                       wire, 1,290 s; no antenna rule in the kit
Detailed route         iterations 0 to 3: 76,348, 17,094, 14,397 and
                       1,635 violations, 5,382 s; of the last, 591 metal
                       spacing, 484 end-of-line keep-out, 339 shorts
                       (M2 119, M4 102, M3 66), 116 end-of-line
                       spacing, 67 cut spacing, 17 cut shorts
Fill and database      207 s
GDS                    561.8 MB, partition layout merged, the SRAM cells
                       empty (the platform has no layout for them)
=====================  ==================================================

The routed picture is ``runs/msc_top_route.png`` (M2 to M7 only,
``klayout -zz -rd gds=... -r flow/msc_top/route_picture.py``, 36 s).

The routed database has an internal tie-low net named ``scan_out[32]``:
synthesis tied the RTL's scan output low and named the constant net after
the port, and the scan stage moved the port onto the chain's own net
(``scan_out_32_scan``, one buffer) and left the tie net with the port's
name and 1,152 loads. In the database the port and the tie net are apart;
in the written Verilog the net name is the port's, so the tie cell and the
chain drive one net there, and sign-off's first run found two drivers on
``scan_out[32]`` and 1,152 registers changed against the synthesized
netlist. The final stage now renames such a net (28cccee,
``scan_out_32__internal``); the final database and GDS were written again
(216 s and 60 s) and signed off.

4. Sign-off
===========

On the final database and GDS of section 3 (final stage of 28cccee), with
signoff 1.6d, in two runs split by ``--only`` so that the DRC ran beside the
rest: ``signoff run signoff/msc_top.toml -j 9 --only`` every check but drc
(``--out build/signoff/msc_top``), and ``-j 5 --only drc`` (its own
``--out``). A first pair of runs on the database before the net rename
of 28cccee was stopped after the structure and equivalence checks had
failed on it (section 3).

===========  ==========  ======================================================
Check        Result      Figure or first failure
===========  ==========  ======================================================
lock         pass
size         open        94,745 cells of the top's own, bar 57,000
bench        pass        18 of 18
design       pass        14 of 14
structure    pass        7 of 7 (after the net rename; the first run failed
                         on two drivers of ``scan_out[32]``)
coverage     pass        4 of 4
equiv        pass        6 of 6 (the first run: 1,152 registers changed)
crossings    pass        8 of 8
gatesim      pass        24 of 24
mutants      pass        2 of 2
rtl          pass        7 of 7
parasitics   pass
electrical   open        1 of 13: slew over the limit at 11,325 pins at SS
                         (31.95 ns at ``g_column[4].u_column/_2270_/B``),
                         100 outputs over capacitance (136.2 fF)
slack        open        24 of 36: setup func SS -663.6 ps (5,939
                         endpoints, a tag SRAM's read data into
                         ``u_core/u_tag_pipe/r3_corr[3][23]``), TT
                         -507.8 ps, FF -387.5 ps (the core's P6 data into
                         the write-back buffer's falling-edge registers);
                         hold shift SS -29.3 ps (21), TT -32.9 ps (89), FF
                         -43.8 ps (269); head ports (tool: rows) hold func
                         SS -458.5 ps at ``h3_rwd_data[57]``, output setup
                         -557.4 ps from ``u_port3/scan_out[1]``
corners      pass        11 of 11
drc          open        3 of 16 items (separate run, 4,040 s): 83 markers
                         in 12 judged rules (M4.S.1 22, M4.AUX.3 14, M4.S.2
                         12, M6.AUX.3 12, M5.S.2 6, M6.S.1 4, M6.S.2 4,
                         V4.S 3, M7.S.2 2, V3.S.2 2, V3.W.1 1, V5.S 1) on
                         472 of the die's 2,360 windows, which the check
                         samples; 288,198 markers in 20 rules that stock
                         blocks break too are not judged; the SRAM cells
                         are black boxes
antenna      n/a         the kit has no antenna rules
===========  ==========  ======================================================

The checks placement, grid, routing, lvs, clocks, sdc, constrained,
exceptions, power, ir, levels, goals, faults and record had not ended
when this pass stopped, 83 minutes into the run (the timing audits run
one at a time, and the shift audit had taken 18 minutes). The check
lines of both runs are in ``runs/msc_top_route_32ef391_signoff.txt``.

5. Own checks
=============

On the final netlists and parasitics that the sign-off run of section 4
extracted (top) and that run ``port_signoff_32ef391`` extracted
(partition), with ``OWN_THREADS`` of 1 or 2:

=========================  ==================================================
Check                      Result
=========================  ==================================================
``make scan-shift``        pass: partition 4 chains, 8,319 flops; top with
                           partitions 40 chains, 91,491 scan flops, each
                           exactly its length
``make reset-x``           pass: 158 control outputs known after every
                           reset (RTL)
``make targets-msc_top``   pass: placed utilization 54.6% (56.0% routed),
                           hold buffers 2.59% (6,045 cells, 614.3 um2),
                           SLVT 20.4% (28,517 of 139,542 cells), widest
                           channel 10.86 um
``make targets-msc_port``  pass: 56.6% placed (63.8% routed), hold buffers
                           5.71%, SLVT 0.4%
``make targets-latency``   pass: 6.5 cycles
``make flat-timing``       fail: func SS cclk -1,121.3 ps setup and
                           -52.4 ps hold, hclk0-7 -57.5 to -62.4 ps setup
                           and +24.5 ps hold, mclk -247.7 ps, pclk
                           -227.2 ps; func FF cclk -732.2 ps setup and
                           -58.3 ps hold; shift tclk hold -349.5 ps at SS
                           and -313.9 ps at FF, setup +24.5 ps at SS
=========================  ==================================================

The worst flat path runs from the response path's east data register
(falling edge) through ``u_core/u_rsp_path/_2194_`` (INVx11), whose net
reads 151.7 fF, into partition 7's hold buffer, which takes 1,675 ps there
(235 ps of slew). Shorts and detours among the 1,635 routing violations
are the likely cause; it was not traced further.

The worst shift hold path runs from the head input ``h4_bisnp_ready`` into
partition 4's head transmitter: the input is timed from the port
reference at 639.9 ps, and the partition's tclk registers sit at
1,177.0 ps, so 349.5 ps of hold is missing. The top's tclk tree does not
bring the partitions' tclk pins in line with the top's own registers.

6. Sign-off in one run
======================

The same database and GDS were signed off again in one run,
``signoff run signoff/msc_top.toml -j 12 --record`` (signoff 1.6d, nothing
else running on the machine). A first attempt beside a second detailed
route (section 8) was stopped by the kernel's out-of-memory handler 40
minutes in: the sign-off process itself holds about 21 GB on this top, and
the router 20 GB.

Where a check ran in both passes, its figures equal those of section 4.
The checks that are new in this run are below; the check lines are
appended to ``runs/msc_top_route_32ef391_signoff.txt``.

===========  ==========  ======================================================
Check        Result      Figure or first failure
===========  ==========  ======================================================
placement    pass        4 of 4 (420 s)
grid         pass        7 of 7 (2,464 s)
lvs          open        6 of 7: 114 shorts between nets, VDD to VSS among
                         them (1,610 s); the detailed route left 339 shorts
power        pass        6 of 6; 277 mW in the IR analysis (partitions at
                         4.621 mW each from their own run)
ir           fail        VDD 10.43%, VSS 9.55% against 2.25% (section 7)
macros       pass        19 of 19
drc          open        3 of 16, the same 83 markers in 12 judged rules as
                         section 4 (2,948 s)
others       as before   lock, bench, design, structure, coverage, equiv,
                         crossings, gatesim, mutants (survivors 28 and 91),
                         rtl, parasitics and corners pass; size, slack and
                         electrical open with the figures of section 4
===========  ==========  ======================================================

Routing, clocks, SDC, constraints, exceptions, levels, goals, faults and
the record had not ended when the run was stopped for this stop, 3 hours
55 minutes in. The per-port audit of func at SS took 1 hour 39 minutes
(8,229 ports, twice each); the one of shift at SS had reached 1,697 of the
8,229 ports of its first pass after 24 minutes. The run therefore wrote
no report.json and no row of ``runs/signoff.csv``.

A run of ``signoff run signoff/msc_top.toml -j 4 --only routing`` on the
same database (its own ``--out``) had not ended after 40 minutes and was
stopped with this stop.

7. IR drop and the feed points
==============================

The full run gives the top's first static IR figures: 10.43% on VDD
(73.0 mV at ``u_membuf/u_fill_buffer/g_slice[3].u_macro``) and 9.55% on VSS
(66.9 mV at ``u_membuf/u_wb_buffer/g_slice[2].u_macro``), against the top's
2.25% share of the 3% budget, at 277 mW in all.

The bump array of the grid stage started 25 um from the die's corner and
stopped 25 um short of each edge, so the northern 60 um band had no bump
of either rail and the eastern 107 um no VSS column. The array is now
centred on the die (``flow/msc_top/bumps.tcl``, 12 columns by 8 rows at
50 um, 144 points a rail against 126 and 105) and ``signoff/msc_top.toml``
carries the new points. ``signoff run --only ir`` on the same database
(``--out`` of its own, 1,816 s at ``-j 3``):

=======  ================  ===================
Rail     Old array         Centred array
=======  ================  ===================
VDD      10.43% (73.0 mV)  10.12% (70.9 mV)
VSS      9.55% (66.9 mV)   8.03% (56.2 mV)
=======  ================  ===================

The worst points stay at the membuf's register-file macros by the north
edge. Over all 3,125,509 cell supply nodes of VDD the median drop is
12.7 mV (1.8%), the tenth percentile 21.1 mV (3.0%), and 27% of the
nodes drop more than 2.25%. The feed points are therefore not the main
cause: the grid from M5 to M9 is too weak for 1.2 W/mm2, and it is set at
the floorplan, so the fix needs a new layout pass (``msc_top:ir`` in
``signoff/pending``).

8. A second detailed route on the routed database
=================================================

To take the 1,635 violations further without routing again from the
guides, ``detailed_route -droute_end_iter 8`` was run on the routed
database (4 threads, trial only). It kept the wires: iteration 0 found 9
violations at 10% of its workers and 1,431 at 70%, after 20 minutes at
20.4 GB. It then stopped with

::

  [ERROR DRT-1231] Pin g_column\[5\].u_column/g_stream\[0\].slot1\[27\]$_DFF_P_/SE does not have access point

on a net that the trial had not touched. The routed wires of neighbouring
nets block every access point that the pin access step finds for that
pin. The stage was not added to the flow. More iterations in the first
detailed route (``TOP_ROUTE_ITERATIONS``), whose later iterations only
reroute the regions with violations, are the next step.
