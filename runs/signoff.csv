name,figure,value
msc_port,bench_cycles,3507
msc_port,bench_hit_lines_per_cycle,1
msc_port,bench_random_bank_lines_per_cycle,0.917
msc_port,cell_area_um2,5702.81
msc_port,core_area_um2,9106.2
msc_port,die_area_um2,9702.29
msc_port,excepted_endpoints,3758
msc_port,exceptions,14
msc_port,hold_slack_ns,0.008027
msc_port,max_delays_ns,1
msc_port,period_ns,1.25
msc_port,power_mw,4.99572
msc_port,setup_slack_ns,0.003255
msc_port,synth_cells,29568
msc_port,timed_endpoints,38957
msc_port,wire_length_um,268603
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
