Power at idle, half and full rate
=================================

Two checks measure the three figures on the final layout (``route-12``), each bench run
with its own activity over the window that the bench prints, typical corner, extracted
parasitics. ``make power-ratios`` runs the sign-off's power check once for each bench run,
and ``scripts/power_ratios.py`` takes standard-cell power as the check's total less SRAM and
pad power. ``make power-figures`` traces each bench run on the routed netlist in the team's
simulator and gives that activity to OpenSTA's ``report_power`` (*Gate-level runs in the
team's simulator*).

Figures
-------

Sign-off runs ``power_idle``, ``power_half_rate`` and ``power_workload``
(``build/signoff``), final layout of 20:57, 100% of pins annotated in each::

    run         cells mW   SRAM mW   share
    full rate     71.075    13.029  100.0%
    half rate     34.996     2.411   49.2%  limit 65%  ok
    idle           4.110     0.010    5.8%  limit 15%  ok
    power ratios: passed

``make power-figures`` on the routed netlist of the same layout (md5 ``2d95caca``), reports
of 00:16 to 00:20, 100% of pins annotated in each::

    run          cells mW   clock mW     seq mW    comb mW    SRAM mW
    idle            4.201      3.362      0.772      0.068      0.010
    half_rate      35.746     10.819     18.035      6.892      2.402
    workload       72.598     18.167     38.569     15.862     13.002
    idle / full 5.8% (limit 15%)
    half / full 49.2% (limit 65%)
    PASS power ratios

Side by side, standard cells only:

=========  =========================  ============================
figure     sign-off power check       gate-level runs, OpenSTA
=========  =========================  ============================
idle       4.110 mW, 5.8%             4.201 mW, 5.8%
half rate  34.996 mW, 49.2%           35.746 mW, 49.2%
full rate  71.075 mW                  72.598 mW
=========  =========================  ============================

The gate-level figures are 2.1 to 2.2% higher, and both give the same ratios. The SRAMs
differ by under 0.4%.

On ``route-14`` (commit 51c9c5a, in a clone; ``make power-ratios`` and ``make
power-figures``):

=========  =========================  ============================
figure     sign-off power check       gate-level runs, OpenSTA
=========  =========================  ============================
idle       4.094 mW, 5.8%             4.184 mW, 5.8%
half rate  34.972 mW, 49.2%           35.681 mW, 49.2%
full rate  71.080 mW                  72.501 mW
=========  =========================  ============================

Before the gates that synthesis infers below the root gates (layout of 19:47, 83% of flops
gated), the traced simulation gave idle at 15.4% of full rate, over the limit. With 98.5% of
flops behind a gate, idle clock power is 3.27 mW of the 4.11 mW.

Bad inputs
----------

With the idle and full-rate reports swapped, ``scripts/power_ratios.py`` printed ``idle ...
1729.4% limit 15% FAIL`` and exited with 1. With a missing report it printed ``FAIL power
figures unreadable`` and exited with 1. The bad inputs of ``make power-figures`` are listed
in *Gate-level runs in the team's simulator*.

Not covered
-----------

The activity comes from zero-delay simulation, so glitch power is left out. The SRAM figures
rest on the kit's typical Liberty. Why the two checks differ by about 2% was not looked into.
