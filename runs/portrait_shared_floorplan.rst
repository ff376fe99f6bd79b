Layout settings from make, the frozen outline and the shared floorplan procedures
==================================================================================

Release 2.1 keeps release 2.0's layout as released and adds the portrait derivative beside it.
This record covers three changes on the way there: the floorplan and spare checks now take
the layout settings from make, the floorplan check holds the derivative to its frozen outline,
and the floorplan scripts that the two layouts repeated now share one file of procedures.
Release 2.0's final DEF and the derivative's stay as they were.

Settings from make
------------------

``scripts/check_floorplan.py`` and ``scripts/check_spares.py`` read the layout settings with a
reader of make syntax of their own. It had to be taught every construct that a configuration
used, and it failed once on the derivative's include (``landing-1``, *First full pass of the
portrait derivative*). It is removed. ``scripts/layout_settings.mk`` includes the configuration
and its target ``layout-settings`` prints ``NAME=VALUE`` for each setting that a check names,
and both checks run it through ``scripts/layout_settings.py``. Includes, ``?=``, references, the
environment (``PORTRAIT_ARRANGEMENT=A``) and the variables of a calling make's command line
(``CORE_HEIGHT_UM=``) therefore mean what they mean to the flow. The make targets and their
command lines are unchanged: ``floorplan-check``, ``spares``, ``portrait-floorplan-check``,
``portrait-spares`` and the landing script's calls of them.

Each check was run on the project's layouts (``integ-23`` in ``build/flow``, ``portrait-2`` in
``build/portrait/flow``, read only) exactly as its make recipe calls it, before the change and
after it:

=======================================  ==================  ==============
run                                      lines, exit         diff
=======================================  ==================  ==============
floorplan check, release 2.0             18 lines, 0         empty
floorplan check, derivative              22 lines, 0         empty
spare check, release 2.0                 15 lines, 0         empty
spare check, derivative                  10 lines, 0         empty
=======================================  ==================  ==============

Each check was then seen to fail on bad inputs read through make (``portrait-2``'s DEFs):

- Spare check with a copy of the configuration that includes ``flow/portrait.mk`` and sets
  ``SPARE_PITCH_UM`` to 120 um (exit 1)::

    FAIL  strip S1      y 187.32 to 2615.76 um: 34 grid modules of 51, farthest site 140.3 um from a module (at most 150), at (561, 325)
    FAIL  strip S2      y 187.32 to 2615.76 um: 51 grid modules of 68, farthest site 125.0 um from a module (at most 150), at (1770, 756)
    FAIL  strip S3      y 30.24 to 187.32 um: 24 grid modules of 38, farthest site 113.4 um from a module (at most 150), at (403, 185)
    spares check: FAILED, 3 findings

- ``make portrait-spares SPARE_PITCH_UM=120`` on ``shared-2``: the value on make's command line
  reaches the check as it reaches the flow, and the same three items fail (exit 2 from make).
- Spare check with a configuration copy whose ``SPARE_LOGIC`` calls make's error function, on
  which make stops (exit 1)::

    FAIL  read          cannot check: make cannot read .../portrait_error.mk: .../scripts/layout_settings.mk:7: *** SPARE_LOGIC unset.  Stop.

- Floorplan check with ``PORTRAIT_ARRANGEMENT=A`` in the environment, on arrangement B's
  placement: the ``?=`` of ``flow/portrait.mk`` takes it as the flow would, and every column,
  row and the flush item fail (8 findings, exit 1).
- Floorplan check with a configuration file that does not exist (exit 1)::

    FAIL  read          cannot check: make cannot read flow/portrait_missing.mk: make: *** No rule to make target 'flow/portrait_missing.mk'.  Stop.

The derivative on its frozen outline
------------------------------------

On the derivative the floorplan check held the core, taken as the die less ``DIE_MARGIN_UM``
on every side, to ``CORE_WIDTH_UM`` in whole sites and to ``CORE_HEIGHT_UM``, and the die to
the slot's width, the area and the aspect. The rows themselves were not read, so a core one
site wider inside an unchanged die passed. The check now takes the core from the rows of the
floorplan DEF (their site from the cell LEF) and adds a ``die`` item, which holds the die to
that core with ``DIE_MARGIN_UM`` on every side. On ``portrait-2`` it adds one line::

    PASS  core          core 2239.20 x 2585.52 um; CORE_WIDTH_UM 2239.20 (4665 sites) x CORE_HEIGHT_UM 2585.52
    PASS  die           die 2299.68 x 2646.00 um, the core with DIE_MARGIN_UM 30.24 on every side

Release 2.0's output is unchanged. Its floorplan check holds the outline to the area and the
aspect only, and its exact die is held by the sign-off's locked limits (width, height and
area with a minimum and a maximum) and by the frozen check against release 1.3's final DEF.

Bad inputs, each with ``portrait-2``'s placed DEF:

===================================================  ===============================  ===============================
bad input                                            check before                     check now
===================================================  ===============================  ===============================
floorplan DEF with its 41 full rows one site longer  passed                           ``FAIL core``, ``FAIL die``
floorplan DEF with rows and die one site wider       ``FAIL core``, ``FAIL outline``  ``FAIL core``, ``FAIL outline``
configuration copy with ``CORE_WIDTH_UM`` 2239.68    ``FAIL core``                    ``FAIL core``
===================================================  ===============================  ===============================

