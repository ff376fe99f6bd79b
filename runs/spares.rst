Spare cells in the base layers
==============================

Release 1.1 has no spare cells, so any late functional change needs new base layers. The
``spares`` runs add modules of spare cells to the 1.1 flow, from the same netlist,
outline, SRAM placement, pins and constraints. A hook after global placement
(``flow/spares.tcl``, sourced with the capture registers' move by
``flow/place_global_post.tcl``) places them FIRM, and the rest of the flow places, repairs
and fills around them. Figures are from ``spares-3`` unless another run is named.

Mix
---

Each module holds 22 cells, 345 um2, enough for a small change from its own cells.

==================  =====  ===============================================================
cell                count  reason
==================  =====  ===============================================================
nand2_1, nor2_1     2, 2   the two universal gates, two of each for a small decoder or an
                           AND-OR without leaving the module
and2_1, or2_1       1, 1   qualifying an enable without an extra inverter stage
xor2_1              1      compare, parity, conditional inversion
mux2_1              1      old or new value; with a flop it makes a register with enable
a21oi_1, o21ai_1    1, 1   two levels in one stage; the two most used complex gates of the
                           netlist (3,935 and 6,425 cells)
inv_1               2      polarity
buf_4               1      a long wire or a fanout up to the kit's limit of 8
dlygate4sd3_1       1      mends a new short path in metal; the largest step of the routed
                           ECO (about 0.25 ns at the fast corner)
buf_1               1      the routed ECO's smallest hold step (about 0.04 ns), or a repeater
slgcp_1             1      the kit's clock gate, in front of the module's flops
sdfrbp_1            2      the design's own scan flop with reset
tielo               4      30 tied inputs at 8 loads each at most
==================  =====  ===============================================================

Every logic input, the gate's ``GATE`` and the flops' ``D`` are tied low. The inputs of a
module share its four tie cells in turn (``nand0`` to ``nor1`` on the first).

Pitch and placement
-------------------

- Grid over each strip in even steps of at most 190 um across and 150 um up, each module
  in the middle of its grid cell: 3 rows of 14 in S1 (176.7 x 119.7 um) and in S2 (176.7 x
  148.9 um). A site is then at most half a step across plus half a step up from the middle
  of a module, less the module's half size (15 and 5.7 um): 142 um in S2, inside the
  150 um that the specification allows (Manhattan distance, which is what a metal ECO
  routes). A coarser step across (200 um, 13 columns) would leave 149 um with no room for
  the search below.
- Channels: one module for every 250 um of a gap between SRAM columns, against its west
  side (2 in each gap of the outer rows, 3 in each gap of the middle band). A channel
  module is 5 rows of 18.24 um, which leaves the east 11.5 um of every row for the wires
  that cross the gap.
- Focus groups: a finer grid of 130 um over the middle half of each group's cells in x
  and y (register file ``u_regs``, AHB-Lite slave ``u_ahb``, the handshake's
  synchronizers and request flags, the result FIFO and the flux unit's control
  registers), without spots that already have a module within 65 um. Each group keeps
  one module at least. The ``ahb`` modules are clocked by ``hclk``.
- Each wanted spot is searched outwards for free rows, off the SRAM capture bands and
  fixed cells. Modules may stand in the link regions, which have room.

==========  =======  ==============================================================
modules     count    clock
==========  =======  ==============================================================
s1, s2      42, 42   the nearest flop's: clk, but hclk for ``s2_29`` beside the AHB-Lite slave
chan        14       the nearest flop's: clk
regs        3        clk
ahb         1        hclk
handshake   1        the nearest flop's: clk
fifo        3        clk
flux        3        clk
all         109      107 on clk, 2 on hclk
==========  =======  ==============================================================

