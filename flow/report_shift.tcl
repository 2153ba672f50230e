source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

# the shift mode on a routed database and its stage's extraction, one corner a session: with both
# corners loaded, the port budgets at FF counted from the slow clock arrival, which hid 12 ps of shift
# hold at scan_in on the routed base
set corner $::env(SHIFT_CORNER)
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
load_stage $::env(SHIFT_DB) [list $corner]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
read_spef $::env(SHIFT_SPEF)

report_shift_summary $::env(SHIFT_PREFIX) $corner
