Floorplan trial of the portrait derivative
==========================================

The portrait derivative puts release 2.0's netlist on an outline at most 2.30 mm wide. Three
SRAMs abreast need about 2,473 um of core, so the twelve SRAMs were placed in the two
arrangements of the plan and judged at placement and global route:

- A: unrotated SRAMs two abreast in six rows, flush with the west and east core edges, with
  three horizontal strips (S1 to S3) and a middle channel of 670 um.
- B: SRAMs turned 90 degrees in four columns of three, flush with the north edge. Strip W
  faces `u_buf0`, `u_buf1`, `u_acc6` (column 0, R90) and `u_hist0` to `u_hist2` (column 1,
  R270); strip E faces `u_acc0` to `u_acc2` (column 2, R90) and `u_acc3` to `u_acc5`
  (column 3, R270). A band of 142 um along the south edge joins the strips.

Both took release 2.0's synthesized netlist (the netlist of the signed-off 2.0 layout) and its
layout settings, with the outline computed by the rule at 63 % and the core 2,239.20 um wide.
The trials were placed without spare modules (`PORTRAIT_SPARES=0`), 7 threads each:

.. code-block:: sh

   make portrait-place PORTRAIT_BUILD=build/trial_A PORTRAIT_ARRANGEMENT=A PORTRAIT_SPARES=0 CORE_HEIGHT_UM=
   make portrait-layout-timing PORTRAIT_BUILD=build/trial_A PORTRAIT_ARRANGEMENT=A LAYOUT_TIMING_MODES=func LAYOUT_TIMING_CORNERS=slow
   make portrait-layout-congestion PORTRAIT_BUILD=build/trial_A PORTRAIT_ARRANGEMENT=A
   make portrait-layout-crossings PORTRAIT_BUILD=build/trial_A PORTRAIT_ARRANGEMENT=A

and the same for B. Timing is the functional mode at the slow corner with scan flops, clock
gates, OCV derates and uncertainty in, and the SRAM clock lead that the constraints plan before
the tree. The congestion is a trial global route of the placed database with the flow's layer
settings.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (runs trial-A and trial-B)
     - A
     - B
   * - core, um
     - 2,239.20 x 2,577.96
     - 2,239.20 x 2,585.52
   * - die, um (area, aspect)
     - 2,299.68 x 2,638.44 (6.068 mm2, 1.147)
     - 2,299.68 x 2,646.00 (6.085 mm2, 1.151)
   * - utilization by the rule at the floorplan
     - 62.95 %
     - 63.01 %
   * - strips
     - S1 to S3 136 um high, channel 670 um
     - W 358 um, E 445 um wide, south band 157 um
   * - placed WNS / TNS, func, slow corner
     - +0.342 ns / 0
     - +0.612 ns / 0
   * - worst path of `clk`
     - `m_axis_tready` to the result FIFO, 876 um
     - SRAM read into its capture register
   * - global route overflow, Metal2 / 3 / 4 / 5
     - 57 / 2,873 / 34 / 1,033 (3,997)
     - 119 / 0 / 156 / 0 (275)
   * - where the overflow lies
     - horizontal, where S2 and S3 open into the channel
     - vertical, spread over strip W

A's worst path runs from `m_axis_tready` on the east end of S3 to the result FIFO, which the
placer put in the east end of S2, so its pins would have to move. Its overflow is on Metal3 and
Metal5 at the mouths of the strips, where every wire from four SRAMs turns into the channel.
B has an order of magnitude less overflow, and its worst paths are the SRAM reads that release
2.0 also has.

Crossings
---------

