Clock tree reading and the latency limit
========================================

Release 1.1 took the tree's cells one size down after the tree up to a latency of 2.6 ns
(``flow/clock_power.tcl``, *Power recovery at full load*), and the clock tree report of its
layout (``route-20``, ``make layout-clock-tree``) put the latest ``clk`` register at 2.979 ns.
The sign-off's clock check read the same register, ``u_regs.cfg_weight[219]``, at 3.009 ns
and gave it a port skew of 0.486 ns, since it ends a scan chain (``scan_out[8]``). For
release 1.2 the latest register must stay under 2.85 ns in the clock tree report and the
port skew on ``clk`` under 0.40 ns, with the SRAM clock leads in 0.8 to 1.1 ns. We traced
the 0.38 ns between the limit and the report, and moved the limit onto a reading that
follows the final layout.

Every figure is at the slow corner, in ``func``, for ``clk``. "Own report" is ``make
layout-clock-tree`` on the flow's extraction, with the 5% late derate of the constraints.
The sign-off's clock check reads its own extraction (capacitance scaled by 1.12, 20 ohm
vias) without the derate.

Cause
-----

``clock-1`` rebuilt the tree stage of ``route-20`` (same netlist and placement, same tree,
1,829 of 2,684 cells one size down) with the scripts of release 1.1 and a clock reading
printed after each step. The database of each stage was also read on its own in a session
of one corner with the functional constraints (the "fresh session" below).

