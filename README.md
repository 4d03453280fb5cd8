# SEARSPORT-MSC

SEARSPORT-MSC is one slice of the memory-side inclusive cache of a multi-host CXL memory appliance. It serves eight
CXL.mem host heads, caches 64 KB of lines for one DDR5-6400 subchannel in a 4-way tag array and four data banks,
tracks which hosts hold each line and snoops them with back-invalidates, and reaches DRAM through a 256-bit AXI4
master. It is built in ASAP7 at an 800 MHz core clock as eight copies of a hardened port partition (`msc_port`) and
a top (`msc_top`) with 20 SRAMs.

![Placed top](runs/msc_top_place.png)

The picture shows the placed top of run `top_place_launch` (`make top-pictures`, 4 threads): partitions in grey, SRAMs
in blue, standard cells in green and the feed-through stages in red. The routed top is in
`runs/msc_top_route.png` (M2 to M7, a colour each, with a 40 by 27 um close-up at the die's centre in
`runs/msc_top_route_zoom.png`; run `top_repair_2de6d40`, routed with the router's last 243 violations left), the routed partition of run `port_final_d039d34` in `runs/msc_port_route.png`.

**Status: the partition of the current RTL is laid out in its sized outline and signed off (run
`port_final_d039d34`, SIGNOFF PASS; laid out again with the same counts in runs `port_rebuild_c46b3bb` and
`port_layout_a54c7e8`). The top of the current RTL (c46b3bb) with the flow of 17e4ecd reached global route in run
`top_layout_a54c7e8` (records in `runs/msc_top_layout_a54c7e8.rst`: `cclk` -85.5 ps at 234 endpoints after
placement, -280.3 ps at 1,290 pins after the func repair, -370.0 ps at 4,865 pins at global route with 103 overflow, the flow's figures; every clock gate and register on a clock
net after the tree stage, and the scan shift simulation of its tree-stage and func-repair netlists passes on all 40 chains, with the enables of all 20 SRAMs inactive through shift); its detailed route, ECO stages, final database
and sign-off were not run. The last finished layout of the top is of the RTL of 15a679f (run `top_repair_2de6d40`,
routed with the router's last 243 violations left, no sign-off figure), and the last top with sign-off figures is
of the RTL of 32ef391 (run `top_vt_0938571`), both before the repairs below. The top's open items are in
`signoff/pending` and below.**

The RTL of 15a679f mends defects seen at the ports of the slice and the partition: arbiter grants that were never
given while retried requests rotated through the banks, writes that waited for ever on a locked line, lost or early
BIConflictAcks, answers lost or sent to a head after its reset, snoop time-out races, the configuration window on
the write stream, HEAD_CTRL read-back and SRAM enables in scan shift. Each has a case in the testbench's
`test=ordering` run, and the SRAM enables a check in the scan shift simulation of the top's netlist
(`make scan-shift-top`: 20 of 20 macros held inactive through 4,155 shift cycles after the tree stage of run
`top_repair_2de6d40`). The current RTL adds the repairs below. Each has cases in `test=write_completion`, `test=entries_timeout` or
`test=held_writes` that fail on the RTL before it (15a679f, c718362 or 5ec2ca5):

- Writes never wait for a host (interface specification, section 4.3). A write to a cached line is written in its
  first pass, and only its Cmp waits, as a completion record of its head in the port column (4 a head), until no
  other head may hold an older copy. The entry that snoops an exclusive owner keeps the bytes that other heads
  write after the snoop from the owner's older data. Completions of one head's writes to one line keep their order.
  Host obligations: at most 3 MemWr and one write-back of a modified line outstanding.
- The head receive sorts a MemWr onto the snoop write-back stream only when no older write of its head to that
  line holds an RwD slot, so a head's writes to one line are taken in the order sent (section 7.3).
- A write that waited for a fill that failed goes around the cache and completes.
- A BIRsp pass that meets a tag set needing correction is tried again like every other pass.
- The miss table's room is decided exactly, so all 16 entries are used (14 for Req misses, section 4.4).
- HEAD_CTRL and the partition's head enable take a HEAD_CTRL write and a snoop time-out in one order.
- A queued request's replay changes nothing while another head's snoop or withheld Cmp is open on its line, and
  the entry replays once it is quiet; a replay's snoops join the entry's open ones, so no head is sent a second
  BISnp of a line while it owes the answer to the first (sections 4.3 and 5.3). The case `replay_behind_write` of
  `test=held_writes` and the scoreboard's check of each BISnp's BITag fail on the RTL before it (5ec2ca5).

Three changes after them shorten the top's paths that the repairs had lengthened (runs `top_write_31cbe86` and
`top_slots_a34f41c`, `runs/msc_top_place_write_rule.rst`): the miss table's lock state is given per way without
the P2 head, the snoop choice loop is registered at both ends, and the merge loop's line compare is made a cycle
early. The placed top went from `cclk` -217.9 ps at 2,148 endpoints to -132.5 ps at 645 with the first two, and to
-108.9 ps at 548 with the third (run `top_slots_26ab89e`, placed and then stopped). The write rule of b17dbed, whose
records and protected bytes grow the top by 17,700 synthesized cells, was placed on the sized partition at -63.4 ps
at 142 endpoints (run `top_write_b17dbed`, `runs/msc_top_write_b17dbed.rst`), its worst paths outside the new
logic. The 12 bench runs pass at both levels.

The layouts of the RTL of 15a679f are recorded in `runs/msc_port_words_16f3f5c.rst` (the partition, SIGNOFF
PASS) and `runs/msc_top_repair_2de6d40.rst` (the top: `cclk` -129.2 ps after placement, -368.7 ps at global
route, -565.1 ps routed and -536.6 ps after the threshold-voltage stages on the flow's own extraction, with the
detailed router's last 243 violations left and no sign-off timing figure).

The top's last layouts (RTL of 32ef391, the partition of that RTL) are recorded in `runs/`. The best of them, the
threshold-voltage database of run `top_vt_0938571`, passed 22 checks of a full sign-off run, with setup func SS
-435.9 ps at 3,548 endpoints, shift hold -10.2 / -12.4 / -16.1 ps at SS / TT / FF, 2,111 slew pins at SS, IR drop
3.17% on VDD and 2.76% on VSS, cell count 94,745 against 57,000, and the routing, levels, goals, faults and record
checks not ended when the run was stopped after 5 h 58 min (`runs/msc_top_vt_0938571_signoff.txt`). Those databases
are not kept on this machine, and `make` lays the top out again from the committed files.

## RTL changes

The RTL was frozen at commit 881a7cd. Commits 11fdecb and 32ef391 followed with changes that the top's placed timing
called for, each cycle for cycle at the partitions' inputs (`runs/msc_top_tree_gates.rst`,
`runs/msc_top_place_launch.rst`). The merges from 1f154d0 to 15a679f bring in the repairs of the defects at the ports named in the status above,
and commits 31cbe86 to b41c022 the later repairs and the timing changes. The RwD line slots change the partition's
core pins (`c_rwd_hold` and `c_pull_held` removed, `c_rwd_slot` and `c_line_slot` added). The areas and outlines
are given in the following table.

| Level | Synthesized | Placed | Outline (die) | Core | Utilization |
|---|---|---|---|---|---|
| `msc_port` | 26,590 cells, 4,086 um2 (4,710 um2 with scan flops; run `port_final_d039d34`) | 27,900 cells placed, 31,784 final, 5,345 um2 (same run) | 122.634 x 74.000 um | 118.314 x 71.820 um | 58% at the floorplan, 57% placed, 62.9% final |
| `msc_top` | 133,706 cells (run `top_layout_a54c7e8`) | 150,452 cells, 25,066 um2 (same run) | 597.5 x 401.8 um | 593.1 x 397.4 um | 52.7% at the floorplan (54.4% placed in `top_write_b17dbed`) |

The partition's outline follows from its synthesized area at 58% (run `port_final_d039d34`). The top's outline follows from the top's own area, the SRAMs and eight partitions at 53% in a 3:2
outline.

## Targets and results

The table gives each target of the specification against the measured figure and the run that made it. Runs are
recorded in `runs/runs.csv`, with records in `runs/*.rst`. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, both levels | every run passes | 12 of 12 at `msc_top` and `msc_port` | sign-off of `port_final_d039d34` (on b17dbed); `signoff run --only lock,design,bench` at the top on b17dbed; CI |
| Hit throughput (`bench_hit_lines_per_cycle`) | at least 1.0 | 1.000 | same, `test=workload` |
| Random-bank throughput | for information | 0.917 | same, `test=random_bank,seed=2` |
| Hit latency | at most 8 cycles | 6.5 cycles | `make targets-latency` on 62e76a2 |
| Mutants, top | 85% of 30, 70% of 20 control | 30 of 30 (2 more proved equivalent), control 19 of 20 (survivor 93) | `signoff run --only mutants` on 9d68111; the same figures in the CI dry run of c46b3bb |
| Mutants, partition | 85% of 30, 70% of 20 control | 28 of 30, control 16 of 20 (survivors 23, 24, 92, 93, 98 and 110) | sign-off of `port_final_d039d34` |
| Coverage | 90% of lines and branches | partition 99.8% lines, 99.3% branches; top 99.8% and 99.6% | sign-off of `port_final_d039d34`; top `signoff run --only coverage` on b17dbed |
| Gate-level bench, partition | every run passes | 24 of 24 items (synthesized and final netlists, three random starts and all ones) | sign-off of `port_final_d039d34` |
| Gate-level bench, top | every run passes | 24 of 24 items (synthesized and final netlists) on the RTL of 32ef391 | `top_route_32ef391` sign-off (gatesim) |
| Control outputs after reset (own) | none unknown | 158 outputs known after every reset | `make reset-x` on b17dbed |
| Scan shift (own) | every chain shifts | top of c46b3bb with the flow of 17e4ecd (`top_layout_a54c7e8`), after its tree stage: 40 chains, 97,966 scan flops, each exactly its length, and the enables of all 20 SRAMs held inactive through 4,743 shift cycles; the same on the netlist of its func repair (163,609 cells); before 17e4ecd (`top_replay_c46b3bb`, func-repair netlist) chain `scan_in[35]` failed (a clock gate left without a clock net by the tree stage), the other 39 passing; partition: 4 chains, 8,572 flops, each exactly its length (`port_final_d039d34`); top of the current RTL after its tree stage: 40 chains, 98,730 scan flops, each exactly its length, and the enables of all 20 SRAMs held inactive through shift (`top_repair_2de6d40`); top with partitions: 40 chains, 91,491 scan flops, each exactly its length | `make scan-shift-top` on netlists written from the tree-stage and func-repair databases of `top_layout_a54c7e8` with the final partition netlist of `port_layout_a54c7e8`; `make scan-shift-port` on sign-off's final netlist of `port_final_d039d34`; `make scan-shift` on `top_route_32ef391`; `make scan-shift-top` on `top_grid_d95a6bc`, `top_edge_919a288`, `top_trees_a803705` and `top_vt_0938571` (the netlist of its full sign-off run) |
| Partition cells | about 25,000 | 26,590 synthesized, 31,784 final | `port_final_d039d34` |
| Top cells of its own | about 19,000 (sign-off size bar 57,000) | current RTL (c46b3bb) 133,706 synthesized, 150,452 placed, 163,609 after the func repair (`top_layout_a54c7e8`); b17dbed 133,489 synthesized, 150,635 placed (`top_write_b17dbed`; the completion records add 1,228 cells to each port column and the owner's protected bytes and record state 6,500 to the miss table); 26ab89e 115,784 synthesized (`top_slots_26ab89e`); 114,895 synthesized and 104,870 as sign-off counts them (`top_repair_2de6d40`); on the RTL of 32ef391 103,737 synthesized and 94,745 as sign-off counts them | `top_repair_2de6d40`; `top_route_32ef391` |
| Partition setup, SS | not negative | +5.4 ps (func) | sign-off of `port_final_d039d34` |
| Partition hold, SS and FF, both modes | not negative | +7.8 ps (func and shift, FF) | sign-off of `port_final_d039d34` |
| Top setup at SS, placed | within about 5% of each period | current RTL (c46b3bb): `cclk` -85.5 ps (6.8% of the period; 234 endpoints, TNS -1.95 ns; worst data bank 3's falling-edge chip enable into its macros, then the response lines into partition 3), `mclk` +12.6 ps (`top_replay_c46b3bb` at 8 threads and `top_layout_a54c7e8` at 14, the same figures); b17dbed: `cclk` -63.4 ps (5.1% of the period; 142 endpoints, TNS -1.32 ns; worst a data bank's falling-edge enable into its macro, then `p6_part` into the response path's opcode and the response lines into partitions 3 and 7), `mclk` +95.4 ps, `pclk` and `hclk0-7` positive (`top_write_b17dbed`); 26ab89e: -108.9 ps at 548 endpoints (`top_slots_26ab89e`); trials before the last timing change: -132.5 ps at 645 endpoints (`top_slots_a34f41c`) and -217.9 ps at 2,148 (`top_write_31cbe86`); RTL of 15a679f: -129.2 ps at 3,199 endpoints (`top_repair_2de6d40`); RTL of 32ef391: `cclk` -34.8 ps (651 endpoints), `mclk` -23.4 ps (one endpoint) | `top_layout_a54c7e8` and `top_replay_c46b3bb`; `top_write_b17dbed` (placement stage at 8 threads); `top_slots_26ab89e`; `runs/msc_top_place_write_rule.rst`; `top_place_launch` |
| Top setup at SS, routed | not negative | current RTL, flow extraction: `cclk` -565.1 ps routed, -536.6 ps after the threshold-voltage stages (4,240 pins; `top_repair_2de6d40`, no sign-off figure); RTL of 32ef391, sign-off: setup func SS -435.9 ps after the threshold-voltage ECO (3,821 endpoints; a half-cycle path from `r3_update` into tag bank 3's falling-edge write registers, all SLVT, 347 ps in one wire), TT -326.1 ps, FF -274.4 ps (`top_vt_b385296`, `--only`); before it -513.9 ps at SS (5,052 endpoints; the tag pipe's read multiplexing and check bits into `r3_corr`), TT -377.8 ps, FF -274.4 ps (`top_eco_30e4af9`); hold shift -12.9 ps at SS (4 endpoints), -23.0 ps at TT and -26.8 ps at FF before the hold swaps; with them (`top_vt_0938571`, `--only`): shift hold -10.2 ps at SS (2 endpoints, a scan-in path that the flow does not time), -12.4 ps at TT (6) and -16.1 ps at FF (11), setup -435.9 ps at SS (3,548 endpoints) | `top_vt_b385296` and `top_vt_0938571` (`--only`); `top_eco_30e4af9` |
| Insertion delay | `cclk` 350 ps at the top, 595 ps into partitions; `hclk` 595 ps | partition alone: `hclk` 298 ps, `cclk` 320 ps, `tclk` 353 ps (SS means, sign-off of `port_words_16f3f5c`); routed top, extracted at SS: `cclk` 528.0 to 756.2 ps at its sinks (mean 603.1), 858.2 ps mean into the partitions' registers, `hclk0-7` 598.7 ps mean (pass), `mclk` 599.9 ps and `pclk` 610.7 ps means; after the tree, placement parasitics: `cclk` 595.5 to 705.1 ps (mean 640.6), partitions 859.5 ps; tree trial f (SLVT, a buffer every 80 um, free registers behind a buffer; now the flow's default, not yet routed): 531.9 ps mean, partitions 752.7 ps | `make targets-clocks` on `top_eco_30e4af9` (the same figures on `top_vt_0938571`, whose swaps left the trees as they were); tree stage of `top_trees_a803705`; `runs/msc_top_cts_trials.rst` |
| Skew | 80 ps within a domain, 100 ps across | partition 37.7 ps (`cclk` port registers at SS, `port_final_d039d34`); routed top: `cclk` 228.2 ps at the top's sinks and 126.4 ps across the partitions, `mclk` 114.1 ps, `pclk` 38.9 ps and `hclk` 64.4 ps across the heads (pass); shift: `tclk` 229.9 ps at the top's sinks and 144.8 ps across the partitions (586.9 ps before the trim, `top_edge_919a288`); after the tree: `cclk` 109.7 ps, `mclk` 94.8 ps; tree trial f: `cclk` 121.3 ps, `mclk` 77.7 ps. Before 3367a4e the check counted half a period into each falling-edge sink | same |
| Hold buffers | under 8% per partition, 10% at the top | partition 4.98% (2,609 cells, 266.4 um2, `port_final_d039d34`, flow count); top 1.72% (3,765 cells, 384.2 um2) routed | `make targets-msc_port` on `port_words_16f3f5c` and `make targets-msc_top` on `top_eco_30e4af9` (1.65% on `top_trees_a803705`, 2.58% on `top_edge_919a288`) |
| SLVT share | at most 28% of cells | partition 0.5% (`port_final_d039d34`); top of the current RTL 26.2% after the threshold-voltage stages (`top_repair_2de6d40`, flow count); top 21.7% (29,157 of 134,597) before the threshold-voltage ECO, 24.6% after it (33,053 of 134,597; `make targets-msc_top` on `top_vt_0938571`, where hold buffers, utilization and channels pass as before); 23.7% after the func repair with the SLVT tree of trial f | `make targets-msc_top` on `top_eco_30e4af9` and `top_vt_0938571`; `runs/msc_top_cts_trials.rst` |
| Utilization | 58% partition, 53% top | partition 58% at the floorplan, 57% placed and 62.9% final (`port_final_d039d34`); top 52.7% at the floorplan and 54.4% placed on the current RTL (`top_write_b17dbed`), 54.6% placed and 55.4% routed on the RTL of 32ef391 | same |
| Channels between partitions | at most 12 um | 10.86 um | `make targets-msc_top` on `top_eco_30e4af9` |
| Static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.22% on VDD, 0.17% on VSS (`port_final_d039d34`); top 3.17% on VDD and 2.76% on VSS after the threshold-voltage ECO (full sign-off run of `top_vt_0938571`), 2.96% on VDD and 2.74% on VSS (`top_eco_30e4af9`), 2.94% and 2.82% (`top_trees_a803705`) with the lighter register-file grid, 2.80% and 2.56% with the heavier one (`top_edge_919a288`), 3.62% and 3.06% without one (`top_grid_d95a6bc`), 10.43% and 9.55% with M8 and M9 at 21.6 um (`top_route_32ef391`); worst among the cells between the membuf's register files; own split: top 2.96%, partition 0.21%, 3.16% summed against 3%, fail (3.15% on `top_trees_a803705`, 3.01% on `top_edge_919a288`) | `top_eco_30e4af9`, `top_trees_a803705` and `top_edge_919a288` (`--only`); `make targets-ir` on each |
| Power, workload | for information | partition 5.085 mW (`port_final_d039d34`); top 275.9 mW (an estimate: the SRAM views are typical only) | `port_final_d039d34`; `port_words_16f3f5c`; `top_eco_30e4af9` |
| Routing | no violations | partition 0 (`port_final_d039d34`); top of the RTL of 15a679f: 243 left by the detailed router, 67 of them shorts (`top_repair_2de6d40`); top of the RTL of 32ef391: the detailed router left 0 after iterations 0 to 10 on a global route with 98 overflow (`top_trees_a803705`; 76 in `top_edge_919a288`) and 15 after the ECO's new route (`top_eco_30e4af9`), 1 after the fix stage (`top_eco_fix_a7e5137`); sign-off's routing check on `top_eco_30e4af9`: the router's 15, 4 of 11 items pass (5,454 s) | `port_repair_6cf00c4`; `top_trees_a803705`; `top_eco_30e4af9` |
| DRC, LVS | clean | partition clean (`port_final_d039d34`); top of the RTL of 15a679f: LVS 38 shorts, the router's (`top_repair_2de6d40`, `--only`); top of the RTL of 32ef391: top DRC clean on the windows that sign-off samples, LVS clean on `top_trees_a803705`; on `top_eco_30e4af9` DRC clean on its windows and LVS 4 shorts (the router's), LVS clean after the fix stage | `port_repair_6cf00c4`; `top_trees_a803705`, `top_eco_30e4af9` and `top_eco_fix_a7e5137` (`--only`) |
| Flat timing across the hierarchy (own) | not negative | `top_vt_0938571`: func SS `cclk` -1,078.6 ps setup (a 159.8 fF net from the core into partition 6) and -2.4 ps hold, `hclk0-7` -57.1 to -62.2 ps setup (scan inputs of the heads' registers) and +24.5 ps hold, `mclk` -108.7 ps, `pclk` -62.5 ps; func FF `cclk` -625.0 ps setup and +0.7 ps hold; shift, with the registers behind clock gates timed: `tclk` setup +37.5 ps at SS and +140.6 ps at FF, hold -163.3 ps at SS (head inputs into the heads' registers) and -103.7 ps at FF; with the 32 tied-high clock gates timed through (358bc74; sign-off's SPEF of the full run of `top_vt_0938571`): func hold -10.2 ps at SS and -15.1 ps at FF at `snoop_out[9][2]/SI`, as sign-off reads it, setup and shift as above; on `top_eco_30e4af9` func FF hold read -9.6 ps and `mclk` -129.0 ps | `make flat-timing` on `top_vt_0938571` (sign-off's SPEF of the fixed database, whose wires it keeps, and of its own full run) and `port_signoff_32ef391`; `top_eco_30e4af9` |

## What is closed and what is open

Closed:

- Interface specification, plan, review table, integration notes and protocol-model record in `doc/`.
- Two Murphi models (`make model`) with no error found, eight broken variants each caught, and a witness that the
  message model reaches the D7 order. The message model checks the write rule with records and protected bytes,
  counted from the snoop of an exclusive owner as in the RTL, at a size scaled down to 2 records and 2 MemWr a host
  (`doc/protocol_models.rst`); it showed that a host limit counting every MemWr leaves a host unable to send the
  write-back that its answer needs, which the obligation of 3 MemWr plus one write-back avoids. A variant without the R1 grant count is not caught by the
  pipeline model, so R1 rests on `test=full`.
- RTL of every unit of both levels, a self-checking testbench with a reference model, 12 runs at both levels, and
  mutants and coverage above their bars at both levels.
- The partition from RTL to GDS with clock trees, scan chains, repair, routing, two ECO stages, the hold and port
  buffer stage, fill and views per corner on the current RTL in its sized outline (run `port_final_d039d34`,
  records in `runs/msc_port_final_d039d34.rst`): SIGNOFF PASS in a full sign-off run (`signoff run
  signoff/msc_port.toml --record -j 6` on b17dbed, 29 min). Runs `port_slots_a34f41c` (the RTL before the sorting
  repair, in the earlier 131.112 um slot) and `port_words_16f3f5c` (RTL of 15a679f) had SIGNOFF PASS too. - The top on the RTL of 32ef391 from synthesis to a routed database and GDS (dirty, run `top_route_32ef391`),
  with sign-off run on it in full (nine checks had not ended, see the open items) and the own
  checks run on it: scan shift through
  all 40 chains, control outputs after reset, hit latency, hold buffers, SLVT share, utilization and channels pass;
  flat timing and the clock targets fail (below). Records in `runs/msc_top_route_32ef391.rst`.
- The top's gate-level bench (24 of 24) and its RTL match (7 of 7 items) pass on that database.
- The top again to GDS with M8 and M9 four times as dense and ten detailed-routing iterations (run
  `top_grid_d95a6bc`, records in `runs/msc_top_grid_d95a6bc.rst`): IR drop from 10.43% to 3.62%, router violations
  from 1,635 to 457, LVS shorts from 114 to 5; scan shift through all 40 chains passes on its netlist.
- SDC, constraints and exceptions pass sign-off on the top (`--only` on `top_route_32ef391`, 3 h 44 min); SDC and
  constraints pass again in the full run of `top_eco_fix_a7e5137`.
- The top a third time to GDS with the straps off the partitions' edges, the register files on a grid of their own,
  split tie nets and a resistance-aware global route (run `top_edge_919a288`, records in
  `runs/msc_top_edge_919a288.rst`): router violations from 457 to 76, DRC clean on the sampled windows, setup func SS
  from -767.9 to -475.8 ps, IR drop from 3.62% to 2.80%; scan shift through all 40 chains passes on its netlist.
- The top a fourth time to GDS with the clock multiplexers held at their ports, no trees behind clock-gate copies,
  `tclk` trimmed into the partitions, `test_mode` buffered and the lighter register-file grid (run
  `top_trees_a803705`, records in `runs/msc_top_trees_a803705.rst`): no router violation, DRC and LVS clean, hold
  buffers from 2.47% to 1.59% of the area after repair, `tclk` skew across the partitions from 586.9 to 153.7 ps, flat
  func SS setup from -1,225.8 to -962.8 ps; scan shift through all 40 chains passes on its netlist.
- ECO stages on the routed database (`make top-eco`): extraction; func repair_design, one setup pass and hold on the
  extracted wires; shift hold; a new route of the whole top (run `top_eco_30e4af9`, records in
  `runs/msc_top_eco_30e4af9.rst`): slew pins at SS from 7,462 to 2,297, capacitance pins from 84 to 7, shift hold
  from -45.6 to -12.9 ps at SS, setup func SS from -573.8 to -513.9 ps; its gate-level bench, equivalence, RTL match,
  structure and crossings pass. A fix stage for the router's last violations (`make TOP_ECO_FIX=1`, the default now)
  took its 15 to 1 in 2,723 s.
- Threshold-voltage ECO stages on the routed database (`make TOP_ECO_VT=1`, the default; `runs/msc_top_vt_0938571.rst`):
  cells on failing setup paths to SLVT within 27% and hold by RVT swaps, with no cell moved and no wire changed. On
  the fixed ECO database sign-off read setup func SS -435.9 ps against -513.9 ps (run `top_vt_b385296`); the hold
  swaps of run `top_vt_0938571` took sign-off's shift hold from -12.9 / -23.0 / -26.8 ps to -10.2 / -12.4 / -16.1 ps
  at SS / TT / FF (38 to 11 endpoints at FF). The ECO's shift hold, these stages and the own flat check now time the registers behind clock
  gates in shift (case on the scan flops' SE pins, as in the partition's shift constraints): with `scan_en` held on
  its port, OpenSTA passed no edge through the gates and the flow saw none of sign-off's shift hold misses.
- Trials of the tree stage (`runs/msc_top_cts_trials.rst`): SLVT tree buffers, a buffer every 80 um on the trunks
  and each leaf's free registers behind a buffer took `cclk` from 640.6 to 531.9 ps mean and the func repair after
  the tree from -234.0 to -123.2 ps; these are the flow's defaults now.
- The own flat check's shift case on the scan flops' SE pins, its don't-care on the tied-high clock-gate enables and
  the flat clock check's falling-edge arithmetic each have a bad-input case since 358bc74
  (`tests/cases/flat_timing_shift_gated_hold.tcl`, run in shift, `flat_timing_tied_gate_hold.tcl` and
  `flat_clocks_falling_late.tcl`); each failed as expected on the threshold-voltage database with sign-off's SPEF of
  its full run (`make flat-timing-bad`, `make targets-bad`).

Open, each in `signoff/pending` where `signoff` judges it:

- The top of the current RTL (c46b3bb) with the flow of 17e4ecd reached global route in run `top_layout_a54c7e8`
  (`cclk` -280.3 ps at 1,290 pins after the func repair, -370.0 ps at 4,865 pins at global route with 103 overflow, the flow's figures); it is to be routed, its ECO
  stages run, its final database, GDS and views built, and signed off, and the scan shift simulation is to be run
  on its final netlist. No routed or signed-off figure of the repaired top exists, so its signed-off setup against
  the -435.9 ps of `top_vt_0938571` is not measured. The last finished layout of the top is of 15a679f, the last
  with sign-off figures of 32ef391. On this machine, from an empty build folder, the partition took 2 h 1 min at six
  threads (`port_layout_a54c7e8`) and the top 3 h 48 min at fourteen from its grid to global route (grid 10 min,
  placement 97 min, tree 62 min, repairs 17 min, global route 42 min; synthesis ran beside the partition); the detailed route took 2 h
  26 min at eight threads in `top_repair_2de6d40`, and the ECO stages route the whole top again, so the top cannot
  go from an empty build folder to sign-off within one eight-hour session.
- The top on the RTL of 15a679f (run `top_repair_2de6d40`, `runs/msc_top_repair_2de6d40.rst`): routed, with the
  detailed router's last 243 violations left (67 shorts) after iterations 0 to 10 on a global route with 775
  overflow. The ECO stages with their new route of the whole top (about two hours) did not run, and the fix stage
  for the router's violations was stopped for time after its first iteration (243 to 2,416). The
  threshold-voltage stages ran on the routed database (`cclk` -565.1 to -536.6 ps on the flow's extraction; hold at
  FF -47.7 ps in shift and -70.3 ps in func, since the ECO's hold repair on extracted wires did not run). Sign-off
  `--only` on it (16 checks, -j 12, on 85a7365): structure, equivalence, placement, grid, crossings and the RTL
  match (7 of 7) pass; size reads 104,870 cells against 57,000; LVS finds 38 shorts, the router's; macros failed
  because the partition's new abstract was given in place of the LEF that the top was laid out with (obstructions on
  12 layers differ; the old LEF is back in place, not judged again); parasitics, corners, slack, electrical, power,
  IR and levels had not ended at the landing point (about 65 minutes in), so no sign-off timing figure of this top
  is given. The top rows of `signoff/pending` name the
  run that measured them; clocks, routing, exceptions and the full run are still of the RTL of 32ef391.
- Limits of the repaired design, stated in the interface specification: the grant bound of 100 cycles does not hold
  while a favoured push waits for a write-back slot (section 4.6); requests retried on a full miss table or on a set
  whose every way is pending or reserved, and reads of a line being evicted, have no bound (section 4.4). When two
  heads each have a written write of one line that keeps a copy (meta S or A), neither waits for the other, since no
  order completes both while every copy stays current; each head's copy then lacks the other write's bytes until it
  answers its snoop (section 4.3). That case has no directed test. Every write completes only for hosts that keep
  the obligation of at most 3 MemWr and one write-back of a modified line outstanding (section 3.4); by reasoning, any
  slice with a finite store needs such a bound (design review D8).
- Partition behaviour found by reasoning, not tested: after a time-out, a live host that holds BISnp back for more
  than 31 cycles has its later snoops answered at once; with a credit given ahead to a stuck head, a snoop that finds
  the FIFO full is answered at once; a HEAD_CTRL write of 1 ends a stuck state of a head that never timed out. The
  11-cycle window after `c_head_rst` falls (interface 7.3) was measured over 426 random runs, not derived.
- Bench: at a head reset the scoreboard undoes a write that had already reached the slice, which made false errors
  in a random-reset stress outside the 12 runs. The sign-off bench holds at most 12 runs, so the second `evict` run
  (seed 12) gave its place to `test=ordering`. Beyond the 12 runs, 351 seeded runs of the random tests with
  assertions on (seeds 500 to 560 of three tests, 500 to 520 of eight) pass on the RTL of b17dbed, and
  `test=resets` at seed 519 fails with a read granted A whose data is not the latest completed value; c718362 fails
  that seed with the same message. On the RTL of c46b3bb, seeds 500 to 520 of eleven tests (231 runs, the bench of
  c46b3bb with its BITag check) pass but for that same seed 519; on 5ec2ca5 the same bench fails 43 of them (every
  seed of `test=write_completion` on the BITag check, every seed of `test=held_writes`, and seed 519). Seeds 521 to
  560 of `test=random_bank`, `coherence_protocol` and `resets` (120 runs) pass on c46b3bb, and of seeds 561 to 600 of
  `test=write_completion`, `held_writes`, `ordering`, `coherence_protocol` and `resets` (200 runs) all pass but
  `test=resets` seed 572, which fails with the message of seed 519 on c46b3bb and on 5ec2ca5 alike. Seed 205 failed in the same way on an earlier state of the change, traced to a
  snoop write-back written before its head's reset, whose Cmp the reset dropped, and which the scoreboard therefore
  does not count as written; seed 519's trace was not read. The sign-off bench holds at most 12 runs, so the coherence and protocol
  runs share one (`test=coherence_protocol`).

- Top timing (`msc_top:slack`): sign-off setup -435.9 ps at func SS (3,548 endpoints), -274.4 ps at FF, and shift
  hold -10.2 ps at SS (2 endpoints), -12.4 ps at TT (6) and -16.1 ps at FF (11) after the threshold-voltage stages
  (`top_vt_0938571`; -513.9 ps at 5,052 endpoints and -12.9 / -23.0 / -26.8 ps before them, `top_eco_30e4af9`). The
  worst setup path is a half-cycle path from `r3_update` into tag bank 3's falling-edge write registers, all SLVT,
  with 347 ps in one wire: the tag write data fans out to four tag banks spread over about 220 um in one row, which a
  floorplan that groups them or a buffered new route must shorten; behind it are the tag read's multiplexing and
  check-bit trees (1.64 ns from clock to data against 1.25 ns before the ECO), which need a pipeline change or a
  shorter placement, and long data wires. The shift hold paths left at FF (AO22, OR4 and an inverter, RVT already)
  need delay cells, so placement and routing again; the worst at SS and TT, a scan-in path from
  `u_core/u_arbiter/cand_above[14]` into `u_core/u_miss_table/snoop_out[9][2]` behind a clock gate, is one that the
  flow's sessions did not time at all: synthesis found the enable of 32 of the miss table's clock gates always true
  and tied it high, and OpenSTA passes no edge through a gate whose enable is held at 1, so the 256 registers behind
  them (`entry_snoop_pending`, `snoop_out`) were untimed in every flow session and in the flat check, in both modes,
  and never repaired (sign-off times them: setup -367.1 ps into `entry_snoop_pending`). Since 358bc74 each flow
  session and the flat check put a don't-care on those enable pins; on the func database of run
  `top_trees_a803705` the global route then read `cclk` -449.5 ps (TNS -530.7 ns, 3,835 pins) and hold -60.5 ps at
  SS, against -451.5 ps (-485.3 ns, 3,770 pins) and -1.2 ps without it (trial `top_groute_repair_trial`). A floorplan with the
  four tag macros stacked at the centre (`TOP_TAG_LAYOUT=stack`, run `top_tag_stack_trial`) cut the tag pipe's wire
  by 4% at placement but read its paths and `cclk`'s worst no better there, and was not taken further. Setup repair
  after the global route (`TOP_GROUTE_SETUP_PASSES`, off by default; `runs/msc_top_groute_repair.rst`) took the total
  from -514.0 to -324.9 ns and the failing pins from 3,983 to 3,393 on the new run `top_tied_358bc74`, but the worst
  path from -384.5 to -528.7 ps and hold at SS from -11.7 to -87.7 ps, since the nets that it changes are judged on
  the placement estimate and then routed around congestion; judging them on the router's parasitics was too slow. The first ECO
  judged its setup repair on the old route's wires (-387.9 ps) and the new route gave most of it back. Flat timing
  gives `cclk` -1,078.6 ps at SS, and shift hold -163.3 ps at the head inputs (`top_vt_0938571`).
- Top head ports (`msc_top:slack:hold/func/*`, `msc_top:slack:output_setup/func/*`, rows starting with `tool:`):
  their registers are inside the partitions, which sign-off's port reference (`at_mean_arrival`) leaves out as
  hardened blocks, so the budgets count from the ideal edge and miss by the partition's `hclk` latency (hold
  -457.0 ps at `h3_rwd_data[57]`, unchanged with signoff 1.6d on `top_eco_30e4af9`). The own flat timing, which
  sees the partitions' registers, stands in: head-port hold +24.5 ps at SS and +7.9 ps at FF, setup -57.4 to
  -62.1 ps at SS (`top_edge_919a288`).
- Top clock trees (`msc_top:clocks`): sign-off's port skew of `cclk` 64.4 ps at SS against 62.5 ps (1 of 8 port
  registers, `u_core/u_cfg/snoop_fatal`) and clock slew 91.3 ps at TT at 78 register clock pins against 60 ps, the
  other 13 items passing (full run of `top_eco_fix_a7e5137`; on `top_route_32ef391` `cclk` 95.0 ps and `mclk` 67.0 ps
  of port skew, slew 83.7 ps at 21 pins); routed and extracted, `cclk` reaches
  the top's sinks at 603.1 ps mean with 228.2 ps of skew and the partitions at 858.2 ps, against 350 and 595 ps and an
  80 ps window (`top_eco_30e4af9`); the tree has ten to eleven buffer levels below the multiplexer. `tclk` spreads
  144.8 ps across the partitions after the trim. The `hclk` trees pass. The tree of trial f (the flow's default now)
  reads 531.9 ps mean and 121.3 ps of skew after the tree stage; `pclk`'s skew rose there from 24.3 to 114.8 ps, for
  a cause not yet read.
- Top routing and LVS (`msc_top:routing`, `msc_top:lvs`): the ECO's new route left 15 violations, 4 of them shorts
  that LVS reads (`top_eco_30e4af9`; `top_trees_a803705` was clean); the fix stage that routes those nets again left
  1 (a metal spacing on M2 beside data bank 1's macro), and LVS passes on its database (`top_eco_fix_a7e5137`,
  `--only lvs`; the pending row `msc_top:lvs` is removed). Sign-off's routing check, which reads the routed database in
  strips of tiles, ended on the top for the first time, run alone on `top_eco_30e4af9` (5,454 s): its 15 markers are
  the router's 15 violations, 4 of them shorts; it has not yet read the fixed database.
- Top electrical limits (`msc_top:electrical`): slew over the limit at 2,297 pins at SS after the ECO (7,462 before),
  worst 1.454 ns at the wire buffers on the write data of data bank 1, which the ECO's repair_design left; 7 outputs
  over their capacitance limit (84 before).
- Top static IR drop (`msc_top:ir`): 2.96% on VDD and 2.74% on VSS against the top's 2.25% with the lighter
  register-file grid that the clean route needed (`top_eco_30e4af9`; 2.94% and 2.82% on `top_trees_a803705`, 2.80% and 2.56% with the heavier grid of
  `top_edge_919a288`), worst among the cells between the membuf's eight register files. Three grids and two bump plans
  were tried; what is left is the M8 and M9 mesh spreading about 0.1 A into that 60 by 60 um cluster, so the cluster
  needs spreading over the middle band at the floorplan.
- Top sign-off: every check has run on the top, but no single full run has ended. The full run of the fixed ECO
  database (`top_eco_fix_a7e5137`, started first in the session) had passed or judged every check but exceptions,
  routing, levels, goals, faults and record when it was stopped in the routing check after 4 h 46 min, since at that
  pace it could not end within the session;
  sign-off ran its heavy steps one at a time (each mode's audit about 94 minutes, the routing check 91 minutes alone
  before). The full run of the threshold-voltage database (`top_vt_0938571`, -j 12) judged 27 checks, exceptions
  among them, and was stopped at the landing point after 5 h 58 min with routing (two of its tile sets read, the
  same markers as on the fixed database), levels, goals, faults and record not ended; its audits took 94 and 135
  minutes with flow runs beside them. A full run needs a session with nothing heavy beside it from its first minute. On `--only` runs: routing ended on the database before the fix stage, exceptions passed on
  `top_route_32ef391`, levels and goals pass (on `top_trees_a803705` and `top_eco_30e4af9`), faults has no
  `[[fault]]` to judge, and record's figures in `runs/signoff.csv` come from the `--only` run on `top_eco_30e4af9`.
- Top size: 94,745 cells as sign-off counts them against the bar of 57,000 (`msc_top:size`).
- Surviving mutants, each above its bar: partition (sign-off of `port_final_d039d34`, and `signoff run --only mutants`
  on 9d68111 with the same survivors) 23 (the snoop record's `live` term held at 1 in an entry's time-out, which
  differs only when an entry expires in the cycle where its head's reset reaches the core side, which a port sees as
  the legal order of time-out first), 24 and 92 (a shorter flush wait in a response FIFO after a head reset, which
  the write side's own wait hides), 93 (a DRS payload loaded while its valid is low), 98 (a BIRsp held longer while a
  second beat waits) and 110 (the write pointer of the snoop write-back header FIFO inverted, which only holds
  `rwd_ready` low for a cycle on the second beat of some write-backs, as the handshake allows, because that FIFO never
  holds two headers); top (`signoff run --only mutants` on 9d68111) 93 (`p1_lookup` held at 1: a tag read in cycles
  with no tag pass, whose data no output uses). The reasons rest on reading and probes, not proofs.
- The partition's router reports one metal spacing against its own margin keep-out, at the pin access of
  `c_req_valid` on M5; the keep-out is removed before the final layout, whose routing check passes. The hold and port
  buffer stage bounds a buffer's slow-corner delay by twice its fast-corner minimum delay rather than measuring each
  corner.
- Design-review findings D7 and D8 are answered by the write rule: a write that waits for other heads is written at
  once and leaves its slot as a completion record, so three writes of each line ahead of each owner's write-back
  complete at the bench's `WDATA_DEPTH` of 4 (`test=held_writes`). The bench and sign-off build only that depth.
  `make bench-depths` (RTL of b17dbed, bench of babba94) passed all 12 runs at `WDATA_BEATS` 5, 6
  and 7; copies of the same sources at depths 4 to 7 also passed seeds 20 to 29 of test=ordering, write_completion,
  held_writes, coherence_protocol, full, evict and resets (70 runs a depth, 280 in all). No layout, mutant or coverage
  run was made at depths 5 to 7.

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
| `make bench-depths` | the testbench's 12 runs with `msc_pkg::WDATA_BEATS` set to 5, 6 and 7 in copies of the sources (`tb/depths.sh`, outside CI) |

The build goes to `build/`. Figures in this file come from the runs they name, and `runs/runs.csv` gives the RTL
of each run.
