# worst paths, then the three one-cycle paths that the floorplan is built around: the successor loop
# from the link macros to the address and enable pins of all 40 macros, the successor's select flag read
# into its stage-5 register, and the stage-3 descriptor read into the head register
proc report_placed_timing {prefix} {
  set link_macros [get_cells -filter "ref_name == fakeram7_256x32" *]
  set macros [get_cells -filter "ref_name =~ fakeram*" *]
  set macro_inputs [get_pins -of_objects $macros -filter "name =~ addr_in* || name == ce_in"]
  set flag_registers [get_cells u_dequeue.s5_sel*]
  set head_registers [get_cells u_dequeue.s4_head*]

  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
  }
  puts $summary
  set file [open $prefix.summary.rpt w]
  puts $file $summary
  close $file

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $prefix.worst.rpt
  report_checks -path_delay max -from $link_macros -to $macro_inputs -fields {slew cap fanout} -digits 1 \
    > $prefix.successor_loop.rpt
  report_checks -path_delay max -from $link_macros -to $flag_registers -fields {slew cap fanout} -digits 1 \
    > $prefix.successor_flag.rpt
  report_checks -path_delay max -to $head_registers -fields {slew cap fanout} -digits 1 > $prefix.descriptor_read.rpt
  foreach name {successor_loop successor_flag descriptor_read} {
    set file [open $prefix.$name.rpt]
    set text [read $file]
    close $file
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "timing: no path in $prefix.$name.rpt"
    }
    puts "timing: $name slack $slack ps"
  }
}

# rising-edge arrival of clk at a pin, midway between early and late, for each corner
proc clock_arrival {pin} {
  set found {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found $corner [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_mean_latency {corner} {
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins] {
    set arrival [clock_arrival $pin]
    if {[dict exists $arrival $corner]} {
      set sum [expr {$sum + [dict get $arrival $corner]}]
      incr count
    }
  }
  expr {$sum / $count}
}

# macro clock pins against the mean of the registers, by corner; a negative lead is a late macro
proc report_clock_latencies {file_name} {
  set file [open $file_name w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set mean [register_mean_latency $corner]
    puts $file [format "%-6s mean register latency %.1f ps" $corner $mean]
    set leads {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
      set arrival [dict get [clock_arrival $pin] $corner]
      lappend leads [expr {$mean - $arrival}]
      puts $file [format "%-6s %-40s latency %.1f ps, lead %.1f ps" $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
    }
    set summary [format "clock: %s macro lead over the register mean %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    puts $file $summary
    puts $summary
  }
  close $file
}

# worst slack in ps
proc worst_slack {min_max} {
  sta::time_sta_ui [sta::worst_slack_cmd $min_max]
}

proc router_violations {drc_report} {
  if {![file exists $drc_report]} {
    return unknown
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $violations
}

# figures that the flow check reads: setup at SS, hold at FF, router violations, unrouted nets
proc report_route_summary {file_name drc_report} {
  set violations [router_violations $drc_report]
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set setup [worst_slack max]
  set hold [worst_slack min]
  set file [open $file_name w]
  puts $file [format "setup_slack_ps %.1f" $setup]
  puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "hold_slack_ps %.1f" $hold]
  puts $file "router_violations $violations"
  puts $file "unrouted_nets $unrouted"
  close $file
  puts [format "route: setup %.1f ps, hold %.1f ps, %s router violations, %d unrouted nets" $setup $hold $violations $unrouted]
}

# shift-mode slack of a session's one corner, added to the route summary that the func session wrote:
# setup at SS and hold at FF
proc report_shift_summary {prefix corner} {
  set figures {SS {setup max} FF {hold min}}
  if {![dict exists $figures $corner]} {
    error "shift: no figure is taken at $corner"
  }
  lassign [dict get $figures $corner] name min_max
  report_checks -path_delay $min_max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    > $prefix.shift_$name.rpt
  set slack [worst_slack $min_max]
  if {abs($slack) > 1e6} {
    error "shift: no $name path is timed at $corner"
  }
  set file [open $prefix.route.rpt a]
  puts $file [format "shift_%s_slack_ps %.1f" $name $slack]
  close $file
  puts [format "shift: %s %.1f ps at %s, setup %.1f ps and hold %.1f ps at this corner" $name $slack $corner \
    [worst_slack max] [worst_slack min]]
}
