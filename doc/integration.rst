.. ============================================================================
.. integration.rst  Notes for placing the slice in the chip
.. ============================================================================

=====================================
SEARSPORT-MSC integration notes
=====================================

1 Block
=======

SEARSPORT-MSC is delivered as one hard block, ``msc_top``, with its eight ``msc_port`` partitions placed inside.
The chip sees only ``msc_top``. Its ports, encodings and behaviour are given in the interface specification, and its
floorplan, clocking and budgets in the plan. The outline is a 3:2 rectangle, long east to west, with its size given
by the hand-off LEF.

2 Pins
======

The pins are grouped by edge as listed in the following table. Head 0 is at the north end of the west edge and
head 4 at the north end of the east edge, and each head's pins stand in front of its partition. The order inside
each group is given by the pin order files of the hand-off.

======= ======================================================================== ======= =========
Edge    Ports                                                                    Pins    Layers
======= ======================================================================== ======= =========
west    ``h0_*`` to ``h3_*``, ``hclk0-3``, ``rst_h0_n`` to ``rst_h3_n``,          3,272   M4, M6
        ``scan_in`` and ``scan_out`` bits 0 to 15
east    ``h4_*`` to ``h7_*``, ``hclk4-7``, ``rst_h4_n`` to ``rst_h7_n``,          3,272   M4, M6
        ``scan_in`` and ``scan_out`` bits 16 to 31
north   ``axi_*``, ``mclk``, ``rst_m_n``, ``ft_out[543:0]``                      1,246   M5, M7
south   ``ft_in[543:0]``, ``cclk``, ``pclk``, ``tclk``, ``rst_c_n``,              567     M5, M7
        ``test_mode``, ``scan_en``, ``fatal_error``, ``scan_in`` and
        ``scan_out`` bits 32 to 39
======= ======================================================================== ======= =========

A side counts 4 x 808 head signals, 4 clocks, 4 resets and 4 x 8 scan pins, 3,272 in all. The north edge counts
700 AXI4 signals, ``mclk``, ``rst_m_n`` and 544 feed-through outputs, 1,246 in all. The south edge counts 544
feed-through inputs, seven single pins and 16 scan pins, 567 in all. The block has 2 x 3,272 + 1,246 + 567 = 8,357
signal pins.

The feed-through enters on the south edge and leaves on the north edge, so the next slice's ``ft_in`` faces this
slice's ``ft_out``. Each port group is synchronous to one clock, as listed in the following table.

============================================= ===============================
Ports                                         Clock
============================================= ===============================
``hN_*``                                      ``hclkN``
``axi_*``                                     ``mclk``
``ft_in``, ``ft_out``                         ``pclk``
``fatal_error``                               ``cclk``
``scan_in``, ``scan_out``                     ``tclk``
``rst_*_n``, ``test_mode``, ``scan_en``       none (asynchronous or static)
============================================= ===============================

3 Clocks
========

The clocks are listed in the following table with their insertion inside the slice, from the port to the sinks at
SS. Where no target is set, the insertion is measured on the routed block and given in the Liberty view.

=============== ========== =========================== ============================================
Port            Frequency  Source                      Insertion inside the slice
=============== ========== =========================== ============================================
``hclk0-7``     1.0 GHz    head N's CXL controller     595 ps
``cclk``        800 MHz    core PLL                    350 ps at the top, 595 ps in the partitions
``mclk``        800 MHz    memory controller           measured
``pclk``        1.0 GHz    neighbour's fabric bus      measured
``tclk``        100 MHz    chip's test clock           measured, one window per level
=============== ========== =========================== ============================================

The chip's clock tree must deliver each clock to its port and balance its own registers that exchange data with
the slice against the slice's insertion. The port budgets of the plan, section 6.2, count from the mean clock
arrival at the slice's registers, so a head controller, the memory controller and the neighbouring slices see
their full budget only when their registers are clocked at that arrival. No balance is needed between clocks,
because every crossing between them is synchronized inside the slice. The setup uncertainty of the plan, section
6.2, is the whole allowance for jitter at the ports.

The resets act through synchronous logic, so every clock of a domain must run while that domain's reset is low. In
shift only ``tclk`` is needed. The clock multiplexers at the domain roots are plain multiplexers, so a change of
``test_mode`` can produce a short clock pulse. Scan data is loaded after the change into shift, and every reset is
applied after the change back to functional operation.

4 Resets
========

The reset ports are ``rst_h0_n`` to ``rst_h7_n``, ``rst_c_n`` and ``rst_m_n``, all active low. Each is asserted
asynchronously and released in any order, and each must stay low for at least the minimum length given in the
interface specification, section 2.2, which also states what each reset alone and all together clear and what the
other domains see. At power-up all resets are asserted together, and the first request is accepted after the tag
sweep. The AXI4 slave must be reset together with ``rst_m_n``. After a core reset the hosts must be reset or must
drop their copies, because the slice no longer tracks them. Resets have no effect while ``test_mode`` is 1.

5 Scan
======

The scan ports are listed in the following table. Chain k starts at ``scan_in[k]`` and ends at ``scan_out[k]``.

=============================== =============================================================
Ports                           Chains
=============================== =============================================================
``scan_in[4N+3:4N]``            the four chains of partition N, two on each of its trees
``scan_in[39:32]``              the eight chains of the top
``scan_out``                    as ``scan_in``
``scan_en``                     1 selects the scan input of every flop
``test_mode``                   1 clocks every register from ``tclk`` and disables the SRAMs
=============================== =============================================================

The modes are listed in the following table. No other test mode is constrained or delivered.

=========== ============= =========== ====================================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== ====================================================
``func``    0             0           ``hclk0-7``, ``cclk``, ``mclk``, ``pclk``
``shift``   1             1           ``tclk`` at up to 100 MHz
=========== ============= =========== ====================================================

The chip, write and read enables of every SRAM are held inactive at the macro pins while ``test_mode`` is 1. The
chains are stitched after placement, and their order is that of the routed netlist.

6 Supply and IR drop
====================

The block has the supplies ``VDD`` and ``VSS``, with its supply pins on M9. The static IR drop limit of 3% per rail
is measured from those pins and shared as 2.25% at the top and 0.75% in each partition, so the chip's own drop up
to the pins is outside it and must be budgeted by the chip. The macro power used for the analysis is given in the
plan, section 9. Power at the testbench's sustained workload is recorded in the run records.

7 Hand-off views
================

The hand-off views are listed in the following table. Each level is ``msc_top`` or ``msc_port``.

======================= ================= ========================================================================
View                    Levels            Contents
======================= ================= ========================================================================
GDS                     ``msc_top``       layout with the eight partitions merged
LEF                     ``msc_top``       outline, pins, routing obstructions on M1 to M7, supply pins
Liberty                 ``msc_top``       timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
                                          0 C)
netlist                 both              routed Verilog with scan chains and hold buffers
SPEF                    both              parasitics extracted from the routed database
SDC                     both              constraints, one file for each mode (``func``, ``shift``)
pin orders              both              pins by edge, with layer and order
hold-buffer report      both              hold-buffer area as a share of standard-cell area, against the limit
                                          of its level
======================= ================= ========================================================================

The SRAMs have a typical timing view only, so every arc of the Liberty model that passes through a macro is an
estimate at all three corners.
