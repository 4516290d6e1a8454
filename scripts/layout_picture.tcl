# Writes the placement density picture of a database for the README and the run records.
# Usage: DATABASE=... PICTURE=... openroad -no_init -exit scripts/layout_picture.tcl
# Cells are below a pixel at this size, so the density heat map stands in for them.
read_db $::env(DATABASE)

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Heat\ Maps/Placement\ Density true} \
    $::env(PICTURE)
