# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed top](runs/msc_top_place.png)

The picture shows the placed top of run `top_place_launch` (`make top-pictures`, 4 threads): partitions in grey, SRAMs
in blue, standard cells in green and the feed-through stages in red. The routed top of run `top_grid_d95a6bc` is in
`runs/msc_top_route.png` (M2 to M7), the routed partition in `runs/msc_port_route.png`.

**Status: the partition is signed off; the top is routed and fails the sign-off checks that have ended on it.**
`msc_port` passes its full sign-off run (SIGNOFF PASS, 26 checks passed with signoff 1.6d) on the current RTL of
32ef391 (run `port_signoff_32ef391`). The top on the same RTL was routed to GDS twice. Run `top_grid_d95a6bc` (records
in `runs/msc_top_grid_d95a6bc.rst`) repeats the placement, tree and repair of run `top_route_32ef391` to the cell,
with M8 and M9 straps four times as dense and detailed routing run to iteration 10: 457 router violations are left,
all at the west edge of the east partitions, where the top's M5 straps run 0.15 um from the edge. Sign-off of its
database (`--only`): placement, grid, parasitics, power and corners pass; slack (setup func SS -767.9 ps), electrical
limits (1,154 loads on one tie-low net) and LVS (5 shorts, against 114) are open; static IR drop fails at 3.62% on VDD
and 3.06% on VSS against 2.25% (10.43% and 9.55% before), at the membuf's register-file macros. DRC is open with 24
markers in 3 rules on the sampled windows, all on M6 at that edge (83 in 12 rules before). On run `top_route_32ef391`,
the checks that rest on the per-port timing audits ended for the first time (3 h 44 min, `--only`): SDC, constraints
and exceptions pass, clocks is open (port skew and clock slew). Its full run (lock, bench 18 of 18, design, structure,
coverage, equivalence, crossings, gate-level bench 24 of 24, mutants, RTL match, placement, grid, power, macros pass)
is in `runs/msc_top_route_32ef391.rst`. Routing, levels, goals, faults and record have not yet ended on the top in any
run. The own checks ran on `top_route_32ef391` (scan shift through all 40 chains, control outputs after reset, hit
latency and the targets of hold buffers, SLVT share, utilization and channels pass; flat timing fails), and scan
shift, those targets and flat timing in func again on `top_grid_d95a6bc`, with the same outcome. Each miss is in
`signoff/pending`. The head ports' budgets count from the ideal edge in sign-off's view of the top, where the own flat
timing stands in.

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

