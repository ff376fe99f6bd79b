Runs
====

One row for each run that decided something. Setup is the worst slack in ``func`` at the
slow corner, hold the worst at either corner, overflow that of the trial or flow global
route in tracks, DRC the router's markers, area the flow's design area with the SRAMs
(3.167 mm2 of it). Figures in brackets give the SRAM clocks their planned lead before the
tree exists. Runs up to ``route-5`` time routed stages without extracted wires, which
``route_hold_extraction.rst`` found and corrected.

=============  =================  ==============  ================  ==============  ================  ================  ============  ===  ===========  ============================
run            netlist            stage reached   setup ns          setup TNS ns    hold ns           hold TNS ns       overflow      DRC  area mm2     record
=============  =================  ==============  ================  ==============  ================  ================  ============  ===  ===========  ============================
trials         N_LAGS 8 to 30     synthesis       --                --              --                --                --            --   --           synthesis_trials.rst
place-2 to -6  first              placement       --                --              --                --                6,908 to 665  --   --           place_gap_congestion.rst
place-7        second             placement       -0.769 (+0.181)   -104.58 (0)     -0.640 (+0.108)   not recorded      969           --   4.577        flow_second_netlist.rst
cts-1 to -8    second             clock tree      met               0               +0.076            0                 --            --   4.605        cts_sram_clock_lead.rst
route-2        second             detailed route  +0.714            0               -0.353 (no RC)    -88.20 (no RC)    620           0    4.610        flow_second_netlist.rst
place-8        third (N_LAGS 30)  placement       -0.962 (-0.012)   -99.10 (-0.01)  -0.629 (+0.085)   not recorded (0)  303           --   4.634        flow_third_netlist.rst
cts-10         third              clock tree      +0.275            0               +0.100            0                 --            --   4.662        flow_third_netlist.rst
route-5        third              detailed route  +0.351            0               +0.071            0                 164           0    4.677        route_hold_extraction.rst
route-6        third              detailed route  +0.811            0               -0.011 (fast)     not recorded      3,728         0    4.610        route_hold_extraction.rst
route-7 to -9  third              ECO, GDS        +0.376            0               +0.013 to +0.044  0                 3,569         0    4.617        route_finish_grid_checks.rst
gating         fourth (gated)     synthesis       +0.24 (estimate)  not recorded    --                --                --            --   --           clock_gating.rst
route-10, -12  fourth             ECO, GDS        +0.204            0               +0.084            0                 733           0    4.620        route_finish_grid_checks.rst
signoff-full   fourth, route-12   full sign-off   +0.204            0               +0.084            0                 --            0    5.833 (die)  this file
route-13       fourth             ECO, GDS        +0.419 (flow)     0               +0.092 (flow)     0                 --            0    --           hold_buffers.rst
route-14       fourth             ECO, GDS        +0.474            0               +0.102            0                 --            0    --           hold_buffers.rst
signoff-14     fourth, route-14   full sign-off   +0.474            0               +0.102            0                 --            0    5.833 (die)  this file
decap-1        fourth             ECO, GDS        +0.606 (flow)     0               +0.085 (flow)     0                 --            0    --           decoupling.rst
decap-6        fourth             ECO, GDS        +0.475            0               +0.102            0                 --            0    --           decoupling.rst
power-1 to 19  fourth             ECO, GDS        +0.072 to +0.712  0               +0.072 to +0.121  0                 --            --   --           power_recovery.rst
power-18       fourth             ECO, GDS        +0.510            0               +0.104            0                 --            0    4.614        power_recovery.rst
eco-1 to 8     fourth             ECO, GDS        +0.570 (flow)     0               +0.078 (flow)     0                 --            0    --           routed_eco.rst
weight-1 to 5  fourth             ECO, GDS        +0.864 (flow)     0               +0.094 (flow)     0                 --            0    --           weight_clock.rst
route-15       fourth             ECO, GDS        +0.863 (flow)     0               +0.076 (flow)     0                 --            0    --           this file
flops-1        fourth             ECO, GDS        +0.500 (flow)     0               +0.075 (flow)     0                 --            0    --           this file
route-16       fourth             ECO, GDS        +0.496 (flow)     0               +0.077 (flow)     0                 --            0    --           this file
route-17       fourth             ECO, GDS        +0.056 (flow)     0               +0.076 (flow)     0                 --            0    --           this file
route-18       fourth             ECO, GDS        +0.701 (flow)     0               +0.075 (flow)     0                 --            0    --           this file
route-19       fourth             ECO, GDS        +0.759 (flow)     0               +0.067 (flow)     0                 --            0    --           this file
route-20       fourth             ECO, GDS        +0.590 (flow)     0               +0.074 (flow)     0                 --            0    --           this file
route-21       fourth             ECO, GDS        +0.911 (flow)     0               +0.076 (flow)     0                 --            0    --           this file
signoff-20     fourth, route-20   full sign-off   +0.563            0               +0.031            0                 --            0    5.833 (die)  this file
release-1.1    fourth, route-20   full sign-off   +0.563            0               +0.031            0                 --            0    5.833 (die)  this file
clock-1        fourth             clock tree      +0.264 (regs)     --              +0.085 (flow)     0                 --            --   --           clock_tree_reading.rst
clock-2        fourth             clock tree      +0.236 (regs)     --              +0.098 (flow)     0                 --            --   --           clock_tree_reading.rst
clock-3        fourth             ECO, GDS        +0.435            0               +0.004            0                 --            0    --           clock_tree_reading.rst
clock-4        fourth             ECO, GDS        +0.451            0               +0.018            0                 --            0    --           clock_tree_reading.rst
clock-5        fourth             clock tree      --                --              +0.098 (flow)     0                 --            --   --           clock_tree_reading.rst
clock-6        fourth             ECO, GDS        not recorded      not recorded    not recorded      not recorded      --            0    --           clock_tree_reading.rst
clock-7        fourth             ECO, GDS        +0.297            0               +0.088            0                 --            0    --           clock_tree_reading.rst
clock-8        fourth             ECO, GDS        -0.108            -0.11           +0.089            0                 --            0    --           clock_tree_reading.rst
clock-9        fourth             clock tree      +0.608 (regs)     --              --                --                --            --   --           clock_tree_reading.rst
clock-10       fourth             ECO, GDS        +0.286            0               +0.088            0                 --            0    --           clock_tree_reading.rst
spares-0       fourth             ECO, GDS        +0.565 (flow)     0               +0.088 (flow)     0                 --            --   --           spares.rst
spares-1       fourth             ECO, GDS        +0.334 (flow)     0               +0.088 (flow)     0                 --            0    --           spares.rst
spares-2       fourth             sign-off part   -0.354            -1.05           +0.027            0                 --            --   --           spares.rst
spares-3       fourth             sign-off part   +0.439            0               -0.012            -0.04             --            0    --           spares.rst
spares-4       fourth             ECO, GDS        +0.511 (flow)     0               +0.089 (flow)     0                 --            --   --           spares.rst
spares-5       fourth             clock tree      --                --              --                --                --            --   --           spares.rst
spares-6       fourth             ECO, GDS        +0.380 (flow)     0               +0.088 (flow)     0                 --            0    --           spares.rst
reset-1        fourth             ECO, GDS        +0.566 (flow)     0               +0.088 (flow)     0                 --            0    4.583        reset_tree.rst
reset-2        fourth             ECO, GDS        +0.517 (flow)     0               +0.088 (flow)     0                 --            0    4.591        reset_tree.rst
reset-3        fourth             ECO, GDS        +0.498            0               +0.055            0                 --            0    4.583        reset_tree.rst
reset-4        fourth             ECO, GDS        +0.289            0               +0.028            0                 --            0    4.592        reset_tree.rst
reset-5        fourth             ECO, GDS        +0.509            0               +0.024            0                 --            0    4.586        reset_tree.rst
hold-1         fourth, route-20   ECO, GDS        +0.563            0               +0.072            0                 --            0    --           hold_eco_parasitics.rst
hold-2         fourth, route-20   ECO, GDS        +0.563            0               +0.074            0                 --            0    --           hold_eco_parasitics.rst
hold-3         fourth, route-20   ECO, GDS        +0.563            0               +0.083            0                 --            0    --           hold_eco_parasitics.rst
integ-1 to -9  fourth             ECO, GDS        +0.283 to +0.411  0               +0.000 to +0.087  0                 --            --   --           this file
integ-10       fourth             ECO, GDS        +0.402            0               +0.087            0                 --            0    --           this file
signoff-1.2    fourth, integ-10   full sign-off   +0.402            0               +0.087            0                 --            0    5.833 (die)  this file
=============  =================  ==============  ================  ==============  ================  ================  ============  ===  ===========  ============================

