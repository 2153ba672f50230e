source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report_timing.tcl

load_stage $::env(FLOW_OUT)/route_global.odb {SS FF}
set reports $::env(FLOW_OUT)/reports
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 0
check_antennas -report_file $reports/antenna.rpt

# fill keeps the taps where they are
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $::env(FLOW_OUT)/routed.odb
write_def $::env(FLOW_OUT)/final.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_placed_timing $reports/routed
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/routed.hold.rpt
report_worst_slack -min -digits 1
