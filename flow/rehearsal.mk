# Metal-only ECO rehearsal on the routed base

# FOLDERS
# The stage runs the stock flow in a folder of its own, as variant
# rehearsal, and reads the base's routed results without writing there.
REHEARSAL_DIR     := $(abspath $(BUILD))/rehearsal
REHEARSAL_FLOW    := $(REHEARSAL_DIR)/flow
REHEARSAL_RESULTS := $(REHEARSAL_FLOW)/results/asap7/$(TOP)/rehearsal
REHEARSAL_BASE    ?= $(FLOW_RESULTS)
REHEARSAL_SIGNOFF := signoff run $(SIGNOFF_CONFIG:.toml=_rehearsal.toml)

# The register to rebuild; empty takes the first that the stage can rebuild,
# in name order from its default on. The name goes to the stage in a file,
# since it holds $ and backslashes. On the command line each $ is written $$.
REHEARSAL_REGISTER ?=

REHEARSAL_FLOW_MAKE = $(MAKE) --no-print-directory -C $(REHEARSAL_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(REHEARSAL_FLOW) FLOW_VARIANT=rehearsal \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

# INPUTS
$(REHEARSAL_DIR)/register.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '$(REHEARSAL_REGISTER)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

REHEARSAL_INPUTS := $(addprefix $(REHEARSAL_BASE)/,6_final.odb 6_final.def 6_final.spef 6_final.sdc scan_chains.tsv) \
	flow/spare_eco.tcl flow/final_names.tcl flow/route.tcl $(wildcard flow/hold_targets.tcl) \
	flow/config.mk $(FLOW_CONFIG) $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) \
	constraints/ports.tcl scripts/rehearsal_chains.py scripts/rehearsal_paths.tcl scripts/rehearsal_summary.py \
	$(REHEARSAL_DIR)/register.txt

$(REHEARSAL_DIR)/layout.sha: $(REHEARSAL_INPUTS)
	$(content_stamp)

# ECO, FINAL AND GDS
# The ECO writes 6_1_fill of the variant, and the stock final step and GDS
# merge make 6_final from it, as for the base. The base's DEF is copied
# beside the result as the start of sign-off's frozen check.
$(REHEARSAL_DIR)/$(TOP).def: $(REHEARSAL_DIR)/layout.sha
	$(check_pnr_exe)
	@date +%s > $(REHEARSAL_DIR)/start.txt
	@rm -rf $(REHEARSAL_FLOW) $(REHEARSAL_DIR)/timing
	@mkdir -p $(REHEARSAL_RESULTS) $(REHEARSAL_DIR)/timing
	cp $(REHEARSAL_BASE)/6_final.def $(REHEARSAL_DIR)/base.def
	cp $(REHEARSAL_BASE)/6_final.sdc $(REHEARSAL_RESULTS)/6_1_fill.sdc
	cp $(REHEARSAL_BASE)/6_final.sdc $(REHEARSAL_RESULTS)/6_final.sdc
	cp constraints/ports.tcl $(REHEARSAL_RESULTS)/ports.tcl
	$(REHEARSAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/spare_eco.tcl) RUN_LOG_NAME_STEM=spare_eco \
		REHEARSAL_BASE=$(abspath $(REHEARSAL_BASE)) REHEARSAL_SDC=$(abspath $(FLOW_SDC)) \
		REHEARSAL_REGISTER_FILE=$(REHEARSAL_DIR)/register.txt REHEARSAL_RECORD=$(REHEARSAL_DIR)/record.tsv \
		> $(REHEARSAL_DIR)/eco.log 2>&1 || { tail -n 30 $(REHEARSAL_DIR)/eco.log; exit 1; }
	@grep -E '^Rehearsal' $(REHEARSAL_DIR)/eco.log
	$(FLOW_PYTHON) scripts/rehearsal_chains.py --chains $(REHEARSAL_BASE)/scan_chains.tsv \
		--record $(REHEARSAL_DIR)/record.tsv --out $(REHEARSAL_DIR)/scan_chains.tsv
	$(REHEARSAL_FLOW_MAKE) do-6_report > $(REHEARSAL_DIR)/final.log 2>&1 \
		|| { tail -n 30 $(REHEARSAL_DIR)/final.log; exit 1; }
	@grep -E '^Unique names' $(REHEARSAL_DIR)/final.log
	$(REHEARSAL_FLOW_MAKE) do-gds > $(REHEARSAL_DIR)/gds.log 2>&1 || { tail -n 30 $(REHEARSAL_DIR)/gds.log; exit 1; }
	cp $(REHEARSAL_RESULTS)/6_final.gds $(REHEARSAL_DIR)/$(TOP).gds
	cp $(REHEARSAL_RESULTS)/6_final.v $(REHEARSAL_DIR)/$(TOP).v
	$(REHEARSAL_TIMING)
	$(FLOW_PYTHON) scripts/def_changes.py $(REHEARSAL_DIR)/base.def $(REHEARSAL_RESULTS)/6_final.def \
		> $(REHEARSAL_DIR)/def_changes.txt
	$(FLOW_PYTHON) scripts/rehearsal_summary.py --record $(REHEARSAL_DIR)/record.tsv \
		--chains $(REHEARSAL_DIR)/scan_chains.tsv --timing $(REHEARSAL_DIR)/timing \
		--changes $(REHEARSAL_DIR)/def_changes.txt --base-def $(REHEARSAL_DIR)/base.def --start $$(cat $(REHEARSAL_DIR)/start.txt) \
		--grade $(GRADE) > $(REHEARSAL_DIR)/summary.txt
	cp $(REHEARSAL_RESULTS)/6_final.def $@

