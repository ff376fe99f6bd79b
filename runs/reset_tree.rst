Reset trees
===========

The core reset leaves the reset synchronizer ``u_core_rst`` through its test-mode bypass
(``_057756_``, a 2:1 mux that passes ``rst_n`` straight through in scan) and reaches the
clear pin of every ``clk`` flop, 11,063 of them. The same net is ``s_axis_tready`` in the
RTL, so it also feeds that output's port buffer, five logic gates and the bus side's
synchronizer of the core's reset state (``u_ahb.u_core_rst_sync.stage1``). The bus reset
``hresetn`` enters at its port and clears the 74 ``hclk`` flops. Neither reset had a tree of
its own in release 1.1: whatever repair built on the nets stayed.

Cause
-----

We read the reset nets of every stage database of ``route-20`` with
``flow/report_reset_tree.tcl``, which walks from each root through buffers and inverters to
the loads. Depth is the number of buffers in front of a clear pin.

========================  ===========  ===========  =====================  ===========  ==========
stage                     core cells   core depth   ``s_axis_tready``      bus cells    bus depth
========================  ===========  ===========  =====================  ===========  ==========
floorplan                 0            0            0                      10           0 to 4
global placement          1            0            1                      11           1 to 5
resize                    1,842        6 to 26      9                      22           1 to 10
tree stage                1,842        6 to 26      9                      23           2 to 10
global routing            1,924        4 to 29      8                      30           2 to 14
final                     1,925        4 to 29      8                      30           2 to 14
========================  ===========  ===========  =====================  ===========  ==========

Cells count the port buffer of ``s_axis_tready``. Up to global placement the core reset is
one net with 11,071 loads. The resize stage's ``repair_design`` then buffers it for fanout,
slew and capacitance, and on top of that cuts nets ahead of set and reset pins into short
pieces, where it judges that a switching neighbour could pull them (24 such nets on
``route-20``). That step gave the chains: 1,688 of the 1,842 cells were ``sg13g2_buf_1``, and
the depth ran from 6 to 26. The repair after global routing found 74 such nets and rebuilt
the chains again (4 to 29 levels), and on ``route-17`` the tree stage's setup repair, then
still allowed to buffer, had left ``s_axis_tready`` behind 33 buffers. The bus reset's ten
buffers from the floorplan stage's repair grew the same way to 30 cells and 14 levels. A
trial on the placement of ``reset-1`` confirmed the cause: the new tree, left unmarked, was
cut back into chains of 10 to 23 levels by the same ``repair_design`` call. The tool's
excerpts are in ``tools/logs/reset_tree.txt``.

Fix
---

``flow/reset_tree.tcl`` runs before the resize stage's repair (``PRE_RESIZE_TCL``), so after
global placement and after any hook that adds flops there, such as spare flops.

- The roots are found by query: the cell that the synchronizer's second stage drives for the
  core reset, the port for the bus reset. Every load below a root is collected through the
  buffers already there, which are then removed. A buffer in front of an output port stays.
  An inverter in the distribution stops the hook with an error.
- Clear pins (``RESET_B`` of a flop) are cut into groups of at most 8 by location, each cut
  across the longer side of the box with the group count shared in proportion. A buffer goes
  at the centre of each group's box, and the levels repeat until one buffer beside the
  root's driver takes the rest.
- Above the first level each path of a level gets the same number of repeaters, spaced along
  the line from a buffer to each of its loads, so that no tree net runs more than 800 um from
  its buffer to its farthest load (``RESET_TREE_MAX_WIRE_UM``). Every clear pin is then the
  same number of levels down: 8 for the core reset on ``reset-5`` (five levels and three
  levels of repeaters near the top), 4 for the bus reset.
- All other loads (the ``s_axis_tready`` port buffer, the five gates and the bus side's
  synchronizer) hang on one branch buffer beside the root, so the output is two levels down.
- Every cell starts as ``sg13g2_buf_2`` and goes up one size a round, to ``sg13g2_buf_16``,
  while any of its loads sees more slew than 0.3 ns at the first level or 0.1 ns above it,
  on the stage's own wire estimate at the slow corner (``RESET_TREE_MAX_SLEW``,
  ``RESET_TREE_UPPER_MAX_SLEW``).
- The tree's cells and nets and the core root net are marked ``dont_touch``. The repairs at
  resize, at the tree stage, after global routing, the power recovery and the routed ECO
  then leave the tree as built; the detailed placement legalizes it.

