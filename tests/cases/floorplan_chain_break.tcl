# expect: chain 3 forks or breaks
# The first flop of chain 3 loses its scan input.
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
    $iterm disconnect
}