Figures of ``route-7`` onwards in the setup and hold columns are the sign-off's own timing
(capacitance scaled for each corner); earlier ones are the flow's. TNS is summed over the
same mode, corner and wires as the worst slack beside it, and is 0 wherever that slack is
met, also where the record gave only the worst slack. "not recorded" marks a figure that
neither the record nor a kept report gives: the hold TNS of the failing placements and of
``route-6``, and the TNS of the synthesis estimate, which is a single slack. The bracketed
hold TNS of ``place-8`` comes from its kept placement report (``3_place_timing.rpt``). The
``power`` runs give the flow's own timing on extracted wires, except ``power-18``, whose
figures are the sign-off's slack check, as are those of ``reset-3`` to ``reset-5``. The
tree-stage ``clock`` runs give setup at the worst register data pin ("regs"), because the tree
stage leaves clock gate enables short for the repair after global routing, and hold as the
tree stage's repair left it.

Full sign-off of the final layout
---------------------------------

``signoff run signoff/lensel_ldp.toml -j 10`` on ``route-12`` (synthesized netlist of commit
6959e8c's RTL with the gating fix of the synthesis script, final DEF and GDS of 20:57) passed
29 checks and failed one, ``record``, which had no committed ``runs/signoff.csv`` yet. DRC
took 60 minutes of the run's 62. Excerpts::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.051167 % (at most 3), 0.614 mV
    PASS  mutants      2 of 2 items passed
            all 93.333 % (at least 85), 28 of 30 caught
    PASS  coverage     3 of 3 items passed
            lines 98.862 % (at least 90), 782 of 791 covered
    PASS  lvs          10 of 10 items passed
            top/lensel_ldp compared 150402 instances, 94699 nets and 189 ports
    PASS  drc          3 of 3 items passed
            deck ran 862 KLayout rules
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lensel_ldp: run once with --record, and commit it
    SIGNOFF FAIL lensel_ldp (not signed off): 29 passed; failed: record

Recorded run
------------

``signoff run signoff/lensel_ldp.toml -j 8 --record`` on a fresh clone at commit 8dab18a,
whose flow rebuilt the same final database bit for bit, wrote ``runs/signoff.csv`` and
ended::

    PASS  drc          3 of 3 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lensel_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Later commits changed the bench (a weight test in ``clear_during_pass``) and documents only.
``signoff run --only lock,design,bench,gatesim,coverage,mutants`` on the final commit passed
all six checks (28 of 30 mutants, 16 of 20 control mutants, 98.9% of lines, 99.2% of
branches).

The equivalence check of the layout against the RTL rests partly on random simulation: 934
of 37,102 compare points (the flux unit's multiplier products) were not proved and passed
20,000 random cycles. The synthesized and routed netlists are proved equal to the RTL by our
own equivalence step (``make equiv``, ``make equiv-layout``), exit 0.

The landing script, run on a fresh clone with the sign-off limits beside it, passed all ten
steps in about 11 minutes, and its final DEF and database were identical to those above.

Full sign-off of route-14
-------------------------

``route-13`` ordered the scan chains by clock arrival after the tree and put a diode at each
read input. Its routed netlist failed the equivalence check (one SRAM data pin moved to a
new chain end), so it was not signed off (*Hold buffers by class*). ``route-14`` is the same
run with that fix, from commit 51c9c5a. ``signoff run signoff/lensel_ldp.toml -j 10
--record`` on a clone at that commit (``signoff-14``) took 65 minutes, DRC 62 of them, and
wrote ``runs/signoff.csv`` (commit 839c2ff). Excerpts::

    PASS  slack        42 of 42 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 426 s
    PASS  ir           2 of 2 items passed, 1032 s
    PASS  mutants      2 of 2 items passed, 1065 s
    PASS  lvs          10 of 10 items passed, 1118 s
    PASS  rtl          7 of 7 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 3915 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lensel_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check again rests 933 of 37,102 compare points (the weighted sum's multiplier
products) on 20,000 random cycles; our own equivalence step proves the routed netlist equal
to the RTL (``make equiv-layout``, exit 0).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` on a fresh clone at commit 839c2ff
(``release-1.0``) rebuilt the netlist and the layout, whose final DEF was the same as that
of ``route-14``, ran the full sign-off with the release bars and then every own check. It
took 51 minutes, the sign-off 22 of them (DRC 21, on a machine with no other load), and
make ended with exit 0::

    PASS  drc          3 of 3 items passed, 1253 s
    PASS  rtl          7 of 7 items passed, 1294 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lensel_ldp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: passed
    Clock tree func slow: every limit met
    SCAN PASS 4753 bits
    PASS clock gate share
    PASS power ratios
    power ratios: passed

The four-state and read-to-write checks passed as well (the read-to-write mutant failed on
its bound, as it must). ``make views`` followed in the same clone and ended ``VIEWS PASS``: the hand-off
constraints gave the sign-off's worst setup and hold slack in both modes at all three
corners within 0.7 ps, the models' arcs lay within 0.6% of flat timing, and all 187 signal
pins carry antenna figures, 72 of them with a port diode (*Hand-off views of the final
layout*).

Worst paths of the final layout
-------------------------------

The five worst setup paths in ``func`` at the slow corner and the five worst hold paths at
the fast corner of ``route-14``, from the sign-off's own timing reports of its run
``signoff-14`` in the release clone. The flow column is ``make worst-paths`` on the same
final database (the kit's nominal extraction, one session for each mode and corner). It lists
five paths for each group and mode, and a dash marks a path that it does not list. Register
names are given without the suffix that synthesis adds (``$_DFF_PP0_``, ``$_DFFE_PP0P_``),
slack in ns.

Against ``route-12`` the worst setup slack rose from +0.204 to +0.474 ns and the worst hold
slack from +0.084 to +0.102 ns. The scan-shift paths from ``cfg_weight`` into the flux unit's
weights left the hold list, because 489 of the 496 weight registers now take their scan input
from another weight register (259 on ``route-12``), and so did the weight load itself
(``cfg_weight[222]`` to ``weight[222]/D``, now +0.126 ns).

Setup, ``func``, slow corner:

========  ======  ====================  ================================  ==========================================================
sign-off  flow    kind                  start                             end
========  ======  ====================  ================================  ==========================================================
+0.474    +0.570  register to register  ``u_pipe.u_window.current[39]``   ``u_pipe.u_correlator.g_lane[23].u_lane.product[23]/D``
+0.579    --      register to register  ``u_flux.u_sum.step[2]``          ``u_flux.u_sum.covariance[54]/D``
+0.599    --      register to register  ``u_flux.u_sum.step[2]``          ``u_flux.u_sum.covariance[57]/D``
+0.646    --      register to register  ``u_flux.u_sum.step[2]``          ``u_flux.u_sum.covariance[55]/D``
+0.658    +0.740  register to register  ``u_pipe.u_window.current[28]``   ``u_pipe.u_correlator.g_lane[19].u_lane.product[23]/D``
========  ======  ====================  ================================  ==========================================================

The flow's other three are two more lane products, ``current[38]`` to
``g_lane[26].u_lane.product[23]`` (+0.760 ns) and ``current[26]`` to
``g_lane[18].u_lane.product[21]`` (+0.801 ns), and ``u_flux.u_sum.sum_valid`` to
``u_flux.g_divider[0].u_divider.g_quotient[1].remainder[1]/D`` (+0.770 ns).

Hold, fast corner (the scan-shift paths in ``func`` and ``shift`` alike, the SRAM input in
``func`` only):

========  ======  ==========  ==========================================================  ==========================================================
sign-off  flow    kind        start                                                       end
========  ======  ==========  ==========================================================  ==========================================================
+0.102    --      scan shift  ``u_pipe.u_scheduler.hist_addr[19]``                        ``u_pipe.u_correlator.g_lane[15].u_lane.sum[13]/SCD``
+0.110    +0.089  SRAM input  ``u_pipe.u_window.hist_din[82]``                            ``u_hist1.u_macro/A_DIN[18]``
+0.112    --      scan shift  ``u_pipe.u_update_wide.g_slice[5].u_slice.half1[13]``       ``u_pipe.u_update_wide.g_slice[5].u_slice.base[21]/SCD``
+0.113    --      scan shift  ``u_pipe.u_update_wide.g_slice[2].u_slice.write_data[24]``  ``u_pipe.u_update_wide.g_slice[2].u_slice.step[25]/SCD``
+0.113    --      scan shift  ``u_pipe.u_update_wide.g_slice[6].u_slice.step[20]``        ``u_pipe.u_update_wide.g_slice[6].u_slice.step[23]/SCD``
========  ======  ==========  ==========================================================  ==========================================================

The flow's own five are all SRAM inputs in ``func``, ``hist_din`` into ``u_hist1`` and
``u_hist2`` at +0.089 to +0.096 ns. Over every endpoint of the sign-off's timing, the next
kinds for setup are an output (``s_axis_tready``, +1.502 ns) and reset recovery
(+1.894 ns). For hold they are register to register (``u_pipe.u_scheduler.hist_ren[0]`` to
``u_hist0.read_issued/D``, +0.114 ns), the AHB input ``hwdata[11]`` (+0.143 ns) and reset
removal (``hresetn`` to ``u_ahb.read_data[16]``, +0.152 ns).

What we would try next on the worst path of each kind:

- Register to register, setup. The path is a correlator lane's multiplier. ``current[39]``
  is bit 3 of the copy of the current sample that serves lanes 23 to 30. A ``nand2b_1``, two
  ``nand2_1`` and six buffers in series (``buf_1`` and ``buf_2``, six to eight loads each)
  take 2.44 ns after the register's output, and the multiply 4.94 ns more. Its last
  ``xnor2_1`` drives 36 fF with a 0.49 ns slew, so the product register's setup time is
  0.470 ns. Repair works to a setup margin of 0 (``SETUP_SLACK_MARGIN``), so the first step
  is a margin, which lets it size the fan-out and that last gate. The next is one copy of
  the current sample for every four consumers instead of eight. The ``step[2]`` paths of
  ``route-12`` follow at +0.579 ns, and a one-hot step register, copied for each group of
  multipliers, would still take the step decode off them.
- Scan shift, hold. The reordered chains leave no hold buffer on these four paths. Each
  links flops under two clock gates, with the capture clock 0.114 to 0.138 ns after the
  launch clock (on the worst, ``clockgate$_314`` at 0.920 ns and ``u_pipe.u_lane_gate`` at
  1.058 ns), and the launching flop's clock to output delay of 0.153 ns meets hold by
  0.10 ns. Nothing is needed.
- SRAM input, hold. As on ``route-12``, the SRAM clock of ``u_hist1`` arrives 0.338 ns
  before the feeding register (0.609 against 0.947 ns) and covers the SRAM's 0.362 ns hold
  time with no buffer. Nothing is needed.

Release 1.1 layout
------------------

Release 1.1 keeps the netlist, floorplan and placement of ``route-14`` and changes the flow
from the clock tree on. The changes came from four records, *Weight load and the clock
tree's wire model*, *Routed hold ECO*, *Decoupling cells in the logic strips* and *Power
recovery at full load*, and were put together in the runs below, each a full flow at eight
threads. Power is the sign-off's power check on the workload run, standard cells only. Hold
cells are ``make hold-buffers`` with the launch clock delay cells included. Timing is the
flow's own on its extraction of the final layout.

==========  =====================================================  =======  =====  ======  ======
run         change                                                 mW       hold   setup   hold
                                                                            cells  ns      ns
==========  =====================================================  =======  =====  ======  ======
route-14    release 1.0                                            71.08    1,687  +0.570  +0.089
route-15    wire model, weight launch delay, new routed ECO        70.90    222    +0.863  +0.076
flops-1     route-15 and double-drive flops taken back             70.48    226    +0.500  +0.075
route-16    flops-1 and decap                                      70.50    226    +0.496  +0.077
route-17    route-16 and tree downsizing (0.045 ns delay limit)    --       --     +0.056  +0.076
route-18    route-17 with size-only repair at the tree stage       69.05    297    +0.701  +0.075
route-19    route-18 with a delay limit of 0.04 ns                 69.14    274    +0.759  +0.067
route-20    route-19 and power recovery after global routing       68.37    269    +0.590  +0.074
route-21    route-20 with a flop margin of 0.3 ns                  69.32    282    +0.911  +0.076
==========  =====================================================  =======  =====  ======  ======

- ``flops-1``. Setup repair at placement, on ideal clocks, leaves about 300 flops as the
  double-drive scan flop (``sg13g2_sdfrbp_2``), which took 9.4 uW each at full load on
  ``route-14`` against 3.3 uW for the single-drive flop. ``flow/flop_power.tcl`` takes them
  back after the tree's repair where their paths keep 0.5 ns of setup on the estimates and
  their load stays under 0.24 pF (237 of 292 here). It saved 0.42 mW and 0.36 ns of setup.
- ``route-17`` missed setup: +0.056 ns in ``func`` and -0.052 ns in ``shift``, both on
  ``s_axis_tready``. Its path from ``u_core_rst.stage2`` ran through 36 buffers of the reset
  fan-out (14 on ``route-14``). The tree stage's setup repair had taken that fan-out apart
  and built it again in its buffering step, which it does in every run (974 buffers out,
  992 in), and this time it did not recover the output. The repair there now adds and
  removes no buffers. It then keeps none of its steps and leaves 17 clock gate enables short
  (-1.6 ns), which the repair after global routing meets.
- ``route-20`` adds ``repair_timing -recover_power`` after the router's repair at global
  routing (``flow/global_route_post.tcl``), keeping 0.45 ns of setup on the global routes.
  It saved 0.77 mW, 0.66 mW of it in the sequential group, and cost 0.17 ns of setup. An
  earlier trial at the tree stage changed nothing, and the stock flow's own recovery step
  stops in this flow's two-corner session (STA-0103 from ``report_power``).
- ``route-21`` shows how far a small change upstream of the tree moves the result: two more
  flops went back, and power rose by 0.95 mW while setup rose by 0.32 ns. We kept
  ``route-20``, the better of the two on power, as the release 1.1 layout.

Full sign-off of route-20
-------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on a clone at commit 89085c4
(``signoff-20``) rebuilt the netlist and the layout, whose final DEF was the same as that of
``route-20`` in the working tree, ran the full sign-off and then every own check. It took
102 minutes, DRC 62 of the sign-off's 68, while other runs shared the machine. It wrote
``runs/signoff.csv`` (commit 9408d04), and make ended with exit 0::

    PASS  slack        42 of 42 items passed, 320 s
    PASS  clocks       16 of 16 items passed, 566 s
    PASS  power        4 of 4 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1321 s
            drop/VDD 0.054583 % (at most 3), 0.655 mV
    PASS  lvs          10 of 10 items passed, 1409 s
    PASS  mutants      2 of 2 items passed, 1435 s
    PASS  rtl          7 of 7 items passed, 1490 s
    PASS  drc          3 of 3 items passed, 4063 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lensel_ldp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock gate share 98.51% of 11199 flops (limit 90%)
    half rate     33.612     2.411   49.2%  limit 65%  ok
    idle           3.956     0.010    5.8%  limit 15%  ok
    power ratios: passed

The clock check's port skew on ``clk`` at the slow corner is 0.486 ns against its limit of
0.5 ns, at ``u_regs.cfg_weight[219]``, whose write gate carries the weight launch delay, and
the clock tree report puts the latest register at 2.979 ns against the 3.0 ns limit. Both
pass with little to spare. The rtl check rests 933 of 37,102 compare points on random cycles
as before, and ``make equiv-layout`` proved the routed netlist equal to the RTL in the
landing script's run on a fresh clone at commit fe05dc5, whose flow is that of 89085c4.

``make views`` on ``route-20`` with the report of ``signoff-20`` ended ``VIEWS PASS``: the
hand-off constraints gave the sign-off's worst setup and hold slack in both modes at all
three corners within 0.7 ps, and the SPEF totals equal the sign-off's.

Release run of 1.1
------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` on a fresh clone at commit 9408d04
(``release-1.1``) rebuilt the netlist and the layout, whose final DEF was the same as that of
``route-20``, ran the full sign-off with the release bars and then every own check. It took
53 minutes, the sign-off 22 of them, and make ended with exit 0::

    PASS  lvs          10 of 10 items passed, 1208 s
    PASS  rtl          7 of 7 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 1328 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lensel_ldp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    floorplan check: passed
    Clock tree func slow: every limit met
    lensel_ldp: 0 shapes on TopMetal2 or TopVia2 (layers 133, 134 of sg13g2.map)
    SCAN PASS 4753 bits
    XCHECK PASS
    PASS clock gate share
    power ratios: passed

The read-to-write check passed as well (its mutant failed on its bound, as it must), and so
did the gate-level power runs (4.02, 34.32 and 69.84 mW). ``make views`` followed in the same
clone and ended ``VIEWS PASS`` against that run's own report, with the same figures as on
``signoff-20``. The landing script (``bash .ci/run``, empty HOME) passed 10 of 10 steps on a
fresh clone at commit cb2df59 in 14 min 21 s.

Worst paths of the release 1.1 layout
-------------------------------------

From the sign-off's own timing reports of ``signoff-20`` (the recorded run of ``route-20``).
Setup, ``func``, slow corner:

========  ====================  ==================================  =================================================================
sign-off  kind                  start                               end
========  ====================  ==================================  =================================================================
+0.563    register to register  ``u_flux.u_sum.factor[58]``         ``u_flux.u_sum.product_high[143]/D``
+0.569    SRAM capture to reg   ``u_acc0.dout[0]``                  ``u_pipe.u_update_wide.g_slice[0].u_slice.step[22]/D``
+0.570    register to register  ``u_flux.u_sum.factor[34]``         ``u_flux.u_sum.product_low[110]/D``
+0.574    register to register  ``u_flux.u_sum.factor[1]``          ``u_flux.u_sum.product_low[36]/D``
+0.596    register to register  ``u_flux.u_sum.factor[34]``         ``u_flux.u_sum.product_low[109]/D``
========  ====================  ==================================  =================================================================

Hold, fast corner, the same in ``func`` and ``shift`` but for the SRAM input:

========  ==========  ====================================================  =====================================================================
sign-off  kind        start                                                 end
========  ==========  ====================================================  =====================================================================
+0.031    scan shift  ``u_pipe.u_correlator.g_lane[20].u_lane.product[4]``   ``u_acc6.dout[18]/SCD``
+0.034    scan shift  ``u_pipe.u_correlator.g_lane[19].u_lane.sum[0]``       ``u_pipe.g_narrow.u_update_narrow.g_slice[1].u_slice.half1[22]``
+0.040    scan shift  ``u_pipe.u_window.current[6]``                         ``u_pipe.g_narrow.u_update_narrow.g_slice[1].u_slice.base[5]``
+0.042    SRAM input  ``u_pipe.u_window.hist_din[165]``                      ``u_hist2.u_macro``
+0.043    scan shift  ``u_pipe.u_window.old_early[60]``                      ``u_pipe.g_narrow.u_update_narrow.g_slice[0].u_slice.base[20]``
========  ==========  ====================================================  =====================================================================

Hold is the thinner side of release 1.1. On ``route-14`` the worst hold was +0.102 ns. The
routed ECO now removes hold cells that leave 0.02 ns beyond its 0.08 ns margin and aims new
ones at 0.09 ns, both on the flow's extraction. That extraction reads the worst of these
paths (a scan link from a lane's product register to ``u_acc6.dout[18]``, with the capture
clock 0.22 ns after the launch clock) at +0.096 ns, and with the sign-off's 0.88 capacitance
scaling at the fast corner at +0.111 ns, against +0.031 ns in the sign-off. So the gap is not
the scaling alone, and we did not trace it further.

What we would try next:

- Hold. Run the routed ECO on the sign-off's own parasitics of each corner (read with
  ``read_spef -corner``) rather than on the flow's extraction, so that its margin is measured
  where the sign-off measures it, and keep spare hold cells only where that reading allows.
- Setup. The weighted sum's multipliers lead, as the lanes did on ``route-14``: the factor
  registers fan out to the partial products, and a copy of each factor for every group of
  multipliers would shorten the first stage. The SRAM capture path from ``u_acc0.dout[0]``
  runs the width of the strip to the update slice.

Release 1.2 layout
------------------

Release 1.2 keeps the netlist, floorplan, SRAM placement, pins, clocks and constraints of
releases 1.0 and 1.1, and adds the spare cells, the reset trees, the routed hold ECO on the
sign-off's parasitics and the corrected clock reading (records *Spare cells in the base
layers*, *Reset trees*, *Routed hold ECO on the sign-off's parasitics*, *Clock tree reading
and the latency limit*). The parts were put together in the runs below, each a full flow at
eight threads. Power is the sign-off's power check on the workload run, standard cells only.
Setup, hold and port skew are the sign-off's, latest is the latest ``clk`` register at the
slow corner in ``make layout-clock-tree`` (from ``integ-4`` on with the kit's via
resistance). Checks are the sign-off groups ``power``, ``clocks``, ``slack`` and
``electrical``, from ``integ-5`` on with ``constrained``.

