set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flavors {R L SL}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# fill of each flavour, since a gap takes the implant of its neighbours
set fill_masters {}
foreach flavor $flavors {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$flavor
  }
}

proc read_physical {} {
  global platform_dir flavors macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# the fakeram views are typical only, so every corner reads the same file
proc read_timing {corners} {
  global lib_dir flavors macro_masters
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner [string tolower $corner]]
    }
    foreach flavor $flavors {
      foreach group {AO INVBUF OA SIMPLE} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2[12]*.lib.gz] {
          read_liberty {*}$option $file
        }
      }
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty {*}$option $lib_dir/$master.lib
    }
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

# repairs keep to plain cells: no scan flops or clock gates, and the weak xp sizes only as hold delays.
# Settings that only the place-and-route tool in use knows come from its own folder (FLOW_HOOKS).
# the timer gives no slew to a net that case analysis holds constant, and both modes hold scan_en so,
# while sign-off checks the slew of every net. Where slew is checked, the stage frees scan_en; its
# port has no delay, so this adds only the short scan paths.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc load_stage {db corners} {
  read_timing $corners
  read_db $db
  read_sdc $::env(FLOW_SDC)
  set_parasitics
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
  flow_hook settings
}

# extracted wires reach the timer through a SPEF file, which every tool of the flow reads
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# a hook runs where the tool in use has a step of its own; the stage learns whether one ran
proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    return 1
  }
  return 0
}

# buffer trees built by place: groups of at most 24 loads, and where a span is given the leaf groups no
# wider or taller than it, by halving along the longer side, a buffer at each group's centre, level by level up to the
# root. A load is {iterm x y}.
set tree_buffers {}

proc split_loads {loads {span 0}} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 24 && ($span == 0 || max($width, $height) <= $span) || [llength $loads] == 1} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1] $span] [split_loads [lrange $sorted $half end] $span]
}

proc build_tree {root loads master prefix {span 0}} {
  global tree_buffers
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  if {![dict exists $tree_buffers $prefix]} {
    dict set tree_buffers $prefix 0
  }
  while {[llength $loads] > 24} {
    set drivers {}
    foreach group [split_loads $loads $span] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      set count [dict get $tree_buffers $prefix]
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$count]
      set net [odb::dbNet_create $block ${prefix}_$count]
      dict set tree_buffers $prefix [expr {$count + 1}]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
    set loads $drivers
    set span 0
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $root
  }
}
