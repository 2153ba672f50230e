set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}

# slow corner of every flavour
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(CHECK_DEF)

set figures [open $::env(CHECK_FIGURES) w]
proc figure {args} {
  puts $::figures [join $args " "]
}

# areas and cells by flavour
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
figure core_area_um2 [expr {double([$core dx]) * [$core dy] / $units / $units}]
set macro_area 0.0
set macros {}
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$inst getName] 1
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
figure macro_area_um2 $macro_area
dict for {flavour count} $counts {
  figure cells_$flavour $count
}

# a tree is in place when the clock port drives a few buffers rather than the registers
set loads [llength [[[$block findBTerm clk] getNet] getITerms]]
figure clock_port_loads $loads
if {$loads > 16} {
  figure complete 1
  close $figures
  exit
}

# routed wires are extracted, a placement is estimated; the constraints come first so that their loads count
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  figure parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  # the tree will route on M4 to M7, so its wires are priced on M5 rather than at the kit's default clock RC
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  figure parasitics estimated
}

# rising clock arrival midway between early and late, in ps
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set clock_pins {}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $macros $name]} {
      dict set clock_pins $name [list $clock $pin]
    }
  }
}
dict for {name entry} $clock_pins {
  lassign $entry clock pin
  if {$clock eq "clk"} {
    figure register clk [arrival $pin]
  }
}
foreach name [dict keys $macros] {
  set pin [get_pins $name/clk]
  figure macro [get_full_name $pin] [arrival $pin]
}

# port registers: fed by a data input or feeding an output, scan ports aside
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|hclk|rst_n|scan_.*)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs [get_ports -filter "direction == output" {credit_* resp_* h*}]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $clock_pins $name] && ![dict exists $port_registers $name]} {
    dict set port_registers $name 1
    lassign [dict get $clock_pins $name] clock pin
    figure port_register $clock [get_full_name $pin] [arrival $pin]
  }
}
figure complete 1
close $figures
