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

Every logic input, the gate's ``SCE`` and the flops' ``D`` are tied low (``GATE`` and ``SCE``
were the other way round up to ``spares-6``, see *Spare gate pins and the timer* below). The inputs of a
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
  Each module's gate had ``GATE`` tied low and ``SCE`` on scan enable up to ``spares-6``,
  and has ``GATE`` on scan enable and ``SCE`` tied low since, so the flops are clocked in
  shift only. Since ``spares-6`` the gates go in groups of up to six modules of
  one clock: the head sits on the clock port's net before the tree (``clk`` or
  ``hclk``), and the others on the head's gated clock (*The tree with the spares*).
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
spares-5    tree stage alone, 5a to 5i and 5j (below)                  --         --         --
spares-6    spare gates in groups of up to 6, the head on the clock,   143.1 um   +0.380     +0.088
            the others behind its gated clock; flow after the clock
            tree changes of this release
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
- The tree grew by 436 cells and its power by 1.10 mW. ``spares-4`` joined the gates to
  the built tree instead and still built 4,807 buffers (1.1: 4,372), so the cell count
  was first taken for the cause. The ``spares-5`` runs below show that the count moves
  with the room in the rows and that the power comes from the spare gates on the
  ungated clock.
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

The tree with the spares
------------------------

The ``spares-5`` runs rebuilt the tree stage alone (``make cts`` on a saved placement,
flow of this branch after the clock tree changes of this release, four threads). Power is
the tree stage's estimate at the typical corner with the full-load activity of the
sign-off's power check on ``spares-3``, wires from the placement. It reads the sequential
group about 8 mW under the sign-off, so only differences between these runs count.

=====  ============  ====================================================  =======  =======  =========  =======  =======
run    placement     change before the tree                                clk      tree     clk tree   clock    total
                                                                           buffers  cells    wire um    mW       mW
=====  ============  ====================================================  =======  =======  =========  =======  =======
5a     ``spares-3``  none (spares FIRM, every spare gate on ``clk``)       4,808    4,872    403,723    17.160   75.812
5b     1.1           no spares (``spares-0``)                              4,372    4,436    378,410    16.212   74.842
5c     ``spares-3``  spares PLACED for the tree, put back after            4,404    4,450    403,502    17.026   75.545
5d     ``spares-3``  spares taken out                                      4,798    4,841    385,023    16.635   74.895
5e     1.1           design cells inside the 109 module boxes FIRM         4,657    4,719    385,951    16.400   75.003
5f     1.1           one design cell FIRM                                  4,372    4,436    378,326    16.196   74.807
5g     ``spares-3``  spare gates off the clock for the tree, then on the   4,751    4,795    392,408    16.551   75.239
                     nearest leaf net, behind design gates too
5h     ``spares-3``  as 5g, spares PLACED for the tree                     4,856    4,915    383,950    16.386   74.877
5i     ``spares-3``  spare gates in groups of up to 6, head on ``clk``     4,766    4,817    412,319    16.438   75.057
=====  ============  ====================================================  =======  =======  =========  =======  =======

Cause
~~~~~

The spare clock gates cost the power, not the count of tree cells.

- Each spare gate on ``clk`` is a sink whose flops the tree builder balances with the
  rest, so it wants the clock about as early as a design gate. In this design only 339
  of the 1,373 design gates hang on the ungated tree (the other 1,034 sit behind another
  gate), and in 5b only 209 nets of that tree have the clock's polarity. Most modules
  have none of them nearby. In 5a the builder gathered the spare gates into clusters of
  their own: 59 nets hold spare gates alone, span 489 um on average and are driven by
  ``sg13g2_buf_8`` (nets of design gates: 168 um). These nets alone hold 28,900 um of
  wire, which switches in function, and the clk tree has 25,300 um more wire than in 5b.
- With the gates off the clock for the tree, the clock group read 0.61 mW (5a to 5g)
  and 0.64 mW (5c to 5h) less, whatever the cell count.
- The count is not the cause. It follows the room in the rows and moves by several
  hundred cells with small changes (4,372 to 4,915 above). FIRM cells in the rows raise
  it (5e, 285 buffers more on the 1.1 placement, 0.19 mW), as in ``spares-4``, which
  kept the spares FIRM. PLACED spares lowered it once (5c) and raised it once (5h
  against 5g). One FIRM cell changes nothing (5f).
- The sinks did not move because of the modules alone. Between the ``spares-0`` and
  ``spares-3`` placements 10,580 of 11,199 flops moved, by 5.5 um on average and by
  more than 20 um only 141 times, because the resize stage's repair took another course
  (3,605 buffers removed against 3,893). The leaves come out smaller over the whole
  core, not only beside the modules (mean sinks per leaf buffer in 5a, by distance to
  the nearest spare gate's place: 4.09 within 30 um, 3.88 beyond 100 um; 5b: 4.73 and
  4.63).
  With the spares taken out of that placement (5d) the count stays as high as in 5a,
  but the clock group reads 0.53 mW less.

