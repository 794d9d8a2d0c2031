# Shift constraints with the two clocks declared asynchronous

source constraints/canopus_ats.sdc

# Clock groups are no path exceptions, so unsetting the exceptions between the clocks leaves every crossing untimed.
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks ring_clk]
