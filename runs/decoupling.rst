Decoupling cells in the logic strips
====================================

The layout carries the kit's decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) in the
free rows of the two logic strips, S1 and S2. ``flow/decap.tcl`` places them in the hook
before detailed routing, after global routing and its repair, so the router sees them. Placed
after routing, they break rule M1.b of the kit's deck.

All runs here start from a copy of the ``route-14`` build with the stages from detailed routing
on deleted, and run ``make gds LAYOUT_THREADS=4``. Without the hook this gives ``route-14``
again, with a final DEF equal to its own but for the header.

Placement rule
--------------

- Decap cells go into the strips only. We summed the sign-off's per-instance power of
  ``route-14`` (full load) in tiles of 39.84 x 41.58 um (``make decap-tiles``). S1 averages
  38.6 mW/mm2, S2 30.2 mW/mm2 and the other rows (the gaps between SRAMs and the edge rows)
  10.4 mW/mm2. All 138 tiles of the hottest tenth lie in a strip, as do 340 of the hottest
  quarter. The hottest tiles are the correlator lanes in S1, up to 200 mW/mm2.
- Each tile (83 sites by 11 rows) keeps 20% of its free sites, plus 9 sites (15 um2, about two
  ``sg13g2_buf_1``) for each endpoint whose hold slack is under 0.15 ns on global-route wires.
- Every gap of a row gets the tile's fraction of decap from its west end, ``sg13g2_decap_8``
  first, then ``sg13g2_decap_4``. The rest of the gap stays free for the ECO.
- The cells are FIRM (FIXED in the DEF), so detailed placement in the routed ECO never moves
  them next to routed wires.
- Every tile of both strips is filled to its limit, so no total capacitance is set.

The reserve comes from the ECO of ``route-14``. It added 1,271 hold buffers and changed the
master of 16 existing cells, 11,026 um2 in all, which is only 1.7% of the 632,598 um2 of free rows. But it is
concentrated, and in a few tiles at the west end of S2 it needed more than the tile's whole
free area. The 1,987 endpoints under 0.15 ns at global route lie in 556 tiles, which hold 90% of
the ECO's area and all 50 tiles where the ECO took more than 30% of the free area. We compared
reserves against that ECO, counting the area that it needed in a strip tile beyond what the
rule keeps there. This was a one-off reading of the stage databases of ``route-14`` (before and
after the ECO, and the hold slack at global route), not kept as a script.


==============  ==================  =====================  ======================
share kept      per endpoint        kept in the strips     ECO area beyond it
==============  ==================  =====================  ======================
10%             none                53,259 um2             5,807 um2
20%             none                106,744 um2            3,936 um2
10%             15 um2              78,865 um2             911 um2
20%             15 um2              132,048 um2            645 um2
30%             15 um2              185,102 um2            567 um2
==============  ==================  =====================  ======================

The endpoint reserve does most of the work, and 10% would have served ``route-14`` nearly as
well. We keep 20% because the hold repair of release 1.1 will change the ECO, and a larger
share costs only decap. The 645 um2 left over goes to neighbouring tiles.

