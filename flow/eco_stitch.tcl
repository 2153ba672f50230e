source [file dirname [info script]]/eco_procs.tcl

read_db $::env(ECO_OUT)/placed.odb
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# the port or clock gate output that a clock net comes from through the tree's repeaters, with the
# number of inversions on the way
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [list port [[lindex $bterms 0] getName]] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list [list pin [$inst getName] [[$driver getMTerm] getName]] $inverted]
    }
    set inverted [expr {$inverted ^ [string match *INV* [[$inst getMaster] getName]]}]
    set net [[$inst findITerm A] getNet]
  }
  error "stitch: no clock root above [$net getName]"
}

# the new registers and their clock sources, from the patch
set new {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "clock"} {
    lassign $line kind name pin source
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      error "stitch: the new register $name is not a scan flop"
    }
    # the database may keep the brackets of a clock gate's name escaped
    if {[lindex $source 0] eq "pin"} {
      set source [list pin [[$block findInst [lindex $source 1]] getName] [lindex $source 2]]
    }
    dict set new $name [list $inst $pin $source]
  }
}
close $file

# every scan flop of the base with its clock root
set roots {}
set base_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [dict exists $new [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  if {![dict exists $roots [$clock getName]]} {
    dict set roots [$clock getName] [clock_root $clock]
  }
  lappend base_flops [list $inst {*}[centre $inst] {*}[dict get $roots [$clock getName]] [[$inst getMaster] getName]]
}

proc nearest {x y flops} {
  set best ""
  set distance inf
  foreach flop $flops {
    set here [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $flop
    }
  }
  return $best
}

# the pin at which a flop's scan chain leaves the flop's functional loads: the next flop's SI or a scan
# output gate, or the first repeater of hold cells that carry the chain alone. A repeater that also
# drives functional loads stays where it is, and the split is looked for behind it.
proc scan_stop {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  expr {$pin eq "SI" || ([regexp {^scan_out_gate_} [$inst getName]] && $pin eq "B")}
}

proc chain_repeater {iterm} {
  expr {[repeater [$iterm getInst]] && [[$iterm getMTerm] getName] eq "A"}
}

# 2 for a repeater that carries only the chain, 1 for one that carries the chain and functional loads,
# 0 for one that does not reach the chain
proc chain_share {iterm {depth 0}} {
  set chain 0
  set other 0
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[scan_stop $load]} {
      set chain 1
    } elseif {[chain_repeater $load] && $depth < 16} {
      switch [chain_share $load [expr {$depth + 1}]] {
        2 { set chain 1 }
        1 { set chain 1; set other 1 }
        0 { set other 1 }
      }
    } else {
      set other 1
    }
  }
  expr {$chain ? ($other ? 1 : 2) : 0}
}

proc chain_split {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set found {}
    set shared {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[scan_stop $iterm]} {
        lappend found $iterm
      } elseif {[chain_repeater $iterm]} {
        switch [chain_share $iterm] {
          2 { lappend found $iterm }
          1 { lappend shared $iterm }
        }
      }
    }
    if {[llength $found] + [llength $shared] != 1} {
      error "stitch: [$flop getName] has [expr {[llength $found] + [llength $shared]}] ways into its chain"
    }
    if {[llength $found]} {
      return [lindex $found 0]
    }
    set net [[[[lindex $shared 0] getInst] findITerm Y] getNet]
  }
  error "stitch: no split of the chain behind [$flop getName]"
}

# each new flop takes the clock leaf of the nearest base flop on the same clock root, edge and polarity,
# and follows that flop in its scan chain where the chain leaves the flop's functional loads, so that
# the hold cells of the base's link come after the new flop and both links keep the base's skew
dict for {name entry} $new {
  lassign $entry inst pin source
  lassign [centre $inst] x y
  set edge [string index [[$inst getMaster] getName] 3]
  set candidates {}
  foreach flop $base_flops {
    if {[lindex $flop 3] eq $source && [lindex $flop 4] == 0 && [string index [lindex $flop 5] 3] eq $edge} {
      lappend candidates $flop
    }
  }
  if {![llength $candidates]} {
    error "stitch: no flop of the base is clocked from $source"
  }
  set neighbour [lindex [nearest $x $y $candidates] 0]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm $pin] connect $leaf
  mark_route $leaf

  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  mark_route $enable

  set successor [chain_split $neighbour]
  set output [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $output
  set chain [[$inst findITerm QN] getNet]
  if {$chain eq "NULL"} {
    set chain [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm QN] connect $chain
  }
  $successor connect $chain
  mark_route $output changed
  mark_route $chain
  puts "stitch: $name on [$leaf getName] after [$neighbour getName], before [[$successor getInst] getName]"
}

global_connect
write_db $::env(ECO_OUT)/stitched.odb
