source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS)
set corners $::env(CORNERS)
set problems {}

# Only the first ten problems of a kind are listed.
proc add_problems {view items} {
    foreach item [lrange $items 0 9] {
        lappend ::problems "$view: $item"
    }
    if {[llength $items] > 10} {
        lappend ::problems "$view: [expr {[llength $items] - 10}] more like these"
    }
}

# A view counts as read only when its command printed no warning and no error.
proc read_view {view command} {
    if {[catch {tee -variable output $command} message]} {
        add_problems $view [list $message]
        return 0
    }
    set messages {}
    foreach line [split $output "\n"] {
        if {[regexp {Warning|WARNING|Error|ERROR} $line]} {
            lappend messages [string trim $line]
        }
    }
    add_problems $view $messages
    return [expr {[llength $messages] == 0}]
}

proc stop_on_problems {} {
    foreach problem $::problems {
        puts "check views: FAIL $problem"
    }
    if {[llength $::problems]} {
        puts "check views: FAIL [llength $::problems] problems"
        exit 1
    }
}

foreach file [concat [list $design.v $design.sdc $design.lef $design.spef] [concat {*}[lmap corner $corners {list ${design}_${corner}_late.lib ${design}_${corner}_early.lib}]]] {
    if {![file exists $views/$file]} {
        lappend problems "$file: missing"
    }
}
stop_on_problems

# abstract
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
    read_lef $lef
}
read_view $design.lef [list read_lef $views/$design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    lappend problems "$design.lef: no macro $design"
    stop_on_problems
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "check views: abstract %s, %.3f x %.3f um, class %s" $design \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType]]

# Each pin shape is given the edge it touches, or inside when it touches none.
array set edge_pins {}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend layers $layer
            set gaps [list west [$box xMin] east [expr {$width - [$box xMax]}] \
                south [$box yMin] north [expr {$height - [$box yMax]}]]
            set edge inside
            foreach {side gap} $gaps {
                if {$gap == 0} {
                    set edge $side
                }
            }
            lappend edges "$edge $layer"
        }
    }
    set layers [lsort -unique $layers]
    if {$type in {POWER GROUND}} {
        lappend supplies $type
        puts "check views: supply pin $name ([string tolower $type]) on [join $layers {, }]"
        continue
    }
    lappend lef_pins $name
    foreach key [lsort -unique $edges] {
        lappend edge_pins($key) $name
    }
}
foreach key [lsort [array names edge_pins]] {
    lassign $key edge layer
    set place [expr {$edge eq "inside" ? "inside the outline" : "on the $edge edge"}]
    puts "check views: [llength $edge_pins($key)] pins $place on $layer"
}
foreach type {POWER GROUND} {
    if {$type ni $supplies} {
        lappend problems "$design.lef: no [string tolower $type] pin"
    }
}

set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        lappend obstruction_layers [$layer getName]
    }
}
set obstruction_layers [lsort -unique $obstruction_layers]
if {[llength $obstruction_layers] == 0} {
    lappend problems "$design.lef: no obstruction"
}
puts "check views: obstructions on [join $obstruction_layers {, }]"

# netlist, parasitics and constraints
# The netlist is timed at the slow corner, with the kit's cells and the SRAM views.
foreach lib $tech_libs_ss {
    read_liberty $lib
}
read_verilog $views/$design.v
if {![read_view $design.v [list link_design $design]]} {
    stop_on_problems
}
set ports {}
foreach port [get_ports *] {
    lappend ports [get_full_name $port]
}
puts "check views: netlist $design, [llength $ports] ports, [llength [get_cells *]] instances"

add_problems $design.lef [lmap port $ports {
    if {$port in $lef_pins} continue
    string cat "no pin for port $port"
}]
add_problems $design.lef [lmap pin $lef_pins {
    if {$pin in $ports} continue
    string cat "pin $pin is not a port of the netlist"
}]

read_view $design.spef [list read_spef $views/$design.spef]
read_view $design.sdc [list read_sdc $views/$design.sdc]

set worst {}
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        lappend problems "$design.sdc: no timed path ($delay)"
        lappend worst -
        continue
    }
    set slack [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
    lappend worst [format %.1f $slack]
}
report_checks -path_delay min_max
puts "check views: timing at ss with the SPEF and SDC, worst setup slack [lindex $worst 0] ps, worst hold slack [lindex $worst 1] ps"

# timing views
# Each corner's early and late views are read after the netlist is linked, so that it never stands in for
# the netlist's top module.
foreach library [concat {*}[lmap corner $corners {list ${design}_${corner}_late ${design}_${corner}_early}]] {
    if {![read_view $library.lib [list read_liberty $views/$library.lib]]} continue
    set cells [get_lib_cells -quiet $library/$design]
    if {[llength $cells] == 0} {
        lappend problems "$library.lib: no cell $design"
        continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        lappend lib_pins [get_name $pin]
    }
    set missing [lmap port $ports {
        if {$port in $lib_pins} continue
        string cat "no pin for port $port"
    }]
    add_problems $library.lib $missing
    puts "check views: $library.lib read, cell $design with [llength $lib_pins] pins, [expr {[llength $ports] - [llength $missing]}] of [llength $ports] ports"
}

stop_on_problems
puts "check views: ok, abstract, netlist, SPEF, SDC and [expr {2 * [llength $corners]}] timing views read back"
