name,figure,value
ssu_part,bench_cycles_per_link,216.2
ssu_part,bench_multipliers,2
ssu_part,cell_area_um2,16956.6
ssu_part,core_area_um2,40755.2
ssu_part,die_area_um2,41664.3
ssu_part,excepted_endpoints,0
ssu_part,exceptions,3
ssu_part,hold_slack_ns,0.004543
ssu_part,period_ns,0.689
ssu_part,power_mw,89.9088
ssu_part,setup_slack_ns,0.008326
ssu_part,synth_cells,78514
ssu_part,timed_endpoints,130630
ssu_part,wire_length_um,1.04965e+06
