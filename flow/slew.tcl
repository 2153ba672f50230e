source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/final.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]

extract_for_timing $::env(FLOW_OUT)/slew.spef

# cell pins over a slew, read from the timer's report; macro pins have no limit of their own in
# their Liberty views, and the design-wide value that sets the aim would list them too
proc slow_pins {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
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
  return [list $setup $hold $over]
}

lassign [report_state before] setup hold over

# the routed repair takes back whole rounds that the router cannot close, so a few long nets end over
# the limit. Their drivers take the SLVT flavour of their cell, which shares its layout but for the
# implant, so no wire moves; on r14 this took eight of the nine pins that sign-off read over 320 ps
# to under it. The aim of 300 ps keeps sign-off's extraction, which reads up to 7% less, below 320.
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

lassign [report_state "$swapped drivers swapped"] after_setup after_hold after_over
if {$swapped > 0 && min($after_setup, 0) >= min($setup, 0) && min($after_hold, 0) >= min($hold, 0)
    && $after_over <= $over} {
  write_db $::env(FLOW_OUT)/final_new.odb
  file rename -force $::env(FLOW_OUT)/final_new.odb $::env(FLOW_OUT)/final.odb
  write_def $::env(FLOW_OUT)/final.def
  write_verilog -remove_cells [concat $fill_masters $tap_master] $::env(FLOW_OUT)/final.v
  puts "slew: swaps kept"
} else {
  puts "slew: the design before the swaps stands"
}