======================================================  ==========  ========
step                                                    latest, ns  added
======================================================  ==========  ========
latency limit of the downsizing                         2.600
after the downsizing (tree stage's session)             2.689       +0.089
after the weight launch delay (32 cells)                2.938       +0.249
end of the tree stage (tree stage's session)            2.940       +0.002
same database, fresh session                            2.980       +0.040
own report of the routed, extracted layout              2.979       -0.001
sign-off's extraction, with the derate                  3.159       +0.180
sign-off's clock check, without the derate              3.009       -0.150
======================================================  ==========  ========

The 0.38 ns has three parts:

- The limit was checked on the register that was latest below each cell before the pass.
  Other registers below it could end later, and did, by 0.089 ns.
- The weight launch delay (``flow/weight_clock.tcl``, *Weight load and the clock tree's wire
  model*) was inserted after the downsizing, so the pass never saw it. It put up to three
  ``sg13g2_buf_2`` (0.10 to 0.25 ns) in front of the register file's weight write gates,
  whose registers were already among the latest. They became the 30 latest registers of
  the tree, and the scan order left two of them at chain ends (``cfg_weight[219]`` and
  ``cfg_weight[302]``, on ``scan_out[8]`` and ``[9]``), so they also set the port skew.
- The tree stage's own session reads these registers 0.03 to 0.04 ns earlier than a fresh
  session on the database it writes (the means differ by only 0.006 ns). The wire settings
  that the session holds after the tree is built are the cause: ``clock-5`` gave the
  platform's wire settings and the wire model again at the end of the tree stage, and the
  session then read the latest register at 2.796 ns, against 2.752 ns before and 2.784 ns
  in a fresh session (every register within -0.011 to +0.025 ns of the fresh session).

The wire model is not at fault: the fresh reading of the tree stage's database agrees with
the own report of the routed layout within 0.003 ns on both ``route-20`` and ``clock-3``.
Corner and derate cancel in part: the sign-off's extraction reads the clock 6% later
than the flow's, and its clock check leaves out the 5% derate that the own report keeps.
So the own report reads 0.03 to 0.04 ns below the sign-off's clock check on the latest
registers (2.979 against 3.009, and 2.787 against 2.822 on ``clock-3``).

Fix
---

- The downsizing checks the limit on every register and SRAM clock pin below the cell after
  each step, not on one pin found before the pass.
- The weight launch delay goes in before the downsizing, so its registers count against the
  limit. It is topped up after the SRAM leads, and a delay cell that takes a weight register
  past the limit is taken out again. Repair pads what the delay cells leave.
- The limit (``CLOCK_POWER_MAX_LATENCY``) was set to 2.75 ns (2.70 ns since ``clock-10``,
  below). With 2-ohm vias in the session that was about 2.78 ns in a fresh session and in
  the own report, 2.82 ns in the sign-off's clock check, and left 0.06 ns under the bar.
- The tree hook prints the latest register, the mean and the latest register on a port path
  after the downsizing, after the SRAM leads and weight launch, and at the end of the stage
  (``Clock reading ...`` in the tree stage's log).
- The wire settings are not yet given again in the hook, so the limit is still judged on the
  session's early reading, which the 2.75 ns allows for. ``clock-6`` tried it (below) and
  lost its tree to a routing detour, so the change waits for a run that confirms it.

Runs
----

``clock-1`` to ``clock-3`` and ``clock-5`` start from the placement of ``route-20``, at four
threads. ``clock-5`` is ``clock-3``'s tree stage with extra readings at its end.
``clock-3`` rebuilt the whole flow at four threads and gave the same placement and tree
stage as the tree-stage trial at that limit. Tree-stage figures are the fresh session's:
setup is the worst register data pin at the slow corner on the functional constraints, hold
cells those that the tree stage's repair inserted, and power the typical corner with the
workload activity of ``route-20``'s sign-off (same tree cell names in every run) on
estimated wires. That estimate is not the sign-off's (it gives 59.9 mW of standard-cell
power on ``route-20``, against 68.37 mW), so only its differences are used.

==========  ===========================================  ======  ======  ======  =======  =====  ========
run         change                                       latest  mean    port    setup    hold   cells
                                                         ns      ns      reg ns  ns       cells  mW diff
==========  ===========================================  ======  ======  ======  =======  =====  ========
clock-1     ``route-20``'s tree stage, with readings     2.980   2.467   2.980   +0.264   165    0
clock-2     all registers, weight delay first, 2.80 ns   2.843   2.429   2.746   +0.236   168    +0.015
clock-3     as ``clock-2`` at 2.75 ns                    2.784   2.427   2.784   +0.249   168    +0.081
==========  ===========================================  ======  ======  ======  =======  =====  ========

The port register column is ``cfg_weight[219]``, the chain end of ``route-20``. The
downsizing took 1,837 cells one size down in ``clock-2`` and 1,834 in ``clock-3`` (1,829 in
``clock-1``), so the latency limit binds only on the branches of the weight write gates.
The weight launch delay then needs 30 cells before the downsizing and 12 (``clock-2``) or 18
(``clock-3``) after it, and the limit held 5 and 10 of the 23 clock nets below their hold
aim. The latency limit costs 0.08 mW and 0.015 ns of tree-stage setup at 2.75 ns. Its own
power is small because the limit binds on a few branches, so no recovery is needed for the
tree itself.

Power recovery
--------------

``clock-3`` came out at 68.66 mW, 0.29 mW over ``route-20`` and 0.29 mW under the bar, which
leaves too little for the spares' clock gates. Its setup (+0.435 ns) left room, so
``clock-4`` reran ``clock-3`` from its tree stage with the power recovery after global
routing (``flow/global_route_post.tcl``) down to 0.40 ns of setup margin, from 0.45 ns. It
took 0.33 mW off the sequential and combinational groups together, and the sign-off's setup
came out at +0.451 ns, so the margin cost no setup that the sign-off could see (runs this
close differ by more, see *Power recovery at full load*). The margin is now 0.40 ns in
``flow/config.mk``.

Before and after
----------------

``route-20`` is release 1.1 (its full sign-off ``signoff-20``). ``clock-3`` and ``clock-4``
were checked with ``signoff run signoff/lensel_ldp.toml -j 4 --only clocks,slack,electrical``
(all three passed on both) and ``--only power`` on the workload run.

=============================================  =====================  =====================  =====================  ==============
figure                                         ``route-20``           ``clock-3``            ``clock-4``            bar
=============================================  =====================  =====================  =====================  ==============
latest ``clk`` register, own report            2.979 ns               2.787 ns               2.783 ns               2.85 ns
tree stage's reading of it (own session)       2.940 ns               2.752 ns               --
``clk`` register skew, own report              0.676 ns               0.525 ns               0.528 ns
port skew on ``clk``, sign-off                 0.486 ns               0.334 ns               0.344 ns               0.40 ns
  register                                     ``cfg_weight[219]``    ``cfg_weight[479]``    ``cfg_weight[479]``
  its arrival and the mean                     3.009, 2.522 ns        2.810, 2.476 ns        2.811, 2.468 ns
SRAM clock leads                               0.907 to 1.058 ns      0.909 to 1.040 ns      0.902 to 1.039 ns      0.8 to 1.1 ns
full-load standard-cell power                  68.37 mW               68.66 mW               68.33 mW               68.95 mW
  clock group                                  15.89 mW               15.94 mW               15.92 mW
  sequential group                             37.13 mW               37.72 mW               37.06 mW
  combinational group                          15.35 mW               15.01 mW               15.35 mW
setup, ``func``, slow corner, sign-off         +0.563 ns              +0.435 ns              +0.451 ns              +0.30 ns
hold, worst of both modes and corners          +0.031 ns              +0.004 ns              +0.018 ns              +0.05 ns
weight launch delay cells                      32                     48                     48
hold-repair cells (``make hold-buffers``)      237                    221                    222
=============================================  =====================  =====================  =====================  ==============

The clock group rose by 0.05 mW. The rest of the 0.29 mW came after the tree: the flops
drew 0.59 mW more at the same count (0.29 internal, 0.29 switching, most of it in the
correlator and the link), and 198 fewer ``sg13g2_buf_1`` drew 0.34 mW less, so the repair
after global routing left more load on flop outputs than in ``route-20``. ``clock-4``
recovered it. Setup still leads with the weighted sum's factor registers (``factor[58]``
to ``product_high[143]`` at +0.435 ns in ``clock-3``, ``factor[57]`` to the same end at
+0.451 ns in ``clock-4``). On that path the tree moved the launch and capture clocks by
0.01 ns against each other, so the 0.11 to 0.13 ns against ``route-20`` lies in the data
path that the repair after global routing left. We did not work on it, since the bar of
+0.30 ns is met.

The wire settings given again
-----------------------------

``clock-6`` gave the wire settings again at the start of the tree hook, with the limit at
2.78 ns (about the same tree as 2.75 ns on the session's early reading), from the placement
of ``clock-3``. The tree stage read the latest register at 2.783 ns at its end and took
1,798 cells one size down. The routed layout then failed the clock tree report::

    Insertion func slow clk: 11110 sinks, 1.368 to 2.957 ns, within 3.0 ns
    SRAM clock func slow u_acc6.u_macro A_CLK 1.460 ns, 116 registers ..., lead 1.260 ns ..., OUTSIDE 0.8 to 1.1 ns
    Clock tree func slow: 1 limits broken

The weight registers ended at 2.804 ns, as the tree stage had read them. The 369 registers
over 2.8 ns (update slices, the bundle, ``u_acc2`` and the link) all hang below
``clknet_4_4_0__000770_`` in the update gate's tree, which the router took round a detour
from x = 873 to 2,513 um between cells 330 and 510 um apart: 0.434 pF extracted, against
0.150 pF for the same net in ``clock-3``, with the driver and its two loads in the same
places. A reading on the global routes of ``clock-6`` (``estimate_parasitics
-global_routing`` on its global-route database) already puts ``upd_fields[801]`` at
3.013 ns, against 2.576 ns on placement estimates, so the detour can be seen after global
routing. The sign-off checks of ``clock-6`` were stopped.

Vias in the tree stage's estimates
----------------------------------

The routed reports above read the clock with 2-ohm vias. ``flow/write_spef.tcl`` now
extracts with the technology LEF's via resistance (see *Routed hold ECO on the sign-off's
parasitics*), and ``clock-4``'s layout then reads its latest register at 2.877 ns instead
of 2.783 ns, over the bar. The tree stage's placement estimates take each via's resistance
from the session's ``set_layer_rc -via`` values, which the platform's ``setRC.tcl`` sets to
2 ohms. Setting the database's cut layers instead, as ``write_spef.tcl`` does, leaves the
estimate as it was. Read in a fresh session on ``clock-4``'s tree stage database (slow
corner, ``func``, the flow's wire model):

=================================================  ==========  ============
reading of ``clock-4``                             latest, ns  mean step
=================================================  ==========  ============
tree stage's database, estimate, 2-ohm vias        2.784       --
same, cut layers of the database at 20 ohms        2.784       --
same, ``set_layer_rc -via`` at the LEF's values    2.849       --
database after global routing, same estimate       2.855       +0.011
final database, same estimate                      2.856       +0.001
own report, extraction with the LEF's vias         2.877       +0.013
=================================================  ==========  ============

The mean step is the change over all ``clk`` sinks from the row above, in ns. With the
LEF's vias the tree stage's estimate came within 0.03 ns of the routed report, against
0.09 ns before. The SRAM leads agreed within 0.01 ns on the ``u_acc`` SRAMs and read
0.04 to 0.08 ns shorter after routing on ``u_buf0``, ``u_buf1``, ``u_hist1`` and
``u_hist2``, whose clock pins the routed wire reaches 0.04 to 0.06 ns later than the
estimate.

``flow/kit_vias.tcl`` now sets the LEF's via values with ``set_layer_rc -via``. The tree
hook sources it before the tree is built, and again at its start after the platform's
settings and the wire model, so that the wire settings that the tree builder leaves in
the session (``clock-5``) are given again too.

``clock-7`` and ``clock-8`` ran the flow of this branch with the spares, the reset trees
and the routed hold ECO on the sign-off's parasitics, at four threads from one placement,
with the limit at 2.80 and 2.75 ns. Their readings of the latest ``clk`` register:

=================================================  ============  ============
reading                                            ``clock-7``   ``clock-8``
=================================================  ============  ============
latency limit                                      2.80          2.75
tree stage's session, end of the stage             2.794         2.744
fresh session on the tree stage's database         2.777         2.729
after global routing, placement estimate           2.808         2.753
final database, placement estimate                 2.808         2.754
global routes of that stage, estimate              2.855         --
own report (``make layout-clock-tree``)            2.870         2.861
=================================================  ============  ============

So the tree stage's reading still lies 0.076 and 0.117 ns under the own report (0.081 ns
on ``clock-10``: 2.695 against 2.776 ns), and the 0.05 ns is not met. The gap has three parts:

- The session reads 0.015 to 0.017 ns later than a fresh session. The constraints do not
  cause it (the flow's and the released ones read the same in a fresh session); it was not
  traced.
- The global-route stage adds 0.024 to 0.031 ns on the weight registers (0.006 to
  0.011 ns on the mean), as its repair and legalizing lengthen upper tree nets (the net of
  ``clkbuf_4_0_0_clk`` from 124 to 136 fF on ``clock-7``).
- The rest, 0.06 ns on ``clock-7`` and 0.11 ns on ``clock-8``, lies between the placement
  estimate and the extraction of the same routed database (0.057 ns on the mean of
  ``clock-8``). It builds up stage by stage on the upper ``clk`` tree, where ``buf_16``
  cells drive 0.13 to 0.28 pF, each stage 5 to 20 ps slower after routing at nearly the
  same capacitance, so it is wire resistance that the estimate does not see.

The estimate on the global routes of ``clock-7`` (LEF vias) put the latest register at
2.855 ns, 0.015 ns under the own report, and read the slew of the long leaf below (0.357
against 0.342 ns). A clock reading after global routing, with tree cells taken back up in
size where a branch ends over the limit, is the fix that this points to. It is not written.

SRAM leads, tree stage's session against the own report: ``clock-10`` within -0.036 to
+0.034 ns, all 0.94 to 1.08 ns in the own report; ``clock-8`` within -0.050 to +0.038 ns, all 0.95 to 1.08 ns in the own report; ``clock-7`` within 0.04 ns except
``u_buf0`` and ``u_buf1`` (-0.063 and -0.069 ns), all 0.95 to 1.08 ns.

Clock slew at the typical corner
--------------------------------

The sign-off limits the slew at register clock pins to 150 ps at the typical corner. The
downsizing's ``CLOCK_POWER_MAX_SLEW`` (0.20 ns) is read at the slow corner on estimates.
On the sign-off's parasitics of ``clock-7`` the typical slew of the 11,324 ``clk`` sink
pins is 0.56 to 0.78 of the slow one (median 0.647); the ratio is highest where the wire
sets the slew. 150 ps at the typical corner is thus 0.19 to 0.27 ns at the slow corner
(0.23 ns at the median), and 0.20 ns on the slow estimate keeps the typical slew under
150 ps wherever the routed net reads as estimated.

``clock-7`` failed the sign-off's clock check on five pins of one leaf::

    fail slew/func/typ_1p20V_25C: 297.5 ps (at most 150), u_pipe.u_update_wide.g_slice[7].u_slice.step[13]$_DFFE_PP0P_/CLK; 5 of 11199 pins over

``clkbuf_leaf_0__001691_`` (``inv_8``) drives ``step[8]`` to ``step[13]`` of that slice.
Global placement put ``step[12]`` and ``step[13]`` at y = 2,260 um, 500 um from the other
four (y = 1,750 um), as it did in ``route-20`` and ``clock-4``. The net reads 0.127 pF on
the placement estimate and 0.255 pF routed, and 0.342 ns of slow slew at ``step[13]``.
The same two registers end the worst setup paths: ``base[1]`` to ``updated[25]`` of the
slice at +0.297 ns in ``clock-7``, and ``u_acc2.dout[54]`` to ``step[12]/D`` at
-0.108 ns in ``clock-8`` before the routed ECO, through a 91 fF wire from
``rebuffer12169`` to ``step[12]``. In ``clock-8`` the same leaf drove the same six
registers and the clock check passed (118.5 ps at the worst pin of the tree), with the
driver in the same place, so whether the leaf fails depends on how its net is routed.

The latency limit and its price
-------------------------------

Since the limit is judged on the tree stage's reading, it has to leave the measured gap
below the 2.85 ns bar: up to 0.117 ns (``clock-8``), so 2.70 ns keeps 0.03 ns at the
largest gap. ``clock-10`` read 2.776 ns, 0.074 ns under the bar. ``clock-9``
is the tree stage of ``clock-7`` without a limit, and ``clock-10`` the full flow at
2.70 ns. Each price is read on the tree stage's database in a fresh session: setup at the
worst register data pin at the slow corner, power at the typical corner with the workload
activity of ``clock-4``'s sign-off on estimated wires (only the differences count, see
above).

