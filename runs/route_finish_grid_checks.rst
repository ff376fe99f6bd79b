Finish, power grid and layout checks
====================================

Runs ``route-6`` to ``route-10`` on the third netlist, 8 threads, each from the stage that
changed: the finish settings and the ECO (``route-6`` to ``route-8``), the grid pitch
(``route-9``, from the floorplan) and the link regions (``route-10``, from the floorplan).

Finish
------

* Fill: the platform's default list holds ``sg13g2_decap_4`` and ``sg13g2_decap_8``, which
  break the kit's rule M1.b. ``FILL_CELLS`` now names the four fill cells only. The final
  DEF of ``route-10`` holds no decap cell.
* Antennas are repaired after global routing (6 nets by diodes in ``route-9``) and again by
  the detailed router (231 nets by jumpers, 2 diodes). The routed ECO runs the checker
  again; it found no net or pin violation. A second repair after global routing with a
  ratio margin of 30 % (``route-11``) found only the two nets that the first had left, added
  nothing, and the detailed router still mended 277 nets in ``route-10`` and ``route-11``
  alike, so that setting was dropped (``route-12`` gave the same final DEF as ``route-10``).
* The GDS is merged by the flow's KLayout step from the kit's own views in
  ``$PDK_ROOT/ihp-sg13g2/libs.ref`` (the platform's copy of the SRAM's GDS differs from the
  kit's). Pins are written on the kit's pin datatype 2 with labels on 25, which is what the
  kit's layer map and deck read, so no copy to another datatype was needed.
* ``build/flow/final.def`` and ``build/flow/final.gds`` keep their names.

TopMetal2
---------

``make layout-no-topmetal2`` runs ``scripts/check_no_topmetal2.py`` on the final GDS. It takes
the layer numbers of TopMetal2 and TopVia2 from the kit's layer map and counts shapes of any
datatype through the whole hierarchy. Seen to fail on bad inputs (scratch files)::

    bad_topmetal2.gds (a 134/0 box in a child cell)   TopMetal2 (134/0): 1 shapes within (20,0;25,100) um   exit 1
    a layer map without TopMetal2                     FAIL: no_tm2.map has no layer number for TopMetal2   exit 1
    a missing GDS                                     RuntimeError: Unable to open file                    exit 1

On the final GDS of every run from ``route-7`` on: ``0 shapes on TopMetal2 or TopVia2``, PASS.

Clock tree report
-----------------

``make layout-clock-tree`` runs ``flow/report_clock_tree.tcl`` on the final database and its
extraction, once for each mode and corner. It writes every sink's insertion to
``build/flow/clock_tree_MODE_CORNER.tsv`` and fails where a limit is broken. It was seen to
fail on ``route-7``, where two SRAM leads were over 1.1 ns (see the record on hold at the
SRAM inputs), and on a missing extraction (``[ERROR STA-1640] cannot read
/tmp/missing.spef``, exit 1). On ``route-10`` every limit was met in both modes:

=======  ======================  ===========  ===========================  ==================
corner   clk insertion           clk skew     SRAM leads (mean, earliest)  worst clock slew
=======  ======================  ===========  ===========================  ==================
slow     1.173 to 2.338 ns       0.291 ns     0.882 to 1.015 ns, 0.857     0.238 ns
fast     0.526 to 1.047 ns       0.143 ns     not judged                   0.117 ns
=======  ======================  ===========  ===========================  ==================

hclk reached its 101 registers in 0.992 to 1.027 ns at the slow corner. The constraints set no clock-path slew limit, so the clock slew is printed
and not judged.

Power grid
----------

Static drop by the flow's final analysis (slow corner, default activity, fed at the
TopMetal1 pins). With pairs at the kit's pitch of 76.8 um (``route-8``) the worst drop was in
S2, in the flux unit's rows halfway between two pairs, and followed the parabola of a rail
fed at both ends (0.4 mV beside a pair, 11.7 mV 38 um away). Halving the pitch divides the
distance between the two gaps into 22 instead of 11 parts, so a pair still sits over each gap.

==========  ===========  ================  ================  ===================
run         pair pitch   VDD               VSS               power (analysis)
==========  ===========  ================  ================  ===================
route-8     76.77 um     11.7 mV, 0.98 %   11.0 mV, 0.92 %   149 mW
route-9     38.39 um     5.9 mV, 0.49 %    4.7 mV, 0.39 %    151 mW
route-10    38.39 um     5.8 mV, 0.49 %    6.1 mV, 0.51 %    202 mW
==========  ===========  ================  ================  ===================

The flow's analysis reads the flow's constraints, with the scan enable free. Timed with the
functional constraints instead (scan enable 0), ``route-10`` drew 119 mW at the default
activity of 0.1 and 187 mW at 0.3, and the worst drop at 0.3 was 1.4 mV in S1 and 1.9 mV
in S2 on VDD, 1.4 and 1.3 mV on VSS, and under 1 mV at the SRAM pins.

The denser pairs add via stacks from Metal1 to TopMetal1; global route overflow went from
3282 to 3569 tracks and the router still finished without violations in the same time. The
drop with the workload's activity, which the sign-off's ir check uses, was not analysed here.

Placement regions
-----------------

The sign-off's placement check on ``route-9`` failed::

    fail legal: check_placement: region placement (67): load_slew4143, load_slew4144 and 65 more

48 link registers, 18 buffers and one rebuffer cell stood where they had been placed, in the
rows that their link region shared with a capture band of the accumulator or history SRAMs.
The placer gives such a row site to one region only. The link regions now start beyond the
capture bands (``flow/floorplan.tcl``), and in ``route-10`` placement passed, with global
route overflow down to 733 tracks.

Sign-off layout checks
----------------------

``signoff run ... --only placement,macros,grid,routing,antenna`` on ``route-10``::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: die_area_um2=5.8331e+06 core_area_um2=5.5443e+06 cell_area_um2=1.4527e+06 wire_length_um=6.4085e+06

The timing groups on the same layout passed slack, clocks, electrical, constrained,
exceptions, parasitics and corners. The sdc check failed on the scan ports in the
functional mode, which no ``[[timing.port]]`` entry of that mode covers (their SDC budget is
2.252 ns on clk and 5 ns on hclk). That is a matter of the sign-off configuration, not of the
layout.

Not run
-------

The kit's DRC and LVS decks, the sign-off's power and ir checks, and the stricter antenna
deck for the SRAM pins were not run. No antenna cells were put beside the SRAMs' inputs.
