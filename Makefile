# Top-level build of scppm_slice
TOP        := scppm_slice

# SPEED GRADES
# One trunk, two grades of the same RTL in the same outline and pins
# (specification, Speed grade at 1.25 GHz). Each grade has its own build
# folder, sign-off configuration, design description (the bench and the power
# check take the clk_dec period from it), constraints and layout settings.
# GRADE=1g0 (the default) is the 1.0 GHz grade, GRADE=1g25 the 1.25 GHz one.
GRADES := 1g0 1g25
GRADE  ?= 1g0
# BUILD is set here, not taken from the environment: a make that loops over
# the grades exports its own, which a grade's make must not inherit.
ifeq ($(GRADE),1g0)
BUILD          := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
DESIGN_JSON    := design.json
FUNC_SDC       := constraints/func.sdc
FLOW_SDC       := constraints/flow.sdc
FLOW_CONFIG    := flow/config.mk
CLK_DEC_NS     := 1
else ifeq ($(GRADE),1g25)
BUILD          := build/1g25
SIGNOFF_CONFIG := signoff/$(TOP)_1g25.toml
DESIGN_JSON    := design_1g25.json
FUNC_SDC       := constraints/func_1g25.sdc
FLOW_SDC       := constraints/flow_1g25.sdc
FLOW_CONFIG    := flow/config_1g25.mk
CLK_DEC_NS     := 0.8
else
$(error GRADE is $(GRADE); the grades are $(GRADES))
endif
SHIFT_SDC := constraints/shift.sdc
export TOP BUILD GRADE

.DEFAULT_GOAL := help

# The placed design, which the tool include reads too
PLACED_DEF      = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST  = $(FLOW_RESULTS)/3_place.v
# The scan stitch adds SLVT lock-up latches, whose library synthesis does not read.
PLACED_EXTRA_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

include flow/flow.mk
include tools/tools.mk
include tools/checks.mk
include flow/rehearsal.mk
include flow/iteration_eco.mk

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so stages
# rebuild on content, not on file dates.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $^ | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

help:
	@echo "make ci | sim | model | cases | synth | sdc | equivalence | equivalence-placed | floorplan | place | early | check-floorplan | final | views | handoff | signoff | own-checks"
	@echo "GRADE=1g0 (default) or GRADE=1g25; signoff, handoff and ci take both grades unless GRADE is given"
	@echo "make windows | picture | eco-picture | drc-coverage | report-growth | check-handoff-sdc"

# MODEL AND CASES
model:
	python3 model/test_model.py

# The cases are committed; this remakes them from the model.
cases:
	python3 model/make_cases.py

# SIGN-OFF
SIGNOFF        := signoff run $(SIGNOFF_CONFIG)
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(SIGNOFF_CORES)

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)


# The whole sign-off of the release: every stage of the base rebuilt where
# its inputs changed, through the GDS and the hand-off views, the ECO stage
# on the base's routed database and the ECO's views, then every check of
# the sign-off command on the ECO layout in both modes at both corners and
# the project's own checks on it. Both run before the verdict, and either
# failing fails the target. A release passes SIGNOFF_FLAGS=--release.
signoff-grade: final views eco-synth eco-layout eco-views
	@status=0; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The same for the base alone, release 1.4's layout
base-signoff-grade: final views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# EVERY GRADE
# make signoff and make handoff take every grade in turn, each in a make of
# its own. GRADE on the command line takes that grade alone.
ALL_GRADES := $(if $(filter command line,$(origin GRADE)),$(GRADE),$(GRADES))

signoff base-signoff handoff:
	@status=0; for grade in $(ALL_GRADES); do \
		echo "== $@, grade $$grade"; \
		$(MAKE) --no-print-directory GRADE=$$grade $@-grade || status=1; \
	done; exit $$status

# ITERATION-COUNT ECO
# The ECO's RTL, model, cases and bench stand in a patch, which is applied to
# a copy of the checkout in the grade's build folder. The copy synthesizes,
# runs its bench and its own checks with its own Makefile. The layout stage
# is in flow/iteration_eco.mk, and each grade has an ECO sign-off
# configuration of its own.
ECO_PATCH   := eco/iteration_count.patch
ECO_DIR     := $(BUILD)/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_MAKE     = $(MAKE) --no-print-directory -C $(ECO_SOURCE) GRADE=$(GRADE) BUILD=$(abspath $(ECO_DIR))/build
ECO_SIGNOFF := signoff run $(SIGNOFF_CONFIG:.toml=_eco.toml)
ECO_LAYOUT  := $(ITERATION_ECO_DIR)

