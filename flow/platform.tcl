set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flavors {R L SL}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

set_thread_count 8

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

# repairs keep to plain cells: no scan flops or clock gates, and the weak xp sizes only as hold delays
proc load_stage {db corners} {
  read_timing $corners
  read_db $db
  read_sdc $::env(FLOW_SDC)
  set_parasitics
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}
