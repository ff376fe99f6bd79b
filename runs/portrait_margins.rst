Margins of the portrait derivative
==================================

``portrait-2`` signed off with two thin spots: ``u_hist2``'s SRAM clock lead at 1.046 ns,
0.046 ns over the window's floor, and the scan shift paths into and out of spare flops at
+0.064 ns of hold in the flow's own timing (+0.073 ns at sign-off). Both were taken back at
their cause in the derivative's settings, so release 2.0's final DEF stays ``b331ecbc...``
(build ``m20``, flow of commit 19af5cd). Every bar of release 2.0 held in every run below.

SRAM clock lead
---------------

The tree hook raises a group of SRAMs whose lead is under its floor and puts a delay cell in
front of an SRAM whose lead is over its estimated maximum of 1.25 ns. In ``portrait-2`` it
left ``u_hist2`` at 1.091 ns with one delay cell, and routing took 0.045 ns off. Reading the
hook's log against the routed clock tree report gave two causes:

- The window strip's SRAMs (``u_buf0``, ``u_buf1``, ``u_hist0`` to ``u_hist2``) read 0.044 to
  0.054 ns shorter once routed than the hook estimates, those of the accumulator strip within
  0.013 ns of it.
- A delay cell (``sg13g2_buf_2``) takes 0.13 to 0.19 ns at the slow corner, as much as the
  window's upper part. Other sizes of buffer took 0.13 to 0.21 ns in front of the same pins
  (a probe on ``portrait-2``'s tree database), so no cell lands a lead that is just over the
  maximum inside the window. ``u_hist2`` read 1.27 ns before its cell.

Three attempts, each judged at the tree stage and on the routed ECO's result:

- ``portrait-3``: floor 1.12 ns, estimated maximum 1.24 ns, the window strip's leads judged
  0.05 ns shorter, and a new step that moves a delay cell's input up the branch where the
  cell took the lead under the floor. The accumulator SRAMs then got delay cells, moving a
  cell's input loaded the branch above its neighbours, and ``u_acc1``, ``u_acc4`` and
  ``u_acc5`` ended at 1.060 to 1.093 ns at the tree stage. Stopped after the tree stage.
- ``portrait-4``: release 2.0's bounds with the floor at 1.10 ns and the window strip's
  shift alone. ``u_hist2`` kept no delay cell and routed at 1.242 ns, but ``u_acc2`` routed
  at 1.254 ns, over the aim's top end of 1.25 ns.
- ``portrait-5``: as ``portrait-4``, with an estimated maximum of 1.23 ns, and an SRAM whose
  lead is over it first has the cell that drives its clock pin alone sized down, which moves
  the lead by tens of picoseconds. Eight SRAMs got an ``sg13g2_inv_2`` for their
  ``sg13g2_inv_4`` or ``inv_8``, one (``u_hist0``) still needed its delay cell. Every routed
  lead is within 1.112 to 1.248 ns.

Two more runs tried to take back the setup that ``portrait-5`` lost (below) and moved the
leads again:

- ``portrait-6``: ``portrait-5``'s tree with a power recovery margin of 0.45 ns after global
  routing (0.35 ns in release 2.0). Setup +0.418 ns and hold +0.079 ns after the ECO, but
  ``u_hist2`` routed at 1.256 ns: without its delay cell it lost only 0.015 to 0.026 ns in
  routing (``portrait-4`` to ``-6``), not the 0.05 ns of the SRAMs behind a delay cell or on
  column 0.
- ``portrait-7``: as ``portrait-6`` with the shift of ``u_hist1`` and ``u_hist2`` at
  -0.02 ns. ``u_hist2``'s driver was trimmed to ``sg13g2_inv_4`` and routed at 1.166 ns, but
  ``u_hist1`` routed at 1.261 ns and setup read +0.374 ns.

The routed lead of one SRAM moves by up to 0.03 ns between runs whose trees are alike, as
routing changes round it, so the window of 1.10 to 1.25 ns leaves about 0.05 ns to aim in.
``portrait-5`` is the one run that met both aims, and its settings are the derivative's.
Trimming each SRAM's lead on the routed database, in the ECO, would remove that spread, but
release 2.0 found the ECO's extraction reading clocks about 0.1 ns later than the clock tree
report (integ-22), so it was not tried here.

Routed leads in ``func`` at the slow corner (``make portrait-layout-clock-tree``):

========  ==============  ==============  ==============  ==============  ==============
SRAM      ``portrait-2``  ``portrait-4``  ``portrait-5``  ``portrait-6``  ``portrait-7``
========  ==============  ==============  ==============  ==============  ==============
u_acc0    1.239           1.228           1.212           1.221           1.198
u_acc1    1.134           1.122           1.248           1.238           1.233
u_acc2    1.247           1.254           1.198           1.190           1.203
u_acc3    1.245           1.243           1.198           1.196           1.195
u_acc4    1.246           1.228           1.210           1.211           1.207
u_acc5    1.206           1.194           1.179           1.186           1.167
u_acc6    1.211           1.222           1.145           1.132           1.153
u_buf0    1.121           1.123           1.113           1.115           1.133
u_buf1    1.127           1.128           1.122           1.123           1.129
u_hist0   1.143           1.143           1.112           1.131           1.178
u_hist1   1.116           1.113           1.225           1.230           1.261
u_hist2   1.046           1.242           1.248           1.256           1.166
latest    2.735           2.767           2.720           2.737           2.772
========  ==============  ==============  ==============  ==============  ==============

The last row is the latest ``clk`` register (bar 2.85 ns).

Scan shift hold
---------------

The stitch joins a flop's Q to its neighbour's SCD with no cell between them, so a shift
path's hold is the clock skew between the two flops against one clock-to-Q delay. The
functional clock gates sit near the root of the ``clk`` tree, but a spare module's gate
(``spare_*_gate``) is a leaf of the tree and its flops hang one or two gates further down.
In ``portrait-2`` at the fast corner ``spare_s2_39_flop0`` was clocked at 1.123 ns and its
scan neighbour ``g_slice[3].u_slice.base[15]`` at 0.983 ns, which left +0.064 ns::

    0.98 ^ u_pipe.u_update_wide.g_slice[3].u_slice.base[15]$_DFFE_PP0P_/CLK
    1.11 v u_pipe.u_update_wide.g_slice[3].u_slice.base[15]$_DFFE_PP0P_/Q
    1.11 v spare_s2_39_flop0/SCD
    1.12 ^ spare_s2_39_flop0/CLK     (through spare_s2_33_gate and spare_s2_39_gate)
    0.06   slack (MET)

The skew goes both ways (``spare_s3_15_flop0`` launched at 1.03 ns into a neighbour clocked
at 1.16 ns), so a scan order by clock arrival alone would not remove it. A cell in front of a
scan data pin delays no functional path, so the derivative's routed ECO now pads the scan
data pins to a margin of 0.08 ns of their own (``PORTRAIT_SCAN_HOLD_MARGIN``) where every
other end keeps 0.06 ns. In ``portrait-5`` the ECO padded 29 ends, 21 of them scan data
pins (17 with an ``sg13g2_buf_1``, four with a ``sg13g2_dlygate4sd1_1`` that was there).

=====================================  ==============  ==============  ==============  ==============
worst hold of a scan data pin, fast    ``portrait-2``  ``portrait-4``  ``portrait-5``  ``portrait-7``
=====================================  ==============  ==============  ==============  ==============
sign-off's extraction (ECO's last      +0.073          +0.088          +0.088          +0.088
round, shift mode)
flow's own extraction (worst paths)    +0.064          +0.068          +0.068          --
hold-repair cells, functional / all    19 / 74         --              43 / 153        --
=====================================  ==============  ==============  ==============  ==============

