include = ["signoff/lensel_ldp.limits.toml", "signoff/lensel_ldp.common.toml"]
design = "design.json"
patience = 3

# the run whose activity gives power; the idle and half-rate figures use the same check
[vars]
power_run = "test=workload"
power_from = "workload_from_ns"
power_to = "workload_to_ns"
# the layout that timing and extraction read; the routed ECO points it at each round's DEF
layout_def = "build/flow/final.def"

[files]
synth = "build/synth/lensel_ldp.v"
def = "$layout_def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lensel_ldp.func.sdc", "constraints/lensel_ldp.func_spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lensel_ldp.shift.sdc"]
