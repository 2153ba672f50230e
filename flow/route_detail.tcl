source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/route_global.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# filler goes in before the wires, so that the router sees its rails; the taps stay where they are
filler_placement $fill_masters
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1

# a further call goes on from the wires of the last one and can open the last few knots
for {set call 0} {$call < 2 && [router_violations $reports/route_drc.rpt] > 0} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
}

# knots that stay are cut open: the nets of every violation lose their wires and are routed again on
# their guides, among the fixed wires of the rest
for {set call 0} {$call < 3 && [router_violations $reports/route_drc.rpt] > 0} {incr call} {
  set file [open $reports/route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
  close $file
  set cut 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cut
    }
  }
  puts "route: [router_violations $reports/route_drc.rpt] violations, wires of $cut nets cut open"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
}

# the kit's LEF states no antenna rules, so a violation here would be a fault of the flow
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna: $antennas violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "antenna: $antennas violations after repair"
}

write_db $::env(FLOW_OUT)/routed.odb
write_def $::env(FLOW_OUT)/routed.def

extract_for_timing $::env(FLOW_OUT)/routed.spef
report_placed_timing $reports/routed
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/routed.hold.rpt
report_route_summary $reports/routed.route.rpt $reports/route_drc.rpt
