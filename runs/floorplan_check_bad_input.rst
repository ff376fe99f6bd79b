Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` was run on copies of a placed DEF (draft netlist, scratch
flow) with one fault each. Both runs exited with 1.

u_acc3 turned from R0 to MX (``N`` to ``FS`` in its COMPONENTS line)::

    FAIL  row R4        u_acc5 u_acc4 u_acc3 in R0 R0 MX (expected u_acc5 u_acc4 u_acc3 in R0)
    floorplan check: FAILED, 1 findings

u_acc3 and u_acc5 swapped (the order that the plan's review rejected)::

    FAIL  row R4        u_acc3 u_acc4 u_acc5 in R0 R0 R0 (expected u_acc5 u_acc4 u_acc3 in R0)
    floorplan check: FAILED, 1 findings

The same check failed on a true fault during development: after placement repair put an
inverter pair behind some flops' complementary outputs, the chain trace broke
(``16 chains of 710/79/237/...``), until it followed inverters by polarity.
