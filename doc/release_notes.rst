==========================
Lensel-LDP release notes
==========================

Release 2.1
===========

Release 2.1 is the portrait derivative of release 2.0 (``lensel_ldp_portrait``), for a
second SoC's slot at most 2.30 mm wide: the same RTL, testbench, clocks, modes, ports and
bars on a die of 2,299.68 x 2,646.00 um, with the twelve SRAMs turned in four columns of
three. Its layout is ``portrait-5`` (final DEF sha256 ``6cd7a6d1...``), recorded by
``record-portrait-2``. Release 2.0 stays current for release 1.3's slot, and ``make`` still
builds its final DEF ``b331ecbc...``. On a fresh clone of commit d9acecd, ``make portrait-signoff SIGNOFF_FLAGS=--release``
gave ``SIGNOFF PASS`` with 31 checks, the record and the outline goals among them, and
every own check passed (exit 0, 56 min). ``make signoff SIGNOFF_FLAGS=--release`` in the
same clone did the same for release 2.0 (32 checks, 60 min), so its release run now stands
as one command.

Contents
--------

The derivative's settings and scripts (``flow/portrait.mk``, ``flow/portrait/``), its
sign-off configuration with the locked limits that now hold its frozen outline, the hand-off
views that ``make portrait-views`` writes (GDS, abstract LEF, Liberty at the slow, typical
and fast corners, netlists, SDC by mode and corner, SPEF, and the scan chain description),
its pin table (``doc/portrait_pins.rst``) and its own section of the integration notes.

Changes from 2.0
----------------

- Outline and floorplan: the die of the locked limits (width 2,299.67 to 2,299.69 um,
  height 2,645.99 to 2,646.01 um), SRAMs turned in four columns of three, a window strip
  and an accumulator strip, pins of the derivative's own order on release 2.0's edges, and
  TopMetal1 straps joined to the turned SRAMs' Metal4 stripes through Metal5 vias
  (*Lensel-LDP specification*, section Portrait derivative).
- Clock tree: the tree stage judges the window strip's SRAM leads 0.05 ns shorter than it
  estimates them, as routing reads them, and sizes down the driver of an SRAM clock pin
  before it adds a delay cell. The routed leads are 1.112 to 1.248 ns (``u_hist2`` was
  1.046 ns in the first pass). Release 2.0's settings and DEF are unchanged.
- Routed ECO: the derivative pads scan data pins to 0.08 ns of hold, where the other ends
  keep 0.06 ns, since the stitch at a spare module has no cell and the spare gates sit at the
  tree's leaves. The scan data pins read +0.088 ns or more at the sign-off's extraction
  (+0.073 ns in the first pass).
- Both layouts: the floorplan and spare checks read the layout settings from make, the
  floorplan check holds the derivative's rows and die to its frozen outline, and the two
  layouts share their floorplan procedures. The hand-off views of both gain a scan chain
  description, which the scan shift simulation reads.
- Testbench: the ``registers`` run reads every WEIGHT, SHIFT, FRAME_BLOCKS and CTRL twice
  after a write elsewhere, which catches release 2.0's survivor 31 (a read of WEIGHT[15]
  that loads it). The mutant draw is 28 of 30 and 15 of 20 (27 and 15 before).

Figures
-------

============================================  ==============================  ==============================
figure                                        2.0 (``signoff-2.0``)           2.1 (``record-portrait-2``)
============================================  ==============================  ==============================
die, aspect                                   2,533.92 x 2,302.02 um, 1.101   2,299.68 x 2,646.00 um, 1.151
setup, ``func``, slow corner                  +0.380 ns                       +0.351 ns
hold, both modes and corners                  +0.065 ns                       +0.068 ns
latest ``clk`` register                       2.758 ns                        2.720 ns
port skew on ``clk``                          0.163 ns                        0.170 ns
SRAM clock lead                               1.074 to 1.297 ns               1.112 to 1.248 ns
full-load power, typical corner               95.36 mW                        93.32 mW
energy per cycle                              762.9 pJ (limit 775)            746.5 pJ (limit 775)
idle, half rate (share of full load)          5.9%, 48.7%                     5.6%, 48.5%
hold-repair cells, functional / all           98 / 223                        43 / 153
spare cells                                   106 modules, 2.28%              121 modules, 2.62%
IR drop, limit                                0.05%, 3%                       0.03%, 1.5%
coverage, lines / branches                    99.7% / 99.8%                   99.7% / 99.8%
mutants caught, all / control                 90% / 75%                       93.3% / 75%
============================================  ==============================  ==============================

