=============================
Lensel-LDP integration notes
=============================

``lensel_ldp`` is one flat hard macro in IHP SG13G2, 2533.92 x 2302.02 um
(5.833 mm2). The outline was frozen at RTL freeze. The block runs on two
asynchronous clocks, ``clk`` at 125 MHz in release 2.0 (111 MHz in releases
1.0 to 1.3) and ``hclk`` at 50 MHz, and has two active-low resets, a sample
stream in, a result stream out, an AHB-Lite slave and 16 scan chains. It holds
twelve RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, whose BIST ports are tied off
inside, so the chip gets no memory test access through the block.

The final layout of release 1.1 (``route-20``, commit 89085c4) is signed off, and
the figures below come from it unless a run is named. The layout of release 1.2
(``integ-13``, commit ba549d9), built from the same netlist, adds the spare cells
and the changes in the section Release 1.2. It has the netlist, pins,
clocks and constraints of release 1.0 (``route-14``), whose figures are given
beside where they changed. Behaviour at the ports and
registers is given in *Lensel-LDP interface*, and the internal design in
*Lensel-LDP specification*.

Release 2.0 is a new layout at 125 MHz that takes release 1.3's place in the
chip with the same outline, pins and supply straps. Section Release 2.0 gives
what it changes for the chip. The clock periods, budgets and layout figures in
the other sections are those of releases 1.0 to 1.3.

The portrait derivative is release 2.0's netlist on an outline of its own, for
a second SoC whose slot is at most 2.30 mm wide. It does not fit release 2.0's
place in the first chip. Section Portrait derivative gives everything that
differs for it, and the layout figures of the other sections do not apply to
it.

Pins
====

The sample source (the sensor readout block) should sit west of the block, the
result sink (the DMA) east of it, the AHB-Lite interconnect north of it and
the test controller south of it. Signal pins on the west and east edges are on
Metal3. On the north and south edges they alternate between Metal2 and Metal4,
so a bus is split between the two layers. The north and south pins stand in the
60 um gaps between the SRAMs of the outer rows. Every signal pin is a 0.72 x
0.2 um rectangle at the die edge.

The table is written by ``scripts/pin_table.py`` from the final DEF of
``route-14`` (``python3 scripts/pin_table.py build/flow/final.def``), and the pins
of ``route-20`` stand in the same places. Positions
are in um from the die's south-west corner, and a span runs from the first pin
shape to the last.

=====  ====================  ======  =====  ============================================================
edge   span (um)             layer   count  pins
=====  ====================  ======  =====  ============================================================
west   y 367.40 to 438.16    Metal3  15     rst_n, s_axis_tlast, s_axis_tvalid, s_axis_tdata[11:0]
west   y 741.20 to 755.68    Metal3  6      clk, s_axis_tready, s_axis_tdata[15:12]
east   y 1598.00 to 1843.48  Metal3  35     m_axis_tlast, m_axis_tready, m_axis_tvalid,
                                            m_axis_tdata[31:0]
north  x 815.42 to 874.18    Metal2  32     hclk, hmastlock, hresetn, hwrite, haddr[10:9,7,5,3,1],
                                            hburst[2:1], hprot[3,1], hsize[2,0], hwdata[30,28,26,24,22,
                                            20,18,16,12:9,7,4,2,0]
north                        Metal4  30     hready, hsel, haddr[11,8,6,4,2,0], hburst[0], hprot[2,0],
                                            hsize[1], htrans[1:0], hwdata[31,29,27,25,23,21,19,17,15:13,
                                            8,6:5,3,1]
north  x 1659.26 to 1718.98  Metal2  18     hreadyout, irq, hrdata[31,29,27,25,23,21,19,17,15,13,11,8,6,
                                            4,2,0]
north                        Metal4  17     hresp, hrdata[30,28,26,24,22,20,18,16,14,12,10:9,7,5,3,1]
south  x 815.42 to 874.18    Metal2  8      scan_in[6:5,3,0], scan_out[6,4,2,0]
south                        Metal4  9      test_mode, scan_in[7,4,2:1], scan_out[7,5,3,1]
south  x 1659.26 to 1718.98  Metal2  8      scan_in[15,13,10:9], scan_out[14:13,11,9]
south                        Metal4  9      scan_en, scan_in[14,12:11,8], scan_out[15,12,10,8]
=====  ====================  ======  =====  ============================================================

The abstract LEF blocks Metal1 to TopMetal1 over the whole die, so the chip
reaches the signal pins from outside the outline and routes nothing over the
block below TopMetal2.

Clocks
======

==========  ========  =========  ========  ==============  ===========================================
clock       pin       func       shift     uncertainty     source and use
                                           setup / hold
==========  ========  =========  ========  ==============  ===========================================
``clk``     west      9.009 ns   40 ns     0.27 / 0.05 ns  the chip's core clock, on which the sample
                                                           source and the result sink must also run
``hclk``    north     20 ns      40 ns     0.60 / 0.05 ns  the AHB-Lite bus clock, asynchronous to
                                                           ``clk``
==========  ========  =========  ========  ==============  ===========================================

Both clocks are taken as they come, with no divider or multiplexer inside, and
every clock gate of the block sits below the pins. The specification allows an
insertion delay of 3.0 ns at the slow corner. The clock tree report of
``route-20`` and the sign-off's clock check gave these arrivals after the pin
(``route-14`` in brackets):

=========  =======================  ==============  ===============  ===============
clock      corner                   all sinks       registers        mean, registers
=========  =======================  ==============  ===============  ===============
``clk``    slow (1.08 V, 125 C)     1.391-2.979 ns  2.303-2.979 ns   2.522 (2.227) ns
``clk``    typical (1.20 V, 25 C)   not reported    not reported     1.604 (1.489) ns
``clk``    fast (1.32 V, -40 C)     0.617-1.294 ns  1.006-1.294 ns   1.082 (0.997) ns
``hclk``   slow                     1.014-1.155 ns  1.014-1.155 ns   1.065 (0.998) ns
``hclk``   typical                  not reported    not reported     0.662 (0.630) ns
``hclk``   fast                     0.433-0.496 ns  0.433-0.496 ns   0.438 (0.429) ns
=========  =======================  ==============  ===============  ===============

The earliest ``clk`` sinks are the SRAM clock pins, which lead the registers by
0.91 to 1.06 ns by design (*Lensel-LDP specification*, section Early SRAM clock
branch). The tree of release 1.1 is later than that of 1.0, because its cells
were taken a size down to save power, and its latest register lies 20 ps inside
the limit. Port budgets count from the mean arrival at the
block's registers. The chip should therefore clock the registers that face the
block at about that arrival, or take the difference out of its own budget. Note
that an earlier clock at the chip's launching registers also eats into the
block's hold margin at its inputs, since the minimum outside delay is 0.

