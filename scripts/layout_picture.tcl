# Writes a picture of a database for the README and the run records.
# Usage: DATABASE=... PICTURE=... KIND=density|layout|clock openroad -no_init -exit scripts/layout_picture.tcl
# density: placement density heat map, since cells are below a pixel at this size
# layout: macros, cells, pins and the vertical signal layers (M3, M5, M7), without supply and fill
# clock: the clock nets alone over the cell outlines
read_db $::env(DATABASE)
set kind density
if {[info exists ::env(KIND)]} {
    set kind $::env(KIND)
}

set options {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Instances/Physical/Fill\ cell false}
    -display_option {Misc/Instances/Names false}
}
switch $kind {
    density {
        lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
            -display_option {Misc/Instances/Pins false} -display_option {Heat\ Maps/Placement\ Density true}
    }
    layout {
        # The buses along the strip fill every horizontal track at this scale and hide the
        # macros, so only the vertical layers are drawn.
        lappend options -display_option {Misc/Instances/Pins false}
        foreach layer {M1 V1 M2 V2 V3 M4 V4 V5 M6 V6} {
            lappend options -display_option "Layers/$layer false"
        }
    }
    clock {
        lappend options -display_option {Nets/Signal false} -display_option {Misc/Instances/Pins false} \
            -display_option {Layers/M1 false} -display_option {Layers/M2 false}
    }
    default {
        error "picture: unknown kind $kind"
    }
}
save_image -width 1600 {*}$options $::env(PICTURE)
