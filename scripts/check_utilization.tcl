# usage: BLOCK_DIR=flow/blocks/NAME tclsh scripts/check_utilization.tcl SETUP AREA_REPORT
# Holds the final utilization, cells, taps and macros without fill over the core, as the
# finish stage reports it, to the block's limit.

lassign $argv setup_file report
source $setup_file

set utilization ""
set channel [open $report]
while {[gets $channel line] >= 0} {
    regexp {^utilization ([0-9.]+)$} $line -> utilization
}
close $channel
if {$utilization eq ""} {
    puts "check utilization: FAIL no utilization in $report"
    exit 1
}
if {$utilization > $final_utilization_max} {
    puts [format "check utilization: FAIL %.1f%%, limit %.0f%%" [expr {100 * $utilization}] [expr {100 * $final_utilization_max}]]
    exit 1
}
puts [format "check utilization: ok (%.1f%%, limit %.0f%%)" [expr {100 * $utilization}] [expr {100 * $final_utilization_max}]]
