source [file dirname [info script]]/eco_procs.tcl

# hold of the new chain links in the shift mode, on its own constraints, as the base flow repairs it
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
load_stage $::env(ECO_OUT)/routed.odb {SS FF}
set reports $::env(ECO_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
routing_settings
set block [ord::get_db_block]

extract_for_timing $::env(ECO_OUT)/eco_shift.spef
set hold [worst_slack min]
puts [format "shift: hold %.1f ps before repair" $hold]

if {$hold < 0} {
  set before [cell_state]
  global_route -start_incremental
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin 5
  hold_in_place $before
  mark_changed $before
  route_marked $reports/eco_shift_drc.rpt
  extract_for_timing $::env(ECO_OUT)/eco_shift.spef
  puts [format "shift: hold %.1f ps after repair" [worst_slack min]]
}
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_shift.hold.rpt

write_db $::env(ECO_OUT)/shifted.odb
