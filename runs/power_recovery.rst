Power recovery at full load
===========================

Release 1.1 asks for full-load standard-cell power of at most 68.95 mW, 3% under the 71.08 mW
of ``route-14``, with the tree, timing and area bars of 1.0 kept. We measured where the power
goes, found the cause in the sizes of the clock tree's cells, and added a downsizing pass on
the built tree (``flow/clock_power.tcl``, sourced by the tree hook before the SRAM clock lead
is set).

Power is the sign-off's power check on the full-load run (``--only power`` with
``power_run=test=workload``), standard cells only (total less SRAM power; pad power is 0).
Timing is the flow's own on extracted wires (``make layout-timing
LAYOUT_TIMING_STAGE=6_final``), the tree figures come from ``make layout-clock-tree``, hold
cells from ``scripts/hold_buffers.py`` on the final DEF, and cell area from the sign-off's
placement check (``--only placement``). Every run below is a full flow to GDS at
``LAYOUT_THREADS=4`` from the same netlist and placement. A control run with no change
reproduced ``route-14`` exactly (same final DEF, sha256 ``bd728aa1...``), so the flow is
deterministic at 4 threads too and the differences below come from the changes alone.

Where the power goes
--------------------

The sign-off's power check on ``route-14`` (``power_r14``)::

    power total 84.108 macro 13.028 pad 0.000 cells 71.080 clock 17.528 seq 38.386 comb 15.166

=======================================  =======  ========
group                                    cells    mW
=======================================  =======  ========
clock tree buffers and inverters         4,960    14.25
clock gates (sg13g2_slgcp_1)             1,380    3.27
flops                                    11,199   38.39
other cells (logic, repair, hold)        --       15.17
=======================================  =======  ========

Of the flops' 38.39 mW, 34.10 mW is internal power, mostly at the clock pin, and the flops
are already the smallest scan flop. In the kit's typical table the clock pin's internal
power of sg13g2_sdfrbp_1 is flat from 19 ps to 0.33 ns of input slew (0.0111 to 0.0110 pJ),
so slower clock edges cost the flops nothing. The tree by master:

=============  =====  ================  ========
master         cells  mean fanout       mW
=============  =====  ================  ========
sg13g2_buf_16  125    4.6               3.25
sg13g2_buf_8   359    5.4               4.80
sg13g2_buf_4   399    7.8               3.15
sg13g2_buf_2   15     1.8               0.07
sg13g2_buf_1   66     1.1               0.14
sg13g2_inv_16  20     4.0               0.25
sg13g2_inv_8   80     4.1               0.24
sg13g2_inv_4   423    4.7               0.72
sg13g2_inv_2   1,495  3.0               0.90
sg13g2_inv_1   1,978  1.8               0.73
=============  =====  ================  ========

The twelve standard cells that draw most are all tree buffers, the sg13g2_buf_16 leaves of
``clk`` and the upper levels of the three large gated trees (``_000769_``, ``_000770_``,
``_000772_``) at 0.041 to 0.053 mW each. The buf_16 and buf_8 cells drive four or five pins
each, and the tree builder aims every leaf at 83.6 ps of slew at the slow corner. Swapping
every buf_16 of the tree for a buf_8 on the routed ``route-14`` (same wires, the sign-off's
activity and extraction, OpenSTA) gave 0.92 mW less, and buf_8 to buf_4 after that another
1.92 mW. Removing tree buffers altogether gains little: a tree with 2,100 fewer buffers
(``power-1``) saved only 0.45 mW.

Runs
----

=========  =========================================  =======  =======  ======  ======  ===========  ==========  =====  ==========
run        change                                     cells    clock    setup   hold    insertion    SRAM leads  hold   cell area
                                                      mW       mW       ns      ns      ns (max)                 cells  um2
