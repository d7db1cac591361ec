# Layout flow

FLOW_LIB := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_SCRIPTS := $(FLOW_LIB)/checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
# extra options of the sign-off run, such as --record
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_LIMITS ?= signoff/$(TOP).limits.toml

BLOCK_DIR := $(BUILD)/$(TOP)
SYNTH_DIR := $(BLOCK_DIR)/synth
FLOORPLAN_DIR := $(BLOCK_DIR)/floorplan
PLACE_DIR := $(BLOCK_DIR)/place
CTS_DIR := $(BLOCK_DIR)/cts
ROUTE_DIR := $(BLOCK_DIR)/route
ECO_DIR := $(BLOCK_DIR)/eco
FINAL_DIR := $(BLOCK_DIR)/final
VIEWS_DIR := $(BLOCK_DIR)/views
CHECK_DIR := $(BLOCK_DIR)/check

FLOW_SDC ?= $(SDC_FUNC)
NETLIST ?= $(SYNTH_NETLIST)

# Every extraction runs in OpenROAD, as sign-off's does (extract.tcl)
EXTRACT_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

export TECH_DIR THREADS TOP FLOORPLAN_OUTLINE KLAYOUT PNR_HOOKS EXTRACT_RUN
export FLOW_SETTINGS FLOORPLAN_HOOK CLOCK_HOOK ECO_HOOK SIGNOFF_LIMITS

# Technology setup, generated from the installed kit
TECH_DIR = $(BUILD)/tech
TECH_SETUP = $(TECH_DIR)/setup.mk $(TECH_DIR)/setup.tcl
TECH_OUTPUTS = $(TECH_SETUP) $(TECH_DIR)/tracks.tcl $(TECH_DIR)/routing.tcl $(TECH_DIR)/rc.tcl \
    $(TECH_DIR)/margins.tcl $(TECH_DIR)/dont_use.txt \
    $(foreach macro,$(TECH_MACROS),$(TECH_DIR)/$(macro).lef $(TECH_DIR)/$(macro)_TT_1p8V_25C.lib)
TECH_INPUTS = $(FLOW_LIB)/tech.tcl
TECH_CMD = $(TCLSH) $(FLOW_LIB)/tech.tcl $(TECH_DIR) $(TECH_MACROS) $(TECH_REFITS)

LAYOUT_SCRIPTS := $(FLOW_LIB)/common.tcl $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/scan.tcl $(FLOW_SETTINGS) $(CLOCK_HOOK)
FLOORPLAN_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/pdn.tcl $(FLOORPLAN_HOOK) $(PIN_FILE)
PLACE_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/spares.tcl $(FLOW_LIB)/picture.tcl
CTS_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/spares.tcl $(PNR_HOOKS)
ROUTE_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/route.tcl $(PNR_HOOKS)
ECO_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/eco.tcl $(ECO_HOOK) $(PNR_HOOKS)
FINAL_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/finish.tcl $(FLOW_LIB)/gds.py \
    $(FLOW_LIB)/picture.tcl $(PNR_HOOKS)
VIEWS_SCRIPTS := $(LAYOUT_SCRIPTS) $(FLOW_LIB)/views.tcl $(FLOW_LIB)/geometry.tcl $(FLOW_LIB)/spares.tcl

# Stages from the clock tree on time hold at the fast corner too
LATE_CORNERS := slow fast

.PHONY: all tech synth floorplan place cts route eco final views signoff check-floorplan early equiv clean FORCE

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
	$(call stamp,$(PDK_ROOT) $(FLOW_HOME) $(TECH_MACROS) $(TECH_REFITS))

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
	  $(PNR_RUN) $(FLOW_LIB)/floorplan.tcl)

# Placement, scan stitch and the placed timing
place: $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb $(FLOW_SDC) $(PLACE_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha
	$(call run_stage,place,FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(TOP).odb SDC_FILES="$(FLOW_SDC)" RESULTS_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_LIB)/place.tcl)
	$(call run_stage,picture,PICTURE_DEF=$(@D)/$(TOP).def PICTURE_PNG=$(@D)/$(TOP).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_LIB)/picture.tcl)

