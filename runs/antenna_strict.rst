Strict antenna reading of the final layout
==========================================

The kit's antenna deck takes a net as protected as soon as any diffusion is on it, a driver's
drain included, and then holds it to the limit for protected nets (20,000). The diffusion
counts even where only a higher metal joins it to the gate, so a gate that is charged through
a long lower-metal wire before the via to its driver exists is passed. ``make antenna-strict``
runs a stricter copy of that deck on the final GDS. The copy is made at run time under
``build/antenna`` by ``scripts/antenna_strict_deck.sh``. It counts diffusion on a layer only
once the net reaches it through that layer, and it holds every gate to the unprotected limits
(metal 200, via 20). ``scripts/antenna_report.py`` then reads the report, lists each violation
with its ratio, gate, cell pin and net, and fails on any ratio more than 10% over its rule's
limit (220 for metal) or on a report that it cannot read. A ratio between the limit and 220
may stand and is only listed. Ratios are cumulative, so a gate that breaks the metal rule on
one layer breaks it on each layer above, and the listing gives one line for each gate with
the lowest layer and the worst ratio.

The net of each gate is found as follows. The gate is looked up in the GDS, the poly under it
is traced through contacts and vias up to Metal4 within 60 um to a pin label of its cell (a
standard cell or an SRAM), and that instance and pin are looked up in the final DEF. A net
that reaches a port or an SRAM pin is marked as such. The target is not part of the landing
checks (``.ci/run``) or of ``make signoff``.

Run on the final layout
-----------------------

Layout ``route-12`` of 20:57 (``build/flow/final.gds`` md5 ``4e8cbb65``, ``final.def`` md5
``41ff160e``), one thread, at nice 10 beside other jobs::

    make antenna-strict

The make call took 19 min 56 s of wall time (23:47:35 to 00:07:31), the deck ran on one core,
and its log gave a peak of 4.07 million kB. It read 108.6 million polygons, among them 10.6
million on GatPoly and 32 diode marker shapes (two in each of the layout's 16
``sg13g2_antennanp`` cells). It found nothing::

    0 violations on 0 gates, 0 gates with a real one
    antenna check: passed

No net needs repair, and the 220 allowance was not needed.

Layout ``route-14`` (``final.gds`` md5 ``bd3e18b3``, ``final.def`` md5 ``ca9a2c69``), the
final layout with a diode beside the first gate of each of the 72 read inputs, in the
release clone, one thread at nice 10::

    make antenna-strict BUILD=/var/cache/lensel_ldp/rel

It took 27 min 2 s beside a full sign-off and found nothing::

    0 violations on 0 gates, 0 gates with a real one
    antenna check: passed

Margin at half the limits
-------------------------

This probe was run on ``route-12`` only.

A zero alone does not show how close the layout comes to the rule. The same strict deck was
run once more on the same GDS with a run-time copy of the kit's rule values that halves the
limits (``Ant_a`` and ``Ant_b`` at 100, ``Ant_c`` and ``Ant_d`` at 10), given to it as
``-rd drc_json_default=build/antenna/probe/half_limits.json``. That run took 23 min. Its
report was read with the same script (the classes in it refer to the halved limits, so only
the ratios and nets count here)::

    Ant.b_Metal2     real     8  may stand    12
    Ant.b_Metal3     real   792  may stand   217
    Ant.b_Metal4     real  1813  may stand   445
    Ant.b_Metal5     real  1825  may stand   447
    Ant.b_TopMetal1  real  1825  may stand   447
    Ant.b_TopMetal2  real  1825  may stand   447
    10103 violations on 2272 gates, 1825 gates with a real one

Only the metal rule appears. No gate comes above half of the poly, contact or via limits.
The 2,272 gates lie on 953 nets, and 4 more are in the SRAM's own cell. The worst ratio is
199.9, so the margin to the limit of 200 is small but positive on every net.

=============================  =======  ==========  =============  ===========
ratio over 100                 count    worst       180 and over   over 200
=============================  =======  ==========  =============  ===========
internal nets                  821      199.9       68             0
nets to an SRAM pin            120      189.7       5              0
nets to an input port          12       195.7       4              0
gates in the SRAM's own cell   4        118.2       0              0
=============================  =======  ==========  =============  ===========

The nets closest to the limit, with the pin of the gate that gives the ratio:

==================================  ======  ==================================================================
net                                 ratio   gate
==================================  ======  ==================================================================
``u_acc2.dout[60]``                 199.9   ``u_pipe.u_update_wide.g_slice[2].u_slice.write_data[23]`` SCD
``net4220``                         199.2   ``u_pipe.u_update_wide.g_slice[10].u_slice.half0[21]`` D
``net4202``                         199.1   ``u_pipe.u_update_wide.g_slice[12].u_slice.half1[5]`` D
``net4889``                         199.1   ``_067642_`` A2
``u_pipe.u_link.beat_q[0][0][21]``  199.0   ``u_pipe.g_narrow.u_update_narrow.g_slice[0].u_slice.half0[21]`` D
``hwdata[11]`` (port)               195.7   ``input3858`` A
``s_axis_tlast`` (port)             195.4   ``input3887`` A
``scan_in[4]`` (port)               194.9   ``hold19484`` A
``hwdata[6]`` (port)                194.7   ``input3868`` A
``net16630``                        189.7   ``u_buf0.u_macro`` A_DIN[57]
``net5631``                         189.3   ``u_acc3.u_macro`` A_DIN[36]
``net16632``                        186.7   ``u_buf1.u_macro`` A_DIN[25]
``clknet_leaf_0__000771_``          184.0   ``u_acc5.u_macro`` A_CLK
==================================  ======  ==================================================================

Most of the near misses are on internal nets. A gate that first passes 100 at Metal3 or
Metal4 reaches a driver or diode only above that layer. The worst SRAM nets are data, address
and clock inputs, whose gates sit inside the macro. The four gates in the SRAM's own cell
(ratio 118.2) are on the macro's internal nets and are the same in all twelve copies. The
deck reports them in that cell, so the script does not map them to a net.

Bad inputs
----------

``scripts/antenna_planted_gds.py`` writes a small layout, named ``lensel_ldp``, with four
gates of 0.13 um2 and an empty DEF:

- a Metal1 plate of 100 um2 and no diode (ratio 769),
- a plate of 27.3 um2 (ratio 210),
- a plate of 100 um2 with a diode on the same Metal1,
- a plate of 100 um2 whose diode is joined only through Metal2.

Run with ``make antenna-strict BUILD=build/antenna/planted``, the script exited with 1 and
make failed::

    real       Ant.b from Metal1 (7 layers)      ratio    769.2  limit   200  at (0.515, 0.500)  (not in a cell instance)
    real       Ant.b from Metal1 (7 layers)      ratio    769.2  limit   200  at (60.515, 0.500)  (not in a cell instance)
    may stand  Ant.b from Metal1 (7 layers)      ratio    210.0  limit   200  at (20.515, 0.500)  (not in a cell instance)
    21 violations on 3 gates, 2 gates with a real one
    antenna check: FAILED

The kit's own deck on the same layout flagged only the first two gates, and so missed the
fault at (60.515, 0.500) that the strict copy is for. The script also exited with 1 on a report
cut short, on one without the Ant.i category, on a ratio that is not a number, on an item
without its ratio and on a missing file. A report that holds only the 210 gate passed with
exit 0.

The first version of the rule passed the report path relative to the working folder, and the
deck resolves it against the layout's folder. On the planted layout the deck then failed at
the end because it could not write the report. The full run, which had started with that
rule, was stopped after 3 minutes and started again once the rule passed absolute paths.

Not covered
-----------

- The kit's unmodified deck was not run on the final layout. The sign-off's antenna check
  on ``route-12`` passed.
- The net lookup traces within 60 um of a gate and up to Metal4. Every gate of the half-limit
  run was traced, except those in the SRAM's own cell.
- The allowance of 10% over a limit applies to every rule with a ratio. The poly and contact
  rules (Ant.a, Ant.c) and the diode rules (Ant.g to Ant.i) give no ratio, so any violation
  of them counts as real.

Release 1.1
-----------

``make antenna-strict ANTENNA_THREADS=2`` on ``route-20`` (``final.def`` md5 ``ea8f1357``)
was started at 06:46 beside the other runs and stopped unfinished at 09:49. The deck's
derivations took 15 minutes, as before, and it then stayed in its first rule, Ant.a, for
2 h 48 min on one core at 10 GB, where ``route-14`` finished the whole deck in 27 minutes.
The layout differs from ``route-14`` mostly by its 35,522 decap cells, whose gates sit on the
supply nets, but we did not find out where the time goes. So the strict reading of the
release 1.1 layout has no result. The sign-off's antenna check of ``route-20`` passed, and the
72 port diodes and the signal nets at the ports are the same kind as on ``route-14``.
