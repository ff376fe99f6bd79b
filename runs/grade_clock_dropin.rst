Clock tree and drop-in of the 125 MHz grade
===========================================

All runs below use the RTL of ``trial-2`` (commit d6bea48's synthesis) and start from its
netlist. They look for the cause of two failures of ``trial-2``'s routed layout: the latest
``clk`` register and the frozen check against release 1.3's final DEF.

Latest register
---------------

``trial-2`` built the SRAM clock lead of 1.15 ns in the tree builder, from the latency that
the flow's constraints give the SRAM pins before the tree. The routed clock tree report::

  Insertion func slow clk: 11110 sinks, 1.693 to 3.014 ns, OVER 3.0 ns, 214 sinks with the clock shut
  SRAM clock func slow u_hist2.u_macro A_CLK 1.830 ns, 140 registers 2.809 to 2.939 ns, lead 1.023 ns

Release 1.3 had its latest register at 2.806 ns with leads of 0.87 to 1.03 ns. The SRAM pins
of ``trial-2`` arrived at 1.69 to 1.83 ns, because the history gate hung six levels below the
clock port (1.35 ns, the last of them a ``sg13g2_buf_1``), and the tree builder then put every
register 1.15 ns behind the SRAMs. The register trees below the gates were padded for it
(nine buffer levels below ``u_update_gate``).

================  ============================================================  ===============  ===============
run               tree                                                          latest register  SRAM leads
================  ============================================================  ===============  ===============
``trial-2``       builder builds 1.15 ns                                        2.897 (3.014)    1.023 to 1.188
``tree-1``        as ``trial-2``, SRAM gates on a buffer beside the clock port  2.932            1.08 to 1.18
``tree-2``        builder builds 1.05 ns                                        2.713            1.005 to 1.105
``tree-3``        builder 1.05 ns, hook moves gates up below 1.08 ns            2.720            1.125 to 1.223
``tree-4``        builder 1.0 ns, hook moves gates up below 1.08 ns             2.699 (2.703)    1.065 to 1.220
================  ============================================================  ===============  ===============

Figures in ns at the slow corner, at the end of the tree stage, and in brackets from the
clock tree report of the routed layout. The leads of ``tree-4`` are from the routed layout.

``tree-1`` gave the three SRAM gates a buffer of their own beside the clock port before the
tree was built. The builder took that buffer as one more sink of the port's tree and
balanced it with the rest, so nothing was gained. The lever is the lead that the builder
builds: the registers follow it one for one and more, while the hook's first step (the
SRAM gate's clock input moves up its branch) lengthens a lead without touching the
registers. The flow therefore builds 1.0 ns and lets the hook bring every group to at least
1.08 ns (commit of the SRAM clock lead in two steps). On ``tree-4`` the routed layout
signed off in ``func`` at the slow corner with +0.390 ns after the routed ECO's first round,
against +0.286 ns on ``trial-2``, and hold with +0.057 ns.

The same settings gave latest registers from 2.70 to 2.90 ns at the tree stage in runs
whose placements differed only slightly (``trial-2`` against ``drop-1`` below), so the figure
is read again on every layout.

Drop-in
-------

The frozen check of ``trial-2``'s full sign-off (``signoff run`` on a configuration that
pointed at ``trial-2``'s files) failed three items::

  fail pins: 108 changes: clk (was Metal3 0.0 754.64 0.72 754.84, is Metal3 0.0 758.0 0.72 758.2), ...
  fail pin_order: 95 changes: haddr[8] (was top edge after hresetn, is top edge after hready), ...
  fail layer/TopMetal1: 2 changes: VDD (via5_6_4000_2000_1_4_840_840 new at 32.53 769.58), ...

The pin placer places the pins by the netlist's connections within the side regions of
``flow/pins.tcl``, so a new netlist moves them. The floorplan now places every signal pin
from a table generated from release 1.3's final DEF (``scripts/pin_placement.py``,
``flow/pins_release_1_3.tcl``); on ``drop-1`` (``trial-2``'s netlist with the table) all 189
pins equal release 1.3's, and pins and pin order pass.

The TopMetal1 item then still failed. The 18,954 vias from Metal5 to TopMetal1 were the same
in number, but those over R2 and R3 stood 3.78 um lower: the floorplan sizes S1 and S2 by
the area of their units, and the grade's cells gave S1 one row more (362.88 against
359.10 um), which moved the middle band and the SRAM grid's Metal5 straps by one row. The
check counts a via's TopMetal1 enclosure as TopMetal1, although the enclosure lies inside
the 4 um strap and the TopMetal1 mask is unchanged. S1 is now held at release 1.3's
359.10 um in the configuration, as the core height is, so the SRAMs, the Metal5 straps
and their vias stand where release 1.3 has them.

Not checked here: the frozen check on a layout with the held strip (the next full run's
sign-off reads it), and whether the latest register stays under 2.85 ns on the RTL of
release 2.0.