``make spares`` on the final DEF of ``spares-3``::

    PASS  modules       109 modules of 22 cells, 2398 spare cells
    PASS  area          37576 um2 of spares, 2.58 % of 1457422 um2 of standard cells without decap and fill (1.0 to 3.0 %)
    PASS  ties          every spare input tied to a tie cell of its module, every output open; clock gates on a clock port and scan_en, flops on their gate, scan_en and a chain
    PASS  resets        clk: 214 spare flops on net3976; hclk: 4 spare flops on hresetn
    PASS  unmoved       2398 spare cells where placement put them
    PASS  strip S1      y 381.70 to 740.80 um: 42 grid modules of 42, farthest site 128.0 um from a module (at most 150), at (30, 616)
    PASS  strip S2      y 1473.72 to 1920.32 um: 42 grid modules of 42, farthest site 143.1 um from a module (at most 150), at (30, 1916)
    spares check: passed

The spare area is 2.66% of release 1.1's 1,414,479 um2 of cells without decap.

=====================  ==============  =====  ===  ==============  =============
channel (gap centre)   rows            cells  own  nearest module  farthest site
=====================  ==============  =====  ===  ==============  =============
outer south, x 845     y 30 to 382     341    2    0 um (inside)   88.8 um
outer south, x 1689    y 30 to 382     363    2    0 um            88.8 um
middle band, x 845     y 741 to 1474   39     3    0 um            122.8 um
middle band, x 1689    y 741 to 1474   114    3    0 um            122.8 um
outer north, x 845     y 1920 to 2272  421    2    0 um            88.8 um
outer north, x 1689    y 1920 to 2272  326    2    0 um            88.8 um
=====================  ==============  =====  ===  ==============  =============

Ties, protection and clocks
---------------------------

- Logic cells, tie cells and the tie nets are ``dont_touch`` (set in the database, so it
  holds in every later stage). The check's ``masters`` and ``unmoved`` lines show that
  no stage resized or moved a spare: the tree and its repair, the global-route repair and
  power recovery, decap, and the routed ECO, which removes fill cells only. The routed ECO
  sizes delay cells down by master, and now leaves dont_touch cells alone, since the
  spare ``dlygate4sd3_1`` would have stopped it.
- The flops and the gate are left free, for the tree builder reconnects their clock pins.
  Each module's gate sits on the clock port's net before the tree (``clk`` or ``hclk``),
  ``GATE`` tied low and ``SCE`` on scan enable, so the flops are clocked in shift only.
  Their ``RESET_B`` is on the root of their domain's reset net (the reset synchronizer's
  output for ``clk``, ``hresetn``'s port buffer for ``hclk``), so that a reset tree built
  later from that net's loads takes them in.
- Scan enable is taken only after the resize stage's repair (``flow/spares_scan_enable.tcl``,
  from the net of the nearest design scan flop or gate). See ``spares-2`` below.
- Scan: each spare flop joins its domain's chains beside the nearest flop, and the ``clk``
  chains are cut again into 15 equal runs. Chains 0 to 14 now hold 754 or 755 flops
  (1.1: 739 or 740, +15), chain 15 holds 105 (1.1: 101). The scan order after the tree
  handles the spares like any other flop.

Runs
----

==========  =========================================================  =========  =========  ========
run         change                                                     S2 reach   setup ns   hold ns
==========  =========================================================  =========  =========  ========
spares-1    114 modules, kept out of every floorplan region            164.8 um   +0.334     +0.088
spares-2    allowed in the link regions                                143.1 um   -0.175     +0.088
                                                                                  (-0.354)   (+0.027)
spares-3    spare scan enable after the resize stage, focus boxes on   143.1 um   +0.555     +0.088
            the middle half, one module per focus group at least                  (+0.439)   (-0.012)
spares-4    as spares-3, with the spare gates joined to the built      143.1 um   +0.511     +0.089
            tree's nearest leaf instead of the clock port (not kept)
==========  =========================================================  =========  =========  ========

Setup and hold are the routed ECO's own reading (flow extraction), in brackets the
sign-off's (``signoff run ... --only equiv,structure,crossings,electrical,clocks,placement,slack``).
``spares-3`` was run twice and gave the same placement both times. Release 1.1 (``route-20``) had +0.590 ns and +0.074 ns in the flow, +0.563 and +0.031 ns
at sign-off.

