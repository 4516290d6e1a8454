# Taps, endcaps and fill count as cells like any other.

proc vt_mix {block report_file} {
    array set count {R 0 L 0 SL 0}
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
            incr count($vt)
            incr total
        }
    }
    set report [open $report_file w]
    puts $report "flavour cells percent"
    foreach vt {R L SL} {
        puts $report [format "%s %d %.1f" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $total)}]]
    }
    set slvt [expr {100.0 * $count(SL) / max(1, $total)}]
    puts $report [format "slvt_pct %.1f limit %d" $slvt $::slvt_max_pct]
    close $report
    if {$slvt > $::slvt_max_pct} {
        error [format "vt mix: SLVT is %.1f%% of cells, above the cap of %d%%" $slvt $::slvt_max_pct]
    }
    puts [format "vt mix: RVT %d, LVT %d, SLVT %d cells (%.1f%% SLVT)" $count(R) $count(L) $count(SL) $slvt]
}