=========  =========================================  =======  =======  ======  ======  ===========  ==========  =====  ==========
route-14   none                                       71.080   17.528   +0.570  +0.089  2.427        within      1,638  1,446,255
power-1    tree slew aim 139 ps                       70.629   17.333   +0.158  +0.096  3.591 over   within      2,035  --
power-2    tree without x16 cells                     71.002   17.217   +0.712  +0.102  2.949        2 outside   2,684  --
power-3    power recovery after global routing        70.784   17.555   +0.247  +0.086  2.420        within      1,672  --
power-4    downsizing, 0.15 ns slew, 0.03 ns delay    69.008   15.912   +0.509  +0.121  2.990        12 outside  1,526  --
power-5    downsizing, 0.20 ns slew, 0.06 ns delay    67.912   14.648   +0.619  +0.086  2.996        within      1,766  1,450,987
power-6    as power-5, SRAM clock paths kept,         67.894   14.691   +0.364  +0.119  3.106 over   12 outside  1,673  1,436,502
           latency limit 2.6 ns
power-7    as power-6, 0.04 ns delay                  --       --       --      --      2.944        12 outside  --     1,448,565
power-10   as power-5, latency limit 2.6 ns,          68.217   14.828   +0.607  +0.072  2.901        within      1,892  1,447,873
           SRAM leads held
power-11   as power-10, latency limit 2.75 ns         68.128   14.801   +0.072  +0.089  2.891        within      1,765  1,446,483
power-12   as power-10, also x2 to x1                 68.023   14.705   +0.356  +0.097  2.930        within      2,493  1,450,163
power-13   power-12 and power recovery (0.45 ns)      67.799   14.705   +0.265  +0.095  2.913        within      2,517  1,434,194
power-14   as power-12, 0.03 ns delay                 69.069   15.801   +0.566  +0.118  2.639        within      1,836  1,438,877
power-15   as power-10, 0.15 ns slew                  68.212   14.925   +0.180  +0.082  2.807        within      2,035  1,450,207
power-16   as power-12, 0.045 ns delay                68.898   15.506   +0.209  +0.087  2.779        within      1,641  1,443,549
power-17   as power-14, 0.25 ns slew                  69.297   15.827   +0.333  +0.088  2.674        within      1,793  1,452,327
power-18   as power-12, 0.04 ns delay                 68.878   15.544   +0.592  +0.095  2.713        within      1,641  1,447,131
power-19   as power-12, 0.05 ns delay                 --       --       +0.509  +0.087  2.848        within      1,917  1,446,616
=========  =========================================  =======  =======  ======  ======  ===========  ==========  =====  ==========

Setup is ``func`` at the slow corner, hold the worst of both modes and corners, insertion the
latest ``clk`` register at the slow corner, and SRAM leads the final check's window of 0.8 to
1.1 ns. Cell areas of ``power-6``, ``power-7``, ``power-12`` and ``power-15`` are
``route-14``'s plus the difference of the final DEFs' cells at their Liberty areas, which
gave the placement check's difference exactly for ``power-5`` and ``power-18``. A dash marks
a figure that was not measured. ``power-8`` and ``power-9`` were stopped after the tree
stage: the first moved SRAM gates, the second built the same tree stage as ``power-5``.

Findings
--------

- The tree builder's own options move the whole tree. A slower slew aim (``power-1``) took
  2,100 buffers out but made the tree 1.2 ns longer, over the 3.0 ns insertion cap, and setup
  fell to +0.158 ns. A tree without x16 cells (``power-2``) saved 0.31 mW of clock power but
  put two SRAM leads past 1.1 ns and needed 2,684 hold cells.
- Power recovery after global routing (``repair_timing -recover_power 100 -setup_margin 0.3``
  in a hook at the end of global routing, ``power-3``) took 0.53 mW off the other cells and
  0.32 ns off setup. The margin did not hold: the extracted slack ended at +0.247 ns. With
  0.45 ns (``power-13``) it reached +0.265 ns. The hook is not kept.
