Hand-off views of the final layout
==================================

``make views LAYOUT_THREADS=3`` collects the block's views under ``build/views`` from the
final database of ``route-12`` (``6_final.odb``, ``final.def`` and ``final.gds`` of 20:57) and
checks them. The run recorded here took 9 min 19 s on 3 threads, most of it in the timer
sessions that read the 82,657-instance netlist (about 20 to 40 s each).

====================================  ================================================================
file                                  made by
====================================  ================================================================
``lensel_ldp.gds``                    a copy of ``build/flow/final.gds``
``lensel_ldp.lef``                    the router's abstract, with the antenna figures of
                                      ``scripts/lef_antenna.py``
``lensel_ldp_<corner>.lib``           the router's timing model, one session for each corner, from
                                      the functional hand-off constraints without input drivers
                                      and without the OCV derate
``lensel_ldp.v``                      the final netlist without fill, decap and tap cells (masters
                                      with no signal pin). The 16 antenna diodes stay in.
``lensel_ldp_physical.v``             every instance, with supply connections
``lensel_ldp_<corner>.spef``          OpenROAD's extraction of the final DEF with the kit's rules,
                                      capacitance scaled by 1.12 (slow), 1 (typ) and 0.88 (fast)
``lensel_ldp_<mode>_<corner>.sdc``    plain SDC for ``func`` and ``shift`` at each corner, written by
                                      ``scripts/handoff_sdc.tcl``
====================================  ================================================================

Corners are ``slow`` (slow_1p08V_125C), ``typ`` (typ_1p20V_25C) and ``fast``
(fast_1p32V_m40C), and every SPEF and SDC names its corner in its first lines.

Constraints
-----------

The project's constraints take each port budget from the mean clock arrival of the block's
registers, through a reference pin that the sign-off installation's helper picks. A chip team
has neither the helper nor a reason to name a pin inside the block. ``scripts/handoff_sdc.tcl``
therefore reads the project's constraints in a timer session on the final netlist and
parasitics with the tree built, writes them back with ``write_sdc``, and moves every budget
onto virtual clocks (``clk_input``, ``clk_output``, ``hclk_input``, ``hclk_output``) whose
latencies are the reference pin's early and late arrival at that corner. The virtual clocks
join their clock's crossing exceptions, so ``-ignore_clock_latency`` still drops them.

Two findings decided the form:

- Folding the arrival into each delay value made the crossing bound from ``rst_n`` to
  ``s_axis_tready`` in ``shift`` 2.2 ns optimistic, because ``-ignore_clock_latency`` no
  longer removed it. Latency on a virtual clock is removed as the reference pin was.
- The sign-off's timer checks an output for setup against the reference pin's late arrival
  and for hold against its early one. The output clocks' latencies are therefore swapped
  (``-min`` late, ``-max`` early), and the file says so. With the same latencies as the
  inputs, ``func`` setup at typ read 2.0989 ns against the sign-off's 2.2481 ns.

The router's timer reads such an output budget differently (early arrival and a clock
reconvergence credit, 2.157 ns on that path), so the constraints are written with OpenSTA,
the timer of the sign-off.

Parasitics
----------

The sign-off extracts once with the kit's rules and times the slow and fast corners with the
capacitance scaled (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF files), resistance
unchanged. The router's own extraction with the same rules gave 2.7% more capacitance in all,
8.7% apart on the median net, and 0.062 ns of ``func`` setup slack at slow against the
sign-off's 0.204 ns. OpenROAD's extraction of the final DEF gave a file identical to the
sign-off's nominal one apart from the date. ``scripts/scale_spef.py`` writes each corner with
the values scaled and ``*C_UNIT 1 PF``, since some readers take only a unit of 1.

Checks
------

Every hand-off SDC is read into a fresh OpenSTA session with the hand-off netlist and the
SPEF of its corner (``scripts/handoff_timing.tcl``). ``scripts/check_views.py`` keeps its
earlier checks (LEF against the DEF, slow against fast models and read-back) and adds:

- Each hand-off SDC holds only SDC commands, no ``source``, variable, reference pin or
  query other than ``get_*`` and ``all_*``, and its first line names its mode and corner.
- The worst setup and hold slack of each mode and corner lie within 10 ps of the sign-off's
  figures in ``build/signoff/full/report.json``, whose hash of ``final.def`` must be that of
  the DEF in use.
