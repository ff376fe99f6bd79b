Routed hold ECO
===============

The routed ECO (``flow/route_eco.tcl``) runs on the filled, routed and extracted database
(``5_3_fillcell``) and mends the last hold misses at the 0.08 ns margin before the finish
stage. On ``route-14`` it added 1,271 hold buffers, most of the 1,638 that the layout held.
This record counts where those cells went, changes the ECO so that each short end gets one
sized cell, and counts the cells again. Every run here starts from the stage databases of
``route-14`` and redoes only the ECO and the finish stage, at four threads.

Recount on route-14
-------------------

Before the ECO, 311 ends lay at or below the margin at the fast corner (one at exactly
+0.080 ns) and 7 at the slow corner (all 7 also at the fast one), worst +0.042 ns. That is
the ECO's own session (both corners, ``5_route.sdc``, extracted wires). Timed with the
sign-off constraints on the same database, ``func`` finds the same 311 ends (worst
+0.041 ns) and ``shift`` 276 of them (``scripts/hold_ends.tcl``, which lists the ends below
a slack at both corners for one set of constraints). They are:

- 270 weight loads, ``u_flux.u_sum.weight[*]/D`` from ``u_regs.cfg_weight``;
- 35 SRAM data inputs of ``u_hist0`` to ``u_hist2`` (the 7 slow-corner misses among them);
- 6 scan inputs.

The ECO's ``repair_timing -hold`` then put 1,271 buffers in front of 861 ends, 552 of which
had met the margin. The table gives the hold-repair cells straight in front of each end
that they serve in the final layout (``make hold-buffers`` with the counting described
below). The ends reached only through logic have none straight in front.

===============================  =====  =====  =====  =====  ==
cells in front                   0      1      2      3      4
===============================  =====  =====  =====  =====  ==
all 1,152 ends served            6      764    227    138    17
the 310 ends short before ECO    --     238    41     31     --
===============================  =====  =====  =====  =====  ==

548 of the 1,687 cells drive another hold-repair cell. Before the ECO, 47 ``hold<N>``
cells did.

The stage that added each cell was found by comparing the components of the stage
databases (written as DEF, ``--stages`` of ``scripts/hold_buffers.py``). ``4_1_cts`` and
``4_cts`` hold the same components.

=================================================  =====  =======  ==========  ======
cells                                              tree   global   routed ECO  total
                                                          route
=================================================  =====  =======  ==========  ======
``hold<N>``                                        61     306      1,271       1,638
port and load buffers sized into delay cells       12     36       1           49
=================================================  =====  =======  ==========  ======

Cause
-----

The repair's hold pass buffers with ``buf_1`` at about 0.04 ns each and pads ends that
already meet the margin, so it built chains and touched three ends for each short one. A
second fault concerns accuracy rather than count: the ECO timed with ``5_route.sdc``. That copy of the
constraints was written at the tree stage, so its port budgets follow the tree stage's
estimated clock arrivals, and it has lost the derates. Against the sign-off constraints it
read up to 0.020 ns too much hold slack at ports (``u_pipe.u_buffer.data_q[0]/SCD`` from
``scan_in[0]``).

Fix
---

The ECO now reads ``flow/constraints.sdc`` again with the tree built. On ``5_3_fillcell``
that session gives every end the same hold slack as the sign-off's ``func`` and ``shift``
constraints together (318 end and corner pairs below 0.08 ns, no difference). Then, in this
order:

1. Fill cells go by master (the ``FILL_CELLS`` list), and every remaining spacer cell is
   locked until the new cells are placed.
2. Chains of hold cells are cut to their first cell.
3. An earlier hold cell is removed where the paths through it keep 0.02 ns over the margin
   without it (its delay taken off the slack through it, at each corner), and a delay cell
   is sized down while they keep that.
4. Every end below 0.088 ns gets one ``eco_hold<N>`` cell in front of its pin, or, where a
   hold cell already drives it, that cell is used. The cell is stepped through ``buf_1``,
   ``dlygate4sd1_1``, ``dlygate4sd2_1`` and ``dlygate4sd3_1`` until the end reaches 0.09 ns.
   A step that leaves less than 0.25 ns setup through the cell is taken back. This is
   repeated until no end is left below 0.088 ns (two passes on ``route-14``).

