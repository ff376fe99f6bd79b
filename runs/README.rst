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
=============  =================  ==============  ================  ==============  ================  ================  ============  ===  ===========  ============================

Figures of ``route-7`` onwards in the setup and hold columns are the sign-off's own timing
(capacitance scaled for each corner); earlier ones are the flow's. TNS is summed over the
same mode, corner and wires as the worst slack beside it, and is 0 wherever that slack is
met, also where the record gave only the worst slack. "not recorded" marks a figure that
neither the record nor a kept report gives: the hold TNS of the failing placements and of
``route-6``, and the TNS of the synthesis estimate, which is a single slack. The bracketed
hold TNS of ``place-8`` comes from its kept placement report (``3_place_timing.rpt``).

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

Worst paths of the final layout
-------------------------------

The five worst setup paths in ``func`` at the slow corner and the five worst hold paths at
the fast corner of ``route-12``, from the sign-off's own timing reports of ``signoff-full``.
The flow column is ``make worst-paths`` on the same final database (the kit's nominal
extraction, one session for each mode and corner). It lists five paths for each group and
mode, and a dash marks a path that it does not list. Register names are given without the
suffix that synthesis adds (``$_DFFE_PP0P_``), slack in ns.

Setup, ``func``, slow corner:

========  ======  ====================  ========================  ==================================
sign-off  flow    kind                  start                     end
========  ======  ====================  ========================  ==================================
+0.204    +0.420  register to register  ``u_flux.u_sum.step[2]``  ``u_flux.u_sum.covariance[85]/D``
+0.214    +0.432  register to register  ``u_flux.u_sum.step[2]``  ``u_flux.u_sum.covariance[86]/D``
+0.247    +0.464  register to register  ``u_flux.u_sum.step[0]``  ``u_flux.u_sum.covariance[57]/D``
+0.249    +0.456  register to register  ``u_flux.u_sum.step[0]``  ``u_flux.u_sum.covariance[56]/D``
+0.318    --      register to register  ``u_flux.u_sum.step[0]``  ``u_flux.u_sum.covariance[54]/D``
========  ======  ====================  ========================  ==================================

The flow's fifth path is ``u_flux.u_sum.factor[51]`` to ``product_low[147]/D`` (+0.467 ns),
through one of the weighted sum's multipliers.

Hold, fast corner (the sign-off lists the same five paths in ``func`` and ``shift``):

========  ======  ====================  ==========================  ===================================
sign-off  flow    kind                  start                       end
========  ======  ====================  ==========================  ===================================
+0.084    +0.091  scan shift            ``u_regs.cfg_weight[221]``  ``u_flux.u_sum.weight[223]/SCD``
+0.087    +0.096  register to register  ``u_regs.cfg_weight[222]``  ``u_flux.u_sum.weight[222]/D``
+0.089    +0.099  scan shift            ``u_regs.cfg_weight[13]``   ``u_flux.u_sum.weight[125]/SCD``
+0.093    --      scan shift            ``u_regs.cfg_weight[317]``  ``u_flux.u_sum.weight[94]/SCD``
+0.096    --      register to register  ``u_regs.cfg_weight[223]``  ``u_flux.u_sum.weight[223]/D``
========  ======  ====================  ==========================  ===================================

The flow's own five also hold two SRAM inputs in ``func``: ``u_pipe.u_window.hist_din[81]``
to ``u_hist1.u_macro/A_DIN[17]`` (+0.096 ns) and ``hist_din[86]`` to ``A_DIN[22]``
(+0.097 ns). The next kinds in the sign-off's reports are reset recovery (+1.650 ns) for
setup, and reset removal (``hresetn`` to ``u_ahb.read_data[30]``, +0.111 ns) and the AHB
input ``hwdata[5]`` (+0.123 ns) for hold.

What we would try next on the worst path of each kind:

- Register to register, setup. The path is the operand select of the weighted sum.
  ``step[2]`` is decoded by a ``nand2_1`` and an ``or2_2`` that drives 96 fF, then an
  ``inv_1`` with eight loads, and the decode and its fan-out take 1.9 ns after the
  register's output before the 8:1 field select. The 28-bit subtract C = 4A - D follows.
  Repair sized these drivers for the met slack only, so the first step is a setup margin
  for repair. The next is a one-hot step register, copied for each group of multipliers,
  which takes the decode and its fan-out off the path.
- Scan shift, hold. The chain passes from the register file into the flux unit. The launch
  clock comes through one gate (``clockgate$_239``, 0.940 ns) and the capture clock through
  two (``u_flux.u_flux_gate`` and ``clockgate$_494``, 1.089 ns), and a ``buf_1`` hold
  buffer makes up the difference. We would order the chains so that a scan input is fed
  from a flop whose clock arrives no earlier than its own, which also removes scan-shift
  hold buffers elsewhere (*Hold buffers by class*).
- Register to register, hold. The weights are loaded from ``cfg_weight`` at the start of a
  frame across the same two clock branches. Without its buffer (0.045 ns) the path would
  still meet hold by about 0.04 ns, so the buffer pads it to the repair's margin. We would
  balance the weight registers' gated branch against the register file's, so that these
  496 bits need no buffer. They take 874 of the 1,121 functional hold buffers.
- SRAM input, hold (flow only). The SRAM clock of ``u_hist1`` arrives 0.33 ns before the
  feeding register at the fast corner and covers the SRAM's 0.364 ns hold with no buffer.
  Nothing is needed.
