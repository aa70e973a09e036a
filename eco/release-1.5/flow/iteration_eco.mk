# Metal-only ECO of the iteration count on the routed base

# FOLDERS
# The stage runs the stock flow in a folder of its own, as variant
# iteration_eco, and reads the base's routed results without writing there.
ITERATION_ECO_DIR     := $(abspath $(BUILD))/eco/layout
ITERATION_ECO_FLOW    := $(ITERATION_ECO_DIR)/flow
ITERATION_ECO_RESULTS := $(ITERATION_ECO_FLOW)/results/asap7/$(TOP)/iteration_eco
ITERATION_ECO_BASE    ?= $(FLOW_RESULTS)
ITERATION_ECO_SIGNOFF := signoff run $(SIGNOFF_CONFIG:.toml=_eco.toml)
ITERATION_ECO_THREADS ?= 4

# The resynthesised patched RTL, which names the RTL registers of the map
ITERATION_ECO_SYNTH ?= $(abspath $(BUILD))/eco/build/synth/$(TOP).v

# Liberty of every master in the laid-out netlist, for the plan's and the
# check's functions
ITERATION_ECO_LIBS := $(SYNTH_LIBS) $(PLACED_EXTRA_LIBS)

ITERATION_ECO_FLOW_MAKE = $(MAKE) --no-print-directory -C $(ITERATION_ECO_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ITERATION_ECO_FLOW) FLOW_VARIANT=iteration_eco \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(ITERATION_ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

# INPUTS
ITERATION_ECO_INPUTS := $(addprefix $(ITERATION_ECO_BASE)/,6_final.odb 6_final.def 6_final.spef 6_final.sdc 6_final.v \
	scan_chains.tsv) flow/iteration_eco.tcl flow/final_names.tcl flow/route.tcl flow/hold_targets.tcl \
	flow/config.mk $(FLOW_CONFIG) $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) constraints/ports.tcl scripts/spare_list.tcl \
	scripts/iteration_eco_logic.py scripts/iteration_eco_plan.py scripts/iteration_eco_chains.py \
	scripts/iteration_eco_check.py scripts/iteration_eco_spares.py scripts/iteration_eco_paths.tcl \
	scripts/iteration_eco_summary.py

$(ITERATION_ECO_DIR)/layout.sha: $(ITERATION_ECO_INPUTS)
	$(content_stamp)

