Routed hold ECO on the sign-off's parasitics
============================================

Release 1.1 (``route-20``) met hold at +0.031 ns in the sign-off, while the routed ECO had
left every end at +0.088 ns or more on the flow's own extraction. The worst end is the scan
link from ``u_pipe.u_correlator.g_lane[20].u_lane.product[4]`` to ``u_acc6.dout[18]/SCD``,
whose capture clock runs through the update gate's tree and arrives 0.22 ns after the
launch clock. This record finds why the two readings differ, moves the ECO onto the
sign-off's own extraction of each corner, and repeats the ECO until the sign-off reads at
least +0.05 ns in both modes at both corners.

Cause
-----

The path was timed in one session for each reading, fast corner, ``func`` constraints,
with the sign-off's order of commands (``set_propagated_clock``, on-chip variation, SPEF
read after the constraints). The flow's SPEF is ``6_final.spef`` of ``route-20``, written
by ``flow/write_spef.tcl``. "Kit vias" is the flow's extraction of the same database with
each via layer set to the resistance of the kit's technology LEF, as the sign-off sets it.

===============================================================  ========  ========
reading of the worst link                                        C x1.00   C x0.88
===============================================================  ========  ========
sign-off report of ``signoff-20``                                --        +0.0309
sign-off's SPEF, our session (router's timer: +0.0310)           --        +0.0309
flow's SPEF                                                      +0.1046   +0.1192
flow's SPEF, the ECO's two-corner session with its constraints   +0.1046   --
flow's extraction with kit vias                                  +0.0119   +0.0331
===============================================================  ========  ========

So the timer, the session, the corners and the derates agree to 0.1 ps, and the gap lies in
the parasitics. Over all 84,280 nets the flow's SPEF holds 1.029 times the sign-off's
capacitance (typical corner) but only 0.171 times its resistance. With kit vias the
resistance is 0.995 times the sign-off's.

The router's extraction takes a via's resistance from its cut layer. The flow's stages
source the platform's ``setRC.tcl``, whose ``set_layer_rc -via ... -resistance 2.0E-3`` is
in kilohms there and leaves 2 ohms on ``Via1`` to ``Via4`` in every stage database, against
the LEF's 20 ohms (``TopVia1`` 0.4 for 4, ``TopVia2`` 0.22 for 2.2). ``write_spef.tcl``
sources the same file again in a session without Liberty, where the values are read as
ohms, so its extraction had vias of 0.002 ohms. The sign-off sets the LEF's values before
its own extraction. The clock nets of this link show it net by net (resistance in ohms,
capacitance in fF at the typical corner):

=============================  =======  =======  ==========  ======  =======  ==========
net                            C flow   C kit    C sign-off  R flow  R kit    R sign-off
                                        vias                         vias
=============================  =======  =======  ==========  ======  =======  ==========
``clknet_leaf_0_clk``          179.36   179.36   177.33      654.7   1134.8   1137.3
``clknet_0__000772_``          207.05   207.05   201.98      712.5   1412.5   1415.5
``clknet_leaf_2__000772_``     141.66   141.66   142.27      444.4   1204.5   1208.4
``clknet_3_1_0__000770_``      136.19   136.19   137.07      477.2   997.2    997.1
``clknet_4_4_0__000770_``      169.52   169.52   168.53      560.1   920.1    921.7
``clknet_leaf_92__000770_``    39.77    39.77    37.72       128.1   688.2    690.7
``net16644`` (data)            2.28     2.28     2.01        7.3     87.3     87.6
=============================  =======  =======  ==========  ======  =======  ==========

