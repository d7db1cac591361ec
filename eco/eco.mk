# Share-limit ECO on release 2.0

# The patch holds the RTL and bench change of release 2.1. It is applied to
# a copy of the release sources, which is synthesized for the equivalence
# check, and the ECO stages implement it on release 2.0's routed block in
# metal alone: they rewire spare cells, route the changed nets with every
# other wire held, and read those routes back into the rewired block.
ECO_NAME := share_eco
ECO_PATCH := eco/share_limit.patch
ECO_CONFIG := signoff/voq_$(ECO_NAME).toml
ECO_ROOT := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_ROOT)/source
ECO_DESIGN := $(ECO_ROOT)/design.json
ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_CONNECT_DIR := $(ECO_ROOT)/connect
ECO_ROUTE_DIR := $(ECO_ROOT)/route
ECO_FINAL_DIR := $(ECO_ROOT)/final
ECO_VIEWS_DIR := $(ECO_ROOT)/views
ECO_CHECK_DIR := $(ECO_ROOT)/checks
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_BENCH_FILES := tb/voq_ref_pkg.sv tb/voq_tb.sv
ECO_HOOKS := tools/eco_hooks.tcl
ECO_RUN = FLOW_LIB=$(FLOW_LIB) ECO_HOOKS=$(ECO_HOOKS)
ECO_CONNECT_SCRIPTS := eco/share_limit.tcl eco/points.tcl $(LAYOUT_SCRIPTS) $(FLOW_LIB)/reports.tcl
ECO_ROUTE_SCRIPTS := eco/route_held.tcl $(LAYOUT_SCRIPTS) $(FLOW_LIB)/reports.tcl $(PNR_HOOKS) \
    $(ECO_HOOKS)
ECO_FINAL_SCRIPTS := eco/finish_eco.tcl eco/import_routes.tcl $(LAYOUT_SCRIPTS) $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/gds.py \
    $(FLOW_LIB)/picture.tcl $(PNR_HOOKS)

# Held wires are those of nets with a shape within this distance of a
# changed net's cells, in um
ECO_HOLD_MARGIN := 20

ECO_CHECKS := $(addprefix eco-,scan-shift reset-x rc-correlation utilization)

.PHONY: eco-source eco-synth eco-connect eco-route eco-final eco-views eco-signoff eco-checks eco-bench \
    eco-layers eco-readme-picture $(ECO_CHECKS)

# Patched copy of the release sources
#
# The copy's design.json names the copied files from the project's root, so
# that sign-off and the bench read the patched RTL and testbench.
eco-source: $(ECO_DESIGN)

$(ECO_SOURCE)/inputs.sha: $(ECO_PATCH) $(RTL_FILES) $(ECO_BENCH_FILES) design.json FORCE
	$(call stamp,)

$(ECO_DESIGN): $(ECO_SOURCE)/inputs.sha
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_SOURCE)
	cp --parents $(RTL_FILES) $(ECO_BENCH_FILES) design.json $(ECO_SOURCE)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

$(ECO_RTL_FILES): $(ECO_DESIGN) ;

# Synthesis of the patched RTL, the reference of the equivalence check
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_RTL_FILES) $(SDC_FUNC) $(TECH_OUTPUTS) tools/synth.tcl FORCE
	$(call stamp,$(THREADS))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha
	$(call run_stage,synth,$(call synth_cmd,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)))

# Rewire the spares on release 2.0's routed block
eco-connect: $(ECO_CONNECT_DIR)/patched.def

$(ECO_CONNECT_DIR)/inputs.sha: $(FINAL_DIR)/$(TOP).gds $(ECO_CONNECT_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(ECO_CONNECT_DIR)/patched.def: $(ECO_CONNECT_DIR)/inputs.sha
	$(call run_stage,connect,$(ECO_RUN) START_DB=$(FINAL_DIR)/$(TOP).odb RESULTS_DIR=$(@D) $(PNR_RUN) eco/share_limit.tcl)

# Route the changed nets with the other wires held
eco-route: $(ECO_ROUTE_DIR)/routed_changes.def

$(ECO_ROUTE_DIR)/inputs.sha: $(ECO_CONNECT_DIR)/patched.def $(ECO_ROUTE_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS) $(ECO_HOLD_MARGIN))

