source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/cts.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 keep room for pin access, so the long buses climb to M4 and above
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -critical_nets_percentage 10 -congestion_report_file $reports/congestion.rpt

# routed wires are longer than the placement's estimate: slew and load first, then setup and hold
estimate_parasitics -global_routing
repair_design
repair_timing -setup
unset_dont_use {HB*}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_placed_timing $reports/route_global
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_global.hold.rpt
report_worst_slack -min -digits 1

write_db $::env(FLOW_OUT)/route_global.odb