============  =======  ==========  =========  ========  ========  ========  ========
run           limit    latest in   cells one  clock     total     diff      setup at
              ns       session ns  size down  group mW  mW        mW        regs ns
============  =======  ==========  =========  ========  ========  ========  ========
``clock-9``   none     2.862       1,901      16.884    76.407    0         +0.608
``clock-7``   2.80     2.794       1,899      16.921    76.426    +0.019    +0.505
``clock-8``   2.75     2.744       1,898      16.910    76.487    +0.080    +0.466
``clock-10``  2.70     2.695       1,894      16.941    76.542    +0.135    +0.607
============  =======  ==========  =========  ========  ========  ========  ========

The limit binds at the top of the tree: without it only two more cells go down, yet every
register reads 0.068 ns later (mean 2.488 against 2.420 ns). Its price in power at the
tree stage is small and grows as it tightens, 0.02 mW at 2.80 ns to 0.14 mW at 2.70 ns.
Setup at the tree stage shows no price in order (+0.466 to +0.608 ns, +0.607 ns at
2.70 ns), so there it follows the tree stage's repair, not the limit. In the sign-off the
weighted sum's factor to product paths read +0.347 ns on ``clock-7``, +0.244 ns on
``clock-8`` and +0.331 ns on ``clock-10``, besides the slice's far registers (+0.286 ns on
``clock-10``), against +0.451 ns on ``clock-4``.

