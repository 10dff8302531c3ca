# Top-level flow

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Every stage runs from the project's root, where the SDC finds its parts
TOP_WORK ?= $(PROJECT_DIR)/build/blm_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/blm_top/base
TOP_FLOW = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/blm_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES)

CHANNEL_WORK ?= $(PROJECT_DIR)/build/blm_channel
CHANNEL_VARIANT ?= eco
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/ihp-sg13g2/blm_channel/$(CHANNEL_VARIANT)
CHANNEL_FLOW = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/blm_channel/config.mk WORK_HOME=$(CHANNEL_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: top-synth top-netlist top-synth-netlist top-floorplan top-place top-cts top-route top-final top-eco top-stage-report top-place-report top-tm2-spacing top-picture top-congestion top-abstract channel-abstract channel-stand-in clean-top

# Stages of the top
top-synth:
	$(TOP_FLOW) synth

# Synthesized netlist alone, which needs no partition view
top-netlist:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

top-synth-netlist:
	@echo $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

# Fill, final report, GDS and the netlist
top-final: top-route
	$(TOP_FLOW) finish

# Rounds of antenna diodes on the routed wires in the ECO stage, each in a
# session of its own, since a second detailed route in one session rejects
# the held trunks' guides (DRT-0218)
ECO_ANTENNA_ROUNDS = 1 2

# Repair the routed top against sign-off's extraction, as a variant of its
# own with its final report and GDS
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/blm_top/eco
TOP_TOML ?= signoff/blm_top.toml
TOP_ECO_PARASITICS = $(PROJECT_DIR)/build/eco/blm_top
top-eco: top-final
	signoff run $(TOP_TOML) -D variant=base --only parasitics --out $(TOP_ECO_PARASITICS)
	ECO_SPEF_DIR=$(TOP_ECO_PARASITICS)/parasitics ECO_RESULTS_DIR=$(TOP_ECO_RESULTS) \
	    $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco
	ECO_RESULTS_DIR=$(TOP_ECO_RESULTS) $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_fill.tcl RUN_LOG_NAME_STEM=6_eco_fill
	for round in $(ECO_ANTENNA_ROUNDS); do \
	    ECO_RESULTS_DIR=$(TOP_ECO_RESULTS) \
	        $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna_$$round || exit 1; \
	done
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# Report timing, size and SRAM read paths of the placed top
top-place-report: top-place
	$(TOP_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/blm_top/placed_report.tcl \
	    RUN_LOG_NAME_STEM=3_placed_report run

# Measure the TopMetal2 wide-line spacing of the grid (TM2.bR)
top-tm2-spacing: top-floorplan
	$(TOP_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/blm_top/tm2_spacing.tcl \
	    RUN_LOG_NAME_STEM=2_tm2_spacing run

# Draw the placed top
top-picture: top-place
	$(TOP_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/blm_top/picture.tcl \
	    RUN_LOG_NAME_STEM=3_picture run

# Route the placed top globally to read the spine's congestion
top-congestion: top-place
	$(TOP_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/blm_top/congestion.tcl \
	    RUN_LOG_NAME_STEM=3_congestion run

# Write the partition's abstract from its database, one corner a session.
# With several corners loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
channel-abstract:
	for corner in fast typ slow; do \
	    $(CHANNEL_FLOW) FLOW_VARIANT=$(CHANNEL_VARIANT) CORNERS=$$corner RUN_SCRIPT=$(PROJECT_DIR)/flow/common/abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# The top's abstract for the chip, one corner a session as above
top-abstract: top-final
	for corner in fast typ slow; do \
	    $(TOP_FLOW) FLOW_VARIANT=eco CORNERS=$$corner RUN_SCRIPT=$(PROJECT_DIR)/flow/common/abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# LEF-only stand-in from the partition's floorplan, for floorplan and grid
# work before its abstract exists
channel-stand-in:
	mkdir -p $(TOP_WORK)/stand_in
	CHANNEL_FLOORPLAN=$(CHANNEL_BASE)/2_floorplan.odb STAND_IN_LEF=$(TOP_WORK)/stand_in/blm_channel.lef \
	    openroad -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/blm_top/stand_in.tcl

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# Timing and size of one stage's database (REPORT_STAGE, for example 4_cts)
top-stage-report:
	$(TOP_FLOW) RUN_SCRIPT=$(PROJECT_DIR)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_stage_report run