- Downsizing the built tree pays best. Each tree cell is taken one size down, latest first,
  where the pins on its net stay under the slew limit and its output arrives at most the
  delay limit later (placement wires, slow corner). ``power-5`` saved 3.17 mW, 2.88 of it in
  the clock group, with setup and the leads kept, but 4,732 um2 more cell area and 128 more
  hold cells, and an insertion of 2.996 ns.
- Where the tree hook found an SRAM lead outside its window after the downsizing, it moved
  the SRAM's gate up the tree (``power-4``, ``power-6``). On the routed layout these leads
  then read 1.27 to 1.57 ns. Keeping the SRAMs' own clock paths at their size (``power-6``,
  ``power-7``) did not prevent it. The pass now undoes any step that takes a lead (the mean
  clock arrival of the SRAM's input and capture registers less its clock pin's, as the hook
  measures it) outside 0.85 to 1.05 ns, and the hook has moved no gate since.
- The latency limit bounds the latest register below each cell. It is checked on the
  latest register found before the pass, so the tree can still end a little later. In a
  trial on ``route-14``'s tree stage the latest register read 2.72 ns against a limit of 2.7 ns.
- The setup figure of two runs with nearly the same tree (``power-10`` and ``power-11``
  differ by three tree cells) lay 0.5 ns apart after routing, and the area after repair by
  1,400 um2, so a single run says little about a setting within that spread.
- Taking x2 cells to x1 as well (mostly the inverters that feed small gated groups) saves
  area, but with the delay limit at 0.06 ns it added 855 hold cells (``power-12``). With 0.03 ns
  (``power-14``) the tree stage moves less and the hold cells rose by 198.

Fix
---

The pass in ``flow/clock_power.tcl`` runs in the tree hook right after the tree is built, so
that the SRAM clock leads, the scan order and the repair all follow the smaller tree. It
takes every cell that the tree builder placed (``clkbuf*``) one size down where the limits
allow, buffers and inverters alike: x16 to x8, x8 to x4, x4 to x2 and x2 to x1. The settings
are in ``flow/config.mk``:

==========================  ========  ================================================
setting                     value     limit, slow corner, wires from the placement
==========================  ========  ================================================
CLOCK_POWER_MAX_SLEW        0.20 ns   slew at every pin on the cell's net
CLOCK_POWER_MAX_DELAY       0.04 ns   how much later the cell's output may arrive
CLOCK_POWER_MAX_LATENCY     2.6 ns    latest register below the cell
==========================  ========  ================================================

The SRAM lead window of the pass (0.85 to 1.05 ns) lies inside the hook's and is fixed in
the script. ``power-18`` is the run with these settings. Its tree stage::

    Clock tree downsizing: 2284 of 2916 tree cells one size down, SRAM leads held in the window

Of the tree's 125 sg13g2_buf_16 cells 14 are left, of 399 sg13g2_buf_4 52, and 3,221 of its
inverters are now sg13g2_inv_1 (1,978 before). No SRAM gate moved, and the hook put 8 delay
cells in front of SRAM clock pins (4 in ``route-14``).

Before and after
----------------

``route-14`` against ``power-18``:

=============================================  ==================  ==================  ==============
figure                                         ``route-14``        ``power-18``        bar
=============================================  ==================  ==================  ==============
full-load standard-cell power                  71.080 mW           68.878 mW           68.95 mW
half-rate power, share of full load            34.972 mW, 49.2%    33.640 mW, 48.8%    65%
idle power, share of full load                 4.094 mW, 5.8%      3.645 mW, 5.3%      15%
clock group                                    17.528 mW           15.544 mW
sequential group                               38.386 mW           38.087 mW
combinational group                            15.166 mW           15.247 mW
SRAMs                                          13.028 mW           13.028 mW
leakage, all cells                             0.028 mW            0.028 mW
setup, ``func``, slow corner (flow)            +0.570 ns           +0.592 ns           +0.20 ns
setup, sign-off's slack check                  +0.474 ns           +0.510 ns           +0.20 ns
hold, worst of both modes and corners (flow)   +0.089 ns           +0.095 ns           0
hold, sign-off's slack check                   +0.102 ns           +0.104 ns           0
``clk`` insertion, slow corner                 1.174 to 2.427 ns   1.356 to 2.713 ns   3.0 ns
SRAM clock leads, slow corner                  0.849 to 1.016 ns   0.864 to 1.074 ns   0.8 to 1.1 ns
hold-repair cells, all                         1,638               1,641
hold-repair cells, functional other            1,157               1,110
hold-repair cells, scan shift                  270                 383
hold-repair cells, SRAM inputs                 211                 148
standard-cell area (placement check)           1,446,255 um2       1,447,131 um2       1,446,255 um2
=============================================  ==================  ==================  ==============