``spares-1`` kept the modules out of the link regions, which pushed the bottom row of S2
modules beside the middle band up by the region's depth, and a site at (898, 1474) was
164.8 um from a module.

``spares-2`` left the spare gates and flops on the unbuffered ``scan_en`` net from global
placement on. The resize stage's buffer tree for it then came out slower, and the setup
repair after it started at -12.1 ns on 5,384 ends (1.1: -9.9 ns on 1,389), judged the
target out of reach (RSZ-9960) and stopped at -5.475 ns with 199 ends short, where 1.1
ended met. The sign-off read -0.354 ns of setup on the weighted sum
(``u_flux.u_sum.step[0]`` to ``covariance[85]``) and 207 ps of clock slew at two pins.

``spares-3`` connects the spare ``SCE`` pins only after the resize stage's
``repair_design``, each to the net of its nearest design neighbour. The stage then ended
met (``wns max 0.000``), and the flow's setup came back to +0.555 ns. The sign-off passed
equiv, structure, crossings, electrical, clocks and placement, and failed slack on hold
alone::

    FAIL  slack        40 of 42 items passed, 212 s
            fail hold/func/fast_1p32V_m40C: -0.012249 ns (at least 0), s_axis_tdata[5] to u_pipe.u_stream.in_data[5]$_DFFE_PP0P_/D; 6 of 24631 endpoints miss, by 0.03966 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.012249 ns (at least 0), s_axis_tdata[5] to u_pipe.u_stream.in_data[5]$_DFFE_PP0P_/D; 6 of 23631 endpoints miss, by 0.03966 ns in all
    PASS  clocks       16 of 16 items passed, 361 s

The six ends are ``s_axis_tdata`` inputs into ``u_pipe.u_stream.in_data``, where the
routed ECO read at least +0.088 ns on the flow's extraction. That is the gap between the
flow's and the sign-off's reading that the routed ECO on the sign-off's parasitics is to
close, and these ends are not spare cells.

``spares-4`` left the spare gates off the clock until the tree was built, then put each
on the nearest tree net of its clock with room under the fanout limit. The gates stood
149 um from their nets on average and 707 um at most, the tree came out as large as in
``spares-3``, and the SRAM and weight leads read worse at the tree stage, so the change
was taken back.

Cost
----

A run of the same flow without the spares at the same four threads (``spares-0``,
hooks of release 1.1 given on the command line, in ``build/base``) placed every cell
where ``route-20`` has it and read the same routed ECO slacks (+0.565 and +0.088 ns), so
the figures of release 1.1 stand for the flow without spares. Power is the sign-off's
power check at full load (``signoff run signoff/lensel_ldp.toml -j 4 --only power``), the
spare cells' share summed from its ``power/instances.tsv``.

==================================  =================  =================  ======================
figure                              release 1.1        spares-3           run
==================================  =================  =================  ======================
standard-cell power, full load      68.37 mW           69.82 mW           sign-off power
of it clock power                   15.89 mW           16.98 mW           sign-off power
of it tree cells (``clkbuf_*``)     12.46 mW           13.56 mW           instances.tsv
tree cells                          4,436              4,872              final DEF
spare cells                         --                 0.192 mW           instances.tsv
- spare clock gates (109)           --                 0.177 mW           instances.tsv
- spare flops (218)                 --                 0.015 mW           instances.tsv
- spare leakage, all 2,398 cells    --                 0.46 uW            instances.tsv
cell area without decap             1,414,479 um2      1,457,422 um2      make spares
hold-repair cells, functional, all  118, 269           221, 364           make hold-buffers
clk chains                          739 or 740 flops   754 or 755 flops   placement log
hclk chain                          101 flops          105 flops          placement log
clk mean register arrival, slow     2.522 ns           2.579 ns           sign-off clocks
port skew on clk, slow              0.486 ns           0.323 ns           sign-off clocks
==================================  =================  =================  ======================

