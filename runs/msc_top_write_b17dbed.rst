==============================================
Top placement with the completion records
==============================================

1. Run
======

Run ``top_write_b17dbed`` lays the top of b17dbed out from synthesis at
eight threads (``make THREADS=8 build/msc_top/5_4_groute.odb``) on the views
of the partition of run ``port_final_d039d34``, whose outline is 122.634 um
wide. Its RTL differs from that of run ``top_slots_26ab89e`` by the write
rule: writes are written at once, their Cmp waits as a completion record in
the port column, and the miss table keeps the protected bytes and the
record state of each entry (interface specification, section 4.3).

The table compares the placement with the run before.

=========================  =====================  =====================
Figure                     top_slots_26ab89e      top_write_b17dbed
=========================  =====================  =====================
Synthesized cells          115,784                133,489
Port column, each          2,653                  3,881
Miss table                 22,932                 29,453
Placed cells               134,835                150,635
Cell area                  22,472 um2             25,074 um2
Die                        602.6 x 403.9 um       597.5 x 401.8 um
Utilization, placed        54.6%                  54.4%
cclk worst, SS             -108.9 ps              -63.4 ps
cclk failing endpoints     548                    142
cclk TNS                   -7,877 ps              -1,320 ps
mclk worst, SS             positive               +95.4 ps
=========================  =====================  =====================

The synthesized counts of the units come from a synthesis of the same RTL
in a separate build folder.

2. Paths
========

The worst paths after the placement's repair, one for each pair of units
(placement parasitics, SS):

::

  -63.4  u_core/u_data_path/g_bank[2].u_sram/ce_fall -> u_macro_high/ce_in
  -51.8  u_core/p6_part[1] -> u_core/u_rsp_path/c_rsp_opcode[1]
  -31.0  u_core/u_rsp_path/c_rsp_data_west[29] -> u_port3/c_rsp_data[29]
  -25.3  u_core/u_rsp_path/c_rsp_data_east[89] -> u_port7/c_rsp_data[89]
  -16.6  u_core/u_arbiter/grant_tag_q[23] -> u_core/u_tag_pipe/g_bank[0].u_sram/addr_fall[3]
   -8.9  u_core/p4_done_pass -> g_column[0].u_column/c_wb_credit
   -4.8  u_core/recorded[47] -> u_core/u_arbiter/cand_bank[3]

The new logic shows only in the last two: the done pulse of a written
write into the column's falling-edge credit register, and the entries held
by records into the miss table's candidate choice. The paths that led the
run before (the snoop choice loop, the tag pipe, the merge loop) are no
longer among the worst, since the lock state per way has fewer fields.

3. Not run
==========

The clock tree, the repair stages and the global route were running at the
landing point; the detailed route, the ECO stages and sign-off of the top
were not run, so no routed or signed-off figure of this top exists.

4. The same layout from an empty build folder
=============================================

Run ``port_again_d039d34`` laid the partition out again with
``make THREADS=6 port-final`` at f7d9811, on a new machine whose build
folder was empty; the partition's RTL and flow are those of run
``port_final_d039d34``. It took 1 h 56 min (detailed route 1,905 s; the
shift ECO's route stopped once at DRT-1231 and passed on its second
attempt) and ended with the same counts: 31,784 final cells, 8,572 flops,
2,609 hold buffers (4.98%), SLVT 0.5%. No sign-off run was made on it.

Run ``top_again_b17dbed`` then took the top through placement
(``make -j3 THREADS=8``, the three partition views in parallel). Its
netlist is that of a synthesis started on the placed partition's views,
which the top's synthesis reads only as black boxes; a second synthesis on
the final views, in a separate folder, wrote a byte-identical netlist. The
placement stage took 6,497.5 s and gave the figures of the table above to
the last digit: ``cclk`` -63.376 ps at 142 endpoints, TNS -1,319.6 ps,
``mclk`` +95.4 ps, every ``hclk`` positive. The clock tree stage then took 4,485.3 s
(158,744 cells after it): ``cclk`` reaches its 21,376 top sinks at 495.0
to 578.8 ps (mean 539.4 ps, 83.8 ps apart) and the eight partitions' flops
at 679.3 to 801.4 ps with the views' latency included; ``mclk`` 505.4 to
585.8 ps, ``pclk`` 539.9 to 669.9 ps, each ``hclk`` 589.4 to 614.8 ps with
its view. No timing is reported by that stage. The shift repair stage after
it was stopped at the landing point; no later stage of this top was run.

