# Hold repair can leave a few endpoints short (RSZ-0064), mostly at the SRAM inputs, whose
# pins all sit on one edge. Each endpoint still under the margin at the fast corner gets a
# delay cell of its own in front of its pin, where setup at the slow corner leaves room.

set eco_hold_cell HB2xp67_ASAP7_75t_R
set eco_hold_cell_delay_ps 40
set eco_hold_endpoints 100

set inserted 0
foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count $eco_hold_endpoints \
        -endpoint_path_count 1 -slack_max [expr {$hold_margin_ps - 0.5}]] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    set setup_end [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0]
    if {$setup_end ne "" && [get_property $setup_end slack] < $eco_setup_margin_ps + $eco_hold_cell_delay_ps} continue
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    incr inserted
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $name] -location $location \
        -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted
}
puts "eco: $inserted delay cells at hold endpoints left by repair"
