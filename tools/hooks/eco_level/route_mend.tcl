# laypnr: mend the markers that detailed routing left on the routed design in place, then the router's
# own check writes its report again
finish_route
drt::check_drc -output_file $::mend_report