The crossings between ``clk`` and ``hclk`` lie inside the block, each through a
two-flop synchronizer or a holding register that the handshake keeps still. The
chip's constraints must keep the two clocks asynchronous.

Resets
======

=============  ==========================  ================================================  ========
reset          assertion                   release                                           minimum
=============  ==========================  ================================================  ========
``rst_n``      asynchronous, active low    at any time. The block's two-flop synchronizer    80 ns
                                           (``ldp_reset_sync``) releases the core on the
                                           second ``clk`` edge after the pin rises.
``hresetn``    asynchronous, active low    on an ``hclk`` edge, as AHB defines it. The       80 ns
                                           release is timed against ``hclk`` with the bus
                                           budget of 9.0 ns outside.
=============  ==========================  ================================================  ========

The 80 ns is derived in *Lensel-LDP specification*, section Minimum reset
length. Either reset can be applied alone or both together, in any order.
``clk`` must run for the core to leave reset, and ``clk`` may stop only while
``rst_n`` is low. ``rst_n`` is the reset of both streams: the chip resets the
sample source and the result sink with it, or asserts it in step with ``clk``
through its reset controller. After the release the core runs a
clear sweep of 1024 ``clk`` cycles, and software must configure the block
again. The path from ``rst_n`` to the synchronizer is bounded at 9.0 ns and has
no hold or removal check. With ``test_mode`` at 1 the synchronizer is bypassed
and ``rst_n`` acts on every core flop directly.

Port timing
===========

The budgets are the delays outside the block as ``constraints/`` gives them,
against the clock named and counted from the mean clock arrival at the block's
registers. The inside figure is what is left after the uncertainty. Every input
is driven by an sg13g2_buf_4, and every output sees 15 fF (a neighbour's buffer
input and about 75 um of wire). The minimum outside delay is 0 on every port.
Setup is judged at the slow corner and hold at all three, with 5% OCV.

=============================================  =====  ====================  ====================
ports                                          clock  outside, max          inside
=============================================  =====  ====================  ====================
``s_axis_tdata``, ``s_axis_tvalid``,           clk    3.6 ns                5.1 ns
``s_axis_tlast`` (in)
``s_axis_tready`` (out, from a flop)           clk    3.6 ns                5.1 ns
``m_axis_tready`` (in)                         clk    4.5 ns                4.2 ns
``m_axis_tdata``, ``m_axis_tvalid``,           clk    4.5 ns                4.2 ns
``m_axis_tlast`` (out, from flops)
AHB-Lite inputs and ``hresetn``                hclk   9.0 ns                10.4 ns
``hreadyout``, ``hresp``, ``hrdata``, ``irq``  hclk   9.0 ns                10.4 ns
``test_mode``, ``scan_en``,                    clk    2.25 ns in func,      6.5 ns in func,
``scan_in[14:0]``, ``scan_out[14:0]``                 10 ns in shift        29.7 ns in shift
``scan_in[15]``, ``scan_out[15]``              hclk   5 ns in func,         14.4 ns in func,
                                                      10 ns in shift        29.4 ns in shift
``rst_n``                                      none   none                  9.0 ns to the
                                                                            synchronizer
=============================================  =====  ====================  ====================

The result stream has the larger budget because its sink lies across the die.
The scan ports get a quarter of their clock's period outside. ``test_mode`` and
``scan_en`` are held at 0 by case analysis in the functional mode and at 1 in
the shift mode. At the slow corner the clock reached every port register within
0.486 ns of the mean on ``clk`` and within 0.082 ns on ``hclk`` (sign-off of
``route-20``, limits 0.5 and 0.6 ns). The latest ``clk`` port register is
``u_regs.cfg_weight[219]``, whose write gate carries the weight launch delay. On
``route-14`` the figures were 0.185 and 0.036 ns.

Timing models
=============

The timing models (``lensel_ldp_slow.lib``, ``lensel_ldp_typ.lib`` and
``lensel_ldp_fast.lib``) are written from the final layout for the functional
mode, one corner a session, and carry no OCV derate. The block was signed off
with a 5% derate on cell and net delays (0.95 early, 1.05 late), and the chip
must apply the same derate to the models' arcs and to the paths of ``clk`` and
``hclk`` up to the block's pins. Without it the chip would time the block with
less margin than its sign-off used. Time the models with propagated clocks, and
read each corner's model with that corner's hand-off constraints and SPEF.
``make views`` checks that an input-to-register setup arc, a register-to-output
arc and the clock-to-output arcs of the models lie within 2% of the same paths
timed flat in the block (run record *Hand-off views of the final layout*).

Supply
======

The supply pins are the block's vertical TopMetal1 straps. They are read off the
final DEF by the same script.

=====  =========  ======  =====  ========  ===================  ===================
net    layer      straps  width  pitch     x of the first       y
                                           strap (um)           (um)
=====  =========  ======  =====  ========  ===================  ===================
VDD    TopMetal1  65      4 um   38.39 um  30.53 to 34.53       30.02 to 2272.41
VSS    TopMetal1  65      4 um   38.39 um  38.53 to 42.53       29.61 to 2272.00
=====  =========  ======  =====  ========  ===================  ===================

The straps stand in pairs, VDD to the west and VSS 4 um east of it, over the
full core height. One pair stands over each gap between the SRAM columns (VDD at
x 836.72 and VSS at 844.72, VDD at 1681.30 and VSS at 1689.30, west edges),
since the rows in the gaps reach the grid only through the pair above them. The
chip connects to the straps from its own TopMetal2 grid through TopVia2.

IR drop
-------

The specification's limit is a static drop of 3% (36 mV at 1.2 V) per rail,
from the chip's supply to any cell. The drops of the chip and the block add, so
we split the limit in two:

- the block's own share is 1.5% (18 mV) per rail, from its TopMetal1 straps to
  any of its cells;
- the chip's share is 1.5% (18 mV) per rail, from its supply down to the
  block's straps, at the block's full-load current.

The block's figures sit well inside its share:

==========================================  ===========================  ================  ================
analysis                                    run                          VDD               VSS
==========================================  ===========================  ================  ================
sign-off, workload activity, typical        ``route-20``, full sign-off  0.05% (0.66 mV)   0.04% (0.52 mV)
corner, 81.4 mW
flow's analysis, default activity, slow     ``route-20``, the flow's     0.49% (5.8 mV)    0.53% (6.3 mV)
corner                                      final report
==========================================  ===========================  ================  ================

Both analyses hold all 65 straps of each net at the ideal supply, and the
sign-off does so over the whole length of every strap. The chip's grid must
therefore land on every strap. Neither analysis includes the drop along a strap
between the chip's TopVia2 landings, and a feed on fewer straps has not been
analysed. The flow's figure is the larger one and uses about a third of the
block's share. The full-load power of 81.4 mW (workload run, SRAMs included) is
about 68 mA at 1.2 V. On ``route-14`` the flow read 0.44% and 0.46%.