The flow's SPEF puts more of each net's capacitance into couplings (1.61 times the
sign-off's coupling, 0.67 times its grounded part), but the timer grounds couplings, so
only the totals count, and these lie within 3%. Below their common buffer the capture
branch has seven tree nets of over 40 fF and the launch branch three, so the missing via
resistance made the capture clock 0.102 ns early and the launch clock 0.032 ns early
(1.1085 against 1.2104 ns, 0.9601 against 0.9921 ns at the registers' clock pins).

The sign-off scales capacitance by 0.88 at the fast corner and 1.12 at the slow one, and
the flow read one unscaled file at both. At the fast corner the scaling raises this link by
0.015 to 0.021 ns, since less wire load shortens the later capture clock more, so it hid
part of the via error rather than causing it. The flow's wire model for estimates
(``tools/wire_model.tcl``) does not reach a routed reading.

Fix
---

The ``route`` target runs the ECO in rounds, at most two (``LAYOUT_ECO_ROUNDS``):

1. The round's database is written as DEF, and ``signoff run ... --only slack`` runs on it,
   with the DEF given through ``layout_def`` in ``[vars]`` of the sign-off configuration.
   That run extracts the layout, writes one SPEF for each corner with its scaling, and times
   both modes at every corner.
2. ``scripts/hold_bar.py`` reads the worst hold of ``func`` and ``shift`` at the slow and
   fast corners from its report. After a round that meets +0.05 ns the rounds end.
3. Otherwise ``flow/route_eco.tcl`` runs on that database and reads the run's
   ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` with ``read_spef -corner``. Its
   margin stays 0.08 ns, since on these files every end that it does not touch reads as in
   the sign-off.

Round 0 is the filled, routed database (``5_3_fillcell``), so at least one ECO round always
runs. Only the first round takes out earlier hold cells and sizes delay cells down, so that
later rounds only add and cannot undo each other. The setup floor of each step is
``LAYOUT_ECO_SETUP_FLOOR``, 0.35 ns (0.25 ns before). Cells named ``spare_*`` are locked
across the ECO's placement and are never removed or resized; decap cells stay locked as
before. The last sign-off run reads the final DEF, since the finish stage changes nothing
that the DEF holds (``5_4_eco`` and ``final.def`` of ``route-20`` are equal, and so are the
last round's DEF and ``final.def`` of ``hold-2``).

``flow/write_spef.tcl`` no longer sources ``setRC.tcl`` and sets the LEF's via resistance
before it extracts. Its total resistance on ``hold-2`` is then 0.995 times the sign-off's
(0.171 before). The ECO no longer uses it, but ``make layout-clock-tree`` does, and on
``hold-2`` that check now fails at the slow corner where it passed with the old extraction:

==================================================  ==============  ==============
``make layout-clock-tree``, ``func``, slow          old extraction  kit vias
==================================================  ==============  ==============
latest ``clk`` register                             2.979 ns        3.064 ns
SRAM clock lead of ``u_acc0``                       1.059 ns        1.099 ns
SRAM clock leads over 1.1 ns                        none            ``u_acc1`` 1.104, ``u_acc2`` 1.109
==================================================  ==============  ==============

The sign-off's own clock check put ``u_regs.cfg_weight[219]`` at 3.009 ns on ``route-20``,
so its clock arrivals lie nearer the new reading. The tree on this layout is that of
release 1.1; the limits are the tree's to meet.

The record of release 1.1 gave the flow's reading of this link as +0.096 ns. That is the
reading of ``make layout-timing`` and ``make worst-paths``, whose script extracts with
Liberty loaded and so with the database's 2-ohm vias. The same extraction read in our
session gives +0.0960 ns. The ECO read +0.1046 ns on the 0.002-ohm vias of
``write_spef.tcl``.

Runs
----

Each run is ``make gds`` at four threads from the release 1.1 flow (the flow rebuilt
``5_3_fillcell`` at four threads, and the sign-off read it exactly as that of ``route-20``:
+0.0400 ns of hold, 60 ends under 0.08 ns). Figures are the sign-off's own (``--only
slack`` of each round, and ``--only slack,electrical,routing`` on the final DEF, which gave
the same slack). ``hold-2`` was run again after ``hold-3`` and wrote the same ``final.def``.

``hold-1`` ran one round and met the bar, but the electrical check failed::

    FAIL  electrical   17 of 19 items passed, 449 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hist2.u_macro/A_DIN[5] 0.617 ns (at most 0.5952)
    PASS  slack        42 of 42 items passed, 449 s
    PASS  routing      6 of 6 items passed, 625 s

The ECO placed a new cell in front of an SRAM data pin at the middle of the macro, and its
wire to the pin made the end read +0.661 ns of hold where +0.09 ns was asked
(``Hold end: u_hist2.u_macro/A_DIN[5] 0.076 to 0.661 ns, eco_hold22062 sg13g2_buf_1``), as
for the other five new cells at SRAM pins. ``hold-2`` places such a cell at the pin, and
each of the six ends then read +0.10 to +0.13 ns. Its ECO log::

    Routed ECO: 35522 decap and spare cells locked
    Routed ECO: 60 ends below the hold margin of 0.080 ns before the ECO
    Routed ECO: 78 earlier hold cells removed, 19 size steps down
    Routed ECO: pass 1, 100 ends below 0.088 ns
    Routed ECO: pass 2, 0 ends below 0.088 ns
    Routed ECO: 48 hold cells inserted, 62 size steps up, 58 chain cells removed
    Routed ECO: 229 cells new, moved or resized, 539 nets routed again

and the make output of its rounds::

    Routed ECO round 0: sign-off extraction and timing in 225 s
    hold bar: +0.0400 ns in func at fast_1p32V_m40C, under +0.050 ns
    Routed ECO round 1: sign-off extraction and timing in 242 s
    hold bar: worst +0.0737 ns in func at fast_1p32V_m40C, met (+0.050 ns)

The ECO aimed every end it touched at +0.09 ns on the round's SPEF files, and ended with
no end under +0.088 ns on its own reading. On the 100 ends it touched, the sign-off's
reading after rerouting differs from the ECO's last one by a median of +0.0003 ns, 67 of
them within 0.005 ns (``u_acc6.dout[18]/SCD``, the old worst link, +0.122 ns in the ECO and
+0.1215 ns after). The outliers are SRAM data inputs whose new wires the ECO could only
estimate, from -0.021 ns (``u_hist2.u_macro/A_DIN[30]``, +0.120 to +0.099 ns) to
+0.089 ns. Ends that it did not touch moved as well: the worst end after the round,
``u_hist2.u_macro/A_DIN[9]`` at +0.0737 ns, had read +0.088 ns or more in the ECO. That is why the margin stays 0.08 ns over the 0.05 ns bar.

=====================================  ==============  ==============  ==============
figure                                 ``route-20``    ``hold-1``      ``hold-2``
=====================================  ==============  ==============  ==============
hold, ``func``, fast                   +0.0309         +0.0719         +0.0737
hold, ``shift``, fast                  +0.0309         +0.0857         +0.0850
hold, ``func``, slow                   +0.2178         +0.2022         +0.2020
hold, ``shift``, slow                  +0.2643         +0.2486         +0.2440
setup, ``func``, slow                  +0.5630         +0.5630         +0.5630
ends under 0.08 ns, under 0.05 ns      96, 9           2, 0            2, 0
electrical check                       pass            fail (1 pin)    pass
hold-repair cells, all                 237             300             300
hold-repair cells, functional          198             239             239
with launch clock delay cells          269             332             332
area of those                          2,346 um2       3,128 um2       3,164 um2
ends served with one cell in front     239 of 245      309 of 312      309 of 312
router markers after the ECO           0               0               0
standard-cell power, full load         68.37 mW        --              68.39 mW
=====================================  ==============  ==============  ==============

The functional count is the SRAM inputs, functional other and the launch clock delay
cells of ``make hold-buffers`` (87, 120 and 32 on ``hold-2``), within the limit of 300;
all 332 are within 700. No counted cell drives another, and the three ends without a cell
straight in front are reached through another end's cell, as before. The masters on
``hold-2`` are 207 ``buf_1``, 68 ``dlygate4sd1_1``, 13 ``dlygate4sd2_1`` and 12
``dlygate4sd3_1``.

The power is the sign-off's power check on the workload run (``--only power``), total less
SRAMs: 81.422 less 13.028 mW on ``hold-2``, against 81.398 less 13.028 mW in the release run
of ``route-20``, so the layout after the ECO draws 0.024 mW more.

The flow's own reading of ``hold-2`` (``make route-check``, extraction with the database's
vias) gives +0.072 ns in ``func`` and +0.077 ns in ``shift`` at the fast corner and
+0.590 ns of setup. ``make route-check`` passed, and ``make equiv-layout`` proved the routed
netlist equal to the RTL (exit 0). ``make hold-buffers`` passed.

The five worst hold ends of ``hold-2`` in ``func`` at the fast corner are all SRAM data
inputs: ``u_hist2.u_macro/A_DIN[9]`` +0.0737, ``u_hist1.u_macro/A_DIN[25]`` +0.0792,
``u_hist2.u_macro/A_DIN[37]`` +0.0823, ``u_hist1.u_macro/A_DIN[43]`` +0.0829 and
``u_hist1.u_macro/A_DIN[47]`` +0.0834 ns. In ``shift`` the worst is the link path from
``u_pipe.u_link.beat_q[0][3][5]`` into
``u_pipe.g_narrow.u_update_narrow.g_slice[1].u_slice.half1[5]/D`` at +0.0850 ns.

A second round
--------------

``hold-2`` met the bar in one round, so ``hold-3`` ran the same flow with the bar raised to
0.08 ns on make's command line (``LAYOUT_ECO_HOLD_BAR=0.08 LAYOUT_ECO_ROUNDS=3``) to see a
second round work. Round 1 was that of ``hold-2`` to the last figure (+0.0737 ns). Round 2
read the two ends under 0.08 ns and 14 under 0.088 ns on the sign-off's extraction of
round 1, and only added::

    Routed ECO: 2 ends below the hold margin of 0.080 ns before the ECO
    Routed ECO: 0 earlier hold cells removed, 0 size steps down
    Routed ECO: 3 hold cells inserted, 11 size steps up, 0 chain cells removed
    Routed ECO: 20 cells new, moved or resized, 40 nets routed again
    Routed ECO round 2: sign-off extraction and timing in 253 s
    hold bar: worst +0.0831 ns in func at fast_1p32V_m40C, met (+0.080 ns)

Hold rose to +0.0831 ns in ``func`` and +0.0880 ns in ``shift`` at the fast corner, setup
stayed at +0.563 ns, and the hold-repair cells went to 303 (241 functional, 335 with the
launch clock delay cells). The second round took 13 min 37 s for the whole route target
and finish stage. A round after the first thus moves few cells and little wire, and the
sign-off read its ends as the ECO did.

Time
----

The stage replaces the flow's own extraction (2 s) with two sign-off runs of about four
minutes each at four jobs (225 and 242 s on ``hold-2``), so ``make gds`` takes about
7.5 minutes more (8 min 41 s for the route target and the finish stage on ``hold-2``). The
ECO itself takes about 10 s. Half of each run is the timing of six sessions, two waves at
four jobs; at the landing script's eight jobs these run in one wave, which we estimate at
about 2.5 minutes a run, or 5 minutes more for the landing checks (14 min 21 s on release
1.1). A second round adds one more run. The rounds are capped at two
(``LAYOUT_ECO_ROUNDS``), which bounds the addition to three runs.

The hold bar script
-------------------

``scripts/hold_bar.py`` reads ``hold_slack_<mode>_<corner>_ns`` of the report for both modes
at the slow and fast corners, and ``setup_slack_func_slow_1p08V_125C_ns``. It exits 0 when
all meet the bar, 1 when one misses it and 2 when the report or a figure is missing; the
route target stops on 2. It was seen to fail on the report of a run with the parasitics
check alone, which has no slack figures (exit 2)::

    hold bar: the report has no hold_slack_func_slow_1p08V_125C_ns, hold_slack_func_fast_1p32V_m40C_ns, ...

on a missing report (exit 2), and on the report of ``route-20``'s filled database before the
ECO (exit 1, ``+0.0400 ns in func at fast_1p32V_m40C, under +0.050 ns``). In the first make
run the script's arguments were given in the wrong order; it stopped with its usage error
and make stopped with it.

Not checked
-----------

- No layout with spare cells was at hand on this branch, so the locking of ``spare_*``
  cells and their exclusion from removal and sizing ran on a layout without any (the
  lock count is that of the decap cells alone). A hold cell in front of a spare flop's
  scan input would be inserted on the flop's net without touching the flop; whether the
  router accepts that on a ``dont_touch`` flop was not tried.
- The full sign-off, DRC, LVS, the idle and half-rate power runs and the gate-level runs
  were not run on these layouts.
- The typical corner is not part of the bar. The sign-off read +0.1332 ns (``func``) on
  ``hold-2`` there.
- The eight-job time of a sign-off run is an estimate; only four jobs were run here.
- In the ECO's session the SRAM's Liberty gives ``max_capacitance`` of ``A_DOUT`` as a
  quoted string, which the timer reads as 0, so the ECO's log lists every SRAM output as a
  load violator. The sign-off reads a copy with the value as a number and finds none. The
  ECO's load repair leaves those 704 drivers as they are, and on the sign-off's
  parasitics it sized 8 cells and put 15 buffers on 10 nets ahead of reset pins or into
  the SRAMs (3 and 1 on ``route-20``). Their effect on power was not looked at apart.
- ``make layout-timing`` and ``make worst-paths`` still extract with the database's
  2-ohm vias (``flow/report_timing.tcl``), and so does every estimate of the flow, the tree
  stage's among them, since ``setRC.tcl`` sets them. On ``route-20`` that reading was
  0.065 ns above the sign-off's on the worst link.

Margin, keep threshold, port budgets and clock detours (release 1.2)
--------------------------------------------------------------------

``integ-11`` is ``integ-10`` built again from the same commit in an empty build folder (the
same final DEF figures: setup +0.402 ns, hold +0.087 ns, 69.21 mW). Its routed ECO had left
528 functional hold-repair cells (670 in all) against the target of 300.

**Cells that the bar does not need.** The repairs before routing pad to 0.1 ns on estimated
wires, and the ECO took a cell out only where 0.10 ns (its margin of 0.08 ns and 0.02 ns)
remained without it. On the final layout of ``integ-11`` with the sign-off's own
parasitics of both corners, each hold cell's path was timed without the cell (the ECO's own
measure, in a session of our own that loaded the final database and the sign-off's SPEFs):

======================  =====
slack without the cell  cells
======================  =====
below 0.03 ns           28
0.03 to 0.05 ns         75
0.05 to 0.06 ns         81
0.06 to 0.07 ns         103
0.07 to 0.08 ns         119
0.08 to 0.09 ns         140
0.09 to 0.10 ns         121
0.10 ns and more        1
======================  =====

565 of the 668 cells were not needed for the sign-off's +0.05 ns. The weight load alone
(``u_flux.u_sum.weight*/D``, 305 cells in front of it) read, with its cells taken out,
23 ends under 0.05 ns, 98 under 0.07 ns and 167 under 0.08 ns. The rounds of
``integ-10`` and ``integ-11`` ended within 0.001 ns of the ECO's own reading, and those of
``eco-10`` and ``integ-13`` 0.011 and 0.014 ns under the pick (+0.057 and +0.054 ns against
0.068 ns), over the bar.

Fix: the margin is 0.06 ns (``LAYOUT_ECO_HOLD_MARGIN``, pick 0.068 ns, aim 0.07 ns) and an
earlier cell is kept only where less than 0.012 ns over the margin (0.072 ns) remains
without it, just over the aim, so that no end loses a cell that the next pass would put
back. Both runs below restart from the routed, filled database of ``integ-11``:

========  ==========================  =====  ==========  ==========  ============  =======
run       ECO                         hold   functional  all cells   cells out/in  setup
========  ==========================  =====  ==========  ==========  ============  =======
integ-11  margin 0.08, keep 0.10      0.087  528         670         87 / 17       +0.402
eco-9     margin 0.06, keep 0.08      0.057  359         422         --            +0.402
eco-10    margin 0.06, keep 0.072     0.057  284         330         439 / 7       +0.402
========  ==========================  =====  ==========  ==========  ============  =======

Hold is the sign-off's worst of both modes at both corners after the round, and each run
met the bar after one round. ``eco-9`` drew 69.197 mW at full load against 69.207 mW: the
cells that go out sit mostly on the weight load, which is still during the workload.

**Port budgets.** The constraints give each port its budget from the register whose clock
arrives nearest the mean (the sign-off's ``at_mean_arrival``), chosen when they are read.
The ECO read them before the parasitics, so the choice went by wires of no length. On
``power-21`` (clock spacing, below) two rounds stopped at +0.028 ns, the hold from
``m_axis_tready`` into ``u_flux.u_fifo.m_axis_tvalid``, while the ECO read no end under its
margin. The same database and SPEFs, read in both orders:

==========================================  =======================
session                                     that end's hold slack
==========================================  =======================
constraints read before the parasitics      +0.137 ns
constraints read after the parasitics       +0.015 ns
sign-off, one corner a session              +0.028 ns
==========================================  =======================

The ECO now reads the constraints after both SPEFs. With both corners loaded it picks the
reference register over both, so it reads that end 0.013 ns below the sign-off, on the
safe side.

**Port buffers.** Since release 1.2 the buffers at the ports are ``dont_touch``. A hold cell
for an output port end went between the buffer and the port, and the resizer refused it on
either side of a ``dont_touch`` buffer, which stopped the ECO on ``power-20``
(``m_axis_tdata[14]``). The cell now goes in front of the buffer, at its place, with
``dont_touch`` lifted for that one step and set again. ``power-20`` then finished.

**Clock detours.** ``integ-12`` (below and *Clock tree reading and the latency limit*) put
one register at 2.858 ns and 275 ps of clock slew at the typical corner (the sign-off's
limit is 150 ps, six pins over). Its leaf net ``clknet_leaf_0__001824_`` was routed
1,872 um for 443 um between its pins; its global-route guides were those of the other
runs (58 guides in a 266 x 187 um box), so the detailed router made the detour, and it was
there before the ECO. On the final layouts of ``integ-11``, ``integ-12`` and ``integ-13``
only that net is longer than twice the spread of its pins and 100 um; three nets round the
SRAMs stand at 1.5 to 2 times in every run. The ECO now routes such a clock net again: it
takes one pin off and puts it back, so that the incremental global route takes the net as
changed, and destroys its wire with those of the touched nets. Run again on the routed,
filled database of ``integ-12`` (``integ-12b``), the ECO's first round logged::

    Clock detour: clknet_leaf_0__001824_ routed 1872 um for 443 um between its pins, routed again
    Routed ECO: 198 cells new, moved or resized, 847 nets routed again, 1 clock nets for a detour

and the net came back at 521 um; the latest register read 2.813 ns in the clock tree report
and hold +0.066 ns after the round. On the layout of ``integ-13`` it finds no such net and
changes nothing.