The recovery that would pay for the limit is the power recovery after global routing
(``POWER_RECOVERY_SETUP_MARGIN_NS``), whose step from 0.45 to 0.40 ns took 0.33 mW off
``clock-4``. On these layouts it has no setup left to spend: the factor paths and the
slice's two far registers have to be mended first.

On the routed layouts
---------------------

Sign-off figures are ``signoff run signoff/lensel_ldp.toml -j 4 --only
clocks,slack,electrical,power`` on each final DEF, power being the workload run less the
SRAMs. The own report reads the LEF's vias in all three runs.

=============================================  =====================  =====================  =====================  ==============
figure                                         ``clock-7``            ``clock-8``            ``clock-10``           bar
=============================================  =====================  =====================  =====================  ==============
latency limit                                  2.80 ns                2.75 ns                2.70 ns
tree stage's reading of the latest register    2.794 ns               2.744 ns               2.695 ns
latest ``clk`` register, own report            2.870 ns               2.861 ns               2.776 ns               2.85 ns
port skew on ``clk``, sign-off                 0.376 ns               0.310 ns               0.291 ns               0.40 ns
  register                                     ``cfg_weight[203]``    ``cfg_weight[428]``    ``cfg_weight[187]``
  its arrival: tree stage, own, sign-off       2.751, 2.827, 2.803    2.669, 2.786, 2.746    2.690, 2.759, 2.730
