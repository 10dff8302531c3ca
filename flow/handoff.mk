# Hand-off views, pin orders and their read-back

# The views come from the variant that the ECO stage writes and sign-off signs

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHANNEL_SIGNED ?= $(HANDOFF_ROOT)/build/blm_channel/results/ihp-sg13g2/blm_channel/eco
TOP_SIGNED ?= $(HANDOFF_ROOT)/build/blm_top/results/ihp-sg13g2/blm_top/eco
SIGNOFF_OUT ?= $(HANDOFF_ROOT)/build/signoff
SIGNOFF_CHECKS_OUT ?= $(HANDOFF_ROOT)/build/signoff_checks
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2

# Runs that made the databases, looked up in the run table for their commit
CHANNEL_RUN ?= channel-r3
TOP_RUN ?= top-r3

.PHONY: handoff handoff-pins handoff-pins-check handoff-readback route-digest

# Views of both levels, each in its own folder with a manifest
handoff:
	cd $(HANDOFF_ROOT) && RESULTS=$(CHANNEL_SIGNED) SIGNOFF_DIR=$(SIGNOFF_OUT)/blm_channel \
	    TRUNKS=$(SIGNOFF_CHECKS_OUT)/blm_channel_trunks.txt OUT=$(HANDOFF_OUT)/blm_channel LOGS=$(HANDOFF_OUT)/logs \
	    RUN=$(CHANNEL_RUN) THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) scripts/handoff.sh blm_channel
	cd $(HANDOFF_ROOT) && RESULTS=$(TOP_SIGNED) CHANNEL_RESULTS=$(CHANNEL_SIGNED) SIGNOFF_DIR=$(SIGNOFF_OUT)/blm_top \
	    TRUNKS=$(SIGNOFF_CHECKS_OUT)/blm_top_trunks.txt OUT=$(HANDOFF_OUT)/blm_top LOGS=$(HANDOFF_OUT)/logs \
	    RUN=$(TOP_RUN) THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) scripts/handoff.sh blm_top

# Write the top's pin orders into doc/pins from its routed database
handoff-pins:
	cd $(HANDOFF_ROOT) && PIN_MODE=write ODB=$(TOP_SIGNED)/6_final.odb WORK=$(HANDOFF_OUT)/logs/pins FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/pin_order.tcl

# Compare the routed top's pins with doc/pins
handoff-pins-check:
	cd $(HANDOFF_ROOT) && PIN_MODE=check ODB=$(TOP_SIGNED)/6_final.odb WORK=$(HANDOFF_OUT)/logs/pins FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/pin_order.tcl

# Load the views alone and compare their timing with sign-off's
handoff-readback:
	cd $(HANDOFF_ROOT) && scripts/handoff_readback.py --handoff $(HANDOFF_OUT) --signoff $(SIGNOFF_OUT) \
	    --flow-home $(FLOW_HOME) --threads $(HANDOFF_THREADS)

# Digest of both levels' signed routed databases, for a later rebuild to be
# compared with (scripts/route_digest.sh --check)
route-digest:
	cd $(HANDOFF_ROOT) && scripts/route_digest.sh
