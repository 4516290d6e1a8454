# usage: tclsh tests/cases/views_late_output.tcl VIEW COPY
# A copy of a late timing view whose clock-to-output arc at drv_sq_data[0] is 30 ps late, rising
# and falling, so the view reads about 30 ps less setup slack there than the flat netlist.
lassign $argv view copy
file mkdir [file dirname $copy]
set source [open $view]
set target [open $copy w]
set pin ""
set table ""
set shifted 0
while {[gets $source line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*(\w+)\(template_\d+\)} $line -> table
    if {$pin eq "drv_sq_data\[0\]" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + 30.0}]}] ,]$tail
        incr shifted
    }
    puts $target $line
}
close $source
close $target
if {$shifted != 2} {
    puts stderr "views_late_output: found $shifted of the two delay tables of drv_sq_data\[0\] in $view"
    exit 1
}
