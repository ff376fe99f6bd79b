Runs
====

One row for each run that decided something. Setup is the worst slack in ``func`` at the
slow corner, hold the worst at either corner, overflow that of the trial or flow global
route in tracks, DRC the router's markers, area the flow's design area with the SRAMs
(3.167 mm2 of it). Figures in brackets give the SRAM clocks their planned lead before the
tree exists. Runs up to ``route-5`` time routed stages without extracted wires, which
``route_hold_extraction.rst`` found and corrected.

=============  =================  ==============  ================  ================  ============  ===  ===========  ============================
run            netlist            stage reached   setup ns          hold ns           overflow      DRC  area mm2     record
=============  =================  ==============  ================  ================  ============  ===  ===========  ============================
trials         N_LAGS 8 to 30     synthesis       --                --                --            --   --           synthesis_trials.rst
place-2 to -6  first              placement       --                --                6,908 to 665  --   --           place_gap_congestion.rst
place-7        second             placement       -0.769 (+0.181)   -0.640 (+0.108)   969           --   4.577        flow_second_netlist.rst
cts-1 to -8    second             clock tree      met               +0.076            --            --   4.605        cts_sram_clock_lead.rst
route-2        second             detailed route  +0.714            -0.353 (no RC)    620           0    4.610        flow_second_netlist.rst
place-8        third (N_LAGS 30)  placement       -0.962 (-0.012)   -0.629 (+0.085)   303           --   4.634        flow_third_netlist.rst
cts-10         third              clock tree      +0.275            +0.100            --            --   4.662        flow_third_netlist.rst
route-5        third              detailed route  +0.351            +0.071            164           0    4.677        route_hold_extraction.rst
route-6        third              detailed route  +0.811            -0.011 (fast)     3,728         0    4.610        route_hold_extraction.rst
route-7 to -9  third              ECO, GDS        +0.376            +0.013 to +0.044  3,569         0    4.617        route_finish_grid_checks.rst
gating         fourth (gated)     synthesis       +0.24 (estimate)  --                --            --   --           clock_gating.rst
route-10, -12  fourth             ECO, GDS        +0.204            +0.084            733           0    4.620        route_finish_grid_checks.rst
signoff-full   fourth, route-12   full sign-off   +0.204            +0.084            --            0    5.833 (die)  this file
=============  =================  ==============  ================  ================  ============  ===  ===========  ============================

Figures of ``route-7`` onwards in the setup and hold columns are the sign-off's own timing
(capacitance scaled for each corner); earlier ones are the flow's.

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