- Each SPEF's total capacitance lies within 0.1% of the sign-off's wire capacitance at its
  corner.
- Each model's read-back (``scripts/read_view.tcl``) lies within 2% of the block timed flat
  under the same conditions without derates (``scripts/flat_arcs.tcl``): 15 fF loads, 0.1 ns
  input slew, propagated clocks. The figures are the setup arcs of ``s_axis_tdata[0]`` and
  ``hwdata[0]`` and the clock-to-output, maximum and minimum, of five outputs of both clocks.
- Every signal pin of the LEF carries ``ANTENNAGATEAREA`` (inputs, and outputs with loads
  inside) or ``ANTENNADIFFAREA`` (outputs, and inputs with a diode on the net), equal to the
  sum over the pins on its net in the netlist, from the cell LEFs.
- The netlist holds no fill, decap or tap cell, and the physical netlist holds those and
  otherwise the same instances.

Results of the run::

    netlist: 82657 instances (16 antenna diodes), 0 of the 6 physical-only masters; 187 ports, 0 assign statements
    netlist with physical-only cells: 150402 instances, 67745 of them physical-only
    antenna figures of 187 signal pins against the netlist: gate area 16.7089 um2, diffusion area 93.6218 um2 in all
    clock-to-output arcs where the fast view is not faster than the slow one: 0
    lensel_ldp_slow.spef: 87481 nets, 1226.97 pF, sign-off 1226.9695019320584 pF
    VIEWS PASS

======  ======  ================  ================  ===============  ===============
mode    corner  setup, hand-off   setup, sign-off   hold, hand-off   hold, sign-off
======  ======  ================  ================  ===============  ===============
func    slow    0.2035            0.2035            0.2270           0.2270
func    typ     2.2474            2.2481            0.1602           0.1602
func    fast    3.0970            3.0965            0.0836           0.0836
shift   slow    0.2956            0.2956            0.2982           0.2982
shift   typ     2.0643            2.0643            0.1602           0.1602
shift   fast    3.1018            3.1018            0.0836           0.0836
======  ======  ================  ================  ===============  ===============

Slack in ns. The model against flat timing agreed within 0.3% on every figure, for example
at the slow corner (ns):

========================================  =======  =======
figure                                    model    flat
========================================  =======  =======
setup arc, ``s_axis_tdata[0]``            -1.261   -1.260
``clk`` to ``m_axis_tdata[0]``, max       3.248    3.244
``hclk`` to ``hrdata[0]``, max            3.824    3.825
``hclk`` to ``hrdata[0]``, min            3.216    3.224
========================================  =======  =======

The antenna figures that the script wrote agree to 0.0001 um2 with the 172 that the
router's abstract had already given. The router gave none to the 29 inputs that reach no gate
(``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]``, ``hwdata[31:16]``,
``s_axis_tdata[15:12]``), which now carry an ``ANTENNAGATEAREA`` of 0. 14 inputs have a
router's diode on the net and carry its ``ANTENNADIFFAREA`` (2.0154 um2 for each diode).

Without the derate the slow model's ``clk`` minimum period is 8.323 ns. The earlier model,
with the derate and the nominal SPEF, gave 8.589 ns.

The check was seen to fail on bad inputs (scratch copies in ``build/flow/views/trial``): an
SDC with a ``source`` line and a reference pin, the typ SDC with the output clock's latencies
unswapped (timed at 2.0985 ns), a LEF without the gate area of ``hsel`` and with 0.1 as the
diffusion area of ``m_axis_tvalid``, the logical netlist given as the physical one, the fast
flat timing against the slow model, the typ SPEF given as the slow one and a DEF with one
comment line added. It exited with 1 and printed 21 FAIL lines, among them::

    FAIL the netlist with physical-only cells holds none
    FAIL pin hsel: no ANTENNAGATEAREA in the LEF
    FAIL pin m_axis_tvalid: ANTENNADIFFAREA 0.1000 in the LEF, 0.6772 from the netlist
    FAIL slow: clock_to_output max clk m_axis_tdata[0] model 3.248 ns, flat 1.421 ns
    FAIL build/flow/views/trial/func_slow.sdc:614: source is no SDC command of the hand-off
    FAIL build/signoff/full/report.json is of another layout than build/flow/views/trial/final.def
    FAIL func typ_1p20V_25C setup slack 2.0985 ns, sign-off 2.2481 ns
    FAIL build/views/lensel_ldp_typ.spef: 1095.51 pF of wire capacitance, sign-off 1226.9695019320584 pF

