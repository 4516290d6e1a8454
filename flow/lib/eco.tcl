source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/vt_mix.tcl
source [file dirname [info script]]/clock_layers.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
# Each round writes its reports under its own name: eco_ for the first, eco_2_ for the second.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$eco_round == 1 ? "eco" : "eco_$eco_round"}]
set spef [file rootname $::env(OUTPUT)].spef

read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
set timing_corners {ss ff}
source [file dirname [info script]]/timing.tcl

# The routed database's own extraction, at both corners.
proc read_extraction {path} {
    foreach corner $::timing_corners {
        read_spef -corner $corner $path
    }
}
read_extraction $::env(SPEF)

proc slacks {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# What each net connects, and where, so that the nets an edit touched or moved can be found
# afterwards.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

lassign [slacks] setup_before hold_before
set trunks_low_before [clock_trunk_layers $block $reports/${tag}_clock_layers_in.txt]
puts [format "eco: round %d, extracted setup slack %.1f ps, hold slack %.1f ps before repair" $eco_round $setup_before $hold_before]
set before [net_pins $block]

# repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] "[[$inst getMaster] getName]@[$inst getLocation]"
}

# The block's clock edits come first, since they move the arrivals that the repairs read.
set clock_edits $::env(BLOCK_DIR)/eco_clock.tcl
if {[file exists $clock_edits]} {
    source $clock_edits
}
# Then every net is estimated from its placement, and the extraction replaces the
# estimate on every net that it holds. A net that a repair creates, splits or reconnects is
# estimated again from its new Steiner tree. Without the estimate, repair_design warned
# EST-0027 and timed such nets as if they had no wire: eco_06's slew buffers and the hold
# buffers behind them read 55 ps of setup and 30 ps of hold worse once extracted. The
# estimate comes after the clock edits, since edits made once it stands leave nets marked
# for a new estimate, and the repairs then stop on EST-0104 (eco_07).
# The estimate is not taken from the global routes: those of a net whose pins moved, in
# this round's clock edits or in the round before, miss the moved pins (EST-0026), since
# the incremental global route of a round does not renew the guides that the next round
# reads, and repair_design stopped with RSZ-0074 on the first such net that it buffered:
# in the second round on route_12 (eco_21, eco_23, eco_26) and on route_13 (eco_28), and in
# the first round once those nets were routed globally again before the estimate (eco_24).
estimate_parasitics -placement
read_extraction $::env(SPEF)

# Extraction finds longer slews than the estimate did, so slew and load are
# repaired again first, with a margin.
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $eco_max_passes
unset_dont_use $tech_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_setup_margin_ps
source $::env(BLOCK_DIR)/eco.tcl
set_dont_use $tech_hold_cells
global_connect

# Cells that the repair left as they were, in master and place, are locked while the new,
# resized and moved ones are legalized, so that only those move.
set locked {}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq "[[$inst getMaster] getName]@[$inst getLocation]"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend moving $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins, or the cells on them, changed are removed, so that the
# router draws them again from the new guides.
set after [net_pins $block]
set changed 0
set changed_trunks {}
set trunk_names [lmap net [clock_trunk_nets $block] {$net getName}]
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {$name in $trunk_names} {
        lappend changed_trunks $name
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}

