# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed port partition](runs/msc_port_place.png)

The picture shows the placed port partition (`make port-picture`): gated flops in green, other flops in blue, clock
gates in red, logic in grey, buffers in orange.

**Status: not signed off.** The RTL is complete and passes its testbench at both levels. The partition is placed at
800 MHz with positive slack. The top is placed but misses `cclk` by about 1.45 ns, and neither level has a clock tree,
routing or GDS yet.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. Runs are
recorded in `runs/runs.csv`. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, both levels | every run passes | 12 of 12 pass at `msc_top` and `msc_port`, 12.2 s of run time | `signoff run ... --only lock,design,bench`, commit 68ccd04 |
| Hit throughput (`bench_hit_lines_per_cycle`) | at least 1.0 | 1.000 | same, `test=workload` |
| Random-bank throughput | for information | 0.916 | same, `test=random_bank,seed=2` |
| Mutants, top | 85% of 30, 70% of 20 control | 30 of 30, control 19 of 20 | `signoff run signoff/msc_top.toml --only mutants`, commit 68ccd04 |
| Mutants, partition | 85% of 30, 70% of 20 control | 26 of 30, control 15 of 20 | `signoff run signoff/msc_port.toml --only mutants`, commit 68ccd04 |
| Top trial global route | no overflow | 22,221 overflow after 3 rounds (M4 8,848, M2 6,495) | `top_place`, runs/msc_top_place.rst |
| Partition cells | about 25,000 | 26,586 synthesized, 27,913 placed (`WDATA_DEPTH` 4) | `port_place_depth4`, runs.csv |
| Top cells of its own | about 19,000 (sign-off size check 57,000) | 119,077 synthesized, 139,238 placed | `top_place_head`, runs.csv |
| Partition setup at SS, placed | within about 5% of each period | `hclk` +171.8 ps, `cclk` +11.7 ps, `tclk` +893.7 ps | `port_place_depth4`, runs.csv |
| Top setup at SS, placed | within about 5% of each period | `cclk` -1,448.0 ps, `mclk` +5.9 ps, `pclk` +367.1 ps, `hclk0-7` +241.9 ps or more | `top_place_head`, runs.csv |
| Partition utilization | 58% | 57% placed (die 119.3 x 74.0 um) | `port_place_depth4`, runs.csv |
| Top utilization | 53% | 52.9% (die 586.7 x 393.1 um) | `top_place_head`, runs.csv |
| SLVT share | at most 28% of cells | 0.1% (partition) | `port_place_depth4`, runs.csv |
| Partition core pins on the inner edge | one a track at most | 1,452 pins on 2,625 tracks (55.3%) | `port_place_depth4`, runs.csv |
| Hold, insertion delay, skew, hold buffers | see the plan | not measured: no clock tree yet | none |
| Static IR drop | 0.75% partition, 2.25% top | not measured | none |
| Routing, DRC, LVS, GDS | clean | not built | none |

## What is closed and what is open

Closed:

- Interface specification, plan, review table, integration notes and protocol-model record in `doc/`.
- Two Murphi models (`make model`) with no error found, and three broken variants each caught. A fourth variant,
  without the R1 grant count, is not caught by the pipeline model, so R1 rests on `test=full`.
- RTL of every unit of both levels, a self-checking testbench with a reference model, 12 runs in about 12 s, and mutants at both levels above their bars.
- Constraints for `func` and `shift` at both levels, the flow through placement at both levels, and the floorplan
  check with its failing cases.

Open, each in `signoff/pending` where `signoff` judges it:

- Top timing: the arbiter's P1 path is about 16 logic levels plus long wires across a 587 um die. The RTL must be
  restructured (eligibility a cycle ahead).
- Top size: 119,077 cells of its own, over the sign-off size bar of 57,000 (1.5 times the locked 38,000).
- Four mutants of the partition and one control mutant of the top survive and need better tests.
- Design-review finding D7 (RwD head-of-line blocking between two heads) has no fix yet.
- Clock trees, routing, GDS, sign-off in full, the hold-buffer report, scan-shift simulation, four-state reset
  simulation and flat timing: not started.

## Use

The test command that CI runs is `make ci` (through `.ci/run`).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus,
KLayout, and `rumur` (Debian package) for `make model`. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, testbench and mutants at both levels, the partition flow through placement with its checks, early sign-off of both levels |
| `make port-place`, `make port-timing` | partition synthesis, floorplan, grid and placement, and its timing in both modes |
| `make top-place` | partition views, top synthesis, floorplan, grid and placement |
| `make model` | the Murphi protocol models and their broken variants (outside CI) |
| `tb/run.sh` | the testbench alone, with Verilator |

The build goes to `build/`. Figures in this file come from the runs they name, made on commits d5d5574 to 68ccd04; the top's trial global route and pictures are from run `top_place` on the RTL before the BIConflict change.
