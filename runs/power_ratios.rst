Power at idle, half and full rate
=================================

The own power check (``make power-figures``) could not run on the final layout: the
simulator stops with an internal error when it traces the routed netlist (see *Own checks
on the final layout*). It stays in ``make signoff`` as a listed miss. ``make power-ratios``
measures the same three figures with the sign-off's power check instead, run once for each
bench run on the final layout (``route-12``), each with its own activity over the window
that the bench prints, typical corner, extracted parasitics. ``scripts/power_ratios.py``
takes standard-cell power as the check's total less SRAM and pad power.

Figures
-------

Runs ``power_idle``, ``power_half_rate`` and ``power_workload`` (``build/signoff``), final
layout of 20:57, 100% of pins annotated in each::

    run         cells mW   SRAM mW   share
    full rate     71.075    13.029  100.0%
    half rate     34.996     2.411   49.2%  limit 65%  ok
    idle           4.110     0.010    5.8%  limit 15%  ok
    power ratios: passed

Before the gates that synthesis infers below the root gates (layout of 19:47, 83% of flops
gated), the traced simulation gave idle at 15.4% of full rate, over the limit. With 98.5% of
flops behind a gate, idle clock power is 3.27 mW of the 4.11 mW.

Bad inputs
----------

With the idle and full-rate reports swapped the script printed ``idle ... 1729.4% limit 15%
FAIL`` and exited with 1. With a missing report it printed ``FAIL power figures unreadable``
and exited with 1.

Not covered
-----------

The activity comes from zero-delay simulation, so glitch power is left out. The SRAM figures
rest on the kit's typical Liberty.
