========================================================
Top of c46b3bb with the mended tree stage, to global route
========================================================

1. Runs
=======

The build folder of this machine was empty at the start, so both levels
were laid out again from the committed files of a54c7e8 (RTL of c46b3bb,
the flow of 17e4ecd).

* ``port_layout_a54c7e8``: ``make THREADS=6 port-final``. The partition's
  RTL and flow are those of run ``port_final_d039d34`` (signed off). The run
  took 2 h 1 min (detailed route 1,953.1 s; the shift ECO's route stopped
  once at a pin without access point and ran again from its input, as the
  flow provides) and ended with the same counts: 31,784 final cells, 8,572
  flops, 2,609 hold buffers (4.98%), SLVT 0.5%. No sign-off run was made on
  it. Its detailed route took 1,953 s against 1,300 s in run
  ``port_rebuild_c46b3bb``: the stage times of this machine are about 1.5
  times those of the last.
* ``top_layout_a54c7e8``: the top. Synthesis ran on the placed partition's
  views (``PORT_VIEW_DB``), which it reads only as black boxes, at eight
  threads; the later stages ran with ``make THREADS=14
  build/msc_top/5_4_groute.odb -o build/msc_top/1_synth.v`` on the views of
  ``port_layout_a54c7e8``, written one corner a session.

2. Figures by stage
===================

=========================  ===========  ==========================================
Stage                      Time         Figures
=========================  ===========  ==========================================
Synthesis                  10 min       133,706 cells (Yosys count)
Views                      59 to 72 s   SS, TT and FF, one session each
Floorplan                  36.0 s       29,390 flops to scan flops, 282 clock
                                        gates' SE pins on the scan enable
Grid                       598.3 s
Placement                  5,827.6 s    150,452 cells, 25,066.3 um2; ``cclk``
                                        -85.5 ps at 234 endpoints, TNS
                                        -1,947.6 ps; ``mclk`` +12.6 ps; every
                                        ``hclk`` and ``pclk`` positive
Clock trees                3,704.5 s    see section 3
Shift repair               414.4 s      162,232 cells; ``tclk`` hold +21.3 ps
                                        at SS, +9.3 ps at FF
Func repair                630.3 s      163,609 cells, 27,089.2 um2; 3,097 hold
                                        buffers, 316.1 um2 (1.17%); SLVT 19.4%;
                                        ``cclk`` -280.3 ps, TNS -28.9 ns at
                                        1,290 pins; ``mclk`` -123.3 ps at 18
                                        pins; hold ``cclk`` +21.3 ps at SS,
                                        +9.9 ps at FF
Global route               2,534.1 s    103 overflow; ``cclk`` -370.0 ps, TNS
                                        -356.2 ns at 4,865 pins; ``mclk``
                                        -217.9 ps at 50 pins; hold ``cclk``
                                        +17.7 ps, ``mclk`` +26.6 ps at SS; no
                                        net over the antenna ratio
=========================  ===========  ==========================================

Timing figures are the flow's own (placement parasitics up to the func
repair, the global route's after it, SS unless named), not sign-off
figures.

The placement at 14 threads gave the figures of run ``top_replay_c46b3bb``
(8 threads) to the last digit: cell count, area, ``cclk`` worst, total and
endpoint count, ``mclk`` and each ``hclk``. Its worst paths are the same:
data bank 3's falling-edge chip enable into its two macros (-85.5 ps) and
the response lines into partition 3 (-65.7 ps).

3. Clock trees
==============

The tree stage of 17e4ecd moved one copied clock gate off a place that
another had taken, and its check found every one of the 31,819 clock gates
and registers on a clock net ("31819 clock gates and registers, each with a
clock net"). 4,956 tree buffers.

After the tree stage (placement parasitics, SS, the views' latency
included for the partitions):

* ``cclk``: 21,393 top sinks at 493.0 to 595.3 ps (mean 538.7 ps, 102.3 ps
  apart); the eight partitions at 679.5 to 800.7 ps (mean 755.8 ps).
* ``mclk``: 1,109 sinks at 504.3 to 578.9 ps (74.6 ps apart).
* ``pclk``: 1,088 sinks at 539.2 to 668.8 ps (129.7 ps apart).
* ``hclk0-7``: 589.4 to 614.8 ps into the partitions.

These are the figures of the tree of run ``top_replay_c46b3bb`` but for
eight more top sinks of ``cclk`` (the gate that had lost its clock net has
eight registers).

4. Scan shift
=============

``make scan-shift-top`` ran twice, 4 threads each (about 14 minutes), on
netlists written with ``write_verilog`` from the tree stage's database
(``5_1_cts.odb``) and from the func repair's (``5_3_func.odb``), each with
the final partition netlist of ``port_layout_a54c7e8``. Both pass
("SCAN SHIFT PASS: msc_top"):

* all 40 chains trace from ``scan_in`` to ``scan_out``, with 97,966 scan
  flops, each on one chain;
* every chain shifts 256 bits out after exactly its length, among them
  chain ``scan_in[35]`` (4,488 flops, 4,487 cycles), which failed on the
  func-repair netlist of run ``top_replay_c46b3bb`` (flow before 17e4ecd);
* the chip, write and read enables of all 20 SRAMs stay inactive through
  the 4,743 shift cycles.

The scan shift simulation of the final netlist, which the issue of this
layout asks for, needs the final database and was not run.

5. Not run
==========

The global route's report gives every ``hclk`` a hold slack of -453.1 to
-478.6 ps at SS, as in run ``top_replay_c46b3bb``; those paths were not
read. The paths after the global route were not read either.

The detailed route, the ECO stages, the final database, GDS and views,
sign-off of this top and the scan shift simulation of its final netlist
were not run before the landing point. The build folder holds the
databases of every stage up to ``5_4_groute.odb``.
