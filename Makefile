# Build of the voq block

BUILD ?= build
THREADS ?= 4
TOP := voq

include tools/tools.mk
include model/model.mk

# Block facts for the layout flow
#
# The flow in flow/lib takes these and the block's own files, and names
# nothing of the block itself.
SDC_FUNC := constraints/voq_func.sdc
SDC_SHIFT := constraints/voq_shift.sdc
SDC_MODES := func:$(SDC_FUNC) shift:$(SDC_SHIFT)
NETLIST ?= $(SYNTH_NETLIST)
TECH_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_SETTINGS := flow/settings.tcl
FLOORPLAN_HOOK := flow/floorplan.tcl
PIN_FILE := flow/pins.tcl
CLOCK_HOOK := flow/clock.tcl
ECO_HOOK := flow/eco.tcl
MACRO_MODELS := $(sort $(wildcard tb/models/*.v))
RESET_PORTS := rst_n reg_rst_n
SCAN_BENCH := tests/scan_shift_tb.sv
RESET_BENCH := tests/reset_x_tb.sv

# Die width and height in microns, fixed at RTL freeze; empty sizes the
# outline from the netlist
FLOORPLAN_OUTLINE ?= 3002.88 2001.92

include flow/lib/flow.mk
include eco/eco.mk

# The ECO of release 2.1 is signed off after the block
SIGNOFF_AFTER := eco-signoff

.PHONY: ci-flow check-floorplan-fails check-spares-fails checks-fails $(addsuffix -fails,$(PROJECT_CHECKS))

ci-flow: place check-floorplan check-floorplan-fails check-spares-fails equiv early

# Give the floorplan check the synthesized cell count for the spare share
check-floorplan check-floorplan-fails check-spares-fails: export SYNTH_COUNTS := $(SYNTH_COUNTS)

# Show the check failing on a pin moved to the wrong edge
check-floorplan-fails: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@if PLACED_DEF=$(PLACE_DIR)/$(TOP).def CHANGE_DEF=tests/cases/pin_wrong_edge.def RESULTS_DIR=$(CHECK_DIR) \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/check_floorplan.tcl > $(CHECK_DIR)/wrong_edge.log 2>&1; then \
	  cat $(CHECK_DIR)/wrong_edge.log; echo "check-floorplan passed a pin on the wrong edge"; exit 1; \
	else \
	  grep -E "^(FAIL|PASS)" $(CHECK_DIR)/wrong_edge.log; echo "check-floorplan rejected the pin on the wrong edge"; \
	fi

# Show the check failing on a block with spare cluster c00 taken out
check-spares-fails: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@if PLACED_DEF=$(PLACE_DIR)/$(TOP).def CHANGE_SCRIPT=tests/cases/spare_cluster_removed.tcl RESULTS_DIR=$(CHECK_DIR) \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/check_floorplan.tcl > $(CHECK_DIR)/cluster_removed.log 2>&1; then \
	  cat $(CHECK_DIR)/cluster_removed.log; echo "check-floorplan passed a block with a spare cluster missing"; exit 1; \
	elif grep -Eq "^FAIL spares-reach: [1-9][0-9]* of " $(CHECK_DIR)/cluster_removed.log; then \
	  grep -E "^(FAIL|PASS)" $(CHECK_DIR)/cluster_removed.log; echo "check-floorplan rejected the missing spare cluster"; \
	else \
	  tail -n 30 $(CHECK_DIR)/cluster_removed.log; echo "check-floorplan failed without the spare reach failure"; exit 1; \
	fi

# Own checks on bad inputs
#
# Each NAME-fails target feeds its check a bad input from tests/cases and
# passes only when the check rejects that input.
checks-fails: $(addsuffix -fails,$(PROJECT_CHECKS))

# A copy of the placed netlist with chain 3 cut 400 registers before its end
scan-shift-fails: CHECK_RUN = SCAN_NETLISTS=$(OWN_CHECK_DIR)/scan_broken/$(TOP).v $(SCAN_SHIFT)
scan-shift-fails: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p $(OWN_CHECK_DIR)/scan_broken
	$(TCLSH) tests/cases/break_scan_chain.tcl $(PLACE_DIR)/$(TOP).v $(OWN_CHECK_DIR)/scan_broken/$(TOP).v 3 400
	$(call own_check_fails,scan-shift,$(OWN_CHECK_DIR)/scan_broken,$(CHECK_RUN),1 of 8 chains wrong)

# A patched copy of the RTL whose egress valid register has no reset
reset-x-fails: CHECK_RUN = RTL_FILES="$(addprefix $(OWN_CHECK_DIR)/reset_unreset/,$(RTL_FILES))" \
    RESET_NETLIST= $(RESET_X)
reset-x-fails:
	@rm -rf $(OWN_CHECK_DIR)/reset_unreset
	@mkdir -p $(OWN_CHECK_DIR)/reset_unreset
	cp --parents $(RTL_FILES) $(OWN_CHECK_DIR)/reset_unreset
	patch -p1 -d $(OWN_CHECK_DIR)/reset_unreset < tests/cases/egress_valid_unreset.patch
	$(call own_check_fails,reset-x,$(OWN_CHECK_DIR)/reset_unreset,$(CHECK_RUN),2 of 9 control outputs unknown)

# The flow's RC with every capacitance doubled
rc-correlation-fails: $(CHECK_ROUTED_DB) $(TECH_OUTPUTS)
	$(call own_check_fails,rc-correlation,$(OWN_CHECK_DIR)/rc_doubled,RC_FILE=tests/cases/rc_doubled.tcl $(RC_RUN),net capacitance median)

# Margins of zero for every stage
stage-margins-fails: stage-slacks
	$(call own_check_fails,stage-margins,$(MARGIN_DIR)/zero,MARGINS_FILE=tests/cases/margins_zero.tcl $(MARGIN_RUN),within 0.00 ns)

# A floorplan on a frozen outline that is too large
#
# The floorplan check fails on the chains, which are not stitched yet, and
# only its utilization line is read.
utilization-fails: $(NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS) $(TECH_OUTPUTS)
	@mkdir -p $(OWN_CHECK_DIR)/utilization_wide
	NETLIST=$(NETLIST) SDC_FILES="$(FLOW_SDC)" RESULTS_DIR=$(OWN_CHECK_DIR)/utilization_wide \
	  FLOORPLAN_OUTLINE="$$(cat tests/cases/outline_wide.txt)" \
	  $(PNR_RUN) $(FLOW_LIB)/floorplan.tcl > $(OWN_CHECK_DIR)/utilization_wide/floorplan_run.log 2>&1
	PLACED_DEF=$(OWN_CHECK_DIR)/utilization_wide/$(TOP).def RESULTS_DIR=$(OWN_CHECK_DIR)/utilization_wide \
	  $(PNR_RUN) $(CHECK_SCRIPTS)/check_floorplan.tcl > $(OWN_CHECK_DIR)/utilization_wide/floorplan.log 2>&1 || true
	$(call own_check_fails,utilization,$(OWN_CHECK_DIR)/utilization_wide,$(UTILIZATION_RUN) floorplan $(OWN_CHECK_DIR)/utilization_wide/floorplan.log,floorplan [0-9.]+%)

# Picture of the finished layout for the README
#
# doc/layout.png is committed and written here from the final DEF.
readme-picture: $(FINAL_DIR)/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=900 PICTURE_STYLE=routed \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_LIB)/picture.tcl

.PHONY: readme-picture

# Bench
#
# make bench builds the testbench of the RTL and runs each run of
# design.json as sign-off does, with the first clock's period, and ends on a
# line with the total. make open-bench runs the bench runs of open
# weaknesses (OPEN_RUNS), which stand outside those and fail while their
# weakness stands (see signoff/pending). Every run prints a line that starts
# with PASS or FAIL, and open-bench says so on such a line when no open run
# is left.
BENCH_DIR := $(BUILD)/bench
BENCH_BINARY := $(BENCH_DIR)/obj/Vvoq_tb
BENCH_DESIGN := design.json
BENCH_FILES := tb/voq_ref_pkg.sv tb/voq_tb.sv
BENCH_PERIOD := 12.86
BENCH_LIMIT := 300
OPEN_RUNS :=
VERILATOR ?= verilator
PYTHON_EXE ?= python3

$(BENCH_BINARY): $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building the bench, log in $(BENCH_DIR)/build.log"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module voq_tb \
	  -j $(THREADS) --Mdir $(BENCH_DIR)/obj $(addprefix -v ,$(CELL_MODELS)) $(MACRO_MODELS) \
	  $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(BENCH_DIR)/build.log; echo "FAIL bench: the bench did not build"; exit 1; }

# Run the bench with plusargs $(1) into log $(2) and print its verdict as $(3)
define bench_run
	timeout $(BENCH_LIMIT) $(BENCH_BINARY) $(1) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
	if [ $$? = 0 ] && grep -q "^BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2); then \
	  echo "PASS $(3)"; \
	else \
	  echo "FAIL $(3): $$(grep -m1 -o 'BENCH FAIL.*' $(2) || echo 'no verdict')"; failed=$$((failed + 1)); \
	fi
endef

bench: $(BENCH_BINARY)
	@failed=0; runs=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  runs=$$((runs + 1)); \
	  $(call bench_run,$$args,$(BENCH_DIR)/$$name.log,bench: $$name); \
	done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN)); \
	if [ $$failed = 0 ]; then echo "PASS bench: $$runs of $$runs runs"; else echo "FAIL bench: $$failed of $$runs runs failed"; exit 1; fi

open-bench: $(if $(strip $(OPEN_RUNS)),$(BENCH_BINARY))
	@failed=0; \
	for run in $(OPEN_RUNS); do \
	  $(call bench_run,+test=$$run,$(BENCH_DIR)/open_$$run.log,open-bench: $$run); \
	done; \
	$(if $(strip $(OPEN_RUNS)),[ $$failed = 0 ],echo "PASS open-bench: no open runs")

.PHONY: bench open-bench

# Proofs that surviving mutants equal the RTL at the ports
#
# Each case in tests/cases pairs a mutant's patch with a miter of the original
# and the mutated RTL. Outside CI, like the models.
mutant-proofs:
	THREADS=$(THREADS) tests/cases/mutant_miters.sh $(BUILD)/mutant_proofs

.PHONY: mutant-proofs

# Hand-off views read back
#
# make read-views reads the views of VIEWS_DIR in both modes, at the slow
# corner for setup and the fast corner for hold, once flat as the block and
# once as a chip top through the abstract and timing model. It builds
# nothing, so VIEWS_DIR can name another build's views. Every session runs
# even when an earlier one fails. The verdict fails on a session that did
# not finish, on a negative port slack, and on a port group that is timed
# flat but has fewer ports timed at the top.
READ_VIEWS_DIR := $(BLOCK_DIR)/read_views
READ_VIEWS_SESSIONS := func:slow func:fast shift:slow shift:fast
READ_VIEWS_PARTS := $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
    $(foreach corner,slow fast,$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

read-views:
	@missing=""; \
	for part in $(READ_VIEWS_PARTS); do [ -s $(VIEWS_DIR)/$$part ] || missing="$$missing $$part"; done; \
	if [ -n "$$missing" ]; then echo "FAIL read-views: not in $(VIEWS_DIR):$$missing"; exit 1; fi
	@rm -rf $(READ_VIEWS_DIR)
	@failed=""; sessions=0; \
	for session in $(READ_VIEWS_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; folder=$(READ_VIEWS_DIR)/$${mode}_$$corner; \
	  mkdir -p $$folder; \
	  for role in block top; do \
	    sessions=$$((sessions + 1)); \
	    echo "read-views: $$role $$mode $$corner, log in $$folder/$$role.log"; \
	    ROLE=$$role MODE=$$mode CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) RESULTS_DIR=$$folder \
	      $(PNR_RUN) scripts/read_views.tcl > $$folder/$$role.log 2>&1 || \
	      failed="$$failed, $$role $$mode $$corner exited with $$?"; \
	    grep -E "^read-views: ($$role $$mode $$corner (ports +all|worst)|top voq_chip wires|notch buffer|register clock|source latency)" \
	      $$folder/$$role.log; \
	    [ -s $$folder/ports_$${role}_$${mode}_$$corner.txt ] || failed="$$failed, $$role $$mode $$corner wrote no port slacks"; \
	  done; \
	  if [ -s $$folder/ports_block_$${mode}_$$corner.txt ] && [ -s $$folder/ports_top_$${mode}_$$corner.txt ]; then \
	    faults=$$(paste -d ' ' $$folder/ports_block_$${mode}_$$corner.txt $$folder/ports_top_$${mode}_$$corner.txt | \
	      awk -v session="$$mode $$corner" ' \
	        $$4 ~ /^-/ || $$6 ~ /^-/ { printf ", block %s %s %s negative", session, $$1, $$2 } \
	        $$12 ~ /^-/ || $$14 ~ /^-/ { printf ", top %s %s %s negative", session, $$1, $$2 } \
	        $$16 < $$8 { printf ", %s %s %s %d ports timed flat, %d at the top", session, $$1, $$2, $$8, $$16 }'); \
	    failed="$$failed$$faults"; \
	  fi; \
	done; \
	setup=$$(cat $(READ_VIEWS_DIR)/*_slow/ports_*.txt 2>/dev/null | awk '$$1 == "ports" && $$4 != "none" { print $$4 }' | sort -g | head -n 1); \
	hold=$$(cat $(READ_VIEWS_DIR)/*_fast/ports_*.txt 2>/dev/null | awk '$$1 == "ports" && $$6 != "none" { print $$6 }' | sort -g | head -n 1); \
	if [ -z "$$failed" ]; then \
	  echo "PASS read-views: $$sessions of $$sessions sessions, worst port slack setup $$setup ns slow, hold $$hold ns fast"; \
	else \
	  echo "FAIL read-views: $${failed#, }"; exit 1; \
	fi

.PHONY: read-views

# Abstract against a reference
#
# make compare-lef REFERENCE_LEF=... compares the outline and the pins of
# LEF with the reference. Obstructions are only counted.
REFERENCE_LEF ?=
LEF ?= $(VIEWS_DIR)/$(TOP).lef
COMPARE_LEF_DIR := $(BLOCK_DIR)/compare_lef

compare-lef:
	@[ -n "$(REFERENCE_LEF)" ] || { echo "FAIL compare-lef: no REFERENCE_LEF given"; exit 1; }
	@python3 scripts/compare_lef.py $(REFERENCE_LEF) $(LEF)

# Show the comparison failing on a copy of LEF with r0_egr_ready 10 um north
compare-lef-fails:
	@mkdir -p $(COMPARE_LEF_DIR)
	@awk -v pin=r0_egr_ready -v shift=10 ' \
	  $$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + shift); $$5 = sprintf("%.3f", $$5 + shift) } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  { print }' $(LEF) > $(COMPARE_LEF_DIR)/pin_moved.lef
	@if python3 scripts/compare_lef.py $(LEF) $(COMPARE_LEF_DIR)/pin_moved.lef > $(COMPARE_LEF_DIR)/pin_moved.log 2>&1; then \
	  cat $(COMPARE_LEF_DIR)/pin_moved.log; echo "compare-lef passed a moved pin"; exit 1; \
	elif grep -q "^FAIL compare-lef: .* 1 item(s), first pin r0_egr_ready shapes differ" $(COMPARE_LEF_DIR)/pin_moved.log; then \
	  grep "^FAIL" $(COMPARE_LEF_DIR)/pin_moved.log; echo "compare-lef rejected the moved pin"; \
	else \
	  cat $(COMPARE_LEF_DIR)/pin_moved.log; echo "compare-lef failed without naming the moved pin"; exit 1; \
	fi

.PHONY: compare-lef compare-lef-fails
