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

Before the deck, ``scripts/gds_placement.py`` checks that every cell of the GDS sits at the
place and in the orientation that the final DEF gives it (the lower left corner of its outline
on layer 189/4), that the GDS holds no other cell, and that it stays inside the die. The deck
runs in its deep mode on one thread (``ANTENNA_THREADS``) and is stopped after two hours
(``ANTENNA_TIME_LIMIT``). A failed placement check or a stopped deck fails the target.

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

``make antenna-strict ANTENNA_THREADS=2`` on ``route-20`` was started at 06:46 beside the
other runs and stopped unfinished at 09:49. The deck's derivations took 14 min 17 s, and it
then stayed in its first rule, Ant.a, for 2 h 48 min on one core at 10 GB. Its log gives a
layout of 2533.92 x 2608.24 um, which is 306.22 um taller than the die area of the DEF
(2533.92 x 2302.02 um). That is the first sign of the cause.

Cause
~~~~~

The GDS that the run read was not the release GDS of ``route-20``. It was the merge of an
experiment copy of the build, made in a folder one level deeper than the one that its layout
technology file (``objects/.../klayout.lyt``) had been written for. That file names the cell
LEFs by paths relative to the results folder, so from the deeper folder they led nowhere. The
merge warned once for each of the 60 masters and went on::

    Warning: Macro not found in LEF file: sg13g2_decap_8 - creating dummy macro (line=1039, cell=, file=6_final.def)

Without the size of a cell, an instance flipped about the x axis (``FS``) is put at its DEF
origin instead of one cell height above it. So every flipped row of standard cells lay on top
of the row below it, three SRAMs lay 30 um off the three beside them, and three more hung
306 um below the die. In that GDS ``scripts/gds_placement.py`` finds 98,325 of the 166,469
cells away from their DEF place. The polygon count is that of the release GDS (109,197,377),
so the deck's log shows nothing wrong besides the size. The DEF (md5 ``ea8f1357``) is the
release DEF. A small DEF with one ``FS`` inverter, read from a folder one level deeper than its
``klayout.lyt`` was written for, gave the same warning and the same shift of 3.78 um.

Ant.a is the first rule that builds nets, from poly, contacts and diffusion. With two cells on
top of each other the poly and diffusion of the one touch those of the other, so the nets run
across cells, and the deck has to work out each overlap in the top cell rather than once in
each cell. On the 250 um window below, the netlist extraction of the Ant.a layers with the
klayout Python module (a one-off reading, not kept as a script) gave:

==========================  ===============  =========================  ===============
GDS                         nets at the top  joining two or more cells  largest (cells)
==========================  ===============  =========================  ===============
release                     2,157            2,157                      68
merge without the LEFs      113,705          18,791                     275
==========================  ===============  =========================  ===============

On the release GDS the nets at the top are only the well-tap rows of abutting cells.

Decap is not the cause
~~~~~~~~~~~~~~~~~~~~~~

The same strict deck, with KLayout's per-operation timing switched on, was run on the whole
GDS and on windows of it, with and without the decap cells and on the merge without LEFs, one
thread each, two at a time beside the other runs. The windows were cut with
``scripts/gds_window.py cut``, and the decap instances were deleted from the top cell with the
klayout Python module. The strip window is x 0 to 2534 um, y 1250 to 2000 um (strip S2 with
parts of three SRAMs), the small window x 750 to 1000 um, y 1500 to 1750 um (1,492 decap
cells). The windows report false violations where the cut opens a net, so only their times
count.

==================================  ===========  ============  ===================  ============  ========
run                                 decap cells  derivations   Ant.a                whole deck    peak
==================================  ===========  ============  ===================  ============  ========
small window                        1,492        3 s           0.15 s               38 s          0.5 GB
small window, merge without LEFs    1,492        14 s          3.7 s                2 min 1 s     0.6 GB
strip window                        18,079       26 s          2.9 s                11 min 31 s   2.3 GB
strip window without decap          0            21 s          2.2 s                9 min 53 s    2.3 GB
strip window, merge without LEFs    18,079       4 min 30 s    2 min 15 s           stopped       3.3 GB
whole layout without decap          0            51 s          5 s                  21 min 46 s   4.0 GB
whole layout                        35,522       56 s          5 s                  27 min 24 s   4.0 GB
stalled run (2 threads)             35,522       14 min 17 s   over 2 h 48 min      stopped       10 GB
==================================  ===========  ============  ===================  ============  ========

