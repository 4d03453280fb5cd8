# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed top](runs/msc_top_place.png)

The picture shows the placed top of run `top_place_launch` (`make top-pictures`, 4 threads): partitions in grey, SRAMs
in blue, standard cells in green and the feed-through stages in red. The routed top of run `top_edge_919a288` is in
`runs/msc_top_route.png` (M2 to M7), the routed partition in `runs/msc_port_route.png`.

**Status: the partition is signed off; the top is routed and fails the sign-off checks that have ended on it.**
`msc_port` passes its full sign-off run (SIGNOFF PASS, 26 checks passed with signoff 1.6d) on the current RTL of
32ef391 (run `port_signoff_32ef391`). The top on the same RTL was routed to GDS three times. The latest, run
`top_edge_919a288` (records in `runs/msc_top_edge_919a288.rst`), keeps the top's straps 1 um off the partitions'
edges, gives the register files a grid of their own, splits tie nets after placement and routes globally with
`-resistance_aware`: 76 router violations are left (457 before), none at the partitions' edges. Sign-off of its
database (`--only`): placement, grid, parasitics, power, corners and macros pass, and DRC passes on its sampled
windows (24 markers before); slack is open (setup func SS -475.8 ps, against -767.9 ps), as are electrical limits
(8,025 slew pins at SS, 61 over 1 ns on the test-mode nets), LVS (17 shorts, where the router left its shorts) and
static IR drop (2.80% on VDD and 2.56% on VSS against 2.25%, at the membuf's register files). On run `top_route_32ef391`, the checks that
rest on the per-port timing audits ended (3 h 44 min, `--only`): SDC, constraints and exceptions pass, clocks is open
(port skew and clock slew). Its full run (lock, bench 18 of 18, design, structure, coverage, equivalence, crossings,
gate-level bench 24 of 24, mutants, RTL match, placement, grid, power, macros pass) is in
`runs/msc_top_route_32ef391.rst`. Routing, levels, goals, faults and record have not yet ended on the top in any run
(the routing check was stopped again on `top_edge_919a288` when memory ran short). The own checks ran on
`top_route_32ef391` (scan shift through all 40 chains, control outputs after reset, hit latency and the targets of
hold buffers, SLVT share, utilization and channels pass; flat timing fails), and scan shift, those targets and flat
timing again on `top_edge_919a288`, with the same outcome. Each miss is in `signoff/pending`. The head ports' budgets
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
| Scan shift (own) | every chain shifts | partition: 4 chains, 8,319 flops, each exactly its length; top with partitions: 40 chains, 91,491 scan flops, each exactly its length | `make scan-shift` on `port_signoff_32ef391` and `top_route_32ef391`; `make scan-shift-top` on `top_grid_d95a6bc` and `top_edge_919a288` |
| Partition cells | about 25,000 | 26,642 synthesized, 32,029 final | `port_signoff_ed367c4` |
| Top cells of its own | about 19,000 (sign-off size bar 57,000) | 103,737 synthesized; 94,745 as sign-off counts them | `top_route_32ef391` |
| Partition setup, SS | not negative | +25.1 ps (func) | `port_signoff_ed367c4` sign-off |
| Partition hold, SS and FF, both modes | not negative | +5.9 ps (shift, FF); func FF +7.9 ps | `port_signoff_ed367c4` sign-off |
| Top setup at SS, placed | within about 5% of each period | `cclk` -34.8 ps (2.8% of the period; 651 endpoints), `mclk` -23.4 ps (1.9%, one endpoint), `pclk` +404.5 ps, `hclk0-7` at least +52.9 ps | `top_place_launch` (placement stage of e099798 at 6 threads, RTL of 32ef391) |
| Top setup at SS, routed | not negative | sign-off: setup func SS -475.8 ps (5,361 endpoints; a tag SRAM's read register into the tag pipe's correction register), TT -313.1 ps, FF -239.3 ps; hold shift -28.9 ps at SS (13 endpoints) and -29.4 ps at TT; the same placement and repair with a global route that did not weigh layer resistance read -767.9 ps at SS (`top_grid_d95a6bc`); after the func repair (hold only) `cclk` -252.5 ps, and -354.6 ps at global route | `top_edge_919a288` (`--only`); `top_grid_d95a6bc` |
| Insertion delay | `cclk` 350 ps at the top, 595 ps into partitions; `hclk` 595 ps | partition alone: `hclk` 284 ps, `cclk` 298 ps, `tclk` 354 ps (SS means, `port_final_f5edf11`); routed top, extracted at SS: `cclk` 504.2 to 702.6 ps at its sinks (mean 594.7), 862.9 ps mean into the partitions' registers, `hclk0-7` 598.6 ps mean (pass), `mclk` 573.8 ps and `pclk` 639.2 ps means; after the tree, placement parasitics: `cclk` 591.5 to 731.5 ps (mean 656.5), partitions 898.0 ps | `make targets-clocks` (flat clock check of 3367a4e) on `top_edge_919a288`; its tree stage |
| Skew | 80 ps within a domain, 100 ps across | partition 43.5 ps; routed top: `cclk` 198.4 ps at the top's sinks and 173.4 ps across the partitions, `mclk` 107.7 ps, `pclk` 33.2 ps and `hclk` 64.4 ps across the heads (pass); shift: `tclk` 336.2 ps at the top's sinks and 586.9 ps across the partitions; after the tree: `cclk` 140.0 ps, `mclk` 113.6 ps. Before 3367a4e the check counted half a period into each falling-edge sink (it read 823.4 ps for `cclk` on the same run) | same |
| Hold buffers | under 8% per partition, 10% at the top | 5.71% (2,919 cells); top 2.58% (6,036 cells, 613.3 um2) routed | `make targets-msc_port` and `make targets-msc_top` on `port_signoff_32ef391` and `top_edge_919a288` (2.59% on `top_route_32ef391`) |
| SLVT share | at most 28% of cells | partition 0.4%; top 20.2% (28,648 of 141,589) | same |
| Utilization | 58% partition, 53% top | 56.6% placed (63.8% final); top 54.6% placed (56.1% routed) | same |
| Channels between partitions | at most 12 um | 10.86 um | `make targets-msc_top` on `top_edge_919a288` |
| Static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.21%; top 2.80% on VDD and 2.56% on VSS with the register files on a grid of their own and the bumps in a checkerboard (3.62% and 3.06% in `top_grid_d95a6bc`, 10.43% and 9.55% with M8 and M9 at 21.6 um in `top_route_32ef391`), worst among the cells between the membuf's register files; own split: top 2.80%, partition 0.21%, 3.01% summed against 3%, fail | `top_edge_919a288` (`--only`); `make targets-ir` on that run |
| Power, workload | for information | partition 4.62 mW; top 277 mW in the IR analysis (an estimate: the SRAM views are typical only) | `port_signoff_11fdecb` |
| Routing | no violations | partition 0; top 76 after detailed-route iterations 0 to 10 on a global route with 400 overflow, 37 at the register files' own grid and 37 in one spot north-east of a tag SRAM, none at the partitions' edges (457 there in `top_grid_d95a6bc`) | `port_signoff_ed367c4`; `top_edge_919a288` |
| DRC, LVS | clean | partition clean; top DRC clean on the windows that sign-off samples (24 markers in 3 judged rules in `top_grid_d95a6bc`); top LVS 17 shorts between nets, where the router left its shorts (5 before) | `port_signoff_32ef391`; `top_edge_919a288` (`--only`) |
| Flat timing across the hierarchy (own) | not negative | func SS: `cclk` -1,225.8 ps setup (response data bit 431 into partition 7's response FIFO) and -19.6 ps hold, `hclk0-7` -57.4 to -62.1 ps setup (scan inputs of the heads' registers) and +24.5 ps hold, `mclk` -244.1 ps, `pclk` -180.6 ps; func FF: `cclk` -697.5 ps setup and -31.8 ps hold, `hclk0-7` +146.0 ps setup and +7.9 ps hold, `mclk` and `pclk` hold +7.1 and +3.2 ps; shift: `tclk` setup -200.4 ps at SS (the core reset input `rst_c_n` into partition 4's reset synchronizer) and -87.8 ps at FF, hold -265.0 ps at SS (a head input into partition 4) and -245.0 ps at FF | `make flat-timing` on `top_edge_919a288` and `port_signoff_32ef391`; on `top_route_32ef391` func SS read `cclk` -1,121.3 ps and shift hold -349.5 ps |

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

Open, each in `signoff/pending` where `signoff` judges it:

- Top timing (`msc_top:slack`): sign-off setup -475.8 ps at func SS (5,361 endpoints), -239.3 ps at FF, and shift
  hold -28.9 and -29.4 ps at SS and TT (`top_edge_919a288`; -767.9 ps at SS on the same placement in
  `top_grid_d95a6bc`, whose global route did not weigh layer resistance). The placed top was within 5% on every clock
  (`cclk` -34.7 ps); after the tree the func stage repairs hold only (`cclk` -252.5 ps after it, -354.6 ps at global
  route), because setup repair and hold repair together did not end within an hour in either order. Flat timing gives
  `cclk` -1,225.8 ps at SS, and shift hold -265.0 ps at a head input into partition 4.
- Top head ports (`msc_top:slack:hold/func/*`, `msc_top:slack:output_setup/func/*`, rows starting with `tool:`):
  their registers are inside the partitions, which sign-off's port reference (`at_mean_arrival`) leaves out as
  hardened blocks, so the budgets count from the ideal edge and miss by the partition's `hclk` latency (hold
  -456.7 ps at `h3_rwd_data[57]`, unchanged with signoff 1.6d on `top_edge_919a288`). The own flat timing, which
  sees the partitions' registers, stands in: head-port hold +24.5 ps at SS and +7.9 ps at FF, setup -57.4 to
  -62.1 ps at SS (`top_edge_919a288`).
- Top clock trees (`msc_top:clocks`): sign-off's port skew of `cclk` 95.0 ps and of `mclk` 67.0 ps at SS against
  62.5 ps, and clock slew 83.7 ps at 21 clock pins at TT (`top_route_32ef391`); routed and extracted, `cclk` reaches
  the top's sinks at 791.1 ps mean with 863.2 ps of skew; after the tree, `cclk` stood at 656.4 ps mean with
  139.7 ps of skew against 350 ps and 80 ps. The `hclk` trees pass.
- Top routing and LVS (`msc_top:routing`, `msc_top:lvs`): 76 router violations on a global route with 400 overflow,
  37 on the register files' own M6 straps and cuts and 37 in one spot north-east of a tag SRAM, and 17 LVS shorts
  where the router left its shorts (`top_edge_919a288`). The register files' grid blocks 43% of M5 and 40% of M6 over
  them; the lighter grid of 6b86103 overflowed 81 times on the same placement (trial) and is the next pass's. DRC
  passes on the windows that sign-off samples, so its pending row is gone.
- Top electrical limits (`msc_top:electrical`): slew over the limit at 8,025 pins (11,545 before the tie nets were
  split), 61 of them over 1 ns on the test-mode and clock-multiplexer nets, which no stage buffers; most of the rest
  are near the limit after routing, since electrical repair runs on placement estimates only.
- Top static IR drop (`msc_top:ir`): 2.80% on VDD and 2.56% on VSS against the top's 2.25%, worst among the cells
  between the membuf's eight register files; the local grid now carries their current, and what is left is the M8
  and M9 mesh spreading about 0.1 A into that 60 by 60 um cluster, so the cluster needs spreading over the middle band.
- Top sign-off checks not yet ended in any run: routing (checked in tiles, one at a time; stopped again after 16
  minutes on `top_edge_919a288` when memory ran short), levels, goals, faults and record; no full run of the top has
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