SRAM clock leads, own report                   0.951 to 1.080 ns      0.951 to 1.080 ns      0.936 to 1.076 ns      0.8 to 1.1 ns
clock slew at the typical corner, sign-off     297.5 ps (5 pins)      118.5 ps               111.9 ps               150 ps
full-load standard-cell power                  69.34 mW               69.69 mW               69.65 mW               68.95 mW
  clock group                                  16.69 mW               16.71 mW               16.73 mW
  sequential group                             37.02 mW               37.71 mW               37.62 mW
  combinational group                          15.64 mW               15.27 mW               15.30 mW
setup, ``func``, slow corner, sign-off         +0.297 ns              -0.108 ns              +0.286 ns              +0.30 ns
hold, worst of both modes and corners          +0.088 ns              +0.089 ns              +0.088 ns              +0.05 ns
=============================================  =====================  =====================  =====================  ==============

``clock-7`` failed the clock check on the leaf above; ``clock-8`` failed setup on
``step[12]`` and passed the clock check; every other check of the four passed on both
(the electrical check also on slew, capacitance and fanout). ``clock-10`` passed all four,
but its setup (+0.286 ns, ``u_acc2.dout[54]`` to ``step[13]``) and its power miss the
release bars.

The power is over the bar on all three. Against ``clock-4`` (68.33 mW) the clock group
rose by 0.8 mW, which is the spare clock gates on the ungated clock and the reset trees in
these runs, not the limit (see its price above). The sequential group differs by 0.7 mW
between ``clock-7`` and ``clock-8``, where the tree stage read 0.05 mW, so that part
comes after the tree, as in ``clock-3``. These runs were made before the spare clock gates
were grouped behind head gates (*Spare cells in the base layers*).

What failed or went unchecked
-----------------------------

- A detour of one clock net after the tree stage can add 0.4 ns to a branch (``clock-6``),
  and neither the tree stage nor the repair after global routing looks at the clock. A
  clock reading on the global routes, with the tree cells above a late branch taken back up
  in size, would catch it before detailed routing. It is not written.

- Hold: the sign-off read +0.004 ns (``clock-3``) and +0.018 ns (``clock-4``) at the fast
  corner on SRAM input paths from ``u_pipe.u_window.hist_din`` to ``u_hist2`` (``route-20``:
  +0.042 ns on the same kind of path), where the flow's extraction after the routed ECO read
  +0.088 ns. Both miss the release bar of +0.05 ns. The SRAM clock lead of ``u_hist2`` is
  the same as in ``route-20`` (0.959 ns, 0.872 ns over the earliest register), so this is
  the routed ECO's reading of the data path, which the hold ECO on the sign-off's
  parasitics takes up.
- The tree stage's reading, now with the LEF's vias and the wire settings given again,
  still lies 0.076 ns (``clock-7``), 0.117 ns (``clock-8``) and 0.081 ns (``clock-10``)
  under the own report, not within 0.05 ns. The SRAM leads agree within 0.05 ns on
  ``clock-8`` and ``clock-10``, not on ``clock-7``. Most of it is wire resistance on the upper ``clk`` tree that the
  placement estimate does not see; a reading on the global routes came within 0.015 ns.
  The limit allows for the gap as measured, which varies by 0.04 ns between runs.
- A far pair of registers (``g_slice[7].step[12]`` and ``[13]``) stretches one leaf and
  two data nets over 500 um. It failed the clock slew in ``clock-7`` and setup in
  ``clock-8``, and sets setup at +0.286 ns in ``clock-10``. Placement was not changed here.
- Power is over the 68.95 mW bar in ``clock-7``, ``clock-8`` and ``clock-10`` (69.34 to
  69.69 mW), and no recovery was run for it.
- The session reads 0.015 ns later than a fresh session on its own database; not traced.
- The tree-stage power estimate reads the sequential group 8 mW below the sign-off's power
  check and was used for differences only.
- Not run on ``clock-3`` and ``clock-4``: the full sign-off, DRC, LVS, IR drop, equivalence
  and the simulator's gate-level runs. The changes add and remove tree buffers, resize tree
  cells and let the power recovery resize more logic cells.
- The spares are not in ``clock-1`` to ``clock-6``. ``clock-7`` to ``clock-10`` have them,
  with each spare clock gate on the ungated clock.
- Not run on ``clock-7`` to ``clock-10``: the full sign-off, DRC, LVS, IR drop, equivalence,
  the gate-level runs, ``make hold-buffers`` and ``make spares``.
