source [file dirname [info script]]/eco_procs.tcl

load_stage $::env(ECO_OUT)/shifted.odb {SS FF}
set reports $::env(ECO_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
routing_settings
set block [ord::get_db_block]

extract_routed $::env(ECO_OUT)/eco.spef $reports/eco_route_drc.rpt
report_placed_timing $reports/eco_repair_before
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "repair: before, setup %.1f ps, hold %.1f ps" $setup $hold]

# slew, load, setup and hold on the extracted wires. The repair keeps every cell of the base in its place:
# it takes out no buffer, rebuilds no logic and moves no cell, since the frozen placement counts each of
# those.
set before [cell_state]
global_route -start_incremental
set held [lock_cells]
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
repair_timing -setup -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again -match_cell_footprint
unset_dont_use {HB*}
repair_timing -hold -hold_margin 5 -skip_cell_moves -skip_placing_again -match_cell_footprint
place_new_cells $held
mark_changed $before
route_marked $reports/eco_repair_drc.rpt 0

# fill and supplies, then the final views
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)/final.odb
write_def $::env(ECO_OUT)/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $::env(ECO_OUT)/final.v

extract_routed $::env(ECO_OUT)/final.spef $reports/eco_repair_drc.rpt
report_placed_timing $reports/eco_final
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_final.hold.rpt
report_route_summary $reports/eco_final.route.rpt $reports/eco_repair_drc.rpt