# Picture of the placed block with its spare clusters
spare-picture: $(PLACE_DIR)/$(TOP).odb
	python3 $(FLOW_LIB)/spare_picture.py $(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/spares.png \
	  $$(sed -n 's/^set cell_lef //p' $(TECH_DIR)/setup.tcl) $(foreach macro,$(TECH_MACROS),$(TECH_DIR)/$(macro).lef)

.PHONY: spare-picture

# Clock trees, port budgets from the trees, and timing repair
cts: $(CTS_DIR)/$(TOP).odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).odb $(FLOW_SDC) $(CTS_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha
	$(call run_stage,cts,PLACE_DB=$(PLACE_DIR)/$(TOP).odb SDC_FILES="$(FLOW_SDC)" CORNERS="$(LATE_CORNERS)" \
	  RESULTS_DIR=$(@D) $(PNR_RUN) $(FLOW_LIB)/cts.tcl)

# Global routing, which stops on overflow, repair, antennas and detailed routing
route: $(ROUTE_DIR)/$(TOP).odb

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(TOP).odb $(FLOW_SDC) $(ROUTE_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha
	$(call run_stage,route,CTS_DB=$(CTS_DIR)/$(TOP).odb SDC_FILES="$(FLOW_SDC)" CORNERS="$(LATE_CORNERS)" \
	  RESULTS_DIR=$(@D) $(PNR_RUN) $(FLOW_LIB)/route.tcl)

# Timing ECO on the routed block, which keeps the block as it is when nothing fails
eco: $(ECO_DIR)/$(TOP).odb

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(TOP).odb $(FLOW_SDC) $(ECO_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	$(call run_stage,eco,ROUTE_DB=$(ROUTE_DIR)/$(TOP).odb SDC_FILES="$(FLOW_SDC)" CORNERS="$(LATE_CORNERS)" \
	  RESULTS_DIR=$(@D) $(PNR_RUN) $(FLOW_LIB)/eco.tcl)

# Fill, final checks, the GDS and its picture
final: $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/inputs.sha: $(ECO_DIR)/$(TOP).odb $(FLOW_SDC) $(FINAL_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/inputs.sha
	$(call run_stage,finish,ECO_DB=$(ECO_DIR)/$(TOP).odb SDC_FILES="$(FLOW_SDC)" CORNERS="$(LATE_CORNERS)" \
	  RESULTS_DIR=$(@D) $(PNR_RUN) $(FLOW_LIB)/finish.tcl)
	$(call run_stage,picture,PICTURE_DEF=$(@D)/$(TOP).def PICTURE_PNG=$(@D)/$(TOP).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_LIB)/picture.tcl)

# Hand-off views: GDS, abstract, timing models and SPEF by corner, netlist, constraints by mode
#
# Each timing model is written in a session of its own corner, since one
# session with several corners gives every model the slow clock-to-output.
# The first corner also writes the abstract and the netlist. SDC_MODES lists
# the modes as NAME:FILE, the functional one first.
VIEW_CORNERS := slow typical fast
FUNC_MODE = $(call mode_name,$(firstword $(SDC_MODES)))
mode_name = $(firstword $(subst :, ,$(1)))
mode_file = $(lastword $(subst :, ,$(1)))
corner_parts = spef lib$(if $(filter $(1),$(firstword $(VIEW_CORNERS))), lef netlist spares)

# $(call view_run,NAME,CORNER,PARTS,MODE,CONSTRAINTS) writes one session's views
define view_run
$(call run_stage,views-$(1),CORNERS=$(2) VIEW_PARTS="$(3)" VIEW_MODE=$(4) \
  FINAL_DB=$(FINAL_DIR)/$(TOP).odb SDC_FILES="$(5)" RESULTS_DIR=$(@D) $(PNR_RUN) $(FLOW_LIB)/views.tcl)

endef
corner_view = $(call view_run,$(1),$(1),$(call corner_parts,$(1)),$(FUNC_MODE),$(SDC_FUNC))
mode_view = $(call view_run,$(call mode_name,$(1)),$(firstword $(VIEW_CORNERS)),sdc,$(call mode_name,$(1)),$(call mode_file,$(1)))

views: $(VIEWS_DIR)/$(TOP).gds

$(VIEWS_DIR)/inputs.sha: $(FINAL_DIR)/$(TOP).gds $(foreach mode,$(SDC_MODES),$(call mode_file,$(mode))) \
    $(VIEWS_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/inputs.sha
	$(foreach corner,$(VIEW_CORNERS),$(call corner_view,$(corner)))
	$(foreach mode,$(SDC_MODES),$(call mode_view,$(mode)))
	cp $(FINAL_DIR)/$(TOP).gds $@

# Sign-off
#
# Run it in a clean checkout, so that every stage is built afresh from the
# committed files. It builds the design to GDS and the hand-off views, then
# runs the sign-off command and the project's own checks (OWN_CHECKS, make
# targets). Every check runs even when an earlier one fails.
# SIGNOFF_AFTER names make targets that sign off more configurations in the
# same run, such as an ECO on the finished block.
OWN_CHECKS ?= $(PROJECT_CHECKS)
SIGNOFF_AFTER ?=

signoff: final views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) -k $(OWN_CHECKS) THREADS=$(THREADS) || status=1;) \
	$(if $(strip $(SIGNOFF_AFTER)),$(MAKE) -k $(SIGNOFF_AFTER) THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1;) \
	exit $$status

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACE_DIR)/$(TOP).def RESULTS_DIR=$(CHECK_DIR) $(PNR_RUN) $(CHECK_SCRIPTS)/check_floorplan.tcl

# Constraints and taps on the placed design
early: $(PLACE_DIR)/$(TOP).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def

# Placed netlist, scan stitched, against the RTL
equiv: $(PLACE_DIR)/$(TOP).odb
	$(call equiv_scan_cmd,$(PLACE_DIR)/$(TOP).v)

# Project checks
#
# These cover the targets that sign-off does not measure. Each check shows its
# progress, ends on a line that starts with PASS or FAIL and gives its figure,
# and exits non-zero when it fails or cannot run. The block feeds each check
# a bad input in a NAME-fails target of its own, which passes only when the
# check rejects that input.

OWN_CHECK_DIR := $(BLOCK_DIR)/checks
OWN_CHECK_LIMIT ?= 1800
PROJECT_CHECKS := scan-shift reset-x rc-correlation stage-margins utilization

KIT_FOLDER := $(PDK_ROOT)/sky130A
CELL_MODELS := $(KIT_FOLDER)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(KIT_FOLDER)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
EXTRACTION_RULES := $(KIT_FOLDER)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Databases of the later stages
#
# Sign-off reads the last routed database, after the ECO stage where there
# is one.
CHECK_CTS_DB ?= $(BLOCK_DIR)/cts/$(TOP).odb
CHECK_ROUTED_DB ?= $(BLOCK_DIR)/route/$(TOP).odb
CHECK_SIGNOFF_DB ?= $(firstword $(wildcard $(BLOCK_DIR)/final/$(TOP).odb $(BLOCK_DIR)/eco/$(TOP).odb) $(CHECK_ROUTED_DB))

# Netlists with stitched chains, the routed one once it exists
ROUTED_NETLIST := $(OWN_CHECK_DIR)/routed/$(TOP).v
SCAN_NETLISTS ?= $(PLACE_DIR)/$(TOP).v $(if $(wildcard $(CHECK_SIGNOFF_DB)),$(ROUTED_NETLIST))

SIM_SETTINGS = SIM_RUN="$(SIM_RUN)" CELL_MODELS="$(CELL_MODELS)" MACRO_MODELS="$(MACRO_MODELS)"
EXTRACTION_SETTINGS = EXTRACTION_RULES=$(EXTRACTION_RULES) CORNERS=slow

# Run a check and end on its verdict
#
# $(call own_check,NAME,FOLDER,COMMAND) keeps the whole output in
# FOLDER/NAME.log and shows the lines that start with the check's name.
define own_check
	@mkdir -p $(2)
	@echo "$(1): started, log in $(2)/$(1).log"
	@start=$$(date +%s); \
	{ timeout $(OWN_CHECK_LIMIT) env RESULTS_DIR=$(2) $(3); echo "exit status $$?"; } 2>&1 | tee $(2)/$(1).log | \
	  grep --line-buffered -E "^$(1): "; \
	status=$$(sed -n 's/^exit status //p' $(2)/$(1).log | tail -n 1); \
	verdict=$$(grep -E "^(PASS|FAIL) $(1): " $(2)/$(1).log | tail -n 1); \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	if [ -z "$$verdict" ]; then echo "FAIL $(1): no verdict (exit status $$status), see $(2)/$(1).log"; exit 1; fi; \
	echo "$$verdict"; \
	[ "$$status" = 0 ] && [ "$${verdict%% *}" = PASS ]
endef

# Run a check on a bad input and pass only on its failure
#
# $(call own_check_fails,NAME,FOLDER,COMMAND,PATTERN) wants a FAIL line that
# matches PATTERN, so a check that only stopped does not count.
define own_check_fails
	@mkdir -p $(2)
	@echo "$(1)-fails: started, log in $(2)/$(1).log"
	@if timeout $(OWN_CHECK_LIMIT) env RESULTS_DIR=$(2) $(3) > $(2)/$(1).log 2>&1; then \
	  tail -n 20 $(2)/$(1).log; echo "FAIL $(1)-fails: the check passed the bad input"; exit 1; \
	fi; \
	verdict=$$(grep -E "^(PASS|FAIL) $(1): " $(2)/$(1).log | tail -n 1); \
	echo "$$verdict"; \
	if echo "$$verdict" | grep -Eq "^FAIL $(1): .*$(4)"; then \
	  echo "PASS $(1)-fails: the check rejected the bad input"; \
	else \
	  tail -n 20 $(2)/$(1).log; echo "FAIL $(1)-fails: the check stopped without the expected failure"; exit 1; \
	fi
endef

.PHONY: checks $(PROJECT_CHECKS) stage-slacks rc-diagnosis

checks: $(PROJECT_CHECKS)

# Scan shift through the chains of the placed and routed netlists
SCAN_SHIFT = $(SIM_SETTINGS) SCAN_BENCH=$(SCAN_BENCH) $(TCLSH) $(CHECK_SCRIPTS)/scan_shift.tcl

scan-shift: CHECK_RUN = SCAN_NETLISTS="$(SCAN_NETLISTS)" $(SCAN_SHIFT)
scan-shift: $(PLACE_DIR)/$(TOP).odb $(filter-out $(PLACE_DIR)/$(TOP).v,$(SCAN_NETLISTS))
	$(call own_check,scan-shift,$(OWN_CHECK_DIR)/scan_shift,$(CHECK_RUN))

$(ROUTED_NETLIST): $(CHECK_SIGNOFF_DB)
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST_FILE=$@ $(PNR_RUN) $(CHECK_SCRIPTS)/stage_netlist.tcl > $(@D)/netlist.log 2>&1 || \
	  { tail -n 20 $(@D)/netlist.log; exit 1; }

# Control outputs after reset, RTL and synthesized netlist
RESET_X = $(SIM_SETTINGS) RESET_BENCH=$(RESET_BENCH) $(TCLSH) $(CHECK_SCRIPTS)/reset_x.tcl

reset-x: CHECK_RUN = RTL_FILES="$(RTL_FILES)" RESET_NETLIST=$(SYNTH_NETLIST) $(RESET_X)
reset-x: $(SYNTH_NETLIST)
	$(call own_check,reset-x,$(OWN_CHECK_DIR)/reset_x,$(CHECK_RUN))

# Estimated against extracted RC on the routed block
RC_RUN = ROUTED_DB=$(CHECK_ROUTED_DB) SDC_FILES="$(SDC_FUNC)" $(EXTRACTION_SETTINGS) $(PNR_RUN) \
    $(CHECK_SCRIPTS)/rc_correlation.tcl

rc-correlation: $(CHECK_ROUTED_DB) $(TECH_OUTPUTS)
	$(call own_check,rc-correlation,$(OWN_CHECK_DIR)/rc,RC_FILE=$(TECH_DIR)/rc.tcl $(RC_RUN))

# Long nets' estimated and extracted networks side by side, counted by cause
#
# A report only, with no verdict, written to rc_diagnosis/diagnosis.txt.
rc-diagnosis: $(CHECK_ROUTED_DB) $(TECH_OUTPUTS)
	@mkdir -p $(OWN_CHECK_DIR)/rc_diagnosis
	ROUTED_DB=$(CHECK_ROUTED_DB) SDC_FILES="$(SDC_FUNC)" $(EXTRACTION_SETTINGS) RC_FILE=$(TECH_DIR)/rc.tcl \
	  RESULTS_DIR=$(OWN_CHECK_DIR)/rc_diagnosis $(PNR_RUN) $(CHECK_SCRIPTS)/rc_diagnosis.tcl 2>&1 | \
	  tee $(OWN_CHECK_DIR)/rc_diagnosis/rc-diagnosis.log | grep --line-buffered "^rc-diagnosis: "

# Slack lost from each stage to extracted sign-off
#
# Every stage is timed afresh from its database, the global route from the
# guides that the routed database keeps.
MARGIN_DIR := $(OWN_CHECK_DIR)/margins
MARGIN_STAGES := place cts grt
MARGIN_DATABASES = place:$(PLACE_DIR)/$(TOP).odb cts:$(CHECK_CTS_DB) grt:$(CHECK_ROUTED_DB) signoff:$(CHECK_SIGNOFF_DB)

stage-slacks: $(PLACE_DIR)/$(TOP).odb $(CHECK_CTS_DB) $(CHECK_ROUTED_DB) $(CHECK_SIGNOFF_DB) $(TECH_OUTPUTS)
	@mkdir -p $(MARGIN_DIR)
	@for entry in $(MARGIN_DATABASES); do \
	  stage=$${entry%%:*}; \
	  STAGE=$$stage STAGE_DB=$${entry#*:} SDC_FILES="$(SDC_FUNC)" RC_FILE=$(TECH_DIR)/rc.tcl $(EXTRACTION_SETTINGS) \
	    RESULTS_DIR=$(MARGIN_DIR) timeout $(OWN_CHECK_LIMIT) $(PNR_RUN) $(CHECK_SCRIPTS)/endpoint_slacks.tcl \
	    > $(MARGIN_DIR)/$$stage.log 2>&1 || \
	    { tail -n 20 $(MARGIN_DIR)/$$stage.log; echo "FAIL stage-margins: no $$stage timing, see $(MARGIN_DIR)/$$stage.log"; \
	      exit 1; }; \
	  grep "^stage-margins: " $(MARGIN_DIR)/$$stage.log; \
	done

MARGIN_RUN = STAGES="$(MARGIN_STAGES)" SLACKS_DIR=$(MARGIN_DIR) $(TCLSH) $(CHECK_SCRIPTS)/stage_margins.tcl

stage-margins: stage-slacks
	$(call own_check,stage-margins,$(MARGIN_DIR),MARGINS_FILE=$(TECH_DIR)/margins.tcl $(MARGIN_RUN))

# Utilization of the core at the floorplan and at each later stage
#
# The floorplan check measures it. On stages before the chains are stitched
# its other items fail, so only its utilization line is taken.
UTILIZATION_STAGES := floorplan place cts route final
UTILIZATION_RUN = $(TCLSH) $(CHECK_SCRIPTS)/utilization.tcl

utilization: $(FLOORPLAN_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(OWN_CHECK_DIR)/utilization
	@for stage in $(UTILIZATION_STAGES); do \
	  if [ -f $(BLOCK_DIR)/$$stage/$(TOP).def ]; then \
	    PLACED_DEF=$(BLOCK_DIR)/$$stage/$(TOP).def RESULTS_DIR=$(OWN_CHECK_DIR)/utilization \
	      timeout $(OWN_CHECK_LIMIT) $(PNR_RUN) $(CHECK_SCRIPTS)/check_floorplan.tcl \
	      > $(OWN_CHECK_DIR)/utilization/$$stage.log 2>&1; \
	    echo "$$stage $(OWN_CHECK_DIR)/utilization/$$stage.log"; \
	  fi; \
	done > $(OWN_CHECK_DIR)/utilization/stages.txt
	$(call own_check,utilization,$(OWN_CHECK_DIR)/utilization,$(UTILIZATION_RUN) $$(cat $(OWN_CHECK_DIR)/utilization/stages.txt))

clean:
	rm -rf $(BLOCK_DIR) $(TECH_DIR) $(EQUIV_DIR)