The guards come from the other runs below, where ends the ECO left at the margin read
up to 0.01 ns less after rerouting and the final extraction. The ECO log of ``eco-4``::

    Routed ECO: 311 ends below the hold margin of 0.080 ns before the ECO
    Routed ECO: 181 earlier hold cells removed, 145 size steps down
    Routed ECO: pass 1, 411 ends below 0.088 ns
    Routed ECO: pass 2, 2 ends below 0.088 ns
    Routed ECO: pass 3, 0 ends below 0.088 ns
    Routed ECO: 392 hold cells inserted, 25 size steps up, 47 chain cells removed
    Routed ECO: 0 ends left below the hold margin
    Routed ECO: 644 cells new, moved or resized, 1532 nets routed again

The router ended with no violations and no antenna violations. ``eco-6`` and ``eco-8`` are
the same script run again, and each wrote the same ``final.def`` as ``eco-4`` (SHA-256
``cfbc133c...``).

Counting hold-repair cells
--------------------------

``scripts/hold_buffers.py`` now reads the synthesized netlist too (``--netlist``, given by
``make hold-buffers``). A cell counts as added by hold repair when:

- it is named ``hold<N>`` (the repair's own name) or ``eco_hold<N>`` (this ECO);
- or it has a delay master and is not in the synthesized netlist with that master. On
  ``route-14`` these are 48 port buffers and one ``load_slew`` cell sized into delay cells.

Every other buffer or delay cell outside the netlist must carry the name of a known step
(tree, SRAM clock lead, port buffer, design repair, setup repair), or the count fails. A
counted cell whose loads reach a clock pin fails it too. The output gives the number per
rule, the cells in front of each end (``--endpoints``, written to
``build/flow/hold_endpoints.tsv``) and, with ``--stages``, the stage that first held each
cell with its present master.

It was seen to fail on two copies of the ``eco-4`` DEF, each with exit 1::

    FAIL mystery1 (sg13g2_buf_1) is not in the synthesized netlist and its name matches no step of the layout
    FAIL clkbuf_leaf_10_clk (sg13g2_dlygate4sd3_1) reaches the clock pin clockgate$_218/CLK, so it is no hold cell

In the first ``eco_hold19300`` was renamed, and in the second a clock leaf buffer was given
a delay master.

Decap across the ECO
--------------------

``scripts/decap_survival.tcl`` turned every 2,000th fill cell of four or eight sites (in
name order) of a copy of ``5_3_fillcell`` into ``sg13g2_decap_4`` or ``sg13g2_decap_8``
at the same place, 22 cells in all. ``remove_fillers`` on that copy left none of them. The
new ECO run on the copy left all 22 at their places. Detailed placement warned once
(DPL-0037) that cells of the fill class were still placed, which is expected here.

Results
-------

``route-14`` against ``eco-4``. Timing is ``make layout-timing LAYOUT_TIMING_STAGE=6_final``
(extracted wires, sign-off constraints, one session per mode and corner), the cells are
``make hold-buffers``, and the area is the movable cell area that detailed placement gives
in the ECO log.

===================================  ==============  ==============
figure                               ``route-14``    ``eco-4``
===================================  ==============  ==============
standard-cell power, full load       71.08 mW        71.06 mW
hold-repair cells, all               1,687           545
scan shift                           272             29
SRAM inputs                          212             58
functional other                     1,203           458
hold-repair cell area                14,942 um2      4,317 um2
short ends with 1, 2, 3 cells        238, 41, 31     310, 0, 0
cells driving another                548             0
ends served                          1,152           549
standard-cell area                   1,446,255 um2   1,435,893 um2
setup, ``func``, slow                +0.570 ns       +0.570 ns
hold, ``func``, slow                 +0.139 ns       +0.140 ns
hold, ``func``, fast                 +0.089 ns       +0.081 ns
setup, ``shift``, slow               +0.498 ns       +0.498 ns
hold, ``shift``, slow                +0.349 ns       +0.274 ns
hold, ``shift``, fast                +0.118 ns       +0.081 ns
===================================  ==============  ==============

The power is the sign-off's power check on the workload run (``signoff run ... --only power``
as ``make power-ratios`` runs it), total less SRAMs: 84.087 mW less 13.028 mW on ``eco-6``.
The ``route-14`` figure is the release one.