Decoupling
----------

The free rows of the two logic strips hold 35,522 decap cells (19,911
``sg13g2_decap_8`` and 15,611 ``sg13g2_decap_4``, 366,184 um2), placed before
detailed routing where the workload's power density is highest. Each tile of
about 40 um keeps 20% of its free sites, and more beside ends near the hold
margin, for the routed ECO. The SRAM rows and the gaps between the SRAMs have
none. The kit's views give no capacitance for these cells. An ngspice run on
the kit's typical models gives 17.9 and 35.5 fF a cell, about 0.99 nF in all,
which is an estimate. Their leakage at the typical corner is 21.9 uW in all,
and the power figures below include it. No dynamic drop analysis was made, so
the chip should not count on the decap for its own supply budget.

TopMetal2
---------

The block has no shape on TopMetal2 or TopVia2 (``make layout-no-topmetal2`` on
the final GDS found none), and TopMetal2 over the block belongs to the chip.
The kit's rule TM2.bR (*SG13G2 Layout Rules*, section 5.25 TopMetal2) asks for
at least 5.0 um between two TopMetal2 lines where one of them is wider than
5.0 um and they run side by side for more than 50 um. Elsewhere the minimum
space is 2.0 um (TM2.b). The rule is a recommended one and is not checked
within inductor (IND) regions. It holds for the chip's power straps and rings
over the block as for any other line, and the block's sign-off does not check
it, since the block draws no TopMetal2.

Antennas
========

The abstract LEF gives every signal pin its antenna figures, with
ANTENNAGATEAREA for the gates that the pin's net reaches inside the block and
ANTENNADIFFAREA for the diffusion on it. An antenna diode (sg13g2_antennanp)
stands beside the first gate of every input port, so an input pin carries the
diode's diffusion and an output pin that of its driver. The 29 inputs that no
gate reads (``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]``,
``hwdata[31:16]`` and ``s_axis_tdata[15:12]``) end at the pin and get no diode.
The chip checks its own wires to the pins against *SG13G2 Layout Rules*,
section 7.1 Antenna Rules. The sign-off's antenna check on ``route-20`` found no
net inside the block that breaks a rule. On ``route-14`` neither did the stricter
reading of the kit's deck, which counts a diode or driver only from the layer on
which the net reaches it (``make antenna-strict``, run record *Strict antenna
reading of the final layout*). That reading of ``route-20`` is given in the run
table of ``runs/``.

Power
=====

The three figures are standard-cell power from the sign-off's power check, each
on the activity of its own testbench run on the routed netlist of ``route-20``
with extracted parasitics (``make power-ratios``), made with the files of commit
89085c4. Every pin was annotated in each run, and glitch power is left out
because the activity comes from a zero-delay simulation. The SRAMs add 0.01,
2.40 and 13.03 mW, which rest on the kit's typical SRAM Liberty and are
estimates. The decap cells' leakage (21.9 uW) is included. The last column gives
the gate-level runs of the same netlist in the simulator over the same windows,
with power from sta on the same SPEF (``make power-figures``). They read about 2%
higher, with the same ratios. Release 1.0 (``route-14``) gave 4.09, 34.97 and
71.08 mW.

===========  ===============  ====================  ====================  ===============  ===================  ==================
figure       testbench run    window (ns)           corner                layout, commit   sign-off power       gate-level
                                                                                           check                simulation
===========  ===============  ====================  ====================  ===============  ===================  ==================
idle         ``idle``         9,988 to 118,108      typical, 1.20 V 25 C  route-20,        3.96 mW (5.8%)       4.02 mW (5.8%)
                                                                          89085c4
half rate    ``half_rate``    9,988 to 287,469      typical, 1.20 V 25 C  route-20,        33.61 mW (49.2%)     34.32 mW (49.1%)
                                                                          89085c4
full rate    ``workload``     9,988 to 287,469      typical, 1.20 V 25 C  route-20,        68.37 mW (100%)      69.84 mW (100%)
                                                                          89085c4
===========  ===============  ====================  ====================  ===============  ===================  ==================

The specification allows idle at most 15% and half rate at most 65% of full
load. Idle means both clocks running and no lines, half rate 100 kHz lines and
full rate 200 kHz lines over several frames.

Scan
====

