# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed top](runs/msc_top_place.png)

The picture shows the placed top of run `top_place_launch` (`make top-pictures`, 4 threads): partitions in grey, SRAMs
in blue, standard cells in green and the feed-through stages in red. The routed top is in
`runs/msc_top_route.png` (M2 to M7; run `top_trees_a803705`), the routed partition in `runs/msc_port_route.png`.

**Status: the partition is signed off; the top is routed and fails the sign-off checks that have ended on it.**
`msc_port` passes its full sign-off run (SIGNOFF PASS, 26 checks passed with signoff 1.6d) on the current RTL of
32ef391 (run `port_signoff_32ef391`). The top on the same RTL was routed to GDS four times. The latest, run
`top_trees_a803705` (records in `runs/msc_top_trees_a803705.rst`), holds the clock multiplexers at their ports while
the trees are built, builds no tree behind a clock-gate copy (4,495 tree buffers against 11,150), trims `tclk` into
the partitions, buffers `test_mode`, and gives the register files a lighter grid: the detailed router left no
violation (76 before) and LVS is clean (17 shorts before). Sign-off of its database (`--only`): placement, grid,
parasitics, power, corners, macros and DRC pass, LVS passes all its items and fails only on the stale pending row (removed);
slack is open (setup func SS -573.8 ps, against -475.8 ps in `top_edge_919a288`, on a data path whose long wires
read 1.44 ns of slew), as are electrical limits (7,462 slew pins at SS, against 8,025; none left on the test-mode
nets) and static IR drop (2.94% on VDD and 2.82% on VSS against 2.25%, with the lighter register-file grid; 2.80% and 2.56% before). An ECO stage on the extracted wires (repair_design, a setup pass, hold, and a
new route of what changed) is now part of the flow; on both routed databases it took cclk from -475.8 to -330.4 ps and
from -573.8 to -387.9 ps in the flow's own timing, but its incremental global route, on one thread, had not ended
after 38 and 23 minutes and was stopped, so no ECO'd database is signed off yet. On run `top_route_32ef391`, the
checks that rest on the per-port timing audits ended (3 h 44 min, `--only`): SDC, constraints and exceptions pass,
clocks is open (port skew and clock slew). Its full run (lock, bench 18 of 18, design, structure, coverage,
equivalence, crossings, gate-level bench 24 of 24, mutants, RTL match, placement, grid, power, macros pass) is in
`runs/msc_top_route_32ef391.rst`. Routing, levels, goals, faults and record have not yet ended on the top in any run
(the routing check was stopped on `top_edge_919a288` when memory ran short, and left out since). The own checks ran
on `top_trees_a803705`: scan shift through all 40 chains and the targets of hold buffers, SLVT share, utilization and
channels pass; flat timing and the clock targets fail. Each miss is in `signoff/pending`. The head ports' budgets
count from the ideal edge in sign-off's view of the top, where the own flat timing stands in.

## RTL freeze

The RTL was frozen at commit 881a7cd (the dual-clock FIFO fix on top of the `cclk` logic changes). Commit 11fdecb
follows with two changes that the top's placed timing called for, each cycle for cycle at the partitions' inputs
whenever a valid is set: the snoop engine registers the partitions' head resets itself, and each partition gets its
own response header register. Commit 52dd56b gave the response tag a register for each partition too; placed, it
made the core's paths into those registers miss by 223.8 ps, and it was reverted in 4d2c547
(`runs/msc_top_tree_gates.rst`). Commit 32ef391 has each port column take its partition's head reset as registered,
so that no partition output reaches the column's logic in less than a cycle (the half-cycle paths below missed by up
to 397.6 ps at global route in run `top_tclk_muxes`; `runs/msc_top_place_launch.rst`). The current RTL is that of
32ef391. The areas and outlines are given in the following table.

