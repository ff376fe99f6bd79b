==========================
Lensel-LDP release notes
==========================

Release 1.0
===========

Release 1.0 is the block as laid out in ``route-14`` from the RTL frozen at commit 6959e8c
(N_LAGS = 30). Its layout comes from commit 51c9c5a and its recorded sign-off figures from
commit 839c2ff. The release run (``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone at
839c2ff) gave ``SIGNOFF PASS`` with 30 checks, the record among them, and every own check
passed (``runs/README.rst``, section Release run).

Contents
--------

- RTL of 25 modules (``rtl/``), its testbench of twelve runs (``tb/``) and the reference
  model with its tests (``model/``).
- Constraints for the functional and scan shift modes (``constraints/``), the synthesis
  script, and the layout flow with its hooks (``flow/``, ``tools/``).
- The hand-off views, built by ``make views`` from the final layout: GDS, abstract LEF with
  antenna figures, Liberty models at the slow, typical and fast corners without OCV derate,
  the netlist with and without physical-only cells, SPEF at the three extraction corners,
  and plain SDC for each mode and corner (*Lensel-LDP integration notes*, section Hand-off
  views).
- The sign-off configuration and its locked limits (``signoff/``) and the recorded figures
  (``runs/signoff.csv``).
- The three power figures from the sign-off's power check and from the gate-level runs in
  the simulator (*Lensel-LDP integration notes*, section Power).

Changes since RTL freeze
------------------------

The RTL has not changed since commit 6959e8c. The changes are in the layout, the checks and
the documents.

- The outline is frozen at core 2473.44 x 2241.54 um and die 2533.92 x 2302.02 um, and the
  sign-off's limits now hold the die to it. The size ceiling is 125,000 cells, and the
  specification states the planned size as the measured count at N_LAGS = 30.
- Each scan chain is ordered again by clock arrival once the clock tree is built. Hold
  buffers on shift paths fell from 1,004 to 270 and all hold buffers from 2,252 to 1,638
  (run record *Hold buffers by class*).
- An antenna diode stands beside the first gate of every input that a gate reads (72
  inputs), and the abstract LEF carries antenna figures on every signal pin. The stricter
  reading of the kit's antenna deck runs on the final GDS (``make antenna-strict``).
- The hand-off constraints are plain SDC, written from the final database with the port
  budgets on virtual clocks, and match the sign-off's worst slack within 10 ps. The timing
  models carry no OCV derate, and the integration notes give the derate that the chip
  applies.
- The scan shift simulation and the traced gate-level power runs of the routed netlist run
  in the team's simulator. The power runs had not run before, because Verilator stops with
  an internal error when it traces the routed netlist.
- The reference model's default lag count is the design's 30.

Open items
----------

Nothing is open in the sign-off, and ``signoff/pending`` is empty. These weaknesses are known
and written down where they belong:

- 1,157 hold buffers remain on functional paths, 892 of them on the weight load, whose clock
  branch reads later once extracted than the tree builder estimated (*Hold buffers by
  class*).
- The sign-off's rtl check rests 933 of 37,102 compare points (the weighted sum's products)
  on random cycles; our own equivalence step proves both netlists equal to the RTL.
- Six mutant survivors have no short legal stimulus that shows them at the ports.
- Scan capture has no constrained mode, and the SRAMs have no memory test through the block.
- Writes inside the windows where the interface leaves the order free, and a reset after an
  odd number of RESULT_DROP events, are not tested.
- The gate-level power figures read about 2% above the sign-off's power check, and the cause
  was not looked into.
- The grid has Metal5 straps over the SRAMs only.
