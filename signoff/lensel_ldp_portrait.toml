# The portrait derivative: release 2.0's RTL, bench, clocks, modes and ports on an outline
# at most 2.30 mm wide (the specification, section "Portrait derivative"). Only the layout
# and its limits differ from release 2.0's configuration.
include = ["signoff/lensel_ldp_portrait.limits.toml", "signoff/lensel_ldp.common.toml"]
design = "design.json"
patience = 3

[vars]
power_run = "test=workload"
power_from = "workload_from_ns"
power_to = "workload_to_ns"
# the layout that timing and extraction read; the routed ECO points it at each round's DEF
layout_def = "build/portrait/flow/final.def"

[files]
synth = "build/synth/lensel_ldp.v"
def = "$layout_def"
gds = "build/portrait/flow/final.gds"
