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

# nets that a router report names in its violations
proc violation_nets {drc_report} {
  set block [ord::get_db_block]
  set file [open $drc_report]
  set names [regexp -all -inline {net:(\S+)} [read $file]]
  close $file
  set nets {}
  foreach {match name} $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  dict values $nets
}

# The marked nets get new guides within the session that global_route -start_incremental opened, and the
# detailed router routes them between the wires that stay. Where it leaves violations, the nets that it
# names lose their wires too and are routed again, since the wires of the base leave little room on M6
# over the macros.
proc route_marked {drc_report} {
  set nets [route_nets]
  set ripped 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && [odb::dbBoolProperty_find $net eco_rip] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
  set others 0
  for {set call 0} {$call < 3 && [router_violations $drc_report] > 0} {incr call} {
    global_route -start_incremental
    foreach net [violation_nets $drc_report] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr others
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
  }
  foreach net $nets {
    foreach name {eco_route eco_rip} {
      set mark [odb::dbBoolProperty_find $net $name]
      if {$mark ne "NULL"} {
        odb::dbProperty_destroy $mark
      }
    }
  }
  puts "route: [llength $nets] nets routed again, $ripped of them from scratch, and $others wires of nets in violations;\
    [router_violations $drc_report] router violations"
  return [llength $nets]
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

# only cells that a repair added or resized move while the others are legal again
proc hold_in_place {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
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
