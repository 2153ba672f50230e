# laypnr: even out the clock tree on the global routes, whose clock wires read about 70 ps of skew
# where the tree was balanced on estimated ones
repair_clock_tree -rounds 2