The flow's own extraction reads the short stitch wires about 0.02 ns worse than the
sign-off's, and its worst shift paths after ``portrait-5`` are scan ports into a first flop
(``scan_in[8]``, +0.068 ns) and stitches at spare modules (+0.073 ns). The aim of +0.08 ns
holds at the sign-off's extraction, which the ECO times on, and not in the flow's own.

Setup after the change
----------------------

Before the routed ECO the sign-off's setup read +0.421 ns in ``portrait-2``, +0.287 ns in
``portrait-4`` and +0.058 ns in ``portrait-5``. In ``portrait-5`` the worst path runs from
the scheduler's ``at[9]`` across the die to the window's ``taps_q[289]`` through an
``sg13g2_buf_1`` slew buffer driving 200 fF (1.27 ns of slew). The ECO's sizing took it
back, and the ECO's result reads +0.351 ns (bar +0.30 ns), its worst path in the weighted
sum (``factor[34]`` to ``partial[294]``). A setup floor of 0.40 ns in the ECO gave the same
DEF (``6cd7a6d1...``): sizing alone had nothing more to give. A power recovery margin of
0.45 ns kept the crossing's buffers (``portrait-6``: +0.418 ns before and after the ECO) but
moved the leads, as above. Setup stays 0.051 ns over its bar in the derivative, against
+0.421 ns in ``portrait-2``; a later change should rerun the derivative with that margin
together with a lead trim on the routed database.