The clock group gives 1.98 of the 2.20 mW. The half-rate and idle figures are the same
check on those bench runs, with ``scripts/power_ratios.py``. ``make layout-clock-tree`` passes in every mode
and corner, and hold is met everywhere with the flow's margins unchanged (0.1 ns in the tree
stage and after global routing, 0.08 ns in the routed ECO).

What failed or went unchecked
-----------------------------

- The standard-cell area of ``power-18`` is 876 um2 (0.06%) over ``route-14``'s, so the area
  bar is not met as it stands. The tree lost 9,506 um2 and the hold cells 838 um2, but the
  repair after global routing met 81 setup violations (worst -0.756 ns at
  ``u_hist0.dout[63]``) and added 1,641 buffers, where ``route-14``'s repair at that stage
  found none. Over the runs with the pass, the cells outside the tree, hold cells included,
  ended between 500 um2 smaller and 15,500 um2 larger than in ``route-14``, and
  ``power-14`` and ``power-16`` met the area bar. Why the SRAM read paths miss on
  global-route wires after the pass was not studied.
- The margins are thin: 0.07 mW on power, and 0.19 mW separated ``power-18`` from
  ``power-14``, whose only difference is the delay limit (0.03 ns). ``power-16`` met power
  and area, but the sign-off's slack check read its setup at +0.101 ns (the flow read
  +0.209 ns), under the release bar.
- Setup after routing spreads widely between near-identical trees (``power-10`` and
  ``power-11``), so a new netlist or a change upstream of the tree can land on either side of
  the bar with the same settings.
- The scan-shift hold cells rose from 270 to 383, the functional ones fell from 1,157 to
  1,110.
- Not run on ``power-18``: the full sign-off, its IR drop, DRC, LVS and equivalence checks,
  and the gate-level runs in the simulator. The pass only swaps tree buffers and inverters
  for smaller ones of the same function.
- The power check of ``power-19`` started before its final DEF was written and failed for
  the missing file. It was not run again.

Reproducing
-----------

The settings are the defaults in ``flow/config.mk``, so ``make gds LAYOUT_THREADS=4`` builds
``power-18`` from the synthesized netlist. Run so on the committed flow, it gave the same
final DEF as ``power-18`` (sha256 ``997435f2...``). The trials set the three limits in the
environment, for example::

    CLOCK_POWER_MAX_SLEW=0.20 CLOCK_POWER_MAX_DELAY=0.03 CLOCK_POWER_MAX_LATENCY=2.6 \
      make gds LAYOUT_THREADS=4 LAYOUT_DIR=build/flow_p14

``power-1`` and ``power-2`` changed the tree builder's arguments (``LAYOUT_CTS_ARGS``, see
``tools/``): a slew aim of 139 ps, or a buffer list of the x1 to x8 buffers and inverters.
The figures come from::

    make layout-timing LAYOUT_TIMING_STAGE=6_final
    make layout-clock-tree
    make hold-buffers
    signoff run signoff/lensel_ldp.toml -j 2 --only power -D power_run=test=workload \
      -D power_from=workload_from_ns -D power_to=workload_to_ns --out build/signoff/power_workload
    signoff run signoff/lensel_ldp.toml -j 2 --only placement --out build/signoff/placement
    signoff run signoff/lensel_ldp.toml -j 4 --only slack --out build/signoff/slack
