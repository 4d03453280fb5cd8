# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed top](runs/msc_top_place.png)

The picture shows the placed top (`make top-pictures`): partitions in grey, SRAMs in blue, standard cells in green
and the feed-through stages in red. The routed partition is in `runs/msc_port_route.png`.

**Status: the partition is signed off; the top is not.** `msc_port` passes its full sign-off run (SIGNOFF PASS,
26 checks, run `port_signoff_ed367c4`). The top was rebuilt on the frozen RTL and the signed-off partition, routed with
two detailed-routing iterations (21,498 violations left) and written to GDS, and its full sign-off run
(`top_final_rtl_frozen`) was made: it fails on routing, DRC, slack, clock insertion, electrical limits, the RTL
match, one gate-level start and size, each listed in `signoff/pending`. Its clock trees miss their insertion
targets, and the head ports' budgets count from the ideal edge at the top (see below).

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
| Testbench, both levels | every run passes | 12 of 12 at `msc_top` and `msc_port` | `port_signoff_ed367c4` sign-off (bench), CI |
| Hit throughput (`bench_hit_lines_per_cycle`) | at least 1.0 | 1.000 | same, `test=workload` |
| Random-bank throughput | for information | 0.91 | same, `test=random_bank,seed=2` |
| Hit latency | at most 8 cycles | 6.5 cycles | `make targets-latency` on 881a7cd |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, control 19 of 20 (survivors 27 and 91) | `make ci` on the RTL of 881a7cd |
| Mutants, partition | 85% of 30, 70% of 20 control | 29 of 30, control 15 of 20 (survivors 31, 92, 93, 98, 106, 109) | `port_signoff_ed367c4` |
| Coverage | 90% of lines and branches | partition 99.8% lines, 99.1% branches; top 99.6% and 99.3% | `port_final_f5edf11`; top on 1c5e54a |
| Gate-level bench, partition | every run passes | 24 of 24 items (synthesized and final netlists, three random starts and all ones) | `port_signoff_ed367c4` |
| Gate-level bench, top | every run passes | 23 of 24 items: `test=config,seed=7` fails on the synthesized netlist from one random start | `top_final_rtl_frozen` |
| Control outputs after reset (own) | none unknown | 158 outputs known after every reset | `make reset-x` on 881a7cd |
| Scan shift (own) | every chain shifts | partition: 4 chains, 8,319 flops, each exactly its length; top: not run in this pass | `make scan-shift-port` on `port_signoff_ed367c4` |
| Partition cells | about 25,000 | 26,642 synthesized, 32,029 final | `port_signoff_ed367c4` |
| Top cells of its own | about 19,000 (sign-off size bar 57,000) | 100,667 synthesized; 92,548 as sign-off counts them | `top_final_rtl_frozen` |
| Partition setup, SS | not negative | +25.1 ps (func) | `port_signoff_ed367c4` sign-off |
| Partition hold, SS and FF, both modes | not negative | +5.9 ps (shift, FF); func FF +7.9 ps | `port_signoff_ed367c4` sign-off |
| Top setup at SS, placed | within about 5% of each period | `cclk` -141.0 ps (1,615 endpoints), `mclk` +61.4 ps, `pclk` +404.1 ps, `hclk0-7` at least +50.8 ps | `top_final_rtl_frozen` (placement) |
| Top setup at SS, routed | not negative | sign-off: setup -630.4 ps (func SS), hold -458.4 ps at head inputs; `cclk` -363.5 ps at global route | `top_final_rtl_frozen` |
| Insertion delay | `cclk` 350 ps at the top, 595 ps into partitions; `hclk` 595 ps | partition alone: `hclk` 284 ps, `cclk` 298 ps, `tclk` 354 ps (SS means, `port_final_f5edf11`); top: `cclk` 599 to 823 ps at its sinks (mean 707.5), 935 ps mean into partitions, `hclk` 610 to 614 ps (placement parasitics) | `top_final_rtl_frozen` |
| Skew | 80 ps within a domain, 100 ps across | partition 43.5 ps; top `cclk` 224.1 ps, partitions 78.0 ps across | same |
| Hold buffers | under 8% per partition, 10% at the top | 5.71% (2,919 cells); top 3.28% (7,054 cells, flow figure) | `make targets-msc_port` on `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| SLVT share | at most 28% of cells | partition 0.4%; top 21.1% (run `top_repair_func`, not measured on this run) | same |
| Utilization | 58% partition, 53% top | 56.6% placed (63.8% final); top 52.7% | `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| Channels between partitions | at most 12 um | 10.80 um | `top_place_rtl_final` |
| Static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition: passes; top: see `runs/msc_top_final.rst` | `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| Power, workload | for information | partition 4.62 mW | `port_signoff_ed367c4` |
| Routing | no violations | partition 0; top 21,498 after two iterations on a global route with 8,126 overflow | `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| DRC, LVS | clean | partition clean; top fails DRC on the routing violations (16 of 19 items) | `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| Flat timing across the hierarchy (own) | not negative | not run in this pass: the top's sign-off run ended too late | none |

## What is closed and what is open

Closed:

- Interface specification, plan, review table, integration notes and protocol-model record in `doc/`.
- Two Murphi models (`make model`) with no error found, and three broken variants each caught. A fourth variant,
  without the R1 grant count, is not caught by the pipeline model, so R1 rests on `test=full`.
- RTL of every unit of both levels, a self-checking testbench with a reference model, 12 runs at both levels, and
  mutants and coverage above their bars at both levels.
- The partition from RTL to GDS with clock trees, scan chains, repair, routing, two ECO stages, fill and views per
  corner: SIGNOFF PASS (run `port_signoff_ed367c4`), with its own checks (targets, scan shift) passing.
- The top on the frozen RTL from synthesis to a routed database and GDS (dirty), run through sign-off in full.

Open, each in `signoff/pending` where `signoff` judges it:

- Top timing (`msc_top:slack`): sign-off setup -630.4 ps at func SS; `cclk` misses are logic depth into the tag
  pipe and miss table and wires to the far partitions (-363.5 ps at global route).
- Top head ports (`msc_top:slack`): their registers are inside the partitions, which sign-off's port reference
  (`at_mean_arrival`) leaves out as hardened blocks, so the budgets count from the ideal edge and miss by the
  partition's `hclk` latency (hold -458.4 ps at the head inputs). The own flat timing, which sees the partitions'
  registers, is the check meant to stand in, and has not been run on this pass.
- Top clock trees (`msc_top:clocks`): `cclk` reaches the top's sinks at 707.5 ps mean with 224.1 ps of skew, against
  350 ps and 80 ps; the multiplexer now sits beside the port, and the tree below it is ten buffer levels deep.
- Top routing, DRC and electrical limits (`msc_top:routing`, `msc_top:drc`, `msc_top:electrical`): 21,498
  violations after two detailed-routing iterations on 8,126 global-route overflow, mostly between the tag macros
  and in the east column; broken nets read tens of nanoseconds of slew.
- Top RTL match (`msc_top:rtl`): 2,031 registers differ, with many left unpaired; the top's synthesis does not keep
  register names as the partition's does, which is the likely cause.
- Top gate-level bench (`msc_top:gatesim`): one start of `test=config,seed=7` on the synthesized netlist reads a
  byte that was never written; not yet explained.
- Top size: 92,548 cells as sign-off counts them against the bar of 57,000 (`msc_top:size`).
- The own checks that need the top's extraction (flat timing, the top's scan shift, its insertion and skew) were
  not run in this pass.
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

The build goes to `build/`. Figures in this file come from the runs they name. The partition's are from the RTL of 881a7cd with the ECO stages of ed367c4 (run `port_signoff_ed367c4`), the top's from the same RTL and partition (run `top_final_rtl_frozen`, records in `runs/msc_top_final.rst`).