There are 16 chains, and ``scan_in[i]`` and ``scan_out[i]`` are the ends of
chain i. The scan shift simulation of the final netlist (``make scan-check``,
run record *Gate-level runs in the team's simulator*) traced them as follows.

=========  ======  ===============  ===============================
chains     clock   flops            scan pins (south edge)
=========  ======  ===============  ===============================
0 to 7     clk     739 or 740 each  west gap, x 815.42 to 874.18
8 to 14    clk     739 or 740 each  east gap, x 1659.26 to 1718.98
15         hclk    101              east gap, x 1659.26 to 1718.98
=========  ======  ===============  ===============================

- The ``clk`` flops are given to chains by location, the south strip (S1)
  before the north strip (S2), in 40 um columns from west to east, cut into 15
  runs of equal length. After the clock tree each chain is ordered again by
  distance and clock arrival, so that a flop mostly feeds one clocked no later
  than itself. No synchronizer stage stands first or last in a chain.
- No chain crosses a clock domain, so there is no lockup latch.
- Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at 40 ns
  (25 MHz). This is the constrained shift mode, and the sign-off of ``route-20``
  gave it a setup slack of +1.466 ns and a hold slack of +0.031 ns.
- With ``test_mode`` at 1 the reset synchronizer is bypassed, every SRAM is held
  off (A_MEN low), and every clock gate opens on ``scan_en``.
- ``scan_out`` is tied low in the RTL and the chains are stitched in the layout,
  so patterns must be made from the layout's netlist.

Spare cells
===========

The spare cells stand in release 1.2's layout, not in release 1.1. Its
base layers hold 109 spare modules, so that a late functional change can be
made in metal only. They are placed after global placement, and placement,
repair and decap work around them. Each module holds 22 cells (345 um2):

=================================  =====  ======================================
cells                              count  roles in the instance name
=================================  =====  ======================================
``sg13g2_nand2_1``                 2      ``nand0``, ``nand1``
``sg13g2_nor2_1``                  2      ``nor0``, ``nor1``
``sg13g2_and2_1``                  1      ``and``
``sg13g2_or2_1``                   1      ``or``
``sg13g2_xor2_1``                  1      ``xor``
``sg13g2_mux2_1``                  1      ``mux``
``sg13g2_a21oi_1``                 1      ``aoi``
``sg13g2_o21ai_1``                 1      ``oai``
``sg13g2_inv_1``                   2      ``inv0``, ``inv1``
``sg13g2_buf_4``                   1      ``strong``
``sg13g2_dlygate4sd3_1``           1      ``delay``
``sg13g2_buf_1``                   1      ``buffer``
``sg13g2_slgcp_1``                 1      ``gate``
``sg13g2_sdfrbp_1``                2      ``flop0``, ``flop1``
``sg13g2_tielo``                   4      ``tie0`` to ``tie3``
=================================  =====  ======================================

Every spare cell is named ``spare_<module>_<role>``, for example
``spare_s2_17_mux``. The modules are:

============================  ======  ===========================================================
modules                       count   where
============================  ======  ===========================================================
``s1_00`` to ``s1_41``        42      grid over the south strip (S1), 3 rows of 14
``s2_00`` to ``s2_41``        42      grid over the north strip (S2), 3 rows of 14
``chan_00`` to ``chan_13``    14      the six gaps between SRAM columns: 2 in each gap of the
                                      outer rows (test and AHB-Lite pins), 3 in each gap of
                                      the middle band
``regs_00`` to ``regs_02``    3       beside the register file (``u_regs``)
``ahb_00``                    1       beside the AHB-Lite slave (``u_ahb``), on ``hclk``
``handshake_00``              1       beside the bus-to-core handshake
``fifo_00`` to ``fifo_02``    3       beside the result FIFO
``flux_00`` to ``flux_02``    3       beside the flux unit's control
============================  ======  ===========================================================

A strip module takes 3 rows and about 31 um, a channel module 5 rows and
18 um against the gap's west side, which leaves the east 11.5 um of each row
to the wires that cross the gap. No site of either strip is more than 150 um
(Manhattan) from a module, and ``make spares`` prints the distance for each
site and channel.

Ties and clocks:

- Every logic input, the clock gate's ``SCE`` and the flops' ``D`` are tied
  low through the module's own ``tielo`` cells, at most 8 loads each. Every
  logic output is open.
- The logic cells, the tie cells and their nets are ``dont_touch``, so no
  repair step resized, moved or removed them.
- Each module's two flops sit behind its own ``sg13g2_slgcp_1`` on ``clk``,
  or on ``hclk`` for ``ahb_00`` and ``s2_29`` beside the AHB-Lite slave.
  The gate's ``GATE`` is on ``scan_en`` and its ``SCE`` is tied low. The gate's
  latch opens on either pin, so the flops are clocked only in shift. The timer
  reads a gate whose ``GATE`` is tied as shut in every mode, its test enable
  notwithstanding, so the enable pin carries ``scan_en`` and the spare flops
  and their chain links are timed and repaired in shift. In the functional
  constraints each spare flop's ``Q`` holds 0 by case analysis.
- The gates go in groups of up to six nearby modules of one clock (19
  groups). The head of a group, the gate nearest its middle, is on the clock
  tree, and the other gates of the group take their ``CLK`` from the head's
  ``GCLK``. Only the heads see the clock in function. The final DEF shows each
  gate's clock net; a head's ``GCLK`` net also reaches the other gates' ``CLK``.
  Their ``RESET_B`` is on the reset net of their clock domain, the core reset
  for ``clk`` and ``hresetn`` for ``hclk``.
- The flops are on the scan chains of their clock (``SCD`` from the chain,
  ``Q`` to the next flop), so scan patterns must be made from the netlist of
  this layout. They hold 0 in function.

A metal-only change goes as follows:

1. Take the cells from the nearest module (the final DEF places each cell by
   its name). Unset ``dont_touch`` on the cells and the tie net
   first, since the database refuses to disconnect a pin of a ``dont_touch``
   cell or net. Move the inputs that are needed from the tie net to the new
   signals; the tie cells keep the others.
2. For a new register, connect a spare flop's ``D`` and open its clock
   gate by moving the gate's ``GATE`` from ``scan_en`` to 1, from a spare
   inverter on the tie net. Do not open it by ``SCE`` alone: ``scan_en`` is 0
   by case analysis in ``func``, and the timer reads a gate whose ``GATE`` is
   constant 0 as shut whatever its test enable does, so the new flop would
   have no clock in ``func`` and its ``D`` would fall out of the timed paths.
   Prefer a head module, whose gate is on the clock tree, so that the flop
   sits behind one gate level. Where the gate is not a head, the head's
   ``GATE`` must be opened as well. The clock then also reaches the clock pins
   of the group's other gates, which stay shut while their ``GATE`` is on
   ``scan_en``. The flop keeps its reset, its chain and its scan enable. The
   case analysis on the used flop's ``Q`` must then leave the functional
   constraints of the change (release 1.2's
   ``constraints/lensel_ldp.func_spares.sdc`` stays as released). The gate's
   ``CLK`` can move to the other clock, but a flop's ``CLK`` should stay on
   its gate, since the tree's leaves are at the kit's fanout limit of 8.
3. Use ``delay`` and ``buffer`` to mend a new short path, and ``strong`` for a
   long wire or a fanout of up to 8.
4. Route the changed nets with the router's ECO. Give ``make spares`` the
   table of the cells that were used (``SPARES_USED``, as release 1.3's
   ``make eco-spares`` did): it lists and counts them apart, checks that each is
   really in use, and holds every unused spare to the checks of release 1.2.
   Without the table it fails on the used cells.

Release 1.2
===========

Besides the spare cells, release 1.2 (``integ-13``) differs from release 1.1
where a chip team reads it:

- The core reset reaches every clear pin through a balanced buffer tree, eight
  levels below the reset synchronizer, and ``s_axis_tready`` with the other
  non-register loads of the reset hangs on a branch beside the root. The bus
  reset is a tree of its own from ``hresetn``. Recovery and removal are timed
  as before (``make layout-reset-tree`` prints depth, insertion delay and slack).
- The latest ``clk`` register arrives at 2.806 ns at the slow corner in the
  clock tree report (release 1.1: 2.979 ns), and the sign-off's port skew on
  ``clk`` is 0.270 ns (0.486 ns). The SRAM clock leads stay in 0.8 to 1.1 ns.
- Hold is at least +0.054 ns in both modes at both corners on the sign-off's
  extraction, because the routed ECO works on it; it keeps a hold cell only
  where the sign-off's reading needs it, so 219 hold-repair cells stand
  (release 1.1: 269).
- Full-load standard-cell power is 68.93 mW (release 1.1: 68.37 mW), 0.02 mW
  under the target, of it 0.05 mW in the spare cells. Small changes to the
  flow have moved this figure by 0.2 mW, so a metal change should be measured
  again with the sign-off's power check.

Revision 2 (release 1.3)
========================

Release 1.3 is release 1.2 with revision 2 of the register interface
(*Lensel-LDP interface*), made in metal only on the spare cells. At the ports
it differs from release 1.2 in the registers only:

- ID reads 0x1D50021E (revision byte 0x02).
- A write to ID, FRAME_COUNT or DROP_COUNT gets the two-cycle ERROR at once,
  from its address phase, in every state of the core and in the first two
  cycles after ``hresetn`` releases, and never reaches the core.
- STATUS[5] is BUS_ERROR, set at the ``hclk`` edge that starts every ERROR
  response, cleared by ``hresetn`` and by a STATUS write with bit 5 at 1 (a
  set in the same cycle wins).
- IRQ_ENABLE has bits 5:0; ``irq`` is also raised by BUS_ERROR with
  IRQ_ENABLE[5].

The pins, clocks, resets, port budgets, modes, supply and outline are those
of release 1.2, and so are the cells and their places: only Metal1 to Metal5
wires and Via1 to Via4 differ. Software tells the releases apart by the ID's
revision byte. The hand-off views of release 1.3 come from its own commit
(see Hand-off views); the netlist has two registers more on the bus side
(``u_ahb.bus_error``, ``u_ahb.irq_enable[5]``, the two flops of ``s2_29``),
still on scan chain 15 in the same places, so scan patterns of release 1.2
do not fit release 1.3 and must be made again from its netlist.

Spare cells used and left
-------------------------

The change takes 23 spare cells of three modules (the table that
``flow/eco_revision2.tcl`` writes at release 1.3's commit,
``build/eco/flow/spares_used.tsv``):

================  ====  ===================================================  =============================================
module            used  cells                                                left
================  ====  ===================================================  =============================================
``s2_29``         12    ``flop0``, ``flop1``, ``gate``, ``inv0``, ``inv1``,  ``nand1``, ``oai``, ``xor``, ``strong``,
                        ``nand0``, ``nor0``, ``nor1``, ``and``, ``or``,      ``delay``, ``buffer`` and the four ties
                        ``mux``, ``aoi``
``ahb_00``        10    ``nor0``, ``nor1``, ``nand0``, ``nand1``, ``and``,   ``inv1``, ``xor``, ``strong``, ``delay``,
                        ``or``, ``mux``, ``aoi``, ``oai``, ``inv0``          ``buffer``, ``gate``, ``flop0``, ``flop1``
                                                                             and the ties (``tie0`` and ``tie2`` now
                                                                             drive nothing)
``handshake_00``  1     ``mux``                                              the other 21
================  ====  ===================================================  =============================================

The other 106 modules are untouched, so 2,375 of the 2,398 spare cells are
left, among them 216 of the 218 flops. ``s2_29``'s clock gate, the head of
the ``hclk`` group, is now open in function (``GATE`` at 1 from its
``inv1``): its two flops are BUS_ERROR and IRQ_ENABLE[5] under the names that
synthesis gives them, with their ``hresetn`` reset and their chain links
kept. The gate of ``ahb_00``, the group's other member, now sees ``hclk`` at
its ``CLK`` but stays shut while its ``GATE`` is on ``scan_en``; a later
change that needs ``ahb_00``'s flops opens only that gate. ``make spares``
lists the used cells apart and holds every unused one to the checks of
release 1.2.

Mask change list
----------------

``make mask-changes`` at release 1.3's commit compares the release 1.2 and 1.3
GDS layer by layer (tiled XOR of the flattened top cell). Eight layers differ, all of metal or
via, and every base layer, Metal1, TopVia1 and TopMetal1 are the same:

==================  ========  ==================
layer               GDS       XOR area (um2)
==================  ========  ==================
Metal2              10/0      209.713
Via1                19/0      1.899
Via2                29/0      7.915
Metal3              30/0      574.223
Via3                49/0      5.415
Metal4              50/0      720.693
Via4                66/0      5.415
Metal5              67/0      953.387
==================  ========  ==================

So release 1.3 needs new masks for Via1, Metal2, Via2, Metal3, Via3, Metal4,
Via4 and Metal5, and reuses those of every other layer of release 1.2. The
change joins the spare cells' pins from Metal2 through Via1 onto their Metal1
pin shapes, which is why Via1 differs and Metal1 does not.

Release 2.0
===========

Release 2.0 is the 125 MHz grade. It is a new layout of the same function as
release 1.3, register interface revision 2 with ID 0x1D50021E, and it takes
release 1.3's place in the chip's floorplan as it stands. At the ports it
behaves as release 1.3 does, except that ``clk`` runs at 8.000 ns.

These are release 1.3's, so the chip's floorplan, its routes to the pins and
its TopVia2 landings do not change:

- the die, 2533.92 x 2302.02 um, and the core, 2473.44 x 2241.54 um;
- every pin, with its shape, layer and place, in the same order (section
  Pins);
- the TopMetal1 straps, which are the supply pins (section Supply).

Inside the outline the SRAMs keep their four rows, while the logic, the
capture registers, the clock tree, the Metal5 straps and TopVia1 are placed
anew. The netlist is new as well (the flux unit's weighted-sum products have
one register stage more), so scan patterns, timing models and parasitics
must come from the hand-off views of release 2.0, not from those of 1.3.

Clocks at 125 MHz
-----------------

==========  =========  ========  ==============  ===========================================
clock       func       shift     uncertainty     source and use
                                 setup / hold
==========  =========  ========  ==============  ===========================================
``clk``     8.000 ns   40 ns     0.27 / 0.05 ns  the chip's core clock at 125 MHz, on which
                                                 the sample source and the result sink must
                                                 also run
``hclk``    20 ns      40 ns     0.60 / 0.05 ns  the AHB-Lite bus clock, asynchronous to
                                                 ``clk``, as before
==========  =========  ========  ==============  ===========================================

The insertion delay limit stays 3.0 ns at the slow corner. The crossings inside
the block are bounded at 8.0 ns, the shorter period of the two clocks, and so
is the path from ``rst_n`` to its synchronizer. The minimum reset length stays
80 ns for both resets. A line of 512 beats every 555 cycles is 225 kHz at
125 MHz, the full load of this grade, and half rate is 112.5 kHz.

Port budgets
------------

The budgets outside the block are release 1.3's in ns, since the neighbours'
delays do not shrink with our period. They count from the mean clock arrival
at the block's registers as before, and the ``clk`` port registers must lie
within 0.40 ns of that mean. The block's side of each stream therefore loses
the whole 1.009 ns: 4.4 ns is left inside on the sample stream and 3.5 ns on
the result stream, before the setup uncertainty. The table gives the inside
figures after it, as section Port timing does.

=============================================  =====  ====================  ====================
ports                                          clock  outside, max          inside
=============================================  =====  ====================  ====================
``s_axis_tdata``, ``s_axis_tvalid``,           clk    3.6 ns                4.13 ns
``s_axis_tlast`` (in)
``s_axis_tready`` (out, from a flop)           clk    3.6 ns                4.13 ns
``m_axis_tready`` (in)                         clk    4.5 ns                3.23 ns
``m_axis_tdata``, ``m_axis_tvalid``,           clk    4.5 ns                3.23 ns
``m_axis_tlast`` (out, from flops)
AHB-Lite inputs and ``hresetn``                hclk   9.0 ns                10.4 ns
``hreadyout``, ``hresp``, ``hrdata``, ``irq``  hclk   9.0 ns                10.4 ns
``test_mode``, ``scan_en``,                    clk    2.25 ns in func,      5.48 ns in func,
``scan_in[14:0]``, ``scan_out[14:0]``                 10 ns in shift        29.7 ns in shift
``scan_in[15]``, ``scan_out[15]``              hclk   5 ns in func,         14.4 ns in func,
                                                      10 ns in shift        29.4 ns in shift
``rst_n``                                      none   none                  8.0 ns to the
                                                                            synchronizer
=============================================  =====  ====================  ====================

The scan ports on ``clk`` keep the 2.25 ns of release 1.3 in ``func``, which is
no longer a quarter of the period.

SRAM cycle time
---------------

The SRAMs run at the 8.0 ns cycle of ``clk``. We read the kit's slow-corner
Liberty of the macro (library
``RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C``, 1.08 V, 125 C):

- ``A_CLK`` carries a single timing check of its own, a minimum pulse width
  of 0.4 ns on the high pulse, the same at both clock slews of its table.
  There is no minimum period and no figure for the low pulse. The typical and
  fast libraries give only the high pulse too, 0.21 and 0.12 ns.
- The arc from ``A_CLK`` to ``A_DOUT`` runs from 7.27 to 7.58 ns on a rising
  output and from 7.16 to 7.44 ns on a falling one, over clock slews of 8 to
  595 ps and loads of 0.8 to 64 fF. At the clock slew and load that we expect
  it is about 7.36 ns.

The kit thus gives no minimum cycle time for the macro, and an 8.0 ns cycle
against a worst access time of 7.58 ns rests on the timing arcs alone. The
sign-off times every read through them, with the SRAM clock 1.0 to 1.3 ns
ahead of the registers that capture ``A_DOUT``, but nothing in the kit states
that the macro completes a cycle in 8.0 ns. A chip that depends on it should
have that confirmed by IHP or on silicon.

Clock arrivals of release 2.0
-----------------------------

From the clock tree report of the final layout (``make layout-clock-tree``,
``integ-23``), on the flow's extraction:

=========  =======================  ==============  ===============
clock      corner                   every sink      registers
=========  =======================  ==============  ===============
``clk``    slow (1.08 V, 125 C)     1.303-2.758 ns  2.377-2.758 ns
``clk``    fast (1.32 V, -40 C)     0.634-1.393 ns  1.149-1.393 ns
``hclk``   slow                     1.045-1.273 ns  1.045-1.273 ns
``hclk``   fast                     0.450-0.540 ns  0.450-0.540 ns
=========  =======================  ==============  ===============

The earliest ``clk`` sinks are the SRAM clock pins, 1.074 to 1.297 ns ahead of
their registers at the slow corner. The chip should clock the registers that
face the block at about the mean arrival at the block's registers, as for
release 1.3.

Full-load power
---------------

Full-load energy per core cycle, the sign-off's power at the workload's
activity times the period, is limited to 775 pJ, which is 96.9 mW at
8.000 ns with the SRAMs. Release 2.0 draws 95.36 mW at the typical corner in
the sign-off's power check (762.9 pJ a cycle), of which 14.67 mW in the SRAMs.
At 1.2 V that is about 79 mA, against 68 mA for release 1.3 (81.97 mW), so
the chip's share of the IR drop should be judged at the higher current. Idle
stays at most 15% and half rate at most 65% of full load.

Scan chains of release 2.0
--------------------------

The chains are stitched anew in each layout, so release 2.0's order is not
release 1.3's. The hand-off views hold it in
``lensel_ldp_scan_chains.tsv`` (section Hand-off views), traced from
``scan_in[i]`` to ``scan_out[i]`` in the hand-off netlist: one row for each
flop in shift order, with its chain's ports, clock and length. In ``integ-23``
chains 0 to 14 are on ``clk`` with 775 or 776 flops each and chain 15 on
``hclk`` with 107, 11,742 flops in all. Chain 12 reaches ``scan_out[12]``
through an inverter, so its output is the inverse of the bit shifted in, which
the file's ``out_inverted`` column gives. ``make views`` runs the scan shift
bench on the hand-off netlist with the chain order taken from the file, and
checks every flop's state in every shift cycle.

Portrait derivative
===================

The portrait derivative (release 2.1) is release 2.0's
netlist, function, clocks, modes, port budgets and bars on an outline for a
second SoC, whose slot beside its sensor interface is at most 2.30 mm wide.
The twelve SRAMs are turned 90 degrees and stand in four columns of three
below the north edge. The window strip lies between columns 0 and 1 and the
accumulator strip between columns 2 and 3, and a band along the south edge
joins them (*Lensel-LDP specification*, section Portrait derivative). The cell
is still called ``lensel_ldp``, so a chip that held both layouts would have to
rename one of them.

The figures of this section come from the layout ``portrait-5`` (final DEF
sha256 ``6cd7a6d1...``), its recorded sign-off ``record-portrait-2`` and the own
checks and make targets named in the table at its end (``make
portrait-signoff`` on the same layout).

What differs from release 2.0
-----------------------------

Release 2.0 is a drop-in for release 1.3: its sign-off holds the outline, the
pins, their order and the TopMetal1 straps to release 1.3's final DEF. The
derivative is not a drop-in for either. It keeps the ports, the edge of each
port and the pin layers of each edge, and changes these:

- the outline, 2299.68 x 2646.00 um instead of 2533.92 x 2302.02 um;
- the place and order of every pin, set by the pin placer from the cells that
  each pin reaches, so the second SoC routes to them afresh;
- the supply straps, 60 pairs at a 37.8 um pitch instead of 65 at 38.39 um,
  with no Metal5 straps below them;
- the block's share of the static IR drop, 1.5% per rail, which is the
  derivative's own sign-off limit (release 2.0 was signed off at 3% and shares
  it out in section IR drop);
