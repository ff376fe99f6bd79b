=============================
Lensel-LDP integration notes
=============================

``lensel_ldp`` is delivered to the chip as one flat hard macro in IHP SG13G2.
It has two clocks (``clk`` at 111 MHz, ``hclk`` at 50 MHz, asynchronous), two
active-low resets, a sample stream in, a result stream out, an AHB-Lite slave
and 16 scan chains. It holds twelve RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs,
whose BIST ports are tied off inside, so the chip gets no memory test access
through the block. Signals are routed on Metal2 to Metal5, the supply pins are
TopMetal1 straps, and TopMetal2 is left to the chip.

The outline was fixed at RTL freeze by the rule in *Lensel-LDP
specification*, section Outline: core 2473.44 x 2241.54 um, die 2533.92 x
2302.02 um.

Behaviour at the ports and registers is specified in *Lensel-LDP interface*.
These notes give what the chip needs to place, connect, time and test the
block.

Views
=====

``make`` builds everything from the netlist to the GDS. ``make views`` then collects
the hand-off views of the final layout in ``build/views/``, checks the LEF against the
final DEF and reads every timing model back (run record *Hand-off views of the final
layout*). It needs ``make gds`` to have run first.

=============================  ====================  ==============================================
view                           target                status
=============================  ====================  ==============================================
RTL                            none                  ``rtl/files.f``, package first, top last
synthesized netlist, no scan   ``make synth``        ``build/synth/lensel_ldp.v``
equivalence, netlist to RTL    ``make equiv``        a check, ``NETLIST=`` for the layout's netlist
placed DEF and picture         ``make place``        ``build/flow/placed.def``, ``placed.png``
GDS and final DEF              ``make gds``          ``build/flow/final.gds``, ``final.def``, with
                                                     the kit's cell and SRAM views merged in
GDS                            ``make views``        ``build/views/lensel_ldp.gds``, the same file
abstract LEF                   ``make views``        ``build/views/lensel_ldp.lef``, signal pins on
                                                     Metal2 to Metal4, ``VDD`` and ``VSS`` on
                                                     TopMetal1, Metal1 to TopMetal1 blocked over
                                                     the whole die
Liberty, slow, typical, fast   ``make views``        ``build/views/lensel_ldp_slow.lib``,
                                                     ``lensel_ldp_typ.lib``, ``lensel_ldp_fast.lib``,
                                                     functional mode
sign-off netlist               ``make views``        ``build/views/lensel_ldp.v``, with the scan
                                                     chains, without fill, decap and antenna cells
SPEF                           ``make views``        ``build/views/lensel_ldp.spef``
constraints by mode            ``make views``        ``build/views/lensel_ldp.func.sdc`` and
                                                     ``lensel_ldp.shift.sdc``, which both source
                                                     ``lensel_ldp.common.sdc``, copied from
                                                     ``constraints/``
=============================  ====================  ==============================================

Not built: a timing model of the shift mode, power data in the Liberty (the
models hold none), a netlist with supply connections for LVS, and parasitics at
any corner but nominal.

The timing models are written one corner at a time, from the functional
constraints without the input drivers. Their clock-to-output arcs include the
block's clock insertion delay, and the model gives that insertion as clock tree
paths at ``clk`` and ``hclk``. Time the block with propagated clocks, since with
ideal clocks a timer may take the insertion off those arcs. The setup, hold and
period figures already include the constraints' 5% OCV derate.

The SPEF that the flow writes uses the kit's nominal extraction rules. The
sign-off extracts on its own, with the capacitance scaled for each corner.

The constraints take the clock arrival of the block's own registers as the
reference of every port budget, through a helper that the sign-off
installation provides. The chip's copy of the constraints must provide the
same reference or replace it by a fixed clock latency.

Pins
====

West and east pins are on Metal3, north and south pins on Metal2 and Metal4.
Positions are in um from the die's south-west corner. The north and south
spans are the gaps between the SRAMs of rows R4 and R1, and do not move with
the outline. The west and east spans are those of strips S1 and S2 in the frozen
outline.

=====  ===========================================  =================================================
edge   span                                         pins
=====  ===========================================  =================================================
west   y 366.70 to 755.80 (S1)                      ``clk``, ``rst_n``, ``s_axis_tdata[15:0]``,
                                                    ``s_axis_tvalid``, ``s_axis_tready``,
                                                    ``s_axis_tlast``
east   y 1458.72 to 1935.32 (S2)                    ``m_axis_tdata[31:0]``, ``m_axis_tvalid``,
                                                    ``m_axis_tready``, ``m_axis_tlast``
north  x 814.72 to 874.72 (west gap of R4)          ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``,
                                                    ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
                                                    ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
                                                    ``hwdata[31:0]``, ``hready``
north  x 1659.20 to 1719.20 (east gap of R4)        ``hreadyout``, ``hresp``, ``hrdata[31:0]``,
                                                    ``irq``
south  x 814.72 to 874.72 (west gap of R1)          ``test_mode``, ``scan_in[7:0]``,
                                                    ``scan_out[7:0]``
south  x 1659.20 to 1719.20 (east gap of R1)        ``scan_en``, ``scan_in[15:8]``,
                                                    ``scan_out[15:8]``
=====  ===========================================  =================================================

The sample source (the sensor readout block) should sit west of the block and
the result sink (the DMA) east of it. The result stream has the larger budget
because its sink lies across the die.

Clocks
======

==========  ======  =========  ======  ===============  ===========================================
clock       pin     func       shift   setup / hold     source and use
                                       uncertainty
