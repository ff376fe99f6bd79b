Congestion in the gaps of the middle band
=========================================

Runs ``place-2`` to ``place-6``, first synthesized netlist, judged by a trial global
route of the placed design (``make layout-congestion``, overflow summed over gcell edges).

Cause
-----

The rows R2 and R3 form a band 703 um high that blocks Metal1 to Metal4. Every net between
S1 and S2 crosses it through one of the two 60 um gaps, on Metal2 and Metal4 only. In
``place-2`` the trial route overflowed by 6,908, almost all on Metal2 in the east gap of
the middle band, evenly along its height (about 160 per 50 um). The nets there were the
link (all 104 launch-to-arrive wires, as the arrive registers sat in the east of S2), the
two fields of u_acc6's update slices from the east of S1, history addresses and scan.

Fixes, one at a time
--------------------

==========  ==========================================================  ========
run          change                                                      overflow
==========  ==========================================================  ========
place-2      capture registers beside their pins                          6,908
place-3      soft placement blockages in the two middle-band gaps         6,861
place-4      Metal2 global-route adjustment 0.65 to 0.4                   2,609
place-5      link slots 0 and 1 by the west gap, 2 and 3 by the east     3,277
place-6      link slots 0 to 2 by the west gap, slot 3 by the east        665
==========  ==========================================================  ========

The link's launch and arrive registers are kept in regions along the middle band's halo,
beside the gap that their slot uses (``LINK_WEST_SLOTS``). ``place-5`` split the link
evenly and still overloaded the east gap, since u_acc6's 52 field wires also cross there.
With ``place-6`` the worst edges are in the west gap of R4 (AHB pins, 151) and in S1
(99). On the ``place-6`` placement, Metal2 at 0.65 again overflowed by 5,361, so 0.4 stays.

Setup and hold at placement stayed met with the planned SRAM clock lead in every run
(hold WNS 0.054 to 0.082 ns). Placement took 76 to 86 s on 8 threads.

Not checked: detailed routing of these placements, and whether Metal2 at 0.4 costs the
router the time that 0.65 saves.