The 2.1 figures come from ``record-portrait-2`` (``signoff run --record`` on ``portrait-5``)
and the own checks of ``make portrait-signoff`` on the same layout (``make
portrait-layout-clock-tree``, ``portrait-power-ratios``, ``portrait-hold-buffers``,
``portrait-spares``).

Open items
----------

Nothing is open in the sign-off, and ``tb/pending`` is empty. Known weaknesses:

- Setup is 0.051 ns over its bar of +0.30 ns, on the weighted sum's partial products, where
  the first pass had +0.421 ns. A power recovery margin of 0.45 ns after global routing kept
  +0.418 ns but moved the SRAM leads out of their aim (run record *Margins of the portrait
  derivative*).
- An SRAM's routed lead moves by up to 0.03 ns between runs with alike trees, so a later
  change must read the leads again; a trim on the routed database was not tried.
- The flow's own extraction reads the worst hold paths 0.01 to 0.03 ns lower than the
  sign-off's, on which the ECO pads them.
- The SRAM cycle time caveat of release 2.0 holds (*Lensel-LDP integration notes*).
- Seven mutants survive within the bars; none shows at the ports under legal stimulus
  (run record *Mutant survivors of release 2.0*). Survivor 98 rests on reading the RTL,
  since a proof was stopped undecided.
- The cell is named ``lensel_ldp`` in both layouts, so a chip that held both would rename
  one.
- The stricter antenna reading was not run on the derivative.

Release 2.0
===========

Release 2.0 is the 125 MHz grade of the block: ``clk`` at 8.000 ns, for lines of 512 samples
every 555 cycles (225 kHz). It is a new layout (``integ-23``) of register interface
revision 2 on the outline of release 1.3, with the same die, core, pins and TopMetal1
straps, so it takes release 1.3's place in the chip's floorplan. The full
sign-off of ``integ-23`` with ``--record`` (``signoff-2.0``) gave ``SIGNOFF PASS`` with 31
checks and every own check passed; the release sign-off (``signoff run --release`` on a
fresh clone at commit f742a8e) gave ``SIGNOFF PASS`` with 32 checks. Release 1.3 is no
longer current.

Contents
--------

The RTL and testbench of revision 2 as ``rtl/`` and ``tb/`` (the patches of release 1.3
folded in), the constraints at 8.000 ns by mode, the layout scripts, the hand-off views
that ``make views`` writes (GDS, abstract LEF, Liberty at the slow, typical and fast
corners, netlists, SDC by mode and corner, SPEF), and the records in ``runs/``.

Changes from 1.3
----------------

- RTL: the weighted sum of the flux unit has a register between the partial products of
  each weight product and their sum, and a stage each for the field select, 4A - D, the
  sum of the four products and the accumulate; the dividers' range check has a stage of
  its own. Results leave the flux unit four cycles later. The update's shift moves from e2
  to e3, both with carry-select adders. The correlator lanes multiply and accumulate in
  one stage with deferred carries, one copy of the current sample serves four lanes, and
  the window loads one cycle later. The bank schedule, the read-to-write bound, the ports,
  the registers and every result are unchanged, and the locked testbench passes unchanged.
- Synthesis gives the SRAM clock pins the lead that the tree builds and aims at 92% of the
  period.
- Constraints: ``clk`` at 8.000 ns, crossings and ``rst_n`` bounded at 8.0 ns, the scan
  ports' functional budget kept at 2.25 ns.
- Layout: the pins are placed from release 1.3's final DEF, and S1 keeps release 1.3's
  height, so the SRAMs, the Metal5 straps and their vias stand where release 1.3 has them.
  The SRAM clock lead is 1.0 to 1.3 ns (0.8 to 1.1 ns in 1.x): the tree builder builds
  1.0 ns and a hook moves each SRAM gate up its branch to at least 1.08 ns, never onto the
  clock port's net and never where the latest register would come later. Tree downsizing
  stops at 2.55 ns. The reset tree script takes an inverted core reset from synthesis.

Figures
-------

