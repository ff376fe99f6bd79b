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

# THE DROP-IN
# Release 2.0 takes release 1.3's place in the chip: the same ports, pin shapes, pin order,
# outline and TopMetal1 straps, against release 1.3's final DEF as make rebuild-1.3 builds it
# from its own commit. The cells, the lower metals and TopVia1 are new.
[frozen]
start = "build/release-1.3/build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "release 2.0 is a new layout of revision 2 that must fit the chip's floorplan, pin access and TopVia2 array of release 1.3"
