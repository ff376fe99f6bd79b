SRAM read paths at placement
============================

Runs ``place-1`` and ``place-2``, first synthesized netlist (74,338 cells, 10,799 flops),
floorplan and placement only, slow corner, ideal clocks.

Cause
-----

In ``place-1`` the worst setup paths ran from an SRAM output to its capture register
(``u_acc4.u_macro/A_DOUT[0]`` to ``u_acc4.dout[0]``, -0.294 ns in the functional
constraints). The capture registers were held in a band along the pin edge, but the band
spans the whole SRAM, so the placer pulled each register towards its loads: ``u_acc4.dout[0]``
sat 736 um from its pin, behind a buffer driving 0.103 pF::

    7.658  ^ u_acc4.u_macro/A_DOUT[0] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    8.203  ^ rebuffer3791/X (sg13g2_buf_1)
    8.701  ^ u_acc4.dout[0]$_DFFE_PP0P_/D (sg13g2_sdfrbp_2)
   -0.294    slack (VIOLATED)

Placement repair also rebuilt these paths (``rebuffer*``, ``remap*`` cells), although the
clock tree is to bring each SRAM clock 0.8 to 1.1 ns ahead of these registers.

Fix
---

* After global placement, each capture register is moved beside its own ``A_DOUT`` pin,
  just beyond the halo, before repair and legalization (``flow/place_capture.tcl``).
* Until the tree is built, the flow's constraints give the SRAM clock pins their planned
  lead of 0.95 ns (``flow/constraints.sdc``), so repair neither pads the SRAM inputs for hold
  nor rebuilds the read paths. The tree hook removes it again.

Figures
-------

======================================  ===========  ===========
slow corner, func, ideal clocks          place-1      place-2
======================================  ===========  ===========
WNS, constraints as written              -0.294 ns    not kept
WNS, planned SRAM clock lead              0.000 ns    0.000 ns
hold WNS (fast), planned lead             0.064 ns    0.074 ns
distance ``u_acc4.dout[0]`` to its pin    736 um      7 um (place-6)
======================================  ===========  ===========

Without the lead the read paths stay short of the period by up to 0.6 ns (place-6,
-0.595 ns), as the budget expects: they close only with the early SRAM branch, which the
tree hook builds and checks. That was not run on this netlist yet.
