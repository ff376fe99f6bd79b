Weight load and the clock tree's wire model
===========================================

The flux unit's weight registers (``u_flux.u_sum.weight``, 496 bits) load straight from the
register file's weight registers (``u_regs.cfg_weight``) at the start of a frame. There is no
logic between them. The weights sit behind the flux gate and one of 83 load gates, the register
file's copies behind one of 93 write gates, and the two clock branches part near the root. On
``route-14`` repair padded almost every bit of this load: 494 hold buffers served the weight
registers' D pins (892 of the 1,157 functional hold buffers served ``u_flux.u_sum.weight`` by
the count of *Hold buffers by class*, which also follows chains into the scan inputs).

Cause
-----

We dumped the early clock arrival of every register at the fast corner in three states of
``route-14``: the tree stage on placement estimates, global routing on its estimates, and the
final layout on the flow's extraction. Means in ns:

========================  ==============  ===============  ==========
registers                 tree stage      global routing   extracted
========================  ==============  ===============  ==========
``u_regs.cfg_weight``     1.043           1.173            0.837
``u_flux.u_sum.weight``   0.991           1.137            0.875
all 11,098                1.025           1.154            0.865
========================  ==============  ===============  ==========

On the estimates the weights read 0.052 ns earlier than the register file, once extracted
0.038 ns later. The estimates price long clock wires far above the extraction (the median
insertion fell from 1.014 to 0.865 ns), and the register file's branch has more long wire than
the flux unit's. The tree builder balanced the branches on that picture, so the routed layout
kept a skew that works against hold on the weight load.

Even with both branches balanced the load sits near the margin. Each path is clock-to-output
and nothing else, and the 5% OCV derate falls on about 0.7 ns of clock path on each side. On
``weight-2`` below, with balanced branches, the weight D pins met hold by 0.099 to 0.12 ns at the
tree stage against the 0.1 ns margin, and lost a few ps more on the later estimates.

Fix
---

