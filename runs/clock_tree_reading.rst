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
- The limit (``CLOCK_POWER_MAX_LATENCY``) is 2.75 ns. In the tree stage's session that is
  about 2.78 ns in a fresh session and in the own report, 2.82 ns in the sign-off's clock
  check, and leaves 0.06 ns under the 2.85 ns bar.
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
- The limit is still judged on the tree stage's own reading, which lies 0.07 ns under the
  sign-off's clock check on ``clock-3`` (2.752 against 2.822 ns), not within 0.05 ns. A
  fresh session on the same database (2.784 ns) and the own report (2.787 ns) lie within
  0.04 ns of it. The 2.75 ns allows for the difference as measured on ``route-20`` and
  ``clock-3``. Giving the wire settings again in the hook (``clock-5``) closes it, but is
  not confirmed on a routed layout.
- The tree-stage power estimate reads the sequential group 8 mW below the sign-off's power
  check and was used for differences only.
- Not run on ``clock-3`` and ``clock-4``: the full sign-off, DRC, LVS, IR drop, equivalence
  and the simulator's gate-level runs. The changes add and remove tree buffers, resize tree
  cells and let the power recovery resize more logic cells.
- The spares are not in these runs. Their clock gates on ``clk`` will load the tree's
  leaves, and the latency limit and the port skew should be read again with them.

Reproducing
-----------

The settings are the defaults in ``flow/config.mk``, so ``make gds LAYOUT_THREADS=4`` builds
``clock-4``. ``clock-2`` and ``clock-3`` set ``CLOCK_POWER_MAX_LATENCY`` (2.80, 2.75) and
``clock-3`` also ``POWER_RECOVERY_SETUP_MARGIN_NS=0.45`` in the environment. The figures
come from the ``Clock reading`` lines of the tree stage's log, ``make layout-clock-tree``,
``make hold-buffers`` and::

    signoff run signoff/lensel_ldp.toml -j 4 --only clocks,slack,electrical --out build/signoff/clk_4
    signoff run signoff/lensel_ldp.toml -j 4 --only power -D power_run=test=workload \
      -D power_from=workload_from_ns -D power_to=workload_to_ns --out build/signoff/power_4

The fresh-session readings and the tree-stage power estimate were made with scratch scripts
in the build folder (arrival of every ``clk`` register pin, and ``report_power`` with the
sign-off's activity file), which are not kept.
