First full pass of the portrait derivative
==========================================

Arrangement B (*Floorplan trial of the portrait derivative*) was taken through the whole flow
with spare modules, on the frozen outline (core 2,239.20 x 2,585.52 um): placement, the
tree, routing, the routed ECO on the sign-off's extraction and the GDS, with release 2.0's
netlist and every setting of release 2.0 but the outline, SRAM slots, pins and grid
(``make portrait-gds``, 8 threads). Then ``make portrait-signoff`` ran the sign-off on
``signoff/lensel_ldp_portrait.toml`` in both modes at all corners and every own check.

Two passes
----------

``portrait-1`` had the west and east pins in the south band, the only part of those edges
that columns 0 and 3 leave free. ``clk`` came out 184 um above the core's south-west corner,
and the tree reached the registers at the top of strip E from there: at the end of the tree
stage the latest ``clk`` register read 2.875 ns (mean 2.785 ns), over the 2.85 ns bar before
routing adds its 0.1 ns. We stopped it after its GDS and moved the stream pins to the whole
west and east edges; they reach their strips over Metal5 above the turned SRAMs.
``portrait-2`` placed ``clk`` 310 um up the west edge and its tree was 0.3 ns shorter. The
pin placer put the sample data pins beside the stream input in the south-west corner
(``s_axis_tdata[0:11]`` 31 to 165 um up, ``s_axis_tvalid`` 210 um, ``rst_n`` 566 um,
``s_axis_tready`` 1,222 um, the four unread data bits at the top), the result stream beside
the result FIFO in the south-east corner (31 to 58 um up), the AHB-Lite pins above the west
end of strip E, and the test ports along the south edge.

==============================  ====================  ====================
figure                          ``portrait-1``        ``portrait-2``
==============================  ====================  ====================
``clk`` pin, y                  184.4 um              309.5 um
latest ``clk`` register, tree   2.875 ns              2.631 ns
mean ``clk`` register, tree     2.785 ns              2.475 ns
router violations by iteration  3,037 to 0            2,923 to 0
routed ECO, setup / hold        +0.356 / +0.066 ns    +0.421 / +0.073 ns
==============================  ====================  ====================

The tree-stage figures are the tree hook's readings (``4_1_cts.log``); setup and hold are the
sign-off's slack after the routed ECO's last round. ``portrait-2`` is the first full pass.

Sign-off of portrait-2
----------------------

``signoff-portrait`` (``signoff run signoff/lensel_ldp_portrait.toml``, 93 minutes with the
own checks) passed 30 checks and failed one::

    SIGNOFF FAIL lensel_ldp_portrait (not signed off): 30 passed; failed: record;
      not applicable: frozen, rebuilt, levels

