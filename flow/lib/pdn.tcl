source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $threads

read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails follow the rows on M1 and M2, M5 and M6 straps carry them to M7, and M8 and M9
# straps cover the whole block, with the block's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing [expr {max(0.1, $width / 2)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [lindex $m6_m7_cut_pitch 0]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [lindex $m8_m9_cut_pitch 0]

# macro grid
# The macros' supply pins run east-west on M4 across their whole width, so M5 straps over
# each macro pick them up and join the core grid's M6 straps.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [[$inst getMaster] getName]
    }
}
lassign $macro_m5_strap width pitch offset
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_names] \
    -halo [list $macro_halo_x_um $macro_halo_y_um $macro_halo_x_um $macro_halo_y_um]
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset -spacing [expr {max(0.1, $width / 2)}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(OUTPUT)