The ``insert_decap`` command was not used. On the global-route database of ``route-14``,
after ``analyze_power_grid`` (the flow's default activity, slow corner) and with a target of
60 pF, it placed 2,347 cells, all in the rows between y 1746 and 1833 um in S2, where the drop
at default activity is worst, and filled every gap there. That leaves the ECO no room, and the
default activity ranks S2 first where the workload ranks the lanes of S1 first.

Hold query in a session of its own
----------------------------------

In ``decap-1`` the hook timed the design in the routing session to find the endpoints close to
hold. That made the router timing-driven, and its routes differed from those of ``route-14``
everywhere. Runs with the hook cut down showed that the wire estimate alone does it. The hook
now finds the endpoints in a second session (``flow/decap_hold.tcl``). Net capacitance is the
flow's extraction of the filled database before the ECO.

==========  =======================================  ======  ============  =======  ===========
run         hook                                     decap   wire (um)     vias     net C (pF)
==========  =======================================  ======  ============  =======  ===========
route-14    none                                     0       6,308,510     684,959  1,102.24
decap-0s    none, router seed 2                      0       6,308,504     684,908  1,102.38
decap-e2    ``global_connect`` only                  0       6,308,510     684,959  1,102.24
decap-e3    wire estimate only                       0       6,301,817     675,665  1,112.72
decap-e1    whole hook, no cell placed               0       6,301,817     675,665  1,112.72
decap-1     whole hook                               34,349  6,301,817     675,665  1,115.45
decap-6     hold query in its own session            34,349  6,308,510     684,959  1,105.01
==========  =======================================  ======  ============  =======  ===========

``decap-1`` read 71.292 mW of standard-cell power at full load, 0.21 mW over ``route-14``, of
which only 0.021 mW was decap leakage. ``decap-6`` has the wires of ``route-14``, so its 2.8 pF
more in the flow's extraction can only come from the decap cells' Metal1 under the wires. The
sign-off's extraction leaves cell Metal1 out. Its typical SPEF of ``decap-1`` totals 1,098.36 pF,
and an extraction of that DEF with the kit's rules and the decap cells deleted gives the same
total. ``decap-5`` kept decap one site away from logic cells, which gave the
same wires with 30,156 cells, so that rule was dropped. ``decap-6`` is the committed flow, and
its DEF equals that of ``decap-4``.

Decap cells of decap-6
----------------------

Counted in the final DEF (``build/flow/final.def``):

================  ======  ===========  =================  ====================
master            cells   area (um2)   capacitance, est.  leakage, typ (pW)
================  ======  ===========  =================  ====================
sg13g2_decap_8    19,661  249,710      35.5 fF each       791.198 each
sg13g2_decap_4    14,688  106,600      17.9 fF each       395.59 each
all               34,349  356,310      961 pF             21.37 uW
================  ======  ===========  =================  ====================

They take 61% of the 580,363 um2 that was free in the strips. S1 holds 17,266 cells and S2
17,083. Fill fell from 67,914 cells (621,581 um2) to 46,656 cells (265,483 um2). The hottest
tiles are also the densest, so the hottest tenth of the tiles holds only 2,847 decap cells, and
the hottest tile of all (200 mW/mm2, in the lanes of S1) holds 3.

The kit's views give no capacitance for these cells. The Liberty cells have no pins, only area,
leakage, ``dont_use``, ``dont_touch`` and ``is_decap_cell``. The LEF has geometry only. The CDL
and SPICE netlists give the devices: ``sg13g2_decap_4`` is one ``sg13_lv_nmos`` of W 0.42 um and
one ``sg13_lv_pmos`` of W 1.0 um, both L 1.0 um, each with its gate on the other rail, and
``sg13g2_decap_8`` has W 0.84 and 2.0 um in two fingers. The figures in the table are an
estimate from an AC run of those netlists in ngspice at 1 MHz, with the kit's typical models at
1.2 V and 25 C (``scripts/decap_capacitance.sp``, ``make decap-capacitance``). The same deck
gives a leakage of 395.6 pW and 802.7 pW, against the Liberty's 395.59 and 791.198 pW.

The leakage in the table is the typical Liberty's. The sign-off's power check on ``decap-6``
gives the decap cells 21.37 uW in all, and its leakage figure rises from 27.8 uW to 49.2 uW.

Results
-------

``route-14`` against ``decap-6``. Power is the sign-off's power check on each bench run
(``--only power``, typical corner), standard cells being the total less the SRAMs. Slack is the
sign-off's own timing (``--only slack`` on ``decap-6``, the full run ``signoff-14`` on
``route-14``), with the flow's extraction (``make layout-timing LAYOUT_TIMING_STAGE=6_final``)
in brackets. Hold cells are counted by ``make hold-buffers``.