$(ECO_ROUTE_DIR)/routed_changes.def: $(ECO_ROUTE_DIR)/inputs.sha
	$(call run_stage,route,$(ECO_RUN) PATCHED_DEF=$(ECO_CONNECT_DIR)/patched.def CHANGED_NETS=$(ECO_CONNECT_DIR)/changed_nets.txt \
	  HOLD_MARGIN=$(ECO_HOLD_MARGIN) RESULTS_DIR=$(@D) $(PNR_RUN) eco/route_held.tcl)

# Checks, the GDS and its picture of the patched block
eco-final: $(ECO_FINAL_DIR)/$(TOP).gds

$(ECO_FINAL_DIR)/inputs.sha: $(ECO_ROUTE_DIR)/routed_changes.def $(FLOW_SDC) $(ECO_FINAL_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(ECO_FINAL_DIR)/$(TOP).gds: $(ECO_FINAL_DIR)/inputs.sha
	$(call run_stage,finish,$(ECO_RUN) PATCHED_DB=$(ECO_CONNECT_DIR)/patched.odb CHANGED_NETS=$(ECO_CONNECT_DIR)/changed_nets.txt \
	  ROUTED_CHANGES=$(ECO_ROUTE_DIR)/routed_changes.def SDC_FILES="$(FLOW_SDC)" CORNERS="$(LATE_CORNERS)" \
	  RESULTS_DIR=$(@D) $(PNR_RUN) eco/finish_eco.tcl)
	$(call run_stage,picture,PICTURE_DEF=$(@D)/$(TOP).def PICTURE_PNG=$(@D)/$(TOP).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_LIB)/picture.tcl)

# Hand-off views of the patched block
#
# Each timing model is written in a session of its own corner, as for the
# block. The spare list of the ECO, which names the spares that the fix
# took, replaces the plain one.
define eco_view_run
$(call run_stage,views-$(1),CORNERS=$(2) VIEW_PARTS="$(3)" VIEW_MODE=$(4) \
  FINAL_DB=$(ECO_FINAL_DIR)/$(TOP).odb SDC_FILES="$(5)" RESULTS_DIR=$(@D) $(PNR_RUN) $(FLOW_LIB)/views.tcl)

endef

eco-views: $(ECO_VIEWS_DIR)/$(TOP).gds

$(ECO_VIEWS_DIR)/inputs.sha: $(ECO_FINAL_DIR)/$(TOP).gds $(foreach mode,$(SDC_MODES),$(call mode_file,$(mode))) \
    $(VIEWS_SCRIPTS) $(TECH_OUTPUTS) FORCE
	$(call stamp,$(THREADS))

$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_VIEWS_DIR)/inputs.sha
	$(foreach corner,$(VIEW_CORNERS),$(call eco_view_run,$(corner),$(corner),$(call corner_parts,$(corner)),$(FUNC_MODE),$(SDC_FUNC)))
	$(foreach mode,$(SDC_MODES),$(call eco_view_run,$(call mode_name,$(mode)),$(firstword $(VIEW_CORNERS)),sdc,$(call mode_name,$(mode)),$(call mode_file,$(mode))))
	cp $(ECO_CONNECT_DIR)/spare_list.csv $(@D)/$(TOP).spares.csv
	cp $(ECO_FINAL_DIR)/$(TOP).gds $@

# Mask layers whose shapes differ from release 2.0's GDS
eco-layers: $(ECO_FINAL_DIR)/$(TOP).gds
	$(PYTHON_EXE) scripts/compare_layers.py $(FINAL_DIR)/$(TOP).gds $(ECO_FINAL_DIR)/$(TOP).gds \
	  $(TOP) > $(ECO_ROOT)/layers.txt
	cat $(ECO_ROOT)/layers.txt

