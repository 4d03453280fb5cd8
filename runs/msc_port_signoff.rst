==============================================
Port partition sign-off on the frozen RTL
==============================================

1. Run
======

Run ``port_signoff_ed367c4`` is the partition of the frozen RTL (881a7cd),
built from synthesis to detailed routing with the flow of f5edf11, then
taken through the ECO stages of ed367c4, fill, GDS and views one corner a
session. ``signoff run signoff/msc_port.toml --record`` gave::

   SIGNOFF PASS msc_port: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The full list of checks is in ``runs/msc_port_route_signoff.txt``.

=========================  ===================================
Figure                     Value
=========================  ===================================
Setup, worst               +25.1 ps (func, SS, c_rsp_drs into a
                           clock-gate enable of the DRS FIFO)
Hold, worst                +5.9 ps (shift, FF)
Final cells                32,029 (5,218.6 um2)
Hold buffers               2,919 cells, 297.9 um2, 5.71%
SLVT share                 0.4% of cells
Power, workload            4.62 mW
Gate-level bench           24 of 24 (synthesized and final
                           netlists, three random starts and
                           all ones)
Mutants                    29 of 30, control 15 of 20
=========================  ===================================

The own checks on the same netlist: ``make targets-msc_port`` (placed
utilization 56.6%, hold buffers 5.71%, SLVT 0.4%: pass) and
``make scan-shift-port`` (4 chains, 8,319 flops, each out after exactly its
length: pass).

2. What changed from run port_final_f5edf11
===========================================

Gate-level bench. From an all-ones start the top's miss table holds one
line in every entry until reset clears it, and its one-match assertion
fired before the reset synchronizer's output fell. The check is now for
simulation only and waits until its clock has seen a reset (6866187).

Shift hold at the port inputs. Sign-off read -1.1 ps at FF on
``c_rsp_tag[10]`` into the NDR response FIFO; the ECO stage read the same
path at +24.7 ps, with both corners loaded and with FF alone. The two
sessions take different registers as the mean clock arrival that the port
budgets count from (sign-off one at 185.1 ps, the flow one at 206.8 ps). The
shift ECO now lowers the port inputs' minimum input delay by 30 ps through
``::port_hold_margin_ps``, which the shift SDC reads and sign-off leaves
unset. It added 789 cells, and the functional ECO's setup repair no longer
removes buffers, so they stay.

A first attempt of this rebuild ran on a copy of the partition from before
the dual-clock FIFO fix. Sign-off's ``rtl`` check found 29 registers whose
next state differed from the RTL (the FIFOs' ``state_clear`` flags), and its
gate-level bench failed from random starts. The run was discarded and
repeated on the partition of 881a7cd.

A stale GDS (the DEF rule has no recipe, so make kept its date and did not
stream it again) failed LVS in that attempt; the GDS rule now follows the
database.
