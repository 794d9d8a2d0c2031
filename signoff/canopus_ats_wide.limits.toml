# Canopus-ATS wide-memory part: limits of the specification for its one hardened level, the whole tile,
# with the partial rows in four 256x256 SRAMs

kind = "block"
kit = "asap7"

# planned size as a ceiling: twice the estimate of 52,000 instances, since synthesis settings alone move the count by half
cells = 104000

[limits]
# 3% per rail at 1.25 times the power-virus power
# Static drop scales with power, so the run's own power is held to 3 / 1.25.
# The SRAM views' own power (2.55 mW a macro at 900 MHz) covers the estimates of 1.2 mW for the smaller macros.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock at the slow corner, ring clock asynchronous to it
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# work-item port from the batch manager
[[timing.port]]
name = ["wi_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# attention array ports: tile dispatch with credits, partial return, merged rows
[[timing.port]]
name = ["td_*", "pr_*", "mo_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# configuration ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, clocks and test pins included, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# each lane merges one element per cycle: a 128-element row takes 128 / lanes cycles
[[goal]]
figure = "lane_cycles_per_row"
value = "bench_row_cycles * bench_lanes"
max = 128

# a returned beat reaches the merged port within 24 cycles without contention
[[goal]]
figure = "bench_beat_latency"
max = 24

# the credit-compare and next-slot select loop closes in two cycles
[[goal]]
figure = "bench_issue_cycles"
max = 2

# the compact outline: 262.4 um wide as the base, its height cut so that the cells, taps and macros of the 1.4
# logic (about 21,570 um2; the four 256x256 SRAMs take 64 um2 less than the eight 256x128) take 53% of the core
[[goal]]
figure = "die_area_um2"
min = 41250
max = 42000

# A 256x256 access moves twice the bits of a 256x128 access, so its estimate is twice the 2.5 mW of the
# 256x128: 5.0 mW, of which its views give 2.55 mW.
[power]
macro_mw.fakeram7_256x256 = 2.45
