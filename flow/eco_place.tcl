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

# start each new cell at the mean place of the cells it meets, new ones included, over a few rounds,
# so that a chain of new cells spreads between its ends; nets with many pins pull nowhere, and a
# macro pulls from its pin, since its centre would put the cell on the far side of the macro
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new {
  set at([$inst getName]) $middle
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists at([$neighbour getName])]} {
          lassign $at([$neighbour getName]) x y
        } elseif {[[$neighbour getMaster] isBlock]} {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set at([$inst getName]) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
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