Findings
--------

- Only the worst slack of each mode and corner was compared with the sign-off, not the
  slack of each port. The sign-off's reference pin shares the block's clock tree with the
  launching registers and the virtual clocks share none, so a port's slack could differ
  where the timer credits that common path.
- The models' early groups are marked with ``sdf_cond`` (87 in the slow model). The open
  timer takes both groups, and a chip's timer may read them otherwise.
- Antenna diodes have a signal pin and a timing view, and the SPEF lists them as loads. They
  are kept in the logical netlist, as the sign-off keeps them, so that netlist and SPEF agree.

Not checked
-----------

- The LEF in a router at the chip level, and its antenna figures against a chip's rule deck.
- The shift mode has no timing model, and the models hold no power data.
- The GDS against the LEF beyond the source that they share.
- The hand-off files in a timer other than OpenSTA.

Final layout
------------

``make views`` ran on ``route-14`` in the fresh clone of the release run (commit 839c2ff),
right after ``make signoff``, in about 8 minutes, and ended ``VIEWS PASS``. Excerpts::

    antenna figures on 187 signal pins, 72 with a diode on the net, 29 inputs reach no gate
    netlist: 81790 instances (72 antenna diodes), 0 of the 6 physical-only masters; 187 ports, 0 assign statements
    slow setup_arc clk s_axis_tdata[0]: model -1.237 ns, flat -1.236 ns (+0.1%)
    typ setup_arc hclk hwdata[0]: model -0.177 ns, flat -0.176 ns (+0.6%)
    func slow_1p08V_125C setup: 0.4745 ns from the hand-off files, 0.4745 ns at sign-off (+0.0 ps)
    func typ_1p20V_25C setup: 2.6450 ns from the hand-off files, 2.6443 ns at sign-off (+0.7 ps)
    shift fast_1p32V_m40C hold: 0.1016 ns from the hand-off files, 0.1016 ns at sign-off (+0.0 ps)
    lensel_ldp_slow.spef: 86558 nets, 1217.23 pF, sign-off 1217.228605641439 pF
    VIEWS PASS

Release 1.2
-----------

``make views`` on ``integ-13`` (the build of the recorded sign-off ``signoff-13``, commit
4f28d18) first ended ``VIEWS FAIL`` on four outputs::

    FAIL hclk to hrdata[16]: fast 1.960 ns, slow 1.911 ns

Each ``hrdata`` bit has two arcs from ``hclk`` in the models, a short one (fast 0.81 ns,
slow 2.09 ns at the first entry) and a long one (fast 1.96 ns, slow 5.38 ns). The check set
the largest first entry of the fast view against the smallest of the slow view, that is the
long arc of one against the short arc of the other; in release 1.1 the two did not cross.
Every table of the fast view was 2.3 to 2.7 times faster than its slow twin. The check now
pairs the tables in the order the views give them (rise and fall of each arc) and fails
where a pair is not faster or the counts differ. On the same views it found no such arc,
and given the slow view as the fast one it failed on 85 outputs. Run again after the fix
(the check's own commit), ``make views`` took 8 min 41 s and ended ``VIEWS PASS``::

    netlist: 81935 instances (72 antenna diodes), 0 of the 6 physical-only masters; 187 ports, 0 assign statements
    clock-to-output arcs where the fast view is not faster than the slow one: 0
    slow setup_arc clk s_axis_tdata[0]: model -1.712 ns, flat -1.711 ns (+0.1%)
    func slow_1p08V_125C setup: 0.3558 ns from the hand-off files, 0.3558 ns at sign-off (+0.0 ps)
    func fast_1p32V_m40C hold: 0.0545 ns from the hand-off files, 0.0545 ns at sign-off (+0.0 ps)
    lensel_ldp_slow.spef: 85068 nets, 1240.69 pF, sign-off 1240.6919325411454 pF
    VIEWS PASS

Each corner's timing model is written in a session of its own, so the fast view never
holds the slow corner's delays.

Release 1.3
-----------

``make eco-views`` on the ECO of ``eco-5``, checked against its sign-off ``signoff-rev2``,
first ended ``VIEWS FAIL`` with every comparison in range::

    FAIL build/eco/signoff/full/report.json is of another layout than /work/main/build/eco/flow/final.def

The check found the layout in the sign-off report's inputs by the DEF's file name alone. The
ECO's report names two ``final.def`` files, its own and release 1.2's, from which its
``[frozen]`` table starts, so two digests matched the name and the list of them was not the
single digest of the ECO's DEF. The check now takes the input whose path is the DEF's own.
With the fix it passes on the ECO's report and still fails when given the release 1.2
report (the slack check at this commit) with the ECO's DEF. Run again, ``make eco-views``
took 8 min 2 s at four threads and ended ``VIEWS PASS``::

    netlist: 81935 instances (72 antenna diodes), 0 of the 6 physical-only masters; 187 ports, 0 assign statements
    clock-to-output arcs where the fast view is not faster than the slow one: 0
    func slow_1p08V_125C setup: 0.3313 ns from the hand-off files, 0.3313 ns at sign-off (+0.0 ps)
    func fast_1p32V_m40C hold: 0.0545 ns from the hand-off files, 0.0545 ns at sign-off (+0.0 ps)
    lensel_ldp_slow.spef: 85088 nets, 1241.32 pF, sign-off 1241.3198062357053 pF
    VIEWS PASS

The netlist has the same instance count as release 1.2's, since the ECO adds no cell; the
SPEF has 85,088 nets against release 1.2's 85,068 (the DEF: 25 nets added, 2 removed, and
two tie nets of ``ahb_00`` left with no wire); the 20 were not traced one by one.

