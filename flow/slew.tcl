source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/final.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
set block [ord::get_db_block]

extract_for_timing $::env(FLOW_OUT)/slew.spef

# cell pins over a slew, from the timer's report; the macros' views give their pins no limit, and the
# design-wide value that sets the aim would list them too
proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition 1000 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set pins $name $slew
    }
  }
  return $pins
}

proc report_state {label} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  set over [dict size [slow_pins 320]]
  set aimed [dict size [slow_pins 300]]
  puts [format "slew: %s, setup %.1f ps, hold %.1f ps, %d cell pins over 320 ps, %d over 300 ps" \
    $label $setup $hold $over $aimed]
  return [list $setup $hold $over $aimed]
}

proc write_final {} {
  write_db $::env(FLOW_OUT)/final_new.odb
  file rename -force $::env(FLOW_OUT)/final_new.odb $::env(FLOW_OUT)/final.odb
  write_def $::env(FLOW_OUT)/final.def
  write_verilog -remove_cells [concat $::fill_masters $::tap_master] $::env(FLOW_OUT)/final.v
}

proc better {before after} {
  lassign $before setup hold over aimed
  lassign $after after_setup after_hold after_over after_aimed
  expr {min($after_setup, 0) >= min($setup, 0) && min($after_hold, 0) >= min($hold, 0)
        && $after_over <= $over && $after_aimed < $aimed}
}

set state [report_state before]

# the routed repair takes back whole rounds that the router cannot close, and its repairs see no slew
# on the scan enable tree, so a few nets end over the limit. Their drivers take the SLVT flavour of
# their cell, which shares its layout but for the implant, so no wire moves. The aim of 300 ps keeps
# sign-off's extraction, which read up to 7% less on r14, below 320 ps.
set swapped 0
dict for {name slew} [slow_pins 300] {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $pin] != 1} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} faster] || [get_lib_cells -quiet */$faster] eq ""} {
    continue
  }
  replace_cell [$inst getName] $faster
  puts "slew: [$inst getName] $master to $faster for $name at [format %.1f $slew] ps"
  incr swapped
}

set swap_state [report_state "$swapped drivers swapped"]
if {$swapped > 0 && [better $state $swap_state]} {
  write_final
  set state $swap_state
  puts "slew: swaps kept"
} else {
  puts "slew: the design before the swaps stands"
}

# what the flavours leave over 300 ps sits on long wires. One round repairs it on the extracted wires
# against the Liberty limits with 7% in hand, which leaves the macro pins alone; placed cells are held,
# and only the nets whose pins changed are routed again. The round stands only if it routes clean.
if {[lindex $state 3] > 0} {
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 7 -cap_margin 7
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]]
          || [lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "slew: round, [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/slew_drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
  check_placement -verbose

  set violations [router_violations $reports/slew_drc.rpt]
  if {[llength $touched] == 0 || $violations != 0} {
    puts "slew: round dropped, [llength $touched] nets changed, $violations router violations"
  } else {
    extract_for_timing $::env(FLOW_OUT)/slew.spef
    set round_state [report_state "round"]
    if {[better $state $round_state]} {
      file copy -force $reports/slew_drc.rpt $reports/final_drc.rpt
      write_final
      puts "slew: round kept"
    } else {
      puts "slew: round dropped, the design before it stands"
    }
  }
}
