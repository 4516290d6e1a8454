name,figure,value
antbird_nvb,bench_cmd_interval_cycles,2
antbird_nvb,bench_cmd_latency_cycles,11
antbird_nvb,cell_area_um2,12098.5
antbird_nvb,core_area_um2,35308.4
antbird_nvb,die_area_um2,37535
antbird_nvb,excepted_endpoints,6056
antbird_nvb,exceptions,8
antbird_nvb,hold_slack_ns,0.007932
antbird_nvb,max_delays_ns,3.75
antbird_nvb,period_ns,1.25
antbird_nvb,power_mw,65.9048
antbird_nvb,setup_slack_ns,0.033466
antbird_nvb,synth_cells,67847
antbird_nvb,timed_endpoints,64064
antbird_nvb,wire_length_um,823710
