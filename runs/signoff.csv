name,figure,value
viq,bench_group_issue_rate,2
viq,bench_wakeup_cycles,5
viq,cell_area_um2,8444.74
viq,core_area_um2,18052.7
viq,die_area_um2,18638.5
viq,die_aspect_ratio,1.09867
viq,excepted_endpoints,0
viq,exceptions,1
viq,hold_slack_ns,0.006367
viq,period_ns,1.25
viq,power_mw,54.8374
viq,setup_slack_ns,0.005073
viq,synth_cells,61922
viq,timed_endpoints,34520
viq,wire_length_um,697170
