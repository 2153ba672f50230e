source [file dirname [info script]]/eco_procs.tcl

read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_OUT)/reports
file mkdir $reports

# fillers make way for the new cells and are laid again after routing
remove_fillers

# the layout's net for a reference of the patch: a new net, the net on a pin, or an input port's net behind its buffer
proc reference_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
    }
    pin {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst eq "NULL"} {
        error "patch: no instance [lindex $reference 1]"
      }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    default {
      error "patch: cannot read the reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "patch: $reference has no net"
  }
  return $net
}

set added 0
set removed {}
set old_nets {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name field reference
  switch $kind {
    cell {
      set master [$db findMaster $field]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "patch: cannot add $name ($field)"
      }
      odb::dbInst_create $block $master $name
      incr added
    }
    net {
      odb::dbNet_create $block $name
    }
    connect {
      set iterm [[$block findInst $name] findITerm $field]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
        mark_route [$iterm getNet] changed
        $iterm disconnect
      }
      set net [reference_net $reference]
      $iterm connect $net
      mark_route $net
    }
    drive {
      # an output port is driven through its port buffer
      set net [[$block findBTerm $name] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
      } else {
        error "patch: $name has no port buffer"
      }
      lappend old_nets [[$iterm getNet] getName]
      mark_route [$iterm getNet] changed
      $iterm disconnect
      $iterm connect [reference_net $field]
      mark_route [$iterm getNet]
    }
    remove {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend old_nets [[$iterm getNet] getName]
          mark_route [$iterm getNet] changed
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
    }
    clock {
    }
    default {
      error "patch: cannot read the line $line"
    }
  }
}
close $file

# sweep the logic that drove only what the patch cut off, back to registers, macros and ports.
# Nets are kept by name, since a net met twice may be gone by then.
set nets $old_nets
while {[llength $nets]} {
  set net [$block findNet [lindex $nets end]]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set output [$iterm getNet]
        if {[llength [$output getBTerms]] || [llength [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]} {
          set dead 0
        }
      }
    }
    if {!$dead} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend nets [[$iterm getNet] getName]
        mark_route [$iterm getNet] changed
      } else {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
  } elseif {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

set file [open $reports/eco_removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file
puts "patch: $added cells added, [llength $removed] cells removed, [llength [route_nets]] nets to route"

write_db $::env(ECO_OUT)/patched.odb
