# Sourced after the database is read. What reading the SDC printed is kept in sdc_log,
# because a constraint that matches nothing is only a warning there.

foreach lib $tech_libs_ss {
    read_liberty $lib
}

foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_dont_use $tech_dont_use
tee -variable sdc_log [list read_sdc $::env(SDC)]