============================================  ==============================  ==============================
figure                                        1.3 (``signoff-rev2``)          2.0 (``signoff-2.0``)
============================================  ==============================  ==============================
``clk`` period                                9.009 ns                        8.000 ns
setup, ``func``, slow corner                  +0.331 ns                       +0.380 ns
hold, both modes and corners                  +0.054 ns                       +0.065 ns
latest ``clk`` register                       2.806 ns                        2.758 ns
port skew on ``clk``                          0.270 ns                        0.163 ns
SRAM clock lead                               0.87 to 1.03 ns                 1.074 to 1.297 ns
full-load power, typical corner               81.97 mW                        95.36 mW
energy per cycle                              738.5 pJ                        762.9 pJ (limit 775)
idle, half rate (share of full load)          6.1%, 49.3%                     5.9%, 48.7%
hold-repair cells, functional / all           166 / 219                       98 / 223
spare cells                                   109 modules, 2.58%              106 modules, 2.28%
logic cells, flops                            61,539, 11,201                  74,749, 11,530
utilization by the rule                       63.11%                          69.78% (reported)
IR drop, VDD / VSS                            0.05% / 0.05%                   0.04% / 0.05%
coverage, lines / branches                    99.2% / 99.5%                   99.7% / 99.8%
mutants caught, all / control                 93.3% / 80%                     90% / 75%
============================================  ==============================  ==============================

The 2.0 figures come from the full sign-off of ``integ-23`` with ``--record`` at commit
f742a8e and the own checks of ``make signoff`` on it (``make layout-clock-tree``, ``make
power-ratios``, ``make hold-buffers``, ``make spares``).

Open items
----------

Nothing is open in the sign-off, and ``tb/pending`` is empty. Known weaknesses:

- The SRAM's Liberty gives no minimum cycle time, so the 8.0 ns cycle against a worst
  access time of 7.58 ns rests on its timing arcs alone (*Lensel-LDP integration notes*,
  section SRAM cycle time).
- Energy is 12 pJ a cycle under its limit, the north strip's SRAM leads reach 1.297 ns of
  the window's 1.3 ns, and the latest register has 0.09 ns to its bar. The clock tree moved
  by 0.1 to 0.2 ns between runs with slightly different placements, so a later change
  must read all three again.
- Setup has 0.08 ns over the bar of +0.30 ns for a metal change, on the south strip's SRAM
  reads.
- Scan patterns must be made again from the release 2.0 netlist; the shift simulation
  passes through every chain.
- Eight mutants survive, three of the 30 over all modules and five of the 20 in control
  logic, within the bars. One lies in logic that release 2.0 added: the load condition of a
  weighted-sum register stuck at 1 (``rtl/ldp_weighted_sum.sv``, line 160), which reloads
  the same value under legal pixel spacing and so only costs power. The other seven are
  those of release 1.3 (*Mutant survivors*). The bench is locked and has no test for them.
- The testbench record's unchecked points of release 1.3 stand.

Release 1.3
===========

Release 1.3 is release 1.2 (``integ-13``, commit ba549d9) with revision 2 of the register
interface, made as a metal-only ECO on its final database. The base layers, the pins, the
outline and the TopMetal1 grid are release 1.2's; Metal1 to Metal5 and their vias carry the
change, on 23 of the 2,398 spare cells. ``make`` still builds release 1.2 exactly, and
``make eco`` builds release 1.3 from it. The ECO's full sign-off with ``--record``
(``signoff-rev2``) gave ``SIGNOFF PASS`` with 31 checks; the release run (``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone at commit ee47f37, ``release-1.3``) gave
``SIGNOFF PASS`` for both layouts, 30 checks for release 1.2 and 32 for the ECO, the record
among them, and every own check passed (``runs/README.rst``, section Release run of 1.3).
Release 1.2 is no longer current.

Contents
--------

The same as release 1.2, with the ECO's layout, netlists and views (``build/eco``), the
patches of the RTL and the testbench (``eco/revision2_rtl.patch``,
``eco/revision2_tb.patch``), the ECO script ``flow/eco_revision2.tcl``, the change's
functional constraints (``constraints/lensel_ldp_rev2.func_spares.sdc``) and its sign-off
configuration (``signoff/lensel_ldp_rev2.toml``).

Changes from 1.2
----------------

- Revision 2 of the register interface (*Lensel-LDP interface*): ID 0x1D50021E; a write to
  ID, FRAME_COUNT or DROP_COUNT gets the two-cycle ERROR from its address phase and never
  reaches the core; STATUS[5] BUS_ERROR records every ERROR response; IRQ_ENABLE[5] lets it
  raise ``irq``.
