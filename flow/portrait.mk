# THE PORTRAIT DERIVATIVE
# Release 2.0's netlist, constraints and layout settings on an outline at most 2.30 mm wide.
# Only the outline, the SRAM arrangement, the pins and the grid differ: their scripts are in
# flow/portrait, and every other setting comes from release 2.0's configuration.

# The outline was computed from the cells by the rule at the floorplan trial of arrangement B
# (63.01 %) and is frozen here. CORE_HEIGHT_UM= computes it again, as the trials did.
export CORE_HEIGHT_UM ?= 2585.52
export SOUTH_STRIP_UM ?=
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# OUTLINE
# The core is as wide as the slot allows: 4,665 sites (2,239.20 um), and with the margins a
# die of 2,299.68 um. Its height follows from TARGET_UTILIZATION by the rule.
export CORE_WIDTH_UM = 2239.20

# SRAM ARRANGEMENT
# A: SRAMs unrotated, two abreast in six rows, flush with the west and east core edges, with
#    a middle channel. Rows are counted from the south; rows 0 and 1 face strip S1, 2 and 3
#    S2, 4 and 5 S3; rows 1 and 2, and 3 and 4, stand back to back.
# B: SRAMs turned 90 degrees, in four columns of three, flush with the north core edge. Columns
#    0 (flush west) and 1 face the window strip W, columns 2 and 3 (flush east) the accumulator
#    strip E; columns 1 and 2 stand back to back. A band along the south edge joins the strips.
# Each slot is WRAPPER:ORIENT:COLUMN:ROW, columns from the west and rows from the south.
# In R90 the SRAM's pins face east with bit 0 at the south end, in R270 west with bit 0 at
# the north end, so the accumulator row runs up column 2 and down column 3.
export PORTRAIT_ARRANGEMENT ?= B
export SRAM_SLOTS_A = u_buf0:MX:0:0 u_buf1:MX:1:0 u_hist0:R0:0:1 u_hist1:R0:1:1 \
  u_hist2:MX:0:2 u_acc6:MX:1:2 u_acc0:R0:0:3 u_acc1:R0:1:3 \
  u_acc5:MX:0:4 u_acc2:MX:1:4 u_acc4:R0:0:5 u_acc3:R0:1:5
export SRAM_SLOTS_B = u_buf0:R90:0:0 u_buf1:R90:0:1 u_acc6:R90:0:2 \
  u_hist0:R270:1:0 u_hist1:R270:1:1 u_hist2:R270:1:2 \
  u_acc0:R90:2:0 u_acc1:R90:2:1 u_acc2:R90:2:2 \
  u_acc5:R270:3:0 u_acc4:R270:3:1 u_acc3:R270:3:2
export SRAM_SLOTS = $(SRAM_SLOTS_$(PORTRAIT_ARRANGEMENT))
# Share of the strips' width or height that the window's strip takes (release 2.0's S1
# against S2: 359.10 um of 805.70 um)
export WINDOW_STRIP_SHARE = 0.446

export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/portrait/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/portrait/floorplan.tcl
export PDN_TCL = $(DESIGN_DIR)/portrait/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/portrait/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/portrait/place_global_post.tcl
# The floorplan trials place without spare modules (PORTRAIT_SPARES=0).
export PORTRAIT_SPARES ?= 1

# CLOCK TREE
# The routed leads of the window strip's SRAMs read 0.044 to 0.054 ns shorter than the tree
# stage's estimate in portrait-2, those of the accumulator strip up to 0.013 ns longer, so
# the tree stage judges the window strip's leads 0.05 ns shorter than it reads them, and
# sizes down the drivers of leads over 1.23 ns. The routed leads then fall within 1.10 to
# 1.25 ns, inside the window of 1.0 to 1.3 ns with room on both sides.
export SRAM_LEAD_MIN_NS = 1.10
export SRAM_LEAD_MAX_ESTIMATED_NS = 1.23
export SRAM_LEAD_ROUTING_SHIFT_NS = u_buf0 -0.05 u_buf1 -0.05 u_hist0 -0.05 u_hist1 -0.05 u_hist2 -0.05
