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

# full-load activity by default: six blocks of 200 kHz lines after configuration
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hmastlock", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]"]
reason = "the slave ignores burst type, protection and locking, as AHB-Lite allows for a slave without such attributes"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY, which get the same zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register holds more than 16 bits, so the upper half of the write data is never stored"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "a sample is the low 12 bits of each 16-bit beat, and the upper four bits are ignored"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2"]
reason = "rst_n is asserted asynchronously and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test mode the raw reset pin bypasses the synchronizer so that it controls every flop during scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req", "u_regs.core_ack", "u_regs.clear_busy_flag", "u_regs.line_error_flag", "u_regs.result_drop_flag", "u_regs.frame_done_flag", "u_core_rst.stage2"]
reason = "four-phase request and acknowledge, the core's status flags as levels, and the core's reset state seen from the bus, each through ldp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_write", "u_ahb.bus_addr", "u_ahb.bus_wdata"]
reason = "bus-side holding registers, loaded before the request rises and stable until the acknowledge is seen, so the core samples them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_err"]
reason = "core-side holding registers, loaded with the acknowledge and read by the bus side only after its acknowledge synchronizer"

# scan ports in functional mode: 2.25 ns, the tester's share of the 111 MHz grade, kept in ns
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lensel_ldp.func.sdc", "constraints/lensel_ldp.func_spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lensel_ldp.shift.sdc"]

# FAULTS IN THE BUS SIDE OF REVISION 2
# The mutant draw need not land in the few expressions that revision 2 added to the bus
# slave, so each of its parts gets a planted fault of its own, which the registers run must catch.
[[fault]]
name = "read_only_write_sets_no_bus_error"
build = "python3 tests/faults/revision2_fault.py read_only_write_sets_no_bus_error"
fails = "bench"

[[fault]]
name = "bus_error_clear_wins"
build = "python3 tests/faults/revision2_fault.py bus_error_clear_wins"
fails = "bench"

[[fault]]
name = "irq_enable5_not_stored"
build = "python3 tests/faults/revision2_fault.py irq_enable5_not_stored"
fails = "bench"

[[fault]]
name = "id_revision_01"
build = "python3 tests/faults/revision2_fault.py id_revision_01"
fails = "bench"
