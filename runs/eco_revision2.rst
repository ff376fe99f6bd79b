Revision 2 in metal
===================

Revision 2 of the register interface (bus error reporting, *Lensel-LDP interface*) is built
as a metal-only ECO on the release 1.2 layout ``integ-13``. ``make eco`` patches copies of the
RTL and the testbench (``eco/revision2_rtl.patch``, ``eco/revision2_tb.patch``), synthesizes the
patched RTL with the released script and constraints, and runs ``flow/eco_revision2.tcl`` on the
release 1.2 ``6_final.odb``. The script finds every net and cell by query from the slave's
registers and ports, connects 23 spare cells, routes the changed nets and writes the ECO's
database as the fill stage's result of a layout folder of its own (``build/eco/flow``), where
the flow's final report and GDS merge run as they do for release 1.2. On a fresh build folder
(``eco-5``, after ``make`` had rebuilt the release 1.2 final DEF, sha256 ``5cfdcf45...``, in
7 min 22 s) the whole of ``make eco``, synthesis of the patched RTL included, took 24 s on 8
threads: the ECO script 2 s, the final report with the GDS merge 13 s. Its final DEF has the
sha256 ``847ad247...``, the same as the last run of the earlier build folder, so the stage
repeats exactly.

Mapping
-------

Eight functions change. Each row names the cut or join, the spare cells that build it and why
that point is right.

================================  =================================================  ==============================================
function (rs = read_select)       cells and cut                                      why there
================================  =================================================  ==============================================
``legal``: no write to ID,        ``ahb_00`` nor0, mux, and, inv0, aoi; the sole     Every use of the size and the alignment goes
FRAME_COUNT, DROP_COUNT           load of the size and alignment term (``net4624``,  through this one net, so gating it gates
                                  ``nor4`` of ``hsize`` and ``haddr[1:0]``) moves    ``legal`` exactly as the RTL change does. The
                                  to the gated term                                  released decode gives ``haddr[11:5] == 0``
                                                                                     (``_006429_``) and the buffered address bits.
BUS_ERROR next state              ``ahb_00`` nand0, nand1, nor1, oai and             ``set = resp_next & !ready_next`` from the D
                                  ``s2_29`` nand0 into ``s2_29`` flop0               pins of ``hresp`` and ``hreadyout``; the
                                                                                     ``o21ai`` makes the set win over the clear.
IRQ_ENABLE[5] next state          ``handshake_00`` mux into ``s2_29`` flop1          Its select is the enable of the clock gate of
                                                                                     IRQ_ENABLE[4:0], the commit to that register.
``read_data[5]``                  ``s2_29`` nor0, or; the D pin of ``read_data[5]``  BUS_ERROR joins the handshake's return data
                                  leaves ``core_rdata[5]``                           where ``read_data[4]`` takes CORE_RESET.
``hrdata[5]``                     ``s2_29`` and, nor1, mux and ``ahb_00`` or; the    The released ``(rs == CORE) & read_data[5]``
                                  input of the output buffer moves                   stays, and the bus-side bit is ORed behind it.
``irq`` next state                ``s2_29`` aoi, inv0; the D pin of ``irq`` moves    The released terms stay and ``BUS_ERROR &
                                                                                     IRQ_ENABLE[5]`` is ORed in.
ID byte 15:8, 0x01 to 0x02        no cell: the bit 8 driver (``rs == ID`` or         Both drivers take their data bit from the
                                  ``read_data[8]``) takes ``read_data[9]`` and       register's ``Q_N`` alone, so swapping those
                                  drives ``hrdata[9]``, the bit 9 driver takes       pins and the output buffers' inputs moves the
                                  ``read_data[8]`` and drives ``hrdata[8]``          ID term from bit 8 to bit 9.
clock of both new flops           ``s2_29`` gate's GATE from ``scan_en`` to a 1 of   The head of the ``hclk`` group, on the tree,
                                  ``s2_29`` inv1 on the module's tie net             so the flops sit behind one gate level.
================================  =================================================  ==============================================

The two flops keep their reset on the ``hresetn`` tree, their scan enable and their places on
chain 15. They are renamed to the names that synthesis gives the new registers
(``u_ahb.bus_error$_DFFE_PN0P_``, ``u_ahb.irq_enable[5]$_DFFE_PN0P_``), because under their spare
names the equivalence check paired IRQ_ENABLE[5] by its function but not BUS_ERROR. The table of
used spares (``build/eco/flow/spares_used.tsv``) keeps both names. ``ahb_00`` sits 9 um from
the slave's response logic, ``s2_29`` 71 um and ``handshake_00`` 57 um. Of the 109 modules'
2,398 spare cells, 23 are used: 10 of ``ahb_00``, 12 of ``s2_29`` and 1 of ``handshake_00``. The
tie cells ``tie0`` and ``tie2`` of ``ahb_00`` lost all their loads and drive nothing.

