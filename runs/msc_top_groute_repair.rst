=============================================================================
msc_top: clock gates with a tied-high enable, and setup repair at global route
=============================================================================

1. Clock gates with a tied-high enable
======================================

Sign-off of run ``top_vt_0938571`` read shift hold -10.2 ps at SS at
``u_core/u_miss_table/snoop_out[9][2]/SI`` (launched from
``u_core/u_arbiter/cand_above[14]``), a path that a flow session on
sign-off's own SPEF of the same database did not report at all. The
capture register is clocked through the clock gate
``u_core/u_miss_table/_27326_``, whose ENA the synthesized netlist ties to
a tie-high cell: synthesis had found its enable always true
(``snoop_out`` is written in every cycle) after it had made the gate.
32 gates of the miss table are so tied, behind them the 256 registers of
``entry_snoop_pending`` and ``snoop_out``; the partition has none.

OpenSTA passes no edge through an ICG whose ENA is held at 1, by a case
or by a tie cell. A session of ``sta`` on a three-cell netlist (a tie-high
cell on an ICG's ENA, a register behind it fed from one on the free
clock) reported no path to that register; with ``set_logic_dc`` on the
ENA pin it reported the path. So those 256 registers were untimed in
every flow session (placement, tree, repair, global route, ECO, the
threshold-voltage guards) and in the own flat check, in both modes, and
no stage repaired them, while sign-off times them (setup -367.1 ps into
``entry_snoop_pending`` on run ``top_vt_0938571``).

Since 358bc74 every top timing session and ``scripts/flat_load.tcl``
put a don't-care on the ENA pin of each gate whose enable net is driven
by a tie-high cell (``top_tied_gates_open`` in ``flow/msc_top/report.tcl``).
Its bad-input case, ``tests/cases/flat_timing_tied_gate_hold.tcl``, sets
5 ns of hold uncertainty at a register behind such a gate and failed as
expected (cclk hold -4,9xx ps in func) on the threshold-voltage database.

Effect on the flow's own figures:

* Placement (run ``top_tied_358bc74``, section 3): cclk -91.8 ps, TNS
  -45.5 ns at 1,638 endpoints, against -34.8 ps, -7.6 ns and 578 on the
  same floorplan and grid before (run ``top_trees_a803705``).
* Global route of the func database of run ``top_trees_a803705``: cclk
  -449.5 ps, TNS -530.7 ns at 3,835 pins and hold -60.5 ps at SS,
  against -451.5 ps, -485.3 ns, 3,770 pins and -1.2 ps without it.

2. Setup repair at global route
===============================

After the tree the flow repairs hold only (``TOP_SETUP_PASSES`` 0), and
nothing repaired setup between the func stage and the ECO on the routed
database, so the step from placement parasitics to routed wires stayed
unrepaired: cclk read -123.2 ps after the func stage and -529.5 ps at
global route in run ``top_shift_gated_trial``. ``flow/msc_top/groute.tcl``
has an optional repair after the global route (3544854;
``TOP_GROUTE_SETUP_PASSES`` passes over ``TOP_GROUTE_SETUP_TNS_PCT`` per
cent of the failing endpoints), with the head ports left out as in the
func stage.

Trial ``top_groute_repair_trial`` (func database of run
``top_trees_a803705``, 6 threads, 10 passes over 10%):

* First form, incremental as the stock flow does (``global_route
  -start_incremental`` before the repair, ``-end_incremental`` after it):
  repair_design and repair_timing took about 20 minutes together and the
  incremental route then stopped with GRT-0232 (congestion too high).
* Second form, the repair on the router's own parasitics and a second
  full global route after it: repair_design showed no progress after 30
  minutes. A stack sample showed why: each repeater that it inserts
  makes the parasitics estimator re-route the dirty nets with the full
  FastRoute core (``updateDirtyRoutes``). Stopped.
