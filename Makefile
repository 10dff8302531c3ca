# Coaldale-BLM build and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
CI_OUT := $(BUILD)/ci

.PHONY: all ci model-test model-cases bench lock xcheck scan-flush channel-floorplan-check channel-placed-odb signoff signoff-release spare-pictures clean

all: signoff

-include flow/channel.mk
-include flow/top.mk
-include flow/handoff.mk

# Reference model and its generated test cases
model-test:
	python3 model/test_model.py

model-cases:
	python3 model/gen_workload.py

lock:
	signoff lock

# RTL checks, bench and mutants on both levels
bench:
	signoff run signoff/blm_top.toml --only lock,design,bench --out $(CI_OUT)/top-bench

ci:
	scripts/ci_checks.sh

# Four-state simulation: no control output unknown after reset
xcheck:
	scripts/xcheck.sh

# Both levels from a clean checkout to GDS, each through the ECO stage, then
# the sign-off command on each, recorded, and the project's own checks
signoff:
	$(MAKE) channel-final
	$(MAKE) channel-eco
	$(MAKE) channel-abstract
	$(MAKE) top-final
	$(MAKE) top-eco
	$(MAKE) top-abstract
	SIGNOFF_RECORD=1 scripts/signoff_checks.sh

# The sign-off command at the release bars, under which nothing may stay
# open, on the views that make signoff signed
signoff-release:
	signoff run signoff/blm_channel.toml --release --out $(BUILD)/signoff_release/blm_channel
	signoff run signoff/blm_top.toml --release --out $(BUILD)/signoff_release/blm_top

# Pictures of both routed levels with the spare islands marked
spare-pictures:
	mkdir -p $(BUILD)/pictures
	PICTURE_ODB=$(abspath $(CHANNEL_ECO_RESULTS))/6_final.odb PICTURE_PNG=$(abspath $(BUILD))/pictures/blm_channel_spares.png PICTURE_WIDTH=400 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/common/spare_picture.tcl
	PICTURE_ODB=$(abspath $(TOP_ECO_RESULTS))/6_final.odb PICTURE_PNG=$(abspath $(BUILD))/pictures/blm_top_spares.png PICTURE_WIDTH=1000 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/common/spare_picture.tcl

# Shift a pattern through every scan chain of both final netlists
scan-flush: channel-final top-final
	scripts/scan_flush.py --level blm_channel --netlist $(CHANNEL_RESULTS)/6_final.v --out $(BUILD)/scan_flush/blm_channel
	scripts/scan_flush.py --level blm_top --netlist $(TOP_ECO_RESULTS)/6_final.v \
	    --channel-netlist $(CHANNEL_RESULTS)/6_final.v --out $(BUILD)/scan_flush/blm_top

# Floorplan, pin, macro and scan targets of the placed partition
channel-floorplan-check: channel-place
	LEVEL=blm_channel SYNTH_ODB=$(CHANNEL_BASE)/1_synth.odb PLACED_ODB=$(CHANNEL_BASE)/3_place.odb \
	    FLOW_CONFIG=flow/blm_channel/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

channel-placed-odb:
	@echo $(CHANNEL_BASE)/3_place.odb

clean:
	rm -rf $(BUILD)/blm_channel $(BUILD)/blm_top $(BUILD)/handoff $(CI_OUT)
