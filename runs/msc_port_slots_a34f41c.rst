==============================================
Port partition with the RwD line slots
==============================================

1. Run
======

Run ``port_slots_a34f41c`` builds the partition of the RTL of a34f41c from
synthesis to GDS at six threads (``make THREADS=6 port-final``). Its RTL
differs from that of run ``port_words_16f3f5c`` by the RwD line store, whose
slots replace the write FIFO and the held register (design-review finding
D7), and by the head enable that takes a HEAD_CTRL write and a snoop
time-out in one order. The partition RTL has not changed since; later
commits change only the top and the bench. A first start of the run on
1330c82 was stopped in the detailed route, when 5cf9721 qualified the line
store's read by the header crossing, and the run was started again.

The table compares it with the run before.

=========================  =====================  =====================
Figure                     port_words_16f3f5c     port_slots_a34f41c
=========================  =====================  =====================
Synthesized cells          29,568 (4,385 um2)     26,246 (4,027 um2)
Flops                      9,103                  8,470
Outline (die)              131.112 x 74.000 um    131.112 x 74.000 um
Utilization                57% placed             53% at the floorplan,
                                                  52.7% placed, 58.0%
                                                  final
Final cells                34,762                 31,484
Hold buffers               4.65% (2,598 cells)    5.07% (2,625 cells)
SLVT share                 0.6%                   0.6%
=========================  =====================  =====================

2. Stages
=========

The detailed route left one violation after 1,486 s, which the shift ECO's
route cleared. The shift ECO added or resized 602 cells and routed 1,206
nets again, the functional ECO 127 cells and 279 nets. The hold and port
buffer stage listed eight paths below 10 ps and moved one port buffer
(``input583``) to its pin (setup 3.5 ps, shift hold 51.2 ps, 33.5 ps left).
Flow extraction after the post-tree repair read func setup -48.2 ps; the
ECO stages close it.

3. Sign-off
===========

``signoff run signoff/msc_port.toml --record -j 6`` on ec18f98 (33 min):
SIGNOFF PASS, 26 checks. Its first run on 26ab89e failed only gatesim: the
top's new simulation check of the registered line compare fired from the
random start states before the first reset (b41c022 makes it wait for the
reset as the one-hot check does), and that run's record was discarded.

==========================  ===============================================
Item                        Result
==========================  ===============================================
Setup, func SS              +5.6 ps (``c_rsp_tag[1]`` into the NDR FIFO)
Hold, FF                    +8.0 ps (a scan path inside the line store)
Power, workload, TT         4.85 mW
Static IR drop              0.18% VSS, 0.19% VDD
Skew                        30.6 ps
Coverage                    99.82% lines, 99.27% branches
Gate-level bench            24 of 24 items
Mutants                     28 of 30, control 16 of 20
Crossings                   10 of 10 items, with the slots' removal toggles
                            and the qualified line words
==========================  ===============================================

4. Outline
==========

The flow of this run kept the 131.112 um slot of the RTL of 15a679f, so the
smaller netlist was placed at 52.7%, which misses the partition's target of
58% and fails the project's floorplan check. The floorplan sizes the
outline from the cells again since a0bb12c (121.068 um, 57% placed in a
``make ci-port`` run of its own); this run is not laid out in that outline.

5. Own checks and not run
=========================

``make scan-shift-port`` on sign-off's final netlist: 4 chains, 8,470 scan
flops, each exactly its length. The targets script and the flat timing
through the top were not run on this partition, and the top that uses it
is not laid out yet.
