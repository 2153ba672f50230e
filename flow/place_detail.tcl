source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/place_global.odb {SS}
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

set block [ord::get_db_block]

# the bank select of the gather reaches one gate in every bit of every bank, about 2,300 loads spread
# over the whole field. Its nets get a tree by place, rooted at the decode beside the select register,
# in place of the chains that buffering by load alone strings through the channels.
proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# loads of a net behind repeaters, each with the number of inversions on the way
proc leaves {root} {
  set found {}
  set nets [list $root 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
      } else {
        lappend found [list $iterm $inverted]
      }
    }
  }
  return $found
}

set select_nets {}
set frontier {}
foreach inst [$block getInsts] {
  if {[string match u_dequeue.d5_bank* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    set loads [leaves $net]
    if {[llength $loads] > 64} {
      lappend select_nets $net
      continue
    }
    foreach load $loads {
      set inst [[lindex $load 0] getInst]
      if {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier [lsort -unique $next]
}
if {![llength $select_nets]} {
  error "select tree: no net of the bank select has over 64 loads"
}

set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set select_count 0
foreach root $select_nets {
  set loads {0 {} 1 {}}
  foreach load [leaves $root] {
    lassign $load iterm inverted
    dict lappend loads $inverted [list $iterm {*}[centre [$iterm getInst]]]
  }
  set repeaters {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
        lappend repeaters [$iterm getInst]
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set driver [[$root getFirstOutput] getInst]
  lassign [centre $driver] x y
  if {[llength [dict get $loads 1]]} {
    set flip [odb::dbInst_create $block $inverter select_invert_$select_count]
    set flipped [odb::dbNet_create $block select_inverted_$select_count]
    [$flip findITerm A] connect $root
    [$flip findITerm Y] connect $flipped
    $flip setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flip setPlacementStatus PLACED
    build_tree $flipped [dict get $loads 1] BUFx4_ASAP7_75t_L bank_select
    incr select_count
  }
  build_tree $root [dict get $loads 0] BUFx4_ASAP7_75t_L bank_select
  puts "select tree: [$root getName] has [llength [dict get $loads 0]] loads and [llength [dict get $loads 1]] inverted ones, [llength $repeaters] repeaters removed"
}
global_connect

# a buffer at every port, which sign-off asks of each port that switches
buffer_ports

# long wires get repeaters now, in the channels between the macro columns (about 45 um apart), before
# the router can detour them through the crowded channel ends. The scan enable tree by place is
# repaired like any other net, since its top level spans the die.
estimate_parasitics -placement
repair_design -max_wire_length 80
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placed_timing $reports/placed

write_db $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
