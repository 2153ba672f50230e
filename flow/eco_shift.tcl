source [file dirname [info script]]/eco_procs.tcl

# hold of the new chain links in the shift mode, on its own constraints, as the base flow repairs it.
# The repair's nets are routed with those of the func repair in the next stage.
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
load_stage $::env(ECO_OUT)/routed.odb {SS FF}
set reports $::env(ECO_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
routing_settings
set block [ord::get_db_block]

extract_routed $::env(ECO_OUT)/eco_shift.spef $reports/eco_route_drc.rpt
set hold [worst_slack min]
puts [format "shift: hold %.1f ps before repair" $hold]

if {$hold < 0} {
  set before [cell_state]
  set held [lock_cells]
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin 5 -skip_cell_moves -skip_placing_again -match_cell_footprint
  place_new_cells $held
  mark_changed $before
  estimate_parasitics -placement
}
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_shift.hold.rpt

write_db $::env(ECO_OUT)/shifted.odb
