# expect: has orientation R0, expected MY
# The west macro of the context pair turned to face west, away from its channel.
foreach inst [$block getInsts] {
    if {[string match u_context_store.*word0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
