# Canopus-ATS sign-off, 1 GHz grade
include = ["signoff/canopus_ats.limits.toml", "signoff/canopus_ats.common.toml", "signoff/canopus_ats.bumps.toml"]

# The workload runs at the grade's period, since sign-off's power check holds it to the constraints'.
# The floors are setup at 5% of the period at SS, hold at every corner, the clock tree's plan of 300 ps
# insertion and 40 ps skew at SS, and port registers within 5% of the period of their mean.
[vars]
grade = "1000"
workload = "test=workload +period_ns=1.000"
design = "design.json"
synth = "build/grade1000/flow/synth/canopus_ats.v"
layout = "build/grade1000/flow/final"
period_ns = "1.000"
setup_floor_ns = "0.050"
hold_floor_ns = "0.006"
latency_plan_ns = "0.300"
skew_plan_ns = "0.040"
port_skew_floor_ns = "0.050"
