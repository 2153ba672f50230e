source [file dirname [info script]]/platform.tcl

load_stage $::env(FLOW_OUT)/scan.odb {SS}

set block [ord::get_db_block]
set db [ord::get_db]

# placement regions guide the global placement only. The placer closes every region to all other
# cells, so the boxes are kept to what their members need, and they are removed again before repair,
# whose buffers join no region.
proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc region {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lassign $box x0 y0 x1 y1
  puts [format "region %s: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f)" \
    $name [llength $insts] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  lappend ::regions $region
}

proc members {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "placement: nothing matches $pattern"
  }
  return $found
}

proc sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# registers with the logic that only they read from, back to the registers that feed it
proc with_fanin {registers} {
  set taken {}
  foreach inst $registers {
    dict set taken [$inst getName] $inst
  }
  set inputs {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  while {[llength $inputs]} {
    set net [lindex $inputs end]
    set inputs [lrange $inputs 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $taken [$inst getName]] || [sequential $inst]} {
      continue
    }
    dict set taken [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  dict values $taken
}

set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
set data_macros {}
set link_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend data_macros $inst }
    fakeram7_256x32 { lappend link_macros $inst }
  }
}
set field_west [tcl::mathfunc::min {*}[lmap inst $data_macros { lindex [box_of $inst] 0 }]]
set field_east [tcl::mathfunc::max {*}[lmap inst $data_macros { lindex [box_of $inst] 2 }]]
set field_top [tcl::mathfunc::max {*}[lmap inst $data_macros { lindex [box_of $inst] 3 }]]
set halo 1.08
set regions {}

# the input registers and encoders feed the write bus from the west strip, and the decoders and
# response registers sit in the east strip beside the response pins. Left free, the placer pulls both
# halfway into the macro field. The gather and its registers stay free: the field carries the gather
# east on M6 alone, beside the write bus, so the banks must merge on the way, where the placer puts them.
region west_strip [list [lindex $core_box 0] [lindex $core_box 1] [expr {$field_west - $halo}] $field_top] \
  [with_fanin [members u_ingress.*]]
set egress {}
foreach inst [members u_egress.*] {
  if {![string match u_egress.s6_word* [$inst getName]]} {
    lappend egress $inst
  }
}
region east_strip [list [expr {$field_east + $halo}] [lindex $core_box 1] [lindex $core_box 2] $field_top] \
  [with_fanin $egress]

# read registers in a narrow box along the pins of their own macro, which leaves the middle of the
# channel to the tree and the hold cells of the macro inputs
set read_width 3.0
set read_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank([0-3])\.word_q\\?\[([0-9]+)\\?\]} [$inst getName] -> bank bit]} {
    dict lappend read_registers $bank,[expr {$bit / 64}] $inst
  }
}
foreach macro $data_macros {
  regexp {^u_bank([0-3])[./]u_(lane([0-7])|check)[./]u_macro$} [$macro getName] -> bank kind lane
  if {$kind eq "check"} {
    set lane 8
  }
  lassign [box_of $macro] x0 y0 x1 y1
  if {[$macro getOrient] eq "MY"} {
    set box [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $read_width}] $y1]
  } else {
    set box [list [expr {$x0 - $halo - $read_width}] $y0 [expr {$x0 - $halo}] $y1]
  }
  if {![dict exists $read_registers $bank,$lane]} {
    error "placement: no read registers for [$macro getName]"
  }
  region read_${bank}_$lane $box [dict get $read_registers $bank,$lane]
}

# the bank select of the gather drives a gate in every bit of all four banks: its register goes to the
# channel nearest the middle of the field, so that its tree reaches every bank early and the gather gates
# are placed by their data, not pulled towards the far end of a late select
set field_middle [expr {($field_west + $field_east) / 2.0}]
set channels {}
foreach macro $data_macros {
  lassign [box_of $macro] x0 y0 x1 y1
  if {[$macro getOrient] eq "MY"} {
    lappend channels [expr {$x1 + $halo}]
  }
}
set channel [lindex [lsort -real -command {apply {{a b} {
  expr {abs($a - $::field_middle) < abs($b - $::field_middle) ? -1 : 1}
}}} [lsort -unique -real $channels]] 0]
set select_west [expr {$channel + $read_width + 0.4}]
region bank_select [list $select_west [expr {$field_top / 3.0}] [expr {$select_west + 3.0}] [expr {2.0 * $field_top / 3.0}]] \
  [members u_dequeue.d5_bank*]