- everything placed inside the outline, so the netlist after layout, the scan
  chain order, the spare modules and the parasitics are its own. Scan patterns,
  timing models and SPEF must come from the derivative's hand-off views.

The clocks, resets, port budgets, timing models' derate and the SRAM cycle time
caveat are release 2.0's (sections Clocks at 125 MHz, Port budgets and SRAM
cycle time).

Outline and slot
----------------

==============================  ==============================================
item                            value
==============================  ==============================================
die                             2299.68 x 2646.00 um, 6.085 mm2, aspect 1.151
core                            2239.20 x 2585.52 um, 30.24 um inside the die
                                on every side
SRAM columns, west to east      ``u_buf0``, ``u_buf1``, ``u_acc6``;
(south to north)                ``u_hist0`` to ``u_hist2``; ``u_acc0`` to
                                ``u_acc2``; ``u_acc5``, ``u_acc4``, ``u_acc3``
window strip, accumulator       358.08 um and 445.28 um wide
strip
south band                      142.08 um high below the SRAM halos
==============================  ==============================================

The die is 0.32 um narrower than the slot. The sample stream faces west, the
result stream east, AHB-Lite north and the test ports south, as in release
2.0.

Pins
----

Every signal pin is a 0.72 x 0.2 um rectangle at the die edge. Pins on the
west and east edges are on Metal3, those on the north and south edges on
Metal2 or Metal4. The stream pins stand beside the registers that they reach:
the sample data in the south-west corner, the result stream in the south-east
corner and ``s_axis_tready`` about halfway up the west edge. The four unread
sample bits (``s_axis_tdata[15:12]``) sit at the north end of the west edge.
The AHB-Lite pins are over the west end of the accumulator strip, and the test
ports are spread along the south edge. Positions are in um from the die's
south-west corner.

