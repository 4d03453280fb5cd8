==============================================
Port partition route, ECO and sign-off
==============================================

1. Design
=========

The partition is routed on M2 to M6 after its clock trees and the repair
stages. Two ECO stages then repair timing on extracted wires, shift first and
the functional mode second, and the final stage adds fill and writes the
database, DEF, netlist and GDS. The figures below come from run
``port_final_629c30d_eco``, built from synthesis on RTL commit 629c30d,
except where a table names another run.

The outline and cells of that run are given in the following table.

=========================  ===================================
Figure                     Value
=========================  ===================================
Synthesized cells          26,582 (3,957.5 um2, before scan)
Placed cells               27,863 (4,721 um2)
Final cells                31,158 (5,139.9 um2, taps and fill aside)
Die                        119.070 x 74.000 um
Core                       114.750 x 71.820 um
Utilization after placing  57.3%
Utilization final          62.7%
Hold buffers               2,091 cells, 213.4 um2, 4.15% of cell area
SLVT share                 0.2% of cells
=========================  ===================================

Utilization is cell area over core area, as the plan defines it, and the
final figure is sign-off's ``utilisation_pct``.

2. Cause
========

The first routed run (RTL 376d773) met routing with 0 violations but left
shift hold at FF at -8.6 ps on extracted wires, in 155 endpoints. The ECO
stage that was to repair them extracted the parasitics in its own session
and then routed the 92 new hold buffers there. The router read wires that
the extraction had rewritten as broken, and every region reported shorts::

   Completing 30% with 375922 violations.
   Completing 100% with 977092 violations.
   Error: checkConnectivity break, net answer_bitag\[1\]

The same database routed again without extraction kept 0 violations in the
first iteration, and with ``extract_parasitics`` ahead of ``detailed_route``
it reached 377,335 violations at 30%, so the extraction alone was the cause.

Sign-off then found one functional setup miss at SS, at the enable of a clock
gate that sits two buffers below the cclk root::

   fail setup/func/SS: -0.006485 ns (at least 0), c_rsp_drs to u_rsp_fifo/u_drs/_8948_/ENA

