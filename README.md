# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed top](runs/msc_top_place.png)

The picture shows the placed top of run `top_place_launch` (`make top-pictures`, 4 threads): partitions in grey, SRAMs in blue, standard cells in green
and the feed-through stages in red. Its trial global route (three rounds, `runs/msc_top_congestion.png`) left 1,916
overflow, against 4,224 for run `top_rsp_headers`. The routed partition is in `runs/msc_port_route.png`.

**Status: the partition is signed off; the top is not.** `msc_port` passes its full sign-off run (SIGNOFF PASS,
27 checks with signoff 1.6d) on the current RTL of 11fdecb (run `port_signoff_11fdecb`), and again on 52dd56b,
whose top change was reverted (run `port_signoff_52dd56b`). The top's routed database of
run `top_final_rtl_frozen` has been through sign-off in full and through the own checks: it fails on routing, DRC,
slack, clock insertion, electrical limits and size, each listed in `signoff/pending`. The top was then rebuilt with
register names kept in synthesis (run `top_memwords`) to a routed database after one detailed-routing iteration and
to GDS; its sign-off run covers the netlist checks only (see below). The top was rebuilt again on the RTL of 11fdecb with
clock-gate cloning and balanced multiplexer inputs in the tree stage (runs `top_rsp_headers` and `top_tclk_muxes`,
through global route; records in `runs/msc_top_tree_gates.rst`). On the RTL of 32ef391, with synthesis buffers removed
and the launch registers of the partition inputs placed beside their pins, the placed top is within 5% of each period
on every clock (run `top_place_launch`), and with shift repaired before func and a setup repair after the tree, func
stood at -72.9 ps after its setup repair (run `top_remove_buffers`, which repaired setup before hold; the stage now
repairs hold first, `runs/msc_top_place_launch.rst`). The top's clock trees miss their insertion targets,
and the head ports' budgets count from the ideal edge in sign-off's view of the top, where the own flat timing stands
in.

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
| Hit latency | at most 8 cycles | 6.5 cycles | `make targets-latency` on 881a7cd |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, control 19 of 20 (survivors 28 and 91) | `signoff run --only mutants` on the RTL of 32ef391 |
| Mutants, partition | 85% of 30, 70% of 20 control | 29 of 30, control 15 of 20 (survivors 31, 92, 93, 98, 106, 109) | `signoff run --only mutants` on the RTL of 32ef391; `port_signoff_11fdecb` |
| Coverage | 90% of lines and branches | partition 99.8% lines, 99.1% branches; top 99.6% and 99.3% | `port_final_f5edf11`; top on 1c5e54a |
| Gate-level bench, partition | every run passes | 24 of 24 items (synthesized and final netlists, three random starts and all ones) | `port_signoff_a5b8b31` |
| Gate-level bench, top | every run passes | 24 of 24 items (synthesized and final netlists); the one miss of `top_final_rtl_frozen` was a scoreboard fault, fixed in a5b8b31 | `top_memwords` sign-off (gatesim) |
| Control outputs after reset (own) | none unknown | 158 outputs known after every reset | `make reset-x` on 881a7cd |
| Scan shift (own) | every chain shifts | partition: 4 chains, 8,319 flops, each exactly its length; top with partitions: 40 chains, 91,441 scan flops, each exactly its length | `make scan-shift-port`, `make scan-shift-top` on `port_signoff_ed367c4` and `top_final_rtl_frozen` |
| Partition cells | about 25,000 | 26,642 synthesized, 32,029 final | `port_signoff_ed367c4` |
| Top cells of its own | about 19,000 (sign-off size bar 57,000) | 103,980 synthesized; 94,392 as sign-off counts them | `top_memwords` |
| Partition setup, SS | not negative | +25.1 ps (func) | `port_signoff_ed367c4` sign-off |
| Partition hold, SS and FF, both modes | not negative | +5.9 ps (shift, FF); func FF +7.9 ps | `port_signoff_ed367c4` sign-off |
| Top setup at SS, placed | within about 5% of each period | `cclk` -34.8 ps (2.8% of the period; 651 endpoints), `mclk` -23.4 ps (1.9%, one endpoint), `pclk` +404.5 ps, `hclk0-7` at least +52.9 ps | `top_place_launch` (placement stage of e099798 at 6 threads, RTL of 32ef391) |
| Top setup at SS, routed | not negative | sign-off: setup -630.4 ps (func SS), hold -458.4 ps at head inputs (`top_final_rtl_frozen`); `top_tclk_muxes`: `cclk` -353.5 ps after the tree, -397.6 ps at global route (partition outputs into the port columns, clock-gate enables of the miss table, tag pipe), `mclk` -218.6 ps; RTL of 32ef391: -195.8 ps after the tree and -72.9 ps after its setup repair (func, placement parasitics; no global route yet) | `top_final_rtl_frozen`, `top_tclk_muxes`, `top_remove_buffers` |
| Insertion delay | `cclk` 350 ps at the top, 595 ps into partitions; `hclk` 595 ps | partition alone: `hclk` 284 ps, `cclk` 298 ps, `tclk` 354 ps (SS means, `port_final_f5edf11`); top: `cclk` 579.5 to 719.7 ps at its sinks (mean 655.1), 905.6 ps mean into partitions, `mclk` 657.7 ps and `pclk` 677.4 ps means (trimmed to meet `cclk`), `hclk` 589 to 614 ps (placement parasitics) | `top_tclk_muxes` |
| Skew | 80 ps within a domain, 100 ps across | partition 43.5 ps; top `cclk` 140.3 ps (gated registers 71.4 ps after free ones, with clock gates copied by location), `mclk` 116.1 ps, partitions 80.0 ps across | same |
| Hold buffers | under 8% per partition, 10% at the top | 5.71% (2,919 cells); top 0.76% of cell area after the shift repair, which now runs first (1,755 cells, flow report of `top_remove_buffers`; 2.35% in `top_tclk_muxes`); 3.53% (7,602 cells) routed in `top_final_rtl_frozen` | `make targets-msc_port` on `port_signoff_ed367c4`; `top_remove_buffers`, `top_tclk_muxes`; `make targets-msc_top` on `top_final_rtl_frozen` |
| SLVT share | at most 28% of cells | partition 0.4%; top 23.0% after the shift repair (`top_tclk_muxes`, flow report); 20.6% routed (28,025 of 135,826, `top_final_rtl_frozen`) | same |
| Utilization | 58% partition, 53% top | 56.6% placed (63.8% final); top 54.8% placed (55.6% routed) | `port_signoff_ed367c4`; `make targets-msc_top` on `top_final_rtl_frozen` |
| Channels between partitions | at most 12 um | 10.86 um | `make targets-msc_top` on `top_final_rtl_frozen` |
| Static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition: passes; top: see `runs/msc_top_final.rst` | `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| Power, workload | for information | partition 4.62 mW | `port_signoff_11fdecb` |
| Routing | no violations | partition 0; top 21,498 after two iterations on a global route with 8,126 overflow; 87,000 after one iteration on 6,961 overflow (`top_memwords`) | `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| DRC, LVS | clean | partition clean; top fails DRC on the routing violations (16 of 19 items) | `port_signoff_ed367c4`; `top_final_rtl_frozen` |
| Flat timing across the hierarchy (own) | not negative | func SS: `cclk` -729.8 ps, `hclk0-7` -57.1 to -63.5 ps setup and +24.5 ps hold, `mclk` -151.5 ps, `pclk` -522.5 ps; func FF hold `cclk` -24.3 ps; shift SS `tclk` hold -555.4 ps (a partition's flop into a port column); drivers without parasitics failed the check too (see below) | `make flat-timing` on `top_final_rtl_frozen` and `port_signoff_ed367c4` |

## What is closed and what is open

Closed:

- Interface specification, plan, review table, integration notes and protocol-model record in `doc/`.
- Two Murphi models (`make model`) with no error found, and three broken variants each caught. A fourth variant,
  without the R1 grant count, is not caught by the pipeline model, so R1 rests on `test=full`.
- RTL of every unit of both levels, a self-checking testbench with a reference model, 12 runs at both levels, and
  mutants and coverage above their bars at both levels.
- The partition from RTL to GDS with clock trees, scan chains, repair, routing, two ECO stages, fill and views per
  corner: SIGNOFF PASS (run `port_signoff_ed367c4`), with its own checks (targets, scan shift) passing.
- The top on the frozen RTL from synthesis to a routed database and GDS (dirty), run through sign-off in full
  (`top_final_rtl_frozen`), with the own checks run on it: scan shift through all 40 chains and the targets that
  sign-off does not measure pass; flat timing fails (below).
- The top's RTL match and gate-level bench (run `top_memwords`): register arrays are mapped word by word, so the
  netlist keeps the RTL's names and every register pairs; the one gate-level miss was a scoreboard fault of the
  testbench, fixed in a5b8b31.

Open, each in `signoff/pending` where `signoff` judges it:

- Top timing (`msc_top:slack`): sign-off setup -630.4 ps at func SS (`top_final_rtl_frozen`). On the current RTL
  (32ef391) the placed top is within 5% on every clock (`top_place_launch`: `cclk` -34.8 ps, `mclk` -23.4 ps). After
  the tree, func stood at -195.8 ps before and -72.9 ps after the new setup repair (66 endpoints, the snoop engine
  first), where run `top_tclk_muxes` had -353.5 ps; the partition outputs into the port columns no longer lead, since
  each column registers its partition's head reset (32ef391). Func hold repair after the setup repair had not finished
  after 37 minutes and was stopped (`top_remove_buffers`), so there is no global route on the current RTL yet. Flat timing gives `cclk` -729.8 ps setup at SS and -24.3 ps hold at FF, and
  -555.4 ps hold in shift where a partition's flop feeds a port column (`top_final_rtl_frozen`).
- Top head ports (`msc_top:slack:hold/func/*`, `msc_top:slack:output_setup/func/*`, rows starting with `tool:`):
  their registers are inside the partitions, which sign-off's port reference (`at_mean_arrival`) leaves out as
  hardened blocks, so the budgets count from the ideal edge and miss by the partition's `hclk` latency (hold
  -458.4 ps at the head inputs). The own flat timing, which sees the partitions' registers, stands in: head-port
  hold +24.5 ps at SS and +7.9 ps at FF, setup -57.1 to -63.5 ps at SS. Tried again with signoff 1.6d on the top of
  `top_memwords` (`--only slack`): unchanged (-459.1 ps at `h3_rwd_data[57]`).