==========  ====================================================  =====  ======  ======  =====  ======  =================================
run         change                                                mW     setup   hold    port   latest  checks
                                                                         ns      ns      skew   ns
==========  ====================================================  =====  ======  ======  =====  ======  =================================
integ-1     clock tree reading fix and spares (``spares-3``)      69.94  +0.380  +0.000  0.402  2.897   passed; SRAM leads out
integ-2     integ-1 and the reset trees                           69.62  +0.283  +0.053  0.343  2.773   electrical, clocks failed
integ-3     integ-2 and the hold ECO on sign-off parasitics       --     +0.283  +0.086  --     --      slack only
integ-4     integ-3 and the spare gate groups (``spares-6``)      68.49  +0.411  +0.074  0.307  2.888   passed; constrained failed
spares-7    integ-4 with the spare gate pins swapped              69.56  +0.382  +0.071  0.256  --      passed
integ-5     spares-7 with power recovery to 0.35 ns               69.44  +0.399  +0.082  0.255  --      passed
integ-6     integ-5 and the tree stage on the kit's vias, 2.70    68.45  +0.351  +0.071  0.239  2.901   electrical failed
spares-8    integ-6 at 0.40 ns, spare gates shut in the tree      69.23  +0.372  +0.076  0.174  --      passed
integ-7     integ-6, weights at 2.62 ns, loads after the ECO      68.74  +0.373  +0.054  0.213  3.021   electrical failed
spares-9    integ-7 with the spare gates shut in the tree         69.15  +0.354  +0.072  0.160  2.797   electrical failed
integ-8     integ-7, port buffers kept, reset branch repaired     68.49  +0.382  +0.069  0.282  2.986   passed; u_acc2 lead 1.230 ns
integ-9     integ-8 with the tree's limit at 2.62 ns              --     --      --      --     --      routed ECO stopped (hold +0.037)
integ-10    integ-8 with the spare gates read shut in the tree    69.21  +0.402  +0.087  0.185  2.704   passed; every tree limit met
==========  ====================================================  =====  ======  ======  =====  ======  =================================

