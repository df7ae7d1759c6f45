name,figure,value
ssu_part,bench_cycles_per_link,216.2
ssu_part,bench_multipliers,2
ssu_part,cell_area_um2,17018.1
ssu_part,core_area_um2,40449.4
ssu_part,die_area_um2,41324.4
ssu_part,excepted_endpoints,0
ssu_part,exceptions,3
ssu_part,hold_slack_ns,0.008655
ssu_part,period_ns,0.689
ssu_part,power_mw,91.2508
ssu_part,setup_slack_ns,0.013279
ssu_part,synth_cells,77823
ssu_part,timed_endpoints,131000
ssu_part,wire_length_um,1.00343e+06
ssu_top,bench_cycles_per_link,216.2
ssu_top,bench_multipliers,2
ssu_top,cell_area_um2,8548.82
ssu_top,core_area_um2,37544.1
ssu_top,die_area_um2,301567
ssu_top,excepted_endpoints,16623
ssu_top,exceptions,17
ssu_top,hold_slack_ns,0.013499
ssu_top,link_multiplier_cycles,432.4
ssu_top,max_delays_ns,0.689
ssu_top,period_ns,0.689
ssu_top,power_mw,562.012
ssu_top,setup_slack_ns,0.007561
ssu_top,synth_cells,27936
ssu_top,timed_endpoints,66929
ssu_top,wire_length_um,1.45345e+06
