Hold at the SRAM inputs after routing
=====================================

Runs ``route-5`` (the third netlist's routed database, timed again), ``route-6`` to
``route-9`` on the same netlist, 8 threads. Stage timing is ``make layout-timing``, one
session for each mode and corner with the constraints of ``constraints/``; the clock figures
are from ``make layout-clock-tree``.

Cause
-----

``route-5`` showed a slow-corner hold miss of -0.091 ns at ``u_buf0.u_macro/A_DIN[21]``,
and the SRAM clock leads read about half of what the tree had built. Both came from the
stage timing script, not from the layout. It ran the extraction and then timed straight
away, but the timer takes extracted values only from a SPEF that is written and read back.
Every wire was timed as zero, and the session said so::

    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

The same database, slow corner, functional constraints:

=======================================================  ============  ===============
                                                         no wires      extracted
=======================================================  ============  ===============
``u_hist1.u_macro/A_CLK``                                0.846 ns      1.305 ns
``u_pipe.u_window.hist_din[68]`` register ``CLK``        1.626 ns      2.252 ns
``u_buf0.u_macro/A_CLK``                                 0.865 ns      1.268 ns
``u_pipe.u_buffer.data_q[5]`` register ``CLK``           1.546 ns      2.266 ns
hold WNS                                                 -0.091 ns     +0.195 ns
=======================================================  ============  ===============

The "extracted" column of the tree record's open question (0.873 and 1.312 ns on
``route-2``) was the same wire-less figure. The tree, the hold margin of repair and the
clock layers were therefore left as they were. ``flow/report_timing.tcl`` now writes the
extraction as a SPEF and reads it back, and times one mode and one corner a session, as
the sign-off does.

What extraction did show
------------------------

Timed correctly, three things remained, and each was fixed where it starts:

* ``route-6`` (a fresh run with fill cells only and the kit's GDS views) missed hold at the
  fast corner by 0.011 ns on two scan inputs, ``scan_in[1]`` into
  ``u_pipe.u_correlator.g_lane[26].u_lane.sum[25]`` (SCD) and ``sweep_addr[2]`` (SCD).
  Repair at global route had left them at +0.100 ns on its own estimate. A routed ECO
  (``flow/route_eco.tcl``, run by ``make route`` after the flow's route stage) reads the
  extraction of the filled database from a separate session, repairs loads and adds hold
  buffers up to a margin, removes the wires of every net whose cells were added, moved or
  resized, and routes them again with an incremental global route and the detailed router,
  then fills again.
* In ``route-7`` (ECO at 0.05 ns) the sign-off's electrical check found two drivers over
  their 300 fF limit on extracted wires (``rebuffer16897/Y`` 328.3 fF, ``input3899/X``
  303.8 fF), and its fast-corner hold was +0.013 ns with its minimum RC. The ECO now
  repairs loads with a 10 % margin first, and its hold margin is 0.08 ns.
* Extraction mostly makes the leads longer, not shorter, where the registers' branches
  gain more wire than the SRAM's. In ``route-7`` ``u_hist0`` read 1.122 ns and ``u_hist1``
  1.118 ns, above the 1.1 ns bound, against 1.057 and 1.034 ns in the tree stage. The tree
  hook now puts a delay cell in front of an SRAM whose lead is over 1.0 ns on estimated
  wires (four of twelve in ``route-8``), and the leads then read 0.911 to 1.023 ns
  extracted. Over ``route-7`` to ``route-10`` the extracted leads differed from the tree
  stage's by -0.07 to +0.09 ns, so the 1.0 ns bound keeps them inside the window.

Figures
-------

Slack figures in ns, worst of both modes; setup at the slow corner, hold at the corner where
it is worst. ``route-7`` to ``route-9`` are after the ECO.

==========  ========  ==========  =====  =================  ===================  ===========  ==========
run         stage     setup WNS   TNS    hold WNS           GR overflow tracks   router DRC   area
==========  ========  ==========  =====  =================  ===================  ===========  ==========
route-5     route     +0.351      0      +0.071 (fast)      not read again       0            4.677 mm2
route-6     route     +0.811      0      -0.011 (fast)      3728                 0            4.610 mm2
route-7     ECO       +0.811      0      +0.047 (fast)      3728                 0            4.613 mm2
route-8     ECO       +0.685      0      +0.085 (fast)      3282                 0            4.620 mm2
route-9     ECO       +0.782      0      +0.078 (fast)      3569                 0            4.617 mm2
route-10    ECO       +0.420      0      +0.091 (fast)      733                  0            4.620 mm2
==========  ========  ==========  =====  =================  ===================  ===========  ==========

The sign-off's timing groups (its own extraction, with the capacitance scaled by 1.12 at the
slow and 0.88 at the fast corner) gave:

==========  ==================  ==================  ====================================
run         setup (slow func)   hold (fast)         electrical
==========  ==================  ==================  ====================================
route-7     +0.376 ns           +0.013 ns           two drivers over 300 fF
route-8     +0.456 ns           +0.077 ns           clean
route-9     +0.612 ns           +0.044 ns           clean
route-10    +0.204 ns           +0.084 ns           clean
==========  ==================  ==================  ====================================

Leads after ``route-8``, slow corner, over the mean arrival of the registers that feed and
capture each SRAM::

    SRAM clock func slow u_hist0.u_macro A_CLK 1.628 ns, 140 registers 2.556 to 2.710 ns, lead 0.967 ns (earliest 0.928, latest 1.082), within 0.8 to 1.1 ns
    SRAM clock func slow u_acc2.u_macro A_CLK 1.547 ns, 140 registers 2.428 to 2.506 ns, lead 0.911 ns (earliest 0.881, latest 0.959), within 0.8 to 1.1 ns

Not checked
-----------

The flow's own timing uses the kit's nominal extraction rules. The sign-off scales their
capacitance by 1.12 and 0.88 for its slow and fast corners, which took 0.03 ns of fast hold
in ``route-7``. The ECO added about 1,300 hold buffers in ``route-8`` and ``route-9``, most of
them on scan paths; whether a smaller margin with a second round would need fewer was not
tried.
