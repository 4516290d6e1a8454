# expect: pin side: fab_cap_tvalid
# A fabric port moved to the east edge.
set die [$block getDieArea]
place_pin -pin_name fab_cap_tvalid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] 40.0] -pin_size {0.4 0.024}
