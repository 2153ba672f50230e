# laypnr: take the newest trial back, wires and all, then the router's own check writes its report again
end_trial -undo
drt::check_drc -output_file $::trial_report