| Level | Synthesized | Placed | Outline (die) | Core | Utilization | 58% partition, 53% top | 56.6% placed (63.8% final); top 54.6% placed (55.4% routed) | same |
|---|---|---|---|---|---|
| `msc_port` | 26,642 cells, 3,953 um2 | 27,913 cells, 4,718 um2 | 118.962 x 74.000 um | 114.642 x 71.820 um | 58% target, 57% placed |
| `msc_top` | 103,737 cells, 16,289 um2 with scan flops (run `top_remove_buffers`, RTL of 32ef391) | 119,981 cells, 20,369 um2 (run `top_place_launch`) | 581.9 x 391.0 um | 577.6 x 386.6 um | 53% target, 52.7% |

The partition's outline follows from its synthesized area at 58%, the top's from the top's own area, the SRAMs and
eight partitions at 53% in a 3:2 outline. Only the RTL changes that a sign-off run calls for may follow.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. Runs are
recorded in `runs/runs.csv`, with records in `runs/*.rst`. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, both levels | every run passes | 12 of 12 at `msc_top` and `msc_port` | `signoff run --only lock,design,bench` at both levels on the RTL of 32ef391; CI |
| Hit throughput (`bench_hit_lines_per_cycle`) | at least 1.0 | 1.000 | same, `test=workload` |
| Random-bank throughput | for information | 0.91 | same, `test=random_bank,seed=2` |
| Hit latency | at most 8 cycles | 6.5 cycles | `make targets-latency` on 28cccee |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, control 19 of 20 (survivors 28 and 91) | `signoff run --only mutants` on the RTL of 32ef391 |
| Mutants, partition | 85% of 30, 70% of 20 control | 29 of 30, control 15 of 20 (survivors 31, 92, 93, 98, 106, 109) | `signoff run --only mutants` on the RTL of 32ef391; `port_signoff_11fdecb` |
| Coverage | 90% of lines and branches | partition 99.8% lines, 99.1% branches; top 99.6% and 99.3% | `port_final_f5edf11`; top on 1c5e54a |
| Gate-level bench, partition | every run passes | 24 of 24 items (synthesized and final netlists, three random starts and all ones) | `port_signoff_a5b8b31` |
| Gate-level bench, top | every run passes | 24 of 24 items (synthesized and final netlists) | `top_route_32ef391` sign-off (gatesim) |
| Control outputs after reset (own) | none unknown | 158 outputs known after every reset | `make reset-x` on 28cccee (RTL of 32ef391) |
| Scan shift (own) | every chain shifts | partition: 4 chains, 8,319 flops, each exactly its length; top with partitions: 40 chains, 91,491 scan flops, each exactly its length | `make scan-shift` on `port_signoff_32ef391` and `top_route_32ef391`; `make scan-shift-top` on `top_grid_d95a6bc`, `top_edge_919a288` and `top_trees_a803705` |
| Partition cells | about 25,000 | 26,642 synthesized, 32,029 final | `port_signoff_ed367c4` |
| Top cells of its own | about 19,000 (sign-off size bar 57,000) | 103,737 synthesized; 94,745 as sign-off counts them | `top_route_32ef391` |
| Partition setup, SS | not negative | +25.1 ps (func) | `port_signoff_ed367c4` sign-off |
| Partition hold, SS and FF, both modes | not negative | +5.9 ps (shift, FF); func FF +7.9 ps | `port_signoff_ed367c4` sign-off |
| Top setup at SS, placed | within about 5% of each period | `cclk` -34.8 ps (2.8% of the period; 651 endpoints), `mclk` -23.4 ps (1.9%, one endpoint), `pclk` +404.5 ps, `hclk0-7` at least +52.9 ps | `top_place_launch` (placement stage of e099798 at 6 threads, RTL of 32ef391) |
| Top setup at SS, routed | not negative | sign-off: setup func SS -573.8 ps (5,872 endpoints; the core's P6 data into the write-back buffer's falling-edge registers, through long wires at 1.44 ns of slew), TT -445.4 ps, FF -337.7 ps; hold shift -45.6 ps at SS (16 endpoints), -50.6 ps at TT and -51.9 ps at FF; run `top_edge_919a288` read -475.8 ps at SS; after the func repair (hold only) `cclk` -234.0 ps, and -451.5 ps at global route; the ECO stage's setup pass reached -387.9 ps in the flow's own timing before its route was stopped | `top_trees_a803705` (`--only`); `top_edge_919a288` |
| Insertion delay | `cclk` 350 ps at the top, 595 ps into partitions; `hclk` 595 ps | partition alone: `hclk` 284 ps, `cclk` 298 ps, `tclk` 354 ps (SS means, `port_final_f5edf11`); routed top, extracted at SS: `cclk` 530.2 to 764.7 ps at its sinks (mean 602.0), 867.2 ps mean into the partitions' registers, `hclk0-7` 598.6 ps mean (pass), `mclk` 602.0 ps and `pclk` 608.8 ps means; after the tree, placement parasitics: `cclk` 595.5 to 705.1 ps (mean 640.6), partitions 859.5 ps | `make targets-clocks` on `top_trees_a803705`; its tree stage |
| Skew | 80 ps within a domain, 100 ps across | partition 43.5 ps; routed top: `cclk` 234.5 ps at the top's sinks and 126.6 ps across the partitions, `mclk` 118.1 ps, `pclk` 42.3 ps and `hclk` 64.3 ps across the heads (pass); shift: `tclk` 235.5 ps at the top's sinks and 153.7 ps across the partitions (586.9 ps before the trim, `top_edge_919a288`); after the tree: `cclk` 109.7 ps, `mclk` 94.8 ps. Before 3367a4e the check counted half a period into each falling-edge sink | same |
| Hold buffers | under 8% per partition, 10% at the top | 5.71% (2,919 cells); top 1.65% (3,586 cells, 365.9 um2) routed | `make targets-msc_port` and `make targets-msc_top` on `port_signoff_32ef391` and `top_trees_a803705` (2.58% on `top_edge_919a288`) |
| SLVT share | at most 28% of cells | partition 0.4%; top 21.5% (28,485 of 132,600) | same |
| Utilization | 58% partition, 53% top | 56.6% placed (63.8% final); top 54.6% placed (56.1% routed) | same |
| Channels between partitions | at most 12 um | 10.86 um | `make targets-msc_top` on `top_trees_a803705` |
| Static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.21%; top 2.94% on VDD and 2.82% on VSS with the lighter register-file grid (`top_trees_a803705`), 2.80% and 2.56% with the heavier one (`top_edge_919a288`), 3.62% and 3.06% without one (`top_grid_d95a6bc`), 10.43% and 9.55% with M8 and M9 at 21.6 um (`top_route_32ef391`); worst among the cells between the membuf's register files; own split: top 2.94%, partition 0.21%, 3.15% summed against 3%, fail (3.01% on `top_edge_919a288`) | `top_trees_a803705` and `top_edge_919a288` (`--only`); `make targets-ir` on both |
| Power, workload | for information | partition 4.62 mW; top 277 mW in the IR analysis (an estimate: the SRAM views are typical only) | `port_signoff_11fdecb` |
| Routing | no violations | partition 0; top: the detailed router left 0 after iterations 0 to 10 on a global route with 98 overflow (76 in `top_edge_919a288`); sign-off's routing check has not ended on the top | `port_signoff_ed367c4`; `top_trees_a803705` |
| DRC, LVS | clean | partition clean; top DRC clean on the windows that sign-off samples, LVS clean (7 of 8 items pass; the eighth failed only on the stale pending row, now removed; 17 shorts in `top_edge_919a288`) | `port_signoff_32ef391`; `top_trees_a803705` (`--only`) |
| Flat timing across the hierarchy (own) | not negative | func SS: `cclk` -962.8 ps setup and -13.6 ps hold, `hclk0-7` -57.0 to -62.0 ps setup (scan inputs of the heads' registers) and +24.5 ps hold, `mclk` -260.5 ps, `pclk` -67.1 ps; func FF: `cclk` -503.2 ps setup and -43.8 ps hold; shift: `tclk` setup +48.3 ps at SS and +151.3 ps at FF, hold -223.6 ps at SS (head inputs into the heads' registers) and -196.7 ps at FF | `make flat-timing` on `top_trees_a803705` and `port_signoff_32ef391`; on `top_edge_919a288` func SS read `cclk` -1,225.8 ps and shift hold -265.0 ps |

