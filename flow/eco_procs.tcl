source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

# a net that the ECO changed carries a mark until it is routed again. A net that lost a pin, or whose
# pins moved, is routed anew; one that only gained pins keeps its wire, which the router extends.
proc mark_route {net {kind grown}} {
  if {[odb::dbBoolProperty_find $net eco_route] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_route 1
  }
  if {$kind eq "changed" && [odb::dbBoolProperty_find $net eco_rip] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_rip 1
  }
}

proc route_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_route] ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# nets that a router report names in its violations
proc violation_nets {drc_report} {
  set block [ord::get_db_block]
  set file [open $drc_report]
  set names [regexp -all -inline {net:(\S+)} [read $file]]
  close $file
  set nets {}
  foreach {match name} $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  dict values $nets
}

# the nets of each violation that the router leaves lose their wires and are routed again, up to three
# times, each within ECO_ROUTE_SECONDS, and while that lowers the count. Where the tool in use can take a
# round back, a round that leaves more violations is taken back (in r24 the second round went from 1,587
# to 1,881 and stayed).
proc cut_knots {drc_report} {
  set left [router_violations $drc_report]
  set limit [expr {[info exists ::env(ECO_ROUTE_SECONDS)] ? $::env(ECO_ROUTE_SECONDS) : 1800}]
  set ::trial_report $drc_report
  for {set round 0} {$round < 3 && $left > 0} {incr round} {
    set trial [flow_hook eco_level/trial_begin]
    global_route -start_incremental
    set count [destroy_wires [violation_nets $drc_report]]
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1 \
      -droute_time_limit $limit
    puts "route: $count nets of violations routed again, [router_violations $drc_report] router violations"
    if {[router_violations $drc_report] >= $left} {
      if {$trial} {
        flow_hook eco_level/trial_undo
        puts "route: that round taken back, [router_violations $drc_report] router violations"
      }
      break
    }
    if {$trial} {
      flow_hook eco_level/trial_keep
    }
    set left [router_violations $drc_report]
  }
}

# where the tool in use mends the violations of a routed design in place, it does so before any new route;
# its hook writes the router's report again
proc mend_knots {drc_report} {
  set left [router_violations $drc_report]
  set ::mend_report $drc_report
  if {$left > 0 && [flow_hook eco_level/route_mend]} {
    puts "route: violations mended in place, $left before, [router_violations $drc_report] after"
  }
}

proc route_calls {drc_report calls} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
  for {set call 1} {$call < $calls && [router_violations $drc_report] > 0} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
  }
}

# The marked nets get new guides within the session that global_route -start_incremental opened, and the
# detailed router routes them between the wires that stay. Over the macros M6 is the only horizontal layer
# and the base leaves little room there. The knots that the router leaves are cut open, and then mended in
# place where the tool in use can. With ECO_ROUTE=auto a route that still does not close is dropped and
# every signal net but the clocks is routed again; ECO_ROUTE=all goes there at once, and ECO_ROUTE=changed
# (the default) never, since a new route of the block is not a local change. A repair's own nets
# (fallback 0) are only routed as changed nets.
proc route_marked {drc_report {fallback 1}} {
  set block [ord::get_db_block]
  set nets [route_nets]
  set ripped [destroy_wires [lmap net $nets { expr {[odb::dbBoolProperty_find $net eco_rip] ne "NULL" ? $net : [continue]} }]]
  set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
  set all [expr {$mode eq "all"}]
  if {$mode eq "changed"} {
    set fallback 0
  }
  if {!$all} {
    global_route -end_incremental
    set limit [expr {[info exists ::env(ECO_ROUTE_SECONDS)] ? $::env(ECO_ROUTE_SECONDS) : 1800}]
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1 \
      -droute_time_limit $limit
    puts "route: [llength $nets] changed nets routed, $ripped of them from scratch, [router_violations $drc_report] router violations"
    cut_knots $drc_report
    mend_knots $drc_report
    if {$fallback && [router_violations $drc_report] > 0} {
      set all 1
      global_route -start_incremental
    }
  }
  if {$all} {
    # the clock tree keeps its wires and their non-default rules, which the global router drops where
    # it is crowded; a clock net that gained sinks is extended
    set signal {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend signal $net
      }
    }
    set ripped [destroy_wires $signal]
    global_route -end_incremental
    route_calls $drc_report 3
    puts "route: every signal net but the clocks routed again ($ripped wires), [router_violations $drc_report] router violations"
    cut_knots $drc_report
    mend_knots $drc_report
  }
  foreach net $nets {
    foreach name {eco_route eco_rip} {
      set mark [odb::dbBoolProperty_find $net $name]
      if {$mark ne "NULL"} {
        odb::dbProperty_destroy $mark
      }
    }
  }
  return [llength $nets]
}

# extracted wires for the timer. Where the router left shorts the extraction keeps its result all the same,
# so that the repair can go on; the stage reports the violations, and such timing is not final.
proc extract_routed {spef drc_report} {
  global platform_dir
  if {[router_violations $drc_report] > 0} {
    puts "extract: [router_violations $drc_report] router violations are left, parasitics kept despite them"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  }
  write_spef $spef
  read_spef $spef
}

# the routing layers and global route reserves of the base flow
proc routing_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M5 0.15
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.15
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
  return $state
}

# the placed cells are locked while a repair runs and its new cells are legalized, so that the repair
# moves no cell of the base; the frozen placement counts every move
proc lock_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc place_new_cells {held} {
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets of cells that are new, resized or moved since a state, and nets that a repair made
proc mark_changed {before} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master status x y
      if {$master eq [[$inst getMaster] getName] && [list {*}[$inst getLocation]] eq [list $x $y]} {
        continue
      }
    }
    incr cells
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        mark_route [$iterm getNet] changed
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      mark_route $net
    }
  }
  puts "repair: $cells cells new, resized or moved"
  return $cells
}

# Repair before the route, on wires estimated from the placement: the new cells are sized and the nets
# that touch them buffered, while every base cell and every net among base cells alone is held
# (dont_touch), so that the base keeps its cells, sizes and wires. In r24 the parity check's first stage
# was a base register of drive 1 loaded with 34 fF by the new branch (554 ps of slew), and the routed
# repair took back each of its rounds because the route still had violations.
proc repair_new_cells {patch} {
  set block [ord::get_db_block]
  set new {}
  set file [open $patch]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "cell"} {
      dict set new [lindex $line 1] 1
    }
  }
  close $file
  set held_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set free 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new [[$iterm getInst] getName]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before [cell_state]
  set held [lock_cells]
  estimate_parasitics -placement
  set_max_transition 256 [current_design]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_remap -skip_cell_moves -skip_placing_again
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  place_new_cells $held
  set cells [mark_changed $before]
  puts [format "prerepair: %d base cells and %d base nets held, %d cells new or resized, setup %.1f ps on estimates" \
    [llength $held_insts] [llength $held_nets] $cells [worst_slack max]]
}