The repeaters and the tighter slew above the first level are there for coupling. With the
tree marked, the repairs report the tree nets that they would have cut because a switching
neighbour could pull them: 5 nets at the routed ECO of ``reset-3``, the worst
(``reset_core_tree_4_1_net``, about 2.5 mm) judged able to move by 0.70 of the supply.
On ``reset-5`` only the resize stage's repair, on its own coarser estimate, still names 13
nets (worst 0.74), and every later repair names none.

The tree stage's setup repair buffers again (``flow/cts_post.tcl``). Its buffering had been
switched off after ``route-17``, because it took the reset fan-out apart in every run. The
reset trees are now out of its reach. Without buffering, the repair on ``reset-4`` was taken
back whole and left 58 clock gate enables short (-2.4 ns from ``scan_en``), which only the
repair after global routing then mended. With it, the tree stage of
``reset-5`` ended with setup met, and the trees came out of it unchanged.

``make layout-reset-tree`` reports both trees on the final database and extraction at each
corner (``LAYOUT_RESET_STAGE`` picks another stage), and fails where the clear pins stand at
different depths, a fanout is over 8 or another load is more than two levels down. On
``route-20``'s final database it failed with 9 faults, among them
``core: clear pins 4 to 29 levels down`` and ``core: s_axis_tready is 8 levels down``.

The loads come from the nets, not from names. We checked that on a copy of ``reset-1``'s
global placement with five stand-in flops added on the reset nets (three on the core root,
two behind the ``hresetn`` port buffer), with the tree of ``reset-3``. The hook counted
11,066 and 76 clear pins, and each stand-in ended 5 (core) or 3 (bus) levels down like every
other flop.

Runs
----

Each run is a full flow on two threads from the release 1.1 netlist, about 7.5 minutes.

- ``reset-1``: the tree as above, without the repeaters and with the 0.3 ns slew limit at
  every level. Its sign-off could not read the netlist, because each tree
  net had the name of its buffer, and its slack check read the tree nets' parasitics wrongly
  (recovery +6.49 ns, s_axis_tready +3.96 ns against +4.37 and +2.60 ns on the same layout
  with the names apart). Its figures are not used.
- ``reset-2``: groups of 7 on average at the first level, with the cut placed where the two
  boxes have the least half perimeter, and twice the routing spacing on the 27 tree nets over
  500 um. The leaf nets were shorter (widest 827 um against 1,399 um on the placement), but
  the tree took 227 more cells, the latest clear pin came 0.28 ns later at the slow corner,
  setup fell to +0.517 ns (flow) and the repairs still flagged 10 tree nets at the routed ECO.
  Not kept.
- ``reset-3``: ``reset-1`` with the tree nets named apart from their buffers. The flow's
  figures are the same as those of ``reset-1``.
- ``reset-4``: ``reset-3`` with the repeaters above the first level and the tighter slew
  there. No repair after the resize stage flagged a tree net. The tree stage's repair was
  taken back (buffering still off), the sign-off gave +0.289 ns setup, and its electrical
  check failed on ``scan_in[6]``, whose port buffer a later repair had removed. Not kept.
- ``reset-5``: ``reset-4`` with buffering on in the tree stage's setup repair. This is the
  branch's layout.

Figures of ``route-20``, ``reset-3`` and ``reset-5``. Sign-off figures are from the sign-off's
slack check (``route-20``: the release run; the others: ``--only
slack,electrical,crossings,structure``), flow figures from ``flow/report_reset_tree.tcl`` on
the flow's extraction, as ``make layout-reset-tree`` runs it. Insertion is from the mux
output to the clear pins; the sign-off's is read off the worst recovery path.