Equivalence and the renamed flops
---------------------------------

The patched RTL is synthesized with the released script and constraints (61,539 logic cells,
11,201 flops). The sign-off's ``equiv`` takes that netlist as ``files.synth`` and proves the
ECO's routed netlist equal to it, and ``rtl`` proves it equal to the patched RTL; ``make
eco-equiv-layout`` proves the routed netlist against the patched RTL with the hints of the
patched synthesis. The two used spare flops carry the names that synthesis gives the new
registers, so ``[frozen]`` counts two cells added and two removed by name
(``spare_s2_29_flop0`` and ``spare_s2_29_flop1`` out, ``u_ahb.bus_error$_DFFE_PN0P_`` and
``u_ahb.irq_enable[5]$_DFFE_PN0P_`` in); its ``base_layers`` item, which compares masters and
places, passes, and the table of used spares gives both names. The check's figures in
``signoff-rev2``: ``cells_added`` 2, ``cells_removed`` 2, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 59, the same count as ``make eco-nets``.

Routing and masks
-----------------

The script destroys the wires of the 57 nets whose connections it changed and routes them
with the router's incremental global route and detailed route. The router's first pass left
4 markers (Metal2 and Metal5), the second none, and the antenna check found no violation, so
no jumper or diode was needed. ``make eco-nets`` compares the two final DEFs net by net::

    NETS: 85162 in base, 85185 in new; 25 added, 2 removed, 32 with changed connections,
          2 with the same connections and other wires
      NETS: clknet_1_1__f_hclk is not among the touched nets and its wires moved
      NETS: clknet_leaf_0__002005_ is not among the touched nets and its wires moved
    SPECIALNETS: 2 in base, 2 in new; 0 added, 0 removed, 0 with changed connections, ...

So 59 nets were rerouted: the 57 that the change touched (25 new, 32 with changed
connections; the two removed nets are the spare flops' old output nets, which the new nets
replace) and 2 that it did not, a branch of the ``hclk`` tree and a leaf of a bus-side clock
gate, which the router moved to fit the new wires beside them. The clock checks and the slack
check of the ECO's sign-off time both. Four more nets differ in the DEF only by the new names
of the two flops, with the same pins and wires (``--renamed``).

``make mask-changes`` (tiled XOR of the flattened top cells, 200 um tiles, 4 threads, 3 min
23 s)::

    layer                    gds            area_um2    texts  note
    Metal2.drawing           10/0            209.713        0
    Via1.drawing             19/0              1.899        0
    Via2.drawing             29/0              7.915        0
    Metal3.drawing           30/0            574.223        0
    Via3.drawing             49/0              5.415        0
    Metal4.drawing           50/0            720.693        0
    Via4.drawing             66/0              5.415        0
    Metal5.drawing           67/0            953.387        0
    compared 34 layers of the flattened top cell, XOR in 197.7 s with 4 threads and 200 um tiles
    MASKS: 8 layers differ, all in Metal1 to Metal5 and their vias

Eight masks change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Metal1, the
base layers, TopVia1 and TopMetal1 are the same. The check was seen to fail on a bad input: a
copy of the ECO's GDS with one ``sg13g2_inv_1`` moved 0.48 um (``scripts/gds_move_cell.py``)
gave exit 1 with::

    MASK FAIL: base layer Activ.drawing (1/0) differs by 1.786 um2
    MASK FAIL: base layer GatPoly.drawing (5/0) differs by 0.995 um2
    MASK FAIL: base layer Cont.drawing (6/0) differs by 0.355 um2
    MASK FAIL: base layer pSD.drawing (14/0) differs by 0.626 um2
    MASKS: 15 layers differ, 4 of them outside Metal1 to Metal5 and their vias

The layout picture ``doc/eco_revision2.png``, written by ``make doc/eco_revision2.png`` from the
ECO's final DEF, shows the bus slave's corner of the north strip
and the channel up to the bus pins with only the changed nets' wires drawn.

Sign-off of the change (``signoff-rev2``)
-----------------------------------------

