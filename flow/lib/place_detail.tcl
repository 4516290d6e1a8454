source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]
source [file dirname [info script]]/timing.tcl

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex $tech_tie_low 0]/[lindex $tech_tie_low 1]
repair_tie_fanout -separation 1 [lindex $tech_tie_high 0]/[lindex $tech_tie_high 1]
global_connect

# timing repair at the slow corner
# Aimed at the stage's own target and limited to the worst tenth of the violating
# endpoints, since the later stages repair again with better parasitics.
repair_timing -setup -setup_margin $place_setup_target_ps -repair_tns $place_repair_tns_pct -max_utilization $place_max_utilization_pct -skip_last_gasp
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
stop_on_problems place_detail [concat [check_macros $block] [check_supplies $block]]

# reports at the slow corner
estimate_parasitics -placement
set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
report_worst_slack -max > $reports/place_setup.txt
report_tns >> $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_setup.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt
source [file dirname [info script]]/vt_mix.tcl
vt_mix $block $reports/place_vt.txt

# stage margin
set target $place_setup_target_ps
puts [format "place: worst setup slack %.1f ps against a target of %d ps: %s" $slack $target \
    [expr {$slack >= $target ? "met" : "not met"}]]

write_db $::env(OUTPUT)
