source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/place_global.odb {SS}
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

set_dont_touch [get_nets {scan_en scan_enable_*}]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placed_timing $reports/placed

write_db $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
