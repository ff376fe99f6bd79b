Own checks on the final layout
==============================

Five checks cover targets that the sign-off command does not measure. Each has a make
target in ``tools/checks.mk`` and fails when its figure misses the specification's limit,
or when it cannot run (a missing file, a tool error, an unparsed report). ``make checks``
runs all five.

====================  ===================================================================
target                what it does
====================  ===================================================================
``scan-check``        traces the 16 chains of the routed netlist from ``scan_in[i]`` to
                      ``scan_out[i]`` by connectivity (``scripts/scan_chains.py``), then
                      shifts a pattern through all of them in the simulator with both
                      clocks at 40 ns, ``test_mode`` and ``scan_en`` at 1
                      (``tb/ldp_scan_tb.sv``)
``xcheck``            four-state run of ``tb/ldp_xcheck_tb.sv`` on the RTL
                      (``xcheck-rtl``) and on the synthesized netlist with the kit's cell
                      models and no timing (``xcheck-netlist``). Once a reset has been
                      asserted, the control outputs of its domain are sampled every
                      nanosecond and must never be X or Z
``power-figures``     idle, half-rate and full-rate standard-cell power of the routed
                      netlist with its extracted parasitics, typical corner, each with the
                      activity of its own testbench run on that netlist
``gating-check``      share of flops whose clock passes a clock gate cell between the clock
                      port and the flop (``scripts/clock_gating.py``)
``rw-bound-check``    the back_to_back run on the RTL must pass, and must fail on a copy in
                      ``build/checks/rw_bound/mutant`` that breaks the read-to-write bound
====================  ===================================================================

Layout and models
-----------------

All figures below come from the final layout of 20:39 (``6_final.odb``, md5 ``80cc6ab9``,
rewritten unchanged at 20:57), with the netlist and SPEF that the flow writes from that
database (netlist md5 ``2d95caca``). When the database is newer than those two files, the
make rule writes both again from the database with ``scripts/final_views.tcl``. That branch
was not exercised here.

The gate-level runs of the scan and power checks use cell models made from the kit's typical
Liberty by Yosys (``read_liberty``), the clock gate model in ``tb/cells`` and the kit's SRAM
model with ``FUNCTIONAL``. They are two-state and zero-delay, so they check function and
give switching activity without glitches. Shift timing is left to the shift mode of the
sign-off's timing check.

Results
-------

=================  ===========================================================  =========
check              figure                                                       verdict
=================  ===========================================================  =========
scan-check         16 chains traced, 739, 740 (x6), 739, 740 (x7) and 101       pass
                   flops, 11,199 of 11,199 scan flops, none inverted. 4,753
                   bits checked after each chain's flush, none wrong
xcheck-rtl         130,740 samples, 9,728 beats sent, 272 results taken, no X   pass
                   or Z on the six control outputs
xcheck-netlist     the same figures on ``build/synth/lensel_ldp.v`` (19:55)     pass
gating-check       10,956 of 11,098 ``clk`` flops and 76 of 101 ``hclk`` flops  pass
                   behind a gate, 98.51% (limit 90%)
rw-bound-check     back_to_back passes on the RTL, mutant fails (below)         pass
power-figures      not measured on this layout, see below                       fail
=================  ===========================================================  =========

Power
-----

The three bench runs pass on the routed netlist of the final layout in Verilator, without
tracing, and give the windows of the power figures:

=========  =====================  ====================  ==========
run        window (ns)            last line             wall time
=========  =====================  ====================  ==========
workload   9,988 to 287,469       BENCH PASS            1.8 s
half_rate  9,988 to 287,469       BENCH PASS            1.4 s
idle       9,988 to 118,108       BENCH PASS            0.4 s
=========  =====================  ====================  ==========

Tracing that netlist does not build. Verilator stops in its own code::

    %Error: Internal Error: tb/ldp_tb.sv:143:7: ../V3Localize.cpp:210: AstVarRef not under function

The same happened with the bench of 1f9bf0a, with the bench's own scope kept out of the trace
(``tracing_off``), with the clock gate model written as ``always_latch``, and without the
X-initialization options. ``-fno-localize`` ends in a segmentation fault. With ``-O0`` the
error goes, but the traced model came to 740 MB of C++, which was not compiled. The netlist
of 19:47 had traced without trouble, so the error appears to follow the netlist (1,380 clock
gates where it had 24) rather than the bench. ``power-figures`` therefore fails on the final
layout, as a check that cannot run.

The last figures come from the final layout of 19:47 (24 clock gates, 83.1% of flops gated),
traced with the bench of that time. Power is from OpenSTA's ``report_power`` at the typical
corner (1.2 V, 25 C) with the functional constraints, propagated clocks and the flow's SPEF.
All 341,124 pins were annotated from the activity of each window.

=========  ==========  ==========  ==========  ==========  ==========
run        cells mW    clock mW    seq. mW     comb. mW    SRAMs mW
=========  ==========  ==========  ==========  ==========  ==========
idle       14.21       5.21        8.97        0.03        0.01
half_rate  51.70       11.53       32.46       7.71        2.40
workload   92.45       17.83       57.01       17.61       13.00
=========  ==========  ==========  ==========  ==========  ==========

