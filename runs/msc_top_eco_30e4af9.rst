=============================================================================
msc_top ECO on the routed database of run top_trees_a803705
=============================================================================

1. Design and inputs
====================

Run ``top_eco_30e4af9`` takes the routed database of run
``top_trees_a803705`` (RTL of 32ef391; ``5_5_route.odb``) and its own
extraction (``5_6_eco.spef``, OpenROAD's extractor with the platform's
rules, one extraction read for SS and FF) through the two ECO stages of
30e4af9, then the final stage (fill) and the GDS, at 8 threads:

* ``5_6_eco_func`` (``flow/msc_top/eco.tcl``): repair_design with
  scan_en and test_mode lifted, one setup pass over a tenth of the failing
  endpoints, hold with a 10 ps margin, all in func, the head ports' budgets
  left to flat timing as in the func repair stage; new and resized cells
  placed, the rest locked.
* ``5_6_eco`` (``flow/msc_top/eco_route.tcl``): hold in shift on the same
  extraction; then every signal net's wires taken off, a new global route
  with the settings of the global-route stage, and the detailed router
  from no signal wires, iterations 0 to 10.

An incremental global route of the ECO's changes, tried twice in the
stop before (runs ``top_trees_a803705`` and ``top_edge_919a288``), had
not ended after 23 and 38 minutes; the new route of the whole top
replaces it.

2. ECO stages
=============

Func (1,286 s):

* Before: ``cclk`` -573.8 ps (TNS -761.3 ns, 5,162 pins), hold SS
  -9.6 ps and FF -49.5 ps; ``mclk`` -258.4 ps. The ``cclk`` figure is
  sign-off's at SS for the same database.
* repair_design: 3,152 slew and 2 capacitance violations; 1,787 buffers
  in 2,827 nets, 1,781 cells resized (60 s).
* Setup, one pass over 493 of 4,931 endpoints (884 s): 663 cells resized
  (563 by threshold voltage), 30 cloned, 74 pin swaps, one buffer;
  ``cclk`` -469.3 ps after repair_design to -387.9 ps (TNS -371.3 ns,
  3,691 pins). 279 RSZ-0075 messages (no rebuffering found).
* Hold: 178 buffers (23 s); hold SS +18.7 ps and FF -5.2 ps at
  ``u_port7/scan_in[3]``; ``mclk`` -125.3 ps, ``pclk`` -67.1 ps.
* 4,323 cells added or resized; 134,596 cells, 22,331.0 um2, hold
  buffers 1.65% of the area.

Shift and route (6,854 s):

* Shift hold on the extraction: SS +14.3 ps, FF -18.3 ps (9 endpoints);
  one buffer, then SS +23.7 ps and FF +10.1 ps. Sign-off had read shift
  hold -45.6 ps at SS and -51.9 ps at FF on the database before the ECO
  (``fill_addr_n`` to ``araddr_n``: in its FF report the ``cclk`` launch
  reaches its register at 348.2 ps and the ``mclk`` capture at 443.4 ps
  through the eight delay cells of the ``mclk`` multiplexer), so the
  flow's single extraction does not show that corner.
* Wires of 148,070 signal nets taken off; global route 1,257 s with 114
  overflow (98 in run ``top_trees_a803705``); no antenna violation.
* Detailed route 76,623 / 17,660 / 15,231 / 1,043 / 351 / 205 / 163 /
  154 / 107 / 61 / 15 violations over iterations 0 to 10 (5,321 s; run
  ``top_trees_a803705`` ended at 0). The 15 left are 8 metal spacing,
  4 shorts and 3 end-of-line keep-outs, among nets of the data path's
  read data and the arbiter and next to the supplies.
* 134,597 cells, 22,331.1 um2, hold buffers 1.65%.

The fix stage (``make TOP_ECO_FIX=1``, ``flow/msc_top/eco_fix.tcl``)
took the wires off the 13 nets in the router's report and ran the
router around the rest. A first trial was stopped 30% into its first
iteration (111 markers, 21.5 GB) when memory ran short beside sign-off;
the second, after sign-off, read 217 / 35 / 22 / 17 / 17 / 2 / 2 / 1 /
1 / 1 / 1 violations over iterations 0 to 10 (2,723 s at 6 threads, 22.6 GB
at its peak). The one left is a metal spacing on M2 between data bank
1's macro (``u_core/u_data_path/g_bank[1].u_sram/u_macro_high``) and
``u_core/u_data_path/net31511``. The sign-off of section 3 is of the
database before this stage. The final stage and GDS of the fixed
database (run ``top_eco_fix_a7e5137``) then passed LVS (``signoff run
--only lvs``, -j 4, 615 s): every item passes, and the check failed only
on the pending row ``msc_top:lvs``, which was then removed. Its other
checks were not run.

