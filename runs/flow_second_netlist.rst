Second netlist through placement, tree and routing
==================================================

Runs ``place-7``, ``cts-5`` and ``route-1``, then ``cts-8`` and ``route-2`` with the tree
built to the SRAM clock lead: the second synthesized netlist (74,480 cells, 10,799 flops,
24 clock gates), from a clean work folder (``make layout-clean place cts route``), 8 threads.

The flow reached detailed routing with no router DRC marker in both routed runs. Stage
times (``route-2``): floorplan 30 s, placement 27 s, tree 37 s, global route 17 s,
detailed route 15 s.

Figures
-------

Functional constraints as written (``constraints/lensel_ldp.func.sdc``), both corners
loaded; the placement figures in brackets give the SRAM clocks their planned 0.95 ns lead
(``flow/timing_func.sdc``), as the flow does until the tree exists.

==========  ========  ====================  ====================  ===================  ========  =====  ==========
run         stage     setup WNS (slow)      setup TNS             hold WNS             overflow  DRC    area
==========  ========  ====================  ====================  ===================  ========  =====  ==========
place-7     place     -0.769 (+0.181) ns    -104.58 (0) ns        -0.640 (+0.108) ns   969       --     4.577 mm2
cts-5       cts       +0.033 ns             0                     +0.082 ns            --        --     4.605 mm2
route-1     route     +0.849 ns             0                     -0.180 ns            761       0      4.618 mm2
cts-8       cts       +0.236 ns             0                     +0.076 ns            --        --     4.605 mm2
route-2     route     +0.714 ns             0                     -0.353 ns            620       0      4.610 mm2
==========  ========  ====================  ====================  ===================  ========  =====  ==========

Area is the flow's design area, SRAMs included (3.167 mm2 of it). Overflow is that of the
trial global route after placement, and of the flow's global route for ``route-1``.
``route-1`` is timed with extracted wires (``extract_parasitics``, the kit's rules).

Findings
--------

* The floorplan check passed on ``place-7``: utilization by the rule 63.13 % at the
  floorplan, 16 chains of 713 or 714 flops (101 on hclk), no plain flop.
* Without the planned lead, the placed read paths miss by up to 0.77 ns; after the tree,
  setup is met at both corners.
* After routing, hold fails at the slow corner on SRAM data inputs of u_hist0 and u_hist1:
  in ``route-1`` ``u_hist1.u_macro/A_DIN[4]`` by 0.18 ns (TNS -7.75 ns), where the SRAM
  clock led by less than the plan's 0.8 ns; in ``route-2``, with every lead in the window
  after the tree, the same pin by 0.35 ns (required 1.93 ns, actual 1.58 ns; TNS -88.20 ns).
  The tree stage's estimate had these met (+0.076 ns), so the extracted clock wiring to the
  history SRAMs or their feeding registers differs from it. Not diagnosed yet.

Not run: antenna repair, fill, the GDS stage, IR drop analysis and sign-off.
