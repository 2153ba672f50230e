# laypnr: the same routed repair as in func, on the shift mode's constraints, for the scan enable tree
# and hold on the scan paths
repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -hold_margin 5 \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
drt::check_drc -output_file $::reports/shift_drc.rpt
