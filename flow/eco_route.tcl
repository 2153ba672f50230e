source [file dirname [info script]]/eco_procs.tcl

load_stage $::env(ECO_OUT)/stitched.odb {SS FF}
set reports $::env(ECO_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
routing_settings
repair_new_cells $::env(ECO_PATCH)

global_route -start_incremental
route_marked $reports/eco_route_drc.rpt

extract_routed $::env(ECO_OUT)/routed.spef $reports/eco_route_drc.rpt
report_placed_timing $reports/eco_routed
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_routed.hold.rpt
report_route_summary $reports/eco_routed.route.rpt $reports/eco_route_drc.rpt

write_db $::env(ECO_OUT)/routed.odb
# the routed netlist, for the equivalence check that CI runs at this stage
write_verilog -remove_cells [concat $fill_masters $tap_master] $::env(ECO_OUT)/routed.v