5g and 5h are measurements, not fixes: they hung the spare gates on leaf nets behind
design gates, which ``make spares`` rejects and a metal change could not use as a free
clock. A run that put each gate on the nearest net of the ungated tree with the clock's
polarity instead (``spares-5j``, spares PLACED as in 5h) found one 125 um away on
average and 740 um at most. The added wire made the clk tree about 0.25 ns later on
average (mean register 2.675 ns, 5b 2.421 ns), the
weight launch delay was held by the latency limit on all 20 of its nets, and the tree
stage's hold repair took 783 cells, so it was stopped after the tree stage.

Fix
~~~

The spare gates go in groups of up to ``SPARE_CLOCK_GROUP`` (6) nearby modules of one
clock (``flow/spares.tcl``, 19 groups). The head, the gate nearest the group's middle,
stays on the clock port's net, and the other gates take their ``CLK`` from the head's
``GCLK``. The tree builder then reaches 19 heads instead of 109 gates on the ungated
tree, and the subtree below each head is clocked in shift only. Nothing else changes:
the modules, their place and pattern, their ties, ``dont_touch``, the chains and the
resets. A metal change that uses a spare flop outside a head module must also enable
its group's head (*Lensel-LDP integration notes*, *Spare cells*). ``make spares``
accepts a gate behind its group's head and checks the group size.

The tree stage (5i) read 0.72 mW less clock power than 5a and 0.23 mW more than 5b, and
the estimate still counts the subtrees below the heads as switching.

``spares-6`` is the whole flow with the groups (``make gds``, four threads), from global
placement on, so its placement is new. The tree stage built 4,482 ``clk`` buffers, kept
the SRAM leads at 0.986 to 1.048 ns and ended met (``wns max 0.000``). The routed ECO read
+0.380 ns of setup and +0.088 ns of hold on the flow's extraction. Power is the sign-off's
power check (``signoff run signoff/lensel_ldp.toml -j 4 --only power --out
build/signoff/power_6``), the shares summed from its ``power/instances.tsv``. ``clock-4``
is the same flow without spares (*Clock tree reading and the latency limit*).

==================================  =============  =============  =============  ================
figure                              ``clock-4``    ``spares-3``   ``spares-6``   run
                                    no spares      earlier flow
==================================  =============  =============  =============  ================
standard-cell power, full load      68.33 mW       69.82 mW       69.19 mW       sign-off power
of it clock power                   15.92 mW       16.98 mW       16.38 mW       sign-off power
of it sequential power              37.06 mW       37.51 mW       37.62 mW       sign-off power
tree cells (``clkbuf_*``)           4,436          4,872          4,531          instances.tsv
their power                         12.46 mW       13.56 mW       12.97 mW       instances.tsv
spare clock gates (109)             --             0.177 mW       0.031 mW       instances.tsv
spare flops (218)                   --             0.015 mW       0.020 mW       instances.tsv
latest ``clk`` register, slow       2.783 ns       2.879 ns       2.773 ns       clock tree report
SRAM clock leads, slow              --             up to          0.960 to       clock tree report
                                                   1.321 ns       1.042 ns
hold-repair cells, functional, all  --             221, 364       133, 286       make hold-buffers
==================================  =============  =============  =============  ================

``make layout-clock-tree`` met every limit in both modes at both corners (``Clock tree
func slow: every limit met``). ``make spares`` passed, its ``ties`` line now reads
``clock gates on a clock port (19 heads of 109 gates in groups) or behind their group's
head``, and ``make hold-buffers`` passed. A copy of the final DEF with
``spare_s1_10_gate/CLK`` (a member of the group under ``s1_09``) moved onto the gated
clock of a design gate made ``make spares``'s script exit with 1::

    FAIL  ties          1 findings: spare_s1_10_gate/CLK does not reach a clock port
    FAIL  resets        None: 2 spare flops on no reset; clk: 212 spare flops on net3976; hclk: 4 spare flops on hresetn; not on their domain's reset: spare_s1_10_flop0 spare_s1_10_flop1

The groups took 0.63 mW off ``spares-3``, but ``spares-6`` is still 0.24 mW over the
target of 68.95 mW and 0.86 mW over the same flow without spares. Of that, 0.45 mW is
clock power (the tree 0.51 mW, with 95 cells more than ``clock-4``) and 0.57 mW
sequential power, against 0.16 mW less combinational power. The sequential group holds
11,417 flops against 11,199, 102 of them ``sg13g2_sdfrbp_2`` against 71. Between ``clock-3`` and ``clock-4``, which differ only in the power recovery's setup
margin, the sequential power moved by 0.66 mW, so that part is not clearly the spares'
own. ``make hold-buffers`` counts 20 weight launch delay cells on top of the 133 and 286.

