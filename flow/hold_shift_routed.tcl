source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

# hold of the chains in the shift mode, on the routed and extracted wires. The func repair of the stage
# before leaves this mode alone, and a chain head fed from its scan_in port can lose 20 ps or more of
# hold from placement to route as the clock arrival at the head moves away from the reference register's
# (r30: scan_in[4] to u_ahb_bridge.reg_addr[7], +15 ps at the tree, -8.2 ps routed). The fast corner
# is loaded alone: with the slow one beside it the ports' reference latency is the slow corner's, which
# read that path at +14.9 ps.
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
load_stage $::env(FLOW_OUT)/final.odb {FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

extract_for_timing $::env(FLOW_OUT)/shift.spef
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "shift: before, setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/shift_before.hold.rpt

proc write_final {} {
  write_db $::env(FLOW_OUT)/final_new.odb
  file rename -force $::env(FLOW_OUT)/final_new.odb $::env(FLOW_OUT)/final.odb
  write_def $::env(FLOW_OUT)/final.def
  write_verilog -remove_cells [concat $::fill_masters $::tap_master] $::env(FLOW_OUT)/final.v
}

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
  return $state
}

# the tool in use may have a routed repair of its own; otherwise one round of hold buffers, placed
# around cells that stay, with the nets of new and moved cells routed again
if {$hold < 0} {
  set repaired [flow_hook eco_repair]
  if {!$repaired} {
    remove_fillers
    set before [cell_state]
    global_route -start_incremental
    read_spef $::env(FLOW_OUT)/shift.spef
    unset_dont_use {HB*}
    repair_timing -hold -hold_margin 5
    set_dont_use {HB*}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        lassign [dict get $before $name] master status x y
        $inst setPlacementStatus $status
        if {$master eq [[$inst getMaster] getName] && [list {*}[$inst getLocation]] eq [list $x $y]} {
          continue
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach net [dict values $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_for_timing $::env(FLOW_OUT)/shift.spef
  set after_setup [worst_slack max]
  set after_hold [worst_slack min]
  set violations [router_violations $reports/eco_drc.rpt]
  puts [format "shift: repaired, setup %.1f ps, hold %.1f ps, %s router violations" $after_setup $after_hold $violations]

  # the repair stands only with a clean route and a better hold; the func figures follow in the next stage
  if {$violations == 0 && $after_hold > $hold} {
    file copy -force $reports/eco_drc.rpt $reports/final_drc.rpt
    write_final
    puts "shift: repair kept"
  } else {
    puts "shift: repair dropped, the design before it stands"
  }
}
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/shift_after.hold.rpt