Portrait derivative and scan chain description
----------------------------------------------

``make portrait-views LAYOUT_THREADS=2 CHECKS_THREADS=2`` collected the derivative's views
from ``portrait-2`` (final DEF ``dfd06ea8...``) in ``build/portrait/views`` and checked them
against its sign-off ``signoff-portrait`` in 12 min 18 s. ``make views`` ran beside it on
release 2.0's ``integ-23`` (``b331ecbc...``) in 12 min 37 s, with the same thread limits.
Both ended ``VIEWS PASS``. The derivative's check, in part::

    LEF lensel_ldp size 2299.68 x 2646.00 um, DEF die 2299.68 x 2646.00 um
    pins by layer: Metal2 72, Metal3 56, Metal4 59, TopMetal1 2; pin shapes differing from the DEF: 0
    obstructions on: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    netlist: 94575 instances (72 antenna diodes), 0 of the 6 physical-only masters; 187 ports, 0 assign statements
    clock-to-output arcs where the fast view is not faster than the slow one: 0
    func slow_1p08V_125C setup: 0.4205 ns from the hand-off files, 0.4205 ns at sign-off (-0.0 ps)
    func typ_1p20V_25C setup: 1.6754 ns from the hand-off files, 1.6746 ns at sign-off (+0.8 ps)
    shift fast_1p32V_m40C hold: 0.0730 ns from the hand-off files, 0.0730 ns at sign-off (+0.0 ps)
    lensel_ldp_slow.spef: 97587 nets, 1164.22 pF, sign-off 1164.2182813618535 pF
    lensel_ldp_scan_chains.tsv: 16 chains, 11772 of 11772 scan flops, lengths 107 to 778, chains by clock clk 15, hclk 1; the same as the netlist's trace
    VIEWS PASS

Nothing specific to the derivative failed. The build include already took its layout
folder, configuration and sign-off report as variables, and the views read no setting that
the derivative changes. Every model arc lay within 0.4% of the flat timing, and every mode
and corner within 0.8 ps of the sign-off's slack:

======  ======  ================  ================  ===============  ===============
mode    corner  setup, hand-off   setup, sign-off   hold, hand-off   hold, sign-off
======  ======  ================  ================  ===============  ===============
func    slow    0.4205            0.4205            0.2139           0.2139
func    typ     1.6754            1.6746            0.1266           0.1266
func    fast    2.2331            2.2325            0.0737           0.0737
shift   slow    2.5293            2.5293            0.2139           0.2139
shift   typ     3.2279            3.2279            0.1266           0.1266
shift   fast    3.6274            3.6274            0.0730           0.0730
======  ======  ================  ================  ===============  ===============

Release 2.0's check gave the lines of its release run again (``func slow_1p08V_125C setup:
0.3798 ns``, ``func fast_1p32V_m40C hold: 0.0645 ns`` against 0.0650 ns, 1265.85 pF at slow),
with the description added::

    lensel_ldp_scan_chains.tsv: 16 chains, 11742 of 11742 scan flops, lengths 107 to 776, chains by clock clk 15, hclk 1; the same as the netlist's trace
    VIEWS PASS

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

