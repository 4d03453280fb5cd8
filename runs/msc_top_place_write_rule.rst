==============================================
Top placement after the write-rule repairs
==============================================

1. Runs
=======

Two trial placements (``make top-place`` at four threads, each in a build
folder of its own) measure what the repairs after 15a679f do to the top's
placed timing. Run ``top_write_31cbe86`` places the RTL of 31cbe86 (the write
rule of the interface specification, section 4.3) with the partition views
of run ``port_words_16f3f5c``. Run ``top_slots_a34f41c`` places the RTL of
a34f41c, which adds the exact miss-table room, the HEAD_CTRL order, the RwD
line slots and the two timing changes of f550f67, with views written from
the placed partition of run ``port_slots_a34f41c`` (ideal clocks inside the
partition). Neither run went past placement.

2. Causes and changes
=====================

Run ``top_write_31cbe86`` read ``cclk`` -217.9 ps at 2,148 endpoints, against
-129.2 ps at 3,199 for run ``top_repair_2de6d40`` on the RTL before it. Its
worst groups were the snoop choice of the back-invalidate engine and the
P2 head fanned out to the miss table's lock terms::

   g_column[1] -> u_core/u_miss_table   -217.9 ps  256 paths  (col_bisnp_free to snoop_pend)
   g_column[1] -> u_core/u_bi_engine    -196.8 ps   31 paths
   u_core      -> u_core/u_tag_pipe     -162.6 ps   28 paths  (p2_part to r3_write_bank)
   u_core/u_bi_engine (its own loop)    -157.9 ps   13 paths

On the second path, 370 ps of the 1,343 ps went to buffers between
``p2_part`` and the first gate, because the head reached every entry's
claim, turn and snoop terms. Commit f550f67 gives the tag update each way's
entry state without the head and applies the head per way. It also
registers the engine's free BISnp slots from the slots left after the snoop
in flight and the one chosen, and has the miss table take a snoop as sent a
cycle late, so neither end of the choice loop sits in the columns or in the
entries.

3. Results
==========

The following table gives the placed timing at SS with placement
parasitics, as the placement stage reports it.

========================  ============  ============  ==========  ============
Run                       ``cclk`` WNS  ``cclk`` TNS  Endpoints   Cells placed
========================  ============  ============  ==========  ============
``top_repair_2de6d40``    -129.2 ps     -132,154 ps   3,199       133,398
``top_write_31cbe86``     -217.9 ps     -119,654 ps   2,148       134,166
``top_slots_a34f41c``     -132.5 ps     -23,974 ps    645         135,834
========================  ============  ============  ==========  ============

``mclk`` read +65.3 and +73.5 ps, ``pclk`` +402.7 and +406.0 ps. The
``hclk`` figures (+29 and +248 ps) are not comparable, because the second run
uses views of a partition without clock trees.

Run ``top_slots_a34f41c``'s slowest groups::

   u_core      -> u_core/u_miss_table   -132.5 ps  434 paths  (p3_local to the queue counts)
   u_core      -> u_core/u_tag_pipe      -98.7 ps   24 paths
   u_core/u_arbiter -> u_core            -59.3 ps    4 paths
   u_core      -> g_column[0]            -49.1 ps    1 path
   u_core/u_miss_table -> u_core/u_arbiter  -44.2 ps  7 paths

The first is the one-cycle merge loop, whose 16 line compares now run a
cycle early on the P2 address (26ab89e). Run ``top_slots_26ab89e``, the top's
layout of that RTL with the final views of run ``port_slots_a34f41c`` at six
threads, placed at -108.9 ps (548 endpoints, TNS -7,877 ps), with the merge
loop no longer among its slowest groups (the run was stopped in its tree
stage when the partition's outline went back to its sized width)::

   u_core/u_bi_engine (its own loop)          -108.9 ps  42 paths
   u_core/u_data_path (SRAM half-cycle)        -87.8 ps   9 paths
   u_core      -> u_core/u_tag_pipe            -75.8 ps  21 paths
   u_core/u_miss_table -> u_core/u_bi_engine   -60.4 ps   9 paths

4. Not checked
==============

Neither run was routed, and placement parasitics favour short paths over
the routed figures (run ``top_repair_2de6d40`` went from -129.2 ps placed to
-565.1 ps routed). The SRAM views are typical-only, so these figures are
estimates. The room decision of the arbiter now takes the P3 allocation
late (3d2eea4); it is not among the groups above.