## What is closed and what is open

Closed:

- Interface specification, plan, review table, integration notes and protocol-model record in `doc/`.
- Two Murphi models (`make model`) with no error found, and three broken variants each caught. A fourth variant,
  without the R1 grant count, is not caught by the pipeline model, so R1 rests on `test=full`.
- RTL of every unit of both levels, a self-checking testbench with a reference model, 12 runs at both levels, and
  mutants and coverage above their bars at both levels.
- The partition from RTL to GDS with clock trees, scan chains, repair, routing, two ECO stages, fill and views per
  corner: SIGNOFF PASS on the current RTL (run `port_signoff_32ef391`), with its own checks (targets, scan shift)
  passing.
- The top on the current RTL (32ef391) from synthesis to a routed database and GDS (dirty, run `top_route_32ef391`),
  with sign-off run on it in full (nine checks had not ended, see the open items) and the own
  checks run on it: scan shift through
  all 40 chains, control outputs after reset, hit latency, hold buffers, SLVT share, utilization and channels pass;
  flat timing and the clock targets fail (below). Records in `runs/msc_top_route_32ef391.rst`.
- The top's gate-level bench (24 of 24) and its RTL match (7 of 7 items) pass on that database.
- The top again to GDS with M8 and M9 four times as dense and ten detailed-routing iterations (run
  `top_grid_d95a6bc`, records in `runs/msc_top_grid_d95a6bc.rst`): IR drop from 10.43% to 3.62%, router violations
  from 1,635 to 457, LVS shorts from 114 to 5; scan shift through all 40 chains passes on its netlist.
