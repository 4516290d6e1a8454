name,figure,value
antbird_nvb,bench_cmd_interval_cycles,2
antbird_nvb,bench_cmd_latency_cycles,11
antbird_nvb,cell_area_um2,12368.1
antbird_nvb,core_area_um2,35432.9
antbird_nvb,die_area_um2,37666.1
antbird_nvb,excepted_endpoints,6064
antbird_nvb,exceptions,8
antbird_nvb,hold_slack_ns,0.000969
antbird_nvb,max_delays_ns,3.25
antbird_nvb,period_ns,1.25
antbird_nvb,power_mw,68.2313
antbird_nvb,setup_slack_ns,0.026275
antbird_nvb,synth_cells,69430
antbird_nvb,timed_endpoints,65252
antbird_nvb,wire_length_um,831797
