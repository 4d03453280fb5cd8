=============================================================================
msc_top threshold-voltage ECO on the fixed ECO database
=============================================================================

1. Design and inputs
====================

Runs ``top_vt_b385296`` and ``top_vt_0938571`` take the fixed ECO
database of run ``top_eco_fix_a7e5137`` (``5_7_eco_fix.odb``; RTL of
32ef391) through the threshold-voltage stages of those commits, then the
final stage (fill) and the GDS, at 4 threads (guard sessions at 2). No
cell is added, moved or resized and no wire changes: each ASAP7 cell has
the same layout, pins and size in LVT, RVT and SLVT.

* ``5_8_eco_vt_in.spef`` (``flow/msc_top/extract.tcl``, 100 s): the
  flow's extraction of the fixed database.
* ``reports/5_8_vt_guard_MODE_CORNER.txt`` (``flow/msc_top/eco_vt_guard.tcl``,
  func and shift at SS and FF, a session each, 130 to 182 s): the worst
  hold and setup slack of each standard cell.
* ``5_8_eco_vt`` (``flow/msc_top/eco_vt.tcl``, func at SS): cells on the
  failing setup paths to SLVT, scored by the slack of the paths through
  them, within 27% SLVT, only where hold slack in every guard file is above
  60 ps.
* ``5_9_vt_hold_shift`` and ``5_9_vt_hold`` (``flow/msc_top/eco_vt_hold.tcl``,
  shift then func at FF, 0938571 only): one cell of each path under 5 ps
  of hold to RVT in each pass, only where setup slack at SS in func and
  shift is above 150 ps.

2. Shift timing in flow sessions
================================

Sign-off of the fixed database read shift hold -12.9 ps at SS from
``u_membuf/u_fill_track/fill_addr_n[8][15]`` to
``u_membuf/u_axi_master/araddr_n[15]``. A flow session on sign-off's own
SPEF of the same database found no path between those registers at all:
the top's shift constraints hold ``scan_en`` at 1 on its port, and
OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
every register behind a clock gate was untimed in the flow's shift
sessions (shift stage, ECO, guards) and in the own flat check. With the
case on the scan flops' SE pins instead (``top_shift_gates_open`` in
``flow/msc_top/report.tcl``; the same in ``scripts/flat_load.tcl``), as
the partition's shift constraints already do, the guard sessions read
the cells of that path at -12.94 ps at SS and -26.77 ps at FF, sign-off's
-12.9 and -26.8 ps. The flow's single extraction, which the record of run
``top_eco_30e4af9`` took for the cause (shift hold +10.1 ps at FF in the
flow, -26.8 ps at sign-off), was not it. With the case so, 113,239 cells
are on shift hold paths against 45,112 before.

The shift stage before routing was tried the same way (run
``top_shift_gated_trial``, tree, shift and func stages and global route on
the placement of run ``top_trees_a803705``, 6 threads): it placed 3,071
hold buffers against 1,751 (run ``top_tree_slvt_f``, 4 threads), and as
its repair sees only the 10 ns shift period some went onto func paths;
``cclk`` read -226.2 ps after the func stage against -123.2 ps (TNS -144.8
against -38.4 ns) and -529.5 ps at global route (TNS -514.6 against
-408.0 ns). That stage therefore keeps ``scan_en`` held unless
``TOP_SHIFT_GATED=1``.

3. Run top_vt_b385296 (the first version)
=========================================

Its guards listed LVT and RVT cells only and read output pins only, and it
found no register: the timer prints the registers' escaped names
(``fill_addr_n\[0\]\[0\]``) without the escapes.

* 132,557 cells counted, 29,157 SLVT (22.00%), a budget of 6,633 swaps to
  27%; 62,692 of 98,692 candidates clear of hold by 60 ps.
* Six passes (2 s each; 241 s in all): 1,106 / 1,106 / 1,106 / 148 / 18 /
  10 cells, 3,494 to SLVT; ``cclk`` at SS -513.9 to -435.9 ps after the
  first pass and no further, TNS -676.3 to -514.2 ns, 4,368 to 3,163
  failing register pins; ``mclk`` -129.1 to -108.7 ps, ``pclk``
  -151.0 to -62.5 ps. SLVT 24.3% of the cells.
