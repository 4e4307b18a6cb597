name,figure,value
corr_part,bench_cycles,4239
corr_part,cell_area_um2,418437
corr_part,core_area_um2,921240
corr_part,die_area_um2,946146
corr_part,excepted_endpoints,34
corr_part,exceptions,9
corr_part,hold_slack_ns,0.062159
corr_part,max_delays_ns,50.518
corr_part,period_ns,7.518
corr_part,power_mw,39.9496
corr_part,setup_slack_ns,0.180498
corr_part,synth_cells,18711
corr_part,timed_endpoints,12880
corr_part,wire_length_um,1.21594e+06
corr_top,bench_samples_per_cycle,8
corr_top,cell_area_um2,314740
corr_top,core_area_um2,4.61311e+06
corr_top,die_area_um2,4.61311e+06
corr_top,excepted_endpoints,992
corr_top,exceptions,22
corr_top,hold_slack_ns,0.055638
corr_top,max_delays_ns,67.518
corr_top,period_ns,7.518
corr_top,power_mw,183.997
corr_top,setup_slack_ns,0.438868
corr_top,synth_cells,12996
corr_top,timed_endpoints,13239
corr_top,wire_length_um,1.15834e+06