The worst setup path of each group that leaves its strip or row pair, with the distance between
its two registers and the half-perimeter length of the nets on it (`3_place_crossings.rpt`).
For a path from an SRAM the distance counts from the middle of the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - A: slack ns, distance um, nets um
     - B: slack ns, distance um, nets um
     - note
   * - field 2, `u_acc0` to slice
     - 1.694, 1,212, 1,733
     - 1.998, 942, 1,270
     - A: across the channel
   * - field 2, `u_acc1` to slice
     - 2.839, 768, 1,305
     - 3.245, 782, 894
     -
   * - field 4, `u_acc1` to slice
     - 1.397, 1,077, 2,299
     - 2.099, 450, 1,164
     - A: across R4 and R5
   * - field 4, `u_acc2` to slice
     - 5.012, 432, 582
     - 5.497, 157, 172
     -
   * - field 7, `u_acc2` to slice
     - 1.935, 1,162, 1,446
     - 3.144, 287, 583
     - B: faces `u_acc3` across E
   * - field 7, `u_acc3` to slice
     - 3.073, 470, 1,210
     - 3.260, 230, 516
     -
   * - field 9, `u_acc3` to slice
     - 1.933, 1,265, 1,489
     - 3.110, 145, 472
     - A: from the east to the west column
   * - field 9, `u_acc4` to slice
     - 3.903, 1,352, 1,436
     - 4.831, 271, 370
     -
   * - field 12, `u_acc4` to slice
     - 3.144, 319, 535
     - 2.713, 412, 825
     -
   * - field 12, `u_acc5` to slice
     - 2.811, 469, 744
     - 2.627, 555, 911
     -
   * - read of `u_buf0` into the window
     - 4.717, 798, 1,230
     - 4.707, 898, 1,190
     -
   * - read of `u_buf1`
     - 4.182, 1,499, 1,586
     - 4.811, 885, 1,262
     -
   * - read of `u_hist0`
     - 4.037, 1,826, 1,868
     - 4.836, 1,259, 1,378
     -
   * - read of `u_hist1`
     - 4.186, 1,730, 1,784
     - 4.476, 1,733, 1,746
     -
   * - read of `u_hist2`
     - 4.076, 1,468, 1,960
     - 4.284, 1,407, 2,202
     - A: a row pair from S1
   * - write-back to `u_hist0`
     - 6.074, 732, 843
     - 6.245, 466, 691
     -
   * - write-back to `u_hist1`
     - 5.294, 871, 1,522
     - 6.098, 616, 815
     -
   * - write-back to `u_hist2`
     - 5.387, 732, 1,351
     - 6.054, 600, 853
     - A: a row pair from S1
   * - link, lanes to arrive registers
     - 6.070, 824, 860
     - 6.007, 888, 904
     - B: over columns 1 and 2
   * - link, arrive registers to the slices
     - 1.782, 1,700, 5,198
     - 1.570, 845, 3,345
     - the sweep control's fanout

Every crossing meets the clock with more than 1.3 ns at placement in both arrangements. In A
the spanning fields 4, 7 and 9 run 1,080 to 1,270 um between their capture registers and
slices, against 145 to 450 um in B, where the row of accumulators runs up column 2 and down
column 3. The window's reads are 1.3 to 1.8 mm long in both, since its tap registers spread
over the whole strip, and they keep over 4 ns of slack.

Routing near the turned SRAMs
-----------------------------

B's pins reach the SRAMs over Metal2 stubs and Metal3. Trial B was taken on through the tree and
detailed routing (`make portrait-route PORTRAIT_BUILD=build/trial_B PORTRAIT_ARRANGEMENT=B
PORTRAIT_SPARES=0`, 8 threads). The router's violations went 2,908, 373, 135, 77, 42, 16, 7,
1 and 0 over its iterations, so no pin of a turned SRAM was left open. The run then stopped at
filler placement: the decap step had taken each row as one span, while beside turned SRAMs a
row has a piece in each strip, and it put decap cells over the SRAMs and other cells (3,554
violations in the final check, Metal1 shorts between the supplies). The decap step now works
on each row piece. The first full pass of B is recorded in `portrait_first_pass.rst`.

Choice
------

We take B. It places 0.27 ns better, its global route has 275 overflows against 3,997, the
spanning fields stay inside strip E, and its routing near the turned SRAMs finished without
violations. A would need its east pins moved and the mouths of its strips opened before a
second placement. The outline is fixed from trial B at 63.01 %: core 2,239.20 x 2,585.52 um,
die 2,299.68 x 2,646.00 um.

The floorplan check on the derivative
-------------------------------------

``make portrait-floorplan-check`` holds the derivative's placed design to its configuration:
the core exactly 4,665 sites by the frozen height, the die within the slot (width at most
2,300 um, area, aspect), each SRAM in its column, row and orientation with the outer columns
flush, halos and keep-outs, pin sides, routing layers and chains. It passed on both trials
(with ``CORE_HEIGHT_UM=`` for the rule) and on the frozen outline, and release 2.0's output is
line for line as before. It was seen to fail on bad inputs, each placed in a scratch folder:

- a copy of the configuration with the core 10% wider (``CORE_WIDTH_UM`` 2,463.12 um,
  frozen height):
  ``FAIL outline die 2523.36 x 2646.00 um (width at most 2300)``, and against the real
  configuration also ``FAIL core ... CORE_WIDTH_UM 2239.20 (4665 sites)``;
- trial A's placement against the frozen configuration: ``FAIL core core 2239.20 x
  2577.96 um``;
- ``u_buf0`` configured in R270 on trial B's placement: ``FAIL column 0``, and ``u_buf0`` and
  ``u_acc0`` swapped: columns 0 to 2 and the flush item fail.

Pictures of the two placements (made by the flow's placement picture,
`build/trial_A/flow/placed.png` and `build/trial_B/flow/placed.png`):
`portrait_trial_a.png` and `portrait_trial_b.png`.