The strip window of the merge without LEFs was stopped in the metal ratios once its Ant.a
time was known. The decap cells cost the whole layout 5 min 38 s, most of it in the per-layer
net evaluations (1,070 s against 832 s without decap), since each decap gate is a gate of the
supply nets. They cost Ant.a under a second. The merge without LEFs makes Ant.a 25 times
slower on the small window and 47 times slower on the strip window, and on the whole layout,
where SRAMs lie on SRAMs as well, it did not end.

Fix
~~~

Nothing in the deck or its rules was changed. The release GDS of ``route-20`` finishes in the
deck's deep mode on one thread, so the target keeps that mode and count, and it now checks the
GDS against the DEF first and stops the deck after two hours, as given at the top. The merge
fault of the flow is not fixed here. A build folder that is copied to a folder of another depth
must be laid out again from ``make layout-clean``, or its ``klayout.lyt`` must be deleted
before the finish stage, and its ``6_1_merge.log`` must hold no ``Macro not found`` line.

Run on route-20
~~~~~~~~~~~~~~~

``route-20`` as released (``final.gds`` md5 ``d865c62c``, ``final.def`` md5 ``ea8f1357``),
one thread, beside other runs at a load of about 9 on 15 cores::

    make antenna-strict

It took 30 min 39 s of wall time (11:08:03 to 11:38:42) and peaked at 4.04 GB. The deck's
derivations took 60 s and Ant.a 7 s, and the per-layer net evaluations took the next
26 minutes. The placement check had run on the same two files at 11:06 in the time-limit
test below (7 s), and make took its log from there::

    166469 placed components in the DEF, 166469 cells with an outline in the GDS, 0 not at their DEF place, 0 in no DEF place
    die (0 0) (2533920 2302020), GDS extent (0 0) (2533920 2302020)
    gds placement: passed
    0 violations on 0 gates, 0 gates with a real one
    antenna check: passed

So the strict reading of release 1.1 finds no gate over any limit, as on ``route-12`` and
``route-14``. The run with per-operation timing (the whole-layout row of the table) gave the
same empty report.

Bad inputs of the new steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stalled merge of ``route-20`` with the release DEF
  (``make antenna-strict BUILD=build/antenna/badmerge``) stopped at the placement check after
  11 s, before the deck, and make failed (five lines of each kind are listed, two shown)::

      166469 placed components in the DEF, 166469 cells with an outline in the GDS, 98325 not at their DEF place, 98325 in no DEF place
        not in the GDS: sg13g2_decap_8 FS at (30.240, 381.780) x 1
        only in the GDS: sg13g2_decap_8 FS at (1255.680, 506.520) x 1
      die (0 0) (2533920 2302020), GDS extent (0 -306220) (2533920 2302020)
      gds placement: the GDS reaches beyond the die
      gds placement: FAILED

- With ``ANTENNA_TIME_LIMIT=60s`` on the release GDS, the deck was stopped after 60 s and
  make failed with ``antenna-strict: the deck failed or ran over 60s``.
- The placement check also exited with 1 on a missing GDS, on a DEF without its die area and
  on a DEF cut off inside its components.
- The planted layout gave the same listing and failure as before. Its DEF now has a die area,
  so that it passes the placement check and reaches the deck.

Not checked
~~~~~~~~~~~

- The release GDS was not run with two threads, so we do not know whether the thread count
  alone changes the run time. The target stays at one thread.
- The deck's flat mode and tiling were not tried, because the deep mode finished.
- Of the release 1.2 work the candidate's final GDS and the release GDS were read (below).

The 1.2 candidate
~~~~~~~~~~~~~~~~~

``make antenna-strict`` on the final GDS of ``integ-10`` (commit fb6fa70, the same GDS as a
fresh clone's ``make`` builds) ran the same deck in deep mode on one thread in 35 min 48 s,
beside a full sign-off on the same machine, and found nothing::

    162880 placed components in the DEF, 162880 cells with an outline in the GDS, 0 not at their DEF place, 0 in no DEF place
    die (0 0) (2533920 2302020), GDS extent (0 0) (2533920 2302020)
    gds placement: passed
    0 violations on 0 gates, 0 gates with a real one
    antenna check: passed

Release 1.2
~~~~~~~~~~~

``make antenna-strict`` on the final GDS of ``integ-13`` (commit ba549d9, the GDS that a
fresh clone's ``make`` builds, same final DEF) ran the same deck in deep mode on one thread in
37 min 48 s for the whole target, beside the recorded full sign-off on the same machine, and
found nothing::

    162945 placed components in the DEF, 162945 cells with an outline in the GDS, 0 not at their DEF place, 0 in no DEF place
    die (0 0) (2533920 2302020), GDS extent (0 0) (2533920 2302020)
    gds placement: passed
    0 violations on 0 gates, 0 gates with a real one
    antenna check: passed