=========================================  ===============  ===============  ===============
figure                                     route-20         reset-3          reset-5
=========================================  ===============  ===============  ===============
core tree cells                            1,925            1,584            1,612
core tree cell area, um2                   14,412           15,177           19,494
core depth to clear pins                   4 to 29          5                8
``s_axis_tready`` depth                    8                2                2
bus tree cells, depth                      30, 2 to 14      13, 3            15, 4
core insertion, flow, slow, ns             0.83 to 5.81     1.49 to 2.12     1.49 to 1.88
core insertion, flow, fast, ns             0.35 to 2.40     0.70 to 1.04     0.67 to 0.91
core insertion, sign-off, slow, ns         6.06             3.11             2.17
core insertion, sign-off, fast, ns         2.39             1.61             1.07
bus insertion, flow, slow, ns              0.48 to 3.38     0.67 to 0.79     0.72 to 0.82
bus insertion, flow, fast, ns              0.20 to 1.37     0.30 to 0.34     0.31 to 0.35
core recovery, func, slow / fast           +1.472 / +5.876  +4.371 / +6.568  +5.456 / +7.180
core recovery, shift, slow / fast          +1.466 / +6.001  +4.031 / +6.574  +4.901 / +7.127
core removal, func, slow / fast            +1.418 / +0.538  +2.675 / +1.342  +1.773 / +0.736
bus recovery, func, slow / fast            +6.479 / +8.907  +9.080 / +9.854  +9.069 / +9.869
bus removal, slow / fast                   +0.435 / +0.117  +0.722 / +0.285  +0.714 / +0.268
``s_axis_tready`` func slow, setup / hold  +2.580 / +2.153  +2.603 / +2.179  +3.010 / +1.819
tree nets flagged for coupling, last       none (chains)    5                none
repair
worst setup, func, slow (sign-off)         +0.563           +0.498           +0.509
worst hold (sign-off)                      +0.031           +0.055           +0.024
=========================================  ===============  ===============  ===============

Recovery, removal and output slacks are the sign-off's, in ns. The worst hold of ``reset-5`` is
a scan link at the fast corner (``u_pipe.u_stream.in_accept``, SCD), not a reset path; the
routed ECO read it above its 0.08 ns margin on the flow's extraction, the same gap between
the two extractions that 1.1 left open.

The sign-offs of ``reset-3`` and ``reset-5`` passed slack (42 of 42), electrical (19 of 19),
crossings (7 of 7) and structure (7 of 7). The worst recovery path of ``reset-3`` shows where
its insertion went: the fourth level drove 845 fF over about 2.5 mm and took 1.24 ns there.

::

    ^ _057756_/X (sg13g2_mux2_1)                 0.3152    3.3832
    ^ reset_core_tree_5_0/X (sg13g2_buf_16)      0.2149    3.5981
    ^ reset_core_tree_4_1/X (sg13g2_buf_16)      1.2387    4.8369
    ^ reset_core_tree_3_1/X (sg13g2_buf_8)       0.8428    5.6797
    ^ reset_core_tree_2_13/X (sg13g2_buf_4)      0.3824    6.0621
    ^ reset_core_tree_1_114/X (sg13g2_buf_2)     0.4224    6.4846
    ^ u_pipe.u_correlator.g_lane[30].u_lane.product[19]$_DFF_PP0_/RESET_B
                                                           6.4958
                                                 4.3715   slack (MET)

On ``reset-5`` the same path is cut by the repeaters, and the latest clear pin on the worst
recovery path is 2.17 ns after the mux output.

On ``reset-3`` and again on ``reset-5``, ``make equiv-layout`` found the routed netlist equal
to the RTL (exit 0, with ``scan_en`` and ``test_mode`` held at 0 as before), and
``make scan-check`` shifted every chain without a wrong bit (``SCAN PASS 4753 bits``, chains
0 to 14 of 740 flops, chain 15 of 101).

Open and unchecked
------------------

- Coupling is judged only by the layout tool's own estimate in its repairs; no sign-off
  check looks at noise on the reset nets. On ``reset-5`` no repair after the resize stage
  flags a tree net, but nothing has measured a glitch.
- The branch buffer drives about 3.4 mm of wire to the five gates, the bus side's
  synchronizer and the ``s_axis_tready`` port buffer on the west edge (0.77 ns of slew at
  the far end on the flow's extraction of ``reset-3``, within the kit's 2.5 ns). Its loads
  are not clear pins, and the repairs do not flag it.
- The tree is sized on the resize stage's own wire estimate, which prices long wires higher
  than the routed extraction. The sign-off reads the upper levels slower than the flow's
  extraction does (2.17 against 1.88 ns at the slow corner on ``reset-5``).
- The real spare cells are not on this branch; the stand-in flops above are the only test.
  A few hundred spare flops leave the level count as it is, since five levels of buffers
  hold up to 32,768 clear pins; the repeater levels follow the geometry.
- Power was not run. The resets are static in ``func``, so only leakage changes, with
  5,082 um2 more cell area in the core tree (69 ``sg13g2_buf_16`` and 159 ``sg13g2_buf_8``
  among 1,612 cells) and 49 um2 more in the bus tree.
- The tree stage's buffering is on again in ``flow/cts_post.tcl``; the power and clock tree
  records of 1.1 were made with it off, and were not rerun.
- No full sign-off was run on any of these layouts.
