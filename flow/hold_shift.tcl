source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

# hold in the shift mode, in a session of its own: the func constraints hold scan_en at 0 and leave
# the scan ports out, so the paths of the chains are repaired here, on the shift mode's constraints
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
load_stage $::env(FLOW_OUT)/cts.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement
report_worst_slack -min -digits 1

# the scan enable tree is live only here, so its slew and load are repaired in this mode
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {HB*}
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_shift.hold.rpt
report_worst_slack -min -digits 1

write_db $::env(FLOW_OUT)/cts_shift.odb
