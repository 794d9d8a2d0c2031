# Canopus-ATS sign-off, wide-memory part
include = ["signoff/canopus_ats_wide.limits.toml", "signoff/canopus_ats.common.toml",
    "signoff/canopus_ats_compact.bumps.toml"]

# The wide-memory part is the compact part with its partial rows in four 256x256 SRAMs, so it keeps the
# floors of the 900 MHz part, and the compact part's die, grid and bump feed points.
[vars]
grade = "900"
workload = "test=workload"
design = "design_wide.json"
synth = "build/wide/flow/synth/canopus_ats.v"
layout = "build/wide/flow/final"
period_ns = "1.111"
setup_floor_ns = "0.0556"
hold_floor_ns = "0.006"
latency_plan_ns = "0.300"
skew_plan_ns = "0.040"
port_skew_floor_ns = "0.0556"

# SRAM model with a plain write, as for the other four types
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]
