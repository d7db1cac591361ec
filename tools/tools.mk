# Tool commands and options

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TCLSH ?= tclsh

# Run settings
THREADS ?= 4
BUILD ?= build
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_COUNTS = $(SYNTH_DIR)/$(TOP).counts
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_INPUTS = tools/synth.tcl $(SDC_FUNC) $(RTL_FILES) $(TECH_OUTPUTS)
SYNTH_CMD = $(call synth_cmd,$(SYNTH_DIR),$(RTL_FILES))
# $(call synth_cmd,FOLDER,RTL_FILES) synthesizes other sources, such as a patched copy, into FOLDER
synth_cmd = $(SYNTH) tools/synth.tcl top=$(TOP) tech=$(TECH_DIR) sdc=$(SDC_FUNC) out=$(1) \
    threads=$(THREADS) resets="$(RESET_PORTS)" $(2)

# Place and route
# A flow script runs as $(PNR_RUN) SCRIPT and takes its settings from the environment.
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Hooks that hold the router's own commands and options, for the layout stages and the checks
PNR_HOOKS = tools/pnr_hooks.tcl

# Simulation
SIM_RUN = $(SIM) sim

# Equivalence with the RTL
EQUIV_DIR = $(BUILD)/equiv
EQUIV_WALL = 3600
EQUIV_CMD = tools/equiv.sh --tech $(TECH_DIR) --threads $(THREADS) --wall $(EQUIV_WALL) --top $(TOP)
EQUIV_SYNTH_CMD = $(EQUIV_CMD) --work $(EQUIV_DIR)/synth --netlist $(SYNTH_NETLIST) --hints $(SYNTH_STAGES) $(RTL_FILES)
# A netlist with the scan chains stitched is checked as $(call equiv_scan_cmd,NETLIST), with scan_en held
# at 0 and scan_out taken off both sides.
equiv_scan_cmd = $(EQUIV_CMD) --scan --work $(EQUIV_DIR)/scan --netlist $(1) $(RTL_FILES)

# Fail early when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool not found"; exit 1; }; \
	  echo "tools-check: $$tool found"; \
	done
