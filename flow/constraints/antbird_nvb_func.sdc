set core_period 1250
set apb_period 10000
source [file join [file dirname [info script]] antbird_nvb_common.sdc]

# scan enable
# Sign-off holds scan_en low in this mode. The flow reads this file without SIGNOFF_MODE and leaves scan_en free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    # functional mode, every scan flop takes D
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in this mode and moves only in shift, where both clocks run at 10 ns.
    # The flow therefore bounds it into every flop and clock gate by the shift period, in
    # place of the core port budget, which only a changing signal needs.
    set_max_delay $apb_period -from [get_ports scan_en]
}

# port budgets from the mean clock arrival
set core_reference [at_mean_arrival core_clk]
set apb_reference [at_mean_arrival apb_clk]

# fabric streams
set_input_delay {*}$core_reference -max 560 $fabric_inputs
set_input_delay {*}$core_reference -min 0 $fabric_inputs
set_output_delay {*}$core_reference -max 560 $fabric_outputs
set_output_delay {*}$core_reference -min 0 $fabric_outputs

# drive-side streams
set_input_delay {*}$core_reference -max 500 $drive_inputs
set_input_delay {*}$core_reference -min 0 $drive_inputs
set_output_delay {*}$core_reference -max 500 $drive_outputs
set_output_delay {*}$core_reference -min 0 $drive_outputs

# apb port
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan ports
set_input_delay {*}$core_reference -max 500 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 500 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 500 $apb_scan_inputs
set_input_delay {*}$apb_reference -min 0 $apb_scan_inputs
set_output_delay {*}$apb_reference -max 500 $apb_scan_outputs
set_output_delay {*}$apb_reference -min 0 $apb_scan_outputs
