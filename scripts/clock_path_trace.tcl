# usage: DATABASE=final.odb SPEF=final.spef REGISTERS="name ..." [CORNER=ss] SETUP=... BLOCK_DIR=...
#            TECH_DIR=... SDC=... openroad -exit scripts/clock_path_trace.tcl
# Prints the clock path of each named register back to its clock port: at each pin, the
# arrival at the corner with extracted parasitics, the net, its number of sinks, and the
# driver's cell and place. A register name may hold glob characters; the first instance
# that matches is taken. A name that matches nothing fails the script.
source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_thread_count 2
read_db $::env(DATABASE)
set ::clock_tree_built 1
set timing_corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
source [file dirname [info script]]/../flow/lib/timing.tcl
read_spef $::env(SPEF)
set block [ord::get_db_block]
foreach pattern $::env(REGISTERS) {
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[string match $pattern [$candidate getName]]} {
            set inst $candidate
            break
        }
    }
    if {$inst eq "NULL"} {
        error "clock path trace: no instance matches $pattern"
    }
    puts "trace: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$iterm ne "NULL" && $depth < 32} {incr depth} {
        set net [$iterm getNet]
        set driver ""
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                incr sinks
            }
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$driver eq ""} {
            puts [format "trace:   %-60s arrival %7.1f ps  net %s from the port, %d sinks" [get_full_name $pin] $arrival [$net getName] $sinks]
            break
        }
        set source [$driver getInst]
        puts [format "trace:   %-60s arrival %7.1f ps  net %-40s %3d sinks  driver %s %s at %s" \
            [get_full_name $pin] $arrival [$net getName] $sinks [$source getName] [[$source getMaster] getName] [$source getLocation]]
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$source findITerm A]
        }
    }
}