On ``eco-4`` every end served has exactly one hold-repair cell in front (two are reached
through logic), and each of the 310 ends that were short before the ECO has one. By the
old count (``hold<N>`` alone) the layout holds 139 repair cells from before the ECO and 392
``eco_hold<N>``. The masters are 497 ``buf_1``, one ``buf_2``, 35 ``dlygate4sd1_1``, two
``dlygate4sd2_1`` and ten ``dlygate4sd3_1``.

On the same layout (``eco-6``) the routed netlist proves equal to the RTL
(``make equiv-layout``, exit 0), ``make layout-clock-tree`` meets every limit in both modes
at both corners, and ``make scan-check`` shifts 4,753 bits with none wrong.

The functional class stays above 300 because each of the 270 weight loads needs its own
cell. Their capture clock arrives late against ``u_regs.cfg_weight``, which the ECO cannot
change.

Other runs
----------

==========  ========================================================  ===========  =====
run         change                                                    hold, fast   cells
==========  ========================================================  ===========  =====
``eco-1``   one cell per short end, chains cut, ``5_route.sdc``       +0.078       675
``eco-2``   constraints read again, spare cells out, ends to +0.003   +0.079       490
``eco-3``   repeated passes, ends from +0.005                         +0.080       514
``eco-5``   new cells at the pin rather than the middle of the cell   +0.080       544
``eco-7``   new cells at the pin of SRAM loads only                   +0.081       545
==========  ========================================================  ===========  =====

On ``eco-1`` ``data_q[0]/SCD`` lost the 0.020 ns of the port budget, and
``late_field[18]/SCD`` of ``u_flux.u_sum.g_multiplier[1].g_step[7]``, untouched at
+0.080 ns, read +0.078 ns after rerouting. On ``eco-2`` its neighbour ``late_field[20]/D``
fell from +0.090 to +0.079 ns, because the cell put in front of ``late_field[18]/SCD``
lightened their common driver and both clocks moved by about 0.01 ns. ``eco-3`` ended at
+0.0800 ns (``u_pipe.u_window.old_early[164]/SCD``, +0.088 ns before). ``eco-5`` moved
fewer cells far but changed 965 cells and routed 2,064 nets again, and read no better, so
the middle of the cell was kept. ``eco-7`` used the pin only for SRAM loads and came out
the same way (971 cells changed, 2,067 nets, +0.081 ns, 276 um2 more hold-cell area).

Not checked
-----------

- The 51 ECO cells in front of SRAM data pins are put at the middle of their macro, and
  detailed placement moved 51 cells over 12 rows, one by 256 um. The other ECO cells lie
  within 29 um of their loads. The timing above includes the longer wires, but their power
  was not looked at apart.
- The full sign-off, the kit's DRC, the idle and half-rate power runs and the gate-level
  runs with delays were not run.
- The guards (0.008, 0.01 and 0.02 ns over the margin) rest on these runs of one layout. ``eco-4`` has 0.001 ns over the margin at the fast corner.
- The decap test used 22 planted cells, not a layout from the decap change.

On the release 1.1 layout
-------------------------

On ``route-20`` the ECO found no end below the margin before it ran. It removed 94 earlier
hold cells and 58 chain cells, took 22 delay cells a size down, and inserted one cell for the
9 ends that the removals left under 0.088 ns. From its log::

    Routed ECO: 35522 decap cells locked
    Routed ECO: 0 ends below the hold margin of 0.080 ns before the ECO
    Routed ECO: 94 earlier hold cells removed, 22 size steps down
    Routed ECO: 1 hold cells inserted, 8 size steps up, 58 chain cells removed
    Routed ECO: 0 ends left below the hold margin

The removals bring ends down towards the margin on the flow's reading, which is how the ECO
is meant to work, but they leave less in hand where the sign-off reads lower. ``make hold-buffers`` on its final DEF
counts 237 hold-repair cells and 32 clock delay cells, and of the 245 ends served, 239 have
one cell straight in front, 3 have two and 3 are reached through another end's cell. The
35,522 decap cells placed before routing were all locked across the ECO and are all in the
final DEF. The full sign-off of this layout read the worst hold at +0.031 ns, 0.065 ns under
the flow's own reading of the same path (*Runs*, section Worst paths of the release 1.1
layout).
