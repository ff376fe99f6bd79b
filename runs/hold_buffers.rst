Hold buffers by class
=====================

The final layout of ``route-12`` (final DEF of 20:57) holds 2,252 hold buffers, which the
repair names ``hold<N>``. They take 20,104 um2, 1.4% of the placed standard-cell area.
Repair adds them at the tree stage (margin 0.1 ns) and in the routed ECO (margin 0.08 ns).
The DEF does not tell the two apart, so they are counted together here.

``make hold-buffers`` runs ``scripts/hold_buffers.py`` on ``build/flow/final.def``. The script
follows each buffer forward through further buffers and delay cells to the pins that it
serves, and through logic where a buffer drives some (two buffers do). Each endpoint pin
falls in one class:

- scan shift: the SCD pin of a scan flop, or a ``scan_out`` port;
- SRAM inputs: any pin of an SRAM;
- crossings: the D pin of a synchronizer's first stage (``stage1``), any pin of a reset
  synchronizer (``u_core_rst``, ``u_bus_rst``), or a flop whose clock differs from that of a
  register in the buffer's fan-in;
- functional other: every other pin (flop D and RESET_B, clock gate enables, functional
  ports).

The clock of a register is traced from its clock pin through the tree's buffers, inverters
and gates to ``clk`` or ``hclk``. The crossing rule therefore covers the synchronizers and
the qualified holding registers of the sign-off's crossing list (``bus_write``,
``bus_addr`` and ``bus_wdata`` into ``u_regs``, ``core_rdata`` and ``core_err`` into
``u_ahb``). A buffer whose pins fall in several classes counts in the first of SRAM inputs,
crossings, functional other and scan shift. Scan shift comes last, so it counts only the
buffers that serve scan inputs alone, which a different chain order could spare. Cell
area is the SIZE of each master in the kit's cell LEF, read at run time.

Results
-------

``make hold-buffers`` on ``route-12``::

    hold buffers (hold<N>)
      class               cells   area um2
      scan shift           1004     9747.0
      SRAM inputs           127      921.7
      crossings               0        0.0
      functional other     1121     9434.9
      all                  2252    20103.6
      served several classes: 1 (scan shift + SRAM inputs)
      served several classes: 1 (scan shift + SRAM inputs + functional other)
      served several classes: 335 (scan shift + functional other)
      reaching their endpoints through logic: 2
      masters: sg13g2_buf_1 1725, sg13g2_buf_2 30, sg13g2_dlygate4sd1_1 339, sg13g2_dlygate4sd2_1 104, sg13g2_dlygate4sd3_1 54

Scan order by clock arrival
---------------------------

On ``route-12`` the chain order came from the placement stitch alone. Timed alone at the
fast corner on its tree-stage database, 647 of the 11,183 links had their capturing flop
clocked more than 0.02 ns after the launching one and 144 more than 0.06 ns. ``flow/scan_order.tcl`` now runs in the tree hook before repair. Each
chain keeps its flops and its first flop, and is ordered again from there by nearest
neighbour, with 5,000 um added for every nanosecond by which the next flop's early clock
arrival is later than the current one's beyond 0.005 ns. In the tree stage of ``route-14``::

    Scan order: chain  9,  740 flops,   17914 to   14670 um of links, 181 to   3 links clocked over 0.02 ns later than their source
    Scan order: chain 15,  101 flops,    2869 to    2202 um of links,   0 to   0 links clocked over 0.02 ns later than their source

Over all chains the links fell from 483 to 213 mm, and the links clocked more than 0.02 ns
later than their source from 588 to 44 (the hook's figures, on the early arrivals of its
two-corner session). Timed alone at the fast corner on the tree-stage databases, 5,266
links of ``route-14`` join two flops of one clock leaf, against 3,324 on ``route-12``.

