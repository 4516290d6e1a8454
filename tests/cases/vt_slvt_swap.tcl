# Every other logic cell is moved to its SLVT twin, which puts about half the cells in
# SLVT, above the cap. Cells marked dont_touch (the clock trunk's buffers) keep their
# master, since the database refuses to change it.
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    if {[$inst isDoNotTouch]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