- The tree stage and the repair after global routing now estimate wires from the kit's
  extraction rules (the layout tool's wire model, sourced by ``flow/cts_pre.tcl`` and
  ``flow/global_route_pre.tcl``, see the tools' README).
- ``flow/weight_clock.tcl`` runs in the tree hook after the SRAM leads. It puts ``sg13g2_buf_2``
  cells in front of the register file's weight write gates, one shared by all gates on a clock
  net, until the weight paths from those gates' registers keep 0.05 ns beyond the 0.1 ns
  margin (``WEIGHT_HOLD_RESERVE_NS``). The write data paths into ``u_regs.cfg_weight`` lose the
  same amount and keep at least +0.14 ns at the fast corner.
- With the new estimates the routed SRAM leads read up to 0.1 ns shorter than in the tree stage
  (south strip), and none longer. Delay cells now hold each lead to 1.05 ns there, not 1.0 ns.

Every register keeps its clock pin and edge. Only tree cells are added in front of gates.

Runs
----

Each run restarts from the placement of ``route-14`` (same netlist, floorplan and placement).
Hold-repair cells are the ``hold<N>`` cells of the final DEF (``make hold-buffers``), the
weight clock cells beside them. Timing is the flow's, on its extraction of the final layout.

==========  =====================================  ===========  ======  ==========  ==============  ===============
run         change                                 hold cells   weight  func setup  hold fast func  SRAM leads (ns)
==========  =====================================  ===========  ======  ==========  ==============  ===============
route-14    none (release 1.0)                     1,638        494     +0.504      +0.089          0.85 to 1.02
weight-1    wire model at the tree stage only      1,912        --      --          --              --
weight-2    wire model at tree stage and GRT       1,558        463     --          +0.094          --
weight-3    plus launch delay, a cell each gate    963 + 152    0       +0.887      +0.118          0.78 to 0.99
weight-4    plus SRAM lead cap 1.05 ns             853 + 152    0       +1.258      +0.094          0.92 to 1.03
weight-5    launch delay shared on a clock net     867 + 30     0       +0.864      +0.095          0.92 to 1.03
==========  =====================================  ===========  ======  ==========  ==============  ===============

- ``weight-1`` changed the tree but left the repair after global routing on the old estimates,
  which then saw the new tree unbalanced and added 831 hold buffers (306 on ``route-14``).
- ``weight-2`` balanced the two groups (0.963 and 0.960 ns extracted), but the weight paths still
  took 463 buffers, for the reason given above.
- Before the launch delay we tried the reverse: moving each load gate of the weights up its
  branch of the flux gate's tree. Every gate that moved added its pin and wire to a higher net,
  and once all 83 had moved the weights arrived later than before (1.033 against 0.967 ns). It
  was stopped at the tree stage.
- ``weight-3`` put the hist SRAM leads below 0.8 ns (0.78) after routing, which ``weight-4``
  mended with the 1.05 ns cap.

Weight load hold slack on the final layouts (``u_flux.u_sum.weight*/D``, worst of the 496,
flow extraction). ``route-20`` is the release 1.1 layout, with the routed ECO, the tree
downsizing and the decap of the other records on top:

==========  ===========  ==================  ==================  ==========================
run         cells        fast corner         slow corner         ``cfg_weight`` D, fast
==========  ===========  ==================  ==================  ==========================
route-14    494 buffers  +0.120 (buffered)   +0.358 (buffered)   +0.159
weight-5    30 clock     +0.161              +0.473              +0.140
route-20    32 clock     +0.172              +0.489              +0.098
==========  ===========  ==================  ==================  ==========================

The clock delay cells of ``route-20`` (32 ``sg13g2_buf_2`` on 23 clock nets, 290 um2) are
counted with the hold-repair cells by ``make hold-buffers`` as ``launch clock delay``, in the
functional class.

Not done
--------

- The remaining hold cells lie mostly on the wide update slices, the bundle, the weighted
  sum's multipliers and the SRAM inputs. Chains of ``buf_1`` from the routed ECO are taken up
  in *Routed hold ECO*.
- The arrival dumps and slack listings were made with scratch scripts in the build folder and
  are not kept. Only the fast corner's early arrivals were compared in full.
- The reserve of 0.05 ns rests on these runs of one placement. The delay cells sit on clock
  nets, so the clock tree report and the sign-off's clock checks cover them, but no check of
  ours looks at them as a group.

Release 1.2: launch delay below the gates, capture branches kept
----------------------------------------------------------------

Release 1.2 holds the weight launch registers (``u_regs.cfg_weight``) to 2.62 ns in the tree
stage (``WEIGHT_LATENCY_LIMIT``), since they were the latest registers of release 1.1 and
set its port skew. On ``integ-11`` (*Runs*) the launch delay then took only 2 cells, and the
weight load's worst hold at the tree stage was +0.009 ns after the downsizing. Taken out of
the final layout of ``integ-11`` and read on the sign-off's parasitics, the 305 hold cells
in front of ``u_flux.u_sum.weight*/D`` left 23 ends under 0.05 ns, 98 under 0.07 ns and
167 under 0.08 ns. At the fast corner the capture registers sat 0.03 to 0.19 ns after the
launch registers: the capture side runs through two gates (the flux gate and a load gate)
and six tree levels between them.

- ``weight-6`` put the delay cells between each write gate and the tree below it, one
  chain a gate, so that they switch only while the weights are written. It took 119 cells
  (91 of 93 gates), and the delayed registers reached the latency limit sooner, which held
  55 more tree cells at their size in the downsizing. Functional hold-repair cells rose to
  572 and a trunk net detour put the latest register at 3.174 ns. Not kept.
- The downsizing took the capture branches down like every other. They switch only while
  the weights load, so it saved no power there and only made the load's hold worse: with
  three passes the worst weight hold at the tree stage fell to -0.036 ns (``integ-12``).
  Since ``integ-13`` a tree cell whose registers all capture the weight load keeps its
  size (``flow/clock_power.tcl``). The worst weight hold at the tree stage was then -0.000 ns
  with three passes, and the routed ECO left 119 functional hold cells besides the SRAM
  inputs (276 on ``integ-12``, 446 on ``integ-11``).
