source [file dirname [info script]]/platform.tcl

load_stage $::env(FLOW_OUT)/floorplan.odb {SS}

set block [ord::get_db_block]
set db [ord::get_db]

# the reset synchronizers are the only flops with asynchronous pins, and ASAP7 has no scan twin for them
set synchronizers {}
foreach pin [all_registers -async_pins] {
  dict set synchronizers [get_full_name [get_cells -of_objects $pin]] 1
}
puts "scan: [dict size $synchronizers] flops with asynchronous pins keep their cells"

set scan_enable [[$block findBTerm scan_en] getNet]
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set swapped 0
set inverted 0

# DFFHQN and SDFH both give QN = !D in capture, so the swap keeps every net; a Q flop gets an inverter on D
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[dict exists $synchronizers $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavor]} {
    set add_inverter 0
  } elseif {[regexp {^DFF([HL])Qx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavor]} {
    set add_inverter 1
  } elseif {[regexp {^SDF[HL]x} $master]} {
    continue
  } else {
    error "scan: no scan twin for $name ($master)"
  }
  set twin [$db findMaster SDF${edge}x[expr {min($size, 4)}]_ASAP7_75t_$flavor]

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$add_inverter} {
    set data [odb::dbNet_create $block ${name}_capture]
    set gate [odb::dbInst_create $block $inverter ${name}_capture_inverter]
    [$gate findITerm A] connect [dict get $nets D]
    [$gate findITerm Y] connect $data
    dict set nets D $data
    dict set nets QN [dict get $nets Q]
    dict unset nets Q
    incr inverted
  }
  dict for {terminal net} $nets {
    [$inst findITerm $terminal] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops, $inverted of them with an inverter on D"

write_db $::env(FLOW_OUT)/scan.odb
