# laypnr repair settings

# price power, which lines registers up along their clock
# On the layout of release 1.1 it left 554 hold buffers where the same flow without it left 887,
# for 8 um2 less area and the same power within the estimate's spread.
set_opt_config -area_per_power 1