Worst paths of ``portrait-5``
-----------------------------

``make portrait-worst-paths`` (the flow's own timing of the final database)::

    worst setup paths, slow corner
       slack ns  mode        class                start -> end
        +0.4310  func        register to register u_flux.u_sum.factor[34]$_DFFE_PP0P_ -> u_flux.u_sum.partial[294]$_DFFE_PP0P_/D
        +0.4610  func        SRAM read            u_buf0.u_macro -> u_buf0.dout[33]$_DFFE_PP0P_/D
        +0.4620  func        register to register u_flux.u_sum.factor[34]$_DFFE_PP0P_ -> u_flux.u_sum.partial[296]$_DFFE_PP0P_/D
        +0.4810  func        SRAM read            u_buf0.u_macro -> u_buf0.dout[25]$_DFFE_PP0P_/D
        +0.4810  func        register to register u_flux.u_sum.factor[2]$_DFFE_PP0P_ -> u_flux.u_sum.partial[32]$_DFFE_PP0P_/D
    worst hold paths, fast corner
       slack ns  mode        class                start -> end
        +0.0660  shift       input port           s_axis_tdata[1] -> u_pipe.u_stream.in_data[1]$_DFFE_PP0P_/D
        +0.0680  shift       scan shift           scan_in[8] -> u_pipe.u_correlator.g_lane[30].u_lane.sum[26]$_DFF_PP0_/SCD
        +0.0690  shift       input port           s_axis_tdata[11] -> u_pipe.u_stream.in_data[11]$_DFFE_PP0P_/D
        +0.0730  shift       scan shift           u_pipe.u_bundle.upd_fields[714]$_DFFE_PP0P_ -> spare_s2_46_flop0/SCD
        +0.0760  shift       scan shift           spare_s3_13_flop0 -> u_pipe.u_buffer.data_q[1]$_DFFE_PP0P_/SCD

- Setup. The weighted sum's partial products (``factor`` to ``partial``) lead, at +0.351 ns
  on the sign-off's extraction. They start at one of the latest ``clk`` registers (2.706 ns)
  and run 22 cells. Next we would rerun with the power recovery margin of ``portrait-6``,
  which kept them at +0.418 ns, together with a lead trim on the routed database so that the
  leads stay put. ``u_buf0``'s reads follow, its lead the shortest (1.113 ns).
- Hold. The sample stream's inputs into ``u_stream.in_data`` in ``shift`` mode, where the
  port budget counts from the registers' mean clock arrival, and the first flop of chain 8
  behind ``scan_in[8]``. At the sign-off's extraction, which the ECO times on, they read
  +0.076 to +0.077 ns and +0.101 ns, and the worst hold there is the weighted sum's late
  fields from ``u_bundle.upd_fields`` at +0.068 ns. The flow's own extraction reads the
  port paths about 0.01 ns and the scan port 0.03 ns lower. Next we would time the flow's
  own reports on the sign-off's extraction, so that both read alike.