| Level | Synthesized | Placed | Outline (die) | Core | Utilization |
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
| Scan shift (own) | every chain shifts | partition: 4 chains, 8,319 flops, each exactly its length; top with partitions: 40 chains, 91,491 scan flops, each exactly its length | `make scan-shift` on `port_signoff_32ef391` and `top_route_32ef391`; `make scan-shift-top` on `top_grid_d95a6bc` |
| Partition cells | about 25,000 | 26,642 synthesized, 32,029 final | `port_signoff_ed367c4` |
| Top cells of its own | about 19,000 (sign-off size bar 57,000) | 103,737 synthesized; 94,745 as sign-off counts them | `top_route_32ef391` |
| Partition setup, SS | not negative | +25.1 ps (func) | `port_signoff_ed367c4` sign-off |
| Partition hold, SS and FF, both modes | not negative | +5.9 ps (shift, FF); func FF +7.9 ps | `port_signoff_ed367c4` sign-off |
| Top setup at SS, placed | within about 5% of each period | `cclk` -34.8 ps (2.8% of the period; 651 endpoints), `mclk` -23.4 ps (1.9%, one endpoint), `pclk` +404.5 ps, `hclk0-7` at least +52.9 ps | `top_place_launch` (placement stage of e099798 at 6 threads, RTL of 32ef391) |
| Top setup at SS, routed | not negative | sign-off: setup func SS -767.9 ps (6,427 endpoints; the core's P6 data into the write-back buffer's falling-edge registers), TT -618.8 ps, FF -491.2 ps; hold shift -28.8 ps at SS (13 endpoints) and -29.2 ps at TT; the same placement and repair read -663.6 ps at SS in `top_route_32ef391`; after the func repair (hold only) `cclk` -246.1 ps, `mclk` -253.5 ps, and -778.8 ps at global route (placement and global-route parasitics) | `top_grid_d95a6bc` (`--only`); `top_route_32ef391` |
| Insertion delay | `cclk` 350 ps at the top, 595 ps into partitions; `hclk` 595 ps | partition alone: `hclk` 284 ps, `cclk` 298 ps, `tclk` 354 ps (SS means, `port_final_f5edf11`); routed top, extracted at SS: `cclk` 550.0 to 1,413.2 ps at its sinks (mean 791.1), 920.3 ps mean into the partitions' registers, `hclk0-7` 599.2 ps mean (pass), `mclk` 709.3 ps and `pclk` 670.4 ps means; after the tree, placement parasitics: `cclk` 591.5 to 731.2 ps (mean 656.4), partitions 898.0 ps | `make targets-clocks` on `top_route_32ef391`; tree stage of `top_place_launch` |
| Skew | 80 ps within a domain, 100 ps across | partition 43.5 ps; routed top: `cclk` 863.2 ps at the top's sinks and 135.4 ps across the partitions, `mclk` 724.6 ps, `tclk` 5,344.3 ps at the top's sinks and 659.0 ps across the partitions in shift (nets among the routing violations reach several nanoseconds), `pclk` 61.9 ps and `hclk` 64.4 ps across the heads (pass); after the tree: `cclk` 139.7 ps, `mclk` 113.6 ps | same |
| Hold buffers | under 8% per partition, 10% at the top | 5.71% (2,919 cells); top 2.59% (6,045 cells, 614.3 um2) routed | `make targets-msc_port` and `make targets-msc_top` on `port_signoff_32ef391` and `top_route_32ef391`, the top's figures the same on `top_grid_d95a6bc` |
| SLVT share | at most 28% of cells | partition 0.4%; top 20.4% (28,517 of 139,542) | same |
| Utilization | 58% partition, 53% top | 56.6% placed (63.8% final); top 54.6% placed (56.0% routed) | same |
| Channels between partitions | at most 12 um | 10.86 um | `make targets-msc_top` on `top_route_32ef391` |
| Static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.21%; top 3.62% on VDD and 3.06% on VSS with M8 and M9 at 5.44 um (10.43% and 9.55% at 21.6 um in `top_route_32ef391`), worst at the membuf's register-file macros, median VSS node 0.23%; own split: top 3.62%, partition 0.21%, 3.83% summed against 3%, fail | `top_grid_d95a6bc` (`--only`); `make targets-ir` on that run |
| Power, workload | for information | partition 4.62 mW; top 277 mW in the IR analysis (an estimate: the SRAM views are typical only) | `port_signoff_11fdecb` |
| Routing | no violations | partition 0; top 457 after detailed-route iterations 0 to 10 on a global route with 66 overflow, all at the west edge of the east partitions (1,635 after iteration 3 in `top_route_32ef391`) | `port_signoff_ed367c4`; `top_grid_d95a6bc` |
| DRC, LVS | clean | partition clean; top DRC 24 markers in 3 judged rules (M6 bends and spacing at the east partitions' edge) on 472 of the die's 2,360 windows, which sign-off samples (83 in 12 rules in `top_route_32ef391`); top LVS 5 shorts between nets (114 before) | `port_signoff_32ef391`; `top_grid_d95a6bc` (`--only`) |
| Flat timing across the hierarchy (own) | not negative | func SS: `cclk` -1,121.3 ps setup (a 151.7 fF net from `u_core/u_rsp_path` into partition 7, 1,675 ps in one stage) and -52.4 ps hold, `hclk0-7` -57.5 to -62.4 ps setup and +24.5 ps hold, `mclk` -247.7 ps, `pclk` -227.2 ps; func FF: `cclk` -732.2 ps setup and -58.3 ps hold, `mclk` and `pclk` hold +1.3 and +2.5 ps, `hclk0-7` hold +7.9 ps; shift: `tclk` hold -349.5 ps at SS and -313.9 ps at FF (a head input into partition 4, whose `tclk` registers sit at 1,177 ps against the port reference's 640 ps), setup +24.5 ps at SS | `make flat-timing` on `top_route_32ef391` and `port_signoff_32ef391`; func on `top_grid_d95a6bc`: `cclk` -1,163.7 ps setup and -61.8 ps hold at SS, -663.2 ps and -69.0 ps at FF, `mclk` -451.2 ps setup at SS and -1.2 ps hold at FF, `hclk0-7` -57.8 to -62.4 ps setup and +24.5 ps hold at SS |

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

Open, each in `signoff/pending` where `signoff` judges it:

- Top timing (`msc_top:slack`): sign-off setup -767.9 ps at func SS (6,427 endpoints), -491.2 ps at FF, and shift
  hold -27.5 to -29.2 ps (`top_grid_d95a6bc`; -663.6 ps on the same placement in `top_route_32ef391`). The placed top
  was within 5% on every clock (`top_place_launch`: `cclk` -34.8 ps); after the tree the func stage repairs hold
  only (`cclk` -246.1 ps after it, -778.8 ps at global route), because setup repair and hold repair together did
  not end within an hour in either order. Flat timing gives `cclk` -1,163.7 ps at SS, and shift hold -349.5 ps at
  the head inputs (`top_route_32ef391`), whose partitions' `tclk` registers sit 537 ps after the port reference.
- Top head ports (`msc_top:slack:hold/func/*`, `msc_top:slack:output_setup/func/*`, rows starting with `tool:`):
  their registers are inside the partitions, which sign-off's port reference (`at_mean_arrival`) leaves out as
  hardened blocks, so the budgets count from the ideal edge and miss by the partition's `hclk` latency (hold
  -458.4 ps at `h3_rwd_data[57]`, unchanged with signoff 1.6d on `top_grid_d95a6bc`). The own flat timing, which
  sees the partitions' registers, stands in: head-port hold +24.5 ps at SS and +7.9 ps at FF, setup -57.8 to
  -62.4 ps at SS.
- Top clock trees (`msc_top:clocks`): sign-off's port skew of `cclk` 95.0 ps and of `mclk` 67.0 ps at SS against
  62.5 ps, and clock slew 83.7 ps at 21 clock pins at TT (`top_route_32ef391`); routed and extracted, `cclk` reaches
  the top's sinks at 791.1 ps mean with 863.2 ps of skew; after the tree, `cclk` stood at 656.4 ps mean with
  139.7 ps of skew against 350 ps and 80 ps. The `hclk` trees pass.
- Top routing, DRC and LVS (`msc_top:routing`, `msc_top:drc`, `msc_top:lvs`): 457 router violations, 24 DRC
  markers and 5 LVS shorts, all at the west edge of the east partitions, where the top's M5 straps run 0.15 um
  (VDD) and 0.34 um (VSS) from the edge (1.16 um and more on the west side). The next grid keeps its M5 and M6
  straps about 1 um off every partition edge.
- Top electrical limits (`msc_top:electrical`): slew over the limit at 11,545 pins, 1,230 of them over 1 ns, most
  behind one tie-low cell that synthesis shares among 1,154 loads; the next pass splits tie nets after placement.
- Top static IR drop (`msc_top:ir`): 3.62% on VDD and 3.06% on VSS against the top's 2.25%, all of it over 2% at
  the membuf's eight register-file macros, which sign-off's power gives 6.46 mW each (about 16 W/mm2 over the
  cluster); the next grid needs M5 to M7 straps at half pitch over them, or the macros spread apart.
- Top sign-off checks not yet ended in any run: routing (checked in tiles, one at a time), levels, goals, faults and
  record; no full run of the top has written a report or a row of `runs/signoff.csv`.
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
