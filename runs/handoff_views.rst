Hand-off views of the final layout
==================================

``make views`` collects the block's views under ``build/views`` from the final database of
``route-12`` (``6_final.odb`` and ``final.gds`` of 20:57). The run recorded here took 23 s
on 4 threads (25 s when the netlist and SPEF were copied first), most of it in the three
timing models (about 8 s each).

=========================  ===========================================================
file                       made by
=========================  ===========================================================
``lensel_ldp.gds``         a copy of ``build/flow/final.gds``
``lensel_ldp.lef``         ``write_abstract_lef -bloat_occupied_layers``, in a session of
                           its own
``lensel_ldp_slow.lib``    ``write_timing_model``, one session for each corner with only
``lensel_ldp_typ.lib``     that corner's cell and SRAM Liberty loaded
``lensel_ldp_fast.lib``
``lensel_ldp.v``           the final netlist of the project's own checks, without fill,
                           decap, antenna and tap cells
``lensel_ldp.spef``        the same rule's extraction, with the kit's nominal rules
``lensel_ldp.*.sdc``       copies of ``constraints/``: ``func`` and ``shift`` both
                           source ``common``
=========================  ===========================================================

The timing models are written from the functional constraints with the extracted
parasitics and propagated clocks. The recipe copies the constraints and deletes the
``set_driving_cell`` line from the copy. It fails if the original has no such line or the
copy still has one. The sign-off reads ``constraints/`` unchanged.

Checks
------

The recipe reads every model back into the open timer (``scripts/read_view.tcl``). The
timer builds a wrapper from the model's own pins, times it with propagated clocks, 15 fF on
every output and 0.1 ns input slew, and prints the clock-to-output of five outputs and the
setup and hold paths of four inputs. ``scripts/check_views.py`` then checks the following
and fails on any miss:

- The LEF's size is the same as the DEF's die, and its pins are the DEF's pins, with the
  same direction, use and shapes (to 1 nm).
- Signal pins are on Metal2 to Metal5, supply pins on TopMetal1, obstructions are present,
  and nothing is on TopMetal2.
- The netlist holds no instance of a master that the cell LEF classes as spacer,
  antenna, well tap or end cap.
- Every clock-to-output table of the fast model lies below the matching table of the slow
  model (first entry of every rise and fall table, early and late groups).
- Every read-back clock-to-output figure, maximum and minimum, is smaller at the fast
  corner.

Results of the run::

    LEF lensel_ldp size 2533.92 x 2302.02 um, DEF die 2533.92 x 2302.02 um
    pins: 189 in the LEF, 189 in the DEF
    pins by layer: Metal2 66, Metal3 56, Metal4 65, TopMetal1 2; pin shapes differing from the DEF: 0
    supply pins: VDD VSS
    obstructions on: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    netlist: 82641 instances, 0 of the 7 physical-only masters
    clock-to-output arcs where the fast view is not faster than the slow one: 0
    VIEWS PASS

Clock-to-output at the least slew and load of the tables (all 86 outputs with an arc), and
as the timer read it back:

=======================================  =============  =============  =============
figure                                   slow           typ            fast
=======================================  =============  =============  =============
from ``clk``, table range (50 outputs)   2.744 - 6.032  1.755 - 3.920  1.201 - 2.700
from ``hclk``, table range (36 outputs)  1.644 - 4.257  1.035 - 2.685  0.703 - 1.782
``clk`` to ``m_axis_tdata[0]``           3.075 / 3.069  1.984 / 1.971  1.359 / 1.352
``clk`` to ``s_axis_tready``             6.087 / 5.899  3.970 / 3.822  2.739 / 2.661
``hclk`` to ``hrdata[0]``                3.589 / 3.019  2.296 / 1.881  1.518 / 1.267
``clk`` insertion, min - max             1.036 - 2.675  0.684 - 1.780  0.480 - 1.249
``clk`` minimum period                   8.589          5.485          3.711
``hclk`` minimum period                  4.420          2.985          2.143
=======================================  =============  =============  =============

Read-back figures are maximum / minimum, in ns. The insertion is the model's clock tree
path at the clock pin, over its slew index.

The check was seen to fail on bad inputs (scratch copies in ``build/flow/views_trial``):
a LEF without ``scan_out[3]`` and with ``clk`` moved up by 0.48 um, a netlist with one
``sg13g2_fill_1`` added, and the slow and fast models and read-back logs swapped. It
exited with 1 and printed 14 FAIL lines, among them::

    FAIL pin scan_out[3] of the DEF is missing from the LEF
    FAIL pin clk: shapes differ from the DEF's
    FAIL netlist holds 1 physical-only instances
    FAIL hclk to hrdata[0]: fast 3.474 ns, slow 1.210 ns

Findings
--------

- With ideal clocks, the open timer takes the model's clock tree delay off each
  clock-to-output arc. It then read 0.799 ns as the maximum and 1.908 ns as the minimum
  from ``clk`` to ``m_axis_tdata[0]`` at the slow corner. The read-back therefore uses
  propagated clocks, and the chip must time the block in the same way.
- The model's clock-to-output does not depend on the input drivers here. A slow model
  written from the constraints with the drivers left in was the same file line for line
  apart from the library name. We leave them out anyway, as planned.
- The constraints' 5% OCV derate goes into the models' setup, hold, pulse width and
  period figures, but not into the clock-to-output arcs. Without the derate, the slow
  ``clk`` minimum period reads 8.122 ns instead of 8.589 ns. A chip that derates the
  block's arcs again counts the margin twice on those checks.
- The router's timer warns that the models leave out path exceptions with ``-through`` or
  ``-to``. In the constraints these are the ``set_max_delay`` bounds between ``clk`` and
  ``hclk``, which stay inside the block.
- 31 inputs have no setup or hold arc in the functional model: ``test_mode`` and
  ``scan_en`` (held by case analysis), the ignored ``hburst``, ``hprot``, ``hmastlock``,
  ``htrans[0]`` and ``s_axis_tdata[15:12]``, and ``hwdata[31:16]``, which no register
  takes. The scan inputs do carry arcs into the first flop of each chain.

Not checked
-----------

- The models against the block's own flat timing, and how the chip's timer reads the
  early groups (marked with ``sdf_cond``) and the clock tree paths. The open timer takes the
  minimum and maximum of both groups.
- The shift mode, which has no timing model, and power, since the models hold no power
  data.
- The ``area`` attribute of the models (5,234,891 um2), which is not the outline's area.
- The LEF in a router at the chip level, and its antenna figures.
- The GDS against the LEF beyond the source that they share, and the SPEF at any corner
  but nominal. The sign-off extracts on its own.
- Why ``s_axis_tready`` has the longest ``clk`` clock-to-output (6.09 ns at the slow
  corner) although it comes from a flop. We did not trace that path.