- Built in metal only: the two new registers are the two flops of ``s2_29``, the head
  module of the ``hclk`` spare group, whose gate is opened by ``GATE`` at 1 from a spare
  inverter on a tie cell; 19 more spare gates of ``s2_29``, ``ahb_00`` and ``handshake_00``
  make the logic; the ID byte moves by swapping two pins and two output buffers' inputs (run
  record *Revision 2 in metal*, *Lensel-LDP integration notes*, section Revision 2).
- 59 nets were rerouted: the 57 that the change touched and two clock nets that the router
  moved beside them. Eight masks change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
  Metal5.
- The two used flops carry the names that synthesis gives the new registers, so that the
  equivalence check pairs them; the spare table keeps their spare names.

Figures
-------

============================================  ==============================  ==============================
figure                                        1.2 (``integ-13``)              1.3 (ECO on ``integ-13``)
============================================  ==============================  ==============================
full-load standard-cell power                 68.93 mW                        68.94 mW (+0.013 mW)
idle and half-rate share of full load         6.1%, 49.3%                     6.1%, 49.3%
hold-repair cells, functional class           166 (164 and 2 clock delay)     166, no spare cell among them
hold-repair cells, all classes                219                             219
setup, ``func``, slow corner                  +0.356 ns                       +0.331 ns
hold, worst of both modes and corners         +0.054 ns                       +0.054 ns
latest ``clk`` register, slow corner          2.806 ns                        2.806 ns
port skew on ``clk``                          0.270 ns                        0.270 ns
SRAM clock lead                               0.87 to 1.03 ns                 0.87 to 1.03 ns
static IR drop VDD, VSS                       0.05%, 0.05%                    0.05%, 0.05%
flops behind clock gates                      98.5%                           98.5%
line and branch coverage                      98.9%, 99.2%                    99.2%, 99.5% (patched RTL)
mutants caught (all, control)                 93.3%, 80%                      93.3%, 80% (patched RTL)
spare cells used                              none                            23 of 2,398
============================================  ==============================  ==============================

Figures of 1.3 are from ``signoff-rev2``, ``make eco-checks``, ``make hold-buffers`` and
``make eco-power`` on the ECO (run record *Revision 2 in metal*). The strict antenna reading
of the ECO's GDS found 0 violations (24 min).

Open items
----------

Nothing is open in either sign-off. Known weaknesses:

- Power meets its target by 0.008 mW. The change added 0.013 mW, most of it in the two new
  flops and their now open gate, which a metal change cannot take back.
- Setup lost 25 ps to coupling on a weighted-sum net in the channel that the new wires climb
  (+0.331 ns against the bar of +0.30 ns).
- Scan patterns must be made again from the release 1.3 netlist; the shift simulation passes.
- The testbench record's unchecked points stand: the edge at which CORE_RESET sets on entry
  into core reset, a pending access whose acknowledge and entry into reset meet in one cycle,
  STATUS reads near an edge of ``rst_n``, and IRQ_ENABLE reads straight after a write with
  the core in reset.
- The weaknesses of release 1.2 below stand, except that power is now 0.008 mW under its
  target.

Release 1.2
===========

Release 1.2 is the block as laid out in ``integ-13``, from commit ba549d9, with the same RTL
(frozen at commit 6959e8c, N_LAGS = 30), netlist, outline, SRAM placement, pins, clocks,
modes and constraints as releases 1.0 and 1.1, and 109 spare modules in the base layers for
a later change in metal only. Its full sign-off with ``--record`` (``signoff-13``) gave
``SIGNOFF PASS`` with 29 checks and renewed ``runs/signoff.csv``, and the release run
(``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone, ``release-1.2``) gave
``SIGNOFF PASS`` with 30 checks, the record among them, and every own check passed
(``runs/README.rst``, section Release run of 1.2). Release 1.1 is no longer current.

Contents
--------

The same as release 1.1, built from the 1.2 layout, and the spare cells: 109 modules of 22
cells (2,398 cells, 37,576 um2) over both logic strips, in the channels between SRAM columns
that hold logic, and beside the register file, the AHB-Lite slave, the bus-to-core handshake,
the result FIFO and the flux unit's control (*Lensel-LDP integration notes*, section Spare
cells).

Changes from 1.1
----------------

- Spare modules go in after global placement, inputs tied to their own tie cells, outputs
  open, logic ``dont_touch``. Each module's two scan flops sit behind a spare clock gate on
  the module's clock and on the scan chains, shut in function. The gates go in groups of up
  to six, and only each group's head is on the clock tree (run record *Spare cells in the
  base layers*).