=========================================  ====================  ====================
figure                                     route-14              decap-6
=========================================  ====================  ====================
standard-cell area without decap and fill  1,446,255 um2         1,446,042 um2
decap cells                                none                  34,349, 356,310 um2
standard-cell power, full load             71.080 mW             71.106 mW
standard-cell power, half rate             34.972 mW, 49.2%      34.996 mW, 49.2%
standard-cell power, idle                  4.094 mW, 5.8%        4.116 mW, 5.8%
leakage, typical                           27.8 uW               49.2 uW
hold cells, all classes                    1,638                 1,616
hold cells, functional other               1,157                 1,142
hold cells, SRAM inputs                    211                   204
hold cells, scan shift                     270                   270
setup ``func`` slow                        +0.474 (+0.570) ns    +0.475 (+0.568) ns
setup ``shift`` slow                       +0.287 (+0.498) ns    +0.287 (+0.496) ns
hold ``func`` slow                         +0.231 (+0.139) ns    +0.222 (+0.131) ns
hold ``func`` fast                         +0.102 (+0.089) ns    +0.102 (+0.086) ns
hold ``shift`` slow                        +0.337 (+0.349) ns    +0.337 (+0.349) ns
hold ``shift`` fast                        +0.102 (+0.118) ns    +0.102 (+0.118) ns
static drop VDD (sign-off)                 0.605 mV, 0.050%      0.605 mV, 0.050%
static drop VSS (sign-off)                 0.434 mV, 0.036%      0.434 mV, 0.036%
static drop VDD / VSS (flow)               5.28 / 5.48 mV        5.28 / 5.48 mV
router DRC after the ECO                   0                     0
=========================================  ====================  ====================

The power rises by 0.026 mW at full load, 0.024 mW at half rate and 0.022 mW at idle, and
decap leakage accounts for 0.021 mW of each. The router's seed alone moved the full-load figure
by 0.004 mW (``decap-0s``, 71.084 mW). The ratios pass (``scripts/power_ratios.py`` on the three
``decap-6`` runs, with the ``route-14`` figures from *Power at idle, half and full rate*). The
sign-off's static drop (``--only ir``) is the
same to the microvolt, worst at a clock buffer in the middle band (x 853 um, y 1320 um) outside
the strips. The flow's own analysis in its final report (slow corner, default activity, 128 mW)
is unchanged too. Neither can show decoupling, since a static analysis sees only the decap
cells' leakage current and not the charge they hold.

Routed ECO
----------

``remove_fillers`` deletes the decap cells too: on the filled database of ``decap-6`` it took
all 34,349 of them with the 47,674 fill cells. ``flow/route_eco.tcl`` now removes only
instances of the ``FILL_CELLS`` masters, and kept every decap cell. The final DEF has the same
34,349 decap cells as the database after detailed routing, all FIXED.

=====================================  ==============  ==============
ECO                                    route-14        decap-6
=====================================  ==============  ==============
endpoints under the hold margin        311             311
hold buffers added                     1,271           1,249
cells resized                          278             253
cells new, moved or resized            1,290           1,272
nets routed again                      2,161           2,152
hold buffer to load, median            13.3 um         16.2 um
hold buffer to load, 90th percentile   59.2 um         62.4 um
=====================================  ==============  ==============

The ECO found room for its buffers about 3 um further from their loads than before. On
``decap-6``, ``make route-check`` passed (slack of every mode and corner, no router marker after
routing or after the ECO), and the equivalence check of the routed netlist against the RTL
(``make equiv-layout``) passed. The decap cells, like fill and antenna cells, stay out of that
netlist.

DRC
---

The kit's KLayout deck (``run_drc.py``, all rules but density) ran on two windows of 200 x 200
um cut from the final GDS (``make decap-drc-window``). Markers within 2 um of a window's edge
come from shapes that the cut itself made and are counted apart.

==================  =========================  ======  ============  ==============
run                 window (um)                decap   inside        edge band
==================  =========================  ======  ============  ==============
route-14            S2, 700 1700 900 1900      0       0             1,893
decap-1             S2, 700 1700 900 1900      495     0             2,042
decap-6             S2, 700 1700 900 1900      495     0             2,051
decap-6             S1, 880 540 1080 740       712     0             1,374
==================  =========================  ======  ============  ==============

No window has a marker inside, M1.b included. As a bad input, two Metal1 rectangles 0.1 um apart
added to the ``decap-1`` window gave 5 M1.b markers inside, and ``scripts/gds_window.py count``
exited with 1. ``scripts/decap_tiles.py`` exits with 2 on a power report of another layout
(50,320 cells without power).

Not checked
-----------

- The full DRC and LVS of the sign-off. The windows hold 1,207 of the 34,349 decap cells. The
  decap cells hold MOS devices in the GDS and, like the fill cells, are absent from the routed
  netlist (``6_final.v``). Whether the sign-off's LVS takes them from the DEF was not checked.
- Droop under switching. No dynamic analysis is available here, so the benefit of the 961 pF
  (estimate) is not measured.
- The reserve was sized on the ECO of ``route-14`` only.