The ratios were 15.4% idle to full (limit 15%) and 55.9% half to full (limit 65%), so that
run failed on the idle ratio::

    idle / full 15.4% (limit 15%)
    half / full 55.9% (limit 65%)
    FAIL idle power 15.4% of full rate, over 15%

In idle, most of the standard-cell power was the internal power of the 17% of flops that
stayed on the free clock, and the clock tree. The
final layout gates 98.5% of the flops, so its idle figure is expected to be lower, but it
was not measured.

Bad inputs
----------

Each check was run once on an input made to fail it. All of these runs exited with an error.

``scan-check`` on a copy of the routed netlist whose flop
``u_pipe.u_window.taps_q[29]`` (flop 301 of chain 5) has SCE tied low, so that it captures
its functional input in shift (``build/checks/bad/scan_sce_tied.v``)::

    SCAN MISMATCH chain 5 cycle 739: got 0, expected 1
    chain  5: length  740,  257 bits checked, 126 wrong
    SCAN FAIL 126 of 4753 bits wrong

``scan-check`` on a copy whose chain 9 is cut between its flops 101 and 102 (SCD of
``u_flux.u_sum.weight[40]`` tied low). The trace stops before any simulation::

    FAIL chain 9: after 101 flops, u_regs.cfg_weight[38] reaches nothing

``xcheck-rtl`` on a copy of the RTL in which ``m_axis_tvalid`` keeps its value under reset
(``build/checks/bad/xcheck_rtl``)::

    XCHECK m_axis_tvalid is x at 18.000 ns
    m_axis_tvalid unknown in 104 samples
    XCHECK FAIL

``gating-check`` on a copy of the routed netlist with each of the 1,380 ``sg13g2_slgcp_1``
replaced by a buffer from CLK to GCLK::

    clk  :  11098 flops,      0 behind a gate (0.0%)
    clock gate share 0.00% of 11199 flops (limit 90%)
    FAIL clock gate share 0.00% below 90%

It also failed on the final layout of 19:47, made from the netlist before synthesis inferred
gates below the root: 9,311 of 11,199 flops gated, 83.14%.

``rw-bound-mutant`` sets ``OFS_ACC_RD0`` to ``OFS_ACC_WR1 - 8`` in a copy of
``ldp_pipe_pkg.sv``, so that row 0 is read two cycles earlier and a pixel's writes come 7 and
8 cycles after its first read. The back_to_back run fails with the bound's own message, 14,350
times::

    ERROR: build/checks/rw_bound/mutant/rtl/ldp_core_pipe.sv:393: ldp_core_pipe: pixel 0 written 7 cycles after its first read

Its last line is still ``BENCH PASS``, because the read data is held until the update takes
it, so every result stays correct. The assertion is the only thing in the bench that sees
this fault. ``rw-bound-check`` runs the mutant first and passes only if it fails this way and
the unchanged RTL passes.

The same mutant was built once in Verilator with the options that the sign-off's bench uses
(``--binary --timing``, warnings off, assertions on by default). The run stops at the first
write of pixel 0 and exits with 1::

    [47208000] %Error: ldp_core_pipe.sv:393: Assertion failed in ldp_tb.dut.u_pipe.unnamedblk2: ldp_core_pipe: pixel 0 written 7 cycles after its first read
    %Error: build/checks/rw_bound/mutant/rtl/ldp_core_pipe.sv:393: Verilog $stop

``power-figures`` failed on the final layout of 19:47, on the idle ratio above. It also fails
on the final layout of 20:39, because the traced build cannot run.

Run times
---------

Times on the shared machine, with at most four threads:

======================================  ==========================================
step                                    time
======================================  ==========================================
chain trace of the routed netlist       4 s
scan bench build (Verilator, netlist)   95 s
shift of 996 cycles                     under 0.1 s
clock gate share                        5 s
four-state run, RTL                     0.5 s
four-state run, synthesized netlist     2.3 s
read-to-write runs (RTL and mutant)     1.5 s together
power, traced build (19:47 netlist)     11 min (Verilator, 4 threads)
power, untraced build (20:39 netlist)   about 4 min
power, traced runs to both window ends  idle 11 s, half_rate 117 s, workload 183 s
power, SAIF window                      10 to 20 s a run
power report (OpenSTA, 140 MB SPEF)     47 s a run
======================================  ==========================================

Not done
--------

- Power figures of the final layout of 20:39, for the reason above.
- The gate-level runs are two-state and zero-delay. Shift timing and hold in the chains
  are not simulated, and glitch power is not counted.
- The netlist that the flow writes leaves out the antenna diodes, so the SPEF's pin caps of
  those cells are dropped with warnings when the power is read.
- The four-state run covers the synthesized netlist, not the routed one. It judges the six
  control outputs only, not ``m_axis_tdata`` or ``hrdata``.
- ``rw-bound-check`` runs the bench in the team's simulator. The Verilator run of the mutant
  above was made by hand (build 2 min), and is not part of the target.
- The rule that writes the netlist and SPEF again from a newer database was not exercised.
