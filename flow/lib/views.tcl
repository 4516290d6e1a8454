source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $threads
set views $::env(VIEWS_DIR)

# One corner a session. With several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set corner $::env(CORNER)
set timing_corners $corner
read_db $::env(INPUT)

# The ports' driving cell would be counted into every arc of the view, so the view is
# written from the hand-off constraints without it, and the chip's own drivers are timed
# at the chip level.
set source [open $views/$design.sdc]
set kept [open $views/${design}_$corner.sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* $line]} {
        puts $kept $line
    }
}
close $source
close $kept
set ::env(SDC) $views/${design}_$corner.sdc
source [file dirname [info script]]/timing.tcl
read_spef $views/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)
puts "views: $corner timing view written to $::env(OUTPUT)"
