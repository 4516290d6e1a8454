source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]
source [file dirname [info script]]/timing.tcl

# constant outputs
# Synthesis drives a constant port through a buffer from a tie cell, and global placement
# leaves that buffer beside the tie, up to the block's width from its pin. Neither
# repair_design nor buffer_ports touches such a net, so the buffer is moved to its pin.
set tie_masters [list [lindex $tech_tie_low 0] [lindex $tech_tie_high 0]]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set inputs {}
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs $pin
        }
    }
    if {[llength $inputs] != 1 || [[$inputs getNet] getFirstOutput] eq "NULL"} continue
    set source [[[$inputs getNet] getFirstOutput] getInst]
    if {[[$source getMaster] getName] ni $tie_masters} continue
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "place_detail: $moved constant output buffers moved to their pins"

# electrical repair
# Every port gets a buffer at its pin: outputs, because repair_design leaves nets that end
# on a port alone and the response bus runs the block's length; inputs other than clocks,
# so that each input pin sees one known load, as the electrical check asks of the APB
# inputs.
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $port_buffer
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
