source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/routed.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# the routed repairs aim at 80% of the library's 320 ps. A round whose route the router cannot close
# is taken back whole, so a few long nets stay over the aim; the slew stage after this one takes
# them under the limit
set_max_transition 256 [current_design]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

extract_for_timing $::env(FLOW_OUT)/eco.spef
report_placed_timing $reports/eco_before
flow_hook eco

# pins over the slew and capacitance limits on the extracted wires
proc electrical_misses {} {
  set misses 0
  foreach check {slew capacitance} {
    with_output_to_variable text {report_check_types -max_$check -violators}
    incr misses [regexp -all -line {\(VIOLATED\)} $text]
  }
  return $misses
}

proc report_state {label} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  set misses [electrical_misses]
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" $label $setup $hold $misses]
  return [list $setup $hold $misses]
}

lassign [report_state before] setup hold misses

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
  return $state
}

# the pins of each signal net, so that a net that gained or lost a pin is found after a repair
proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc write_final {} {
  write_db $::env(FLOW_OUT)/final_new.odb
  file rename -force $::env(FLOW_OUT)/final_new.odb $::env(FLOW_OUT)/final.odb
  write_def $::env(FLOW_OUT)/final.def
  write_verilog -remove_cells [concat $::fill_masters $::tap_master] $::env(FLOW_OUT)/final.v
}

# the routed design stands unless a round makes it better. Its files are copied rather than written
# from this session, and the final database goes to a new file: in r14 the database of this stage held
# the routed design although the routed repair was reported kept, and the cause was not found
file copy -force $reports/route_drc.rpt $reports/final_drc.rpt
file copy -force $::env(FLOW_OUT)/routed.odb $::env(FLOW_OUT)/final.odb
file copy -force $::env(FLOW_OUT)/routed.def $::env(FLOW_OUT)/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $::env(FLOW_OUT)/final.v

# the tool in use may have a routed repair of its own, which then replaces the rounds below
set repaired [flow_hook eco_repair]
if {$repaired} {
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_for_timing $::env(FLOW_OUT)/eco.spef
  lassign [report_state "routed repair"] after_setup after_hold after_misses
  set violations [router_violations $reports/eco_drc.rpt]
  if {$violations == 0} {
    file copy -force $reports/eco_drc.rpt $reports/final_drc.rpt
    write_final
    puts "eco: routed repair kept"
  } else {
    puts "eco: routed repair dropped, $violations router violations left"
  }
}

# a setup miss is first repaired by swapping cells to faster threshold flavours alone: the flavours
# share their layout but for the implant, so no pin moves and the router is not called
if {!$repaired && $setup < 0} {
  set before [cell_state]
  repair_timing -setup -sequence vt_swap
  set moved 0
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation]] ne [lrange $state 2 3]} {
      incr moved
    }
  }
  if {$moved == 0 && [llength [$block getInsts]] == [dict size $before]} {
    extract_for_timing $::env(FLOW_OUT)/eco.spef
    lassign [report_state "flavour swaps"] swap_setup swap_hold swap_misses
    if {$swap_setup > $setup && min($swap_hold, 0) >= min($hold, 0)} {
      write_final
      lassign [list $swap_setup $swap_hold $swap_misses] setup hold misses
      puts "eco: flavour swaps kept"
    }
  } else {
    puts "eco: the flavour swaps moved cells, which the round below routes"
  }
}

# rounds on the routed design: repair slew and load on the extracted wires, then setup and hold; only
# new and resized cells move, and only the nets whose pins changed or moved are routed again
for {set round 1} {!$repaired && $round <= 2 && ($setup < 0 || $hold < 0 || $misses > 0)} {incr round} {
  remove_fillers
  set cells_before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental
  read_spef $::env(FLOW_OUT)/eco.spef
  if {$misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$setup < 0} {
    repair_timing -setup
  }
  if {$hold < 0} {
    unset_dont_use {HB*}
    repair_timing -hold -hold_margin 5
    set_dont_use {HB*}
  }

  # cells that were there before keep their places unless they were resized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 1]
    }
  }

  # nets that are new, gained or lost a pin, or reach a cell that is new, resized or moved
  set touched {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master status x y
      if {$master eq [[$inst getMaster] getName] && [list {*}[$inst getLocation]] eq [list $x $y]} {
        continue
      }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, $changed_cells cells new, resized or moved, [dict size $touched] nets routed again"
  if {$changed_cells == 0} {
    global_route -end_incremental
    filler_placement $fill_masters
    global_connect
    break
  }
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
    puts "eco: round $round dropped, $violations router violations left"
    break
  }
  extract_for_timing $::env(FLOW_OUT)/eco.spef
  lassign [report_state "round $round"] after_setup after_hold after_misses
  if {min($after_setup, 0) >= min($setup, 0) && min($after_hold, 0) >= min($hold, 0) && $after_misses <= $misses} {
    file copy -force $reports/eco_drc.rpt $reports/final_drc.rpt
    write_final
    lassign [list $after_setup $after_hold $after_misses] setup hold misses
    puts "eco: round $round kept"
  } else {
    puts "eco: round $round dropped, the design before it stands"
    break
  }
}
