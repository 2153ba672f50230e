source [file dirname [info script]]/platform.tcl

load_stage $::env(FLOW_OUT)/scan.odb {SS}

set block [ord::get_db_block]
set db [ord::get_db]

# the scan enable gets its own tree after stitching, so the placer's repair must leave it alone
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.70
unset_dont_touch [get_nets scan_en]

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

# scan enable tree: groups of at most 24 loads by halving along the longer side, a buffer at each group's centre
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_count 0

proc split_loads {loads} {
  if {[llength $loads] <= 24} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]
}

proc build_tree {root loads} {
  global block buffer_master buffer_count
  while {[llength $loads] > 24} {
    set drivers {}
    foreach group [split_loads $loads] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$buffer_count]
      set net [odb::dbNet_create $block scan_enable_$buffer_count]
      incr buffer_count
      [$buffer findITerm Y] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set loads $drivers
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $root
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
build_tree $scan_enable $loads
puts "scan enable: [llength $loads] loads, [llength $repeaters] repeaters removed, $buffer_count buffers placed"

global_connect
write_db $::env(FLOW_OUT)/place_global.odb
