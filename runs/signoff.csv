name,figure,value
msc_port,bench_cycles,3463
msc_port,bench_hit_lines_per_cycle,1
msc_port,bench_random_bank_lines_per_cycle,0.925
msc_port,cell_area_um2,5344.65
msc_port,core_area_um2,8497.31
msc_port,die_area_um2,9074.92
msc_port,excepted_endpoints,2586
msc_port,exceptions,14
msc_port,hold_slack_ns,0.007816
msc_port,max_delays_ns,1
msc_port,period_ns,1.25
msc_port,power_mw,5.08497
msc_port,setup_slack_ns,0.005419
msc_port,synth_cells,26590
msc_port,timed_endpoints,36836
msc_port,wire_length_um,247294
msc_top,bench_cycles,3452
msc_top,bench_hit_lines_per_cycle,1
msc_top,bench_random_bank_lines_per_cycle,0.91
msc_top,cell_area_um2,22331.1
msc_top,core_area_um2,223317
msc_top,die_area_um2,227501
msc_top,hold_slack_ns,-0.456992
msc_top,period_ns,1.25
msc_top,power_mw,275.936
msc_top,setup_slack_ns,-0.556199