``signoff run signoff/lensel_ldp_rev2.toml -j 8 --record`` on the ECO of ``eco-5`` took 58 min
15 s (DRC 56 minutes of it, beside other runs) and ended ``SIGNOFF PASS lensel_ldp_rev2: 31
passed; not applicable: rebuilt, levels, record``; it wrote the ECO's rows of
``runs/signoff.csv`` under the configuration's own name and left the release 1.2 rows as they
were. Excerpts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  frozen       6 of 6 items passed, 456 s
    PASS  slack        42 of 42 items passed, 194 s
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  constrained  19 of 19 items passed, 378 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  power        4 of 4 items passed, 800 s
    PASS  gatesim      24 of 24 items passed, 1150 s
    PASS  lvs          10 of 10 items passed, 1161 s
    PASS  rtl          7 of 7 items passed, 1568 s
            note: not a full proof: 934 of 37108 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 3353 s
    PASS  faults       4 of 4 items passed, 135 s
    SIGNOFF PASS lensel_ldp_rev2: 31 passed; not applicable: rebuilt, levels, record

- ``frozen``: ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``layer/TopVia1`` and
  ``layer/TopMetal1`` with 0 changes each.
- ``bench`` ran the patched bench on the patched RTL (16 items, the twelve runs among them),
  ``gatesim`` the same runs on the patched synthesis and on the ECO's final netlist from four
  start states each.
- ``equiv``: every output, all 11,204 registers' next states, clocks, resets and the 3,432 SRAM
  inputs of the ECO's netlist equal those of the patched synthesis; ``rtl`` the same against
  the patched RTL, with 934 of 37,108 compare points of the weighted sum's products resting
  on random simulation, as for release 1.2.
- ``coverage``: 99.25% of lines and 99.47% of branches. The branch not reached is the core's
  error answer in the slave (``if (core_err)``, ``ldp_ahb_slave.sv`` line 238) and the
  scheduler's ``blocks_now == 0``. By reading, every access that the core side would refuse
  as unmapped is now answered ERROR from its address phase, so the first looks unreachable
  in revision 2; that was not proven.
- ``mutants``: 93.3% of all and 80% of the control mutants caught, the bars of release 1.2.
- ``faults``: each planted fault fails the ``registers`` run: no BUS_ERROR after a write to a
  read-only register (STATUS bit 5 reads 0 at 59,961 ns), a clear winning over a set (265,261
  ns), IRQ_ENABLE[5] not stored (IRQ_ENABLE reads 0x1f for 0x3f) and the ID byte left at 0x01
  (ID reads 0x1d50011e).

Timing
------

The sign-off's own extraction and timing, release 1.2 (its slack check at this commit, which
gives the figures of ``signoff-13``) against the ECO (``signoff-rev2``):

==========================================  ======================  ======================
figure                                      release 1.2             release 1.3 (ECO)
==========================================  ======================  ======================
setup, ``func``, slow corner                +0.356 ns               +0.331 ns
hold, worst of both modes at both corners   +0.054 ns (func fast)   +0.054 ns (func fast)
hold, ``shift``, fast corner                +0.067 ns               +0.067 ns
port skew on ``clk``, slow corner           0.270 ns                0.270 ns
latest ``clk`` register, slow corner        2.806 ns                2.806 ns
SRAM clock lead                             0.87 to 1.03 ns         0.87 to 1.03 ns
==========================================  ======================  ======================

The ECO's worst setup path runs from ``u_flux.u_sum.factor[56]`` to
``u_flux.u_sum.product_high[143]``; on it the net ``_055974_`` of the weighted sum, in the
channel that the new wires climb to the bus pins, rose from 15.4 to 19.6 fF in the sign-off's
slow-corner extraction (*Lensel-LDP design review*, E4). Release 1.2's worst setup path
(``product_high[0]`` to ``sum_perfusion[48]``) is unchanged at +0.356 ns. Hold is unchanged:
the worst end is the same SRAM input. No end fell below its bar, so no spare delay cell or
buffer was needed for hold or setup, and the hold-repair cells stay those of release 1.2
(``make hold-buffers`` on the ECO: 166 functional, 219 in all, no spare cell among them).
``make eco-timing`` in CI gave the same figures (setup +0.3313 ns, hold +0.0545 ns in
``func`` and +0.0672 ns in ``shift`` at the fast corner). Its bar script was seen to fail on
the ECO's report with the setup bar set above the slack (``scripts/hold_bar.py --setup-bar
0.35``: ``setup bar: +0.3313 ns in func at slow_1p08V_125C, under +0.350 ns``, exit 1).

The clock tree report of the ECO (``make eco-checks``): ``hclk`` has 103 sinks and 2 with the
clock shut (the flops of ``ahb_00``; release 1.2: 4, with those of ``s2_29``), 1.157 to 1.343
ns at the slow corner; ``clk`` as in release 1.2.

