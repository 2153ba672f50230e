source [file dirname [info script]]/platform.tcl

set layout $::env(VIEWS_LAYOUT)
set views $::env(VIEWS_DIR)
set level $::env(VIEWS_LEVEL)
set step $::env(VIEWS_STEP)
set ::clock_tree_built 1

# abstract
if {$step eq "lef"} {
  read_db $layout/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# timing model and parasitics of one corner
# Only this corner's libraries are loaded, since with several the fast model takes the slow clock-to-output.
# The model's SDC has no set_driving_cell, because the model would count that driver into every arc.
if {$step eq "model"} {
  set corner [string tolower $::env(VIEWS_CORNER)]
  read_timing [list $::env(VIEWS_CORNER)]
  read_db $layout/final.odb
  set_parasitics
  read_sdc $views/model.sdc
  extract_for_timing $views/${level}_$corner.spef
  set cell [[ord::get_db_block] getName]
  write_timing_model -library_name ${level}_$corner -cell_name $cell $views/${level}_$corner.lib
  foreach clock {clk hclk} {
    puts [format "views: %s mean clock arrival at the registers at %s, %.1f ps" \
      $clock $corner [mean_clock_arrival $clock]]
  }
}

# constraints of one mode, resolved on the routed design
# All three corners are loaded so that the reference pin of the port budgets is the register nearest the
# mean arrival at every corner. The kit has one set of extraction rules, so one SPEF serves all three.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_timing {SS TT FF}
  read_db $layout/final.odb
  read_spef $views/${level}_tt.spef
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp $views/$level.$mode.sdc.written
  set written [open $views/$level.$mode.sdc.written]
  set body [read $written]
  close $written
  # the port driver is named without its library, which is the slow corner's, so that the file reads at every corner
  regsub -all -- {-library \S+ (-lib_cell)} $body {\1} body
  set sdc [open $views/$level.$mode.sdc w]
  puts $sdc "set_units -time ps -capacitance fF"
  puts -nonewline $sdc $body
  close $sdc
  file delete $views/$level.$mode.sdc.written

  # distance of each reference pin from the mean arrival that the budgets count from
  foreach clock {clk hclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    foreach corner {ss tt ff} {
      with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
      regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late
      puts [format "views: %s reference pin %s at %s, %.1f ps against a mean of %.1f ps" $clock \
        [get_full_name $pin] $corner [expr {($early + $late) / 2}] [mean_clock_arrival $clock $corner]]
    }
  }
}

# read back from the written views alone, as the chip reads them
if {$step eq "readback"} {
  set corner [string tolower $::env(VIEWS_CORNER)]
  set mode $::env(VIEWS_MODE)
  read_physical
  read_timing [list $::env(VIEWS_CORNER)]
  read_liberty $views/${level}_$corner.lib
  read_verilog $views/$level.v
  link_design $::env(VIEWS_CELL)
  puts "readback: $mode at $corner"
  read_spef $views/${level}_$corner.spef

  # a driver whose net has no load has no wire, so the SPEF rightly leaves it out
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr unannotated
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  puts "readback: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
  foreach name [lrange $loaded 0 19] {
    puts "readback: no parasitics on the loaded driver $name"
  }

  read_sdc $views/$level.$mode.sdc

  # an input that drives nothing is listed as an endpoint, and has nothing to time
  with_output_to_variable endpoints { check_setup -verbose -unconstrained_endpoints }
  set unconstrained {}
  foreach line [split $endpoints "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} continue
    lappend unconstrained $name
  }
  puts "readback: [llength $unconstrained] unconstrained endpoints"
  foreach name [lrange $unconstrained 0 19] {
    puts "readback: unconstrained endpoint $name"
  }
  puts "readback: worst setup slack [format %.1f [worst_slack -max]] ps"
  puts "readback: worst hold slack [format %.1f [worst_slack -min]] ps"
  puts "readback: done"
}