- ``integ-1`` to ``integ-3`` put the parts together as they came. The spare gates on the
  ungated clock cost 1.1 mW of clock power (``integ-1``), the reset trees' repair change
  left setup at +0.283 ns on the weighted sum's products (``integ-2``), and the routed ECO
  on the sign-off's extraction brought hold from +0.053 to +0.086 ns (``integ-3``).
- ``integ-4`` met power, but the sign-off's ``constrained`` check, which none of the part
  runs had read, found the scan input after each spare flop unconstrained in both modes.
  ``spares-7`` swapped the spare gate's enable pins (record *Spare cells in the base
  layers*, section Spare gate pins and the timer) and passed every group, at 69.56 mW.
- ``integ-6`` and ``integ-7`` brought power back under 68.95 mW, with the tree stage on the
  kit's vias and the power recovery down to 0.35 ns, but each missed the latest-register
  bar on a different branch: the weight launch registers (2.901 ns) and then two far
  registers of update slice 7 (3.021 ns). Their electrical failures (a slew into
  ``u_hist1`` ``A_DIN[6]`` after the ECO took out a hold chain, then the port buffer of
  ``scan_in[6]`` removed by a repair) were fixed in the flow: the ECO repairs loads again
  after its hold steps, and port buffers are ``dont_touch`` from the resize stage on.
