source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/placed.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set block [ord::get_db_block]

# the macros leave the tree while it is built and join its leaves after, so that they are clocked
# with the registers near them instead of from a macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    dict set macro_clocks $inst [$iterm getNet]
    $iterm disconnect
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -max_skew 30 -no_gate_clones

proc leaf_nets {clock_net} {
  set found {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        incr registers
      }
    }
    if {$registers} {
      lappend found $net
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst net} {
  lassign [centre [$inst getBBox]] x y
  lassign [centre [[[$net getFirstOutput] getInst] getBBox]] net_x net_y
  expr {abs($net_x - $x) + abs($net_y - $y)}
}

# port budgets follow the tree, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# each macro gets a buffer of its own beside its clock pin, because the pin's 25 fF would slow a leaf;
# the buffer hangs on the tree net near it whose arrival at SS gives the macro a lead of about 20 ps over
# the registers' mean, chosen among its nearest leaves and the nets one and two levels above them
set target_lead 20.0
set mean [register_mean_latency ss]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set leaves {}
set macro_buffers {}
dict for {inst net} $macro_clocks {
  if {![dict exists $leaves $net]} {
    dict set leaves $net [leaf_nets $net]
  }
  set nearest [lrange [lsort -real -index 1 [lmap leaf [dict get $leaves $net] { list $leaf [distance $inst $leaf] }]] 0 3]
  set candidates {}
  foreach entry $nearest {
    set candidate [lindex $entry 0]
    for {set level 0} {$level < 3} {incr level} {
      lappend candidates $candidate
      set input [[[$candidate getFirstOutput] getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set candidate [$input getNet]
    }
  }
  set name clock_[string map {. _ / _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $output
  [$inst findITerm clk] connect $output
  lassign [centre [[$inst findITerm clk] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $inst [list $buffer [lsort -unique $candidates]]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  dict get [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] ss
}

proc attach {buffer candidates wanted} {
  set best ""
  foreach candidate $candidates {
    set miss [expr {abs([driver_arrival $candidate] - $wanted)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $best
}

# first by an estimate of the buffer's delay, then once more by the lead that the first choice gave
dict for {inst entry} $macro_buffers {
  lassign $entry buffer candidates
  attach $buffer $candidates [expr {$mean - $target_lead - 30.0}]
}
estimate_parasitics -placement
dict for {inst entry} $macro_buffers {
  lassign $entry buffer candidates
  set lead [expr {$mean - [dict get [clock_arrival [get_pins [$inst getName]/clk]] ss]}]
  if {$lead < 5.0 || $lead > 50.0} {
    attach $buffer $candidates [expr {[driver_arrival [[$buffer findITerm A] getNet]] + $lead - $target_lead}]
  }
}
estimate_parasitics -placement
report_clock_latencies $reports/cts_latency.rpt

repair_timing -setup
unset_dont_use {HB*}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_placed_timing $reports/cts
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts.hold.rpt
report_worst_slack -min -digits 1

write_db $::env(FLOW_OUT)/cts.odb
