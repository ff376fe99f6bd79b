include = ["signoff/lensel_ldp.limits.toml", "signoff/lensel_ldp.common.toml"]
design = "build/eco/design.json"
patience = 3

# the run whose activity gives power; the idle and half-rate figures use the same check
[vars]
power_run = "test=workload"
power_from = "workload_from_ns"
power_to = "workload_to_ns"
# the layout that timing and extraction read
layout_def = "build/eco/flow/final.def"

# REVISION 2 ON THE RELEASE 1.2 LAYOUT
# The patched RTL, its synthesis and the ECO's layout, all under build/eco (make eco).
[files]
synth = "build/eco/synth/lensel_ldp.v"
def = "$layout_def"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lensel_ldp.func.sdc", "constraints/lensel_ldp_rev2.func_spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lensel_ldp.shift.sdc"]

# a metal-only change: cells, places, fill, pins, outline and the TopMetal1 grid as released
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "revision 2 is made in Metal1 to Metal5 and their vias only, on the spare cells of release 1.2"

# FAULTS IN THE NEW LOGIC
# The mutant draw need not land in the few new expressions of the bus slave, so each part of
# revision 2 gets a planted fault of its own, which the registers run must catch.
[[fault]]
name = "read_only_write_sets_no_bus_error"
build = "make eco-rtl && python3 tests/faults/revision2_fault.py read_only_write_sets_no_bus_error"
fails = "bench"

[[fault]]
name = "bus_error_clear_wins"
build = "make eco-rtl && python3 tests/faults/revision2_fault.py bus_error_clear_wins"
fails = "bench"

[[fault]]
name = "irq_enable5_not_stored"
build = "make eco-rtl && python3 tests/faults/revision2_fault.py irq_enable5_not_stored"
fails = "bench"

[[fault]]
name = "id_revision_01"
build = "make eco-rtl && python3 tests/faults/revision2_fault.py id_revision_01"
fails = "bench"
