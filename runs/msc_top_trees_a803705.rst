=============================================================================
msc_top with trees held at their roots, the lighter register-file grid
=============================================================================

1. Design and inputs
====================

Run ``top_trees_a803705`` builds the top from its grid stage to GDS on the
synthesized netlist and floorplan of run ``top_remove_buffers`` (RTL of
32ef391) and the partition views of run ``port_signoff_ed367c4`` (one
corner a session), with the flow of a803705 for the grid, placement,
tree, repair and routing stages and that of 4360f6e for the final stage,
which took the router's database as it was (``make TOP_ECO=0``), since
the ECO stage could not have ended with a sign-off inside this session.
Every stage ran at 8 threads. Against run ``top_edge_919a288`` it changes:

* The register files' grid is the lighter one of 6b86103 (M5 0.216 um
  at 2.88 um, M6 0.544 um at 5.4 um, M7 at 5.4 um for each rail).
* The clock multiplexers' cells are held in place (FIRM) while the trees
  are built. In run ``top_edge_919a288`` the tree builder had moved each
  multiplexer's output gate to its tree's root (``u_cclk_mux/_4_`` to
  289.5, 195.5 um, 330 um from its AND gate at the port), so that the
  test clock crossed the die unbuffered, at up to 5.8 ns of slew.
* The tree builder is given the clock ports' nets and the multiplexers'
  outputs only (``-clk_nets``), so it builds no tree behind a clock gate
  copy; each copy drives its at most 12 registers within 40 um alone.
  Before, each copy's net had two buffers in series.
* tclk into the partitions is trimmed: delay cells in front of each
  partition's tclk pin, in two rounds, matched to the latest pin.
* test_mode is buffered by the repair stages' repair_design with its case
  lifted, like scan_en.

The placement stage read the same netlist, floorplan and scripts as in
run ``top_edge_919a288`` and wrote the same result: 122,032 cells,
20,460.4 um2, cclk -34.7 ps (3,548 s).

2. Trees and repair
===================

A trial of the tree stage on the placement of run ``top_edge_919a288``
(4 threads, before the tclk trim was added) preceded the run. The run's
own tree stage, with the trim, gave the figures below (placement
parasitics):

=====================================  ==================  ==================
After the tree                         top_trees_a803705   top_edge_919a288
=====================================  ==================  ==================
tree buffers                           4,495               11,150
cclk at the top's sinks                595.5 to 705.1 ps   591.5 to 731.5 ps
                                       (mean 640.6)        (mean 656.5)
cclk skew at the top's sinks           109.7 ps            140.0 ps
gated against free registers (cclk)    652.0 / 614.0 ps    678.2 / 605.9 ps
cclk at the partitions (view incl.)    788.1 to 907.2 ps   858.5 to 924.5 ps
                                       (skew 119.1)        (skew 66.0)
mclk at the top's sinks                581.7 to 676.5 ps   585.8 to 699.4 ps
pclk at the top's sinks                645.7 to 670.1 ps   671.6 to 687.0 ps
tclk at the partitions' pins           637.7 to 662.1 ps   not trimmed
=====================================  ==================  ==================

The tclk pins stood at 172.9 to 646.7 ps before the trim (the chain that
placement's repair had laid from the south port reaches partition 3
first and partition 4 last); the first round left 560.2 to 646.7 ps,
since each cell takes load off the chain, and the second 637.7 to
662.1 ps. The partitions' cclk pins spread wider than before (119.1 ps
against 66.0 ps); their trim is unchanged and the cause is not yet read.

========================  ==================  ==================
Repair stage              top_trees_a803705   top_edge_919a288
========================  ==================  ==================
shift hold buffers        1,935 (1,901 kept)  1,784 (1,706 kept)
func hold buffers         538                 1,822
cells after func          132,600             141,589
area after func           22,134.1 um2        23,766.9 um2
hold buffers (share)      3,445 (1.59%)       5,775 (2.47%)
cclk after func           -234.0 ps           -252.5 ps
cclk TNS after func       -174.6 ns           -153.5 ns
mclk after func           -234.2 ps           -253.5 ps
========================  ==================  ==================

3. Routing
==========

Global route (10 rounds, -resistance_aware): 98 overflows (400 in run
``top_edge_919a288``; 81 in the trial of the lighter grid on the older
tree), cclk -451.5 ps (TNS -485.3 ns, 3,770 endpoints), mclk -247.4 ps,
pclk -34.5 ps, hold at SS -1.2 ps; 1,179 s. Against the earlier run's
-354.6 ps and -379.6 ns this global route reads worse setup; as that run's
record says, the worst slack moves by up to 300 ps between global routes
of like placements.

