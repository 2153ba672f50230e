# laypnr: even out the clock tree on the routed wires, so that the port registers stay within 30 ps
# of their mean clock arrival, and hold at the input ports with them
repair_clock_tree -rounds 2 -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
