# usage: DATABASE=final.odb SPEF=final.spef REGISTERS="name ..." [CORNER=ss] SETUP=... BLOCK_DIR=...
#            TECH_DIR=... SDC=... openroad -exit scripts/clock_path_trace.tcl
# Prints the clock path of each named register back to its clock port: at each pin, the
# arrival at the corner with extracted parasitics, the net, its number of sinks, and the
# driver's cell and place. A register name may hold glob characters; the first instance
# that matches is taken. A name that matches nothing fails the script. An SRAM macro is
# traced from its clk pin, with the worst slacks of its paths at the corner.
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
    # a register's clock pin is CLK, an SRAM macro's clk
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk]
    }
    if {$iterm eq "NULL"} {
        error "clock path trace: [$inst getName] has no pin CLK or clk"
    }
    # For a macro, the worst setup and hold slack of the paths into its inputs and out of its
    # outputs at this corner, which bound how far its clock may move.
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        foreach {side pins option} [list into $inputs -to "out of" $outputs -from] {
            foreach {check delay} {setup max hold min} {
                set path_end [lindex [find_timing_paths -path_delay $delay $option $pins] 0]
                if {$path_end eq ""} {
                    puts "trace:   $check $side $name: no path"
                    continue
                }
                puts [format "trace:   %s %s %s: slack %.1f ps, %s to %s" $check $side $name \
                    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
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