Detailed route (5,601 s): 77,535 / 17,808 / 15,671 / 703 / 223 / 82 / 65
/ 64 / 64 / 5 / 0 violations over iterations 0 to 10. The router left no
violation (76 in run ``top_edge_919a288``), and no net over the antenna
ratio.

4. Sign-off
===========

The final database was signed off with ``--only`` (signoff 1.6d, ``-j 7``, 5,429 s,
from a clone of the repository whose build folder pointed at this run)
for placement, grid, parasitics, corners, power, macros, IR drop, DRC,
LVS, slack, electrical and antenna, as for run ``top_edge_919a288``. The
routing check was left out again (memory). Check lines are in
``runs/msc_top_trees_a803705_signoff.txt``.

=============  ======================================  ======================
Check          top_trees_a803705                       top_edge_919a288
=============  ======================================  ======================
placement      pass (4 of 4)                           pass
grid           pass (7 of 7)                           pass
parasitics     pass (3 of 3)                           pass
corners        pass (11 of 11)                         pass
power          pass (6 of 6)                           pass
macros         pass (19 of 19)                         pass (19 of 19)
ir             VDD 2.94%, VSS 2.82%                    VDD 2.80%, VSS 2.56%
drc            pass (3 of 3)                           no judged marker
lvs            7 of 8; fails only on the stale         17 shorts
               pending row (removed)
slack          setup func SS -573.8 ps                 -475.8 ps
electrical     7,462 slew pins at SS                   8,025
=============  ======================================  ======================

Setup: func SS -573.8 ps (5,872 endpoints, 896.4 ns in all), TT -445.4 ps
(904), FF -337.7 ps (474), all on the core's P6 data into the write-back
buffer's falling-edge registers (``u_core/u_data_path/p6_data[68]`` to
``u_membuf/u_wb_buffer/wdata_fall[68]``): the path's data crosses the die
through four BUFx16f wire buffers that repair_design placed on placement
estimates, and the last of them sees 1.44 ns of slew at its input behind
91.5 fF, so that it alone takes 724 ps. Shift hold -45.6 ps at SS (16
endpoints), -50.6 ps at TT (34) and -51.9 ps at FF (157), worst
``u_membuf/u_fill_track/fill_addr_n[8][15]`` to
``u_membuf/u_axi_master/araddr_n[15]``; output hold in shift passes
(-27.0 ps at 111 endpoints before). The head ports' items (rows starting
with ``tool:``) read as before: hold -456.7 ps at ``h3_rwd_data[57]``
(3,584 endpoints), output setup -556.2 ps from ``u_port4/scan_out[1]``
to ``scan_out[17]`` (2,865).

Electrical: 7,462 slew pins at SS, 1,577 at TT and 1,096 at FF; the worst
is the path above (1.444 ns); no test-mode or clock-multiplexer net is
among them. 84 outputs over their capacitance limit at SS (worst
139.4 fF at ``u_core/u_rsp_path/_2232_/Y`` against 92.16 fF).

IR drop: 2.94% on VDD (20.6 mV at ``clkbuf_leaf_1066_cclk_root``, 372.1,
333.5 um) and 2.82% on VSS (19.7 mV at ``wire18604``, 355.3, 362.9 um),
both among the membuf's register files, against 2.25%. The trial of the
same grid on the older placement and tree read 2.82% and 2.56%; this
run's worst nodes are a clock leaf buffer and a wire buffer among the
register files, which the earlier database did not have there. The
lighter grid was taken for routing (81 against 400 overflows in the trial,
no router violation here), at this cost in drop.

DRC passes on its sampled windows and LVS on every item but the pending
one: the register files' lighter grid and the clean route removed the
shorts. The pending row ``msc_top:lvs`` is removed, and ``msc_top:routing``
now stands only for the routing check that has not ended.

5. Own checks
=============

* Scan shift through all 40 chains (91,491 scan flops) passes on the
  sign-off netlist (``make scan-shift-top``).
* Targets on the routed database (``make targets-msc_top``): hold buffers
  1.65% of the area (3,586 cells, 365.9 um2), SLVT 21.5% of cells (28,485
  of 132,600), utilization 54.6% placed (55.4% routed), widest channel
  10.86 um: all pass.