# Documents and run records stay out of the hash, so that writing them
# leaves the copy and the runs that read it alone.
$(ECO_DIR)/source.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -path ./doc -prune -o -path ./runs -prune \
		-o -name README.md -prune -o -type f -print | LC_ALL=C sort \
		| xargs cat $(ECO_PATCH) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy fails where the patch does not apply as it stands.
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SOURCE)
	patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO_SOURCE) < $(ECO_PATCH) \
		|| { rm -rf $(ECO_SOURCE); echo "the patch $(ECO_PATCH) does not apply"; exit 1; }
	@touch $@

$(ECO_DIR)/design.json: $(ECO_SOURCE)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SOURCE) $@ --design $(DESIGN_JSON)

eco-source: $(ECO_DIR)/design.json

eco-synth: eco-source
	$(ECO_MAKE) synth

eco-sim: eco-source
	$(ECO_MAKE) sim

eco-model: eco-source
	$(ECO_MAKE) model

eco-windows: eco-source
	$(ECO_MAKE) windows

# ORDER CHECK
# The patched bench with eco/order_check.sv bound into the top, every run:
# the count that egress takes at drain start must be the one that its
# buffer's dec_done wrote, with the limit field unchanged in between. Each
# run must also take at least one count. ECO_ORDER_FAULT=1 runs it on a copy
# whose dec_done writes the other buffer's field, where it must fail.
ECO_ORDER_FAULT ?=
ECO_ORDER_DIR    = $(abspath $(ECO_DIR))/order$(if $(ECO_ORDER_FAULT),_fault)
ECO_ORDER_FILES  = '$$(sort $$(wildcard sim/*.sv)) $$(RTL_FILES) tb/scppm_slice_tb.sv eco/order_check.sv'
ECO_ORDER_EDIT   = buffer_limit[~decode_next] <= dec_iterations;