.. include:: portrait_pins.rst

Supply and keep-outs
--------------------

The supply pins are the vertical TopMetal1 straps of the table above. They
stand in pairs over the full core height, VDD to the west and VSS 8 um east
of it, and the VDD straps are placed so that one lies wholly over the VDD band
of every turned SRAM. The turned SRAMs' Metal4 supply stripes run east to west,
as Metal5 does, so the straps reach them through Metal5 vias. The grid has no
Metal5 straps, and Metal5 over the SRAM columns carries the stream wires and
the signals between the strips. The chip connects to the straps from its own
TopMetal2 grid through TopVia2.

The abstract LEF blocks Metal1 to TopMetal1 over the whole die, as in release
2.0, so the chip reaches the signal pins from outside the outline and routes
nothing over the block below TopMetal2. The block has no shape on TopMetal2 or
TopVia2 (``make portrait-layout-no-topmetal2`` among the own checks of
``signoff-portrait``), and TopMetal2 over it belongs to the chip, under the rule of section
TopMetal2 (5 um between wide lines that run side by side for more than 50 um).

IR drop of the derivative
-------------------------

The static drop limit of 3% per rail (36 mV at 1.2 V) is shared out as in
section IR drop: 1.5% (18 mV) from the block's TopMetal1 straps to any of its
cells, and 1.5% from the chip's supply to the straps. The derivative's sign-off
holds the block to its 1.5% share. Its static analysis holds all 60 straps of
each net at the ideal supply, so the chip's grid must land on every strap and
keep its own drop within 18 mV per rail at the block's full-load current,
about 78 mA at 1.2 V (93.32 mW at the typical corner). The drop along a strap
between the chip's TopVia2 landings, and a feed on fewer straps, have not been
analysed.