- The spares draw 0.192 mW, nearly all of it in the clock pins of their gates, which see
  the clock in function. Their flops take 67 nW each, so their clocks are off in
  function, and their leakage is 0.46 uW in all.
- The tree grew by 436 cells and its power by 1.10 mW. That is not the spare gates as
  sinks: ``spares-4`` joined the gates to the built tree instead, so that the tree
  builder saw the 11,110 sinks of release 1.1 alone, and it still built 4,807 buffers
  (1.1: 4,372) and ended with 4,866 tree cells. The tree builder answers the placement
  around the modules with more, smaller clusters (fanout 3 in 968 of its buffers, 534
  in 1.1), and that, not the spares' own pins, takes the power over the target of
  68.95 mW.
- The clock tree report of the final layout (``make layout-clock-tree``) gives the
  latest ``clk`` register at 2.879 ns at the slow corner (1.1: 2.979 ns), over 11,110
  sinks in ``func`` and 11,324 in ``shift``, where the 218 spare flops are clocked. It
  fails on the SRAM clock lead: six SRAMs lead their registers by 1.121 to 1.321 ns
  (``u_acc0`` to ``u_acc2``, ``u_acc4`` to ``u_acc6``), over the 1.1 ns limit, where the
  tree stage read 0.99 to 1.05 ns. Their registers arrive up to 0.3 ns later than in 1.1
  after the larger tree was taken a size down (2,640 of 3,264 tree cells, 1.1: 1,829 of
  2,684) on the tree stage's estimates. The report now leaves out sinks whose clock is
  shut in the mode (the spare flops in ``func``), which read an arrival of -inf.
- The area without decap grows by 42,943 um2, of it 37,576 um2 of spares, and passes
  release 1.0's 1,446,255 um2.
- The scan shift simulation (``make scan-check``) passed on ``spares-3``, 16 chains of
  754 or 755 flops and one of 105, 1,011 shift cycles (1.1: 996), ``SCAN PASS 4775
  bits``. ``make equiv-layout`` proved the routed netlist equal to the RTL (exit 0,
  90 s), the spare flops being registers that feed only scan inputs.

Bad inputs
----------

``scripts/check_spares.py`` was run on two copies of the final DEF of ``spares-3``, and
exited with 1 on both. A spare with a floating input (``( spare_s1_05_nand0 A )`` taken out
of its tie net)::

    FAIL  ties          1 findings: spare_s1_05_nand0/A floating
    spares check: FAILED, 1 findings

A module removed (the 22 cells of ``s2_20`` out of COMPONENTS and of every net)::

    FAIL  ties          2 findings: spare_flux_02_flop0/Q is not on a chain alone; spare_s2_06_flop1/SCD is not on a chain
    FAIL  strip S2      y 1473.72 to 1920.32 um: 41 grid modules of 42, farthest site 143.1 um from a module (at most 150), at (30, 1916)
    spares check: FAILED, 2 findings

The removed module's neighbours on the chain lost their link, and the grid count found
the module missing; the coverage alone would not have, since the neighbours still reach
that part of S2 within 150 um.

Open
----

- Full-load standard-cell power is 69.82 mW, over the target of 68.95 mW, because the
  tree grows with the spares' placement (above). The spares' own share is 0.19 mW.
- Six SRAM clock leads read over 1.1 ns on the routed layout.
- Hold at the sign-off misses by 0.012 ns on six ``s_axis_tdata`` inputs.
- The area without decap passes release 1.0's figure.

Each was measured on ``spares-3`` alone. None of them is in a spare cell, and each must be
read again on the layout that joins the other changes of this release, whose tree and
routed ECO differ.

Not checked
-----------

- ``dont_touch`` itself, which the DEF does not carry: the check reads its effect (no
  spare resized or moved) instead.
- The count of focus modules, which depends on the placement: the check counts only the
  grid and channel modules against the settings.
- A metal-only change that uses the spares has not been tried on this layout.
