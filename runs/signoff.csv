name,figure,value
viq,bench_group_issue_rate,2
viq,bench_wakeup_cycles,5
viq,cell_area_um2,8167.56
viq,core_area_um2,17972.6
viq,die_area_um2,18557
viq,die_aspect_ratio,1.09933
viq,excepted_endpoints,0
viq,exceptions,1
viq,hold_slack_ns,0.007177
viq,period_ns,1.25
viq,power_mw,55.4112
viq,setup_slack_ns,0.007178
viq,synth_cells,60972
viq,timed_endpoints,34520
viq,wire_length_um,679075
