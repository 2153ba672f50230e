source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

# static drop of each supply at TT with the bumps as sources; the activity is the timer's default
# propagation from inputs toggling at 0.2 a cycle, so the figure is an estimate
set reports $::env(FLOW_OUT)/reports
read_timing {TT}
read_db $::env(FLOW_OUT)/final.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_for_timing $::env(FLOW_OUT)/ir.spef
set_power_activity -input -activity 0.2

# the macros draw what the specification takes for them, 1.5 mW a data macro and 0.8 mW a link macro,
# in place of their Liberty power
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 }
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 0.8e-3 }
  }
}
with_output_to_variable power { report_power }
set file [open $reports/ir.rpt w]
puts $file $power
set limit_pct 3.0
set worst 0.0
foreach supply {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $supply -vsrc $::env(FLOW_OUT)/$supply.vsrc -voltage_file $reports/ir_$supply.csv
  }
  puts $file $text
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> drop]} {
    close $file
    error "ir: no drop reported for $supply"
  }
  puts [format "ir: %s drops %.2f%% at most" $supply $drop]
  puts $file [format "%s_drop_pct %.2f" $supply $drop]
  set worst [expr {max($worst, $drop)}]
}
close $file
if {$worst > $limit_pct} {
  error [format "ir: the drop of %.2f%% is over the limit of %.1f%%" $worst $limit_pct]
}