# the scan enable gets its own tree after stitching, so the placer's repair must leave it alone
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.70
unset_dont_touch [get_nets scan_en]

foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# scan chains by location: chain 15 holds the hclk flops, chains 0 to 14 share the clk flops in slices
# from west to east, each walked down and up in narrow columns so that it starts and ends at the north pins
proc location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc walk {flops} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set columns [expr {2 * max(1, int(round(($east - $west) / 12.0)))}]
  set width [expr {max(($east - $west) / $columns, 1e-3)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $flops {
      set index [expr {min($columns - 1, int(([lindex $flop 1] - $west) / $width))}]
      if {$index == $column} {
        lappend members $flop
      }
    }
    if {$column % 2} {
      lappend order {*}[lsort -real -increasing -index 2 $members]
    } else {
      lappend order {*}[lsort -real -decreasing -index 2 $members]
    }
  }
  lmap flop $order { lindex $flop 0 }
}

set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {![dict exists $domain [$inst getName]]} {
    error "stitch: [$inst getName] is on neither clk nor hclk"
  }
  lappend scan_flops [list $inst {*}[location $inst] [dict get $domain [$inst getName]]]
}

set core_flops [lsort -real -index 1 [lsearch -all -inline -index 3 $scan_flops clk]]
set fabric_flops [lsearch -all -inline -index 3 $scan_flops hclk]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [walk [lrange $core_flops $first $last]]
}
lappend chains [walk $fabric_flops]

# a chain must not end on the first stage of a synchronizer, which is a flop fed straight from the other clock
proc source_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc crosses {inst} {
  set net [[$inst findITerm D] getNet]
  set driver [source_flop $net]
  if {$driver eq "" || ![dict exists $::domain [$driver getName]]} {
    return 0
  }
  expr {[dict get $::domain [$driver getName]] ne [dict get $::domain [$inst getName]]}
}

proc tie_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set master [[$driver getInst] getMaster]
  if {[regexp {^TIE} [$master getName]]} {
    return $driver
  }
  return ""
}

# the ends of every chain pass through an AND with scan_mode, so that the scan ports are constant
# in functional mode and need no timing budget there; the gates sit beside the chain's end flops
set mode_net [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

proc scan_gate {name net near} {
  set gated [odb::dbNet_create $::block ${name}_y]
  set gate [odb::dbInst_create $::block $::gate_master $name]
  [$gate findITerm A] connect $::mode_net
  [$gate findITerm B] connect $net
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$near getLocation]
  $gate setPlacementStatus PLACED
  return $gated
}

set port_index 0
foreach order $chains {
  if {[crosses [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  if {[crosses [lindex $order end]]} {
    error "stitch: chain $port_index ends on a synchronizer"
  }

  set scan_in [$block findBTerm scan_in\[$port_index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$port_index]
    $scan_in connect $net
  }
  set net [scan_gate scan_in_gate_$port_index $net [lindex $order 0]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  set net [scan_gate scan_out_gate_$port_index $net [lindex $order end]]

  # the RTL ties scan_out low until now: cut the tie at the port or at the port's buffer
  set scan_out [$block findBTerm scan_out\[$port_index\]]
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [tie_source $port_net] eq ""} {
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set tie [tie_source [$input getNet]]
    if {$tie eq ""} {
      error "stitch: scan_out\[$port_index\] is not tied"
    }
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    $scan_out disconnect
    $scan_out connect $net
  }
  puts "stitch: chain $port_index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr port_index
}

# remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# loads behind buffers or inverter pairs count as the scan enable's own
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set repeaters {}
set nets [list $scan_enable 0]
while {[llength $nets]} {
  lassign $nets net inverted
  set nets [lrange $nets 2 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      lappend repeaters $inst
      lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
      continue
    }
    if {$inverted} {
      error "scan enable: [$inst getName] sees it inverted"
    }
    lappend loads [list $iterm {*}[location $inst]]
  }
}
foreach load $loads {
  [lindex $load 0] disconnect
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
# groups no wider or taller than 40 um, so that no leaf wire of the 15,000 loads passes the slew limit at
# SS; the func mode holds scan_en at 0, so no repair there sees these nets
build_tree $scan_enable $loads BUFx6f_ASAP7_75t_R scan_enable 40
puts "scan enable: [llength $loads] loads, [llength $repeaters] repeaters removed, [dict get $tree_buffers scan_enable] buffers placed"

global_connect
write_db $::env(FLOW_OUT)/place_global.odb
