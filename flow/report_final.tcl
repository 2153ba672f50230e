source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

# the final figures come from a session of their own, on the database as written
load_stage $::env(FLOW_OUT)/final.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

extract_for_timing $::env(FLOW_OUT)/final.spef
report_placed_timing $reports/final
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final.hold.rpt
report_route_summary $reports/final.route.rpt $reports/final_drc.rpt
