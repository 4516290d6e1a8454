source /opt/signoff/sdc.tcl

# The SRAM views are in ns and pF. Units are fixed here so that the file reads the same whichever library came first.
set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so their delays take 10% where other cells take 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# fabric streams, core_clk
set fabric_inputs [get_ports {fab_cap_tdata fab_cap_tuser fab_cap_tlast fab_cap_tvalid fab_rsp_tready}]
set fabric_outputs [get_ports {fab_cap_tready fab_rsp_tdata fab_rsp_tuser fab_rsp_tlast fab_rsp_tvalid}]

# drive-side streams, core_clk
set drive_inputs [get_ports {drv_sq_ready drv_cq_data drv_cq_valid}]
set drive_outputs [get_ports {drv_sq_data drv_sq_queue drv_sq_last drv_sq_valid drv_cq_ready}]

# apb port, apb_clk
set apb_inputs [get_ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]

# scan chains 0 to 7 on core_clk, chain 8 on apb_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_inputs [get_ports {scan_in[8]}]
set apb_scan_outputs [get_ports {scan_out[8]}]

# resets
# Both resets are bounded by one core period from the pin, because they are asserted asynchronously and reach only reset synchronizers.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# no hold check on asynchronous inputs
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# apb_bridge handshake
# Every path between the clocks is bounded. The request and acknowledge levels cross through two-flop synchronizers, and each hold register is sampled only after its level has passed both stages, so it has settled by then.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The core samples the apb hold registers two core edges after the first synchronizer stage takes the request level. The bound keeps 500 ps of those two periods back for what -ignore_clock_latency leaves out: the hold registers' gated clock arriving after the level's, the first stage taking a level inside its hold window, and core_clk reaching that stage after the capturing registers. The clock check measures the three at SS and FF.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
