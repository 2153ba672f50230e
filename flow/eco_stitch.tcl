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

# the port at the top of a clock, through clock gates
proc clock_domain {root} {
  while {[lindex $root 0] eq "pin"} {
    set gate [[ord::get_db_block] findInst [lindex $root 1]]
    set root [lindex [clock_root [[$gate findITerm CLK] getNet]] 0]
  }
  return $root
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

# the pin that the scan chain enters after a flop: a flop's SI or a scan output gate, behind repeaters
proc chain_successor {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([regexp {^scan_out_gate_} [$inst getName]] && $pin eq "B")} {
        lappend found $iterm
      } elseif {[repeater $inst] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "stitch: [$flop getName] has [llength $found] successors in its chain"
  }
  return [lindex $found 0]
}

# clock: the leaf net of the nearest base flop on the same clock root, edge and polarity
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
  puts "clock: $name on [$leaf getName], beside [$neighbour getName]"
}

# scan enable from the tree leaf of the nearest base flop, and the scan input after the nearest base
# flop of the same clock domain, which keeps the chains of clk and hclk apart
dict for {name entry} $new {
  lassign $entry inst pin source
  lassign [centre $inst] x y
  set enable [[[lindex [nearest $x $y $base_flops] 0] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  mark_route $enable

  set domain [clock_domain $source]
  set candidates {}
  foreach flop $base_flops {
    if {[clock_domain [lindex $flop 3]] eq $domain} {
      lappend candidates $flop
    }
  }
  set before [lindex [nearest $x $y $candidates] 0]
  set successor [chain_successor $before]
  set net [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm QN] connect $output
  }
  $successor connect $output
  mark_route $net changed
  mark_route $output
  puts "scan: $name after [$before getName], before [[$successor getInst] getName]"
}

global_connect
write_db $::env(ECO_OUT)/stitched.odb
