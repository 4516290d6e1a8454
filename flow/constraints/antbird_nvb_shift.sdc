set core_period 10000
set apb_period 10000
source [file join [file dirname [info script]] antbird_nvb_common.sdc]

# scan enable
# shift mode, every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# port budgets from the mean clock arrival
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# core_clk ports
set core_inputs [concat $fabric_inputs $drive_inputs $core_scan_inputs]
set core_outputs [concat $fabric_outputs $drive_outputs $core_scan_outputs]
set_input_delay {*}$core_reference -max 2500 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2500 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# apb_clk ports
set apb_all_inputs [concat $apb_inputs $apb_scan_inputs]
set apb_all_outputs [concat $apb_outputs $apb_scan_outputs]
set_input_delay {*}$apb_reference -max 2500 $apb_all_inputs
set_input_delay {*}$apb_reference -min 0 $apb_all_inputs
set_output_delay {*}$apb_reference -max 2500 $apb_all_outputs
set_output_delay {*}$apb_reference -min 0 $apb_all_outputs
