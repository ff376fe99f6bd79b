export DESIGN_NAME = lensel_ldp
export DESIGN_NICKNAME = lensel_ldp
export PLATFORM = ihp-sg13g2

# NETLIST AND CONSTRAINTS
# The flow starts from the synthesized netlist and never synthesizes on its own.
export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/lensel_ldp.v
export CONSTRAINTS_DIR = $(DESIGN_DIR)/../constraints
export SDC_FILE = $(DESIGN_DIR)/constraints.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
export SRAM_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# FLOORPLAN
# The outline was computed from the cell area by the rule and frozen at RTL freeze.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export TARGET_UTILIZATION = 63
export CORE_HEIGHT_UM ?= 2241.54
# Release 2.0 keeps the SRAM rows of release 1.3, whose S1 came out 359.10 um high, so that
# the chip sees the same TopMetal1 straps and vias.
export SOUTH_STRIP_UM ?= 359.10
export DIE_MARGIN_UM = 30.24
export SRAM_HALO_UM = 15
export SRAM_GAP_UM = 60
export SRAM_BACK_TO_BACK_UM = 30
export SRAM_CAPTURE_BAND_UM = 22.68
export STRIP_SOUTH_UNITS = u_pipe.u_stream* u_pipe.u_buffer* u_pipe.u_scheduler* u_pipe.u_window* \
  u_pipe.u_correlator* u_pipe.u_link.beat_q* u_pipe.g_narrow* u_buf0* u_buf1* u_hist* u_acc6*
export STRIP_NORTH_UNITS = u_pipe.u_link.arrive* u_pipe.u_link.sweep* u_pipe.u_update_wide* \
  u_pipe.u_bundle* u_flux* u_regs* u_ahb* u_acc0* u_acc1* u_acc2* u_acc3* u_acc4* u_acc5*
export LINK_WEST_SLOTS = 3
export LINK_FIELD_BITS = 26
export LINK_LAUNCH_REGEXP = ^u_pipe[./]u_link[./]beat_q\\?\[0\\?\]\\?\[(\d+)\\?\]
export LINK_ARRIVE_REGEXP = ^u_pipe[./]u_link[./]arrive\\?\[(\d+)\\?\]
export LINK_REACH_UM = 150
export LINK_DEPTH_UM = 90.72
export MACRO_PLACE_HALO = 15 15
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/route_layers.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/rows.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# SCAN
export SCAN_FLOP_MASTER = sg13g2_sdfrbp_1
export PLAIN_FLOP_MASTERS = sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
export SCAN_CHAINS = 16
export SCAN_CORE_CLOCK = clk
export SCAN_BUS_CLOCK = hclk
export SCAN_COLUMN_UM = 40
export SCAN_SYNC_PATTERNS = *stage1* *u_core_rst?stage2*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export SCAN_ORDER_LATE_COST_UM_PER_NS = 5000
export SCAN_ORDER_LATE_FREE_NS = 0.005

# PINS
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_global_post.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/place_resize_post.tcl

# SPARE CELLS
# Spare modules go in after global placement, beside the capture registers' move. Each holds
# the logic cells below by role, two scan flops behind a spare clock gate, and tie cells
# with at most SPARE_TIE_FANOUT loads each.
export SPARE_LOGIC = nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 \
  and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1 mux sg13g2_mux2_1 aoi sg13g2_a21oi_1 \
  oai sg13g2_o21ai_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 strong sg13g2_buf_4 \
  delay sg13g2_dlygate4sd3_1 buffer sg13g2_buf_1
export SPARE_CLOCK_GATE = sg13g2_slgcp_1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
# Spare gates by group: the head on the clock, the others behind it
export SPARE_CLOCK_GROUP = 6
# Grid over the strips, modules in the channels and the finer grid beside the focus groups
export SPARE_PITCH_UM = 190
export SPARE_ROW_PITCH_UM = 150
export SPARE_STRIP_MODULE_ROWS = 3
export SPARE_CHANNEL_MODULE_ROWS = 5
export SPARE_CHANNEL_PITCH_UM = 250
export SPARE_FOCUS_PITCH_UM = 130
export SPARE_FOCUS_GROUPS = regs ahb handshake fifo flux
export SPARE_BUS_GROUPS = ahb
export SPARE_FOCUS_REGS = u_regs*
export SPARE_FOCUS_AHB = u_ahb*
export SPARE_FOCUS_HANDSHAKE = u_regs.u_req_sync* u_regs.serve* u_regs.core_ack* u_ahb.u_ack_sync* u_ahb.bus_req*
export SPARE_FOCUS_FIFO = u_flux.u_fifo*
export SPARE_FOCUS_FLUX = u_flux.next_divider* u_flux.g_divider*busy* u_flux.u_sum.*valid* \
  u_flux.u_sum.*first* u_flux.u_sum.*final* u_flux.u_sum.step*

