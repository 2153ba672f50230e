# laypnr: the round on the routed design changes what the last ends need and no more, at the default
# price of area and without closing ends beyond the worst
set_opt_config -area_per_period 1.2 -close_reachable 0