# PLAN, ECO, FINAL AND GDS
# The spare list is read again from the base's own DEF, so that the plan
# counts the spares that the stage edits, and from the ECO's DEF for the
# hand-off, whose leaves then hold the count registers. The ECO writes
# 6_1_fill of the variant, and the stock final step and GDS merge make
# 6_final from it. The base's DEF is copied beside the result as the start of
# the frozen check.
$(ITERATION_ECO_DIR)/$(TOP).def: $(ITERATION_ECO_DIR)/layout.sha
	$(check_pnr_exe)
	@date +%s > $(ITERATION_ECO_DIR)/start.txt
	@rm -rf $(ITERATION_ECO_FLOW) $(ITERATION_ECO_DIR)/timing $(ITERATION_ECO_DIR)/base_spares $(ITERATION_ECO_DIR)/eco_spares
	@mkdir -p $(ITERATION_ECO_RESULTS) $(ITERATION_ECO_DIR)/timing
	$(call spare_list,$(ITERATION_ECO_BASE)/6_final.def,$(ITERATION_ECO_DIR)/base_spares)
	$(FLOW_PYTHON) scripts/iteration_eco_plan.py --netlist $(ITERATION_ECO_BASE)/6_final.v \
		--def $(ITERATION_ECO_BASE)/6_final.def $(addprefix --lib ,$(ITERATION_ECO_LIBS)) \
		--spares $(ITERATION_ECO_DIR)/base_spares/spares.tsv --leaves $(ITERATION_ECO_DIR)/base_spares/spare_leaves.tsv \
		--chains $(ITERATION_ECO_BASE)/scan_chains.tsv --out $(ITERATION_ECO_DIR)/plan.tsv > $(ITERATION_ECO_DIR)/plan.txt; \
		status=$$?; cat $(ITERATION_ECO_DIR)/plan.txt; exit $$status
	cp $(ITERATION_ECO_BASE)/6_final.def $(ITERATION_ECO_DIR)/base.def
	cp $(ITERATION_ECO_BASE)/6_final.sdc $(ITERATION_ECO_RESULTS)/6_1_fill.sdc
	cp $(ITERATION_ECO_BASE)/6_final.sdc $(ITERATION_ECO_RESULTS)/6_final.sdc
	cp constraints/ports.tcl $(ITERATION_ECO_RESULTS)/ports.tcl
	$(ITERATION_ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/iteration_eco.tcl) RUN_LOG_NAME_STEM=iteration_eco \
		ITERATION_ECO_BASE=$(abspath $(ITERATION_ECO_BASE)) ITERATION_ECO_SDC=$(abspath $(FLOW_SDC)) \
		ITERATION_ECO_PLAN=$(ITERATION_ECO_DIR)/plan.tsv ITERATION_ECO_RECORD=$(ITERATION_ECO_DIR)/record.tsv \
		> $(ITERATION_ECO_DIR)/eco.log 2>&1 || { tail -n 30 $(ITERATION_ECO_DIR)/eco.log; exit 1; }
	@grep -E '^Iteration ECO' $(ITERATION_ECO_DIR)/eco.log
	$(FLOW_PYTHON) scripts/iteration_eco_chains.py --chains $(ITERATION_ECO_BASE)/scan_chains.tsv \
		--record $(ITERATION_ECO_DIR)/record.tsv --out $(ITERATION_ECO_DIR)/scan_chains.tsv
	$(ITERATION_ECO_FLOW_MAKE) do-6_report > $(ITERATION_ECO_DIR)/final.log 2>&1 \
		|| { tail -n 30 $(ITERATION_ECO_DIR)/final.log; exit 1; }
	@grep -E '^Unique names' $(ITERATION_ECO_DIR)/final.log
	$(ITERATION_ECO_FLOW_MAKE) do-gds > $(ITERATION_ECO_DIR)/gds.log 2>&1 || { tail -n 30 $(ITERATION_ECO_DIR)/gds.log; exit 1; }
	cp $(ITERATION_ECO_RESULTS)/6_final.gds $(ITERATION_ECO_DIR)/$(TOP).gds
	cp $(ITERATION_ECO_RESULTS)/6_final.v $(ITERATION_ECO_DIR)/$(TOP).v
	cp $(ITERATION_ECO_RESULTS)/6_final.spef $(ITERATION_ECO_DIR)/$(TOP).spef
	$(FLOW_PYTHON) scripts/iteration_eco_check.py --base $(ITERATION_ECO_BASE)/6_final.v \
		--eco $(ITERATION_ECO_DIR)/$(TOP).v $(addprefix --lib ,$(ITERATION_ECO_LIBS)) \
		--record $(ITERATION_ECO_DIR)/record.tsv > $(ITERATION_ECO_DIR)/check.txt; \
		status=$$?; cat $(ITERATION_ECO_DIR)/check.txt; exit $$status
	$(FLOW_PYTHON) scripts/def_changes.py $(ITERATION_ECO_DIR)/base.def $(ITERATION_ECO_RESULTS)/6_final.def \
		> $(ITERATION_ECO_DIR)/def_changes.txt
	$(call spare_list,$(ITERATION_ECO_RESULTS)/6_final.def,$(ITERATION_ECO_DIR)/eco_spares)
	$(FLOW_PYTHON) scripts/iteration_eco_spares.py --spares $(ITERATION_ECO_DIR)/eco_spares/spares.tsv \
		--record $(ITERATION_ECO_DIR)/record.tsv --out $(ITERATION_ECO_DIR)/spares.tsv
	cp $(ITERATION_ECO_DIR)/eco_spares/spare_leaves.tsv $(ITERATION_ECO_DIR)/spare_leaves.tsv
	cp $(ITERATION_ECO_RESULTS)/6_final.def $@

