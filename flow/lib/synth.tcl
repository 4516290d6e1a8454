yosys -import

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set reports $::env(REPORTS_DIR)
file mkdir $reports

# libraries
# Only the flavours named for synthesis map logic; every cell the kit bars for this
# block stays out of both the flop map and abc.
set map_libs {}
foreach path $tech_libs_ss {
    if {[file rootname [file tail $path]] in $macro_masters} continue
    regexp {_(RVT|LVT|SLVT)_} $path -> flavour
    if {[string range $flavour 0 end-2] in $synth_vt} {
        lappend map_libs $path
    }
}
set dont_use_args {}
foreach cell $tech_dont_use {
    lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach path $map_libs {
    lappend liberty_args -liberty $path
}
set seq_lib [lsearch -inline $map_libs *SEQ_[dict get {R RVT L LVT SL SLVT} $primary_vt]_*]

# cells and macros as black boxes
read_liberty -lib -overwrite {*}$tech_libs_ss

# rtl
set include_args {}
foreach dir [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : ""}] {
    lappend include_args -I $dir
}
# The macros stay black boxes even where a simulation model of them is among the sources.
set blackbox_args {}
foreach macro $macro_masters {
    lappend blackbox_args --blackboxed-module $macro
}
read_slang -D SYNTHESIS --keep-hierarchy --top $design {*}$include_args {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, hierarchy kept
synth -top $design -run :fine

# The synchronizer stages look redundant to optimization (two wrappers fed by one
# signal would merge), so they are kept by attribute before any register pass.
foreach module $synth_keep {
    if {[llength [tee -q -s result.string select -list-mod $module*]] == 0} continue
    setattr -set keep 1 $module*/t:*
}

synth -top $design -run fine:check -extra-map +/choices/$synth_adder.v
opt -purge

# No flop may have an asynchronous set or reset, since no scan flop of the kit has one.
# Reset synchronizers are the one exception: they must assert at once, stay off the
# chains, and are mapped here to the kit's flop with asynchronous set and reset.
select -set asynchronous t:\$_DFFSR_* t:\$_DFFSRE_* t:\$_DFF_?N?_ t:\$_DFF_?P?_ t:\$_DFFE_?N??_ t:\$_DFFE_?P??_ t:\$_ALDFF* t:\$_DLATCH*
set asynchronous [tee -q -s result.string select -list @asynchronous $synth_reset_synchronizer* %d]
if {[llength $asynchronous]} {
    puts "synthesis: flops with an asynchronous set or reset, or latches:"
    puts $asynchronous
    error "synthesis: [llength $asynchronous] flops or latches the scan flops cannot replace"
}
set reset_sync_flop DFFASRHQNx1_ASAP7_75t_$primary_vt
set reset_sync_args {}
foreach cell [lsearch -all -inline -not -exact $tech_dont_use $reset_sync_flop] {
    lappend reset_sync_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$reset_sync_args $synth_reset_synchronizer*
select -assert-none $synth_reset_synchronizer*/t:\$_*DFF*

# flop names
# Each flop takes the name of the bit it drives, so the floorplan and the equivalence
# check find units and registers by name after flattening.
splitnets
yosys rename -wire t:*DFF*

design -save generic

# cell count per unit
# Mapped once with the hierarchy kept, only for this count. The flat netlist below is
# mapped again, so the inverters that a QN flop needs at a unit's output are absorbed there.
dfflibmap -liberty $seq_lib {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3*
setundef -zero
set constr [open [file dirname $::env(OUTPUT)]/abc.constr w]
puts $constr "set_driving_cell $synth_driver"
puts $constr "set_load $synth_load_ff"
close $constr
set abc_args [list -D $synth_delay_ps {*}$liberty_args {*}$dont_use_args -constr [file dirname $::env(OUTPUT)]/abc.constr]
abc {*}$abc_args
opt_clean -purge
tee -q -o $reports/synth_stat_hier.txt stat {*}$liberty_args -top $design

set module ""
set source [open $reports/synth_stat_hier.txt]
while {[gets $source line] >= 0} {
    if {[string match "=== design hierarchy ===*" $line]} break
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set unit top
        regexp "\\\$$design\\.(\[^.\]+)" $module -> unit
        if {![info exists unit_cells($unit)]} {
            set unit_cells($unit) 0
            set unit_flops($unit) 0
            set unit_area($unit) 0.0
        }
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line -> count area]} {
        incr unit_cells($unit) $count
        if {[string is double -strict $area]} {
            set unit_area($unit) [expr {$unit_area($unit) + $area}]
        }
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+DFFHQN} $line -> count]} {
        incr unit_flops($unit) $count
    }
}
close $source
set table [open $reports/synth_units.txt w]
puts $table [format "%-28s %8s %8s %10s" unit cells flops area_um2]
set total 0
foreach unit [lsort [array names unit_cells]] {
    puts $table [format "%-28s %8d %8d %10.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit)]
    incr total $unit_cells($unit)
}
puts $table [format "%-28s %8d" total $total]
close $table
puts [read [set channel [open $reports/synth_units.txt]]][close $channel]

# flat netlist
design -load generic
flatten
opt_clean -purge
dfflibmap -liberty $seq_lib {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3*
select -assert-none t:\$_*DFF*
opt
setundef -zero
abc {*}$abc_args
opt_clean -purge
splitnets

# ties and feedthroughs
hilomap -hicell {*}$tech_tie_high -locell {*}$tech_tie_low
insbuf -buf {*}$tech_buffer

check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args

# The unit table counts each unit mapped on its own; the flat netlist is smaller, since
# the mapper then works across unit boundaries.
if {[regexp -line {^\s+(\d+)\s+\S+\s+cells$} [read [set channel [open $reports/synth_stat.txt]]] -> flat_cells]} {
    set table [open $reports/synth_units.txt a]
    puts $table [format "%-28s %8d" flat_netlist $flat_cells]
    close $table
    puts "synthesis: $flat_cells cells in the flat netlist"
}
close $channel
write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