The wider die is 2,300.16 um, over the slot's 2,300 um. The configuration copy includes
``flow/portrait.mk`` and sets ``CORE_WIDTH_UM`` to 4,666 sites, and was read against the
real layout. The first row is the fault that the check missed::

    FAIL  core          core 2239.68 x 2585.52 um; CORE_WIDTH_UM 2239.20 (4665 sites) x CORE_HEIGHT_UM 2585.52
    FAIL  die           die 2299.68 x 2646.00 um, the core 30.24 west, 30.24 south, 29.76 east, 30.24 north of its edges (DIE_MARGIN_UM 30.24)
    floorplan check: FAILED, 2 findings

Shared floorplan procedures
---------------------------

``flow/floorplan_procs.tcl`` holds what the two layouts' scripts repeated, and both source it:

========================================  ==============================================================
procedure                                 used by
========================================  ==============================================================
``outline_cell_areas``                    ``flow/outline.tcl``, ``flow/portrait/outline.tcl``
``draw_outline`` (die, core, tracks)      ``flow/outline.tcl``, ``flow/portrait/outline.tcl``
``sram_instances``                        both floorplan and grid scripts, ``flow/place_capture.tcl``
``place_sram_halos``                      both floorplan scripts
``create_capture_regions``                both floorplan scripts
``report_rule_utilization``               both floorplan scripts
``sram_pin_edge``                         capture regions, ``flow/place_capture.tcl``
``connect_supplies``                      ``flow/pdn.tcl``, ``flow/portrait/pdn.tcl``
========================================  ==============================================================

The capture placement is one script again: ``flow/place_capture.tcl`` places the registers
of unrotated and turned SRAMs alike, and ``flow/portrait/place_capture.tcl`` is gone. Every
procedure does the same arithmetic in the same order as the lines it replaced.

Both layouts were built afresh from the shared scripts in a build folder of their own, one
at a time, with ``LAYOUT_THREADS`` at its default of 8. The derivative's reference is
``portrait-2``'s final DEF, which landing runs at commits 60a9eda and 1f4b1dc gave again; no
layout script or setting has changed since.

============  =====================  ====================================  ================  ============
run           target                 scripts                               final DEF sha256  time
============  =====================  ====================================  ================  ============
``shared-1``  ``make gds``           before ``draw_outline``               ``b331ecbc...``   608 s
``shared-2``  ``make portrait-gds``  before the grid scripts' SRAM lookup  ``dfd06ea8...``   689 s
``shared-3``  ``make gds``           before the grid scripts' SRAM lookup  ``b331ecbc...``   474 s
``shared-4``  ``make portrait-gds``  as committed                          ``dfd06ea8...``   567 s
``shared-5``  ``make gds``           as committed                          ``b331ecbc...``   455 s
============  =====================  ====================================  ================  ============

The references are ``integ-23``'s ``b331ecbc...`` and ``portrait-2``'s ``dfd06ea8...``. The
placed DEF of every run, and the floorplan DEF of every run but ``shared-3``, whose floorplan
DEF was not compared, were also equal byte for byte to those of ``integ-23`` and
``portrait-2``, and so were the outline, floorplan and grid lines of the logs of ``shared-1``
and ``shared-2``. The routed ECO's last round read setup +0.3798 ns and
hold +0.0646 ns on release 2.0, and +0.4205 ns and +0.0730 ns on the derivative, as on the
signed-off layouts. On ``shared-4`` and ``shared-5``, and before them on ``shared-2`` and
``shared-3``, ``make floorplan-check``, ``make spares``, ``make portrait-floorplan-check`` and
``make portrait-spares`` exited with 0 and printed the same lines as the checks before the
change, with the derivative's new ``die`` line.

What stays repeated
-------------------

- Two of the four lines with which each outline script reports its outline (core and die,
  utilization by the rule) read alike. They stay beside the figures that each script computes
  in its own way: release 2.0 from four rows of three SRAMs, the derivative from its columns
  or rows, and both frozen outlines rest on those figures.
- The core grid is the same four commands (grid, Metal1 rails, TopMetal1 straps, their vias)
  in both grid scripts, with a strap offset that each layout finds its own way, centred on
  release 2.0's gaps or inside every turned SRAM's VDD! band. They stay as plain commands next
  to that offset, where the grid is read and reviewed. Arrangement A's SRAM grid repeats
  release 2.0's and serves only the floorplan trial.
- ``flow/place_global_post.tcl`` and ``flow/portrait/place_global_post.tcl`` are two lines
  each, and differ in the path to the shared scripts and in the trials' switch for the spares.
- The first lines of each floorplan and grid script (block, database units, core, halo)
  and the source of the scan swap stay, since they are the scripts' own setting up.

What was not run
----------------

- The landing script itself (``.ci/run``), which runs the same make targets. Those targets
  ran on ``shared-4`` and ``shared-5`` as above.
- The sign-off of either layout, since both final DEFs are the signed-off ones.
- A build with the derivative's later tree and routed ECO settings (commit ebf8b7a). The
  builds above start from commit 6cc2bf4. Those settings act after placement, where both
  layouts' DEFs stayed equal byte for byte, but the derivative's final DEF with them and the
  shared procedures was not compared.
