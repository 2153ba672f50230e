source [file dirname [info script]]/eco_procs.tcl

read_db $::env(ECO_OUT)/patched.odb
set block [ord::get_db_block]

# the new cells are those without a place
set new {}
set fixed {}
foreach inst [$block getInsts] {
  switch [$inst getPlacementStatus] {
    NONE - UNPLACED { lappend new $inst }
    PLACED { lappend fixed $inst }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where the new cells start. The layout's top strip is cut by the four link macros, over which M6 is the
# only horizontal layer, and the base leaves 80 to 150 of its tracks free there. First each new cell gets
# a zone in x from minimum cuts over the die's width (scripts/eco_zones.py): the zones give the least wire
# in x over all ways of grouping the cells, so that, for one, a decoder moves with the select tree that it
# feeds. Within its zone each cell then goes where its nets are shortest: for every net of up to 24 pins,
# the span of its other pins, and the cell goes to the median of those spans' ends in x and in y. A new
# register also counts the registers of the clock gate that the patch clocks it from, where that gate
# clocks 64 registers at most, since the stitch stage hangs it on that gate's tree. Cells are first placed
# in waves from the fixed cells inward, then moved in rounds. Nets with many pins pull nowhere, and a macro
# pulls from its pin, since its centre would put the cell on the far side of the macro.
# The mean of the neighbours, which this replaced, put chains of new cells half way between their ends:
# with the whole-cone patch on r20's base, 469, 340, 332 and 180 nets that were new or changed crossed the
# centres of the four link macros (a pin above y 126 um on each side); with the zones, 108, 65, 61 and 135.
proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  expr {([lindex $sorted [expr {($n - 1) / 2}]] + [lindex $sorted [expr {$n / 2}]]) / 2}
}

# the registers that a clock net reaches through the tree's repeaters, up to a count
proc clock_sinks {net limit} {
  set sinks {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend sinks [centre $inst]
          if {[llength $sinks] > $limit} {
            return {}
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set anchor {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "clock" && [lindex $line 3 0] eq "pin"} {
    set gate [$block findInst [lindex $line 3 1]]
    set register [$block findInst [lindex $line 1]]
    if {$gate eq "NULL" || $register eq "NULL"} {
      continue
    }
    set clock [[$gate findITerm [lindex $line 3 2]] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    set sinks [clock_sinks $clock 64]
    if {[llength $sinks]} {
      dict set anchor [$register getName] [list [median [lmap p $sinks { lindex $p 0 }]] [median [lmap p $sinks { lindex $p 1 }]]]
    }
  }
}
close $file

# the nets of each new cell: for each, the fixed pins' places and the other new cells on it
set is_new {}
foreach inst $new {
  dict set is_new [$inst getName] 1
}
set spans {}
foreach inst $new {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
      continue
    }
    set fixed_points {}
    set others {}
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $is_new [$neighbour getName]]} {
        lappend others [$neighbour getName]
      } elseif {[[$neighbour getMaster] isBlock]} {
        set box [$other getBBox]
        lappend fixed_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend fixed_points [centre $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend nets [list $fixed_points $others]
  }
  dict set spans $name $nets
}

# the median of the span ends of a cell's nets, over the cells placed so far; empty if none is placed
proc best_place {name} {
  global spans anchor at zone
  set xs {}
  set ys {}
  if {[dict exists $anchor $name]} {
    lassign [dict get $anchor $name] x y
    lappend xs $x $x
    lappend ys $y $y
  }
  foreach span [dict get $spans $name] {
    lassign $span points others
    foreach other $others {
      if {[info exists at($other)]} {
        lappend points $at($other)
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set px [lmap point $points { lindex $point 0 }]
    set py [lmap point $points { lindex $point 1 }]
    lappend xs [tcl::mathfunc::min {*}$px] [tcl::mathfunc::max {*}$px]
    lappend ys [tcl::mathfunc::min {*}$py] [tcl::mathfunc::max {*}$py]
  }
  if {[llength $xs] == 0} {
    return ""
  }
  set x [expr {round([median $xs])}]
  if {[info exists zone($name)]} {
    lassign $zone($name) low high
    set x [expr {min(max($x, $low), $high)}]
  }
  list $x [expr {round([median $ys])}]
}

# zones in x from minimum cuts over the die's width (scripts/eco_zones.py): nets of up to 64 pins, and
# each new register's clock gate as a net of its own
set file [open $::env(ECO_OUT)/eco_place.nets w]
set written {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64
        || [dict exists $written [$net getName]]} {
      continue
    }
    dict set written [$net getName] 1
    set xs {}
    set members {}
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $is_new [$neighbour getName]]} {
        lappend members [$neighbour getName]
      } else {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    puts $file "net 1 [join $xs] | [join $members]"
  }
}
dict for {name place} $anchor {
  puts $file "net 1 [lindex $place 0] | $name"
}
close $file
set die [$block getDieArea]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend centres [lindex [centre $inst] 0]
  }
}
puts [exec $::env(ECO_PYTHON) [file dirname [info script]]/../scripts/eco_zones.py $::env(ECO_OUT)/eco_place.nets \
  $::env(ECO_OUT)/eco_place.zones --width [$die xMax] --centres [join [lsort -unique -integer $centres] ,]]
set file [open $::env(ECO_OUT)/eco_place.zones]
foreach line [split [read -nonewline $file] "\n"] {
  # names may hold backslashes, which a Tcl list would read as escapes
  lassign [split $line " "] name low high
  set zone($name) [list $low $high]
}
close $file

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set waiting [lmap inst $new { $inst getName }]
for {set wave 0} {[llength $waiting] && $wave < 50} {incr wave} {
  set placed {}
  foreach name $waiting {
    set place [best_place $name]
    if {$place ne ""} {
      dict set placed $name $place
    }
  }
  if {[dict size $placed] == 0} {
    break
  }
  dict for {name place} $placed {
    set at($name) $place
  }
  set waiting [lmap name $waiting { expr {[dict exists $placed $name] ? [continue] : $name} }]
}
foreach name $waiting {
  set at($name) $middle
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new {
    set place [best_place [$inst getName]]
    if {$place ne ""} {
      set at([$inst getName]) $place
    }
  }
}
puts "place: [llength $new] new cells started in $wave waves, [llength $waiting] without a placed neighbour"
foreach inst $new {
  $inst setLocation {*}$at([$inst getName])
  $inst setPlacementStatus PLACED
}

# every base cell stays where it is while the new ones are legalized
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new cells are routed in full
set far 0
foreach inst $new {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      mark_route [$iterm getNet]
    }
  }
  lassign $at([$inst getName]) x y
  lassign [centre $inst] legal_x legal_y
  set far [expr {max($far, abs($legal_x - $x) + abs($legal_y - $y))}]
}
puts [format "place: %d new cells placed, %d base cells held, largest move from the start %.1f um" \
  [llength $new] [llength $fixed] [ord::dbu_to_microns $far]]

write_db $::env(ECO_OUT)/placed.odb