Both layouts' views now hold ``lensel_ldp_scan_chains.tsv``: one row for each scan flop in
shift order, with its chain's ports, clock and length, the flop's cell and pins and whether
it holds the ``scan_in`` bit inverted (the form is in *Lensel-LDP integration notes*,
section Hand-off views). ``scripts/scan_chains.py`` traces it in the hand-off netlist, and
follows each flop's clock pin back through the tree's buffers, inverters and gates to its
port. ``make views`` then runs the scan shift bench on the hand-off netlist with the chain
order from that file, and ``scripts/check_views.py`` traces the netlist again and fails on
any difference. The bench checks each flop's state in every shift cycle as well as
``scan_out``:

=========  =====================  ============  ==================================
layout     chains (clk / hclk)    scan_out      flop states checked, wrong
=========  =====================  ============  ==================================
2.0        15 of 775 or 776 / 1   4,786 bits    7,605,448, none
           of 107
portrait   15 of 777 or 778 / 1   4,788 bits    7,636,667, none
           of 107
=========  =====================  ============  ==================================

``make scan-check`` and ``make portrait-scan-check`` take the same path from a description
that they trace from the routed netlist of the checks folder. It came out the same as the
views' file, line for line after the title, in both layouts, and both passed. In release
2.0 chain 12 ends inverted (``out_inverted`` 1): a repair inverter (``rebuffer11940``) on
the last flop's output drives ``scan_out[12]`` through the output buffer.

The checks were seen to fail on bad inputs, copies of the derivative's description in a
scratch folder:

- Two flops of chain 3 swapped (positions 100 and 101): ``make portrait-scan-check`` with
  ``SCAN_CHAINS`` on the copy failed with ``SCAN FAIL 0 of 4788 bits wrong, 893 of 7636667
  flop states wrong``, since ``scan_out`` alone cannot tell the order. The views check, run
  with the same arguments as ``make portrait-views`` but this copy, ended ``VIEWS FAIL`` on
  ``chain 3 position 100: u_flux.u_fifo.store_last[29]$_DFFE_PP0P_ ... in the description,
  u_flux.u_fifo.store_last[28]$_DFFE_PP0P_ ... in the netlist`` and the same for 101.
- The last row of chain 15 left out: ``VIEWS FAIL`` on ``chain 15 has length 107 and 106
  flops``.
- No file: ``VIEWS FAIL`` on ``cannot read ...: No such file or directory``.

What failed on the way, and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The first ``make portrait-views`` (4 threads, 7 min 48 s) ran with the build include of
  before the change and the views check of after it, and stopped on the check's missing
  ``--scan-chains`` argument. Run by hand with that argument on the same files, the check
  passed with the figures above; the run recorded here is the second.
- Release 2.0's views of before were removed by the run, so they were not compared byte for
  byte with the new ones. Their check lines match those of the release run.
- ``make scan-check-verilator`` ran once with the new bench include, on the derivative's
  routed netlist and the views' description in a scratch checks folder (1 min 11 s): ``SCAN
  PASS 4788 bits, 7636667 flop states``. Release 2.0 was not run in Verilator.
- The derivative's views were not read by a router at the chip level, and the notes of
  section Not checked above hold for them as for release 2.0.

Views of ``portrait-5``
~~~~~~~~~~~~~~~~~~~~~~~

``make portrait-views`` on ``portrait-5`` (final DEF ``6cd7a6d1...``), against its sign-off
``signoff-portrait-2`` (``make portrait-signoff`` on the same layout, whose sign-off part
gave the same figures as ``record-portrait-2``), ended ``VIEWS PASS``. Every mode and corner
lies within 0.8 ps of the sign-off::

    func slow_1p08V_125C setup: 0.3510 ns from the hand-off files, 0.3510 ns at sign-off (+0.0 ps)
    func typ_1p20V_25C setup: 1.5241 ns from the hand-off files, 1.5233 ns at sign-off (+0.8 ps)
    func fast_1p32V_m40C hold: 0.0684 ns from the hand-off files, 0.0684 ns at sign-off (-0.0 ps)
    lensel_ldp_scan_chains.tsv: 16 chains, 11772 of 11772 scan flops, lengths 107 to 778, chains by clock clk 15, hclk 1; the same as the netlist's trace
    VIEWS PASS

No chain of ``portrait-5`` leaves its ``scan_out`` inverted.
