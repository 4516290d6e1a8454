name,figure,value
antbird_nvb,bench_cmd_interval_cycles,2
antbird_nvb,bench_cmd_latency_cycles,11
antbird_nvb,cell_area_um2,12811.4
antbird_nvb,core_area_um2,35432.9
antbird_nvb,die_area_um2,37666.1
antbird_nvb,excepted_endpoints,5820
antbird_nvb,exceptions,8
antbird_nvb,hold_slack_ns,-0.032634
antbird_nvb,max_delays_ns,1.25
antbird_nvb,period_ns,1.25
antbird_nvb,power_mw,65.1011
antbird_nvb,setup_slack_ns,-0.058756
antbird_nvb,synth_cells,68412
antbird_nvb,timed_endpoints,62738
antbird_nvb,wire_length_um,845345
