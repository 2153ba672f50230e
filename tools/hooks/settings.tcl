# laypnr: the die keeps about 15,000 um2 free after repair, so a percent of the period is worth up to
# 20 percent of cell area, and repair goes on closing the ends within reach when the worst one misses
set_opt_config -area_per_period 20 -close_reachable 1