# doc/layout.png from the patched block's DEF, the block as release 2.1
# ships it
eco-readme-picture: $(ECO_FINAL_DIR)/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=900 PICTURE_STYLE=routed \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_LIB)/picture.tcl

# Bench of the patched copy, every run of its design.json
eco-bench: $(ECO_DESIGN)
	$(MAKE) bench BENCH_DIR=$(ECO_ROOT)/bench BENCH_DESIGN=$(ECO_DESIGN) \
	  RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(addprefix $(ECO_SOURCE)/,$(ECO_BENCH_FILES))"

# Sign-off of the ECO, then the project's own checks on its layout
#
# The stage margins are not checked here: the ECO has no placement, clock
# tree or global route of its own, and its start block passed them in the
# block's sign-off.
eco-signoff: $(ECO_FINAL_DIR)/$(TOP).gds $(ECO_VIEWS_DIR)/$(TOP).gds $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_DESIGN)
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(ECO_CHECKS) THREADS=$(THREADS) || status=1; \
	exit $$status

eco-checks: $(ECO_CHECKS)

# Scan shift through the chains of the patched netlist
ECO_ROUTED_NETLIST := $(ECO_CHECK_DIR)/routed/$(TOP).v

$(ECO_ROUTED_NETLIST): $(ECO_FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	STAGE_DB=$(ECO_FINAL_DIR)/$(TOP).odb NETLIST_FILE=$@ $(PNR_RUN) $(CHECK_SCRIPTS)/stage_netlist.tcl > $(@D)/netlist.log 2>&1 || \
	  { tail -n 20 $(@D)/netlist.log; exit 1; }

eco-scan-shift: $(ECO_ROUTED_NETLIST)
	$(call own_check,scan-shift,$(ECO_CHECK_DIR)/scan_shift,SCAN_NETLISTS="$(ECO_ROUTED_NETLIST)" $(SCAN_SHIFT))

# Control outputs after reset, patched RTL and its synthesized netlist
eco-reset-x: $(ECO_SYNTH_DIR)/$(TOP).v
	$(call own_check,reset-x,$(ECO_CHECK_DIR)/reset_x,RTL_FILES="$(ECO_RTL_FILES)" \
	  RESET_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v $(RESET_X))

# Estimated against extracted RC on the patched block
eco-rc-correlation: $(ECO_FINAL_DIR)/$(TOP).gds $(TECH_OUTPUTS)
	$(call own_check,rc-correlation,$(ECO_CHECK_DIR)/rc,RC_FILE=$(TECH_DIR)/rc.tcl \
	  ROUTED_DB=$(ECO_FINAL_DIR)/$(TOP).odb SDC_FILES="$(SDC_FUNC)" $(EXTRACTION_SETTINGS) $(PNR_RUN) \
	  $(CHECK_SCRIPTS)/rc_correlation.tcl)

# Utilization of the release's floorplan and of the patched block
eco-utilization: $(ECO_FINAL_DIR)/$(TOP).gds $(FLOORPLAN_DIR)/$(TOP).odb
	@mkdir -p $(ECO_CHECK_DIR)/utilization
	@for entry in floorplan:$(FLOORPLAN_DIR)/$(TOP).def final:$(ECO_FINAL_DIR)/$(TOP).def; do \
	  stage=$${entry%%:*}; \
	  PLACED_DEF=$${entry#*:} RESULTS_DIR=$(ECO_CHECK_DIR)/utilization timeout $(OWN_CHECK_LIMIT) \
	    $(PNR_RUN) $(CHECK_SCRIPTS)/check_floorplan.tcl > $(ECO_CHECK_DIR)/utilization/$$stage.log 2>&1; \
	  echo "$$stage $(ECO_CHECK_DIR)/utilization/$$stage.log"; \
	done > $(ECO_CHECK_DIR)/utilization/stages.txt
	$(call own_check,utilization,$(ECO_CHECK_DIR)/utilization,$(UTILIZATION_RUN) \
	  $$(cat $(ECO_CHECK_DIR)/utilization/stages.txt))
