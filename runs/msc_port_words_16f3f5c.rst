==============================================
Port partition synthesized word by word
==============================================

1. Run
======

Run ``port_words_16f3f5c`` builds the partition of the current RTL (that of
15a679f) from synthesis to GDS at six threads. Synthesis to the functional
ECO used the flow of 8307674 (run ``port_words_c3679ad``); the hold and port
buffer stage after the ECOs is that of 16f3f5c. The run replaces
``port_repair_6cf00c4``, whose sign-off failed only the RTL match.

The table compares the two.

=========================  =====================  =====================
Figure                     port_repair_6cf00c4    port_words_16f3f5c
=========================  =====================  =====================
Synthesized cells          29,741 (4,396 um2)     29,568 (4,385 um2)
Outline (die)              131.112 x 74.000 um    131.112 x 74.000 um
                                                  (slot; sized 130.788)
Placed utilization         56.7%                  57%
Setup after placement      +38.2 ps               +23.6 ps
Final cells                36,018                 34,762
Hold buffers               6.43%                  4.65% (2,598 cells)
SLVT share                 0.5%                   0.6%
=========================  =====================  =====================

2. RTL match
============

Sign-off's rtl check of ``port_repair_6cf00c4`` read 6,109 of 9,072
registers' next states as different from the RTL. Synthesis had mapped the
partition's register arrays as memories, and ``memory_share`` and
``opt_mem_widen`` had widened some of them, so that the snoop record's ages
came out as ``record_age[0][4]`` to ``[0][7]`` for the RTL's
``record_age[8][0]`` to ``[8][3]``, and six flops of the response FIFO had no
name. The rest of the differences followed from registers that could not be
paired. The top already mapped arrays word by word (``SYNTH_MEMORY_WORDS``);
the partition now does too (c30bbad). ``signoff --only rtl`` on the
floorplan netlist of that synthesis passed 5 of 5 items in 43 s.

3. Outline and margins
======================

The new netlist is smaller, so the floorplan would have sized a narrower
die. The top was floored and routed with the 131.112 um outline, so the
floorplan now sizes the core at 58% only to check that the cells fit, and
takes the slot (c30bbad).

The first layout of that netlist (run ``port_memwords_c30bbad``) routed M2
to M4 down to 0.373 um above the south edge and M2 and M3 up to 73.265 um,
outside the obstructions of the abstract that the top was routed with
(0.811 to 73.067 um). The floorplan now places routing keep-outs on M1 to M6
in both margins, and the final stage removes them (8307674). The detailed
router reports one metal spacing against the keep-out itself, at the pin
access of ``c_req_valid`` on M5 (its wire ends at 73.003 um); the keep-out
is not in the final layout, and sign-off's routing check passes.

4. Setup into a clock gate
==========================

Both layouts failed setup at func SS by 15 to 17 ps at the enable of the
DRS FIFO's clock gate ``u_rsp_fifo/u_drs/_8961_``, which sits next to the
tree's root (its clock arrives 190 ps before the registers' mean). Two
causes were read in the paths::

   c_rsp_drs  -> hold5036 -> hold4907 -> u_rsp_fifo/_953_ ... ENA   -17.3 ps
   c_rsp_valid -> input582 (100 um away) -> u_rsp_fifo/_953_ ... ENA -15.1 ps

The hold buffers come from the shift repair, which does not see functional
setup, and the functional ECO keeps every buffer. The port buffer of
``c_rsp_valid`` had been placed beside its loads, so the port's own wire
took 77 ps at SS. A stage after the ECOs (``unhold_list.tcl``,
``unhold.tcl``) now lists hold and port buffers on paths below 10 ps in a
functional session, removes a hold buffer where its hold slack in both modes
covers twice its minimum delay, and moves a port buffer to its pin where the
shift hold that remains stays above the margin.

=========================  ====================  ====================
Step                       Flow, worst of list   Sign-off
=========================  ====================  ====================
After the ECOs             -12.4 ps              not run
Hold buffer off (c3679ad)  not run               -15.1 ps
Port buffer moved          +3.7 ps               see section 5
=========================  ====================  ====================

The stage removed ``hold5042`` (shift hold 46.3 ps, cost 29.3 ps), kept
``hold4907`` (cost 32.6 ps over the budget) and moved ``input582`` to the
east edge (shift hold 40.2 ps, 21.3 ps left), in 674 s.

5. Sign-off
===========

``signoff run signoff/msc_port.toml --record -j 6`` on 3df5b57, which
removes the pending row ``msc_port:rtl`` (27 min): SIGNOFF PASS, 26 checks
passed, frozen, macros, antenna, rebuilt, levels, goals, faults and record
not applicable. The run before it on the same database (2981806, the row
still listed) passed the same checks and failed rtl only because nothing
failed under that row.

=========================  =====================
Figure                     Sign-off
=========================  =====================
Setup, func SS             +3.3 ps
Setup, func TT and FF      +121.5 ps, +175.8 ps
Hold, func and shift FF    +8.0 ps
Clock skew                 59.7 ps
Port skew                  34.3 ps
Power (workload)           5.00 mW
Static IR drop             0.22%
Coverage                   99.8% lines, 99.2% branches
Mutants                    28 of 30, control 17 of 20
Gate-level bench           24 of 24
Utilization                63.0% final
=========================  =====================

The own scan shift check (``scripts/scan_shift.py`` on sign-off's final
netlist) passes: 4 chains of 2,134, 2,134, 2,418 and 2,417 flops, 9,103 of
9,103 scan flops on chains, each shifting exactly its length.

6. Not run
==========

The own target checks (``make targets-msc_port``) were not run on this
database. The views for the top were written from it, one corner a
session, before the second sign-off run.
