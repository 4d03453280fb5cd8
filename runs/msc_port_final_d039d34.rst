==============================================
Port partition in its sized outline
==============================================

1. Run
======

Run ``port_final_d039d34`` builds the partition of the RTL of d039d34 from
synthesis to GDS at six threads (``make THREADS=6 port-final``) in the
outline that the floorplan sizes at 58%. Its RTL differs from that of run
``port_slots_a34f41c`` by the head receive's sorting rule: a MemWr goes onto
the snoop write-back stream only when no older write of its head to the line
holds an RwD slot (interface specification, section 7.3). The partition RTL
has not changed since; b17dbed changes only the top, the bench and the
documents.

A first run on c718362 in the 121.068 um outline (run ``port_c718362``)
stopped in the shift ECO's route with DRT-0206 at ``c_req_opcode[3]``. Its
detailed route had kept one M5 spacing error at ``c_req_valid``: the
topmost east pins lay 0.07 um below the routing ceiling that the top's
abstract obstructs. Since 1ae39ff the east and west pin slots stay 0.216 um
inside the band (2,619 of 2,625 tracks left).

The table compares it with the run before.

=========================  =====================  =====================
Figure                     port_slots_a34f41c     port_final_d039d34
=========================  =====================  =====================
Synthesized cells          26,246 (4,027 um2)     26,590 (4,086 um2)
Flops                      8,470                  8,572
Outline (die)              131.112 x 74.000 um    122.634 x 74.000 um
Utilization                53% at the floorplan,  58% at the floorplan,
                           52.7% placed, 58.0%    57% placed, 62.9%
                           final                  final
Final cells                31,484                 31,784
Hold buffers               5.07% (2,625 cells)    4.98% (2,609 cells)
SLVT share                 0.6%                   0.5%
=========================  =====================  =====================

2. Sign-off
===========

``signoff run signoff/msc_port.toml --record -j 6`` on b17dbed (29 min):
SIGNOFF PASS, 26 checks.

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS msc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  =====================  =====================
Figure                     port_slots_a34f41c     port_final_d039d34
=========================  =====================  =====================
Setup, func SS             +5.6 ps                +5.4 ps
Hold, FF                   +8.0 ps                +7.8 ps
Power, test=workload       4.85 mW                5.085 mW
IR drop, VDD               0.19%                  0.22%
Port skew, cclk SS         30.6 ps                37.7 ps
Coverage, lines/branches   99.82 / 99.27%         99.82 / 99.29%
Mutants, all / control     28 of 30, 16 of 20     28 of 30, 16 of 20
=========================  =====================  =====================

The survivors are 23 and 24 of the full set and 92, 93, 98 and 110 of the
control set. Survivor 23 holds the snoop record's ``live`` term at 1 in the
time-out of an entry, which differs only when an entry expires in the cycle
where its head's reset reaches the core side, and survivor 24 shortens a
response FIFO's flush wait after a head reset, as 22 did in the run before.
These reasons rest on reading, not on proofs.

The own scan shift simulation of sign-off's final netlist
(``make scan-shift-port``) shifts 4 chains through all 8,572 flops, each
exactly its length.
