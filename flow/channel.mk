# Channel partition flow

CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHANNEL_WORK ?= $(CHANNEL_ROOT)/build/blm_channel
CHANNEL_CORES := 8
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/ihp-sg13g2/blm_channel/base
CHANNEL_BASE = $(CHANNEL_WORK)/results/ihp-sg13g2/blm_channel/base
CHANNEL_TOML ?= signoff/blm_channel.toml
CHANNEL_ECO_RESULTS = $(CHANNEL_WORK)/results/ihp-sg13g2/blm_channel/eco
CHANNEL_ECO_PARASITICS = $(CHANNEL_ROOT)/build/eco/blm_channel

# Run ORFS from the project root, where the SDC finds its shared files
CHANNEL_ORFS = $(MAKE) --no-print-directory -C $(CHANNEL_ROOT) --file=$(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CHANNEL_ROOT)/flow/blm_channel/config.mk \
    WORK_HOME=$(abspath $(CHANNEL_WORK)) \
    NUM_CORES=$(CHANNEL_CORES)

.PHONY: longlife channel-synth channel-floorplan channel-place channel-timing

longlife:
	cd $(CHANNEL_ROOT) && tclsh scripts/gen_longlife.tcl

channel-synth:
	$(CHANNEL_ORFS) synth

channel-floorplan: channel-synth
	$(CHANNEL_ORFS) floorplan

channel-place: channel-floorplan
	$(CHANNEL_ORFS) place

# Slack, bank read paths, size and a picture of the placed partition
channel-timing: channel-place
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/blm_channel/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing
	PICTURE_ODB=$(abspath $(CHANNEL_BASE))/3_place.odb PICTURE_PNG=$(abspath $(CHANNEL_WORK))/blm_channel_placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(CHANNEL_ROOT)/flow/blm_channel/picture.tcl

.PHONY: channel-cts channel-route channel-final channel-eco channel-stage-report
channel-cts: channel-place
	$(CHANNEL_ORFS) cts

channel-route: channel-cts
	$(CHANNEL_ORFS) route

# Fill, final report, GDS and the netlist
channel-final: channel-route
	$(CHANNEL_ORFS) finish

# Rounds of antenna diodes on the routed wires in the ECO stage, each in a
# session of its own, since a second detailed route in one session rejects
# the held trunks' guides (DRT-0218)
ECO_ANTENNA_ROUNDS = 1 2

# Repair the routed partition against sign-off's extraction, as a variant
# of its own with its final report and GDS
channel-eco: channel-final
	signoff run $(CHANNEL_TOML) -D variant=base --only parasitics --out $(CHANNEL_ECO_PARASITICS)
	ECO_SPEF_DIR=$(CHANNEL_ECO_PARASITICS)/parasitics ECO_RESULTS_DIR=$(CHANNEL_ECO_RESULTS) \
	    $(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco
	ECO_RESULTS_DIR=$(CHANNEL_ECO_RESULTS) $(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/eco_fill.tcl RUN_LOG_NAME_STEM=6_eco_fill
	for round in $(ECO_ANTENNA_ROUNDS); do \
	    ECO_RESULTS_DIR=$(CHANNEL_ECO_RESULTS) \
	        $(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/eco_antenna.tcl RUN_LOG_NAME_STEM=6_eco_antenna_$$round || exit 1; \
	done
	$(CHANNEL_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Timing and size of one stage's database (REPORT_STAGE, for example 4_cts)
channel-stage-report:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_stage_report
