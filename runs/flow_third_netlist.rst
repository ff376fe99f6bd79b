Third netlist through placement, tree and routing
=================================================

Runs ``place-8``, ``cts-10`` and ``route-5``: the third synthesized netlist (77,100
instances as read by the flow, 11,199 flops, 24 clock gates), settings as committed, from
the flow's own restart on the new netlist, 8 threads. Nothing in the layout scripts changed
for it; the outline followed from the new cell area.

Outline
-------

Core 2473.44 x 2298.24 um, die 2533.92 x 2358.72 um (5.977 mm2, aspect 1.074), strips S1
362.88 um and S2 499.52 um high. Utilization by the rule at the floorplan 62.91 %. The
floorplan check passed (16 chains of 739 or 740 flops on clk, 101 on hclk).

Figures
-------

Functional constraints as written, both corners loaded. Placement figures in brackets give
the SRAM clocks their planned 0.95 ns lead; ``route-5`` is timed with extracted wires.

==========  ========  ====================  ====================  ===================  ========  =====  ==========
run         stage     setup WNS (slow)      setup TNS             hold WNS             overflow  DRC    area
==========  ========  ====================  ====================  ===================  ========  =====  ==========
place-8     place     -0.962 (-0.012) ns    -99.10 (-0.01) ns     -0.629 (+0.085) ns   303       --     4.634 mm2
cts-10      cts       +0.275 ns             0                     +0.100 ns            --        --     4.662 mm2
route-5     route     +0.898 ns             0                     -0.091 ns            164       0      4.677 mm2
==========  ========  ====================  ====================  ===================  ========  =====  ==========

All twelve SRAM clock leads were 0.933 to 0.992 ns after the tree (estimated wires), and
insertion 0.65 to 2.41 ns. Hold after routing failed at the slow corner on
``u_buf0.u_macro/A_DIN[21]`` (-0.09 ns; hold TNS -2.35 ns), the same kind of miss as in
the second netlist's run, smaller. Stage times: floorplan 32 s, placement 21 s, tree 42 s,
global route 20 s, detailed route 14 s.

Not run: antenna repair, fill, the GDS stage and sign-off.