# Every signal net is routed again in detail, from its guides. Routing only the changed
# nets and their neighbours stopped on DRT-1231 at pins that the ECO had not touched (eco_01
# to eco_03), and a second detailed_route in the same session kept the stopped pass's 7,059
# markers, which no later pass cleared (eco_03). Clock nets that the ECO left as they were
# keep their wires, so that the tree's arrivals, which the repairs read, stay as extracted;
# those whose pins or cells changed were cleared above.
# Guides: the changed nets get new ones from a full global route made once every signal
# wire is gone, with the global route stage's pin access and layer adjustments, and the
# untouched nets then get back the guides that they were routed on.
# - An incremental global route opened on the routed database counts every old wire, the
#   changed nets' own included, as taken room; in signoff_10's second round the trunk net
#   clknet_4_12__leaf_core_clk_regs came out of it and the detailed router with 56 um of M2
#   and 56 um of M3 (runs/route_13.rst).
# - A full global route whose guides every net took (eco_39, eco_40) kept the trunk nets on
#   M4 to M6, but drew untouched nets on new routes after the last repair had timed them:
#   8 pins of signoff_11's block over the 320 ps slew limit.
# - A global route of the changed nets alone, against the old wires of all the others
#   (eco_41, eco_42), kept the untouched nets, but crowded the changed ones into the lower
#   layers: the leaf net of clkbuf_leaf_159_core_clk_regs went from 70.7 um on M6 to 140 um
#   on M2 and M3, and signoff_12 read 90.5 ps of clock slew at TT on its stray sink.
# Each round writes every trunk net's guide and wire length by layer
# (${tag}_clock_layers.txt).
proc destroy_wire {net} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        return 0
    }
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
}
# guides of the nets whose wires are removed here, which no edit changed
proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}
set kept_guides {}
set removed 0
foreach net [$block getNets] {
    set guides [guide_list $net]
    if {[destroy_wire $net]} {
        incr removed
        lappend kept_guides $net $guides
    }
}
puts "eco: round $eco_round, $changed nets changed, [llength $moving] cells new or resized, wires of $removed other signal nets removed, unchanged clock nets kept"

foreach {layer adjustment} $grt_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
file delete $reports/${tag}_congestion.rpt
tee -variable grt_log [list global_route -allow_congestion -verbose -congestion_report_file $reports/${tag}_congestion.rpt]
set overflow ""
foreach line [split $grt_log \n] {
    regexp {^Total\s+.*\s(\d+)\s*$} $line -> overflow
}
if {$overflow eq ""} {
    error "eco: the global router reported no overflow total"
}
# The overflow is reported: the untouched nets are then routed on their own guides, not on
# this route's, and the detailed router's violations are what stops a round.
puts "eco: round $eco_round, global route overflow $overflow"

# the untouched nets' guides back
set restored 0
foreach {net guides} $kept_guides {
    if {[llength $guides] == 0} continue
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $created setIsConnectedToTerm $to_term
        $created setIsJumper $jumper
    }
    incr restored
}
unset kept_guides
puts "eco: round $eco_round, guides of $restored untouched nets restored"
# every net that the router draws needs guides
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}

set problems [concat [check_macros $block] [check_supplies $block]]
if {[llength $unguided]} {
    lappend problems "[llength $unguided] nets to route have no guides, among them [lrange $unguided 0 4]"
}
if {[info exists route_threads]} {
    set_thread_count $route_threads
}
tee -variable route_log [list detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1]
set_thread_count $threads
set violations ""
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
    lappend problems "the router reported no violation count"
} elseif {$violations > 0} {
    lappend problems "$violations routing violations, see $reports/${tag}_drc.rpt"
}
if {![design_is_routed -verbose]} {
    lappend problems "nets are left unrouted"
}
if {[llength $problems]} {
    write_db [file rootname $::env(OUTPUT)]-failed.odb
}
stop_on_problems eco $problems
write_db $::env(OUTPUT)

# clock trunk nets drawn below the clock layers, before and after this round
set trunks_low [clock_trunk_layers $block $reports/${tag}_clock_layers.txt]
puts "eco: round $eco_round, [llength $changed_trunks] clock trunk nets changed and routed again: [lsort $changed_trunks]"
puts "eco: round $eco_round, clock trunk nets with more than $clock_trunk_low_um um below [lindex $clock_layers 0]: [llength $trunks_low_before] before, [llength $trunks_low] after: $trunks_low"

# extraction after the database is written, since it drops the router's patches
extract_parasitics -ext_model_file $tech_rcx_rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "no parasitics were extracted"
}
read_extraction $spef
lassign [slacks] setup_after hold_after
report_worst_slack -max > $reports/${tag}_timing.txt
report_tns -max >> $reports/${tag}_timing.txt
report_worst_slack -min >> $reports/${tag}_timing.txt
report_tns -min >> $reports/${tag}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${tag}_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${tag}_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${tag}_hold_paths.txt
vt_mix $block $reports/${tag}_vt.txt

puts [format "eco: round %d, extracted setup slack %.1f ps (was %.1f), hold slack %.1f ps (was %.1f)" \
    $eco_round $setup_after $setup_before $hold_after $hold_before]