* Sign-off (``signoff run --only parasitics,corners,slack,electrical,power,equiv``,
  -j 3, 2,395 s): setup func SS -435.9 ps (3,821 endpoints against 5,052;
  820.1 to 634.9 ns in all), TT -326.1 ps (486 against 671), FF
  -274.4 ps (319 against 362); shift hold -12.9 / -23.0 / -26.8 ps at SS
  / TT / FF, as before; slew over the limit at 2,162 pins at SS; 7
  capacitance pins; power 277.4 mW (an estimate: the SRAM views are
  typical only); equivalence, corners and parasitics pass.

4. Run top_vt_0938571
=====================

* Guards: 129,664 cells, 122,691 on func hold paths and 113,239 on shift
  hold paths.
* Speed-up (248 s): 3,913 cells to SLVT, registers among them; ``cclk``
  at SS -435.9 ps, TNS -502.5 ns, 2,916 failing register pins; SLVT 24.6%.
* Hold in shift at FF (124 s): -26.8 / -26.1 / -25.9 / -24.3 / -23.5 /
  -23.1 / -20.5 / -19.6 ps over eight passes, 159 cells to RVT (72 in the
  first pass); 22 endpoints left under 5 ps, 15 of their paths without a
  candidate (every cell RVT already, or too little setup slack).
* Hold in func at FF (186 s): +0.7 ps before the pass (-9.6 ps before the
  shift pass, on ``u_membuf/u_fill_track/snapshot[1][5]``), 10 endpoints
  under 5 ps and no candidate on their paths, so no swap.
* 134,597 cells: LVT 35.2%, RVT 40.2%, SLVT 24.6%. Final stage 188 s, GDS
  with 0 errors.
* Timed in a flow session on sign-off's SPEF of the same wires (the
  parasitics of the full sign-off run of the fixed database), the head
  ports' budgets left to flat timing: func setup ``cclk`` -435.9 ps at SS
  (TNS -502.5 ns, 2,916 pins), -326.1 ps at TT, -274.4 ps at FF; func hold
  +18.1 ps at SS, +12.4 ps at TT, +0.7 ps at FF; shift hold +15.2 ps at
  SS, -6.0 ps at TT, -16.1 ps at FF (sign-off on the fixed database:
  -12.9, -23.0 and -26.8 ps).
* Sign-off (``signoff run --only parasitics,slack,electrical``, -j 4, 2,606
  s): setup func SS -435.9 ps (3,548 endpoints, 621.9 ns in all), TT
  -326.1 ps (486), FF -274.4 ps (319); shift hold -10.2 ps at SS (2
  endpoints), -12.4 ps at TT (6) and -16.1 ps at FF (11, ``fill_addr_n[6][15]``
  to ``araddr_n[15]``); 2,111 slew pins at SS and 7 capacitance pins. The
  worst shift hold at SS and TT is a scan-in path, ``u_core/u_arbiter/cand_above[14]``
  straight into ``u_core/u_miss_table/snoop_out[9][2]/SI`` behind a clock
  gate (sign-off reads it in func as well), which the flow session on the
  same SPEF did not report at all: a second blind spot, cause not yet found.

5. Findings
===========

* The worst setup path after the swaps is a half-cycle path from
  ``u_core/u_tag_pipe/r3_update[3]`` into the falling-edge write registers
  of tag bank 3 (``g_bank[3].u_sram/wdata_fall[192]``), every cell SLVT:
  347 ps in one buffer's long wire (57 loads, 71.8 fF) and 160 ps of wire
  into the register. The tag write data fans out to the four tag banks,
  which stand about 220 um apart in one row; a floorplan that groups them,
  or buffering with a new route, is what is left.
* At FF, RVT gives a small cell only a few ps, so the shift hold paths
  left (``fill_addr_n`` to ``araddr_n`` through AO22, OR4 and an
  inverter, all RVT now) need delay cells, which means placement and
  routing again.