3. Sign-off
===========

signoff 1.6d in a clone of the project on this build (check lines in
``runs/msc_top_eco_30e4af9_signoff.txt``), two ``--only`` runs side by
side:

* Run 1 (-j 6, 4,651 s): bench (18 of 18), placement, grid, DRC (472 of
  2,360 windows; no judged marker), power (275.9 mW, an estimate: the
  SRAM views are typical only), parasitics, corners, macros, levels and
  goals pass; antenna N/A (the kit has no antenna rules); record wrote
  ten figures to ``runs/signoff.csv`` (``--record``).
* LVS fails on 4 shorts, the four among the router's 15 violations
  (``u_core/u_arbiter/_03446_`` to ``_03942_``,
  ``u_core/u_data_path/net31511`` to ``read_data[1317]``,
  ``read_data[1302]`` to ``read_data[1932]``, ``net19691`` to
  ``u_core/u_data_path/_05658_``).
* Slack: setup func SS -513.9 ps (5,052 endpoints, 820 ns in all;
  -573.8 ps and 5,872 before the ECO), TT -377.8 ps (671; -445.4), FF
  -274.4 ps (362; -337.7). The worst path now runs from the tag pipe's
  ``bank_read[1]`` through the read multiplexers and the check-bit trees
  of way 3's decoder to ``u_core/u_tag_pipe/r3_corr[3][23]``: 1.64 ns from
  clock to data, of which 257 ps is the stage through
  ``u_core/u_tag_pipe/load_slew11408`` and its wire, with the capture clock 88 ps
  earlier than the launch. Shift hold -12.9 ps at SS (4 endpoints),
  -23.0 ps at TT (9), -26.8 ps at FF (38), against -45.6, -50.6 and
  -51.9 ps before. The head ports' ``tool:`` rows were tried again and
  are unchanged (hold -457.0 ps at ``h3_rwd_data[57]``, 3,578 endpoints;
  output setup -556.2 ps from ``u_port4/scan_out[1]``).
* Electrical: slew over the limit at 2,297 pins at SS, 797 at TT, 772 at
  FF (7,462, 1,577 and 1,096 before), worst 1.454 ns at ``wire18484/A``
  on the write data of data bank 1; 7 capacitance pins at SS (84), worst
  121.3 fF at ``u_core/u_rsp_path/_2228_/Y``.
* IR: 2.96% on VDD (20.7 mV at ``clkbuf_leaf_1066_cclk_root``) and 2.74%
  on VSS (19.2 mV at ``wire18604``) against 2.25%.
* Run 2 (-j 3): design, structure, equivalence, crossings, RTL match and
  the gate-level bench (24 of 24) pass on this final netlist; size is
  open (94,745 cells of the top's own logic against 57,000); lock, frozen,
  rebuilt and faults are N/A there (lock has no copy to compare outside
  the project; it passes in the project, with design, bench, levels and
  goals, in a third run on the same RTL and partition).

* Run 5, alone after the others (-j 1, 5,454 s): the routing check ended
  on the top for the first time. 4 of its 11 items pass; its 15 markers
  are the router's 15 violations (shorts on M3 and M6, 8 metal spacings
  of which 6 to VDD on M3, 3 end-of-line keep-outs on M6), and its trace
  finds the same 4 shorts that LVS read.

Not run on this database: the timing audits (clocks, sdc, constrained, exceptions; 3 h 44 min on
run ``top_route_32ef391``), coverage and mutants (the RTL is that of
32ef391, where both passed).

4. Own checks
=============

On sign-off's final netlist and SPEF of this run, with the partition's
of run ``port_signoff_32ef391``:

* Targets (``make targets-msc_top``): utilization 54.6% placed, 55.4%
  routed; hold buffers 1.72% (3,765 cells, 384.2 um2); SLVT 21.7%
  (29,157 of 134,597 cells); channels 10.86 um: pass.
* Scan shift (``make scan-shift-top``): all 40 chains, 91,491 scan flops,
  each exactly its length: pass.
* Clocks (``make targets-clocks``), func at SS: ``cclk`` 528.0 to
  756.2 ps at the top's sinks (mean 603.1, skew 228.2 ps), 858.2 ps mean
  into the partitions (126.4 ps across, 44.7 ps inside each); ``mclk``
  skew 114.1 ps; ``pclk`` 38.9 ps; ``hclk`` 598.7 ps mean, 64.4 ps across
  the heads (pass). Shift: ``tclk`` 229.9 ps of skew at the top's sinks,
  907.2 ps mean and 144.8 ps across the partitions. Fail.