``route-13``, the first run with the new order, failed the equivalence check of the routed
netlist (``make equiv-layout``: ``u_acc1.u_macro.A_DIN[10]`` fed from
``u_regs.frame_count[25]``), and the sign-off's gate-level workload run failed with it. When
a chain's last flop changed, the script moved the input of the buffer that led to
``scan_out``, and on chain 13 that buffer also fed an SRAM data pin. The walk back from
``scan_out`` now stops at the first net that has other loads. ``route-14`` is the same run
with that fix, and its routed netlist is proved equal to the RTL.

Before and after
----------------

``make hold-buffers`` on ``route-12`` (before) and ``route-14`` (after). Both layouts come
from the same netlist, placement and clock tree.

==================  ==========  ===========  ==========  ===========
class               before      before um2   after       after um2
==================  ==========  ===========  ==========  ===========
scan shift          1,004       9,747.0      270         2,088.4
SRAM inputs         127         921.7        211         1,625.7
crossings           0           0.0          0           0.0
functional other    1,121       9,434.9      1,157       10,438.2
all                 2,252       20,103.6     1,638       14,152.3
==================  ==========  ===========  ==========  ===========

Of the 1,638 buffers of ``route-14``, 61 came from repair in the tree stage, 306 from repair
after global routing and 1,271 from the routed ECO (counted on the stage databases). Only
16 buffers now serve a scan input and another class (337 before). The functional class is
still the weights: 892 of its 1,157 buffers serve ``u_flux.u_sum.weight``.