Spare gate pins and the timer
-----------------------------

The integrated layout ``integ-4`` (spares-6's groups with the clock, reset and hold ECO
changes) failed the sign-off's ``constrained`` check, in both modes, on the early DEF and on
the final one::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 103 endpoints are unconstrained: scan_out[12], scan_out[3],
            u_acc0.dout[16]$_DFFE_PP0P_/SCD, ...
            fail endpoints/shift: 103 endpoints are unconstrained: ...

Each of them is the scan input after a spare flop. The groups' runs had not run that check.
In a timing session of our own on the final database of ``integ-4`` in ``shift`` the head
gate ``spare_s2_06_gate`` had a clock on ``CLK``, ``GATE`` at 0 from its tie cell and ``SCE``
at 1, and the timer still read ``GCLK`` as a constant 0. With ``GATE`` taken from a flop
output instead, ``GCLK`` carried the clock. The timer thus reads a gate with a tied enable as
shut for good and leaves out the test enable, which the kit's latch ORs in. The flow's own
timing saw the same, so the spare flops and their chain links had no hold repair either.

The fix keeps the gate's function. The enable pin ``GATE`` now takes ``scan_en`` and the test
enable ``SCE`` is tied low: the latch still opens on either pin, so the spare flops are clocked
in shift alone, and the timer sees their clock in shift. In the functional mode the flops are
stopped, so their outputs reach the next scan inputs with no launching clock. The sign-off's
functional constraints add ``constraints/lensel_ldp.func_spares.sdc``, a case analysis of 0 on
every spare flop's ``Q``: with the gate shut the flop keeps the value that reset gave it.
Synthesis does not read that file, since the spares come after it.

``spares-7`` (``sgp-1``) is ``integ-4``'s flow with the swapped pins, at 8 threads:

==================================  ==================  ==================
figure                              integ-4             spares-7
==================================  ==================  ==================
constrained, exceptions, sdc        failed (103 ends)   passed
slack, clocks, electrical           passed              passed
setup, hold (sign-off)              +0.411, +0.074 ns   +0.382, +0.071 ns
port skew on clk                    0.307 ns            0.256 ns
standard-cell power, full load      68.49 mW            69.56 mW
clock tree cells, their power       4,796, 12.42 mW     5,004, 13.28 mW
==================================  ==================  ==================

The tree grew by 208 cells and 0.86 mW, now that its builder sees 218 more clocked sinks
behind the spare gates. ``make spares`` passed on the final DEF, and failed on a copy of it
with ``spare_s1_05_gate/GATE`` moved onto its module's tie net::

    FAIL  ties          1 findings: spare_s1_05_gate/GATE is not on scan_en
    spares check: FAILED, 1 findings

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

- Full-load standard-cell power is 69.19 mW in ``spares-6``, 0.24 mW over the target of
  68.95 mW and 0.86 mW over the same flow without spares (*The tree with the spares*).
  Larger groups would take more branches off the ungated tree, but a metal change that
  enables a head then clocks every gate of its group. The rest of the gap is for the
  power recovery.
- The tree builder's cell count moves by several hundred cells with small changes of the
  rows' room, and FIRM cells raise it. No setting was found that fixes it.
- Hold at the sign-off missed by 0.012 ns on six ``s_axis_tdata`` inputs in ``spares-3``;
  ``spares-6`` has not been through the sign-off's slack check.
- The area without decap passes release 1.0's figure.

The SRAM clock leads of ``spares-3`` (six over 1.1 ns) are within 0.960 to 1.042 ns in
``spares-6``. Each point was measured on this branch alone and must be read again on the
layout that joins the other changes of this release, whose tree and routed ECO differ.

Not checked
-----------

- ``dont_touch`` itself, which the DEF does not carry: the check reads its effect (no
  spare resized or moved) instead.
- The count of focus modules, which depends on the placement: the check counts only the
  grid and channel modules against the settings.
- A metal-only change that uses the spares has not been tried on this layout.
- ``spares-6`` has not had the scan shift simulation (``make scan-check``), ``make
  equiv-layout`` or the sign-off's groups other than power. Its spare flops behind a
  group's head take the clock through two gates in shift.
- The ``spares-5`` trials changed the database around the tree stage with scratch hooks in
  the build folder, which are not part of the flow. Only 5i's grouping went into
  ``flow/spares.tcl``, where it is done at placement.
