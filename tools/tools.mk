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
TOP ?= voq
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Technology setup, generated from the installed kit
TECH_DIR = $(BUILD)/tech
TECH_SETUP = $(TECH_DIR)/setup.mk $(TECH_DIR)/setup.tcl
TECH_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TECH_OUTPUTS = $(TECH_SETUP) $(TECH_DIR)/tracks.tcl $(TECH_DIR)/routing.tcl $(TECH_DIR)/rc.tcl \
    $(TECH_DIR)/margins.tcl $(TECH_DIR)/dont_use.txt \
    $(foreach macro,$(TECH_MACROS),$(TECH_DIR)/$(macro).lef $(TECH_DIR)/$(macro)_TT_1p8V_25C.lib)
TECH_INPUTS = flow/tech.tcl
TECH_CMD = $(TCLSH) flow/tech.tcl $(TECH_DIR)

# Constraints by mode
SDC_FUNC = constraints/voq_func.sdc
SDC_SHIFT = constraints/voq_shift.sdc

# Synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/voq.v
SYNTH_COUNTS = $(SYNTH_DIR)/voq.counts
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_INPUTS = tools/synth.tcl $(SDC_FUNC) $(RTL_FILES) $(TECH_OUTPUTS)
SYNTH_CMD = $(SYNTH) tools/synth.tcl top=$(TOP) tech=$(TECH_DIR) sdc=$(SDC_FUNC) out=$(SYNTH_DIR) \
    threads=$(THREADS) resets="rst_n reg_rst_n" $(RTL_FILES)

# Place and route
# A flow script runs as $(PNR_RUN) SCRIPT and takes its settings from the environment.
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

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