Clocks and ports
----------------

The clock periods, uncertainties and port budgets are those of sections Clocks
at 125 MHz and Port budgets. The budgets count from the mean clock arrival at
the block's registers, which the table at the end of this section gives for
each corner. The chip should clock the registers that face the block at about
that arrival. The bar holds the ``clk`` port registers within 0.40 ns of the
mean, and the table gives the skew that the sign-off found. The earliest ``clk`` sinks are the SRAM clock pins,
1.0 to 1.3 ns ahead of their registers by design.

Power by run
------------

Power is the sign-off's power check at the typical corner, each run on the
activity of its own testbench run on the routed netlist with extracted
parasitics (``make portrait-power-ratios``). The share is that of the
standard cells, SRAMs apart, as the specification's limits count it.

============  ===============  ==================  ==========  =========  ===============  =====================
figure        testbench run    window (ns)         total       SRAMs      standard cells   share of full load
============  ===============  ==================  ==========  =========  ===============  =====================
idle          ``idle``         8,908 to 104,908    4.43 mW     0.01 mW    4.42 mW          5.6% (at most 15%)
half rate     ``half_rate``    8,908 to 255,316    40.84 mW    2.71 mW    38.13 mW         48.5% (at most 65%)
full load     ``workload``     8,908 to 255,316    93.32 mW    14.66 mW   78.66 mW         100%
============  ===============  ==================  ==========  =========  ===============  =====================

Full load is 746.5 pJ a cycle at 8.000 ns, against the limit of 775 pJ. Idle
means both clocks running and no lines, half rate 112.5 kHz lines and full load
225 kHz lines. The SRAM figures rest on the kit's typical SRAM Liberty.

Antennas
--------

The abstract LEF gives each of the 187 signal pins its antenna figures from
the hand-off netlist, as in release 2.0 (section Antennas). An antenna diode
stands beside the first gate of every input port that reaches a gate, 72 in
all, and the 29 inputs that no gate reads carry an ANTENNAGATEAREA of 0 and no
diode. The sign-off's antenna check found no net inside the block that breaks
a rule. The stricter reading of the kit's deck (``make antenna-strict``) was not
run on the derivative.

Scan chains and pins
--------------------

There are 16 chains, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge.
Chains 0 to 14 are on ``clk`` with 777 or 778 flops each, and chain 15 on
``hclk`` with 107, 11,772 flops in all. None of them inverts. The order of
every chain is in ``lensel_ldp_scan_chains.tsv`` of the derivative's views, in
the form given in section Hand-off views. Shift works as in section Scan:
``test_mode`` and ``scan_en`` at 1, both clocks at 40 ns. The spare flops are
on the chains of their clock, so patterns must be made from the derivative's
netlist.

Spare cells
-----------

The derivative holds 121 spare modules of the 22 cells of section Spare cells,
2,662 cells and 41,713 um2 in all, 2.61% of the standard-cell area. They are
named as in release 1.2 (``spare_<module>_<role>``):

===============================  ======  ==========================================
modules                          count   where
===============================  ======  ==========================================
``s1_00`` to ``s1_33``           34      grid over the window strip
``s2_00`` to ``s2_50``           51      grid over the accumulator strip
``s3_00`` to ``s3_23``           24      grid over the south band
``regs_00``, ``regs_01``         2       beside the register file
``ahb_00``                       1       beside the AHB-Lite slave, on ``hclk``
``handshake_00`` and ``_01``     2       beside the bus-to-core handshake
``fifo_00`` to ``fifo_02``       3       beside the result FIFO
``flux_00`` to ``flux_03``       4       beside the flux unit's control
===============================  ======  ==========================================