==========  ======  =========  ======  ===============  ===========================================
``clk``     west    9.009 ns   40 ns   0.27 / 0.05 ns   the chip's core clock. The sample source
                                                        and the result sink must run on it.
``hclk``    north   20 ns      40 ns   0.60 / 0.05 ns   the AHB-Lite bus clock, asynchronous to
                                                        ``clk``
==========  ======  =========  ======  ===============  ===========================================

Both clocks are taken as they come, with no divider or multiplexer inside. All
clock gates of the block sit below the pins. The insertion delay inside the
block was 0.65 to 2.41 ns at the slow corner after the tree of ``cts-10`` (third
netlist), within the specification's 3.0 ns. Port budgets count from the mean
clock arrival at the block's registers, so the chip should clock the
registers that face the block at about that arrival. The crossings between
``clk`` and ``hclk`` are inside the block, and the chip's constraints must
keep the two clocks asynchronous (no clock groups are needed, the block bounds
its crossings by a maximum delay).

Resets
======

=============  =========================  ===============================================  ========
reset          assertion                  release                                          minimum
=============  =========================  ===============================================  ========
``rst_n``      asynchronous, active low   at any time. A two-flop synchronizer releases    80 ns
                                          the core two ``clk`` edges later.
``hresetn``    asynchronous, active low   on an ``hclk`` edge, as AHB defines it. The      80 ns
                                          release is timed against ``hclk`` with the bus
                                          budget (9.0 ns outside).
=============  =========================  ===============================================  ========

Either reset can be applied alone or both together, in any order. ``clk`` must
run for the core to leave reset, since the synchronizer releases on its edges.
After the release the core runs a clear sweep of 1024 ``clk`` cycles, and
software must configure the block again. The derivation of the 80 ns is in
*Lensel-LDP specification*, section Resets. The path from the ``rst_n`` pin to
the synchronizer is bounded at 9.0 ns, and it has no hold or removal check.
With ``test_mode`` at 1 the synchronizer is bypassed and ``rst_n`` acts on every
core flop directly.

Port timing
===========

Budgets are the delays outside the block, from ``constraints/``, against the
clock named. Every input is driven by an sg13g2_buf_4, and every output sees
15 fF (a neighbour's buffer input and about 75 um of wire). The minimum outside
delay is 0 on every port, so the chip must hold its inputs to the block until
the clock edge as the block's registers see it. Setup is judged at the slow
corner with 5% OCV.

=============================================  =====  ====================  ====================
ports                                          clock  outside, max          inside, after
                                                                            uncertainty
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

The scan ports get a quarter of their clock's period outside.

``test_mode`` and ``scan_en`` are held at 0 by case analysis in the functional
mode, and at 1 in the shift mode.

Supply
======

The supply pins are the block's TopMetal1 straps, ``VDD`` and ``VSS``. They run
vertically over the full core height, 4 um wide, in pairs of VDD (west) and
VSS 4 um apart. The pairs repeat every 38.39 um across the core, 65 of them.
The first VDD strap starts 2.29 um from the core's west edge, so that one pair
is centred over each of the two gaps between the SRAM columns (844.72 and
1689.20 um from the die's west edge). The chip connects to them from its own
TopMetal2 grid. The block has no TopMetal2 shape, which ``make
layout-no-topmetal2`` checks on the GDS.

The specification's static IR drop limit is 3% (36 mV at 1.2 V) per rail from
the chip's supply to any cell. The drops of the chip and the block add, so the
limit is shared.

- The block's own share is 1.5% (18 mV) per rail, from its TopMetal1 straps to
  any of its cells.
- That leaves 1.5% (18 mV) per rail for the chip's grid down to the block's
  straps, at the block's full-load current.

The block's sign-off judges its own drop, fed at the TopMetal1 straps, against
the full 3%, so the share holds only while that figure reads 1.5% or less. The
flow's analysis of ``route-9`` (default activity) read 0.49% on VDD and 0.39% on
VSS (run record *Finish, power grid and layout checks*). The sign-off's power
and drop figures are given with its status in the README.

Scan
====

There are 16 chains. ``scan_in[i]`` and ``scan_out[i]`` are chain i.

- Chains 0 to 14 hold the ``clk`` flops, 739 or 740 each in the third
  netlist's run, stitched by location. Chain 15 holds the 101 ``hclk`` flops.
  No chain crosses a clock domain, so there is no lockup latch.
- Shift runs with ``test_mode`` and ``scan_en`` at 1 and both clocks at 40 ns
  (25 MHz), which is the constrained shift mode.
- In ``test_mode`` the reset synchronizer is bypassed, every SRAM is held off
  (A_MEN low), and every clock gate opens on ``scan_en``.
- ``scan_out`` is tied low in the RTL and the chains are stitched in the layout.
  Only the layout's netlist has the chains, so patterns must be made from it.

Capture (``test_mode`` at 1, ``scan_en`` at 0) has no constrained mode of its
own, and the SRAMs themselves are not tested by scan. The scan shift
simulation of the final netlist (``make scan-check``) traces the 16 chains by
connectivity and shifts a pattern through each of them (run record *Own checks
on the final layout*).

Open items
==========

The block is not signed off. The sign-off status, with every open item and its
figure, is given in the README. At the time of writing these also stand open:

- the outline, which is fixed only at RTL freeze;
- the timing model of the shift mode, which no target builds yet;
- a recorded layout run of the netlist with inferred clock gates (63,546
  cells), whose outline will be lower than the figures above.