# FIX PATHS
# Each new path and its counterpart in the base, one session a layout, mode
# and corner, with the parasitics that each final step extracted. The base
# runs first, since the rehearsal's lengths follow the base's worst paths.
define REHEARSAL_TIMING
	@for layout in base rehearsal; do for mode in func shift; do for corner in slow fast; do \
		odb=$(REHEARSAL_RESULTS)/6_final.odb; spef=$(REHEARSAL_RESULTS)/6_final.spef; \
		if [ $$layout = base ]; then odb=$(abspath $(REHEARSAL_BASE))/6_final.odb; spef=$(abspath $(REHEARSAL_BASE))/6_final.spef; fi; \
		sdc=$(abspath $(FUNC_SDC)); if [ $$mode = shift ]; then sdc=$(abspath $(SHIFT_SDC)); fi; \
		log=$(REHEARSAL_DIR)/timing/$${layout}_$${mode}_$$corner.log; \
		$(REHEARSAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/rehearsal_paths.tcl) \
			RUN_LOG_NAME_STEM=paths_$${layout}_$${mode}_$$corner CORNERS=$$corner \
			PATHS_LAYOUT=$$layout PATHS_ODB=$$odb PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_MODE=$$mode \
			PATHS_RECORD=$(REHEARSAL_DIR)/record.tsv PATHS_BASE_LOG=$(REHEARSAL_DIR)/timing/base_$${mode}_$$corner.log \
			> $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done; done; done
endef

rehearsal-layout: $(REHEARSAL_DIR)/$(TOP).def
	@cat $(REHEARSAL_DIR)/summary.txt

# SIGN-OFF AND OWN CHECKS
# The grade's rehearsal configuration, then the scan flush, both equivalence
# checks and skew on the rehearsal's netlist, chain list, DEF and
# parasitics. Both run before the verdict.
rehearsal: rehearsal-layout
	@status=0; \
	$(REHEARSAL_SIGNOFF) $(SIGNOFF_FLAGS) --out $(REHEARSAL_DIR)/signoff/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory rehearsal-own-checks || status=1; \
	exit $$status

# The final netlist's equivalence runs as equivalence-final does, without
# that target's base layout prerequisite. The equivalence check pairs
# registers by name, and with the spare flop under a name that synthesis
# never gave it, it gave no answer. It reads a copy of the netlist in which
# the spare flop and the register that it stands for swap names, which
# leaves the function as it is.
REHEARSAL_EQUIVALENCE_NETLIST := $(REHEARSAL_DIR)/$(TOP)_named.v

$(REHEARSAL_DIR)/$(TOP).v $(REHEARSAL_DIR)/record.tsv: | $(REHEARSAL_DIR)/$(TOP).def

$(REHEARSAL_EQUIVALENCE_NETLIST): $(REHEARSAL_DIR)/$(TOP).v scripts/rehearsal_equivalence.py
	$(FLOW_PYTHON) scripts/rehearsal_equivalence.py --netlist $(REHEARSAL_DIR)/$(TOP).v \
		--record $(REHEARSAL_DIR)/record.tsv --out $@

# EQUIVALENCE THROUGH THE REGISTER MAP
# As a later metal-only fix is proved: the map from the stage's record pairs
# the spare flop with the RTL register, and the netlist is proved against
# the trunk's synthesis with registers paired one to one. The old register
# keeps the RTL name in the netlist, so the map's copy gives it another.
REHEARSAL_MAP            := $(REHEARSAL_DIR)/register_map.tsv
REHEARSAL_MAPPED_NETLIST := $(REHEARSAL_DIR)/$(TOP)_displaced.v

$(REHEARSAL_MAP) $(REHEARSAL_MAPPED_NETLIST) &: $(REHEARSAL_DIR)/$(TOP).v $(REHEARSAL_DIR)/record.tsv \
		scripts/rehearsal_map.py
	$(FLOW_PYTHON) scripts/rehearsal_map.py --netlist $(REHEARSAL_DIR)/$(TOP).v --record $(REHEARSAL_DIR)/record.tsv \
		--map $(REHEARSAL_MAP) --out $(REHEARSAL_MAPPED_NETLIST)

rehearsal-equivalence-mapped: $(REHEARSAL_MAP) $(REHEARSAL_MAPPED_NETLIST)
	@$(MAKE) --no-print-directory equivalence-mapped MAPPED_NETLIST=$(REHEARSAL_MAPPED_NETLIST) \
		MAPPED_MAP=$(REHEARSAL_MAP) MAPPED_DIR=$(REHEARSAL_DIR)/equivalence_mapped

REHEARSAL_OWN_CHECKS := check-scan equivalence rehearsal-equivalence-mapped check-skew
REHEARSAL_CHECK_VARS := CHECKS_DIR=$(REHEARSAL_DIR)/checks \
	CHECKS_SCAN_NETLISTS=$(REHEARSAL_DIR)/$(TOP).v CHECKS_CHAINS=$(REHEARSAL_DIR)/scan_chains.tsv \
	CHECKS_DEF=$(REHEARSAL_DIR)/$(TOP).def CHECKS_SPEF=$(REHEARSAL_RESULTS)/6_final.spef \
	$(call equivalence_settings,$(REHEARSAL_DIR)/equivalence,$(REHEARSAL_EQUIVALENCE_NETLIST))

# The layout is built here only where it is missing, so that a sign-off run
# and these checks see the same one.
rehearsal-own-checks: | $(REHEARSAL_DIR)/$(TOP).def
	@passed=0; failed=0; for check in $(REHEARSAL_OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check $(REHEARSAL_CHECK_VARS); then \
			passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: rehearsal rehearsal-layout rehearsal-own-checks rehearsal-equivalence-mapped
