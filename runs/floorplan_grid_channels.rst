Power grid channels and the scratch floorplan
=============================================

Runs on a scratch netlist that held only the twelve SRAM wrappers and the top ports,
before the RTL existed. Floorplan stage only.

Cause
-----

The first grid had Metal1 rails, horizontal Metal5 straps over the whole core, vertical
TopMetal1 straps at the kit's 75.6 um pitch and Metal5 straps over the SRAMs. pdngen
stopped with::

    [WARNING PDN-0178] Remaining channel (1664.1600, 600.8000) - (1693.9200, 616.3600) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Two things were found:

* The rows in the 60 um gaps between SRAM columns had no TopMetal1 strap of each net above
  them at that pitch.
* With a TopMetal1 pair over each gap, pdngen still reported a channel around every
  Metal5 strap that crossed a gap (76 channels, 36 with a Metal1 to Metal5 connect added,
  76 with the straps moved between or onto rails of their own net). Without the core
  Metal5 straps it reported none.

Fix
---

* The TopMetal1 pitch divides the distance between the two gaps (76.77 um for 844.48 um)
  and a VDD/VSS pair is centred on each gap (``flow/pdn.tcl`` computes both from the placed
  SRAMs).
* Metal5 carries straps only over the SRAMs, in the SRAM macro grid (pairs every 40 um,
  VDD first at 10 um, which puts a VDD strap inside the 38.8 um VDD! band at the pin edge
  in both R0 and MX). The rails join TopMetal1 directly.

The grid then built on the scratch floorplan and on the full netlist. A first static
analysis on the routed database of the second netlist (``route-2``: ``analyze_power_grid``
at the slow corner, 97.6 mW from a default input activity of 0.1, fed over every
TopMetal1 strap) found every shape of VDD and VSS connected and a worst drop of 7.0 mV
(0.65 %) on VDD and 7.1 mV (0.66 %) on VSS. Fed over all straps, such an analysis is known
to read low; the drop with the chip's real feed points and the workload's activity was not
analysed.

Other findings on the scratch netlist
-------------------------------------

* The flow's own sizing at the floorplan stage grew the cell area by 14 %, so the outline
  is drawn a second time from the cells as they are after the scan swap and that sizing
  (``flow/outline.tcl`` runs before and after the floorplan).
* A die margin of 20.16 um was snapped to 22.68 um; the margin is now 30.24 um, a
  multiple of the row height and of both track pitches.