- SDC, constraints and exceptions pass sign-off on the top (`--only` on `top_route_32ef391`, 3 h 44 min).
- The top a third time to GDS with the straps off the partitions' edges, the register files on a grid of their own,
  split tie nets and a resistance-aware global route (run `top_edge_919a288`, records in
  `runs/msc_top_edge_919a288.rst`): router violations from 457 to 76, DRC clean on the sampled windows, setup func SS
  from -767.9 to -475.8 ps, IR drop from 3.62% to 2.80%; scan shift through all 40 chains passes on its netlist.
- The top a fourth time to GDS with the clock multiplexers held at their ports, no trees behind clock-gate copies,
  `tclk` trimmed into the partitions, `test_mode` buffered and the lighter register-file grid (run
  `top_trees_a803705`, records in `runs/msc_top_trees_a803705.rst`): no router violation, DRC and LVS clean, hold
  buffers from 2.47% to 1.59% of the area after repair, `tclk` skew across the partitions from 586.9 to 153.7 ps, flat
  func SS setup from -1,225.8 to -962.8 ps; scan shift through all 40 chains passes on its netlist.
- An ECO stage on the routed database (`make top-eco`; extraction, repair_design, one setup pass, hold, and a new
  route of the changed nets and of the nets in the router's violation report). Its repairs ran on two routed
  databases; its route has not yet ended (open items).

Open, each in `signoff/pending` where `signoff` judges it:

- Top timing (`msc_top:slack`): sign-off setup -573.8 ps at func SS (5,872 endpoints), -337.7 ps at FF, and shift
  hold -45.6 ps at SS (16 endpoints) to -51.9 ps at FF (`top_trees_a803705`; -475.8 ps at SS in `top_edge_919a288`).
  The worst paths run through long wires that repair_design buffered on placement estimates (1.44 ns of slew at the
  write-back buffer's inputs). The ECO stage repairs them on the extracted wires (cclk -573.8 to -387.9 ps in its own
  timing), but its incremental global route ran on one thread for 23 and 38 minutes on the two databases without
  ending and was stopped; the next step is to route its nets with few global-route rounds or with the detailed
  router alone. Flat timing gives `cclk` -962.8 ps at SS, and shift hold -223.6 ps at the head inputs.
- Top head ports (`msc_top:slack:hold/func/*`, `msc_top:slack:output_setup/func/*`, rows starting with `tool:`):
  their registers are inside the partitions, which sign-off's port reference (`at_mean_arrival`) leaves out as
  hardened blocks, so the budgets count from the ideal edge and miss by the partition's `hclk` latency (hold
  -456.7 ps at `h3_rwd_data[57]`, unchanged with signoff 1.6d on `top_edge_919a288`). The own flat timing, which
  sees the partitions' registers, stands in: head-port hold +24.5 ps at SS and +7.9 ps at FF, setup -57.4 to
  -62.1 ps at SS (`top_edge_919a288`).
