source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/routed.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

extract_for_timing $::env(FLOW_OUT)/eco.spef
report_placed_timing $reports/eco_before

# the tree was balanced on estimated wires; the tool may even it out on the routed ones
flow_hook eco
extract_for_timing $::env(FLOW_OUT)/eco.spef
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
      {*}[$inst getLocation] [[$inst getMaster] getWidth]]
  }
  return $state
}

# cells that are new, moved or of another width since a state
proc cells_moved {before} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend moved $inst
      continue
    }
    lassign [dict get $before $name] master status x y width
    if {[list {*}[$inst getLocation] [[$inst getMaster] getWidth]] ne [list $x $y $width]} {
      lappend moved $inst
    }
  }
  return $moved
}

proc write_final {} {
  write_db $::env(FLOW_OUT)/final.odb
  write_def $::env(FLOW_OUT)/final.def
  write_verilog -remove_cells [concat $::fill_masters $::tap_master] $::env(FLOW_OUT)/final.v
}

# the routed design stands unless a round makes it better
file copy -force $reports/route_drc.rpt $reports/final_drc.rpt
write_final

# a setup miss is first repaired by swapping cells to faster threshold flavours alone: the flavours
# share their layout but for the implant, so no pin moves and the router is not called
if {$setup < 0} {
  set before [cell_state]
  repair_timing -setup -sequence vt_swap
  set moved [cells_moved $before]
  if {![llength $moved]} {
    extract_for_timing $::env(FLOW_OUT)/eco.spef
    set swap_setup [worst_slack max]
    set swap_hold [worst_slack min]
    puts [format "eco: flavour swaps, setup %.1f ps, hold %.1f ps" $swap_setup $swap_hold]
    if {$swap_setup > $setup && min($swap_hold, 0) >= min($hold, 0)} {
      write_final
      set setup $swap_setup
      set hold $swap_hold
      puts "eco: flavour swaps kept"
    }
  } else {
    puts "eco: the flavour swaps moved [llength $moved] cells, which the round below routes"
  }
}

# one round on the routed design: repair on extracted wires, move only new and resized cells,
# and route again
if {$setup < 0 || $hold < 0} {
  remove_fillers
  set before [cell_state]
  global_route -start_incremental
  read_spef $::env(FLOW_OUT)/eco.spef
  if {$setup < 0} {
    repair_timing -setup
  }
  if {$hold < 0} {
    unset_dont_use {HB*}
    repair_timing -hold -hold_margin 5
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }

  if {![llength $changed]} {
    puts "eco: the round changed no cell"
  } else {
    # the router closed the whole die from scratch but not new buffers between fixed wires in the
    # bands where M6 is the only horizontal layer, so every signal wire is routed again on new guides
    set nets 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
    puts "eco: [llength $changed] cells new or resized, $nets nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1
    for {set call 0} {$call < 2 && [router_violations $reports/eco_drc.rpt] > 0} {incr call} {
      detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1
    }
    filler_placement $fill_masters
    global_connect
    check_placement -verbose

    # a round that leaves router violations, or the worst setup or hold slack lower, is not kept
    set violations [router_violations $reports/eco_drc.rpt]
    if {$violations != 0} {
      puts "eco: round dropped, $violations router violations left"
    } else {
      extract_for_timing $::env(FLOW_OUT)/eco.spef
      set after_setup [worst_slack max]
      set after_hold [worst_slack min]
      puts [format "eco: after, setup %.1f ps, hold %.1f ps" $after_setup $after_hold]
      if {min($after_setup, 0) >= min($setup, 0) && min($after_hold, 0) >= min($hold, 0)} {
        file copy -force $reports/eco_drc.rpt $reports/final_drc.rpt
        write_final
        puts "eco: round kept"
      } else {
        puts "eco: round dropped, the design before it stands"
      }
    }
  }
}