# RESET TREES
# The core and bus resets are built as buffer trees before the resize stage's repair, and
# are marked so that no later repair buffers or sizes them. Fanout is the kit's limit. Above
# the first level, repeaters keep every net under RESET_TREE_MAX_WIRE_UM. The slew at every
# tree load is held under RESET_TREE_MAX_SLEW, and above the first level under
# RESET_TREE_UPPER_MAX_SLEW (ns, slow corner, wires estimated from the placement), while a
# larger buffer is left.
export PRE_RESIZE_TCL = $(DESIGN_DIR)/reset_tree.tcl
export RESET_TREE_FANOUT = 8
export RESET_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export RESET_TREE_MAX_WIRE_UM = 800
export RESET_TREE_MAX_SLEW = 0.3
export RESET_TREE_UPPER_MAX_SLEW = 0.1

# CLOCK TREE
# The tree stage and the repair after global routing estimate wires with a model that
# follows the routed extraction, given by the layout tool's own settings (WIRE_MODEL_TCL).
export WIRE_MODEL_TCL ?=
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_pre.tcl
# The kit's fanout limit of 8 binds the tree's leaves too. A buffer distance (100 um,
# which the tree builder raises to 40 rows) made the clk tree 1.2 ns longer, so none is set.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
export SRAM_CLOCK_DELAY_CELL = sg13g2_buf_2
# SRAM clock lead at the tree stage: groups below the minimum move up the tree, and a delay
# cell goes in front of an SRAM over the estimated maximum. The window is 1.0 to 1.3 ns.
export SRAM_LEAD_MIN_NS = 1.08
export SRAM_LEAD_AIM_NS = 1.15
export SRAM_LEAD_MAX_NS = 1.3
export SRAM_LEAD_MAX_ESTIMATED_NS = 1.25
export SRAM_LEAD_ROUTING_SHIFT_NS =
export WEIGHT_LAUNCH_REGISTERS = u_regs.cfg_weight*
export WEIGHT_CAPTURE_REGISTERS = u_flux.u_sum.weight*
export WEIGHT_HOLD_RESERVE_NS = 0.05
export WEIGHT_CLOCK_DELAY_CELL = sg13g2_buf_2
export WEIGHT_CLOCK_DELAY_MAX = 3
# The weight registers' branches read about 0.2 ns later once routed and extracted, against
# about 0.1 ns for the rest of the tree (integ-6: 2.901 ns against 2.811 ns in the clock tree
# report), so their launch delay stops 0.08 ns under the tree's latency limit.
export WEIGHT_LATENCY_LIMIT ?= 2.50
export FLOP_POWER_MASTERS = sg13g2_sdfrbp_2
export FLOP_POWER_SETUP_MARGIN_NS ?= 0.5
export FLOP_POWER_MAX_LOAD_PF = 0.24
# After the tree is built its cells go one size down within a slew limit at the pins they
# drive, a limit on how much later their output arrives and a latency limit at every
# register below them (ns, slow corner, wires estimated from the placement). The same
# latency limit caps the weight launch delay. The tree stage reads the latest register 0.08
# to 0.12 ns below the clock tree report of the final layout (clock-7, clock-8, clock-10),
# which must stay under 2.85 ns. The slew limit of 0.20 ns at the slow corner is about
# 130 to 155 ps at the typical corner, where the sign-off allows 150 ps. On the grade's
# trial-3 the downsizing took the latest register to the limit (2.698 ns), and routing
# added 0.13 ns (2.830 ns). On integ-20 a leaf below an inferred gate read 0.21 ns later
# routed (2.857 ns, with the limit at 2.62 ns), so the limit keeps 0.3 ns below the bar.
export CLOCK_POWER_MAX_SLEW ?= 0.20
export CLOCK_POWER_MAX_DELAY ?= 0.04
export CLOCK_POWER_MAX_LATENCY ?= 2.55
# Passes of the downsizing, each one size down where the limits still allow it.
export CLOCK_POWER_PASSES ?= 3

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_post.tcl
export POWER_RECOVERY_SETUP_MARGIN_NS ?= 0.35
export PORT_DIODE_MASTER = sg13g2_antennanp
# Antennas are repaired after global routing and again after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# DECOUPLING
# Decap cells fill the logic strips before detailed routing, since placed after it they
# break rule M1.b. Each tile keeps part of its free sites for the routed ECO, more where
# endpoints are close to hold.
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_TILE_UM = 40
export DECAP_FREE_SHARE = 0.2
export DECAP_HOLD_SLACK_NS = 0.15
export DECAP_HOLD_RESERVE_UM2 = 15

# FILL AND GDS
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The GDS is merged from the kit's own views. Their pins lie on the kit's pin datatype,
# which its deck reads, so no copy to another datatype is made.
export GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_MASTER).gds
