# usage: DATABASE=route.odb SPEF=route.spef ENDPOINTS="pin ..." OUTPUT=paths.txt SETUP=... BLOCK_DIR=... TECH_DIR=... SDC=... openroad -exit scripts/rc_path_nets.tcl
# For each endpoint, reports its worst setup path stage by stage, with each net's load,
# once under the global-route estimate and once under extraction, so that a difference
# between the two can be traced to the nets that make it.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $threads
read_db $::env(DATABASE)
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/timing.tcl

proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    if {$pin eq ""} {
        error "rc path nets: no endpoint $name"
    }
    return $pin
}

proc report_paths {label} {
    foreach name $::env(ENDPOINTS) {
        puts "### $label: $name"
        report_checks -path_delay max -to [endpoint_object $name] -format full_clock_expanded \
            -fields {cap slew} -digits 1
    }
}

set output $::env(OUTPUT)
estimate_parasitics -global_routing
tee -file $output.estimated [list report_paths estimated]
read_spef $::env(SPEF)
tee -file $output.extracted [list report_paths extracted]
puts "rc path nets: [llength $::env(ENDPOINTS)] paths written to $output.estimated and $output.extracted"
