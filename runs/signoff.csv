name,figure,value
msc_port,bench_cycles,3452
msc_port,bench_hit_lines_per_cycle,1
msc_port,bench_random_bank_lines_per_cycle,0.91
msc_port,cell_area_um2,5139.87
msc_port,core_area_um2,8241.34
msc_port,die_area_um2,8811.18
msc_port,excepted_endpoints,2562
msc_port,exceptions,14
msc_port,hold_slack_ns,0.005693
msc_port,max_delays_ns,1
msc_port,period_ns,1.25
msc_port,setup_slack_ns,0.021305
msc_port,synth_cells,26582
msc_port,timed_endpoints,35794
msc_port,wire_length_um,235274