The flow had seen +10.4 ps on the same wires. Its sessions read the SDC
before the SPEF, so the mean clock arrival that the port budgets count from
was taken on a tree without wires (316.4 ps against sign-off's 333.2 ps).
The timing report also took the first path group's slack for the gate
enables and showed +576.8 ps.

A sign-off run on the rebuilt partition found one slew miss at the
``scan_out[1]`` port buffer, whose chain ends on a flop about 100 um away::

   fail slew/func/SS: 1 pins over; worst _08_/A 0.339 ns (at most 0.32)

3. Fix
======

Each ECO stage now extracts its input in a session of its own
(``extract.tcl``) and reads the SPEF before the SDC. With that, the ECO
route of 92 buffers went from 484 violations to 0 in four iterations. The
timing report reads the SDC after the extracted wires and takes the worst
enable slack over all path groups, so both now agree with sign-off.

Clock gates are barred from repair. In the functional ECO a gate whose
enable misses setup takes the next faster flavour of its footprint (R, L,
then SLVT), which moves no wire. Five gates were swapped in the rebuilt run.

Buffering the ``scan_out[1]`` wire with ``repair_design`` stopped the ECO
route twice with ``DRT-1231`` on a neighbouring flop's SE pin, with and
without a free site beside the new buffers. The functional ECO instead gives
the last flop of each chain the SLVT flavour of its footprint. A trial swap on
sign-off's wires took the slew from 339 to 298 ps, and the worst slew of the
last run is 294.8 ps at another pin.

The tclk delay buffer is marked dont_touch so that functional repair keeps it,
and ``global_connect`` skipped it, so the netlist had no supply on it. The
final stage lifts the mark while it connects the supplies. The final files
are written beside their names and renamed, because the top reads them while
the partition is rebuilt.

4. Results
==========

The following table gives sign-off's figures for the runs. Slack is the worst
over both modes at SS, TT and FF, in ps.

==================  ==================  ==================  ======================
Figure              port_final_376d773  port_final_629c30d  port_final_629c30d_eco
==================  ==================  ==================  ======================
RTL                 376d773             629c30d             629c30d
Setup slack         -6.5                +21.4               +21.3
Hold slack          +5.5 (shift FF)     +5.7 (shift FF)     +5.7 (shift FF)
Router violations   0                   0                   0
DRC                 0                   0                   0
Worst slew at SS    passed              339 of 320          294.8 of 320
Cell area um2       5,176.9             5,139.9             5,139.9
Hold buffer share   4.72%               4.15%               4.15%
Checks failed       6                   4                   3
==================  ==================  ==================  ======================

The flow's own report on ``port_final_629c30d_eco`` (``make port-report``) gives
these lines at SS::

   clock hclk  period   1000 ps  WNS    21.3 ps  TNS       0.0 ps  failing     0 of   9226 endpoints  hold WNS 24.2 ps
   clock cclk  period   1250 ps  WNS    24.9 ps  TNS       0.0 ps  failing     0 of   9812 endpoints  hold WNS 22.2 ps
   insertion hclk   4224 registers  mean  302.7 ps  from  286.0 to  317.6 ps  spread  31.7 ps
   insertion cclk   4095 registers  mean  345.6 ps  from  314.2 to  368.6 ps  spread  54.4 ps
   clock tclk  period  10000 ps  WNS   481.2 ps  TNS       0.0 ps  failing     0 of  17924 endpoints  hold WNS 12.0 ps

and at FF::

   clock hclk  period   1000 ps  WNS   305.0 ps  TNS       0.0 ps  failing     0 of   9226 endpoints  hold WNS 7.8 ps
   clock cclk  period   1250 ps  WNS   205.5 ps  TNS       0.0 ps  failing     0 of   9812 endpoints  hold WNS 7.8 ps
   clock tclk  period  10000 ps  WNS   714.7 ps  TNS       0.0 ps  failing     0 of  17924 endpoints  hold WNS 5.7 ps

Sign-off's mean register arrivals at SS are 281 ps on hclk, 322 ps on cclk
and 396 ps on tclk in shift, with 61 ps of skew and 24 ps of port skew. The
timing views (``make port-views``) give the fast corner its own
clock-to-output: ``h_drs_valid`` rises 247 ps after hclk at FF against 442 ps
at SS.

5. Not checked or failed
========================

The bench fails on the netlists, which the back end does not cause. From a
random start the synthesized netlist already drives a head's NDR or snoop
valid before its synchronized reset has arrived (``head 0: response or snoop
valid while in reset`` at 0.523 ns), and on the final netlist the bench's
rule that ``scan_out`` stays 0 outside shift fails at every cclk edge,
because the chains now drive those ports. The ``gatesim``, ``power`` and
``ir`` checks therefore failed, and power and static drop were not measured.

The shift ECO repairs hold without seeing the functional mode. In the rebuilt
run it put an ``HB4xp67`` on the input ``c_bisnp_bitag[0]``, which cost
138 ps of functional setup until the functional ECO sized it down.

The run on 376d773 also failed ``rtl`` (7 snoop record registers differ from
the RTL), while commit 629c30d changed ``msc_core_if.sv`` during that run, and
``record``, because no figures had been recorded yet. The cause of the
``rtl`` miss was not traced further, and neither check failed on the rebuilt
partition.

Die width follows the synthesized area, so the rebuilt partition is 0.216 um
narrower than the run on 376d773, and the top must take its new LEF.

6. Sign-off verdict
===================

The full sign-off run on ``port_final_629c30d_eco`` ended with these lines::

   PASS  electrical   13 of 13 items passed, 82 s
   PASS  slack        30 of 30 items passed, 86 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  rtl          5 of 5 items passed, 756 s
   ERROR power        0 of 1 items passed, 547 s
   SIGNOFF FAIL msc_port (not signed off): 23 passed; failed: gatesim, power, ir

The three failed checks stand in the pending list with their cause from
section 5, and the run's figures are recorded for the record check.

The verdict lines of that run are kept in ``msc_port_route_signoff.txt``, and
the flow's timing lines from ``make port-report`` with the final stage's cell
counts in ``msc_port_route_timing.txt``. The routed picture
(``make port-route-picture``) is ``msc_port_route.png``.
