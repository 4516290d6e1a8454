# usage: INPUT=6_grt.odb OUTPUT=copy.odb SETUP=... TECH_DIR=... openroad -exit scripts/rc_global_route.tcl
# Routes the global-route stage's database again under the setup file's layer adjustments,
# without repair, so that a change of the global route can be estimated against the route
# stage's extraction of the same netlist.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count [expr {min($threads, 4)}]
read_db $::env(INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

foreach {layer adjustment} $grt_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -allow_congestion -verbose
write_db $::env(OUTPUT)