- The databases of ``clock-4`` were removed from the build folder after the readings above,
  to free disk space, so its rows cannot be read again without rebuilding it.

Reproducing
-----------

The settings are the defaults in ``flow/config.mk``, so ``make gds LAYOUT_THREADS=4
SIGNOFF_JOBS=4`` builds ``clock-10``. ``clock-7`` and ``clock-8`` set
``CLOCK_POWER_MAX_LATENCY`` to 2.80 and 2.75 on make's command line, and ``clock-9`` is
``make cts`` with 3.5 from the same placement. ``clock-4`` was built by the flow before the
LEF's vias, and ``clock-2`` and ``clock-3`` set ``CLOCK_POWER_MAX_LATENCY`` (2.80, 2.75) and
``clock-3`` also ``POWER_RECOVERY_SETUP_MARGIN_NS=0.45`` in the environment. The figures
come from the ``Clock reading`` lines of the tree stage's log, ``make layout-clock-tree``,
``make hold-buffers`` and::

    signoff run signoff/lensel_ldp.toml -j 4 --only clocks,slack,electrical --out build/signoff/clk_4
    signoff run signoff/lensel_ldp.toml -j 4 --only clocks,slack,electrical,power \
      -D layout_def=$PWD/build/flow/final.def --out build/signoff/clk_10
    signoff run signoff/lensel_ldp.toml -j 4 --only power -D power_run=test=workload \
      -D power_from=workload_from_ns -D power_to=workload_to_ns --out build/signoff/power_4

