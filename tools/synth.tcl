set out $env(SYNTH_DIR)
set top $env(SYNTH_TOP)
file mkdir $out
set start [clock milliseconds]

set_thread_count $env(SYNTH_THREADS)

# slow corner of LVT, RVT and SLVT, then the two macros
read_liberty $env(SYNTH_LIBS)

# DFFHQx4 has no scan twin, scan flops come with the scan swap in layout, and the small xp cells are barred there too
set_dont_use [list DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*]

# registers keep their names and polarity, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a unit synthesized alone may have no NUM_CLIENTS
set options [list -top $top]
if {$env(NUM_CLIENTS) ne ""} { lappend options -parameter NUM_CLIENTS=$env(NUM_CLIENTS) }
foreach folder $env(SYNTH_INCLUDE) { lappend options -include $folder }
foreach define $env(SYNTH_DEFINES) { lappend options -define $define }
read_rtl {*}$options {*}$env(SYNTH_FILES)

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out/stages
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

report_results > $out/results.rpt
report_checks -path_count 20 > $out/timing.rpt
report_cell_usage > $out/cell_usage.rpt

# cell counts
set cells 0
set flops 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        incr macros
        continue
    }
    incr cells
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[string match *_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
set report [open $out/cells.rpt w]
puts $report [format "%-20s %s" "standard cells" $cells]
puts $report [format "%-20s %s" "flops" $flops]
puts $report [format "%-20s %s" "SLVT cells" $slvt]
puts $report [format "%-20s %.1f" "SLVT share %" $share]
puts $report [format "%-20s %s" "macros" $macros]
puts $report [format "%-20s %s" "NUM_CLIENTS" $env(NUM_CLIENTS)]
puts $report [format "%-20s %.1f" "run time s" $seconds]
close $report

# no netlist when the SLVT share is over the limit
if {$share > $env(SLVT_MAX_PCT)} {
    puts stderr [format "Error: SLVT share %.1f%% is over %s%%" $share $env(SLVT_MAX_PCT)]
    exit 1
}
write_netlist $out/$top.v
