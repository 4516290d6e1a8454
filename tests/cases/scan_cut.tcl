# The scan input of the first flop of chain 3 is left open.
set channel [open $::env(REPORTS_DIR)/scan_chains.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^3 \S+ \d+ (\S+) } $line -> name]} {
        set first $name
    }
}
close $channel
[[$block findInst $first] findITerm SI] disconnect
