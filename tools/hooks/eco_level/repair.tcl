# laypnr: repair setup, hold, slew and load of the ECO level on the extracted wires with the base's cells
# locked, route only the nets that changed, extract again and undo a round that leaves router violations
# or loses; then the router's own check
repair_routed_timing -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -hold_margin 5 \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
drt::check_drc -output_file $::reports/eco_repair_drc.rpt
