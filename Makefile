# Build of the voq block

BUILD ?= build
THREADS ?= 4
TOP := voq

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD ?= openroad
SIGNOFF ?= signoff

BLOCK_DIR := $(BUILD)/$(TOP)
SYNTH_DIR := $(BLOCK_DIR)/synth
FLOORPLAN_DIR := $(BLOCK_DIR)/floorplan
PLACE_DIR := $(BLOCK_DIR)/place
CHECK_DIR := $(BLOCK_DIR)/check

FLOW_SDC ?= $(SDC_FUNC)
NETLIST ?= $(SYNTH_NETLIST)

# Die width and height in microns once the outline is frozen; empty sizes it from the netlist
FLOORPLAN_OUTLINE ?=

export TECH_DIR THREADS TOP FLOORPLAN_OUTLINE

LAYOUT_SCRIPTS := flow/library.tcl flow/settings.tcl flow/scan.tcl
FLOORPLAN_SCRIPTS := $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(LAYOUT_SCRIPTS) flow/place.tcl flow/picture.tcl

.PHONY: all tech synth floorplan place check-floorplan check-floorplan-fails early equiv ci-flow clean FORCE

all: place

# Stamp each stage with the content of its inputs
#
# A stage reruns when the hash of its input files and settings changes, not
# when a file is only touched. The stamp is rewritten only on a change, so make
# sees the old date otherwise.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Time a stage and keep its log
define run_stage
	@echo "$(1): started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(@D)/$(1).log || { echo "$(1): failed, see $(@D)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Technology setup
tech: $(TECH_DIR)/setup.tcl

$(TECH_DIR)/inputs.sha: $(TECH_INPUTS) FORCE
	$(call stamp,$(PDK_ROOT) $(FLOW_HOME))

$(TECH_OUTPUTS) &: $(TECH_DIR)/inputs.sha
	$(call run_stage,tech,$(TECH_CMD))

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_stage,synth,$(SYNTH_CMD))

# Floorplan, power grid, pins and scan swap
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(FLOORPLAN_OUTLINE))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,floorplan,NETLIST=$(NETLIST) SDC_FILES="$(FLOW_SDC)" RESULTS_DIR=$(@D) \
	  $(PNR_RUN) flow/floorplan.tcl)

# Placement, scan stitch and the placed timing
place: $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb $(FLOW_SDC) $(PLACE_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha
	$(call run_stage,place,FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb SDC_FILES="$(FLOW_SDC)" RESULTS_DIR=$(@D) \
	  $(PNR_RUN) flow/place.tcl)
	$(call run_stage,picture,PICTURE_DEF=$(@D)/$(TOP).def PICTURE_PNG=$(@D)/$(TOP).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACE_DIR)/$(TOP).def RESULTS_DIR=$(CHECK_DIR) $(PNR_RUN) scripts/check_floorplan.tcl

# Show the check failing on a pin moved to the wrong edge
check-floorplan-fails: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@if PLACED_DEF=$(PLACE_DIR)/$(TOP).def CHANGE_DEF=tests/cases/pin_wrong_edge.def RESULTS_DIR=$(CHECK_DIR) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECK_DIR)/wrong_edge.log 2>&1; then \
	  cat $(CHECK_DIR)/wrong_edge.log; echo "check-floorplan passed a pin on the wrong edge"; exit 1; \
	else \
	  grep -E "^(FAIL|PASS)" $(CHECK_DIR)/wrong_edge.log; echo "check-floorplan rejected the pin on the wrong edge"; \
	fi

# Constraints and taps on the placed design
early: $(PLACE_DIR)/$(TOP).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACE_DIR)/$(TOP).def

# Placed netlist, scan stitched, against the RTL
equiv: $(PLACE_DIR)/$(TOP).odb
	$(call equiv_scan_cmd,$(PLACE_DIR)/$(TOP).v)

ci-flow: place check-floorplan check-floorplan-fails equiv early

clean:
	rm -rf $(BLOCK_DIR) $(TECH_DIR) $(EQUIV_DIR)
