==============================================
Top of the repaired RTL, synthesis to GDS
==============================================

1. Run
======

Run ``top_repair_2de6d40`` lays out the top of the current RTL (that of
15a679f) at six threads from synthesis to the global route, and at eight
for the detailed route. It was floored and placed with the partition's
views of run ``port_repair_6cf00c4`` from before that run's slew repair.
The partition was then laid out again (run ``port_words_16f3f5c``) in the
same outline with the same pins, and its obstructions now lie inside those
the top was routed with (0.877 to 73.003 um against 0.811 to 73.067 um).
The threshold-voltage stages, the final stage and sign-off use that
partition's views and GDS.

The ECO stages with their new route of the whole top (``TOP_ECO=1``) take
about two hours on this machine and were not run (``TOP_ECO=0``). The fix
stage for the router's last violations was started on the routed database
and stopped for time after its first iteration (243 to 2,416 violations;
its first attempt had stopped at a pin without access, which 2981806
handles). The threshold-voltage stages ran on the routed database as it
came from the router (``TOP_ECO_FIX=0``).

2. Stages
=========

The figures below come from each stage's log (SS, flow parasitics).

=====================  ===========================================  =========
Stage                  Result                                       Time
=====================  ===========================================  =========
Synthesis              114,895 cells, 17,660 um2                    --
Placement              133,398 cells, 52.8%; ``cclk`` -129.2 ps     2,813 s
                       at 3,199 endpoints
Trees                  4,496 tree buffers; ``cclk`` 535.2 ps mean,  2,219 s
                       111.9 ps skew at the top's sinks
Shift repair           1,836 hold buffers; ``tclk`` hold +25.4 ps   206 s
                       SS, +9.9 ps FF
Func repair            3,148 hold buffers (1.35%); ``cclk``         326 s
                       -380.8 ps, TNS -382.4 ns, 3,263 pins
Global route           775 overflow; ``cclk`` -368.7 ps, TNS        1,467 s
                       -722.9 ns, 6,178 pins
Detailed route         81,248 / 20,333 / 17,698 / 1,486 / 668 /     8,748 s
                       544 / 451 / 430 / 394 / 390 / 243
                       violations over iterations 0 to 10
Threshold voltage      6,876 cells to SLVT, then 568 to RVT in       1,327 s
                       shift and 10 in func; ``cclk`` -565.1 ps
                       (TNS -1,175.7 ns, 8,128 pins) before and
                       -536.6 ps (-585.9 ns, 4,240 pins) after; hold
                       at FF -47.7 ps in shift, -70.3 ps in func;
                       SLVT 26.2%
Final and GDS          145,500 cells                                257 s
=====================  ===========================================  =========

The global route's worst groups at ``cclk`` were the miss table
(-368.7 ps, 2,473 endpoints), the tag pipe (-337.0 ps, 1,078) and the
response path into partitions 5 to 7 (-318.1 to -284.7 ps). The router's
243 violations left are 67 shorts, 93 end-of-line keep-outs, 31 metal
spacings, 28 cut spacings, 23 end-of-line spacings and one cut short.

3. Sign-off
===========

``signoff run signoff/msc_top.toml --only
parasitics,corners,slack,electrical,power,ir,placement,macros,grid,structure,size,lvs,levels,equiv,rtl,crossings
-j 12`` on 85a7365, beside a CI dry run for its first 30 minutes.

=========================  ===========================================
Check                      Result
=========================  ===========================================
size                       open: 104,870 cells against 57,000
structure                  pass, 7 of 7
equiv                      pass, 6 of 6
placement                  pass, 4 of 4
grid                       pass, 7 of 7
crossings                  pass, 8 of 8
rtl                        pass, 7 of 7
lvs                        fail: 38 shorts (VSS to
                           ``u_core/u_data_path/read_data[1837]`` and
                           37 more), the router's shorts
macros                     fail, 18 of 19: the partition's LEF given
                           to sign-off was the new abstract, whose
                           obstructions differ from the LEF that the
                           top was laid out with (12 layers); the
                           latter is back in place, not judged again
parasitics, corners,       not ended at the landing point, about 65
slack, electrical, power,  minutes in (its extraction had been written)
ir, levels
=========================  ===========================================

The new abstract's obstructions (0.877 to 73.003 um) lie inside the old
ones (0.811 to 73.067 um), so the top's wires keep their distance from the
new partition's shapes; a rebuild from the committed files writes the new
abstract first and lays the top out with it.

4. Not run
==========

The ECO stages and their new route, the fix stage to its end, the full
sign-off run, the own flat timing and clock checks, and the top's
gate-level bench were not run on this database.