* Flat timing (``make flat-timing``): func SS setup ``cclk`` -1,078.6 ps
  (TNS -2,325.3 ns; -962.8 ps and -2,533.1 ns before the ECO), hold
  -2.4 ps; ``hclk0-7`` -57.1 to -62.2 ps setup, +24.5 ps hold; ``mclk``
  -129.0 ps (-260.5); ``pclk`` -151.0 ps (-67.1). Func FF: ``cclk``
  -625.0 ps setup (-503.2), hold -9.6 ps (-43.8); ``pclk`` -1.9 ps.
  Shift: setup +37.5 ps at SS and +140.6 ps at FF, hold -155.6 ps at SS
  (-223.6) and -103.7 ps at FF (-196.7). Fail.

The worst flat path runs from ``u_core/u_bi_engine/c_bisnp_addr[184]``
(falling edge) through ``u_core/u_bi_engine/_3458_`` (INVx5, 159.8 fF
on four loads) into partition 6, where its input hold buffer
``u_port6/u_snoop_record/hold5502`` reads 1,526.6 ps; the top's own
timing sees only the partition's view at that pin.

5. Reading
==========

* The ECO's repairs held where they did not depend on the old wires:
  slew pins fell from 7,462 to 2,297 and capacitance pins from 84 to 7,
  shift hold from -45.6 to -12.9 ps at SS. Setup did not: the repairs
  were judged on the extraction of the old route (-387.9 ps), and the new
  route of the whole top, needed because the incremental global route
  did not end, gave most of it back (-513.9 ps at sign-off). The next
  ECO should keep the untouched nets' wires (an incremental route that
  ends) or repair again on the new route's extraction.
* The worst setup path is now logic: the tag read's multiplexing and
  check-bit trees take 1.64 ns against a 1.25 ns period, which no
  buffering mends.
* The router did not clean up the new route (15 violations), so LVS
  reads 4 shorts; the fix stage exists but has not ended a run.
* The flow's single extraction does not show sign-off's fast corner
  (minimum RC): shift hold read +10.1 ps at FF in the flow and -26.8 ps
  at sign-off. Reading sign-off's SPEF of each corner in the ECO, as its
  parasitics are written per corner, would close that gap. (Corrected in
  runs/msc_top_vt_0938571.rst: the extraction was not the cause. The flow's
  shift sessions held scan_en at 1, so the registers behind clock gates,
  araddr_n among them, were untimed there; with the case on the scan
  flops' SE pins the flow reads sign-off's -26.8 ps on its own extraction.)

6. Full sign-off run of the fixed database
==========================================

A later session ran ``signoff run signoff/msc_top.toml --record -j 6``
(every check, no ``--only``) on the fixed database of run
``top_eco_fix_a7e5137``, first in the session and beside the
threshold-voltage trials (``runs/msc_top_vt_0938571.rst``). Its check lines
are in ``runs/msc_top_eco_fix_a7e5137_signoff.txt``.

* Pass: lock, structure, bench (18 of 18), design, equivalence, coverage,
  placement, RTL match, crossings, gate-level bench (24 of 24), mutants,
  grid, power (an estimate), parasitics, corners, DRC, LVS (7 of 7),
  macros (19 of 19), SDC (23 of 23) and constraints (19 of 19).
* Open: size (94,745 cells against 57,000); electrical (2,297 slew pins
  at SS, 7 capacitance pins, as on ``top_eco_30e4af9``); slack (setup func
  SS -513.9 ps at 5,052 endpoints, TT -377.8 ps, FF -274.4 ps; shift hold
  -12.9 / -23.0 / -26.8 ps at SS / TT / FF; the head ports' tool rows
  unchanged at -457.0 ps of hold at ``h3_rwd_data[57]`` and -556.2 ps of
  output setup); IR (2.96% on VDD, 2.74% on VSS); clocks (port skew of
  ``cclk`` 64.4 ps against 62.5 ps at 1 of 8 port registers; clock slew
  91.3 ps at TT at 78 register clock pins against 60 ps; 13 of 16 items
  pass).
* Not ended when the run was stopped in the routing check after 4 h 46
  min, since at that pace it could not end within the session: exceptions, the routing
  check (its tiles began only after both modes' audits, about 94 minutes
  each, as sign-off ran its heavy steps one at a time), levels, goals,
  faults and record.