- Top clock trees (`msc_top:clocks`): sign-off's port skew of `cclk` 95.0 ps and of `mclk` 67.0 ps at SS against
  62.5 ps, and clock slew 83.7 ps at 21 clock pins at TT (`top_route_32ef391`); routed and extracted, `cclk` reaches
  the top's sinks at 602.0 ps mean with 234.5 ps of skew and the partitions at 867.2 ps, against 350 and 595 ps and an
  80 ps window; the tree has ten to eleven buffer levels below the multiplexer (`top_trees_a803705`). `tclk` spreads
  153.7 ps across the partitions after the trim. The `hclk` trees pass.
- Top routing (`msc_top:routing`): the detailed router left no violation in `top_trees_a803705`, but sign-off's
  routing check, which reads the routed database in tiles one at a time, has not ended on the top (stopped after 16
  minutes on `top_edge_919a288` when memory ran short, left out of the `--only` runs since).
- Top electrical limits (`msc_top:electrical`): slew over the limit at 7,462 pins at SS (8,025 in
  `top_edge_919a288`), worst 1.44 ns on long data wires; none is left on the test-mode and clock-multiplexer nets;
  84 outputs over their capacitance limit. Electrical repair before routing runs on placement estimates; the ECO
  stage's repair_design found 3,419 slew violations on the extracted wires of `top_edge_919a288` and buffered them in
  53 s, which waits on its route.
- Top static IR drop (`msc_top:ir`): 2.94% on VDD and 2.82% on VSS against the top's 2.25% with the lighter
  register-file grid that the clean route needed (`top_trees_a803705`; 2.80% and 2.56% with the heavier grid of
  `top_edge_919a288`), worst among the cells between the membuf's eight register files. Three grids and two bump plans
  were tried; what is left is the M8 and M9 mesh spreading about 0.1 A into that 60 by 60 um cluster, so the cluster
  needs spreading over the middle band at the floorplan.
- Top sign-off checks not yet ended in any run: routing (above), levels, goals, faults and record; no full run of the top has
  written a report or a row of `runs/signoff.csv`.
- Top size: 94,745 cells as sign-off counts them against the bar of 57,000 (`msc_top:size`).
- Six partition mutants survive (31, 92, 93, 98, 106, 109). None can be caught from the ports as the interface
  specification stands: each changes a payload while its valid is low, a delay that the specification does not
  bound, or a state that the top hides.
- Design-review finding D7 (RwD head-of-line blocking between two heads) has no fix yet.

## Use

The test command that CI runs is `make ci` (through `.ci/run`).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus,
KLayout, and `rumur` (Debian package) for `make model`. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, testbench, mutants and coverage at both levels, the partition flow through placement with its checks, early sign-off of both levels |
| `make port-place`, `make port-timing` | partition synthesis, floorplan, grid and placement, and its timing in both modes |
| `make port-final`, `make port-views`, `make port-signoff` | the partition to GDS, its views one corner a session, and its full sign-off |
| `make top-place`, `make top-final`, `make top-signoff` | the top on the partition's final views, to GDS, and its full sign-off |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each on its bad inputs |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the own checks |
| `make model` | the Murphi protocol models and their broken variants (outside CI) |
| `tb/run.sh` | the testbench alone, with Verilator |

The build goes to `build/`. Figures in this file come from the runs they name; the current RTL is that of 32ef391
(see RTL freeze), and `runs/runs.csv` gives the RTL of each run.
