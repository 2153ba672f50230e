# worst paths, then the three one-cycle paths that the floorplan is built around
proc report_placed_timing {prefix} {
  set link_macros [get_cells -filter "ref_name == fakeram7_256x32" *]
  set data_macros [get_cells -filter "ref_name =~ fakeram*" *]
  set macro_inputs [get_pins -of_objects $data_macros -filter "name =~ addr_in* || name == ce_in"]
  set flops [all_registers -edge_triggered -cells]

  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
  }
  puts $summary
  set file [open $prefix.summary.rpt w]
  puts $file $summary
  close $file

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $prefix.worst.rpt
  report_checks -path_delay max -from $link_macros -to $macro_inputs -fields {slew cap fanout} -digits 1 \
    > $prefix.successor_loop.rpt
  report_checks -path_delay max -from $link_macros -to $flops -fields {slew cap fanout} -digits 1 \
    > $prefix.successor_flag.rpt
  report_checks -path_delay max -through [get_cells -filter "ref_name !~ fakeram*" *u_descriptors*] -to $flops \
    -fields {slew cap fanout} -digits 1 > $prefix.descriptor_read.rpt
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
