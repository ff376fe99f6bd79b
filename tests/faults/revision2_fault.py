#!/usr/bin/env python3
"""Deliberate test bug: plants one fault of revision 2 in the bus slave of a copy of the project."""

import sys

SLAVE = "rtl/ldp_ahb_slave.sv"

# Each fault replaces one line of the bus slave; the line must be found exactly once.
FAULTS = {
    "read_only_write_sets_no_bus_error": (
        "if (resp_next && !ready_next) begin",
        "if (resp_next && !ready_next && !(transfer && read_only_write)) begin",
    ),
    "bus_error_clear_wins": (
        "if (resp_next && !ready_next) begin",
        "if (resp_next && !ready_next && !(commit && data_status && hwdata[5])) begin",
    ),
    "irq_enable5_not_stored": (
        "irq_enable <= hwdata[5:0];",
        "irq_enable <= {1'b0, hwdata[4:0]};",
    ),
    "id_revision_01": (
        "localparam logic [31:0] ID_VALUE = {BLOCK_CODE, 8'h02, 8'(N_LAGS)};",
        "localparam logic [31:0] ID_VALUE = {BLOCK_CODE, 8'h01, 8'(N_LAGS)};",
    ),
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: revision2_fault.py {{{','.join(FAULTS)}}}")
    old, new = FAULTS[sys.argv[1]]
    text = open(SLAVE).read()
    if text.count(old) != 1:
        sys.exit(f"revision2_fault: '{old}' found {text.count(old)} times in {SLAVE}")
    open(SLAVE, "w").write(text.replace(old, new))
    print(f"planted {sys.argv[1]} in {SLAVE}")


if __name__ == "__main__":
    main()
