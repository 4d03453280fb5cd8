==============================================
Port partition placement with clock gates
==============================================

1. Cause
========

The port partition synthesized to 47,291 cells against the specification's
estimate of about 25,000. Of its 8,738 flops, 7,914 load a new value only when
an enable is asserted. ASAP7 has no flop with an enable, so every such flop was
built from a plain flop and a hold multiplexer, and because SDFH has only QN,
inverters came with them.

2. Fix
======

Synthesis now runs Yosys ``clockgate`` ahead of flop mapping. Rising-edge
registers that share one enable, eight bits or more, get one
``ICGx1_ASAP7_75t_R`` in place of a multiplexer per bit. Groups below eight are
left alone, because each gate is a branch that the clock tree has to balance
and whose enable must arrive ahead of the branch's insertion delay. Falling-edge
flops keep their multiplexer, since the kit has no falling-edge gate.
Registers whose synchronous reset overrides the enable are not gated by the
pass and also keep theirs. In the final run 59 gates clock 8,149 of the 9,009
flops, and the picture (``make port-picture``, ``msc_port_place.png``) shows
gated flops in green, other flops in blue, gates in red, logic in grey and
buffers in orange.

Synthesis ties each gate's SE pin low. The scan swap at floorplan joins it to
``scan_en``, so that shift clocks reach every flop, and removes the tie cells
left without a load. The floorplan check requires every SE of a gate to come
from ``scan_en`` through repeaters, and a new failing case opens one.

Gated clocks belong to their master clock, so the constraints need no generated
clock. The gate's enable check is timed as a setup and hold check at ENA and SE
against the gate's clock pin, and the timing report now prints it.

The first placed run showed that OpenSTA passes no rising edge through a gate
whose SE is held at 1. The shift constraints therefore set the case on the
scan flops' SE pins, not on the ``scan_en`` port. The gates' SE pins are then
timed from ``scan_en``, which the second run showed sitting on one port buffer
with 8,796 loads (24 ns of delay). Placement now lifts the functional case on
``scan_en`` while ``repair_design`` buffers the net. The sign-off configuration
holds ``ICGx1_ASAP7_75t_R/SE`` at 0 along with ``scan_en`` in its
``[[inserted]]`` entry.

3. Report lines
===============

These lines come from the final run's floorplan and timing logs::

   scan swap: 9009 flops replaced by SDFH/SDFL
   scan gates: 59 ICG SE pins joined to the scan enable, 20 tie cells removed, 0 driven by logic
   outline: die 128.304 x 74.000 um, core 123.984 x 71.820 um (266 rows) at 58%
   clock hclk  period   1000 ps  WNS   186.4 ps  TNS       0.0 ps  failing     0 of  10576 endpoints  hold WNS 10.8 ps
   clock cclk  period   1250 ps  WNS    38.6 ps  TNS       0.0 ps  failing     0 of   9851 endpoints  hold WNS 35.2 ps
   clock gates 118 enable pins  setup WNS 606.5 ps  hold WNS 72.5 ps
   clock tclk  period  10000 ps  WNS   944.7 ps  TNS       0.0 ps  failing     0 of  19310 endpoints  hold WNS 10.8 ps

The rejected runs printed these::

   clock tclk  period  10000 ps  WNS   945.5 ps  TNS       0.0 ps  failing     0 of   1591 endpoints  hold WNS 15.8 ps
   CHECK FAIL: constraints shift: Warning: There are 12376 unconstrained endpoints.
   8796 10369.4 66349.4 24014.2 24417.4 ^ scan_en_buffer2187/Y (BUFx2_ASAP7_75t_L)

4. Before and after
===================

The RTL changed between the earlier run and this one (the BIRsp
conflict path was added), so the same flow was run on the new RTL with the
gates switched off (``SYNTH_GATE_MIN_FLOPS=0``). All figures are at SS after
placement, with placement parasitics, ideal clocks and 5% OCV.

================  ===============  ==================  ==================
Figure            Earlier run      New RTL, no gates   New RTL, gates
================  ===============  ==================  ==================
Synthesized cells 47,291           48,927              28,220
Placed cells      46,998           48,869              29,494
Cell area         6,589 um2        6,901 um2           5,105 um2
Die               168.318 x 74.0   173.934 x 74.0      128.304 x 74.0
Utilization       55.9%            56.6%               57.3%
hclk WNS / TNS    +23.8 / 0        -8.9 / -181.1       +186.4 / 0
cclk WNS / TNS    +10.1 / 0        +2.2 / 0            +38.6 / 0
tclk WNS          +945.7           +948.1              +944.7
Hold hclk / cclk  +17.0 / +26.0    +25.0 / +25.1       +10.8 / +35.2
SLVT share        8.0%             10.0%               0.1%
Placement stage   267 s            218 s (2 threads)   104 s (2 threads)
================  ===============  ==================  ==================

Times are in ps. Setup holds at every clock, well inside 5% of each period.

5. Write-data FIFO depth
========================

The depth was overridden from the synthesis script (``SYNTH_PARAMS``, passed to
``read_slang -G``), with the RTL default of 6 left as it is. The counts include
the clock gates.

=====  =================  =====  =====  =========
Depth  Synthesized cells  Flops  Gates  Area um2
=====  =================  =====  =====  =========
4      26,586             8,319  56     3,966
5      27,298             8,622  57     4,107
6      28,220             9,009  59     4,288
7      29,133             9,293  60     4,421
=====  =================  =====  =====  =========

Depth 4 comes nearest the estimate at 6.3% above 25,000. Each beat costs about
900 cells, and no accepted depth reaches the estimate.

6. Input paths
==============

Two core inputs had the least slack in the earlier run. The first, from
``c_rsp_valid`` and ``c_rsp_drs`` to the write enables of the response FIFO's
512-bit words, had 2.2 ps on the new RTL without gates. With gates each word's
enable drives one gate, and the path is no longer among the 20 worst of cclk
(above 69 ps). The second, from ``c_bisnp_valid`` and ``c_bisnp_bitag`` to the
snoop record's state flops, stays the worst of cclk at +38.6 ps with seven
logic levels after 750 ps of input delay. It is a matter of the RTL (a register
on the snoop inputs or an earlier tag decode), so the flow leaves it.

7. Not checked
==============

Neither the clock tree nor routing was run, so the gates' branches, of up to
576 flops each and spread across the partition, are not yet balanced. The
enable checks keep 606 ps of setup slack for the branch's insertion delay.
Sign-off ran only its early checks on the placed database (lock, placement,
exceptions, constrained, sdc), which passed. Equivalence, gate-level
simulation, crossings and mutants were not run with the gates, and no scan
shift simulation exists yet. The runs were made from an exported copy of the
RTL at commit d5019b7, in their own build folders.