Worst paths of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-worst-paths`` (the flow's own timing on its extraction of the ECO's database, which
reads setup about 0.12 ns better than the sign-off)::

    worst setup paths, slow corner
       slack ns  mode        class                start -> end
        +0.4510  func        register to register u_flux.u_sum.factor[52] -> u_flux.u_sum.product_low[147]/D
        +0.4510  func        register to register u_flux.u_sum.covariance[58] -> u_flux.u_sum.product_low[109]/D
        +0.4790  func        register to register u_flux.u_sum.factor[58] -> u_flux.u_sum.product_high[143]/D
        +0.4850  func        register to register u_flux.u_sum.factor[25] -> u_flux.u_sum.product_high[70]/D
        +0.5020  func        register to register u_flux.u_sum.factor[41] -> u_flux.u_sum.product_high[107]/D
    worst hold paths, fast corner
        +0.0630  func,shift  scan shift           u_pipe.u_update_wide.g_slice[2].u_slice.half1[24] -> ...half0[25]/SCD
        +0.0690  func,shift  register to register u_pipe.u_bundle.upd_fields[762] -> u_flux.u_sum...late_field[8]/D
        +0.0700  func        SRAM input           u_pipe.u_window.hist_din[167] -> u_hist2.u_macro/A_DIN[39]
        +0.0720  func,shift  scan shift           u_flux.u_sum.weight[347] -> u_regs.cfg_weight[267]/SCD
        +0.0720  shift       scan shift           spare_s1_11_flop1 -> u_pipe...product[7]/SCD

The worst paths through the 57 changed nets (same run; 114 lines in each report, ``Through``):

================  ===========================================  =========================================
mode, corner      worst setup through a changed net            worst hold through a changed net
================  ===========================================  =========================================
func, slow        +5.664 ns, ``net3937`` to ``hrdata[9]``      +0.402 ns, BUS_ERROR to a chain ``SCD``
func, fast        +8.366 ns, to BUS_ERROR's ``D``              +0.130 ns, BUS_ERROR to ``data_word[3]/SCD``
shift, fast       +8.366 ns, to BUS_ERROR's ``D``              +0.130 ns, BUS_ERROR to ``data_word[3]/SCD``
================  ===========================================  =========================================

BUS_ERROR's ``Q`` also feeds the next flop of chain 15, which gives its worst hold path. The
new logic has over 5 ns of setup margin; nets that reach nothing timed (the tie nets, the
logic 1 of the gate, ``scan_en`` and the open ``Q_N`` of IRQ_ENABLE[5]) have no path.

Power
-----

The sign-off's power check at the typical corner with the workload's activity, instance by
instance (``make eco-power``, release 1.2's table from ``signoff run signoff/lensel_ldp.toml
--only power`` at this commit, which gives 81.957 mW as ``signoff-13`` did)::

    standard-cell power: base 68.929 mW, changed 68.942 mW, difference +0.0133 mW
      spare cells used                   +7.17 uW
      other cells on changed nets        +1.99 uW
      all other cells                    +4.11 uW
    largest differences:
         +2.15 uW  u_ahb.bus_error$_DFFE_PN0P_  sg13g2_sdfrbp_1  (spare cells used)
         +2.15 uW  u_ahb.irq_enable[5]$_DFFE_PN0P_  sg13g2_sdfrbp_1  (spare cells used)
         +1.98 uW  spare_s2_29_gate  sg13g2_slgcp_1  (spare cells used)
         +1.17 uW  clkbuf_0_spare_s2_29_clock  sg13g2_buf_1  (all other cells)
         +0.74 uW  spare_ahb_00_gate  sg13g2_slgcp_1  (all other cells)
         +0.66 uW  clkbuf_leaf_66__000770_  sg13g2_buf_8  (all other cells)

Full-load standard-cell power is 68.942 mW, 0.013 mW over release 1.2 and 0.008 mW under the
target of 68.95 mW. Of the difference, 7.2 uW is in the used spare cells (the two flops and
their gate, now clocked), 2.0 uW in the other cells on the changed nets, and most of the 4.1
uW in the rest is the open gate's clock: the buffer of its gated clock and the gate of
``ahb_00``, whose ``CLK`` hangs on it. Idle and half rate stay at 6.1% and 49.3% of full load
(``make power-ratios`` on the ECO), and the gate-level runs in the simulator give 4.27, 34.66
and 70.30 mW. Static IR drop is 0.046% on VDD and 0.047% on VSS.

Own checks on the ECO
---------------------

