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
# those. The repairs aim at 80% of the library's 320 ps, as the base level's do.
set_max_transition 256 [current_design]
set before [cell_state]
if {[llength [route_nets]]} {
  # the nets of the shift mode's hold repair first, so that the repair times routed wires only
  route_marked $reports/eco_repair_drc.rpt 0
  extract_routed $::env(ECO_OUT)/eco.spef $reports/eco_repair_drc.rpt
}
set held [lock_cells]
# the tool in use may have a routed repair of its own, which routes only the nets that it changed and
# takes back a round that leaves router violations
if {[flow_hook eco_level/repair]} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr changed
      continue
    }
    lassign [dict get $before $name] master status x y
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      incr moved
    } elseif {$master ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  puts "repair: routed repair of the tool, $changed cells new or resized, $moved cells moved"
} else {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
  repair_timing -setup -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again -match_cell_footprint
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin 5 -skip_cell_moves -skip_placing_again -match_cell_footprint
  place_new_cells $held
  mark_changed $before
  route_marked $reports/eco_repair_drc.rpt 0
}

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
