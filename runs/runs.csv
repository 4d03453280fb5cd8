run,level,rtl,stage,wns_hclk_ps,wns_cclk_ps,wns_tclk_ps,tns_ps,hold_hclk_ps,hold_cclk_ps,hold_tclk_ps,overflow,drc,cells_synth,cells_placed,area_um2,note
port_place_previous,partition,earlier,placement,23.8,10.1,945.7,0.0,17.0,26.0,17.0,n/a,n/a,47291,46998,6589,figures of an earlier run of the same flow; no clock gates; die 168.318 x 74.000 um at 55.9%
port_icg_first,partition,a3db3f4,placement,147.1,42.9,945.5,0.0,10.9,34.8,15.8,n/a,n/a,27156,28299,4878,clock gates; shift timed only 1591 of about 18700 endpoints because SE held at 1 blocks the clock in OpenSTA; rejected
port_icg_free_se,partition,a3db3f4,placement,147.1,42.9,-30903.1,-1379265.5,10.9,34.8,10.9,n/a,n/a,27156,28299,4878,shift case moved to scan flop SE pins; scan_en left on one buffer for 8800 loads; rejected
port_nogate,partition,d5019b7,placement,-8.9,2.2,948.1,-181.1,25.0,25.1,25.0,n/a,n/a,48927,48869,6901,clock gates off (SYNTH_GATE_MIN_FLOPS=0) for comparison; die 173.934 x 74.000 um at 56.6%; SLVT 10.0%
port_icg,partition,d5019b7,placement,186.4,38.6,944.7,0.0,10.8,35.2,10.8,n/a,n/a,28220,29494,5105,59 clock gates; scan_en buffered; die 128.304 x 74.000 um at 57.3%; SLVT 0.1%; ci-port and check-floorplan-bad pass
port_depth4,partition,d5019b7,synthesis,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,26586,n/a,3966,WDATA_DEPTH 4 with clock gates; 8319 flops and 56 gates
port_depth5,partition,d5019b7,synthesis,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,27298,n/a,4107,WDATA_DEPTH 5 with clock gates; 8622 flops and 57 gates
port_depth6,partition,d5019b7,synthesis,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,28220,n/a,4288,WDATA_DEPTH 6 (the RTL default) with clock gates; 9009 flops and 59 gates
port_depth7,partition,d5019b7,synthesis,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,29133,n/a,4421,WDATA_DEPTH 7 with clock gates; 9293 flops and 60 gates
top_place_view_clock,top,ec0e890^,placement,-3985.1,-4095.4,n/a,-28091324.6,n/a,n/a,n/a,n/a,n/a,119749,139375,21605,partition view carried 3030 ps of unbuffered clock path; mclk -50.6 ps; pclk +369.5 ps; die 653.2 x 438.5 um at 52.8%; rejected
top_place,top,ec0e890^,placement,-492.9,-1237.6,n/a,-1741872.9,n/a,n/a,n/a,n/a,n/a,119749,139375,21579,partition clocks ideal in the view; mclk +13.9 ps; pclk +369.5 ps; hclk misses are head-chain scan ports fixed in the SDC afterwards; cclk worst is the arbiter P1 address (16 logic cells)
top_groute_trial,top,ec0e890^,global route,45.2,-1425.6,n/a,n/a,n/a,n/a,n/a,22221,n/a,119749,139375,21579,trial route on top_place with 3 overflow rounds in 402 s (20 rounds stopped in round 7 after 19 min); worst layer M4 8848; mclk +4.8 ps; pclk +366.6 ps
port_place_depth4,partition,d5d5574,placement,171.8,11.7,893.7,0.0,10.5,32.6,10.5,n/a,n/a,26586,27913,4731,WDATA_DEPTH 4 with clock gates and the BIConflict pins; die 119.286 x 74.000 um at 57%; SLVT 0.1%; built by the CI flow from a clean clone; cclk worst is a core input into the snoop record
top_place_head,top,3328b23,placement,241.9,-1448.0,n/a,-1687932.3,n/a,n/a,n/a,n/a,n/a,119077,139238,21885,on the WDATA_DEPTH 4 partition with BIConflict pins; die 586.7 x 393.1 um at 52.9%; mclk +5.9 ps; pclk +367.1 ps; 6308 cclk endpoints fail; no setup repair of the long cclk wires yet
top_place_spread,top,376d773,placement,241.8,-291.5,n/a,-37621.3,n/a,n/a,n/a,n/a,n/a,102549,123960,20216,placed partition views; density 0.60 to 0.40; scan_en tree of 827 buffers built by location (repair_design had not finished it in 25 min); setup repair with arbiter-to-arbiter paths excluded (661 s); cclk -1448 to -291.5 ps and 6308 to 765 failing endpoints; mclk +35.7 ps; pclk +404.7 ps
top_groute_trial_spread,top,376d773,global route,72.4,-394.1,n/a,n/a,n/a,n/a,n/a,2510,n/a,102549,123960,20216,trial route of top_place_spread on the final partition views with the flow's adjustments (0.15 and M2 0.30) and 3 rounds in 312 s; 22221 to 2510 (M2 955 and M4 739 worst); mclk -10.3 ps; pclk +410.1 ps
top_place_final,top,376d773,placement,27.1,-238.9,n/a,-55465.8,n/a,n/a,n/a,n/a,n/a,102549,123971,20170,on the final partition views (partition 119.07 um wide after the core interface change); die 581.5 x 391.0 um at 52.7%; 1266 cclk endpoints fail (tag pipe 3.5 register and bank addresses are logic); mclk +13.6 ps; pclk +401.8 ps; placement 1427 s on a loaded machine
top_repair_func,top,376d773,clock tree and repair,-628.1,-331.6,n/a,-441682.0,-508.9,10.0,n/a,n/a,n/a,102549,135244,21738,trees cclk top sinks 665 to 877 ps (mean 795; target 350) and partitions 711 ps mean with the view (target 595); hclk 611 to 633 ps; head ports miss by the partition's hclk latency (hold -509 ps; left out of repair); no setup repair after the tree; hold at FF +9.9 ps on cclk; hold buffers 2.05%
top_repair_shift,top,376d773,clock tree and repair,n/a,n/a,2204.1,0.0,n/a,n/a,2.0,n/a,n/a,102549,138759,22095,shift hold repair at SS and FF; tclk hold SS +22.2 ps and FF +2.0 ps; hold buffers 3.56% of cell area
port_eco_extract_in_session,partition,376d773,eco route,n/a,n/a,n/a,n/a,n/a,n/a,-8.6,0,977092,26586,27913,n/a,shift ECO extracted its parasitics in the routing session; the router then read wires as broken (connectivity breaks on untouched nets); rejected
port_final_376d773,partition,376d773,final,16.7,-6.5,486.2,-6.5,8.2,8.1,5.5,0,0,26586,27913,5176.9,ECO in its own extraction session; 92 shift hold buffers; sign-off setup miss at a clock gate enable on c_rsp_drs; hold buffers 4.72%; die 119.286 x 74.000 um; superseded by RTL 629c30d
port_final_629c30d,partition,629c30d,final,21.4,24.7,481.0,0.0,7.8,8.0,5.7,0,0,26582,27863,5139.9,rebuilt from synthesis; SDC read after the SPEF in the ECO; 5 clock gates to a faster flavour; sign-off slew 339 of 320 ps at the scan_out[1] port buffer; die 119.070 x 74.000 um
port_final_629c30d_eco,partition,629c30d,final,21.3,24.9,481.2,0.0,7.8,7.8,5.7,0,0,26582,27863,5139.9,chain end flops to SLVT (slew 294.8 ps worst); hold buffers 4.15%; SLVT 0.2%; utilization 57.3% placed and 62.7% final; sign-off fails only gatesim power and ir (bench on netlists)
top_groute_30_stopped,top,376d773,global route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,102549,138759,22095,30 overflow rounds at about 2 min a round on the loaded machine; stopped in round 7 after 14 min to keep time for detailed routing; no figures
top_groute,top,376d773,global route,-633.8,-425.3,n/a,-739184.8,-512.9,-68.0,n/a,5458,n/a,102549,138759,22095,3 overflow rounds in 515 s; M4 2462 and M3 1114 worst; mclk -45.3 ps; pclk -338.5 ps; hclk figures are the head ports of 2.5 in the record; cclk hold at SS -68.0 ps on global route estimates
top_droute_20_stopped,top,376d773,detailed route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,5458,n/a,102549,138759,22095,20 iterations allowed; iteration 0 took 28 min on the loaded machine (65000 violations at 90%); stopped to reach sign-off in time
top_place_cb25548,top,cb25548,placement,n/a,-99.4,n/a,-593.0,n/a,n/a,n/a,n/a,n/a,100473,121794,n/a,top cclk logic shortened (tag update and read a cycle ahead; merge from the compare; configuration decoded in P3; slice bits from a registered address copy); mclk +101.4 ps; pclk +403.3 ps; hclk +241.8 ps; 21 failing endpoints are wires from u_rsp_path and u_bi_engine to the west partitions; place scripts of 8f42931 on views of the placed partition
top_place_rtl_final,top,e67b4f6,placement,50.7,-151.6,n/a,-71980.4,n/a,n/a,n/a,n/a,n/a,100460,121519,19951,the RTL of cb25548 on the final partition views with the place scripts of 0c978e8; die 581.0 x 388.8 um at 53.0%; mclk +103.5 ps; pclk +405.3 ps; 1613 failing endpoints; not routed
port_final_f5edf11,partition,881a7cd,final,n/a,n/a,n/a,0.0,n/a,n/a,-1.1,0,0,26642,31332,5147.2,rebuilt on the dual-clock FIFO fix; sign-off setup +18.7 ps (func SS) and hold -1.1 ps (shift FF at 3 endpoints); power 4.55 mW; IR 0.19%; DRC and LVS clean; gatesim passes from random starts and stops at the miss-table assertion from all ones; die 118.962 x 74.000 um; functional setup repair in the ECO stopped on RSZ-0074
top_droute_1iter,top,376d773,detailed route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,5458,17911,102549,138759,22095,TOP_ROUTE_ITERATIONS=1 (iterations 0 and 1); 80201 violations after iteration 0 (shorts and end-of-line spacing on M2 to M4) and 17911 after iteration 1; 3790 s; 0 antenna violations (the LEF has no rules)
top_final_376d773,top,376d773,final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,5458,17911,102549,138759,22095,fill (3011620 filler cells) and GDS with the routed partition merged and the SRAM cells empty; 556 MB; no sign-off run
port_signoff_ed367c4,partition,881a7cd,final,n/a,n/a,n/a,0.0,n/a,n/a,n/a,0,0,26642,32029,5218.6,SIGNOFF PASS (26 checks) on the partition of 881a7cd with the ECO of ed367c4: setup +25.1 ps (func SS) and hold +5.9 ps (shift FF); the shift ECO added 789 cells at the port inputs (hold-buffer area 5.71%); gatesim 24 of 24 from random and all-ones starts; power 4.62 mW; DRC and LVS clean; die 118.962 x 74.000 um
top_final_rtl_frozen,top,881a7cd,final,n/a,-363.5,n/a,-229435.2,n/a,1.1,n/a,8126,21498,100667,135826,21879,frozen RTL on the views of port_signoff_ed367c4 at 12 threads; cclk multiplexer beside its port; placed cclk -141.0 ps; cclk and hclk figures at global route; sign-off setup func SS -630.4 ps and hold -458.4 ps (head inputs); fill and GDS with the partition merged
top_place_timing_driven,top,881a7cd,global placement (stopped),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103980,n/a,n/a,global_placement -timing_driven (with and without -routability_driven) at 4 threads on the word-mapped netlist; its first timing-driven repair_design at overflow 0.63 had not finished after 15 minutes with the four nets of 1000 loads or more held; stopped
top_place_routability,top,881a7cd,placement,n/a,-179.7,n/a,-111926.2,n/a,n/a,n/a,n/a,n/a,103980,125426,20450.6,global_placement -routability_driven at 4 threads on the word-mapped netlist; cclk -251.0 ps after the main repair pass against -153.7 ps without it; 2506 failing endpoints; not taken further
top_place_memwords,top,881a7cd,placement,n/a,-113.3,n/a,-54161.4,n/a,n/a,n/a,n/a,n/a,103980,125240,20348.7,top synthesis with register arrays mapped word by word (names kept); stock global placement at 4 threads; 1898 failing cclk endpoints; mclk +60.9 ps; pclk +401.3 ps; hclk at least +52.7 ps; taken to the tree as run top_memwords
port_signoff_a5b8b31,partition,881a7cd,final,n/a,n/a,n/a,0.0,n/a,n/a,n/a,0,0,26642,32029,5218.6,the database of port_signoff_ed367c4 signed off again with the testbench fix of a5b8b31: SIGNOFF PASS (26 checks) with the same figures
top_memwords,top,881a7cd,detailed route,n/a,-852.5,n/a,-438982.2,n/a,-9.6,n/a,6961,87000,103980,142057,22473.7,placement of top_place_memwords; tree at 10 threads with -balance_levels (cclk skew 260.1 ps at the top's sinks); func repair cclk -329.8 ps; shift hold buffers 4.32%; global route of three rounds at 12 threads (cclk and hold figures there); TOP_ROUTE_ITERATIONS=0 at 8 threads after a run at 12 was stopped by the memory limit; fill and GDS; sign-off of the netlist checks only
port_signoff_11fdecb,partition,11fdecb,final,n/a,n/a,n/a,0.0,n/a,n/a,n/a,0,0,26642,32029,5218.6,the database of port_signoff_ed367c4 signed off with signoff 1.6d on the top RTL of 11fdecb (the partition's bench runs inside the top): SIGNOFF PASS (27 checks) with the same figures (setup +25.1 ps; hold +5.9 ps)
top_place_rerepair,top,881a7cd,placement,n/a,-105.0,n/a,-823.5,n/a,n/a,n/a,n/a,n/a,103980,n/a,n/a,trial: the placed database of top_place_memwords repaired again at 4 threads (repair_design; repair_timing -max_passes 10 -skip_buffer_removal); 35 failing cclk endpoints against 1906; not kept as a database
top_cts_clone_lvt,top,881a7cd,global route,n/a,-938.4,n/a,-303570.5,n/a,8.8,n/a,6738,n/a,103980,149366,24070.7,trial from the placement of top_memwords at 4 threads: clock gates copied to groups of 12 registers within 40 um (1647 copies); LVT tree; cclk skew 172.1 ps at the top's sinks; func repair cclk -354.4 ps (TNS -134961.4); SLVT 20.9%
top_cts_clone_slvt,top,881a7cd,global route,n/a,-939.5,n/a,-283414.3,n/a,22.5,n/a,6072,n/a,103980,148823,24048.3,as top_cts_clone_lvt with an SLVT tree: cclk skew 142.4 ps; func repair cclk -346.0 ps (TNS -112501.4); SLVT 27.4% of cells against the bar of 28%
top_cts_clone_icg,top,881a7cd,clock tree,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103980,n/a,n/a,"tree stage only at 4 threads: copies as ICGx2 SLVT, SLVT tree, a BUFx16f at each clock port; cclk skew 125.1 ps, mean 586.8 ps; gated registers 64.2 ps after free ones"
top_cts_clone_icg_lvt,top,881a7cd,clock tree,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103980,n/a,n/a,"tree stage only at 4 threads: as top_cts_clone_icg with an LVT tree (the stage's setting): cclk skew 154.5 ps, mean 653.7 ps; gated registers 70.6 ps after free ones; mclk skew 106.9 ps"
port_signoff_52dd56b,partition,52dd56b,final,n/a,n/a,n/a,0.0,n/a,n/a,n/a,0,0,26642,32029,5218.6,the same partition database signed off with signoff 1.6d on the top RTL of 52dd56b: SIGNOFF PASS (27 checks); workload power 4.60 mW
top_rsp_headers,top,11fdecb,global route,52.7,-849.4,n/a,-416085.5,n/a,21.9,n/a,8227,n/a,103925,149253,24126.0,synthesis to global route at 8 threads; placement with one repair round without buffer removal: cclk -94.4 ps (1853 endpoints); tree with clock-gate copies (ICGx2 SLVT) and port buffers: cclk skew 140.3 ps; func repair cclk -353.5 ps; shift hold buffers 4.30%; global route of three rounds (worst: the fill-error path behind 14 hold cells)
top_place_rerepair2,top,11fdecb,placement,n/a,-70.3,n/a,-1897.6,n/a,n/a,n/a,n/a,n/a,103925,n/a,n/a,trial: the placed database of top_rsp_headers repaired a second round at 4 threads; worst c_rsp_tag into u_port0; not kept as a database
top_tclk_muxes,top,11fdecb,global route,52.7,-397.6,n/a,-414488.8,n/a,23.0,n/a,8195,n/a,103925,144310,23620.6,"placement of top_rsp_headers; tree stage at 8 threads with the multiplexers beside their ports, their tclk inputs on the tclk port net and the three trees trimmed to their latest mean (cclk 655.1 ps, mclk 657.7 ps, pclk 677.4 ps); func repair cclk -353.5 ps; shift hold buffers 2.35% (5473 cells); SLVT 23.0%; global route of three rounds; mclk -218.6 ps and pclk -147.1 ps there"
top_tag_registers,top,52dd56b,placement,52.7,-223.8,n/a,-4449.6,n/a,n/a,n/a,n/a,n/a,104296,125720,20473.8,synthesis and placement at 6 threads with the two-round repair; per-partition tag registers: the core's P6 registers into them miss by 223.8 ps (30 endpoints); 362 failing cclk endpoints; mclk +93.5 ps; pclk +402.3 ps; the RTL change was reverted in 4d2c547
top_place_two_rounds,top,11fdecb,placement,52.7,-70.6,n/a,-1929.5,n/a,n/a,n/a,n/a,n/a,103925,125837,20559.2,"the placement stage as committed (repair without buffer removal in two rounds) at 8 threads on the floorplan and grid of top_rsp_headers: 93 failing cclk endpoints (response tag and data into u_port0 and u_port3, worst -70.6 ps = 5.6% of the period); mclk +28.7 ps; pclk +403.7 ps; hclk0-7 at least +52.7 ps"
top_remove_buffers,top,32ef391,func repair,53.9,-72.9,n/a,-11517.5,n/a,n/a,21.2,n/a,n/a,103737,119497,20398.3,synthesis to func repair at 8 threads; placement with every synthesis buffer removed and every launch register into partition pins with 200 ps of input slack moved beside its pins: cclk -107.4 ps placed (367 endpoints; the arbiter's own paths); tree cclk mean 655.8 ps skew 149.1 ps; shift first: 1755 hold buffers (0.76%); func -195.8 ps before and -72.9 ps after the new setup repair (66 endpoints); func hold repair stopped unfinished (hclk figure from placement; tclk hold at SS after shift)
top_keep_buffers,top,32ef391,placement,n/a,-212.3,n/a,-79971.4,n/a,n/a,n/a,n/a,n/a,103737,n/a,n/a,trial at 6 threads: as top_remove_buffers with the synthesis buffers kept; stopped after the first repair round (top_remove_buffers stood at -147.8 ps there)
top_place_launch,top,32ef391,placement,52.9,-34.8,n/a,-8804.0,n/a,n/a,n/a,n/a,n/a,103737,119981,20368.5,the placement stage of e099798 at 6 threads on the synthesis floorplan and grid of top_remove_buffers: synthesis buffers removed except the arbiter's; 366 launch registers moved beside their partition pins; cclk -34.8 ps (2.8% of the period; 651 endpoints); mclk -23.4 ps (one endpoint); pclk +404.5 ps; hclk0-7 at least +52.9 ps
top_hold_only,top,32ef391,func repair,n/a,-192.3,n/a,-91732.5,n/a,11.8,n/a,n/a,n/a,103737,138766,23653.4,trial at 3 threads on the shift database of top_remove_buffers: func repair with hold repair only (no setup repair): 4290 endpoints repaired in 400 s; cclk hold SS +11.8 ps FF -0.0 ps; hold buffers of both modes 5654 cells (2.43%); setup as after the tree (placement parasitics); not kept as a database
port_signoff_32ef391,partition,32ef391,final,n/a,n/a,n/a,0.0,n/a,n/a,n/a,0,0,26642,32029,5218.6,the database of port_signoff_ed367c4 signed off again with signoff 1.6d (-j 4) on the RTL of 32ef391 with the flow of 8443cf6: SIGNOFF PASS (26 passed; not applicable: frozen; macros; antenna; rebuilt; levels; goals; faults; record); setup +25.1 ps (func SS); hold +5.9 ps; power 4.62 mW
top_route_32ef391,top,32ef391,final,-62.4,-663.6,n/a,n/a,24.5,-52.4,-43.8,68,1635,103737,139542,23677.2,placement of top_place_launch; tree and shift of that run; func repair hold only at 6 threads (cclk -246.1 ps after it); ten global-route rounds (overflow 68; cclk -553.1 ps); detailed-route iterations 0 to 3 at 8 threads (76348 / 17094 / 14397 / 1635 violations); fill and GDS (flow of 28cccee); sign-off split by --only: setup func SS -663.6 ps (5939 endpoints) and FF -387.5 ps; hold shift FF -43.8 ps (the tclk hold figure); the hclk figures are the head ports in flat timing and the cclk hold figure flat func SS (flat shift hold -349.5 ps at SS); DRC 83 markers in 12 judged rules on the sampled windows; cells and area after the func repair
top_signoff_full_32ef391,top,32ef391,sign-off,-62.4,-663.6,n/a,n/a,24.5,-52.4,-43.8,68,1635,103737,139542,23677.2,the database of top_route_32ef391 signed off in one run (signoff 1.6d; -j 12; stopped after 3 h 55 min with routing; clocks; sdc; constrained; exceptions; levels; goals; faults; record not ended): placement; grid; power; macros pass; LVS 114 shorts; IR drop VDD 10.43% VSS 9.55% (limit 2.25%); the other checks as in top_route_32ef391
top_ir_centred_bumps,top,32ef391,sign-off,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103737,139542,23677.2,trial: signoff --only ir (-j 3) on the database of top_route_32ef391 with the bump array centred on the die (144 points a rail): VDD 10.12% VSS 8.03% (10.43% and 9.55% before); median cell node 1.8%; 27% of nodes over 2.25%
top_reroute_trial,top,32ef391,detailed route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103737,139542,23677.2,trial: a second detailed_route (-droute_end_iter 8; 4 threads) on the routed database of top_route_32ef391: kept the wires (1431 violations at 70% of iteration 0; 20.4 GB) and stopped with DRT-1231 (a pin without access point) after 20 minutes; not added to the flow
top_ir_dense_trial,top,32ef391,sign-off,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103737,139542,23677.2,trial: the M8 and M9 straps; cuts and supply pins of the grid stage of top_grid_d95a6bc (5.44 um pitch) copied into the routed database of top_route_32ef391; signoff --only ir (-j 3; 1895 s): VDD 3.62% VSS 3.06% (10.12% and 8.03% with the 21.6 um straps); median VSS node 0.23%; the rest at the membuf's register-file macros
top_grid_d95a6bc,top,32ef391,final,-57.8,-767.9,n/a,n/a,24.5,-61.8,-29.2,66,457,103737,139542,23677.2,grid stage to GDS at 8 threads with the flow of d95a6bc (M8 and M9 at 5.44 um; detailed route to iteration 10) on the synthesis and floorplan of top_remove_buffers; placement; tree and repair equal to top_route_32ef391; global route 66 overflow (cclk -778.8 ps); 457 router violations at the east partitions' edge; sign-off --only: setup func SS -767.9 ps; IR VDD 3.62% VSS 3.06%; DRC 24 markers in 3 rules; LVS 5 shorts; hclk and cclk hold figures from flat timing at func SS; tclk hold from sign-off shift TT
top_audits_32ef391,top,32ef391,sign-off,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103737,139542,23677.2,signoff --only routing; clocks; sdc; constrained; exceptions; levels; goals; faults; record (-j 6) on the database of top_route_32ef391: sdc; constrained; exceptions pass; clocks open (cclk port skew 95.0 ps at SS; mclk 67.0 ps; clock slew 83.7 ps at TT); stopped after 3 h 44 min with routing; levels; goals; faults; record not ended
top_ir_regfile_trial,top,32ef391,sign-off,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103737,139542,23677.2,trial: every supply shape (with its cuts and pins) of the grid stage of top_edge_919a288 (register-file grid of 919a288) copied into the routed database of top_grid_d95a6bc; signoff --only ir (-j 4; 1942 s): VDD 3.07% VSS 2.26% with the rails in alternate bump columns; the same database with the checkerboard bumps of adbcc1c: VDD 2.74% VSS 2.53%
top_ir_light_trial,top,32ef391,sign-off,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103737,139542,23677.2,trial: the lighter register-file grid of 6b86103 (M5 0.216 um at 2.88 um; M6 at 5.4 um) copied the same way; checkerboard bumps; signoff --only ir (-j 4; 2105 s): VDD 2.82% VSS 2.56%
top_groute_trials,top,32ef391,global route,n/a,-660.9,n/a,-416648.6,n/a,-5.5,n/a,81,n/a,103737,141589,23766.9,trial: global route (10 rounds; 3 and 4 threads) of the func database of top_edge_919a288: with the register-file grid of 919a288 and no -resistance_aware 402 overflow and cclk -576.0 ps (TNS -457458.5 ps); with -resistance_aware 400 and -354.6 ps (-379643.4 ps; taken by top_edge_919a288); the figures in the columns are those of the lighter grid of 6b86103 with -resistance_aware (81 overflow)
top_edge_919a288,top,32ef391,final,-62.1,-475.8,n/a,n/a,24.5,-19.6,-29.4,400,76,103737,141589,23766.9,grid stage to GDS at 8 threads (global route at 4) with the flow of 919a288 (top straps 1 um off the partitions; register-file macro grid; repair_tie_fanout after placement) and the global route of ec790ab (-resistance_aware) on the synthesis and floorplan of top_remove_buffers; 122032 cells placed (cclk -34.7 ps); cclk -252.5 ps after the func repair and -354.6 ps at global route; detailed route 80765 to 76 violations over iterations 0 to 10 (5777 s); signoff --only (-j 12; 4803 s): setup func SS -475.8 ps; IR 2.80% VDD 2.56% VSS; DRC no judged marker; LVS 17 shorts; 8025 slew pins at SS; flat timing cclk -1225.8 ps setup and -19.6 ps hold at SS; hclk columns from flat timing; hold_tclk is sign-off shift hold at TT
top_trees_a803705,top,32ef391,final,-62.0,-573.8,n/a,-896400.0,24.5,-13.6,-50.6,98,0,103737,132600,22134.1,grid stage to route at 8 threads with the flow of a803705 (multiplexers held at their ports during the trees; no trees behind clock-gate copies: 4495 tree buffers against 11150; tclk trimmed into the partitions; test_mode buffered; lighter register-file grid of 6b86103) and the final stage of 4360f6e without the ECO (make TOP_ECO=0); same synthesis and floorplan as top_remove_buffers; placement identical to top_edge_919a288; cclk -234.0 ps after the func repair (hold buffers 1.59%) and -451.5 ps at global route; detailed route 77535 to 0 violations over iterations 0 to 10 (5601 s); signoff --only (-j 7; about 90 min): setup func SS -573.8 ps (TNS in the tns column); DRC and LVS clean; 7462 slew pins at SS; flat timing cclk -962.8 ps setup and -13.6 ps hold at SS; hclk columns from flat timing; hold_tclk is sign-off shift hold at TT
top_eco_trials,top,32ef391,eco,n/a,-330.4,n/a,-327914.6,n/a,-6.5,n/a,n/a,n/a,103737,n/a,n/a,trial: ECO stage (flow of e20e366; 6 threads) on the routed database of top_edge_919a288: repair_design 1815 buffers and 2045 resizes for 3419 slew violations (cclk -475.8 to -421.9 ps); one setup pass 1408 s; hold 217 buffers; figures in the columns are the flow's own after the repairs (hold_cclk at FF); incremental global route stopped after 38 min (40 min at the default rounds before); on the routed database of top_trees_a803705 the same repairs took cclk from -573.8 to -387.9 ps (TNS -371312.4 ps; hold FF -5.2 ps) and its incremental global route was stopped after 23 min
top_cts_trials,top,32ef391,tree,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,103737,n/a,n/a,trial: tree stage only (flow of 30e4af9 and after; 2 to 4 threads) on the placement of top_trees_a803705 with seven settings (runs/msc_top_cts_trials.rst); cclk mean at the top's sinks after the stage (placement parasitics) 640.6 ps at the baseline and 523.3 to 641.1 ps in the trials; SLVT buffers every 80 um with the free registers behind a BUFx2 (trial f) 531.9 ps and 121.3 ps of skew
top_tree_slvt_f,top,32ef391,global route,n/a,-695.0,n/a,-408048.3,n/a,11.0,n/a,113,n/a,103737,133641,22209.7,trial: shift and func stages and global route (4 threads) on the tree of trial f (SLVT tree; buffers every 80 um; free registers behind a BUFx2); after the func repair cclk -123.2 ps (TNS -38378.9 ps) and mclk -93.9 ps against -234.0 and -234.2 ps in top_trees_a803705; hold buffers 1.42% (1.59%); SLVT 23.7% of cells; at global route cclk -695.0 ps against -451.5 ps but TNS -408.0 ns against -485.3 ns; the worst path runs from u_core/u_tag_pipe/sweep_done through a 695 ps wire behind u_core/wire17913 (its fan-out to the tag write registers); not routed
top_eco_30e4af9,top,32ef391,final,-62.2,-513.9,n/a,-820000.0,24.5,-2.4,-23.0,114,15,103737,134597,22331.1,ECO stages of 30e4af9 (8 threads) on the routed database of top_trees_a803705 with the flow's own extraction: func repair_design (1787 buffers in 2827 nets; 1781 resized) and one setup pass took cclk from -573.8 to -387.9 ps in the flow's timing; shift hold one buffer; then every signal wire off and the top routed again (global route 1257 s with 114 overflow; detailed route 76623 to 15 violations over iterations 0 to 10 in 5321 s); signoff --only (-j 6; 4651 s): setup func SS -513.9 ps (TNS in the tns column); shift hold -12.9 ps at SS and -23.0 ps at TT (hold_tclk); LVS 4 shorts; DRC no judged marker; 2297 slew pins at SS; IR 2.96% VDD 2.74% VSS; flat timing cclk -1078.6 ps setup and -2.4 ps hold at SS; drc column is the router's violations
top_eco_fix_a7e5137,top,32ef391,final,n/a,-513.9,n/a,-820100.0,n/a,n/a,-26.8,n/a,1,103737,134597,22331.1,fix stage of a7e5137 (6 threads) on the ECO database of top_eco_30e4af9: the 13 nets in the router's report routed again around the rest; 217 35 22 17 17 2 2 1 1 1 1 violations over iterations 0 to 10 (2723 s; 22.6 GB peak); the one left a metal spacing on M2 beside u_core/u_data_path/g_bank[1].u_sram/u_macro_high; final stage and GDS (flow of a7e5137); signoff --only lvs (-j 4; 615 s): every item passes; failed only on the pending row msc_top:lvs (removed); other checks not run on it; then a full sign-off run (every check; --record -j 6; started first in the next session and stopped in the routing check after 4 h 46 min): lock structure bench design equiv coverage placement rtl crossings gatesim (24 of 24) mutants grid power parasitics corners drc lvs macros sdc and constrained pass; size electrical (2297 slew pins at SS) slack (setup func SS -513.9 ps with TNS in the tns column; shift hold -26.8 ps at FF in hold_tclk) ir (2.96% and 2.74%) and clocks (cclk port skew 64.4 ps; clock slew 91.3 ps at TT) open; exceptions routing levels goals faults and record not ended
top_vt_b385296,top,32ef391,final,n/a,-435.9,n/a,-634900.0,n/a,n/a,-26.8,n/a,1,103737,134597,22331.1,threshold-voltage ECO of b385296 (4 threads) on the fixed ECO database of top_eco_fix_a7e5137: 3494 cells to SLVT in six passes (SLVT 22.0% to 24.3%) only where hold slack in func and shift at SS and FF was above 60 ps; no cell moved and no wire changed; final stage and GDS; signoff --only parasitics corners slack electrical power equiv (-j 3; 2395 s): setup func SS -435.9 ps (3821 endpoints; TNS in the tns column) TT -326.1 ps FF -274.4 ps; shift hold -12.9 ps at SS and -26.8 ps at FF (hold_tclk) as before; 2162 slew pins at SS; power 277.4 mW (an estimate); its guards listed no register (escaped names)
top_vt_0938571,top,32ef391,final,n/a,-435.9,n/a,-621900.0,n/a,n/a,-16.1,n/a,1,103737,134597,22331.1,threshold-voltage ECO of 0938571 (4 threads) on the same fixed ECO database: guards on every pin with the shift case on the scan flops' SE pins; 3913 cells to SLVT (registers among them; SLVT 24.6%); hold by RVT swaps at FF: shift -26.8 to -19.6 ps (159 cells) and func -9.6 to +0.7 ps; final stage and GDS; signoff --only parasitics slack electrical (-j 4; 2606 s): setup func SS -435.9 ps (3548 endpoints; TNS in the tns column) TT -326.1 ps FF -274.4 ps; shift hold -10.2 ps at SS (2 endpoints; a scan-in path from u_core/u_arbiter/cand_above[14] into u_core/u_miss_table/snoop_out[9][2] that flow sessions do not time) -12.4 ps at TT (6) and -16.1 ps at FF (11; hold_tclk); 2111 slew pins at SS; a flow session on sign-off's SPEF had read shift hold +15.2 -6.0 and -16.1 ps
top_shift_gated_trial,top,32ef391,global route,n/a,-529.5,n/a,-514649.5,n/a,8.0,n/a,108,n/a,103737,133766,22222.5,trial: tree shift func and global route (flow of 0938571 with the shift stage timing the registers behind clock gates; 6 threads) on the placement of top_trees_a803705 with the tree of the flow's defaults (trial f); the shift stage placed 3071 hold buffers against 1751 in top_tree_slvt_f (4 threads) and some went onto func paths: cclk after the func stage -226.2 ps (TNS -144778.7 ps) against -123.2 ps (-38378.9 ps); at global route -529.5 ps (TNS in the tns column) against -695.0 ps (-408048.3 ps); so the shift stage leaves them by default (TOP_SHIFT_GATED=0); not routed
top_tag_stack_trial,top,32ef391,placement,n/a,-130.0,n/a,-7173.8,n/a,42.8,n/a,n/a,n/a,103737,121985,20584.6,trial: floorplan pdn and placement (flow of d8585b2 with TOP_TAG_LAYOUT=stack; 6 threads): the four tag macros in two facing pairs stacked at the middle band's centre (x 245.2 to 336.7 um; y 143.1 and 200.9 um) in place of one pair in each half; against the placement of top_trees_a803705 (same flow stages; estimated wires; ideal clocks): tag-pipe nets 198534 um against 206423 um of half-perimeter (cell centres); 565 repair buffers in the tag pipe against 639; r3_update to the tag banks' write registers -12.4 ps against +0.1 ps and bank_read into r3 -13.1 ps against +3.0 ps after repair; cclk TNS -7.2 ns against -7.6 ns but worst -130.0 ps against -34.8 ps (port column 0 into u_core/u_bi_engine); not adopted (the default stays row); not taken to the tree
top_groute_repair_trial,top,32ef391,global route,n/a,-446.3,n/a,-487600.1,n/a,-63.2,n/a,101,n/a,103737,n/a,n/a,"trial (flow of 3544854 and its forms before it; 6 threads) on the func database of top_trees_a803705: setup repair after the global route; the first form (incremental route of the changes) stopped with GRT-0232; the second (the router's parasitics for changed nets) made no visible progress in repair_design after 30 minutes; the third (SPEF read back; figures of this row at the repair's start with head ports left out, -449.5 ps and TNS -530.7 ns from the router's parasitics with the tied-high clock gates timed, -451.5 ps and -485.3 ns without them) took repair_design 84 s and repair_timing to -240.3 ps (TNS -141.6 ns in the resizer's count) in 466 iterations and 47 minutes, stopped before its second route; runs/msc_top_groute_repair.rst"
top_tied_358bc74,top,32ef391,placement,n/a,-91.8,n/a,-45542.8,n/a,n/a,n/a,n/a,n/a,103737,122261,20494.9,"placement stage of 358bc74 (6 threads, 3677 s) on the floorplan and grid of top_trees_a803705: the 256 registers behind the 32 tied-high clock gates timed; -34.8 ps and TNS -7.6 ns at 578 endpoints with them untimed (top_trees_a803705); mclk -23.4 ps, pclk +404.5 ps"
top_tied_358bc74,top,32ef391,func repair,n/a,-286.2,n/a,-232035.6,n/a,14.8,n/a,n/a,n/a,103737,133709,22226.1,"tree of the flow's defaults (trial f; 4325 tree buffers, cclk 532.2 ps mean and 121.3 ps skew at the top's sinks), shift (1584 hold buffers, 0.73%) and func stages (hold +10.0 ps at FF, 2925 hold buffers, 1.34%; SLVT 23.4%); 6 threads"
top_tied_358bc74,top,32ef391,global route,n/a,-528.7,n/a,-324889.0,n/a,-87.7,n/a,129,n/a,103737,134926,22441.1,"global route with one setup-repair pass (TOP_GROUTE_SETUP_PASSES=1; e454a95, the second route in a session of its own): -384.5 ps, TNS -514.0 ns at 3983 pins and hold -11.7 ps before the repair; after it and the new route -528.7 ps, -324.9 ns at 3393 pins, hold -87.7 ps (worst the half-cycle p6_data paths into the write-back buffer and the response path); a second route in the repair's own session read -867.9 ps from routes that miss moved pins (EST-0026); not adopted; runs/msc_top_groute_repair.rst"
top_vt_0938571,top,32ef391,sign-off,n/a,-435.9,n/a,-621900.0,n/a,n/a,-16.1,n/a,n/a,103737,134597,22331.1,"full sign-off run (signoff run signoff/msc_top.toml --record -j 12, every check; stopped at the session's landing point after 5 h 58 min in the routing check's third tile set): 27 checks judged; exceptions, SDC, constraints, DRC, LVS, power, macros and 14 more pass; size, electrical (2111 slew pins at SS), slack (as in the --only run), clocks (port skew 64.4 ps, clock slew 91.3 ps at TT) and IR (3.17% VDD, 2.76% VSS) open; routing, levels, goals, faults and record not ended; runs/msc_top_vt_0938571_signoff.txt"
port_repair_6cf00c4,partition,15a679f,final,n/a,+1.8,n/a,0.0,n/a,n/a,n/a,0,0,29741,36018,5833.7,synthesis to GDS at 6 threads with the flow of 6cf00c4 on the partition RTL of 4991605 (unchanged to 15a679f): placement +38.2 ps; func repair +1.8 ps; global route -134.1 ps before repair and 0.0 ps after; both ECO stages stopped once with DRT-1231 and routed clean at the second attempt with the release list (73b0dbc); the slew repair of 6cf00c4 re-ran the func ECO (94 cells); hold buffers 6.43%; outline 131.112 x 74.000 um
port_repair_6cf00c4,partition,15a679f,sign-off,n/a,+17.1,n/a,0.0,n/a,+8.0,+6.7,0,0,29741,36018,5833.7,signoff run --record -j 6 on 62e76a2 (22 min): SIGNOFF FAIL with 25 passed and rtl failed (6109 of 9072 registers' next states differ; equiv and gatesim 24 of 24 pass; pending msc_port:rtl); setup +17.1 ps func SS; hold +6.7 ps shift FF; power 5.08 mW; IR 0.17%; mutants 27 of 30 and 17 of 20; the run before the slew repair also failed electrical (62 slew pins at SS)
top_repair_2de6d40,top,15a679f,place,+69.8,-129.2,n/a,-132153.7,n/a,n/a,n/a,n/a,n/a,114895,133398,22021.7,synthesis to placement at 6 threads on the current RTL with the partition views of port_repair_6cf00c4 before its slew repair; die 602.6 x 403.9 um at 52.8%; cclk -129.2 ps at 3199 endpoints (u_core into the tag pipe -129.2 ps; data path -122.9 ps; miss table -108.4 ps at 836 paths; response path into partitions 3 and 7 -107.9 ps); mclk +46.6 ps; pclk +403.0 ps; later stages not run in the session
top_repair_2de6d40,top,15a679f,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,114895,n/a,n/a,tree stage at 6 threads (2218.5 s): 4496 tree buffers; 1818 clock-gate copies; cclk 535.2 ps mean and 111.9 ps skew at 18109 top sinks and 754.4 ps mean into the partitions; mclk 538.3 ps mean and 68.0 ps skew; pclk 138.9 ps skew; hclk0-7 602.7 to 604.4 ps
port_memwords_c30bbad,partition,15a679f,sign-off,n/a,-17.3,n/a,-17.8,n/a,+8.1,+8.1,0,0,29568,34647,5691.0,synthesis to GDS at 6 threads with register arrays mapped word by word (c30bbad) in the 131.112 um slot (sized 130.788 um); signoff run --record -j 6 (not kept): 24 passed; rtl's proof passed and failed only on the stale pending row; setup func SS -17.3 ps from c_rsp_drs through two shift hold buffers into the clock gate u_rsp_fifo/u_drs/_8961_/ENA (2 endpoints); its abstract's obstructions reached 0.373 to 73.265 um past those the top was routed with
port_words_c3679ad,partition,15a679f,sign-off,n/a,-15.1,n/a,-15.1,n/a,n/a,n/a,0,0,29568,34762,5702.9,the same netlist with M1 to M6 kept off the margins (8307674) and hold buffers on failing setup paths removed (c3679ad: hold5042 off); signoff --record -j 6 stopped after 14 checks: setup func SS -15.1 ps from c_rsp_valid (its port buffer 100 um from the pin) into the same clock gate; the other 13 passed
port_words_16f3f5c,partition,15a679f,final,n/a,+3.7,n/a,0.0,n/a,n/a,n/a,0,0,29568,34762,5702.8,the same database with the port buffer input582 moved to its pin by the stage of 16f3f5c (674 s at 6 threads; shift hold 40.2 ps with 21.3 ps left); flow extraction +3.7 ps on the worst path below 10 ps; hold buffers 4.65%; SLVT 0.6%; final 63.0%; the router's last route reports one spacing against its own keep-out at c_req_valid's pin access (not in the final layout)
port_words_16f3f5c,partition,15a679f,sign-off,n/a,+3.3,n/a,0.0,n/a,+8.0,+8.0,0,0,29568,34762,5702.8,"signoff run --record -j 6 on 3df5b57, which removes the pending row msc_port:rtl (27 min; the run before it on 2981806 failed rtl only on that row): SIGNOFF PASS (26 passed); setup func SS +3.3 ps; hold +8.0 ps at FF in both modes; power 5.00 mW; IR 0.22%; skew 59.7 ps; mutants 28 of 30 and 17 of 20; coverage 99.8 and 99.2; gatesim 24 of 24; own scan shift 4 chains and 9103 flops pass"
top_repair_2de6d40,top,15a679f,groute,n/a,-368.7,n/a,-722896.5,n/a,+12.6,n/a,775,n/a,114895,133398,n/a,shift and func repair (no setup repair after the tree) and global route at 6 threads: func repair cclk -380.8 ps at 3263 pins with 3148 hold buffers (1.35%); global route 775 overflow in 1467 s; cclk worst groups miss table -368.7 ps (2473 endpoints) tag pipe -337.0 ps response path into partitions 5 to 7 -318.1 to -284.7 ps; hclk head ports read about -545 ps setup and -451 ps hold against the ideal edge as before
top_repair_2de6d40,top,15a679f,route,n/a,-565.1,n/a,-1175725.3,n/a,-9.2,n/a,n/a,243,114895,145500,n/a,detailed route at 8 threads (8748 s): 81248 / 20333 / 17698 / 1486 / 668 / 544 / 451 / 430 / 394 / 390 / 243 violations over iterations 0 to 10 (67 shorts); extracted cclk -565.1 ps at 8128 pins; the ECO stages were not run (TOP_ECO=0); the fix stage stopped once at DRT-1231 and its second attempt was stopped for time after iteration 0 (2416 violations)
top_repair_2de6d40,top,15a679f,vt,n/a,-536.6,n/a,-585914.9,n/a,n/a,-47.7,n/a,243,114895,145500,n/a,threshold-voltage stages on the routed database with the views of port_words_16f3f5c (make -j 4 at 4 threads; 6876 cells to SLVT then 568 to RVT in shift and 10 in func): cclk -536.6 ps at 4240 pins after the speed-up; shift hold at FF -47.7 ps (240 endpoints; no ECO hold repair on extracted wires since TOP_ECO=0) and func hold at FF -70.3 ps (30 endpoints without a candidate); SLVT 26.2%; final stage 257 s
top_write_31cbe86,top,31cbe86,place,n/a,-217.9,n/a,-119654.4,n/a,n/a,n/a,n/a,n/a,115172,134166,22184.2,trial placement at 4 threads with the views of port_words_16f3f5c; worst the snoop choice loop (col_bisnp_free to snoop_pend) and p2_part fanned out to the lock terms; not routed
top_slots_a34f41c,top,a34f41c,place,n/a,-132.5,n/a,-23974.2,n/a,n/a,n/a,n/a,n/a,116304,135834,22630.5,trial placement at 4 threads with views of the placed partition of port_slots_a34f41c (ideal partition clocks); 645 endpoints; worst the merge loop (p3_local to the queue counts); not routed
port_slots_a34f41c,partition,a34f41c,final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0,0,26246,31484,5281.8,make THREADS=6 port-final; RwD line store and head enable order; hold buffers 5.07% (2625 cells); SLVT 0.6%; 58.0% final; one port buffer moved to its pin by the unhold stage
port_slots_a34f41c,partition,a34f41c,sign-off,n/a,+5.6,n/a,0.0,n/a,+8.0,+8.0,0,0,26246,31484,5281.8,signoff run --record -j 6 on ec18f98 (33 min): SIGNOFF PASS (26 passed); power 4.85 mW; IR 0.19%; skew 30.6 ps; coverage 99.82 and 99.27; gatesim 24 of 24; mutants 28 of 30 and 16 of 20; the run before on 26ab89e failed gatesim on a top simulation check before reset (mended in b41c022)
top_slots_26ab89e,top,26ab89e,place,n/a,-108.9,n/a,-7876.9,n/a,n/a,n/a,n/a,n/a,115784,134835,22471.6,"make THREADS=6 through placement with the views of port_slots_a34f41c; 548 endpoints; worst the snoop choice loop inside the back-invalidate engine; stopped in the tree stage when the partition's outline went back to its sized width (a0bb12c), since this floor has the 131.112 um slot"
port_final_d039d34,partition,d039d34,final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,0,0,26590,31784,5344.6,make THREADS=6 port-final with the flow of 1ae39ff (pins kept 0.216 um inside the routing band) in the sized outline 122.634 x 74.000 um; 58% at the floorplan and 57% placed; 62.9% final; 8572 flops; hold buffers 4.98% (2609 cells); SLVT 0.5%; the earlier run port_c718362 in the 121.068 um outline stopped in the ECO route (DRT-0206 at c_req_opcode[3] beside the routing ceiling)
port_final_d039d34,partition,d039d34,sign-off,n/a,+5.4,n/a,0.0,n/a,+7.8,+7.8,0,0,26590,31784,5344.6,signoff run --record -j 6 on b17dbed (the partition RTL unchanged since d039d34; 29 min): SIGNOFF PASS (26 passed); power 5.085 mW; IR 0.22% VDD and 0.17% VSS; cclk port skew 37.7 ps and hclk 26.6 ps at SS; coverage 99.82 and 99.29; gatesim 24 of 24; mutants 28 of 30 and 16 of 20; own scan shift 4 chains 8572 flops pass
top_write_b17dbed,top,b17dbed,place,n/a,-63.4,n/a,-1319.6,n/a,n/a,n/a,n/a,n/a,133489,150635,25073.7,"make THREADS=8 through placement with the views of port_final_d039d34 (sized partition); 142 endpoints; worst a data bank's falling-edge enable into its macro; mclk +95.4 ps; completion records and protected bytes add 17,700 synthesized cells; clock tree and global route running at the landing point"
port_again_d039d34,partition,d039d34,final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,26590,31784,5344.6,make THREADS=6 port-final at f7d9811 (RTL and flow of the partition unchanged since d039d34 and 1ae39ff) on a new machine from an empty build folder: 1 h 56 min (detailed route 1905 s; the shift ECO route stopped once at DRT-1231 and passed on its second attempt); 31784 final cells; 8572 flops; hold buffers 2609 (4.98%); SLVT 0.5%; the same counts as port_final_d039d34; no sign-off run on it
top_again_b17dbed,top,b17dbed,place,n/a,-63.4,n/a,-1319.6,n/a,n/a,n/a,n/a,n/a,133489,n/a,n/a,make -j3 THREADS=8 through placement on the views of port_again_d039d34 with the synthesized netlist of an earlier synthesis on the placed partition's views (byte-identical to a synthesis on the final views); place stage 6497.5 s; cclk -63.376 ps at 142 endpoints (TNS -1319.6 ps) and mclk +95.4 ps as in top_write_b17dbed; clock tree stage 4485.3 s (158744 cells; cclk top sinks mean 539.4 ps and 83.8 ps apart); shift repair stopped at the landing point
port_rebuild_c46b3bb,partition,d039d34,final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,26590,31784,5344.6,"make THREADS=6 port-final at c46b3bb (RTL and flow of the partition unchanged since d039d34) from an empty build folder: 65 min (detailed route 1300 s); 31784 final cells; 8572 flops; hold buffers 2609 (4.98%); SLVT 0.5%; the counts of port_final_d039d34; no sign-off run on it"
top_replay_c46b3bb,top,c46b3bb,place,n/a,-85.5,n/a,-1947.6,n/a,n/a,n/a,n/a,n/a,133706,150452,25066.3,"synthesis on the placed partition's views, then make -j3 THREADS=8 through global route on the views of port_rebuild_c46b3bb; place stage 4193.1 s; 234 endpoints; worst data bank 3's falling-edge chip enable into its macros; mclk +12.6 ps"
top_replay_c46b3bb,top,c46b3bb,groute,n/a,-343.6,n/a,-342764.8,n/a,13.5,n/a,109,n/a,133706,163620,n/a,"tree stage 3272.7 s (cclk top sinks mean 538.7 ps and 102.3 ps apart); shift and func repair 275.8 s and 480.5 s (hold buffers 3105 or 1.17%; SLVT 19.4%; cclk -280.3 ps at 1292 pins); global route 1766.6 s; 4871 failing pins; mclk -152.0 ps; the flow's figures; detailed route not run; scan shift of the func-repair netlist fails on chain scan_in[35]"
port_layout_a54c7e8,partition,d039d34,final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,26590,31784,5344.6,make THREADS=6 port-final at a54c7e8 (RTL and flow of the partition unchanged since d039d34) from an empty build folder: 2 h 1 min (detailed route 1953.1 s; the shift ECO's route ran a second time after a pin without access point); 31784 final cells; 8572 flops; hold buffers 2609 (4.98%); SLVT 0.5%; the counts of port_final_d039d34; no sign-off run on it
top_layout_a54c7e8,top,c46b3bb,place,n/a,-85.5,n/a,-1947.6,n/a,n/a,n/a,n/a,n/a,133706,150452,25066.3,"flow of 17e4ecd; synthesis (8 threads) on the placed partition's views, then make THREADS=14 on the views of port_layout_a54c7e8; place stage 5827.6 s; 234 endpoints; mclk +12.6 ps; the figures of top_replay_c46b3bb to the last digit"
top_layout_a54c7e8,top,c46b3bb,func_repair,n/a,-280.3,n/a,-28936.2,n/a,21.3,21.3,n/a,n/a,133706,163609,27089.2,tree stage 3704.5 s (every one of 31819 clock gates and registers on a clock net; cclk top sinks mean 538.7 ps and 102.3 ps apart; 4956 tree buffers); shift and func repair 414.4 s and 630.3 s; 1290 failing pins; mclk -123.3 ps; hold buffers 3097 (1.17%); SLVT 19.4%; hold at SS (FF: cclk +9.9 ps and tclk +9.3 ps); scan shift of the tree-stage netlist passes on all 40 chains
top_layout_a54c7e8,top,c46b3bb,groute,n/a,-370.0,n/a,-356242.6,n/a,17.7,n/a,103,n/a,133706,163609,n/a,global route stage 2534.1 s at 14 threads; 4865 failing pins; mclk -217.9 ps at 50 pins; no net over the antenna ratio; the flow's figures; detailed route not run