The fresh-session readings and the tree-stage power estimate were made with scratch scripts
in the build folder (arrival of every ``clk`` register pin, and ``report_power`` with the
sign-off's activity file), which are not kept. The later ones write the estimate as SPEF
(``estimate_parasitics -placement -spef_file``) and read it with
``flow/report_clock_tree.tcl``, so that they count the same pins as the own report, and
set the vias with ``set_layer_rc -via`` as ``flow/kit_vias.tcl`` does.

Power against the latency bar (release 1.2)
-------------------------------------------

``integ-11`` (``integ-10`` built again, *Runs*) drew 69.21 mW at full load against the
target of 68.95 mW. The sign-off's instance table of its power check, grouped by us:

==============================================  ======  ========
group                                           cells   mW
==============================================  ======  ========
flops                                           11,199  37.358
other logic (repair, datapath)                  60,351  15.234
clock tree cells (``clkbuf*``)                  4,976   13.246
clock gates of the design                       1,380   3.250
hold-repair cells                               668     0.036
spare clock gates                               109     0.030
spare flops                                     218     0.018
weight launch delay cells                       2       0.014
==============================================  ======  ========

Against ``route-20`` (release 1.1, its own table) the tree drew 0.59 mW more (12.66 mW with
the weight launch delay cells), in more ``sg13g2_buf_8`` (427 against 387) and more small
inverters, while flops and logic stood within 0.23 mW. The spares cost 0.05 mW in their own
cells; the spare gates of a group hang behind one head gate, whose ``GCLK`` is shut in
``func``. The gated tree of the correlator lanes (``u_pipe.u_lane_gate``, 481 cells) drew
4.02 mW, that of the update gate 2.77 mW and the ungated ``clk`` tree 2.79 mW, and its
``sg13g2_buf_8`` cells drew 14 uW each, 6.6 uW of it internal. The tree stage's power
estimate (the sign-off's activity file, typical Liberty, wires estimated from the placement,
read in a session of our own) gave 69.07 mW for ``integ-11``'s tree stage, within 0.14 mW
of the sign-off's figure on the routed layout, so tree changes can be judged there.

Runs from the placement of ``integ-11``, each a full flow to GDS at eight threads with the
routed ECO, read with ``signoff run ... --only power,clocks,slack`` (``electrical`` too on
``integ-12`` and ``integ-13``), ``make layout-clock-tree`` and ``make hold-buffers``:

========  =============================================  =====  ======  ======  =====  ======  ==========  ===============================
run       change from ``integ-11``                       mW     setup   hold    port   latest  functional  checks
                                                                ns      ns      skew   ns      hold cells
========  =============================================  =====  ======  ======  =====  ======  ==========  ===============================
integ-11  none (``integ-10`` rebuilt)                    69.21  +0.402  +0.087  0.185  2.704   528         passed
power-20  latency limit 2.78 ns                          68.97  +0.356  +0.053  --     2.813   538         ECO stopped first (port buffer)
power-21  double spacing on every clock net              69.34  +0.357  +0.072  --     2.996   563         ECO stopped (port budgets)
power-22  double spacing on the trunk nets               --     +0.404  +0.072  --     --      --          power not read
power-23  power recovery margin 0.20 ns, ECO keep 0.092  69.22  +0.348  +0.080  0.185  2.702   394         passed
weight-6  weight launch delay below each write gate      --     --      +0.063  --     3.174   572         latest over, stopped
clock-11  two more downsizing passes, tree stage only    -0.40  --      --      --     --      --          estimate only
integ-12  three passes and the ECO changes               68.84  +0.372  +0.066  0.250  2.858   321         clocks failed (clock slew)
integ-13  ``integ-12`` with weight capture kept          68.93  +0.356  +0.054  0.270  2.806   166         passed
========  =============================================  =====  ======  ======  =====  ======  ==========  ===============================

- ``power-20`` raised the downsizing's latency limit to 2.78 ns. The pass took the same 1,919
  cells one size down as at 2.70 ns: the limit binds on few branches, and the tree drew
  0.035 mW less. The other 0.2 mW came from flops and logic after the repairs, where runs
  this close differ by that much. The latest register rose to 2.813 ns.
- ``power-21`` gave every clock net the tree builder's double-spacing rule before global
  routing. The tree drew 0.16 mW less, the flops 0.17 mW more, and the trunk net
  ``clknet_2_0_0_clk`` was routed 2,257 um against 1,314 um, which put a quarter of the
  registers at up to 2.996 ns. ``power-22`` (trunk nets only) finished its ECO; its power and
  tree were not read, since the rule saved no more than 0.16 mW in ``power-21``. Neither is kept.
- ``power-23`` lowered the power recovery after global routing to 0.20 ns of setup margin.
  It took 1,851 cells down against 1,802 and saved nothing measurable (69.22 mW); setup fell
  to +0.348 ns. Not kept.
- ``weight-6`` moved the weight launch delay from the write gates' clock inputs to their
  outputs, one chain a gate, where it switches only while weights are written. It needed
  119 cells against 2, and the downsizing moved 1,864 cells against 1,919, because the
  delayed registers reached the latency limit. A trunk net was routed far round (0.502 pF
  on ``clknet_2_0_0_clk`` against 0.263 pF), so the latest register read 3.174 ns. Not kept.
- ``clock-11`` ran the downsizing pass twice more on ``integ-11``'s finished tree stage: 230
  and 88 more cells went one size down within the same limits, and the tree stage's estimate
  fell by 0.40 mW (16.97 to 16.57 mW in the clock group).
- ``integ-12`` puts that into the flow: the pass repeats, each time one size down where the
  slew (0.20 ns), step delay (0.04 ns), latency (2.70 ns, 2.62 ns for the weight launch
  registers) and SRAM lead limits still hold, up to three passes (``CLOCK_POWER_PASSES``).
  Passes 2 and 3 took 193 and 78 cells. The tree drew 0.34 mW less than ``integ-11``, but the
  weight registers' branches were taken down too, the weight load's worst hold at the tree
  stage fell from +0.009 to -0.036 ns, and 321 functional hold cells stood. One leaf net was
  detoured by the router (*Routed hold ECO on the sign-off's parasitics*), which failed the
  sign-off's clock slew check.
- ``integ-13`` keeps every tree cell whose registers all capture the weight load at its
  size. Those branches switch only while the weights load, so they cost no power at full
  load, and the weight load kept its hold: 119 functional cells besides the SRAM inputs
  (276 on ``integ-12``). It meets every bar of release 1.2: 68.93 mW, setup +0.356 ns, hold
  +0.054 ns, latest register 2.806 ns, port skew 0.270 ns, SRAM leads in the window.

What the latency limit costs: at the tree stage of ``integ-11`` the limit of 2.70 ns against
2.78 ns changed no cell count and 0.035 mW of tree power on the routed layout
(``power-20``); the power in the tree came from the single pass, not from the limit. The
passes pay for the 1.2 tree's extra cells: ``integ-13`` reads 68.93 mW, 0.02 mW under the
target. That margin is thin: runs this close have differed by 0.2 mW in flops and logic
alone.