``record`` failed because ``runs/signoff.csv`` had no row for the derivative yet ("run once
with --record, and commit it"). Every own check of ``make signoff`` passed on the same
layout: the timing bars, the floorplan check, the clock tree report, no TopMetal2, scan
shift, the four-state checks on the RTL, synthesized and routed netlists, clock gating, the
read-to-write bound, power by run and its ratios, spares, hold-repair cells and the
equivalence of the routed netlist. The spare check first stopped ("cannot check:
'SPARE_LOGIC'"), since it read the derivative's settings without the included file, as the
landing run also showed; it now reads them as make does, and passed on the same layout.
Both checks now ask make itself for the settings, and the floorplan scripts that the two
layouts repeated share one file of procedures, with both final DEFs unchanged (*Layout
settings from make, the frozen outline and the shared floorplan procedures*, which also lists
what stays repeated).

=====================================  ============================  ==========================  ==========================
target                                 limit                         2.0 (``signoff-2.0``)       portrait (``signoff-portrait``)
=====================================  ============================  ==========================  ==========================
setup, func, slow corner, OCV          at least +0.30 ns             +0.380 ns                   +0.421 ns
hold, both modes, both corners         at least +0.05 ns             +0.065 ns                   +0.073 ns
scan shift, setup                      met                           +2.059 ns                   +2.529 ns
clock insertion delay, slow corner     at most 3.0 ns                2.758 ns                    2.735 ns
latest ``clk`` register                at most 2.85 ns               2.758 ns                    2.735 ns
port skew on ``clk``                   at most 0.40 ns               0.163 ns                    0.182 ns
SRAM clock lead, mean                  1.0 to 1.3 ns                 1.074 to 1.297 ns           1.046 to 1.247 ns
energy per cycle at full load          at most 775 pJ                762.9 pJ (95.36 mW)         747.7 pJ (93.46 mW)
idle, half rate, share of full load    at most 15%, 65%              5.9%, 48.7%                 5.6%, 48.5%
flops behind clock gates               at least 90%                  98.6%                       98.6%
static IR drop                         at most 1.5% (derivative)     0.05%                       0.03%
hold-repair cells, functional / all    at most 300 / 700             98 / 223                    19 / 74
spare cells                            1% to 3% of the cell area     106 modules, 2.28%          121 modules, 2.61%
die, area, aspect                      width at most 2,300 um        2,533.92 um wide            2,299.68 x 2,646.00 um,
                                                                                                 6.085 mm2, 1.151
DRC, LVS, antennas, router markers     none                          none                        none
line and branch coverage               at least 90%                  99.7%, 99.8%                99.7%, 99.8%
mutants caught (all, control)          at least 85%, 70%             90%, 75%                    90%, 75%
=====================================  ============================  ==========================  ==========================

The clock figures are the own clock tree report's at the slow corner, the idle and half-rate
shares the sign-off's power check run once for each bench run (``make power-ratios``), and
the hold-repair cells ``make hold-buffers``. The flow's utilization after routing is 82.3%
(cells 1.596 mm2 with the tree, repair and spares, decap and fill aside); 42,426 decap cells
(0.419 mm2) fill the strips, against 23,520 in release 2.0, whose channels stay free.

Worst paths
-----------

``make portrait-worst-paths`` (the flow's own timing of the final database, one session a
mode and corner)::

    worst setup paths, slow corner
       slack ns  mode        class                start -> end
        +0.4050  func        SRAM read            u_hist2.u_macro -> u_hist2.dout[7]$_DFFE_PP0P_/D
        +0.4070  func        SRAM read            u_hist2.u_macro -> u_hist2.dout[6]$_DFFE_PP0P_/D
        +0.4270  func        SRAM read            u_hist2.u_macro -> u_hist2.dout[3]$_DFFE_PP0P_/D
        +0.4280  func        SRAM read            u_hist2.u_macro -> u_hist2.dout[5]$_DFFE_PP0P_/D
        +0.4290  func        SRAM read            u_hist2.u_macro -> u_hist2.dout[2]$_DFFE_PP0P_/D
    worst hold paths, fast corner
       slack ns  mode        class                start -> end
        +0.0640  shift       scan shift           u_pipe.u_update_wide.g_slice[3].u_slice.base[15]$_DFFE_PP0P_ -> spare_s2_39_flop0/SCD
        +0.0650  shift       scan shift           u_pipe.u_update_wide.g_slice[10].u_slice.half0[22]$_DFFE_PP0P_ -> spare_s2_44_flop0/SCD
        +0.0650  shift       scan shift           u_pipe.u_bundle.upd_fields[714]$_DFFE_PP0P_ -> spare_s2_46_flop0/SCD
        +0.0670  shift       scan shift           spare_s3_15_flop0 -> u_pipe.u_link.beat_q[5][1][4]$_DFF_PP0_/SCD
        +0.0690  shift       scan shift           spare_s2_15_flop1 -> u_flux.u_sum.partial[312]$_DFFE_PP0P_/SCD

- Setup. Every one of the worst is a read of ``u_hist2``, whose clock lead is the smallest
  (1.046 ns, against 1.2 ns or more at most accumulator SRAMs). The tree hook left it at
  1.091 ns with one delay cell, just over its floor of 1.08 ns, and routing took 0.045 ns
  off. To gain, we would give the hook a higher floor for the window's SRAMs (about 1.15 ns)
  and read the latest register again, since it sits 0.115 ns under its bar.
- Hold. All five are scan shift paths into or out of spare flops, where the stitch joins a
  spare module to its neighbours. The routed ECO's floor holds them at +0.064 ns, with
  +0.014 ns to spare over the bar. More margin would come from a hold margin of 0.08 ns in
  the routed ECO on shift paths alone.

Landing checks with both layouts
--------------------------------

``.ci/run`` on a fresh clone of commit 60a9eda with an empty HOME, on the 15 cores of the
project's machine (``landing-2``): 17 of 17 steps passed in 994 s. The layout lanes took
release 2.0 to GDS in 605 s and the derivative in 693 s, side by side with the bench lane
(418 s for the bench, mutants and coverage). Release 2.0's final DEF came out
``b331ecbc...`` as released, and the derivative's ``dfd06ea8...``, the same as
``portrait-2``'s. The run before it (``landing-1``, commit e0135e6, 1,042 s) failed one step,
the derivative's spare check, on the settings reader that is now fixed. At the end of the
job, ``landing-3`` on a fresh clone of commit 1f4b1dc passed 17 of 17 steps in 984 s, with
the same two final DEFs.

What failed or went unchecked
-----------------------------

- ``record`` failed on the first sign-off, since the derivative had no recorded figures.
  ``record-portrait`` (``signoff run signoff/lensel_ldp_portrait.toml --record`` on the same
  layout, 52 minutes) then gave ``SIGNOFF PASS lensel_ldp_portrait: 30 passed; not
  applicable: frozen, rebuilt, levels, record`` with the same figures, and its 23 rows are in
  ``runs/signoff.csv``.
- The spare check failed once on reading the settings (above), before the fix.
- ``portrait-1`` was not signed off.
- The grid draws no Metal5 straps, while the plan names Metal5 and TopMetal1 straps. Over the
  turned SRAMs the Metal4 supply stripes run east to west, as Metal5 does, and the TopMetal1
  straps reach them through stacked vias; over the strips release 2.0 has no Metal5 straps
  either. Straps laid along the SRAMs' stripes are the change we would make; the drop is
  0.03% without them.
- The hand-off views and integration notes of the derivative are not made yet.
- The outline's width, height and area are not yet in the locked limits (review item D2).