* Clocks in func (``make targets-clocks``, the check of 3367a4e, extracted
  at SS): cclk reaches the top's sinks at 530.2 to 764.7 ps (mean 602.0,
  skew 234.5 ps; 504.2 to 702.6 ps and 198.4 ps in run
  ``top_edge_919a288``) and the partitions' registers at 803.6 to
  930.2 ps (mean 867.2, skew 126.6 ps against 173.4 ps); mclk skew
  118.1 ps (107.7), pclk 42.3 ps; hclk0-7 598.6 ps mean, 64.3 ps across
  the heads: pass. Every other clock fails its insertion or skew.
* Clocks in shift (same): tclk reaches the partitions' registers at 879.4
  to 1,033.1 ps (skew 153.7 ps across them, against 586.9 ps before the
  trim) and the top's at 542.5 to 778.0 ps (skew 235.5 ps against
  336.2 ps): fail.
* IR split (``make targets-ir``): top 2.94% and partition 0.206%, 3.146%
  summed against 3%: fail.
* Flat timing (``make flat-timing`` with the partition of run
  ``port_signoff_32ef391``): func SS cclk -962.8 ps setup (-1,225.8 ps
  in run ``top_edge_919a288``) and -13.6 ps hold, hclk0-7 -57.0 to
  -62.0 ps setup and +24.5 ps hold, mclk -260.5 ps, pclk -67.1 ps
  (-180.6); func FF cclk -503.2 ps setup (-697.5) and -43.8 ps hold
  (-31.8); shift SS tclk +48.3 ps setup (-200.4) and -223.6 ps hold
  (-265.0; the head inputs h0_ndr_ready and h4_bisnp_ready into the
  heads' registers), shift FF +151.3 ps setup and -196.7 ps hold: fail.

6. ECO stage
============

The ECO stage (``5_6_eco``, flow of e20e366) ran twice on routed
databases in this session and was stopped both times in its incremental
global route, which works on one thread:

* On run ``top_edge_919a288`` (6 threads): extraction 118 s; before the
  repairs cclk read -475.8 ps at SS (TNS -648.6 ns, 4,588 endpoints), as
  in that run's sign-off. repair_design (test_mode and scan_en lifted)
  found 3,419 slew and 4 capacitance violations and inserted 1,815
  buffers and resized 2,045 cells in 53 s (cclk -421.9 ps after it). One
  setup pass over a tenth of the failing endpoints (1,408 s) gave
  -330.4 ps (TNS -327.9 ns, 3,417 endpoints), mclk -136.6 ps, pclk
  -60.7 ps; hold repair put in 217 buffers (55 s; FF -6.5 ps left).
  4,686 cells were added or resized; 9,937 nets on them and 61 nets named
  in the router's violation report lost their wires. A first attempt with
  five setup passes had reached -292.7 ps after 70 minutes and was
  stopped. The incremental global route ran 40 minutes at the default 50
  rounds without -allow_congestion (which would have stopped on the
  stage's 400 overflows), and 38 minutes with the stage's settings
  (e20e366), both in its maze router, and was stopped.
* On this run's routed database (6 threads): before the repairs cclk read
  -573.8 ps at SS (TNS -761.3 ns, 5,162 endpoints), hold -9.6 ps at SS
  and -49.5 ps at FF; after repair_design, one setup pass (1,110 s) and
  hold repair (25 s) -387.9 ps (TNS -371.3 ns), mclk -125.3 ps, pclk
  -67.1 ps, hold FF -5.2 ps; 4,323 cells added or resized, 9,250 nets to
  route again. The incremental global route had run 23 minutes when it
  was stopped to leave the memory to sign-off.

Both runs' stage figures rest on the flow's own extraction, which read the
same worst setup slack as sign-off's on run ``top_edge_919a288``
(-475.8 ps). The next session routes the ECO's nets with the detailed
router alone or with a global route of a few rounds.

7. Next
=======

* ECO: route the ECO stage's changes with a global route of few rounds
  on more threads, or with the detailed router alone on guides of the
  changed nets; then sign off the ECO database of this run, whose
  repairs read cclk -387.9 ps and buffer the long wires.
* Clocks: the top's cclk tree has ten to eleven buffer levels of about
  30 ps each below the multiplexer; 350 ps needs a shallower tree
  (larger clusters, stronger buffers on the trunk) or a clock mesh.
* IR drop, size, D7 and the partition mutant survivors as in the
  open items.