``make eco-checks`` runs every own check of release 1.2 on the ECO's folders (patched RTL,
patched bench, patched synthesis, the ECO's layout). Its first run failed one: the floorplan
check found no ``floorplan.def`` in the ECO's layout folder; ``make eco-layout`` now puts
release 1.2's floorplan and placement there, and the check then passed. The others passed
in that run:

- floorplan check: 11,417 scan flops on 16 chains, 0 plain flops;
- clock tree: every limit met at both corners (latest ``clk`` register 2.806 ns, SRAM
  leads 0.87 to 1.03 ns);
- no shape on TopMetal2 or TopVia2;
- scan shift on the ECO's netlist: ``SCAN PASS 4775 bits``;
- four-state check on the patched RTL and the patched synthesis: ``XCHECK PASS`` both, and
  on the ECO's routed netlist (``make eco-xcheck-layout``, which ``make signoff`` runs from
  commit cc04f03 on, after the release run had started): ``XCHECK PASS``, 130,740 samples
  judged, no output unknown;
- clock gate share 98.54% of 11,417 flops (limit 90%);
- read-to-write bound: ``BENCH PASS``;
- gate-level power and the power ratios: passed (6.1%, 49.3%);
- ``make spares`` with the ECO's table: 23 used cells listed and counted apart, each in use,
  every unused spare held to the checks of release 1.2. It still fails on a floating input
  of an unused spare: on a copy of the ECO's final DEF with ``spare_ahb_00_xor/A`` taken off
  its tie net, ``scripts/check_spares.py --used`` with the ECO's table ended ``FAIL  ties
  1 findings: spare_ahb_00_xor/A floating``, ``spares check: FAILED, 1 findings``, exit 1.

The strict reading of the kit's antenna deck (``make antenna-strict`` on the ECO's folder,
one thread) took 23 min 57 s on the ECO's GDS: ``0 violations on 0 gates``, antenna check
passed.

The patched bench also ran in Verilator on the patched RTL (``make bench-verilator`` with
the patched copies as ``RTL_FILES`` and ``BENCH_FILES``, build 6 min 44 s at two threads):
all twelve runs passed.

Failed runs on the way
----------------------

- The first mapping took the net at the ``D`` pin of ``hreadyout``'s flop for
  ``ready_next``. That flop resets to 1 and the layout keeps it as an inverted store, so the
  net carries ``!ready_next``, and BUS_ERROR would have set on OKAY cycles. ``equiv`` and
  ``rtl`` of the change's sign-off failed on ``u_ahb.bus_error``; the script now checks the
  register's kind and that the port hangs on ``Q_N`` (design review E1).
- Under their spare names the two flops had no partner in the equivalence check, which
  paired IRQ_ENABLE[5] by its function but not BUS_ERROR, so ``irq``, ``read_data[5]`` and
  ``hrdata[5]`` failed too. The script renames both flops (E2).
- The first mapping also put two more loads on ``data_status``, nine against the Liberty's
  fanout limit of 8, and ``electrical`` failed. The term now takes the flop's ``Q_N``
  through a spare NOR (E3).
- A build folder carried to a fresh checkout restarted the release 1.2 flow from synthesis,
  since the flow's copy of its constraints followed the file's date. The copies now follow
  the content (E6); that rebuild gave the same final DEF.
- The first full sign-off of the ECO, with ``make eco-checks`` and the mask comparison
  beside it, was cut off when its machine was shut down; this record comes from the runs
  made again on a new build folder.
- The first report of the worst paths through the changed nets printed every slack as
  0.000, since the timer gives a path's slack in seconds; the report now formats it in ns.

What stays unchecked
--------------------

- The points of the testbench record (*Revision 2 testbench*, section What stays unchecked)
  that the runs above did not close: the edge at which CORE_RESET sets on entry into core
  reset, a pending access whose acknowledge and entry into reset meet in one cycle, STATUS
  reads near an edge of ``rst_n``, and IRQ_ENABLE reads straight after a write with the core
  in reset. Those that this change closed: the revision 2 checks now pass on a revision 2
  RTL, the sign-off's bench, mutants and coverage now run the patched bench, and seeds 2 to
  6 run in ``make bench-revision2 REVISION2_SEEDS="2 3 4 5 6"``.
- The slave's ``if (core_err)`` branch is not reached (Sign-off of the change).
- The release 1.2 slack of the ECO's worst path (``factor[56]`` to ``product_high[143]``)
  was not read; it lies above +0.356 ns.
- Scan patterns for the new netlist were not made; the scan shift simulation passes through
  the two new flops.
