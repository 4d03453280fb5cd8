==============================================
Port partition on the repaired RTL
==============================================

1. Run
======

Run ``port_repair_6cf00c4`` builds the partition of the current RTL from
synthesis to GDS and views, six threads, with the flow of 6cf00c4. The RTL
of the partition is that of 4991605 and has not changed since. The repairs
that reach the partition are the BIConflictAck release queue with its two new
crossing FIFOs, the BISnp credit rule, the snoop time-out race, answers taken
only while the head is live, the time-out pulse for HEAD_CTRL and the held
write line of the RwD stream with its inputs ``c_rwd_hold`` and
``c_pull_held``.

The table compares it with the partition of 32ef391's RTL (run
``port_signoff_ed367c4``, signed off as ``port_signoff_32ef391``).

=========================  =====================  =====================
Figure                     32ef391                current RTL
=========================  =====================  =====================
Synthesized cells          26,642 (3,953 um2)     29,741 (4,396 um2)
Scan flops                 8,319                  9,109
Outline (die)              118.962 x 74.000 um    131.112 x 74.000 um
Placed utilization         56.6%                  56.7%
Setup after func repair    +23.1 ps               +1.8 ps
Setup at global route      0.0 ps                 -134.1 ps, 0.0 ps
                                                  after repair
Final cells                32,029                 36,018
Hold buffers               5.71%                  6.43% (3,676 cells)
SLVT share                 0.4%                   0.5%
=========================  =====================  =====================

2. What failed and what followed
================================

Pin access in the ECO route. The shift ECO's detailed route stopped in both
attempts of this RTL with::

   [ERROR DRT-1231] Pin u_wb_fifo/u_first/r_data\[285\]$_DFF_P_/SE does not have access point

on a flop that the ECO had not touched. A second
detailed route in the same session, after that flop's nets lost their wires,
ended with 68 violations spread over the block, since the first route's
partial wiring was left behind. The stage now writes such a cell to a release
list and runs again from its input, with the cell's nets routed again with
the ECO's own (73b0dbc). The second attempt routed clean (663 cells added
or resized, 1,324 nets routed again). The functional ECO stopped so once too,
at ``u_core_if/held_data[223]``, before the slew repair below; with it, it
routed clean at the first attempt (94 cells, 216 nets).

Slew after routing. The first sign-off run of this database failed the
electrical check at 62 pins (SS), worst 372.5 ps against Liberty's 320 ps at
the loads of one net of the NDR FIFO (105 loads behind one BUFx10), which the
placement estimate had passed and no later stage had repaired. The
functional ECO now runs repair_design on the extracted wires before setup
repair (6cf00c4); the same net then reads 224.7 ps at SS on the flow's own
extraction of the final database, with no slew violator left there.

3. Sign-off
===========

``signoff run signoff/msc_port.toml --record -j 6`` on 62e76a2 (22 minutes)
ended::

   SIGNOFF FAIL msc_port (not signed off): 25 passed; failed: rtl; not
   applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ===================================
Figure                     Value
=========================  ===================================
Setup, worst               +17.1 ps (func, SS)
Hold, worst                +6.7 ps (shift, FF); func FF +8.0 ps
Electrical                 13 of 13 (62 slew pins at SS in the
                           run before the slew repair)
Power, workload            5.08 mW (4.62 mW before)
Static IR drop             0.17%
Clock skew                 66.8 ps
Coverage                   99.8% lines, 99.2% branches
Mutants                    27 of 30, control 17 of 20
Gate-level bench           24 of 24
=========================  ===================================

The rtl check fails::

   fail registers: 6109 of 9072 registers' next states differ from the RTL:
   u_birsp_fifo.u_fifo.memory[0][0], ... and 6104 more
   note: 49 registers of the RTL have no partner: u_snoop_record.record_age[8][2], ...
   note: 39 registers of the final netlist have no partner: u_birsp_fifo.u_fifo.w_read_ptr[2], ...

Among the registers that differ are the head-side FIFOs, whose RTL did not
change since the check last passed on this level. The unpaired registers
are named after the nets they drive in the netlist (``w_read_ptr[2]`` for
the RTL's ``r_position[2]``), or are array bits in another order
(``record_age[0][4]`` to ``[0][7]`` against ``record_age[8][0]`` to
``[8][3]``). The equivalence check of the final against the synthesized
netlist and the gate-level bench on both netlists pass. The cause was not
found, and the item stands in ``signoff/pending`` as ``msc_port:rtl``.

The own checks on the sign-off netlist pass: ``make scan-shift-port`` (four
chains, 9,109 flops, each out after exactly its length), ``make
targets-msc_port`` (placed utilization 56.7%, hold buffers 6.43%, SLVT 0.5%)
and ``make scan-shift-bad``, whose new case (a macro enable on a scan flop's
output) failed as expected.

4. Not done
===========

The top was not laid out on this partition beyond placement (run
``top_repair_2de6d40``, on the partition's views from before the slew
repair). The first sign-off run, on the database before the slew repair,
passed the same checks but electrical and failed rtl in the same way.