- ``spares-8`` and ``spares-9`` built the tree with the spare gates read shut: the latest
  register then read 2.797 ns, but power stayed 0.7 mW over the open-gate runs, and the
  reset branch, still ``dont_touch``, drove the bus side's reset synchronizer with 2.74 ns
  of slew. The branch is now left to repair.
- ``integ-8`` passed every sign-off group at 68.49 mW, but the clock tree report put the
  ``u_acc2`` SRAM lead at 1.230 ns and the latest register at 2.986 ns, and 314 functional
  hold-repair cells stand against the target of 300. ``integ-9`` lowered the tree's limit to
  2.62 ns, and its routed ECO then left hold at +0.037 ns after two rounds.
- ``integ-10`` is the layout of release 1.2's flow: ``integ-8`` with the spare gates read
  shut while the tree is built. Every sign-off group run here and every own check read so
  far passed, with the latest register at 2.704 ns, but full-load power is 69.21 mW, 0.26 mW
  over the target, and the weight launch registers, held to 2.62 ns, took 2 launch delay
  cells where 14 to 34 stood before, so hold repair padded the weight load again: 528
  functional hold-repair cells against the target of 300 (``make hold-buffers``: 80 SRAM
  inputs, 446 other functional, 2 launch delay cells; 670 in all against 700).

