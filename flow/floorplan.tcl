source [file dirname [info script]]/platform.tcl

read_physical
read_timing {SS}
read_verilog $::env(FLOW_NETLIST)
link_design suriname_tm
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 40} {
  error "expected 40 macros, found [llength $macros]"
}
# the outline and the macro field are fixed at RTL freeze, at the core that gave the starting
# utilization then. Later netlists keep them, so that macro and pin places do not move, and must stay
# within a point of that utilization.
set row_height 0.27
set site_width 0.054
set margin_y 0.54
set margin_x 3.564
set core_height [expr {632 * $row_height}]
set core_width [expr {6228 * $site_width}]
set utilization 0.63
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start_utilization - $utilization) > 0.01} {
  error [format "floorplan: the netlist fills %.2f%% of the frozen core, more than a point from %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}

# the spine must hold the 42 um link macros with a row or more of rails beneath them, so that the supply
# rails run the full width
set halo_y 0.54
set spine_needed [expr {42.0 + 2 * $halo_y + 4 * $row_height}]
# macros stacked in a column keep two M4 pitches apart: their obstructions need the wide-metal spacing
# (0.072 um), and so does a wire into a pin at the foot of the upper one
set row_gap 0.096
set spine [expr {$core_height - (ceil($margin_y / 0.048 - 1e-6) * 0.048 - $margin_y) - 3 * 42.0 - 2 * $row_gap}]
if {$spine < $spine_needed} {
  error [format "floorplan: the spine is %.2f um high and cannot hold the 42 um link macros" $spine]
}
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, margin %.2f um, spine %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height $margin_x $spine [expr {100 * $start_utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro field
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set strip_width 35.0
set channel_width 12.0
set data_width 16.72
set data_height 42.0
set link_width 8.36
set link_channel 20.0
# back-to-back macros keep the M4 spacing of wide metal (0.072 um) between their obstructions
set macro_gap 0.096

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

foreach inst $macros {
  if {![regexp {u_bank([0-3])[./]u_(lane([0-7])|check|link)[./]u_macro$} [$inst getName] -> bank kind lane]} {
    error "unexpected macro [$inst getName]"
  }
  if {$kind eq "link"} {
    set link($bank) $inst
  } elseif {$kind eq "check"} {
    set data($bank,8) $inst
  } else {
    set data($bank,$lane) $inst
  }
}

# strips take what the columns and channels leave
set field_width [expr {12 * $data_width + 6 * $channel_width + 5 * $macro_gap}]
set strip_width [expr {($core_width - $field_width) / 2.0}]
if {$strip_width < 25.0} {
  error "west and east strips are only $strip_width um wide"
}
set field_left [snap [expr {$core_left + $strip_width}] 0.048]

# bank b fills columns 3b..3b+2, lane l in column 3b + l % 3 and row l / 3, so the lanes rise south to north as the pins do
set x $field_left
for {set column 0} {$column < 12} {incr column} {
  if {$column % 2} {
    set x [snap_up [expr {$x + $data_width + $channel_width}] 0.048]
    set orientation R0
  } elseif {$column > 0} {
    set x [snap_up [expr {$x + $data_width + $macro_gap}] 0.048]
    set orientation MY
  } else {
    set orientation MY
  }
  set bank [expr {$column / 3}]
  for {set row 0} {$row < 3} {incr row} {
    set lane [expr {3 * $row + $column % 3}]
    set y [expr {[snap_up $core_bottom 0.048] + $row * ($data_height + $row_gap)}]
    place_macro -macro_name [$data($bank,$lane) getName] -location [list $x $y] -orientation $orientation -exact
  }
}

# link macros in the middle of the spine, flush with the north edge, in two face-to-face pairs
set link_group [expr {4 * $link_width + 2 * $link_channel + $macro_gap}]
set x [snap [expr {$core_left + ($core_width - $link_group) / 2.0}] 0.048]
set y [expr {floor(($core_top - $data_height) / 0.048) * 0.048}]
foreach bank {0 1 2 3} {
  if {$bank % 2} {
    set orientation R0
  } else {
    set orientation MY
  }
  place_macro -macro_name [$link($bank) getName] -location [list $x $y] -orientation $orientation -exact
  if {$bank % 2} {
    set x [snap_up [expr {$x + $link_width + $macro_gap}] 0.048]
  } else {
    set x [snap_up [expr {$x + $link_width + $link_channel}] 0.048]
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# rows and taps; the halos keep every cell 1 um clear of the macros' sides and half that of their ends
set halo_x 1.08
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
proc place_edge {pins layer edge from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bits {name} {
  set found [lsort -dictionary [lmap term [get_ports $name] { get_name $term }]]
  if {![llength $found]} {
    error "no port matches $name"
  }
  set indexed {}
  foreach pin $found {
    regexp {\[(\d+)\]$} $pin -> index
    if {![info exists index]} { set index 0 }
    lappend indexed [list $index $pin]
    unset index
  }
  lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }
}

set field_top [expr {$core_bottom + 3 * $data_height + 2 * $row_gap}]
place_edge [bits cell_data*] M4 west [expr {$core_bottom + 1.0}] [expr {$field_top - 1.0}]
place_edge [concat [bits cell_empty*] [bits cell_eop] [bits cell_sop] [bits cell_client*] [bits cell_valid] \
  [bits credit_init] [bits credit_client*] [bits credit_valid]] M4 west [expr {$field_top + 1.0}] [expr {$core_top - 1.0}]
place_edge [bits resp_data*] M4 east [expr {$core_bottom + 1.0}] [expr {$field_top - 1.0}]
place_edge [concat [bits resp_empty*] [bits resp_eop] [bits resp_sop] [bits resp_client*] [bits resp_error] \
  [bits resp_none] [bits resp_valid] [bits resp_init] [bits slot_calendar] [bits slot_id*] [bits slot_valid]] \
  M4 east [expr {$field_top + 1.0}] [expr {$core_top - 1.0}]

# north: scan pairs spread over the width so that each chain starts and ends above its own slice,
# the AHB group west of the link macros, clocks and resets above the link macros
set ahb_pins [concat [bits hsel] [bits haddr*] [bits htrans*] [bits hwrite] [bits hsize*] [bits hburst*] [bits hprot*] \
  [bits hmastlock] [bits hready] [bits hwdata*] [bits hrdata*] [bits hreadyout] [bits hresp] [bits hclk] [bits hresetn] \
  [bits scan_in[15]] [bits scan_out[15]]]
set ahb_center [expr {$die_width * 0.3}]
set ahb_span [expr {[llength $ahb_pins] * 0.576}]
place_edge $ahb_pins M5 north [expr {$ahb_center - $ahb_span / 2}] [expr {$ahb_center + $ahb_span / 2}]
set middle [expr {$die_width / 2.0}]
place_edge [concat [bits scan_mode] [bits rst_n] [bits clk] [bits scan_en]] M5 north [expr {$middle - 2.0}] [expr {$middle + 2.0}]
set slice [expr {$core_width / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $slice}]
  if {abs($x - $ahb_center) < $ahb_span / 2 + 2.0} {
    set x [expr {$x < $ahb_center ? $ahb_center - $ahb_span / 2 - 3.0 : $ahb_center + $ahb_span / 2 + 3.0}]
  }
  if {abs($x - $middle) < 4.0} {
    set x [expr {$middle + ($x < $middle ? -5.0 : 5.0)}]
  }
  place_edge [concat [bits scan_in[$chain]] [bits scan_out[$chain]]] M5 north [expr {$x - 1.0}] [expr {$x + 1.0}]
}

# power grid: rails on M1 and M2, M9 straps over the whole core with a stack from each rail to every M9
# strap of its supply, and M8 lines level with the rails across the whole core, the macros included.
# A wide horizontal M8 strap over the rows would sit on rails of the other supply and cut their stacks,
# leaving them unconnected. The M8 lines stay narrower than the gap between two rails, so each covers a
# rail of its own supply only and merges with that rail's stacks. They tie the M9 straps together row
# by row, so that straps without a bump above them are fed over M8 rather than over the thin rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# a strap of each supply every 7.2 um, so that every channel of 10 um between macros holds one of each.
# The straps are as wide as M9 allows, since the macros' current reaches the bumps over them.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# one cut column a stack keeps its landings on M3 to M7 within a track or two
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# the macros' M4 supply stripes reach the M9 straps by stacks where the straps cross them; the cut
# pitch keeps V6 and V8 at their spacing where a strap overlaps a macro's edge by a sliver. Four cut
# columns in place of two lower the resistance of the stacks that feed the macros, and take
# only vertical tracks, which the buses over the field don't use.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
pdngen -failed_via_report $::env(FLOW_OUT)/floorplan_vias.rpt

# a stack on every M4 stripe of a macro leaves too few M6 tracks for the buses over the field, so the
# stacks of every second stripe of each supply are taken out again; the others carry the macro's current
set block [ord::get_db_block]
set macro_boxes [lmap inst $macros { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set removed 0
foreach supply {VDD VSS} {
  set stacks {}
  set patches {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        dict lappend stacks "$x $y" $sbox
      } elseif {[[$sbox getTechLayer] getName] in {M5 M6 M7 M8}} {
        # landing patches that pdngen adds to a stack for the minimum area
        dict lappend patches "[expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]" $sbox
      }
    }
  }
  set stripes {}
  dict for {place vias} $stacks {
    lassign $place x y
    set on_m4 0
    foreach sbox $vias {
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        set on_m4 1
      }
    }
    if {!$on_m4} {
      continue
    }
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict lappend stripes "$box" $y
        break
      }
    }
  }
  dict for {box ys} $stripes {
    set keep {}
    set index 0
    foreach y [lsort -integer -unique $ys] {
      dict set keep $y [expr {$index % 2 == 0}]
      incr index
    }
    lassign $box x0 y0 x1 y1
    dict for {place vias} $stacks {
      lassign $place x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [dict exists $keep $y] && ![dict get $keep $y]} {
        if {[dict exists $patches $place]} {
          lappend vias {*}[dict get $patches $place]
        }
        foreach sbox $vias {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
}
puts "power grid: $removed shapes of macro stacks taken out"

# M8 lines: pdngen takes only two followpin layers, so they are drawn here. Each line runs level with
# a rail from the core's west edge to its east edge and leaves a gap around the M8 landing of every
# stack of the other supply, which over the macros fall where their M4 stripes lie.
set m8 [[ord::get_db_tech] findLayer M8]
set line_width [ord::microns_to_dbu 0.2]
set clearance [ord::microns_to_dbu 0.05]
set shortest [ord::microns_to_dbu 1.0]
set core [$block getCoreArea]

# M8 shapes of a supply before the lines: the landings of its vias and the patches that pdngen adds
proc m8_landings {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M8"} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M8"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

set rails {}
set landings {}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  dict set landings $supply [m8_landings $net]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict set rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $supply
      }
    }
  }
}

foreach supply {VDD VSS} other {VSS VDD} {
  set swire [odb::dbSWire_create [$block findNet $supply] ROUTED]
  set count 0
  dict for {y net} $rails {
    if {$net ne $supply} {
      continue
    }
    set low [expr {$y - $line_width / 2}]
    set high [expr {$y + $line_width / 2}]
    # a line merges only with landings that lie wholly within it, and keeps clear of all others,
    # those of its own supply too, whose edges would leave steps shorter than M8 allows
    set gaps {}
    set joints {}
    foreach box [concat [dict get $landings $other] [dict get $landings $supply]] owner [concat \
        [lrepeat [llength [dict get $landings $other]] $other] [lrepeat [llength [dict get $landings $supply]] $supply]] {
      lassign $box x0 y0 x1 y1
      if {$y0 >= $high + $clearance || $y1 <= $low - $clearance} {
        continue
      }
      if {$owner eq $supply && $y0 >= $low && $y1 <= $high} {
        lappend joints [list $x0 $x1]
      } else {
        lappend gaps [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
      }
    }
    set pieces {}
    set start [$core xMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap gap_start gap_end
      lappend pieces [list $start $gap_start]
      set start [expr {max($start, $gap_end)}]
    }
    lappend pieces [list $start [$core xMax]]

    # a piece that meets no stack of its own supply would float, so it is left out
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 - $x0 < $shortest} {
        continue
      }
      foreach joint $joints {
        if {[lindex $joint 0] < $x1 && [lindex $joint 1] > $x0} {
          odb::dbSBox_create $swire $m8 $x0 $low $x1 $high STRIPE
          incr count
          break
        }
      }
    }
  }
  puts "power grid: $count M8 lines on $supply"
}
check_power_grid -net VDD
check_power_grid -net VSS

set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $::env(FLOW_OUT)
write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
