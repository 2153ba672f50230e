source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

# the shift mode in a session of its own: the func constraints hold scan_en at 0, so its buffer tree
# and the scan paths are repaired here, on the routed design, with the shift mode's constraints
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
load_stage $::env(FLOW_OUT)/final.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set block [ord::get_db_block]

# sign-off's extraction reads up to a fifth more slew on long nets than the flow's own (380 against
# 310 ps at a scan enable leaf of r13), so the routed repairs aim at 80% of the library's 320 ps
set_max_transition 256 [current_design]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

extract_for_timing $::env(FLOW_OUT)/shift.spef
with_output_to_variable before {report_check_types -max_slew -max_capacitance -violators}
set misses [regexp -all -line {\(VIOLATED\)} $before]
set hold [worst_slack min]
puts [format "shift: before, hold %.1f ps, %d slew and capacitance misses" $hold $misses]

if {($misses > 0 || $hold < 5) && [flow_hook repair_shift]} {
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_for_timing $::env(FLOW_OUT)/shift.spef
  with_output_to_variable after {report_check_types -max_slew -max_capacitance -violators}
  set after_misses [regexp -all -line {\(VIOLATED\)} $after]
  set after_hold [worst_slack min]
  set violations [router_violations $reports/shift_drc.rpt]
  puts [format "shift: after, hold %.1f ps, %d slew and capacitance misses, %s router violations" \
    $after_hold $after_misses $violations]
  if {$violations == 0 && $after_misses <= $misses && min($after_hold, 0) >= min($hold, 0)} {
    file copy -force $reports/shift_drc.rpt $reports/final_drc.rpt
    write_db $::env(FLOW_OUT)/final.odb
    write_def $::env(FLOW_OUT)/final.def
    write_verilog -remove_cells [concat $fill_masters $tap_master] $::env(FLOW_OUT)/final.v
    puts "shift: repair kept"
  } else {
    puts "shift: repair dropped"
  }
}
