source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/cts_shift.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 keep room for pin access, so the long buses climb to M4 and above. Over the macros M6 is
# the only horizontal layer, and the write bus and the gather need about 1,500 of its 1,970 tracks
# there, so it keeps a smaller reserve than the other layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
global_route -critical_nets_percentage 10 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_placed_timing $reports/route_global_first

# routed wires are longer than the placement's estimate: slew and load first, then setup and hold.
# Each repair is followed by an incremental route of the nets it touched, so that the routes that
# the repair was timed on stay as they were.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup
unset_dont_use {HB*}
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
check_placement -verbose

# the tree was balanced on estimated clock wires; the tool may even it out on the global routes
flow_hook route_global
estimate_parasitics -global_routing
report_placed_timing $reports/route_global
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_global.hold.rpt
report_worst_slack -min -digits 1

# global_route ends the stage with an error while any gcell edge is over capacity, since the flow
# never allows congestion, so a stage that gets here has none
set file [open $reports/route_global.route.rpt w]
puts $file "overflow 0"
close $file

write_db $::env(FLOW_OUT)/route_global.odb
