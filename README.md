# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed top](runs/msc_top_place.png)

The picture shows the placed top (`make top-pictures`): partitions in grey, SRAMs in blue, standard cells in green
and the feed-through stages in red. The routed partition is in `runs/msc_port_route.png`.

**Status: not signed off.** Both levels are routed and written to GDS. The partition was signed off in full and
passes 23 of its 25 applicable checks: gatesim stops from an all-ones start at an assertion in the top's RTL, and
hold in shift misses by 1.1 ps at three endpoints. The top is routed with two detailed-routing iterations and
carries 17,911 routing violations, its clock trees miss their insertion targets, and `cclk` misses setup. Its GDS
(run `top_droute_1iter`, with the routed partition merged and the SRAM cells empty) was written at the end of this
pass, and its full sign-off run has not been made.

## RTL freeze

The RTL is frozen at commit 881a7cd (the dual-clock FIFO fix on top of the `cclk` logic changes). The areas and
outlines of that RTL are given in the following table.

| Level | Synthesized | Placed | Outline (die) | Core | Utilization |
|---|---|---|---|---|---|
| `msc_port` | 26,642 cells, 3,953 um2 | 27,913 cells, 4,718 um2 | 118.962 x 74.000 um | 114.642 x 71.820 um | 58% target, 57% placed |
| `msc_top` | 100,460 cells, 15,965 um2 with scan flops | 121,519 cells, 19,951 um2 | 581.0 x 388.8 um | 576.7 x 384.5 um | 53% target, 53.0% |

The partition's outline follows from its synthesized area at 58%, the top's from the top's own area, the SRAMs and
eight partitions at 53% in a 3:2 outline. Only the RTL changes that a sign-off run calls for may follow.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. Runs are
recorded in `runs/runs.csv`, with records in `runs/*.rst`. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, both levels | every run passes | 12 of 12 at `msc_top` and `msc_port` | `port_final_f5edf11` sign-off (bench), CI |
| Hit throughput (`bench_hit_lines_per_cycle`) | at least 1.0 | 1.000 | same, `test=workload` |
| Random-bank throughput | for information | 0.91 | same, `test=random_bank,seed=2` |
| Hit latency | at most 8 cycles | 6.5 cycles | `make targets-latency` on 881a7cd |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, control 19 of 20 (survivors 27 and 91) | `make ci` on the RTL of 881a7cd |
| Mutants, partition | 85% of 30, 70% of 20 control | 29 of 30, control 15 of 20 (survivors 31, 92, 93, 98, 106, 109) | `port_final_f5edf11` |
| Coverage | 90% of lines and branches | partition 99.8% lines, 99.1% branches; top 99.6% and 99.3% | `port_final_f5edf11`; top on 1c5e54a |
| Gate-level bench, partition | every run passes | 0 of 24 items: all 36 runs from random starts pass, all 12 from all ones stop at the miss table's assertion | `port_final_f5edf11` |
| Gate-level bench, top | every run passes | not judged: the top's full sign-off run has not been made | none |
| Control outputs after reset (own) | none unknown | 158 outputs known after every reset | `make reset-x` on 881a7cd |
| Scan shift (own) | every chain shifts | partition: 4 chains, 8,319 flops, each exactly its length; top: not run | `make scan-shift-port` on `port_final_f5edf11` |
| Partition cells | about 25,000 | 26,642 synthesized, 31,332 final | `port_final_f5edf11` |
| Top cells of its own | about 19,000 (sign-off size bar 57,000) | 100,460 synthesized | `top_place_rtl_final` |
| Partition setup, SS | not negative | +18.7 ps (func) | `port_final_f5edf11` sign-off |
| Partition hold, SS and FF, both modes | not negative | -1.1 ps (shift, FF, 3 endpoints); func FF +7.9 ps | `port_final_f5edf11` sign-off |
| Top setup at SS, placed | within about 5% of each period | `cclk` -99.4 ps (21 endpoints), `mclk` +101.4 ps, `pclk` +403.3 ps, `hclk0-7` +241.8 ps | `top_place_cb25548` |
| Top setup at SS, routed | not negative | `cclk` -425.3 ps at global route; head ports -633.8 ps (setup) and -512.9 ps (hold) | `top_groute` (RTL 376d773) |
| Insertion delay | `cclk` 350 ps at the top, 595 ps into partitions; `hclk` 595 ps | partition alone: `hclk` 284 ps, `cclk` 298 ps, `tclk` 354 ps (SS means); top: `cclk` 665 to 877 ps at its sinks, 711 ps mean into partitions, `hclk` 611 to 633 ps | `port_final_f5edf11`; `top_repair_func` |
| Skew | 80 ps within a domain, 100 ps across | partition 43.5 ps; top `cclk` 211.5 ps | same |
| Hold buffers | under 8% per partition, 10% at the top | 4.41% (2,222 cells); top 3.56% (7,741 cells) | `make targets-msc_port` on `port_final_f5edf11`; `top_repair_shift` |
| SLVT share | at most 28% of cells | partition 0.2%; top 21.1% | same |
| Utilization | 58% partition, 53% top | 57% placed (62.9% final); top 53.0% | `port_final_f5edf11`; `top_place_rtl_final` |
| Channels between partitions | at most 12 um | 10.80 um | `top_place_rtl_final` |
| Static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.19%; top not judged | `port_final_f5edf11` |
| Power, workload | for information | partition 4.55 mW | `port_final_f5edf11` |
| Routing | no violations | partition 0; top 17,911 after two iterations on a global route with 5,458 overflow | `port_final_f5edf11`; `top_droute_1iter` |
| DRC, LVS | clean | partition clean; top not judged, and it carries the routing violations above | `port_final_f5edf11` |
| Flat timing across the hierarchy (own) | not negative | not run: the top's sign-off extraction has not been made | none |

