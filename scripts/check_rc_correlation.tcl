# usage: BLOCK_DIR=flow/blocks/NAME tclsh scripts/check_rc_correlation.tcl SETUP ENDPOINTS
# Holds the routed block to the correlation of its global-route estimate with extraction:
# the worst setup endpoints, as the route stage lists them, must agree within the limit.

lassign $argv setup_file endpoints_file
source $setup_file

set channel [open $endpoints_file]
set rows 0
set problems {}
set worst 0.0
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
        lappend problems "unread line: $line"
        continue
    }
    lassign $line endpoint estimated extracted
    set difference [expr {$extracted - $estimated}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
    }
    if {abs($difference) > $rc_agreement_ps} {
        lappend problems [format "%s: estimated %.1f ps, extracted %.1f ps" $endpoint $estimated $extracted]
    }
    incr rows
}
close $channel
if {$rows < $rc_endpoints} {
    lappend problems "$rows endpoints listed, $rc_endpoints expected"
}

foreach problem [lrange $problems 0 19] {
    puts "check rc: FAIL $problem"
}
if {[llength $problems]} {
    puts "check rc: FAIL [llength $problems] problems in $endpoints_file"
    exit 1
}
puts [format "check rc: ok (%d endpoints, largest difference %.1f ps, limit %d ps)" $rows $worst $rc_agreement_ps]
