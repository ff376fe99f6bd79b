Clock tree and the early SRAM clock
===================================

Runs ``cts-1`` to ``cts-5`` on the second synthesized netlist (74,480 cells, 10,799
flops), from its ``place`` database, with the clock tree hook of ``flow/cts_post.tcl``.
Slack figures are from the flow's constraints (scan controls free) at the end of the
stage, after repair; latencies from ``make layout-timing LAYOUT_TIMING_STAGE=4_cts``.

Insertion delay
---------------

With ``CTS_BUF_DISTANCE = 100`` the tree builder raised the distance to 40 rows and built
a clk tree of up to 25 levels: 3.48 ns of insertion, over the specification's 3.0 ns. A
trial without the distance gave 2.28 ns, and ``-no_inverters`` 2.55 ns. The distance is no
longer set (``cts-2`` onwards); the cluster size of 8 stays for the kit's fanout limit.

SRAM clock lead
---------------

The tree builder balances the SRAM clock pins against the registers, so after the tree the
leads were 0.4 to 0.9 ns short of their place. The hook moves the SRAM gate's clock input
and the SRAM pins up their branches of the tree and checks each lead against 0.8 to 1.1 ns.

========  ==============================================================  ==========  ==========  =========
run       hook                                                            in window   setup WNS   hold WNS
========  ==============================================================  ==========  ==========  =========
cts-1     distance 100, pins only, up their branches                      8 of 12     -1.356 ns   0.100 ns
cts-2     no distance, pins only                                          4 of 12      met         0.100 ns
cts-3     pins straight on the gate output, then gate up                  2 of 12     -5.525 ns   -10.3 ns
cts-4     pins up to nearest lead, then gate up                           4 of 12     -2.675 ns   0.073 ns
cts-5     gate up first, then pins short of 0.8 ns up, never onto gate    6 of 12      met         0.100 ns
cts-6     as cts-5, a lead short of the window weighing 100 times more    7 of 12      met         0.100 ns
cts-7     as cts-6, the tree builder allowed to copy clock gates          7 of 12      met         0.100 ns
cts-8     as cts-6, the tree builder building the SRAM pins' latency      12 of 12    met         0.100 ns
========  ==============================================================  ==========  ==========  =========

``cts-3`` hung the seven accumulator SRAMs, which lie in three rows, straight on one
``sg13g2_slgcp_1``: its output then reached them 2 to 3 ns late. From ``cts-5`` a pin may
move up its own branch but never onto the gate's output.

In ``cts-5`` the leads were::

    SRAM clock: u_acc0   0.759 ns  OUTSIDE      u_buf0   0.918 ns  within
    SRAM clock: u_acc1   0.885 ns  within       u_buf1   0.920 ns  within
    SRAM clock: u_acc2   0.651 ns  OUTSIDE      u_hist0  0.787 ns  OUTSIDE
    SRAM clock: u_acc3   0.479 ns  OUTSIDE      u_hist1  0.979 ns  within
    SRAM clock: u_acc4   0.814 ns  within       u_hist2  0.962 ns  within
    SRAM clock: u_acc5   0.645 ns  OUTSIDE
    SRAM clock: u_acc6   0.739 ns  OUTSIDE

One gate serves all seven accumulator SRAMs, whose registers arrive at different times,
so no single level of the gate fits all of them. Insertion after ``cts-5`` was 0.55 to
2.38 ns; functional setup at the slow corner met (worst slack +0.033 ns), hold at the fast
corner +0.082 ns, with 401 hold buffers.

In ``cts-6`` the history group moved one level further up and came into the window, with
three delay cells taking back what went beyond 1.1 ns. The accumulator group did not move:
its gate's higher levels are trunk nets far from it.

``cts-7`` changed nothing, but its log showed why the tree had balanced the SRAM pins::

    [WARNING CTS-0940] 12 clock pins of registers, such as u_acc0.u_macro/A_CLK, are timed
    as ideal, not by the tree, since a latency stands on them or before them

The -0.95 ns that the flow's constraints give the SRAM pins before the tree was still set
when the tree was built. In ``cts-8`` the tree builder builds that latency into the tree
(its option is set in ``tools/layout.mk``). All twelve leads then came out 0.919 to
0.976 ns, and the hook's three steps found nothing to move::

    SRAM clock: u_acc0   0.923 ns ahead of its registers (gate 0 and pin 0 levels up, 0 delay cells), within 0.8 to 1.1 ns
    SRAM clock: u_acc3   0.975 ns ahead of its registers (gate 0 and pin 0 levels up, 0 delay cells), within 0.8 to 1.1 ns
    SRAM clock: u_hist1  0.954 ns ahead of its registers (gate 0 and pin 0 levels up, 0 delay cells), within 0.8 to 1.1 ns

Insertion after ``cts-8`` was 0.64 (SRAM pins) to 2.50 ns at the slow corner, with 288 hold
buffers; functional setup at the slow corner +0.236 ns, hold +0.076 ns.

Open
----

The leads above are measured with wires estimated from the placement, as the tree stage
has no other. On the routed database of ``route-2`` the same clock paths read about half as
long once extracted, and the lead shrinks with them. For u_hist1 and its earliest feeding
register (``u_pipe.u_window.hist_din[68]``, behind the lane gate), clock arrival at the
slow corner:

==================================  ===========  =================  ==========
pin                                 placement    global route       extracted
==================================  ===========  =================  ==========
``u_hist1.u_macro/A_CLK``           1.445 ns     1.554 ns           0.873 ns
``hist_din[68]`` register ``CLK``   2.345 ns     2.654 ns           1.312 ns
lead                                0.900 ns     1.100 ns           0.439 ns
==================================  ===========  =================  ==========

So the slow-corner hold misses at u_hist0 and u_hist1 after routing follow from a lead
that is right by the estimate and half as large by extraction. Which of the two sign-off's
own extraction follows was not checked. The next step is to judge the lead on extracted
wires: after routing, or with a target scaled by the ratio measured here. The hook now
also prints the lead over the earliest register, the one that sets hold.
