source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/placed.odb {SS FF}
set reports $::env(FLOW_OUT)/reports

# the macros stay on the register tree, which balances their clock pins with the registers'.
# LVT buffers halve the insertion delay of RVT ones, and with it the part of the tree that OCV derates.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20 -no_gate_clones

# port budgets follow the tree, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latencies $reports/cts_latency.rpt

# hold keeps 15 ps in hand: on the routed design of r11 sign-off's extraction read 15 ps less hold
# at FF than the flow's own, at the macros' data inputs
repair_timing -setup
unset_dont_use {HB*}
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_placed_timing $reports/cts
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts.hold.rpt
report_worst_slack -min -digits 1

write_db $::env(FLOW_OUT)/cts.odb
