set_units -time ps -capacitance fF

# core clock
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional operation holds both test controls low
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use, not bypassed to the pin
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# neighbour's driver and load on every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# west edge
set_input_delay {*}$core -max 375 [get_ports cell_*]
set_input_delay {*}$core -min 0 [get_ports cell_*]
set_output_delay {*}$core -max 415 [get_ports credit_*]
set_output_delay {*}$core -min 0 [get_ports credit_*]

# east edge
set_input_delay {*}$core -max 335 [get_ports slot_*]
set_input_delay {*}$core -min 0 [get_ports slot_*]
set_output_delay {*}$core -max 335 [get_ports resp_*]
set_output_delay {*}$core -min 0 [get_ports resp_*]

# north edge, AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# core reset
# rst_n asserts asynchronously and is released through the reset synchronizers, so it keeps only a bound of one core cycle
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# no hold or removal check on the asynchronous reset, whose release is synchronized inside
set_false_path -hold -from [get_ports rst_n]

# register bridge
# the request toggle and the held address and data are stable while the toggles differ, so the crossing keeps only a bound
set_max_delay -ignore_clock_latency -from [get_cells u_ahb_bridge.req_toggle*] -to [get_cells u_ahb_bridge.u_req_sync.stage1_q*] $clk_period
# hold has no meaning across unrelated clocks at a synchronizer's first stage
set_false_path -hold -from [get_cells u_ahb_bridge.req_toggle*] -to [get_cells u_ahb_bridge.u_req_sync.stage1_q*]
# the held words are read only after the request toggle has passed the synchronizer
set_max_delay -ignore_clock_latency -from [get_cells {u_ahb_bridge.addr_hold* u_ahb_bridge.wdata_hold* u_ahb_bridge.write_hold*}] -to [get_clocks clk] $clk_period
# hold has no meaning for words that are stable while they are read
set_false_path -hold -from [get_cells {u_ahb_bridge.addr_hold* u_ahb_bridge.wdata_hold* u_ahb_bridge.write_hold*}] -to [get_clocks clk]
# the acknowledge toggle crosses back into hclk through its own synchronizer
set_max_delay -ignore_clock_latency -from [get_cells u_ahb_bridge.ack_toggle*] -to [get_cells u_ahb_bridge.u_ack_sync.stage1_q*] $clk_period
# hold has no meaning across unrelated clocks at a synchronizer's first stage
set_false_path -hold -from [get_cells u_ahb_bridge.ack_toggle*] -to [get_cells u_ahb_bridge.u_ack_sync.stage1_q*]
# the read data and the error flag are held in clk registers and read only after the acknowledge toggle has passed the synchronizer
set_max_delay -ignore_clock_latency -from [get_cells {u_ahb_bridge.rdata_hold* u_ahb_bridge.error_hold*}] -to [get_clocks hclk] $clk_period
# hold has no meaning for words that are stable while they are read
set_false_path -hold -from [get_cells {u_ahb_bridge.rdata_hold* u_ahb_bridge.error_hold*}] -to [get_clocks hclk]

# scan ports
# the layout gates both ends of every chain with scan_mode, which is 0 here, so the scan
# ports are constant in this mode and are timed in shift mode only
