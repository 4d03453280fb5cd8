=====================================================================
msc_top: registered head reset, synthesis buffers and launch registers
=====================================================================

The runs below are on the RTL of 32ef391 (synthesis 103,737 cells,
16,288.8 um2 with scan flops; outline 581.9 x 391.0 um, core at 52.7%),
with the partition views of run ``port_signoff_ed367c4``. Each shares the
synthesis, floorplan and grid of run ``top_remove_buffers``.

1. The port column's head reset (RTL of 32ef391)
================================================

In run ``top_tclk_muxes`` the partition's ``c_head_rst`` reached every
slot, count and bank register of its port column and the column's
falling-edge credit and pull registers, with the partition's view giving
that output 530 ps after the partition's clock pin. At global route
``g_column[3]`` missed by 397.6 ps at 148 endpoints, and the falling-edge
registers of every column by 227.2 to 373.8 ps. The column now registers
``c_head_rst`` first (``col_head_rst``) and uses only the registered copy,
so the partition output drives one register. The column enters and leaves
the head reset one cycle after the partition; the interface specification
(section on the core interface) says what that means for a credit or pull
of the reset's first cycle. Bench 18 of 18 at the top and 16 of 16 at the
partition; mutants 29 of 30 and 19 of 20 control at the top, 29 of 30 and
15 of 20 at the partition, survivors unchanged.

2. Placement
============

Two changes to the placement stage, judged at placement (SS, placement
parasitics, ideal clocks, two setup repair rounds without buffer removal):

- Synthesis buffers are removed before global placement. ABC limits
  fanout with a chain of buffers, each driving nine loads and the next
  buffer; the tag pipe's bank select ``u_tag_pipe/bank_read[3]`` ran
  through seven in series, about 400 ps of a path that missed by 160.8 ps
  after the tree (``top_tclk_muxes``, func database, placement parasitics).
- A register whose outputs reach only partition pins, through buffers and
  inverters, is moved to the centre of those pins when its input has 200 ps
  of setup slack. The side's response tag registers had stood at
  x = 404 um, beside the source of their input, while their partition pins
  are at x = 125 um; they missed by up to 70.6 ps with 438 ps to spare at
  their inputs (``top_place_two_rounds``, RTL of 11fdecb).

========================  ============  ===========  ==========  =====================================
Run (threads)             cclk WNS      cclk TNS     Endpoints   Remark
========================  ============  ===========  ==========  =====================================
``top_remove_buffers``    -107.4 ps     -4,166.6 ps  367         every synthesis buffer removed, every
(8)                                                              launch register moved; worst the
                                                                 arbiter's paths among themselves
                                                                 (32 endpoints), which the repair
                                                                 leaves out; then the response header
                                                                 registers' inputs (-68.5 ps)
``top_keep_buffers`` (6)  -212.3 ps     -79,971 ps   2,657       synthesis buffers kept, launch
                          after the                              registers moved as above; stopped
                          first round                            after the first repair round, where
                                                                 ``top_remove_buffers`` stood at
                                                                 -147.8 ps (2,513 endpoints)
``top_place_launch`` (6)  -34.8 ps      -8,804.0 ps  651         the stage as committed in e099798:
                                                                 the arbiter keeps its synthesis
                                                                 buffers, and only registers whose
                                                                 input comes from a register are
                                                                 moved (366)
========================  ============  ===========  ==========  =====================================

Run ``top_place_launch``: 119,981 cells, 20,368.5 um2; cclk -34.8 ps (2.8%
of the 1,250 ps period), mclk -23.4 ps at one endpoint (1.9%), pclk
+404.5 ps, hclk0 to hclk7 at least +52.9 ps. Its slowest groups::

   u_core -> u_core/u_rsp_path               -34.8 ps  14 paths
   g_column[1] -> u_core/u_bi_engine         -33.2 ps  52 paths
   u_core/u_rsp_path -> u_port7              -32.1 ps 170 paths
   u_core/u_rsp_path -> u_port3              -32.0 ps 170 paths
   u_core -> u_core/u_data_path              -30.8 ps   1 path
   u_core/u_bi_engine -> u_port7             -30.4 ps  14 paths

The three runs place the same netlist but differ after the first repair
round by up to 80 ps, so a single run's first-round figure judges little;
the committed stage is judged on its own final figure.

3. Repair after the tree (run top_remove_buffers, 8 threads)
============================================================

The repair stages now run shift first and func second, as in the
partition, so that func's setup repair sees shift's hold buffers: in
``top_tclk_muxes`` a shift hold buffer (HB4xp67, 193 ps) stood on a miss
table clock-gate enable path that missed by 341 ps. Func repairs setup
again (10 passes, 10% of the failing endpoints, no buffer removal).

=========================  ==================================================
Stage                      Figure
=========================  ==================================================
Clock trees                cclk top sinks 589.0 to 738.1 ps (mean 655.8,
                           skew 149.1 ps), partitions 898.8 ps mean (skew
                           65.8 ps); gated registers 70.1 ps after free
                           ones; mclk mean 660.1 ps, pclk 678.5 ps
Shift hold repair          1,755 hold buffers, 176.0 um2 (0.76% of cell
                           area); tclk hold +21.2 ps at SS, +10.0 ps at FF
Func, before setup repair  worst -195.8 ps over all clocks (828 endpoints,
                           an mclk clock-gate enable of the AXI4 master)
Func, after setup repair   -72.9 ps (66 endpoints, TNS -11,517.5 ps, the
                           snoop engine's ``take_n[3]``), 2,240 s
Func hold repair           4,315 endpoints to repair (worst -183.5 ps at
                           ``u_port1/scan_in[2]``); stopped after 37 minutes
                           without a progress line, to free the cores for
                           run ``top_place_launch``
=========================  ==================================================

For comparison, run ``top_tclk_muxes`` (RTL of 11fdecb, func before shift,
no setup repair after the tree) stood at -353.5 ps after its func repair.

4. Pictures and trial global route
==================================

``make top-pictures`` on the placed database of run ``top_place_launch``
(4 threads) wrote ``runs/msc_top_place.png`` and
``runs/msc_top_congestion.png``. Its trial global route of three rounds
(ideal clocks, no tree) left 1,916 overflow (M4 890, M6 498, M2 399),
against 4,224 for run ``top_rsp_headers``; cclk read -282.4 ps there and
mclk -36.2 ps, with pclk +395.8 ps and hclk0 to hclk7 at least +52.7 ps.

5. Hold before setup in func (d0f1e19)
======================================

In run ``top_remove_buffers`` func repaired setup first and hold second;
its hold repair (4,315 endpoints) printed no progress line in 37 minutes
and was stopped. Trial ``top_hold_only`` (3 threads, the same shift
database, func with hold repair only) repaired 4,290 endpoints in 400 s:
cclk hold +11.8 ps at SS and -0.0 ps at FF with placement parasitics,
5,654 hold buffers of both modes (2.43% of cell area); the endpoints are
mostly the ports' input paths (1,088 feed-through inputs, 273 of the AXI4
master, the partitions' scan inputs) against trees of about 660 ps. The
func stage now repairs hold first and setup second. Run
``top_place_launch`` was taken on through the tree with it: cts, shift
(1,703 hold buffers, 0.74%; tclk hold +16.2 ps at SS) and func hold
(5,190 endpoints, 453 s at 8 threads); its func setup repair started from
-253.5 ps at 1,869 endpoints and had not ended when this record was
written, so it has no figure after the tree here.
