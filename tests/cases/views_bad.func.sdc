set_units -time ps -capacitance fF
create_clock -name clk -period 833.0000 [get_ports {clk}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 375 [get_ports {cell_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {slot_ready}]