No site of a strip or of the south band is more than 150 um from a module
(``make portrait-spares``). Their ties, clock gates and resets are as in
release 1.2.

SRAM timing
-----------

The SRAMs run at the 8.0 ns cycle of ``clk`` as in release 2.0, and the caveat
of section SRAM cycle time holds: the kit's Liberty gives no minimum cycle time
for the macro, so an 8.0 ns cycle against a worst access time of 7.58 ns rests
on the timing arcs alone. The derivative's SRAM clock leads are the smallest
margin of that path (table below).

Figures of the derivative
-------------------------

=====================================  ===================================  ==========================================
figure                                 ``portrait-5``                       from
=====================================  ===================================  ==========================================
setup, ``func``, slow corner           +0.351 ns (bar +0.30 ns)             sign-off ``record-portrait-2``
hold, both modes, slow and fast        +0.068 ns (bar +0.05 ns)             sign-off
scan shift setup, slow corner          +2.597 ns                            sign-off
mean ``clk`` register arrival          2.491 ns slow, 1.625 ns typical,     sign-off
                                       1.133 ns fast
mean ``hclk`` register arrival         1.356 ns slow, 0.849 ns typical,     sign-off
                                       0.558 ns fast
``clk`` sinks, slow corner             1.272 to 2.720 ns (registers from    ``make portrait-layout-clock-tree``
                                       2.369 ns)
``clk`` sinks, fast corner             0.647 to 1.376 ns (registers from    ``make portrait-layout-clock-tree``
                                       1.160 ns)
``hclk`` registers, slow / fast        1.259 to 1.479 ns / 0.572 to         ``make portrait-layout-clock-tree``
                                       0.664 ns
port skew, slow corner                 ``clk`` 0.170 ns, ``hclk`` 0.115 ns  sign-off
SRAM clock lead, slow corner           1.112 ns (``u_hist0``) to 1.248 ns   ``make portrait-layout-clock-tree``
                                       (``u_acc1``, ``u_hist2``)
static IR drop                         VDD 0.033% (0.39 mV), VSS 0.029%     sign-off
                                       (0.34 mV)
full-load power, energy per cycle      93.32 mW, 746.5 pJ                   sign-off
antenna rule breaks inside the block   none                                 sign-off
spare modules                          121, 2.62% of the cell area          ``make portrait-spares``
hold-repair cells, functional / all    43 / 153                             ``make portrait-hold-buffers``
hand-off views against the sign-off    worst slack of each mode and         ``make portrait-views`` (``VIEWS PASS``)
                                       corner within 0.8 ps
=====================================  ===================================  ==========================================

Hand-off views
==============

``make views`` collects the hand-off views of the final layout in
``build/views/``, after ``make gds`` has built that layout. ``make
portrait-views`` collects those of the portrait derivative in
``build/portrait/views/`` under the same names. Those of release
1.3 come from ``make eco-views`` at its own commit, in ``build/eco/views/``
after the ECO's sign-off. It checks the LEF
against the final DEF, reads every timing model back, holds the scan chain
description to the chains traced in the hand-off netlist, and runs the scan
shift bench on that netlist with the chain order taken from the description
(run record *Hand-off views of the final layout*).

==========================  =========================================================  ======================
view                        file                                                       corner or mode
==========================  =========================================================  ======================
GDS                         ``lensel_ldp.gds``, with the kit's cell and SRAM views     none
                            merged in
abstract LEF                ``lensel_ldp.lef``, with antenna figures on every signal   none
                            pin
Liberty                     ``lensel_ldp_slow.lib``, ``lensel_ldp_typ.lib``,           slow, typical, fast
                            ``lensel_ldp_fast.lib``, without OCV derate
sign-off netlist            ``lensel_ldp.v``, with the scan chains and the antenna     none
                            diodes, without fill, decap and tap cells
physical netlist            ``lensel_ldp_physical.v``, every instance with its         none
                            supply connections
parasitics                  ``lensel_ldp_slow.spef``, ``lensel_ldp_typ.spef``,         slow, typical, fast
                            ``lensel_ldp_fast.spef``, at the sign-off's extraction
                            corners
constraints                 ``lensel_ldp_func_<corner>.sdc`` and                       func, shift at each
                            ``lensel_ldp_shift_<corner>.sdc``, plain SDC with the      corner
                            port budgets on virtual clocks and nothing sourced
scan chains                 ``lensel_ldp_scan_chains.tsv``, every flop of the 16       none
                            chains in shift order
==========================  =========================================================  ======================

The scan chain description is a tab-separated table with one row for each
scan flop, traced in the hand-off netlist from ``scan_in[i]`` to
``scan_out[i]``. Its first lines are comments (``#``) that name the netlist
and the script, and the next line names the columns:

=================  ==============================================================
column             content
=================  ==============================================================
``chain``          chain number, 0 to 15
``scan_in``        the chain's scan input port
``scan_out``       the chain's scan output port
``clock``          the clock port that reaches every flop of the chain
``length``         the chain's number of flops
``out_inverted``   1 where ``scan_out`` gives the inverse of the bit shifted in
                   at ``scan_in``
``position``       the flop's place in the chain, 0 next to ``scan_in``
``instance``       the flop's instance name in the hand-off netlist
``cell``           its cell (``sg13g2_sdfrbp_1``)
``scan_data_pin``  its scan data input (``SCD``)
``scan_out_pin``   the output that feeds the next flop or ``scan_out`` (``Q``
                   or ``Q_N``)
``inverted``       1 where the flop takes the inverse of the bit at ``scan_in``
=================  ==============================================================

After n shift cycles the flop at position p holds the bit that was shifted in
at cycle n - 1 - p, inverted where its ``inverted`` column is 1.

The constraints in ``constraints/`` stay as the sign-off reads them. They take
the reference of the port budgets from the sign-off's own installation, which a
chip team does not need, because the hand-off SDC holds the figures. The
budgets sit on virtual clocks (``clk_input``, ``clk_output``, ``hclk_input``,
``hclk_output``) whose latencies are the block's register arrivals at that
corner. ``make views`` reads each hand-off SDC with the hand-off netlist and
SPEF in a fresh timer session and fails unless the worst setup and hold slack
of each mode and corner match the sign-off's within 10 ps.

Not signed off
==============

The sign-off passed, and these points lie outside it:

- scan capture (``test_mode`` at 1, ``scan_en`` at 0), which has no constrained
  mode of its own;
- the stricter reading of the kit's antenna deck, which is our own target and
  found nothing on ``route-14``, and whose reading of ``route-20`` is given in
  ``runs/``;
- the gate-level power runs in the simulator, which are our own check and agree
  with the sign-off's power check within about 2%;
- memory test, since the SRAMs are outside the scan chains and their BIST ports
  are tied off.
