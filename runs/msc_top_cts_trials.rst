=============================================================================
msc_top tree-stage trials: threshold voltage, clusters, buffer spacing
=============================================================================

1. Inputs and how they were run
===============================

Each trial runs the tree stage (``flow/msc_top/cts.tcl`` of 30e4af9 and
the commit after it) on the placement of run ``top_trees_a803705`` (RTL
of 32ef391), at 2 or 4 threads, with the options below set through the
environment. The figures are the stage's own report: arrivals at SS
with placement parasitics, after the insertion trims, the way the same
report read 640.6 ps for ``cclk`` in run ``top_trees_a803705``. None of
these trees was routed in this record.

* ``a``: ``TOP_CLOCK_VT=SL`` (tree buffers in SLVT), clusters and
  spacing left to the tree builder.
* ``b``: LVT, ``TOP_CTS_CLUSTER_SIZE=30``, ``TOP_CTS_CLUSTER_DIAMETER=60``.
* ``c``: SLVT, ``TOP_CTS_BUFFER_DISTANCE=80`` (um between buffers on the
  trunk).
* ``d``: SLVT, buffers every 150 um.
* ``e``: SLVT, buffers every 60 um.
* ``f``: as ``c``, and each leaf net's free registers behind one
  ``BUFx2_ASAP7_75t_L`` (``TOP_FREE_DELAY_CELL``).
* ``g``: as ``f`` with ``BUFx4_ASAP7_75t_SL``.

2. Figures
==========

``cclk`` at the top's sinks (17,462), into the partitions (view
included), ``mclk`` and ``pclk`` at the top's sinks; min to max (mean),
skew; all in ps.

======== ========================== ================= ============= ============= ========
trial    cclk top                   cclk partitions   mclk skew     pclk skew     buffers
======== ========================== ================= ============= ============= ========
baseline 595.5 to 705.1 (640.6) 109.7 859.5, 119.1       94.8          24.3          4,495
a        531.7 to 655.1 (578.2) 123.3 798.1, 98.7        69.8          113.2         4,384
b        558.9 to 729.0 (641.1) 170.1 869.2, 97.0        133.1         98.5          912
c        452.2 to 592.3 (523.3) 140.0 739.7, 110.9       88.3          114.8         4,331
d        431.2 to 629.9 (531.2) 198.7 778.1, 96.9        83.9          113.5         4,326
e        464.8 to 587.7 (527.6) 122.9 751.4, 97.3        83.0          114.2         4,353
f        470.9 to 592.3 (531.9) 121.3 752.7, 117.8       77.7          114.8         4,331 + 1,639
g        470.9 to 592.3 (530.7) 121.3 749.4, 117.8       77.7          114.8         4,331 + 1,639
======== ========================== ================= ============= ============= ========

The baseline is the tree stage of run ``top_trees_a803705`` (LVT, the
builder's own clusters of 10 within 50 um, no spacing given).

Gated against free registers of ``cclk`` (means): baseline 652.0 against
614.0 ps, ``a`` 589.2 against 552.4, ``c`` 535.1 against 495.7, ``f``
534.7 against 525.3 and ``g`` 534.7 against 521.2 ps. The free
registers sit on 1,576 leaf nets of ``cclk`` and 63 of ``mclk``
beside the clock-gate copies, about three to a net.

Clock slew at SS at the registers' clock pins (placement parasitics,
derates off): baseline ``cclk`` median 29.8 ps, 99th percentile 71.9 ps,
worst 106.1 ps, 1,557 pins over 60 ps; trial ``a`` 29.7, 71.7, 93.2 ps
and 1,478 pins.

3. Reading
==========

* SLVT buffers take about 62 ps off ``cclk`` (``a``); a buffer every
  80 um on the trunk takes about 55 ps more (``c``). The extracted clock
  path of a typical register in run ``top_trees_a803705`` has two
  buffers on each of the first two trunk levels (``clkbuf_1_1_0`` and
  ``_1``, ``clkbuf_2_3_0`` and ``_1``, 35 to 39 ps each); whether trial
  ``c`` has fewer there was not read. At 150 um the skew rose to
  198.7 ps; at 60 um the figures were close to those of 80 um.
* Larger leaf clusters (``b``) cut the buffers to 912 but not the
  latency, and widened the skew to 170.1 ps.
* A buffer in front of each leaf's free registers closes most of the
  gated-to-free gap (39.4 to 9.4 ps) and takes ``cclk``'s skew from
  140.0 to 121.3 ps, for 1,639 buffers.
* ``pclk``'s skew rose from 24.3 to about 114 ps with SLVT buffers in
  every trial that used them; its cause was not read.
* With the SLVT tree the top's SLVT share grows by about its buffers'
  share of cells (about 3 points, against 21.5% of 28% in run
  ``top_trees_a803705``); not measured here.
* No trial reaches 350 ps at the top's sinks: the port, its buffer,
  the multiplexer and the three wire buffers to the tree's root take
  156.5 ps of the extracted 605.9 ps at a typical register of run
  ``top_trees_a803705``, and the tree's levels about 35 ps each.

4. Trial f through global route
===============================

The shift and func stages and the global route (flow of 30e4af9, 4
threads) ran on the tree of trial ``f``:

* Shift: hold SS +20.1 ps, FF +9.3 ps; 1,751 hold buffers (0.81%);
  SLVT 24.0% of 132,247 cells (21.8% in run ``top_trees_a803705``).
* Func: ``cclk`` -123.2 ps (TNS -38.4 ns, 1,349 pins) and ``mclk``
  -93.9 ps, against -234.0 ps (TNS -174.6 ns) and -234.2 ps in run
  ``top_trees_a803705``; hold buffers 1.42% of the area (1.59%);
  133,641 cells, 22,209.7 um2; SLVT 23.7%.
* Global route: 113 overflow (98), ``cclk`` -695.0 ps (-451.5 ps) with
  TNS -408.0 ns (-485.3 ns). The worst path starts at
  ``u_core/u_tag_pipe/sweep_done`` and reaches the tag banks' write
  registers through a 695 ps wire behind ``u_core/wire17913`` (39 fF,
  217 ps of slew) on the register's fan-out, which placement's buffering
  left long; the clock paths on both sides read 497.0 and 451.3 ps
  (rise launch, fall capture after half a period).

The flow takes trial ``f``'s settings as its defaults (SLVT tree
buffers, a buffer every 80 um, free registers behind a
``BUFx2_ASAP7_75t_L``). No run has yet routed them.