- Top clock trees (`msc_top:clocks`): `cclk` reaches the top's sinks at 655 ps mean with 140 ps of skew, against
  350 ps and 80 ps (`top_tclk_muxes`). Clock gates are now copied by location, so the gated registers trail the free
  ones by the gate's own delay (71 ps) instead of a tree of their own (260 ps of skew before). Insertion is eleven
  buffer levels below the multiplexer. Port skew and clock slew also miss.
- Top routing, DRC, LVS and electrical limits (`msc_top:routing`, `msc_top:drc`, `msc_top:lvs`,
  `msc_top:electrical`): 21,498 violations after two detailed-routing iterations on 8,126 global-route overflow,
  mostly beside the second pair of tag macros; 1,334 shorts at LVS; broken nets read tens of nanoseconds of slew. A
  40 um tag channel did not lower the trial overflow (3,717 against 3,290).
- Top size: 94,392 cells as sign-off counts them against the bar of 57,000 (`msc_top:size`).
- Flat timing's annotation step had failed on the top of `top_final_rtl_frozen` with 5,822 drivers without
  parasitics, all of them clock-tree dummy loads and unread input ports. It now counts drivers with loads only, and
  finds none there (func SS, rerun); the slack figures above are unchanged by it.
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

The build goes to `build/`. Figures in this file come from the runs they name. The current RTL is that of 11fdecb
(runs `top_rsp_headers` and `top_tclk_muxes`, `runs/msc_top_tree_gates.rst`). The partition's are from the RTL of 881a7cd with the ECO stages of ed367c4 (runs `port_signoff_ed367c4` and `port_signoff_a5b8b31`), the top's from the same RTL and partition (runs `top_final_rtl_frozen` and `top_memwords`, records in `runs/msc_top_final.rst` and `runs/msc_top_memwords.rst`).