- A spare gate's enable pin carries ``scan_en`` and its test enable is tied low, because the
  timer reads a gate with a tied enable as shut also in shift. The enable stays on its tie
  net while the tree is built. The functional constraints hold each spare flop's output at
  its reset value (``constraints/lensel_ldp.func_spares.sdc``).
- The routed hold ECO works on the sign-off's own extraction of each corner, in rounds, until
  the sign-off's reading meets +0.05 ns. Its margin is 0.06 ns, it keeps an earlier hold
  cell only where less than 0.072 ns remains without it, its setup floor is 0.35 ns with
  ends under it sized up first, and loads are repaired again after its hold steps. It reads
  the constraints after the parasitics, so that the port budgets count from the same
  register as at sign-off, puts a hold cell for an output port in front of the
  ``dont_touch`` port buffer, and routes again any clock net that the router took far round.
  The flow's own extraction and the tree stage's estimates take the kit's via resistance
  (run record *Routed hold ECO on the sign-off's parasitics*).
- The tree's downsizing judges every register below a cell under a limit of 2.70 ns on the
  tree stage's reading, 2.62 ns for the weight launch registers, runs up to three passes,
  and keeps the weight capture branches at their size (run records *Clock tree reading and
  the latency limit* and *Weight load and the clock tree's wire model*).
- The core and bus resets are balanced buffer trees, built before the resize stage's repair
  and kept from later repairs. ``s_axis_tready`` and the other non-register loads hang on a
  branch beside the root, which repair may buffer. Setup repair at the tree stage buffers
  again (run record *Reset trees*).
- Port buffers are ``dont_touch`` from the resize stage on, since a repair took out the
  buffer of ``scan_in[6]`` in ``integ-7``. Power recovery after global routing keeps 0.35 ns
  of setup, where it kept 0.40 ns.
- The strict antenna reading holds the GDS against the DEF first and stops after two hours,
  and the GDS step fails on a merge that missed a cell view (run record *Strict antenna
  reading of the final layout*).

Figures
-------

============================================  ===========================  ==============================
figure                                        1.1 (``route-20``)           1.2 (``integ-13``)
============================================  ===========================  ==============================
full-load standard-cell power                 68.37 mW                     68.93 mW
idle and half-rate share of full load         5.8%, 49.2%                  6.1%, 49.3%
hold-repair cells, functional class           118 (86 and 32 clock delay)  166 (164 and 2 clock delay)
hold-repair cells, all classes                269                          219
standard-cell area without decap              1,414,479 um2                1,458,850 um2, 37,576 spares
decap cells                                   35,522                       32,359
spare modules                                 none                         109 (2,398 cells)
setup, ``func``, slow corner                  +0.563 ns                    +0.356 ns
hold, worst of both modes and corners         +0.031 ns                    +0.054 ns
latest ``clk`` register, slow corner          2.979 ns                     2.806 ns
port skew on ``clk``                          0.486 ns                     0.270 ns
SRAM clock lead                               0.91 to 1.06 ns              0.87 to 1.03 ns
static IR drop VDD, VSS                       0.05%, 0.04%                 0.05%, 0.05%
strict antenna reading                        0 violations (31 min)        0 violations (38 min)
============================================  ===========================  ==============================

Figures of 1.2 are from its full sign-off (``signoff-13``), the clock tree report, ``make
hold-buffers``, ``make spares`` and ``make antenna-strict`` on its final layout.

Open items
----------

Nothing is open in the sign-off. These weaknesses are known and written down where they
belong:

- Power meets its target by 0.02 mW and hold its bar by 0.004 ns. The flow rebuilds this
  layout exactly at eight threads, but runs with small changes upstream of the tree have
  differed by 0.2 mW in flops and logic alone, so any change to the flow or a metal change
  must measure both again.
- The standard-cell area without decap is over release 1.0's by the spares (37,576 um2);
  without them it is 1,421,274 um2.
- The router now and then takes a single clock net far round. The routed ECO routes such a
  net again, but only nets longer than twice the spread of their pins and 100 um; a smaller
  detour is left, and the clock tree report is the check.
- The weight launch registers are held to 2.62 ns, so the weight load still relies on
  hold cells where its capture clock is late; 119 functional hold cells besides the SRAM
  inputs stand.
- The rtl check, the mutant survivors, scan capture, the memory test, the untested windows,
  the gate-level power offset and the Metal5 straps stand as in release 1.1.

Release 1.1
===========

Release 1.1 is the block as laid out in ``route-20``, from the same RTL (frozen at commit
6959e8c, N_LAGS = 30), netlist, outline, SRAM placement, pins, clocks, modes and constraints
as release 1.0. Only the flow from the clock tree on has changed. Its layout comes from
commit 89085c4 and its recorded sign-off figures from commit 9408d04. The release
run (``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone at 9408d04) gave
``SIGNOFF PASS`` with 30 checks, the record among them, and every own check
passed (``runs/README.rst``, section Release run of 1.1).

Contents
--------

The same as release 1.0, built from the 1.1 layout: the hand-off views of ``make views``,
the sign-off configuration with the locked limits and the locked testbench, and the
recorded figures in ``runs/signoff.csv``. The layout now carries decap cells in the free
rows of the two logic strips.

Changes from 1.0
----------------

- The tree stage and the repair after global routing estimate wires from the kit's
  extraction rules, so that the tree is balanced on the arrivals that the routed layout
  keeps (run record *Weight load and the clock tree's wire model*).
- Shared delay cells in front of the register file's weight write gates (32 cells) replace
  the hold buffers of the weight load (494 on ``route-14``).
- The routed ECO gives each end short of the hold margin one sized cell, cuts chains, removes
  spare hold cells and times with the constraints read again after the tree. It removes only
  fill cells, so decap survives it (run record *Routed hold ECO*).
- Tree cells go one size down after the tree within slew, delay, latency and SRAM lead
  limits, double-drive scan flops go back to the single-drive flop where setup allows, and
  cells off the critical paths go down in size after the router's repair (run records *Power
  recovery at full load* and *Runs*, section Release 1.1 layout).
- Setup repair at the tree stage adds and removes no buffers, because its buffering step rebuilt the
  reset fan-out and once broke the output ``s_axis_tready``.
- 35,522 decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 366,184 um2) fill the logic
  strips before detailed routing, with room kept for the routed ECO (run record
  *Decoupling cells in the logic strips*).
- ``make hold-buffers`` counts every cell that hold repair adds, whatever its name, and the
  launch clock delay cells beside them.

============================================  ===========================  ===========================
figure                                        1.0 (``route-14``)           1.1 (``route-20``)
============================================  ===========================  ===========================
full-load standard-cell power                 71.08 mW                     68.37 mW
idle and half-rate share of full load         5.8%, 49.2%                  5.8%, 49.2%
hold-repair cells, functional class           1,203                        118 (86 and 32 clock delay)
hold-repair cells, all classes                1,687                        269
standard-cell area without decap              1,446,255 um2                1,414,479 um2
decap cells                                   none                         35,522, 366,184 um2
setup, ``func``, slow corner                  +0.474 ns                    +0.563 ns
hold, worst of both modes and corners         +0.102 ns                    +0.031 ns
clock insertion, slow corner                  2.43 ns                      2.98 ns
SRAM clock lead                               0.85 to 1.02 ns              0.91 to 1.06 ns
static IR drop VDD, VSS                       0.05%, 0.04%                 0.05%, 0.04%
============================================  ===========================  ===========================

The 1.0 hold-cell figures are counted as 1.1 counts them (1,638 ``hold<N>`` cells and 49
delay cells from other repairs). Figures of 1.1 are from the release run and the own checks
on it, hold cells from ``make hold-buffers`` on its final DEF.

Open items
----------

Nothing is open in the sign-off. These weaknesses are known and written down where they
belong:

- The power target of 68.95 mW is met by 0.58 mW. Small changes upstream of the tree
  move the figure by up to 1 mW either way (``route-21``), so a later change to the flow must
  measure it again.
- The kit's views give no capacitance for the decap cells. The 0.99 nF of the layout is an
  estimate from an ngspice run on the kit's typical models, and no dynamic drop analysis was
  made, so the benefit of the decap is not measured.
- Hold is thinner than in 1.0: +0.031 ns at the fast corner against +0.102 ns, on scan links
  and an SRAM input. The routed ECO aims at 0.09 ns and removes hold cells that leave 0.02 ns
  over its 0.08 ns margin, both on the flow's extraction, which reads the worst link 0.065 ns
  higher than the sign-off. Running the ECO on the sign-off's own parasitics is the next step
  (*Runs*, section Worst paths of the release 1.1 layout).
- The latest ``clk`` register sits at 2.98 ns at the slow corner, 20 ps inside the 3.0 ns
  insertion limit, because the tree's cells were downsized up to a latency of 2.6 ns on the
  tree stage's estimates, and the port skew on ``clk`` is 0.486 ns against the sign-off's
  0.5 ns, at a register file weight register behind the launch delay. A change to the tree
  must check both again.
- The strict antenna reading (``make antenna-strict``) of the 1.1 layout was first stopped
  after three hours in its first rule. That run read a GDS merged without the cell views. On
  the release GDS it found nothing in 31 minutes (run record *Strict antenna reading of the
  final layout*).
- The rtl check, the mutant survivors, scan capture, the memory test, the untested windows
  and the gate-level power offset stand as in release 1.0. The grid still has Metal5 straps
  over the SRAMs only.

Release 1.0
===========

Release 1.0 is the block as laid out in ``route-14`` from the RTL frozen at commit 6959e8c
(N_LAGS = 30). Its layout comes from commit 51c9c5a and its recorded sign-off figures from
commit 839c2ff. The release run (``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone at
839c2ff) gave ``SIGNOFF PASS`` with 30 checks, the record among them, and every own check
passed (``runs/README.rst``, section Release run).

Contents
--------

- RTL of 25 modules (``rtl/``), its testbench of twelve runs (``tb/``) and the reference
  model with its tests (``model/``).
- Constraints for the functional and scan shift modes (``constraints/``), the synthesis
  script, and the layout flow with its hooks (``flow/``, ``tools/``).
- The hand-off views, built by ``make views`` from the final layout: GDS, abstract LEF with
  antenna figures, Liberty models at the slow, typical and fast corners without OCV derate,
  the netlist with and without physical-only cells, SPEF at the three extraction corners,
  and plain SDC for each mode and corner (*Lensel-LDP integration notes*, section Hand-off
  views).
- The sign-off configuration and its locked limits (``signoff/``) and the recorded figures
  (``runs/signoff.csv``).
- The three power figures from the sign-off's power check and from the gate-level runs in
  the simulator (*Lensel-LDP integration notes*, section Power).

Changes since RTL freeze
------------------------

The RTL has not changed since commit 6959e8c. The changes are in the layout, the checks and
the documents.

- The outline is frozen at core 2473.44 x 2241.54 um and die 2533.92 x 2302.02 um, and the
  sign-off's limits now hold the die to it. The size ceiling is 125,000 cells, and the
  specification states the planned size as the measured count at N_LAGS = 30.
- Each scan chain is ordered again by clock arrival once the clock tree is built. Hold
  buffers on shift paths fell from 1,004 to 270 and all hold buffers from 2,252 to 1,638
  (run record *Hold buffers by class*).
- An antenna diode stands beside the first gate of every input that a gate reads (72
  inputs), and the abstract LEF carries antenna figures on every signal pin. The stricter
  reading of the kit's antenna deck runs on the final GDS (``make antenna-strict``).
- The hand-off constraints are plain SDC, written from the final database with the port
  budgets on virtual clocks, and match the sign-off's worst slack within 10 ps. The timing
  models carry no OCV derate, and the integration notes give the derate that the chip
  applies.
- The scan shift simulation and the traced gate-level power runs of the routed netlist run
  in the team's simulator. The power runs had not run before, because Verilator stops with
  an internal error when it traces the routed netlist.
- The reference model's default lag count is the design's 30.

Open items
----------

Nothing is open in the sign-off, and ``signoff/pending`` is empty. These weaknesses are known
and written down where they belong:

- 1,157 hold buffers remain on functional paths, 892 of them on the weight load, whose clock
  branch reads later once extracted than the tree builder estimated (*Hold buffers by
  class*).
- The sign-off's rtl check rests 933 of 37,102 compare points (the weighted sum's products)
  on random cycles; our own equivalence step proves both netlists equal to the RTL.
- Six mutant survivors have no short legal stimulus that shows them at the ports.
- Scan capture has no constrained mode, and the SRAMs have no memory test through the block.
- Writes inside the windows where the interface leaves the order free, and a reset after an
  odd number of RESULT_DROP events, are not tested.
- The gate-level power figures read about 2% above the sign-off's power check, and the cause
  was not looked into.
- The grid has Metal5 straps over the SRAMs only.
