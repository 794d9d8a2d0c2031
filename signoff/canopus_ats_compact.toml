# Canopus-ATS sign-off, compact part
include = ["signoff/canopus_ats_compact.limits.toml", "signoff/canopus_ats.common.toml",
    "signoff/canopus_ats_compact.bumps.toml"]

# The compact part is the 900 MHz part's netlist in a shorter outline, so it keeps that part's floors: setup at
# 5% of the period at SS, hold at every corner, the clock tree's plan of 300 ps insertion and 40 ps skew at SS,
# and port registers within 5% of the period of their mean.
[vars]
grade = "900"
workload = "test=workload"
design = "design.json"
synth = "build/compact/flow/synth/canopus_ats.v"
layout = "build/compact/flow/final"
period_ns = "1.111"
setup_floor_ns = "0.0556"
hold_floor_ns = "0.006"
latency_plan_ns = "0.300"
skew_plan_ns = "0.040"
port_skew_floor_ns = "0.0556"