eco-layout: $(ITERATION_ECO_DIR)/$(TOP).def
	$(FLOW_PYTHON) scripts/iteration_eco_summary.py --record $(ITERATION_ECO_DIR)/record.tsv \
		--chains $(ITERATION_ECO_DIR)/scan_chains.tsv --base-chains $(ITERATION_ECO_BASE)/scan_chains.tsv \
		--def $(ITERATION_ECO_DIR)/$(TOP).def --base-def $(ITERATION_ECO_DIR)/base.def \
		--changes $(ITERATION_ECO_DIR)/def_changes.txt --timing $(ITERATION_ECO_DIR)/timing \
		--start $$(cat $(ITERATION_ECO_DIR)/start.txt) --end $$(stat -c %Y $<) --grade $(GRADE) \
		> $(ITERATION_ECO_DIR)/summary.txt; status=$$?; cat $(ITERATION_ECO_DIR)/summary.txt; exit $$status

# FIX PATHS
# Each new path and its counterpart in the base, one session a layout, mode
# and corner, on the parasitics of each final step. The base runs first.
eco-paths: $(ITERATION_ECO_DIR)/$(TOP).def
	@mkdir -p $(ITERATION_ECO_DIR)/timing
	@for layout in base eco; do for mode in func shift; do for corner in slow fast; do \
		odb=$(ITERATION_ECO_RESULTS)/6_final.odb; spef=$(ITERATION_ECO_RESULTS)/6_final.spef; \
		if [ $$layout = base ]; then odb=$(abspath $(ITERATION_ECO_BASE))/6_final.odb; \
			spef=$(abspath $(ITERATION_ECO_BASE))/6_final.spef; fi; \
		sdc=$(abspath $(FUNC_SDC)); if [ $$mode = shift ]; then sdc=$(abspath $(SHIFT_SDC)); fi; \
		log=$(ITERATION_ECO_DIR)/timing/$${layout}_$${mode}_$$corner.log; \
		$(ITERATION_ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/iteration_eco_paths.tcl) \
			RUN_LOG_NAME_STEM=paths_$${layout}_$${mode}_$$corner CORNERS=$$corner \
			PATHS_LAYOUT=$$layout PATHS_ODB=$$odb PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_MODE=$$mode \
			PATHS_RECORD=$(ITERATION_ECO_DIR)/record.tsv > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done; done; done
	@$(MAKE) --no-print-directory eco-layout

# FIX-REGISTER MAP
# Each count register's spare and the name that the resynthesised patched
# RTL gives its register. The map fails until that netlist exists.
eco-map: $(ITERATION_ECO_DIR)/$(TOP).def
	@test -f $(ITERATION_ECO_SYNTH) || { echo "FAIL  fix-register map: no resynthesised netlist $(ITERATION_ECO_SYNTH)"; exit 1; }
	$(FLOW_PYTHON) scripts/iteration_eco_map.py --record $(ITERATION_ECO_DIR)/record.tsv \
		--synth $(ITERATION_ECO_SYNTH) --eco $(ITERATION_ECO_DIR)/$(TOP).v --out $(ITERATION_ECO_DIR)/register_map.tsv

# SELF-CHECK
# Timing, the frozen check and the layout checks of the grade's ECO
# configuration, on the layout as it stands
ITERATION_ECO_CHECKS ?= timing,frozen,layout

eco-self-check:
	@test -f $(ITERATION_ECO_DIR)/$(TOP).def || { echo "no ECO layout in $(ITERATION_ECO_DIR)"; exit 1; }
	$(ITERATION_ECO_SIGNOFF) --only $(ITERATION_ECO_CHECKS) --out $(ITERATION_ECO_DIR)/signoff/self -j $(ITERATION_ECO_THREADS)

.PHONY: eco-layout eco-paths eco-map eco-self-check
