Trial at 8.000 ns
=================

Run ``trial-1``: the RTL of revision 2 as folded at commit 586cf61, with no change for the
grade, synthesized with the 8.0 ns constraints (commit 51282c0) and placed on the floorplan,
scan, spares, reset trees and settings of release 1.3. The placed design was timed with
``make layout-timing LAYOUT_TIMING_STAGE=3_place`` (flow constraints, ideal clocks, SRAM clock
pins 0.95 ns early, wires estimated from the placement) and every setup end under +0.30 ns was
listed with ``flow/report_failing.tcl``.

Synthesis gave 63,737 cells with 11,201 registers and estimated the 8.0 ns clock missed by
0.05 ns (FLOW-040). Its latest path was a lane accumulate::

  Note: [FLOW-040] 63737 cells, 11201 of them registers, area 4282020.7; the clock of 8.00 ns
  is missed by 0.05 ns, by an estimate of the layout (wires, clock tree, buffers at the ports)

The first placement stopped in the reset tree script. At 8.0 ns synthesis drove the core
reset's 11,285 clear pins through an inverter pair (``sg13g2_inv_4``, ``sg13g2_inv_16``) instead
of a buffer, and the script refused any inverter in the distribution. It now rebuilds such a
distribution as it rebuilds a buffer chain and still stops where a load sits behind an odd
number of inverters (commit c41edab). The second placement ran through.

Placed timing, slow corner::

  func slow: worst slack max -0.663 tns max -11.99 worst slack min 0.275 tns min 0.00
  func fast: worst slack max 1.891 tns max 0.00 worst slack min 0.084 tns min 0.00
  shift slow: worst slack max 2.537 tns max 0.00 worst slack min 0.275 tns min 0.00

Failing classes in ``func`` at the slow corner (157 ends under +0.30 ns, 58 under 0):

==========================================================  =========  ==========  ===========  =========
class (start to end)                                        worst ns   ends < 0.3  ends < 0     TNS ns
==========================================================  =========  ==========  ===========  =========
weighted sum: ``product_low/high`` to ``sum_perfusion``     -0.663     10          9            -3.63
weighted sum: ``step`` to ``covariance``                    -0.583     19          9            -2.02
lanes: ``u_window.current`` to ``u_lane.product``           -0.572     61          19           -3.14
lanes: ``u_lane.product`` to ``u_lane.sum``                 -0.369     50          20           -3.03
update: ``u_acc3.dout`` to ``u_slice.step``                 -0.174     2           1            -0.17
weighted sum: ``covariance/factor`` to ``product_high``     +0.123     2           0            0
divider: ``u_sum`` to ``remainder``, ``force_max``          +0.227     9           0            0
==========================================================  =========  ==========  ===========  =========

The plan expected the weighted-sum products (about -0.68 ns) and the update's difference stage
(about -0.44 ns), both read from the routed release 1.3. At placement the products still show
+0.12 ns, while the stages on either side of them fail: the operand select with 4A - D, and
the sum of four products with the accumulate (44 cell levels, two of them ``xnor2_1`` at 0.76 to
0.88 ns of slew). The lanes were not expected to fail. Their multiply is 35 levels deep, and
the worst one ends on a 0.26 pF wire from its last gate to the product register (0.35 ns),
which placement set 620 um from the multiplier's cells.

Synthesis met the clock by its own estimate while placement missed it by 0.66 ns, and the
estimate's worst path was the SRAM read, which the synthesis constraints timed without the
SRAM clock's lead. The read path therefore set the aim of every other path.

What followed:

- the weighted sum and the divider: more register stages, since one pixel takes eight
  cycles and latency is free there;
- the lanes and the update: the stage that fails, each read and fixed at its cause;
- synthesis: the SRAM clock pins get the lead that the tree builds, so the read path no longer
  sets the aim, and the aim keeps 0.64 ns of the period for what placement adds.

Run ``trial-2`` is the same RTL with that synthesis (commit d6bea48), placed the same way.
Synthesis now estimates the clock met with 0.76 ns to spare, 0.12 ns beyond the aim, for
64,633 cells (+1.4%) and 0.15% more area, and its latest path is an update slice. Placed, no
setup end is under +0.30 ns::

  func slow: worst slack max 0.657 tns max 0.00 worst slack min 0.276 tns min 0.00
  func fast: worst slack max 2.281 tns max 0.00 worst slack min 0.084 tns min 0.00

==========================================================  ==============  ==============
class (start to end)                                        trial-1 ns      trial-2 ns
==========================================================  ==============  ==============
SRAM read to its capture register (``u_acc0.dout``)         above +0.30     +0.657
weighted sum: ``product_low/high`` to ``sum_perfusion``     -0.663          +0.785
lanes: ``u_lane.product`` to ``u_lane.sum``                 -0.369          +0.788
lanes: ``u_window.current`` to ``u_lane.product``           -0.572          +0.855
update: ``u_acc3.dout`` to ``u_slice.step``                 -0.174          +0.913
weighted sum: ``covariance/factor`` to ``product_low``      +0.123          +0.957
weighted sum: ``step`` to ``covariance``                    -0.583          +1.018
==========================================================  ==============  ==============

The release 1.2 layout lost about 0.6 ns from placement to sign-off, so the RTL changes for
the weighted sum, the divider and the update still go in.

``trial-2`` was then taken through the tree, routing and the routed ECO (8 min 11 s on 8
threads) and given a full sign-off on a configuration that pointed at its files. 30 checks
passed, DRC, LVS, IR drop, power, mutants and coverage among them. Two failed: ``frozen``
(pins and the TopMetal1 vias, *Clock tree and drop-in of the 125 MHz grade*) and ``record``
(the figures of release 1.3 in ``runs/signoff.csv``). Setup in ``func`` at the slow corner
was +0.286 ns, hold +0.065 ns, and power 94.79 mW, 758.3 pJ a cycle.

``trial-3`` is the same netlist with the pins and SRAM rows of release 1.3 and the tree of
two steps (the same record), built by ``make`` in the project's build folder. Its routed
layout signs off +0.358 ns of setup and +0.068 ns of hold after the routed ECO, with the
latest ``clk`` register at 2.830 ns. The power check alone gave 91.66 mW (733.3 pJ a
cycle, release 1.3 738.5 pJ), of which 14.67 mW in the SRAMs and 18.14 mW in the clock tree
and its gates, against 21.40 mW on ``trial-2``'s later tree. Timed on the flow's own
extraction, its worst classes in ``func`` at the slow corner were the SRAM reads (+0.395 ns,
``u_hist1``), the lane multiply (+0.412 ns), the update's add (+0.474 ns) and the weighted
sum's accumulate (+0.494 ns).

Not run on the trials: hold was read only as the summary figures above, and the own checks
only where named.