eco-order-check: eco-source
	@rm -rf $(ECO_ORDER_DIR) && mkdir -p $(ECO_ORDER_DIR)
	@cp -r $(ECO_SOURCE) $(ECO_ORDER_DIR)/source
	@if [ -n "$(ECO_ORDER_FAULT)" ]; then \
		test "$$(grep -c -F '$(ECO_ORDER_EDIT)' $(ECO_ORDER_DIR)/source/rtl/channel_memory.sv)" = 1 \
			|| { echo "FAIL  order check: the fault's line is not in the patched channel memory"; exit 1; }; \
		sed -i 's/buffer_limit\[~decode_next\] <= dec_iterations;/buffer_limit[decode_next] <= dec_iterations;/' \
			$(ECO_ORDER_DIR)/source/rtl/channel_memory.sv; \
		echo "order check: fault, dec_done writes the field of buffer decode_next"; fi
	@status=0; $(MAKE) --no-print-directory -C $(ECO_ORDER_DIR)/source GRADE=$(GRADE) BUILD=$(ECO_ORDER_DIR)/build \
		SIM_FILES=$(ECO_ORDER_FILES) sim || status=1; \
	for log in $$(ls $(ECO_ORDER_DIR)/build/sim/*.log | grep -v '/build.log$$'); do \
		if ! grep -q '^ORDER CHECK [1-9]' $$log; then echo "FAIL  order check: no ORDER CHECK line with a count in $$log (no count taken, or the run stopped)"; status=1; fi; \
		grep -h -m 2 'iteration_order_check' $$log || true; \
	done; \
	if [ $$status = 0 ]; then echo "PASS  order check: every count taken at drain start is its own buffer's"; \
	else echo "FAIL  order check"; fi; exit $$status

# The changed design's function checks, or the ones that CI runs
eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function -j $(SIGNOFF_CORES)

eco-ci: eco-source
	$(ECO_MAKE) model
	$(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/eco_bench -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory eco-order-check

.PHONY: eco-source eco-synth eco-sim eco-model eco-windows eco-function eco-ci eco-order-check

# ECO VIEWS
# Written from the ECO's final database as the base's are, one corner a
# session
ECO_VIEWS_DIR := $(ECO_LAYOUT)/views

$(ECO_VIEWS_DIR)/$(TOP).lef: $(ECO_LAYOUT)/$(TOP).def flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) constraints/ports.tcl
	$(check_pnr_exe)
	@rm -rf $(ECO_VIEWS_DIR)
	@for corner in fast slow; do \
		$(ITERATION_ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS_DIR) \
			VIEWS_SDC=$(abspath $(FUNC_SDC)) > $(ECO_LAYOUT)/views_$$corner.log 2>&1 \
			|| { tail -n 30 $(ECO_LAYOUT)/views_$$corner.log; exit 1; }; \
		grep -E '^Views' $(ECO_LAYOUT)/views_$$corner.log; \
	done
	cp $(FUNC_SDC) $(SHIFT_SDC) constraints/ports.tcl $(ECO_VIEWS_DIR)/
	cp $(ECO_LAYOUT)/$(TOP).v $(ECO_LAYOUT)/$(TOP).gds $(ECO_VIEWS_DIR)/
	@test -s $@ || { echo "no LEF abstract"; exit 1; }

eco-views: $(ECO_VIEWS_DIR)/$(TOP).lef

.PHONY: eco-views

# OWN CHECKS ON THE ECO LAYOUT
# The copy's own checks, on the ECO stage's netlist, chain table, DEF,
# parasitics and views. Equivalence reads a copy of the netlist in which
# each fix register takes the name of the RTL register that it implements,
# from the map that the ECO stage writes; ECO_MAP can name another map.
ECO_MAP              ?= $(ECO_LAYOUT)/register_map.tsv
ECO_EQUIVALENCE      := $(abspath $(ECO_DIR))/equivalence
ECO_NAMED_NETLIST    := $(ECO_EQUIVALENCE)/$(TOP)_named.v

eco-named-netlist: eco-map
	@mkdir -p $(ECO_EQUIVALENCE)
	python3 scripts/eco_named_netlist.py --netlist $(ECO_LAYOUT)/$(TOP).v --map $(ECO_MAP) --out $(ECO_NAMED_NETLIST) \
		--latch-as-buffer 'DLLx1_ASAP7_75t_*'

# Two proofs chain the layout to the patched RTL: the copy's resynthesis
# against its RTL, then the ECO netlist against that resynthesis with every
# register paired by name.
ECO_SYNTH_NETLIST := $(abspath $(ECO_DIR))/build/synth/$(TOP).v

eco-equivalence: eco-synth eco-named-netlist
	@status=0; \
	$(ECO_MAKE) equivalence || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-paired || status=1; \
	exit $$status

eco-equivalence-paired:
	$(call equivalence_paired,$(ECO_EQUIVALENCE),$(ECO_SYNTH_NETLIST),$(ECO_NAMED_NETLIST))

ECO_OWN_CHECKS := check-skew check-vt check-scan check-fourstate check-scan-mode check-survivors \
	check-comparators check-views
ECO_CHECK_VARS  = CHECKS_DIR=$(abspath $(ECO_DIR))/checks CHECKS_SCAN_NETLISTS=$(ECO_LAYOUT)/$(TOP).v \
	CHECKS_CHAINS=$(ECO_LAYOUT)/scan_chains.tsv CHECKS_DEF=$(ECO_LAYOUT)/$(TOP).def \
	CHECKS_SPEF=$(ECO_LAYOUT)/$(TOP).spef CHECKS_VT_LAYOUT=$(ECO_LAYOUT)/$(TOP).def CHECKS_VIEWS=$(ECO_VIEWS_DIR)

# The layout and views are built here only where they are missing, so that
# a sign-off run and these checks see the same ones.
eco-own-checks: eco-synth eco-named-netlist | $(ECO_LAYOUT)/$(TOP).def $(ECO_VIEWS_DIR)/$(TOP).lef
	@passed=0; failed=0; for check in $(ECO_OWN_CHECKS); do \
		echo "== $$check"; \
		if $(ECO_MAKE) $$check $(ECO_CHECK_VARS); then \
			passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "== equivalence"; \
	if $(MAKE) --no-print-directory eco-equivalence; then \
		passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: eco-named-netlist eco-equivalence eco-equivalence-paired eco-own-checks

# Windows that sign-off's DRC drew in the runs named, mapped onto the
# floorplan by region class (run folders under build/signoff)
DRC_RUNS      ?= full
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

drc-coverage:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/flow/final/$(TOP).def $(BUILD)/signoff/drc_windows \
		$(addprefix $(BUILD)/signoff/,$(DRC_RUNS))

# The test command: function checks, the model's self-checks, and for each
# grade its bench at its own clock, the layout through placement with its
# checks, equivalence of the placed netlist and the early sign-off run, and
# the ECO patch applied to a copy with the patched model's self-checks and
# the patched RTL's design and bench checks
ci: model function
	@for grade in $(GRADES); do \
		echo "== ci, grade $$grade"; \
		$(MAKE) --no-print-directory GRADE=$$grade ci-grade || exit 1; \
	done

CI_BENCH_CHECKS := design,bench

ci-grade: place check-floorplan equivalence-placed early eco-ci
	$(if $(filter-out 1g0,$(GRADE)),$(SIGNOFF) --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/bench -j $(SIGNOFF_CORES))

.PHONY: help model cases function early signoff signoff-grade base-signoff base-signoff-grade handoff drc-coverage ci ci-grade
