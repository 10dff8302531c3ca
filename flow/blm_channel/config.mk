# blm_channel flow settings

export DESIGN_NAME = blm_channel
export DESIGN_NICKNAME = blm_channel
export PLATFORM = ihp-sg13g2

CHANNEL_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CHANNEL_FLOW_DIR)/../..)
export PROJECT_DIR

# Bank SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK = RM_IHPSG13_1P_512x32_c2_bm_bist

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/blm_channel.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/blm_channel_func.sdc
# The flow unsets SDC_FILE before the clock tree's hook, which reads it again
export LEVEL_SDC_FILE = $(SDC_FILE)
export SCAN_CONTROLS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Map against the slow corner, where timing is closed
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib

# Corners, with the bank's views in each
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds

# Floorplan
# The outline follows from the synthesized area at the starting
# utilization, with the width set by four partitions in a row over the
# spine in a 3:2 die.
export START_UTILIZATION = 0.52
export DIE_ASPECT = 1.5
export PARTITION_GAP = 40
# The spine height that the top derives from its own cell area at its
# starting utilization (449.82 um at the first top placement)
export SPINE_HEIGHT = 450
export RMW_CHANNEL = 90
export PRE_FLOORPLAN_TCL = $(CHANNEL_FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(CHANNEL_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(CHANNEL_FLOW_DIR)/clock_root.tcl
export TAPCELL_TCL = $(CHANNEL_FLOW_DIR)/rows.tcl
export PDN_TCL = $(CHANNEL_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/global_place_post.tcl
export SCAN_CHAINS = 0 clk_core 1 clk_core 2 clk_core 3 clk_core

# Spare islands for metal-only changes, one a tile of the pitch (um) where
# logic is placed
export SPARE_PITCH = 200
export SPARE_CELLS = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 o21ai sg13g2_o21ai_1 a21oi sg13g2_a21oi_1 \
                     xnor2 sg13g2_xnor2_1 inv sg13g2_inv_2 buffer sg13g2_buf_8 flop sg13g2_sdfrbpq_1 \
                     clock_gate sg13g2_slgcp_1
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/supplies.tcl

# Clock tree and repair
# The Liberty fanout limit of 8 binds the tree's leaves. The flow's own
# repair after the tree is skipped: the hook marks the trunk nets, reads the
# constraints again with the tree built and repairs then.
export TREE_CLOCK_PORTS = clk_core
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 100 -apply_ndr none
# Leaves whose registers span more than this (um, half-perimeter) get a copy
# of their buffer, as at the top (flow/common/clock_tree.tcl)
export CLOCK_LEAF_SPAN = 360
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_tree_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_tree.tcl
# Slew margin after placement: at 40% an SRAM input still read 0.64 ns
# against its 0.595 ns limit in sign-off
export REPAIR_SLEW_MARGIN = 60
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# The floorplan's routing settings are read again before global routing
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl
# The clock trunks are routed alone on Metal4 and Metal5 first, then held
# out of the router while every other net is routed
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/detail_route_post.tcl

# Decaps and fill. Decaps fill the free sites before detailed routing, since
# the target lies above what the sites hold, and filler the gaps after.
# Each decap's capacitance (F) is derived in the specification, Decoupling.
export DECAP_CELLS = sg13g2_decap_8 35.47e-15 sg13g2_decap_4 17.92e-15
export DECAP_TARGET_CAP = 1e-6
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Antennas are repaired to 90% of the kit's ratios after global and after
# detailed routing, and on the routed wires in the ECO stage
export ANTENNA_RATIO_MARGIN = 10
# The abstract's budget view for the top's flow, whose input gate areas
# leave the top's wires what the partition's own wires leave of the ratio
# (flow/common/antenna_budget.tcl)
export ANTENNA_BUDGET_LEF = blm_channel_antenna_budget.lef
export SKIP_REPORT_METRICS = 1
