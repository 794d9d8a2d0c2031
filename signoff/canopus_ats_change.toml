# Canopus-ATS sign-off, 900 MHz part, change order of release 1.3.1
include = ["signoff/canopus_ats.limits.toml", "signoff/canopus_ats.common.toml"]

# The workload runs at the grade's period, since sign-off's power check holds it to the constraints'.
# The floors are setup at 5% of the period at SS, hold at every corner, the clock tree's plan of 300 ps
# insertion and 40 ps skew at SS, and port registers within 5% of the period of their mean.
[vars]
grade = "900"
workload = "test=workload"
design = "build/change/src/design.json"
synth = "build/change/flow/synth/canopus_ats.v"
layout = "build/change/flow/final"
period_ns = "1.111"
setup_floor_ns = "0.0556"
hold_floor_ns = "0.006"
latency_plan_ns = "0.300"
skew_plan_ns = "0.040"
port_skew_floor_ns = "0.0556"

# The change is made of spare cells, wires and vias on the routed base of release 1.3, so every cell, the
# pins, the outline and the clock tree stay as built, and the grid's layers keep every shape.
[frozen]
start = "build/flow/final/canopus_ats.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# CREDIT_ERROR crosses to the ring as the other status bits do, from its core register through a synchronizer
# built of the ring group's spare flops.
[[crossing]]
scheme = "synchroniser"
from = ["spare_ring_core_scan"]
reason = "the credit error crosses to the ring as a level held until the next core reset or BIST start"