## What is closed and what is open

Closed:

- Interface specification, plan, review table, integration notes and protocol-model record in `doc/`.
- Two Murphi models (`make model`) with no error found, and three broken variants each caught. A fourth variant,
  without the R1 grant count, is not caught by the pipeline model, so R1 rests on `test=full`.
- RTL of every unit of both levels, a self-checking testbench with a reference model, 12 runs at both levels, and
  mutants and coverage above their bars at both levels.
- The partition from RTL to GDS with clock trees, scan chains, repair, routing, two ECO stages, fill and views per
  corner, signed off in full with two misses.
- The top from RTL to a routed database and GDS (dirty), and the project's own checks on the partition.

Open, each in `signoff/pending` where `signoff` judges it:

- The routed top is a first pass on older RTL (376d773, with the partition of 629c30d). The `cclk` logic changes
  (cb25548) and the dual-clock FIFO fix (881a7cd) were placed and signed off at the partition, not routed at the top.
- Top timing: placed `cclk` misses by 99.4 ps on the current RTL, in wires from `u_rsp_path` and `u_bi_engine` to the
  west partitions, over the 62 ps of about 5% (`msc_top:slack`).
- Top head ports: their registers are inside the partitions, where the top's port reference cannot see them, so the
  budgets count from the ideal edge and miss by the partition's `hclk` latency. The budgets must be referenced to
  the partition's sinks, or the top must add no `hclk` delay (`msc_top:slack`).
- Top clock trees: `cclk` reaches the top's sinks at 795 ps mean with 211.5 ps of skew, against 350 ps and 80 ps,
  because the clock ports stand at the south edge and the clock multiplexers in the middle of the die
  (`msc_top:clocks`).
- Top routing: one detailed-routing pass of two iterations left 17,911 violations (`msc_top:routing`, `msc_top:drc`).
- Top size: 100,460 cells of its own against the bar of 57,000 (`msc_top:size`).
- Partition gate-level bench: the miss table's one-match assertion fires from an all-ones start before the reset
  synchronizer's output falls, and must wait for a reset to have been seen (`msc_port:gatesim`).
- Partition hold: shift at FF misses by 1.1 ps at three endpoints behind the input `c_rsp_tag[10]`
  (`msc_port:slack`).
- The top's full sign-off run, and the own checks that need its extraction (flat timing, the top's scan shift and
  its insertion and skew figures), have not been run.
- Six partition mutants survive (31, 92, 93, 98, 106, 109). None can be caught from the ports as the interface
  specification stands: each changes a payload while its valid is low, a delay that the specification does not
  bound, or a state that the top hides.
- Design-review finding D7 (RwD head-of-line blocking between two heads) has no fix yet.
- The interface specification says resets are asserted asynchronously, but the reset synchronizers sample the
  assertion, which is seen two edges late.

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

The build goes to `build/`. Figures in this file come from the runs they name. The partition's are from commit 881a7cd with the flow of f5edf11, the placed top's from cb25548 and e67b4f6, and the routed top's from 376d773.
