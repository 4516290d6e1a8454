# Sourced after the database is read. What reading the SDC printed is kept in sdc_log,
# because a constraint that matches nothing is only a warning there.

# corners
# A stage that repairs hold sets timing_corners to {ss ff} before sourcing this file;
# the first corner named is the slow one.
if {![info exists timing_corners]} {
    set timing_corners ss
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [set tech_libs_$corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [set tech_libs_$timing_corners] {
        read_liberty $lib
    }
}

foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_dont_use [list {*}$tech_dont_use fakeram7_64x256]
tee -variable sdc_log [list read_sdc $::env(SDC)]
