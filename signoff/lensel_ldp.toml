include = "signoff/lensel_ldp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lensel_ldp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lensel_ldp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lensel_ldp.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# hresetn is timed against hclk, so its release keeps the bus budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

# scan shift at 25 MHz on both clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# a neighbour's buffer input and about 75 um of wire
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# full-load activity: six blocks of 200 kHz lines after configuration
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
