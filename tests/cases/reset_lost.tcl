# The flop behind fab_rsp_tvalid loses its reset: its data input is taken from its own
# output, so it never leaves the unknown state of power-up.
set net [[$block findBTerm fab_rsp_tvalid] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[[$driver getMaster] isSequential]} break
    set net [[$driver findITerm A] getNet]
}
set data [$driver findITerm D]
$data disconnect
$data connect [[$driver findITerm QN] getNet]