The sign-off figures of both layouts (full runs ``signoff-full`` on ``route-12`` and
``signoff-14`` on ``route-14``; power from the sign-off's power check on each bench
run's activity, standard cells at the typical corner, ``make power-ratios``):

=====================================  ================  ================
figure                                 ``route-12``      ``route-14``
=====================================  ================  ================
hold buffers                           2,252             1,638
hold buffer area                       20,104 um2        14,152 um2
standard-cell area                     1,452,683 um2     1,446,255 um2
leakage, typical corner                27.9 uW           27.8 uW
power, idle                            4.11 mW           4.09 mW
power, half rate                       35.00 mW          34.97 mW
power, full rate                       71.08 mW          71.08 mW
hold, ``func``, fast corner            +0.084 ns         +0.102 ns
hold, ``func``, slow corner            +0.227 ns         +0.231 ns
hold, ``shift``, fast corner           +0.084 ns         +0.102 ns
hold, ``shift``, slow corner           +0.298 ns         +0.337 ns
setup, ``func``, slow corner           +0.204 ns         +0.474 ns
setup, ``shift``, slow corner          +0.296 ns         +0.287 ns
=====================================  ================  ================

The shift power does not appear among the three figures, since the bench runs are
functional. The hold buffers take 5,952 um2 less, and the functional power figures barely
move. The two layouts differ only from the tree stage on (chain order, hold buffers, port
diodes and routes), so the ``func`` setup gain comes from different routes and repair. The
scan links are 270 mm shorter by cell distance and the routed wire 80 mm shorter, but which
routes gave the gain was not studied.

What we would try next on the functional class: the weight registers' clock branch reads
about 0.05 ns earlier than the register file's on the tree stage's estimated wires and about
0.04 ns later once extracted (``route-14``, fast corner), so repair after global routing and
the routed ECO pad the 496 weight bits. Balancing that branch on extracted wires, or with a
margin for the estimate's error, is the next step; it was not tried.

Delay cells not named ``hold<N>`` are counted apart. There are 54: 16 input and 34 output
port buffers that repair sized into delay cells, three ``load_slew`` and one ``rebuffer``
cell. By the same rule, 46 of them are functional other, 5 scan shift and 3 SRAM inputs
(869.1 um2 in all).

Findings
--------

- The weights take most of the functional class. 874 of its 1,121 buffers serve
  ``u_flux.u_sum.weight``, which loads ``u_regs.cfg_weight`` at the start of a frame. On the
  worst of these paths the launching flop is clocked through one gate and the capturing
  flop through two, so at the fast corner the capture clock comes 0.149 ns after the launch
  clock. The same
  pair gives the worst hold paths of the layout (*Worst paths of the final layout*). On
  ``cfg_weight[222]`` to ``weight[222]/D`` the path would meet hold by about 0.04 ns
  without its buffer, so there the buffer only pads it to the repair's margin.
- Of the other functional buffers, 116 serve the weighted sum's multipliers, 48 the wide
  update slices and 37 ``u_pipe.u_bundle``.
- The 1,004 scan-shift buffers are spread over the chains. By the flop whose scan input
  they serve: ``u_regs.cfg_weight`` 248, the wide update slices 170, ``u_flux.u_sum.weight``
  107, the multipliers 66, the result FIFO 52, and fewer elsewhere.
- 335 buffers serve both a scan input and a functional D pin. They sit on the output of one
  flop that feeds both directly (``hold18513``, for example, drives
  ``u_pipe.u_buffer.data_q[9]/D`` and, through ``hold19505``, a lane register's SCD). By the
  precedence they are functional.
- 127 buffers serve SRAM inputs, most of them at ``u_hist0`` (42), ``u_hist1`` (30) and
  ``u_acc2`` (19).
- No buffer serves a crossing. Every crossing is bounded by a maximum delay and has no hold
  check, so repair never pads one. Probed one at a time, ``u_regs.access_wdata[12]/D``,
  ``u_ahb.u_ack_sync.stage1/D``, ``u_regs.u_req_sync.stage1/D``, ``u_ahb.read_data[17]/D``
  and ``u_core_rst.stage1`` fell in the crossing class, and
  ``u_flux.u_sum.covariance[85]/D`` did not.
- 665 hold buffers drive another hold buffer, so many paths carry a chain of two or more.

Bad inputs
----------

The script was run on copies of the final DEF in ``build/records/bad``. Each run exited
with 1.

The output connection of ``hold18513`` taken off its net::

    FAIL hold18513: output X is not connected
    hold buffers: FAILED

The loads of that net taken off, so that the net is cut after the buffer::

    FAIL hold18513: net net17930 has no load
    hold buffers: FAILED

The ``+`` dropped from a ``ROUTED`` line, and a missing DEF::

    FAIL line 1336665: unparsed line in NETS: ROUTED Metal2 ( 78720 447720 ) RECT ( -100 45 100 565 )
    FAIL [Errno 2] No such file or directory: 'build/records/bad/missing.def'

``scripts/worst_paths.py``, which lists the worst paths, also exited with 1 on the
reports of 20:45 that the flow folder held (``... is older than .../6_final.odb``), on a
report with one slack line removed (``path u_ahb.bus_write$_DFFE_PP_ to
u_regs.access_wdata[13]$_DFFE_PP0P_ has no slack or no data path``) and on one without
full paths (``no full path in the report``).

Not checked
-----------

- The class is read from the pins that a buffer serves, not from the check that needed it.
  For the 337 buffers that serve several classes, which endpoint set the need is unknown.
- Which stage of repair added each buffer, and how many only pad a met path to the margin.
  The example above is one path, and no count was made.
- The crossing class was exercised only by the probes above, since it is empty here.
- The after column, which waits for the next layout.

``make hold-buffers`` takes about 2 s on the 105 MB DEF.

Release 1.1
-----------

``make hold-buffers`` now counts every cell that hold repair adds, whatever its name: the
repair's ``hold<N>``, the routed ECO's ``eco_hold<N>`` and any delay cell outside the
synthesized netlist, and it lists the weight launch clock delay cells beside them (*Routed
hold ECO*, *Weight load and the clock tree's wire model*). By that count ``route-14`` holds
1,687 cells (1,203 functional, 272 scan shift, 212 SRAM inputs) and ``route-20``, the release
1.1 layout, 269 (86 functional and 32 clock delay cells, 71 scan shift, 80 SRAM inputs). The
weight load takes no hold cell on ``route-20``.
