# Prints the settings of each file named, the flow's defaults and a block's setup, that
# lie in the sections named in keep (underscores for spaces), and those ahead of a file's
# first section, without comments.
BEGIN {
    split("technology synthesis floorplan scan power_grid placement clock_tree global_route detailed_route eco metal_repair finish checks parasitics", names, " ")
    for (i in names) known[names[i]] = 1
    split(keep, wanted, " ")
    for (i in wanted) kept[wanted[i]] = 1
}
FNR == 1 { section = "" }
/^# [a-z ]+$/ {
    name = substr($0, 3)
    gsub(/ /, "_", name)
    if (name in known) {
        section = name
        next
    }
}
/^[[:space:]]*#/ || /^[[:space:]]*$/ { next }
section == "" || section in kept { print }