Every run reads the clock later after routing than the tree stage did, by 0.08 to 0.3 ns on
single branches (weights, far registers, the ``u_link`` arrivals), and which branch it is
changes with each small change upstream. The tree stage's limit cannot hold the latest
register under 2.85 ns by itself. The next step is a clock check on the global routes that
takes tree cells back up where a branch ends over the limit (record *Clock tree reading and
the latency limit*, section Open).

Full sign-off of integ-10
-------------------------

``signoff run signoff/lensel_ldp.toml -j 8 --record`` on the final layout of ``integ-10``
(``signoff-1.2``, commit fb6fa70's flow, in a work tree without the lock beside it, so the
lock check had nothing to compare) took 69 minutes, DRC 4,124 s of it, with a strict antenna
reading beside it, and renewed ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.045167 % (at most 3), 0.542 mV
    PASS  mutants      2 of 2 items passed
            all 93.333 % (at least 85), 28 of 30 caught
    SIGNOFF PASS lensel_ldp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

A fresh clone of commit fb6fa70 with the lock beside it rebuilt the same final DEF with
``make`` (11 minutes at eight threads, the routed ECO's two sign-off extractions included).
On the layout of ``integ-10`` these own checks passed: ``make floorplan-check``,
``layout-clock-tree``, ``spares``, ``hold-buffers``, ``scan-check`` (``SCAN PASS 4775
bits``), ``layout-no-topmetal2``, ``xcheck``, ``gating-check``, ``rw-bound-check``,
``equiv-layout``, ``power-ratios`` (idle 6.3%, half rate 49.5% of 69.21 mW) and ``early`` on
the placed DEF. ``power-figures`` (the gate-level runs in the simulator) was not run. The release run (``make signoff SIGNOFF_FLAGS=--release``) was
not made, since the candidate misses two targets and is not cut as a release.

Worst paths of the 1.2 candidate
--------------------------------

The five worst setup paths in ``func`` at the slow corner and the five worst hold paths at
the fast corner, from ``make worst-paths`` on ``integ-10`` (the flow's own timing on its
extraction with the kit's via resistance; the sign-off read +0.402 and +0.087 ns):

==========  ==========  ====================  ====================================================================================================
slack ns    mode        class                 start and end
==========  ==========  ====================  ====================================================================================================
+0.482      func        register              ``u_flux.u_sum.factor[34]`` to ``u_flux.u_sum.product_low[110]``
+0.529      func        register              ``u_flux.u_sum.factor[16]`` to ``u_flux.u_sum.product_low[73]``
+0.533      func        register              ``u_flux.u_sum.factor[34]`` to ``u_flux.u_sum.product_low[109]``
+0.538      func        register              ``u_flux.u_sum.product_first`` to ``u_flux.u_sum.sum_perfusion[48]``
+0.547      func        register              ``u_flux.u_sum.covariance[2]`` to ``u_flux.u_sum.product_low[36]``
+0.071      both        output port (hold)    ``u_flux.u_fifo.m_axis_tdata[8]`` to ``m_axis_tdata[8]``
+0.071      both        output port (hold)    ``u_flux.u_fifo.m_axis_tdata[9]`` to ``m_axis_tdata[9]``
+0.072      both        output port (hold)    ``u_flux.u_fifo.m_axis_tdata[10]`` to ``m_axis_tdata[10]``
+0.073      both        output port (hold)    ``u_flux.u_fifo.m_axis_tdata[11]`` to ``m_axis_tdata[11]``
+0.075      func        SRAM input (hold)     ``u_pipe.u_window.hist_din[77]`` to ``u_hist1.u_macro/A_DIN[13]``
==========  ==========  ====================  ====================================================================================================

What we would try next:

- Setup: the weighted sum's multiplier products still lead, as in 1.0 and 1.1. The routed
  ECO sizes them up to its 0.35 ns floor; a stage of registers inside the product, which the
  RTL freeze leaves out, is the lasting fix.
- Hold at the result stream's outputs: the output budget counts from the mean clock
  arrival, and the FIFO's output registers sit early on the tree. A launch clock delay like
  the weight load's, shared by the FIFO's output bits, would take the margin up without
  hold cells.
- Hold into the SRAM inputs: the cells that the ECO puts at the pins aim at 0.09 ns; the
  SRAM clock lead of 0.87 to 1.01 ns leaves room to bring the lead closer to 0.95 ns for
  ``u_hist1``.
