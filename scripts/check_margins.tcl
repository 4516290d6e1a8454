# usage: BLOCK_DIR=flow/blocks/NAME tclsh scripts/check_margins.tcl SETUP REPORTS_DIR
# Holds each stage's worst setup slack, as its own report gives it, to the stage's margin,
# and each margin to a reason written where it is set.

lassign $argv setup_file reports

# A margin is the flow's default unless the block's setup sets it again, so its reason is
# looked for in whichever file set it last.
proc note_file {name args} {
    set ::margin_file($name) [info script]
}
foreach target {place_stage_margin_ps cts_stage_margin_ps grt_stage_margin_ps} {
    trace add variable $target write note_file
}
source $setup_file

set problems {}
foreach {stage target report} {
    place place_stage_margin_ps place_setup.txt
    cts cts_stage_margin_ps cts_timing.txt
    grt grt_stage_margin_ps grt_timing.txt
} {
    if {![info exists margin_file($target)]} {
        lappend problems "$stage: $target is not set"
        continue
    }
    set channel [open $margin_file($target)]
    set lines [split [read $channel] \n]
    close $channel

    # the reason is the comment block above the setting, or above the group it opens
    set index [lsearch -regexp -all $lines "^set $target "]
    set index [expr {[llength $index] ? [lindex $index end] : -1}]
    set above [expr {$index - 1}]
    while {$above > 0 && [string match {set *_stage_margin_ps *} [lindex $lines $above]]} {
        incr above -1
    }
    if {$index < 1 || ![string match #* [lindex $lines $above]]} {
        lappend problems "$stage: $target has no reason written above it in $margin_file($target)"
    }

    set path $reports/$report
    if {![file exists $path]} {
        lappend problems "$stage: $path is missing"
        continue
    }
    set channel [open $path]
    set slack ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^worst slack max (-?[0-9.]+)$} [string trim $line] -> value]} {
            set slack $value
            break
        }
    }
    close $channel
    if {$slack eq ""} {
        lappend problems "$stage: no worst setup slack in $path"
        continue
    }
    set goal [set $target]
    if {$slack < $goal} {
        lappend problems [format "%s: worst setup slack %.1f ps, margin %d ps" $stage $slack $goal]
    } else {
        puts [format "check margins: ok %s %.1f ps, margin %d ps" $stage $slack $goal]
    }
}

foreach problem $problems {
    puts "check margins: FAIL $problem"
}
exit [expr {[llength $problems] > 0}]
