Gate-level runs in the team's simulator
=======================================

The scan shift and the traced power runs of the routed netlist now run in the team's
simulator. Tracing that netlist in Verilator had stopped with an internal error, so the power
figures of the gate-level runs had not been measured on the final layout (*Own checks on the
final layout*). Both targets keep their names. ``make scan-check`` and ``make power-figures``
run in the team's simulator, and ``make scan-check-verilator`` is the Verilator shift of
before, which still passes.

All runs below use the routed netlist of ``route-12`` (``build/checks/final/lensel_ldp.v``,
md5 ``2d95caca``, written from ``6_final.odb`` md5 ``80cc6ab9``) and its SPEF, with at most
three threads. The make targets read whatever netlist that rule writes, so they run unchanged
on a later layout.

Scan shift
----------

The shift runs the bench of ``tb/ldp_scan_tb.sv`` on the routed netlist with the kit's cell
and SRAM models, no timing, four-state from X. The raw resets reach every flop in test mode,
so no state stays unknown. All 16 chains passed with the same figures as in Verilator::

    chain  9: length  740,  257 bits checked, 0 wrong
    chain 15: length  101,  896 bits checked, 0 wrong
    SCAN PASS 4753 bits

The simulator exits with 0 on ``SCAN FAIL``, so the target passes only on the ``SCAN PASS``
line. The Verilator target, rebuilt in a scratch folder, also passed (78 s).

Power runs
----------

Each bench run (``workload``, ``half_rate``, ``idle``) goes twice through the routed netlist.
The whole run must end in ``BENCH PASS`` and prints its window. The traced run writes the
activity of ``ldp_tb/dut`` from the window's start, and ``tb/ldp_activity_probe.sv`` ends it
at the window's end. ``scripts/saif_window.py`` checks that the trace lasts exactly the window,
and sta's ``report_power`` takes it with the SPEF at the typical corner, as before.

Two things in the activity file had to be worked around:

- With the kit's cell models the file held the nets of ``dut`` and no cell instance, so sta
  annotated 187 pins, the ports. Copies of the models without their ``celldefine`` marks
  gave only the tie cells and the SRAMs. The traced runs therefore use the cell models made
  from the typical Liberty, as the Verilator runs did, the clock gate model in ``tb/cells``
  and run-time copies of the kit's SRAM models without the marks.
- Names are written with the dots, brackets and dollar signs of netlist names escaped by a
  backslash, and sta's ``read_saif`` matched none of them. Only 211,355 of 301,919 pins
  were annotated (70.0%), none of them on a flop, clock gate, tie cell or SRAM. The script
  now writes every name without its escapes, after which all pins are annotated.

The figures stand beside those of the sign-off's power check in *Power at idle, half and
full rate*. Idle is 5.8% and half rate 49.2% of full rate, as with the sign-off's check.

=========  ==============  ==============  =====================================
run        whole run       traced run      trace
=========  ==============  ==============  =====================================
workload   6 s, pass       248 s           617,046 nets, 2,718,155,945 toggles
half_rate  4 s, pass       154 s           617,046 nets, 1,232,981,755 toggles
idle       2 s, pass       5 s             617,046 nets, 26,149,425 toggles
=========  ==============  ==============  =====================================

The windows matched those of the Verilator runs (9,988 to 287,469 ns, and 9,988 to
118,108 ns for idle). The whole target took 532 s. Most of that went into the two long
traced runs, and each sta report took about 30 s.

Bad inputs
----------

Each target was run once on an input made to fail it, and failed.

- ``scan-check`` on a copy of the routed netlist whose flop ``u_pipe.u_window.taps_q[29]``
  (chain 5) has SCE tied low. The simulator gave ``SCAN FAIL 126 of 4753 bits wrong``, all
  on chain 5, as Verilator had.
- ``scan-check`` on a copy whose chain 9 is cut (SCD of ``u_flux.u_sum.weight[40]`` tied
  low). The chain trace stops before the simulation, with ``FAIL chain 9: after 101 flops,
  u_regs.cfg_weight[38] reaches nothing``. The same copy run by hand with the chains of the
  intact netlist ended in ``SCAN FAIL 134 of 4753 bits wrong``, all on chain 9.
- ``power-figures`` on a copy whose output buffer of ``m_axis_tdata[0]`` has its input tied
  low. The whole workload run failed at the first result (``result 702d5724, expected
  702d5725``) and the target stopped with ``FAIL gate-level run workload``.
- ``scripts/saif_window.py`` given a window 1 ns longer than the trace printed ``FAIL the
  trace lasts 108120.000 ns, the window 9988 to 118109 ns`` and exited with 1. It also
  failed on a scope that is not in the trace.
- ``scripts/power_figures.py`` given the idle report of a trace with escaped names printed
  ``FAIL under 95% of the pins have activity from the run`` (70.0%) and exited with 1.

Log excerpts are in ``tools/logs/gate_level_sim.txt``.

Final layout
------------

On ``route-14``, whose chains are ordered by clock arrival after the tree, both targets ran
again unchanged in a clone at commit 51c9c5a. The scan shift traced 16 chains of the same
lengths and ended ``SCAN PASS 4753 bits``, and the power runs passed with 4.184, 35.681 and
72.501 mW (5.8% and 49.2%), every pin annotated.

Not covered
-----------

- The runs are zero-delay, so glitch power and shift timing are left out.
- The traced runs are four-state. In each window 8,186 of the 617,046 traced nets were
  unknown for part of the time, most of them SRAM outputs, the buffers and registers behind
  them and the bus read data before their first read. That time counts as neither 0 nor 1.
- The activity comes from cell models made from the Liberty, not from the kit's Verilog
  models, which the scan shift uses.
- The gate-level figures are 2.1 to 2.2% above those of the sign-off's power check on the
  same layout. The cause was not looked into.
- The rule that writes the netlist and SPEF again from a newer database was not exercised.
