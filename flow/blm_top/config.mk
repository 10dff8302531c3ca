# blm_top flow settings

export DESIGN_NAME = blm_top
export DESIGN_NICKNAME = blm_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR
export PROJECT_DIR

# Partition views, from the variant that the ECO stage writes and sign-off signs
CHANNEL_VARIANT ?= eco
CHANNEL_RESULTS ?= $(PROJECT_DIR)/build/blm_channel/results/$(PLATFORM)/blm_channel/$(CHANNEL_VARIANT)
CHANNEL_STAND_IN ?= $(PROJECT_DIR)/build/blm_top/stand_in/blm_channel.lef

# Take the partition's abstract when it has been written, else the LEF-only
# stand-in from its floorplan, which has no timing arcs
CHANNEL_LEF ?= $(firstword $(wildcard $(CHANNEL_RESULTS)/blm_channel.lef) $(CHANNEL_STAND_IN))
# The flow reads the partition's antenna budget view where it exists, whose
# input gate areas leave the top's wires only what the partition's own
# wires leave of the kit's ratio. Sign-off and the hand-off read the
# abstract itself.
CHANNEL_FLOW_LEF = $(firstword $(wildcard $(CHANNEL_RESULTS)/blm_channel_antenna_budget.lef) $(CHANNEL_LEF))
CHANNEL_SLOW_LIB = $(wildcard $(CHANNEL_RESULTS)/blm_channel_slow.lib)
CHANNEL_FAST_LIB = $(wildcard $(CHANNEL_RESULTS)/blm_channel_fast.lib)
CHANNEL_TYP_LIB = $(wildcard $(CHANNEL_RESULTS)/blm_channel_typ.lib)
CHANNEL_GDS = $(wildcard $(CHANNEL_RESULTS)/6_final.gds)

# Top SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = blm_channel
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/blackbox.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/blm_top_func.sdc
# The flow unsets SDC_FILE before the clock tree's hook, which reads it again
export LEVEL_SDC_FILE = $(SDC_FILE)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Leave scan_en and test_mode free, so that shift paths get hold repair
export SCAN_CONTROLS_FREE = 1

# Map against the slow corner, where timing is closed. The partition's
# Liberty stays out, so the blackbox keeps the ports of its RTL. The bank
# SRAM's is read because the frontend checks the partition's RTL too.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach sram,$(TOP_SRAMS) RM_IHPSG13_1P_512x32_c2_bm_bist,$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# Views of the macros for every corner
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(CHANNEL_FLOW_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(CHANNEL_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(CHANNEL_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(CHANNEL_TYP_LIB)
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(CHANNEL_GDS)

# Outline
# The partitions stand in a row along the north edge of the core, one
# channel apart, and the spine fills the core below them. The outline is
# derived from the partition's LEF and the synthesized area.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export CHANNEL_GAP = 40
# Scan, the clock trees, hold buffers and repair grow the synthesized cells
# by about 65% before routing. With the spine sized at 42%, its bins filled
# to over 90% and detailed routing stalled.
export SPINE_UTILIZATION = 0.35
export SPINE_MIN_HEIGHT = 360
export EDGE_MARGIN_X = 20.16
export EDGE_MARGIN_Y = 18.90

# Synthesis needs no partition view; the floorplan stops without one
ifeq ($(wildcard $(CHANNEL_LEF)),)
  $(warning No partition LEF at $(CHANNEL_LEF): run make channel-abstract before the floorplan)
endif

# Floorplan
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# Keep signals off TopMetal2. The router knows only its 2 um spacing, not
# the 5 um that TM2.bR asks beside the wide straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/read_registers.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
# Spread the logic over the whole spine, leaving room where the tree and
# repair buffers go
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/supplies.tcl

# The top's own chains, by clock domain. Chains 0 to 15 are the
# partitions', wired to their ports in the RTL.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/global_place_post.tcl
export SCAN_CHAINS = 16 clk_core 17 clk_core 18 clk_core 19 clk_core 20 clk_axi

# Spare islands for metal-only changes, one a tile of the pitch (um) where
# logic is placed. With 200 um tiles a repair buffer at the west edge ended
# 150.6 um from its island, over the 150 um reach.
export SPARE_PITCH = 180
export SPARE_CELLS = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 o21ai sg13g2_o21ai_1 a21oi sg13g2_a21oi_1 \
                     a22oi sg13g2_a22oi_1 inv sg13g2_inv_2 buffer sg13g2_buf_16 flop sg13g2_sdfrbpq_1 \
                     clock_gate sg13g2_slgcp_1

# Clock tree and repair
# The Liberty fanout limit of 8 binds the tree's leaves. The flow's own
# repair after the tree is skipped: the hook marks the trunk nets, reads the
# constraints again with the tree built and repairs then.
export TREE_CLOCK_PORTS = clk_core clk_axi
# The partitions carry their own clock trees, so their clock pins count as
# tree stages and the nets that feed them are trunks
export TREE_BLOCKS = blm_channel
# Leaves whose registers span more than this (um, half-perimeter) get a
# copy of their buffer (flow/common/clock_tree.tcl); a leaf of 638 um
# reached 157.7 ps of clock slew at the typical corner, over sign-off's
# 150 ps. The tree builder cannot hold the leaves itself: its cluster
# diameter applies only to the ports' register nets, which it clusters, and
# it divides a gated branch by sink count alone, so neither a diameter of
# 100 um, a clock-path slew target of 0.25 ns nor a fanout of four (twice
# the tree buffers, 72 leaves over 400 um) shortened them (trial top-s5).
# Sign-off's own check holds 400 um on the final layout; the 40 um between
# leave room for the repair's legalization.
export CLOCK_LEAF_SPAN = 360
# The partition's insertion delay, which the register trees are balanced to
export BLOCK_SLOW_LIB = $(CHANNEL_SLOW_LIB)
# Repeaters every 200 um along the spine's long branches; at 100 um the
# tree had 2,181 buffers, whose trunks crowded the spine's centre
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 200 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_tree_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_tree.tcl
# Slew and hold margins after placement. With a slew margin of 40 the
# sample bus read up to 1.27 ns in sign-off against the 1 ns limit, and 60
# left two pins at 1.03 ns. A hold margin of 0.05 ns left one scan path
# 0.011 ns short at the fast corner.
export REPAIR_SLEW_MARGIN = 65
# Raise Metal5 to what sign-off extracts in the spine. The platform gives
# Metal5 half the capacitance of Metal4, while the extraction of run top-p6
# reads 0.22 fF/um (2.3 times) and 0.9 ohm/um (1.3 times) on long Metal5
# nets, mostly coupling between the buses. At the platform value the flow
# estimated a 1,030 um sample-bus net at 0.34 ns, which sign-off read at
# 1.02 ns.
export REPAIR_METAL5_RC = 2.3 1.3
export REPAIR_HOLD_MARGIN = 0.08
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl
# Keep the rebuffer chains that the setup repair strings. Taken out inside
# the global router's incremental session, the 295 rebuffers in chains of
# four or more left the worst path at -5.4 ns in the router's estimate, and
# the incremental update then stopped the flow (GRT-0229) twice at the same
# edge. Taken out with every net routed again (REBUFFER_CHAINS = reroute)
# they repair to -0.262 ns (trial top-s9), against -0.269 ns kept.
export REBUFFER_CHAINS = keep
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
export SKIP_REPORT_METRICS = 1