* Third form, the committed one: the global route's parasitics are
  written as SPEF (``estimate_parasitics -global_routing -spef_file``)
  and read back as annotations over a placement estimate, so that the
  nets that the repair changes get the placement estimate. Read back,
  cclk stood at -446.3 ps (TNS -487.6 ns, 3,716 pins; -449.5 ps and
  -530.7 ns from the router's parasitics). repair_design then took 84 s
  (1,724 slew violations; 717 cells resized, 1,132 buffers in 1,371
  nets), and repair_timing took setup from -446.3 ps (TNS -477.5 ns over
  3,791 endpoints in its own count) to -240.3 ps (TNS -141.6 ns) in 466
  iterations and 47 minutes (300 cells resized, 42 buffers, 6 clones, 60
  pin swaps), at about 4 iterations a minute by then; it was stopped
  there, before the second global route, since a run with one pass
  (section 3) would give the routed figure sooner.

3. Run top_tied_358bc74
=======================

The top from placement on the floorplan and grid of run
``top_trees_a803705`` (RTL of 32ef391) with the flow of 358bc74 and
its global-route stage of 0365b71 (first session) and e454a95 (second
session) (the tree of the flow's defaults, trial f of
``runs/msc_top_cts_trials.rst``; clock gates with a tied-high enable
timed), 6 threads, to global route with ``TOP_GROUTE_SETUP_PASSES=1``.

* Placement (3,677 s): cclk -91.8 ps, TNS -45.5 ns at 1,638 endpoints
  (-34.8 ps, -7.6 ns and 578 with those registers untimed, run
  ``top_trees_a803705``); mclk -23.4 ps, pclk +404.5 ps, the heads
  +52.9 ps or more, as before.
* Tree (1,959 s): 4,325 tree buffers; cclk at the top's sinks 470.9 to
  592.2 ps (mean 532.2, skew 121.3 ps), into the partitions 752.7 ps mean
  (117.8 ps across, the view included), mclk 530.7 ps mean (77.4 ps),
  pclk 541.0 ps mean (114.8 ps), the tree of trial f as before.
* Shift stage: tclk setup +2,403.8 ps, hold +21.4 ps at SS and +9.6 ps at
  FF, 1,584 hold buffers (0.73% of the area). Func stage (388 s): cclk
  -286.2 ps, TNS -232.0 ns at 2,170 pins, hold +14.8 ps at SS and
  +10.0 ps at FF; mclk -94.1 ps; 133,709 cells, 22,226.1 um2, hold
  buffers 2,925 (1.34%); LVT 34.1%, RVT 42.5%, SLVT 23.4%.
* Global route, first session (1,358 s for the route): cclk -384.5 ps,
  TNS -514.0 ns at 3,983 pins, hold -11.7 ps at SS; mclk -115.9 ps. With
  the SPEF read back and the head ports left out: -381.7 ps and
  -472.8 ns. repair_design 81 s (1,913 slew and 1 capacitance
  violations; 750 cells resized, 1,180 buffers in 1,501 nets); one setup
  pass over 392 of 3,929 endpoints took 110 s, to -176.7 ps and TNS
  -215.5 ns in the resizer's count (642 cells resized, 28 buffers, 9
  clones, 139 pin swaps), with changed nets on the placement estimate.
* First try of the second global route, in the same session (1,309 s):
  cclk -867.9 ps, TNS -300.9 ns at 3,166 pins, hold +2.4 ps. The worst
  path (``u_core/u_data_path/p6_data[54]`` into
  ``u_membuf/u_wb_buffer/wdata_fall[54]``, half a cycle) spends 986 ps in
  one stage, ``wire18405`` (BUFx16f) driving 29.6 fF, which no metal's
  resistance gives; the router had printed over 1,000 EST-0026 warnings
  (a route that misses a pin) for nets whose cells the legalization had
  moved. The session then stopped in report_unit_paths at
  ``scan_out[33]`` before it wrote its database (fixed in 0365b71; a
  second run wrote it). The second route now runs in a session of its
  own on the repaired placement (``5_4_grepair.odb``).

* Second session (``GROUTE_INPUT`` the repaired placement, no repair,
  1,628 s for the route): no EST-0026 warning; 129 overflow (the first
  session's route had about 110). cclk -528.7 ps, TNS -324.9 ns at 3,393
  pins, hold -87.7 ps at SS; mclk -114.7 ps; pclk -17.5 ps. Against the
  first session's route before the repair (-384.5 ps, -514.0 ns, 3,983
  pins, hold -11.7 ps) the total fell by 37% and 590 fewer pins fail, but
  the worst path is 144 ps worse and hold at SS 76 ps worse. The worst
  groups are the half-cycle paths from ``u_core/u_data_path`` (``p6_data``)
  into the write-back buffer's falling-edge registers (-528.7 ps) and the
  response path (-517.8 ps), then the response path into partitions 6
  and 7 (-407.7 and -369.2 ps); the tag pipe's own paths improved from
  -380.7 ps (trial database) to -322.7 ps.

4. Reading
==========

The repair judges the nets that it changes on the placement estimate,
which assumes a straight Steiner route at the platform's average
resistance, while the global route then routes those long data wires
around congestion; the half-cycle paths, with no margin, show it first.
Judging the changed nets on the router's parasitics made the resizer
route them one at a time and was too slow at this size. So, one round of
the repair is not adopted: ``TOP_GROUTE_SETUP_PASSES`` stays 0. What the
trials leave for the next attempt: a second round on the second route's
SPEF (each round about 45 minutes), or the repair confined to the paths
that are not half-cycle ones, and a hold pass after it (hold at SS fell
to -87.7 ps).

The tree of the flow's defaults with the tied-high gates timed read
-384.5 ps at global route before any repair, against -451.5 ps on the
older tree with those registers untimed (run ``top_trees_a803705``),
the better start for the next routed run; that database was not kept
(the first session writes only after its repair), so the next run routes
``build/top_s20r/5_3_func.odb`` again with the repair off.
