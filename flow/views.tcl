source [file dirname [info script]]/platform.tcl

set views $::env(FLOW_OUT)/views
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  # constraints of one mode as they apply to the final design
  read_timing {TT}
  read_db $::env(FLOW_OUT)/final.odb
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $views/suriname_tm.$::env(VIEW_MODE).sdc
} else {
  # one corner a session: with several loaded, a view takes the slow corner's clock-to-output.
  # The views' constraints leave out the port drivers, which name the slow library.
  set corner $::env(VIEW_CORNER)
  read_timing [list $corner]
  read_db $::env(FLOW_OUT)/final.odb
  set_parasitics
  read_sdc $views/func_views.sdc
  extract_for_timing $views/suriname_tm_[string tolower $corner].spef
  write_timing_model -library_name suriname_tm_[string tolower $corner] -cell_name suriname_tm \
    $views/suriname_tm_[string tolower $corner].lib
  if {$corner eq "TT"} {
    file copy -force $views/suriname_tm_tt.spef $views/suriname_tm.spef
    write_abstract_lef -bloat_occupied_layers $views/suriname_tm.lef
  }
}
