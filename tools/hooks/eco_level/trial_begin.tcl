# laypnr: open a trial, which trial_undo takes back with its wiring or trial_keep keeps
begin_trial
