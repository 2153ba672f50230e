# laypnr: keep what the newest trial did
end_trial -keep
