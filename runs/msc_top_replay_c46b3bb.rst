==================================================
Top with the replay repair, placed to global route
==================================================

1. Runs
=======

The build folder of this machine was empty at the start, so both levels
were laid out again from the committed files.

* ``port_rebuild_c46b3bb``: ``make THREADS=6 port-final`` at c46b3bb. The
  partition's RTL and flow are those of run ``port_final_d039d34`` (signed
  off). The run took 65 minutes (detailed route 1,300 s) and ended with the
  same counts: 31,784 final cells, 8,572 flops, 2,609 hold buffers (4.98%),
  SLVT 0.5%. No sign-off run was made on it.
* ``top_replay_c46b3bb``: the top of c46b3bb, whose RTL adds to b17dbed the
  replay repair (a replay waits while another head's snoop or withheld Cmp
  is open on its line; a replay's snoops join the entry's open ones).
  Synthesis ran on the placed partition's views (``PORT_VIEW_DB``), which
  it reads only as black boxes; the later stages ran with ``make -j3
  THREADS=8 build/msc_top/5_4_groute.odb -o build/msc_top/1_synth.v`` on the
  views of ``port_rebuild_c46b3bb``.

2. Figures by stage
===================

=========================  ===========  ==========================================
Stage                      Time         Figures
=========================  ===========  ==========================================
Synthesis                  12 min       133,706 cells (Yosys count; 133,489 on
                                        b17dbed in the same count)
Floorplan                  18.9 s       52.7% of the core, die 597.5 x 401.8 um
Grid                       481.6 s
Placement                  4,193.1 s    150,452 cells, 25,066.3 um2; ``cclk``
                                        -85.5 ps at 234 endpoints, TNS
                                        -1,947.6 ps; ``mclk`` +12.6 ps; every
                                        ``hclk`` and ``pclk`` positive
Clock trees                3,272.7 s    see section 3
Shift repair               275.8 s      162,240 cells; 1,817 hold buffers
                                        (0.69% of the area)
Func repair                480.5 s      163,620 cells; 3,105 hold buffers,
                                        316.9 um2 (1.17%); SLVT 19.4%;
                                        ``cclk`` -280.3 ps, TNS -28.9 ns at
                                        1,292 pins; ``mclk`` -123.3 ps at 18
                                        pins; hold ``cclk`` +21.3 ps at SS,
                                        +9.9 ps at FF
Global route               1,766.6 s    109 overflow (at most 3 an edge),
                                        4.85 m of wire; ``cclk`` -343.6 ps,
                                        TNS -342.8 ns at 4,871 pins; ``mclk``
                                        -152.0 ps at 45 pins; hold ``cclk``
                                        +13.5 ps, ``mclk`` +26.5 ps at SS
=========================  ===========  ==========================================

Timing figures are the flow's own (placement parasitics up to the func
repair, the global route's parasitics after it, SS unless named), not
sign-off figures. The stage times were taken with other runs beside them
(the partition flow during synthesis, a CI dry run and bench sweeps).

The worst placed paths are those of run ``top_write_b17dbed`` in kind: a
data bank's falling-edge chip enable into its two macros (bank 3 here,
-85.5 and -82.1 ps; bank 2 there, -63.4 ps) and the response lines into
partition 3 (-65.7 ps). The paths after the global route were not read
before the landing point.

The global route's report also gives every ``hclk`` a hold slack of
-453.1 to -478.6 ps at SS; those paths were not read.

3. Clock trees
==============

After the tree stage (placement parasitics, SS, the views' latency
included for the partitions):

* ``cclk``: 21,385 top sinks at 493.0 to 595.3 ps (mean 538.7 ps, 102.3 ps
  apart); the eight partitions at 679.5 to 800.7 ps (mean 755.8 ps).
* ``mclk``: 1,109 sinks at 504.3 to 578.9 ps (74.6 ps apart).
* ``pclk``: 1,088 sinks at 539.2 to 668.8 ps (129.7 ps apart).
* ``hclk0-7``: 589.4 to 614.8 ps into the partitions.

4. Scan shift
=============

``make scan-shift-top`` ran on a netlist written from the func repair's
database (``5_3_func.odb``, written with ``write_verilog``) and the
partition's final netlist, 4 threads, 11 min 57 s:

* all 40 chains trace from ``scan_in`` to ``scan_out``, with 97,966 scan
  flops, each on one chain;
* 39 chains shift each bit out after exactly their length;
* chain ``scan_in[35]`` (4,488 flops, its 69 falling-edge flops first) fails
  at its fourth bit, in cycle 4,490 (expected from 4,487 on);
* the chip, write and read enables of all 20 SRAMs stay inactive through
  the 4,743 shift cycles.

The check fails. A bench with probes on every hundredth flop of the chain
showed the bits stop between flops 2,812 and 2,819, whose clock comes from
clock gate ``g_column[1].u_column/_5814_``. That gate's clock pin has no net
in the databases of the tree stage and every stage after it (checked on
``5_1_cts.odb``, ``5_2_shift.odb`` and ``5_3_func.odb``; its placed database
has the net), so its eight registers (``line_header[1]`` bits of column 1)
get no clock in either mode. It is the only one of the 2,429 clock gates
and 29,390 registers without a clock net.

Cause, found by running the tree stage's script again on the placed
database with a check after each step: the clock gate copying placed
``_5812_`` and ``_5814_`` at the same location, their groups having one
centre, and ``clock_tree_synthesis`` then left ``_5814_``'s clock pin off
every net without a warning. No other two clock pins of gates or registers
share a location.

Mend (flow of the commit after this run): ``clock_gate_clone`` moves a gate
whose place another gate has taken along the row by its own width (one gate
moved on this placement), and the tree stage ends with an error if any
clock gate or register has no clock net (``clock_check_sinks``). Run on the
placed database of this run, the mended steps up to the tree left every one
of the 31,819 clock pins on a net; the check on this run's tree-stage
database stops with "1 of 31819 clock gates and registers without a clock
net". The layout of this run has the fault from its tree stage on and must
be laid out again from the tree stage.

5. Not run
==========

The detailed route, the ECO stages, the final database and GDS, sign-off of
this top and the scan shift simulation of its final netlist were not run
before the landing point.
