source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]
source [file dirname [info script]]/timing.tcl

# global placement
# Ports are fixed by the floorplan. Padding keeps room for repair buffers beside each cell.
global_placement -timing_driven -skip_io -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

# scan chains
scan_stitch $block $reports/scan_chains.txt
scan_enable_tree $block
global_connect

# ci checks
# An unconstrained endpoint, a constraint that matches nothing, a misplaced macro or a
# supply pin off the grid stops the flow here.
estimate_parasitics -placement
set problems [concat [check_constraints $sdc_log] [check_macros $block] [check_supplies $block -floorplanning]]
report_worst_slack -max > $reports/place_global_slack.txt
report_tns >> $reports/place_global_slack.txt
stop_on_problems place $problems

write_db $::env(OUTPUT)
