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
include tb/checks.mk
include flow/rehearsal.mk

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
	@echo "make windows | windows-checkers | sim-checkers | checker-faults | windows-faults | report-count | picture | rehearsal | spare-list | drc-coverage | report-growth | check-handoff-sdc"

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


# The whole sign-off of a grade: every stage rebuilt where its inputs
# changed, through the GDS and the hand-off views, then every check of the
# sign-off command in both modes at both corners, the project's own checks
# and the bench with its bound checkers. All run before the verdict, and any
# failing fails the target.
# A release passes SIGNOFF_FLAGS=--release.
signoff-grade: final views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory sim-checkers checker-faults || status=1; \
	exit $$status

# EVERY GRADE
# make signoff and make handoff take every grade in turn, each in a make of
# its own. GRADE on the command line takes that grade alone.
ALL_GRADES := $(if $(filter command line,$(origin GRADE)),$(GRADE),$(GRADES))

signoff handoff:
	@status=0; for grade in $(ALL_GRADES); do \
		echo "== $@, grade $$grade"; \
		$(MAKE) --no-print-directory GRADE=$$grade $@-grade || status=1; \
	done; exit $$status

# ITERATION COUNT PATHS
# Worst setup and hold slack into the count's registers, in the flow's timer
# at SS and FF on the routed layout, for the run records
report-count:
	$(call checks_layout_session,scripts/count_timing.tcl,$(FUNC_SDC),count)
	@grep -h '^COUNT' $(CHECKS_DIR)/count_ss.log $(CHECKS_DIR)/count_ff.log

.PHONY: report-count

# EQUIVALENCE THROUGH A REGISTER MAP
# For a metal-only fix. MAPPED_NETLIST is the fixed layout's netlist and
# MAPPED_MAP pairs each fix register's instance with the RTL register that
# it implements. A copy in which each takes that name, with the lock-up
# latches read as buffers, is proved against MAPPED_REFERENCE, a synthesis
# of the fixed RTL, with registers paired by name.
MAPPED_NETLIST   ?=
MAPPED_MAP       ?=
MAPPED_REFERENCE ?= $(abspath $(BUILD))/synth/$(TOP).v
MAPPED_DIR       ?= $(abspath $(BUILD))/equivalence_mapped

equivalence-mapped:
	@test -n "$(MAPPED_NETLIST)" && test -n "$(MAPPED_MAP)" \
		|| { echo "FAIL  equivalence-mapped: MAPPED_NETLIST and MAPPED_MAP must be given"; exit 1; }
	@mkdir -p $(MAPPED_DIR)
	python3 scripts/eco_named_netlist.py --netlist $(MAPPED_NETLIST) --map $(MAPPED_MAP) \
		--out $(MAPPED_DIR)/$(TOP)_named.v --latch-as-buffer 'DLLx1_ASAP7_75t_*'
	$(call equivalence_paired,$(MAPPED_DIR),$(MAPPED_REFERENCE),$(MAPPED_DIR)/$(TOP)_named.v)

.PHONY: equivalence-mapped

# Windows that sign-off's DRC drew in the runs named, mapped onto the
# floorplan by region class (run folders under build/signoff)
DRC_RUNS      ?= full
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

drc-coverage:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/flow/final/$(TOP).def $(BUILD)/signoff/drc_windows \
		$(addprefix $(BUILD)/signoff/,$(DRC_RUNS))

# The test command: function checks, the model's self-checks, and for each
# grade its bench at its own clock, the layout through placement with its
# checks, equivalence of the placed netlist and the early sign-off run, the
# bench with its bound checkers and their broken copies, the order case at
# every WINDOWS value, and the broken copies that run at three windows
ci: model function windows-checkers windows-faults check-powerup check-scan-mode
	@for grade in $(GRADES); do \
		echo "== ci, grade $$grade"; \
		$(MAKE) --no-print-directory GRADE=$$grade ci-grade || exit 1; \
	done

CI_BENCH_CHECKS := design,bench

ci-grade: place check-floorplan equivalence-placed early sim-checkers checker-faults
	$(if $(filter-out 1g0,$(GRADE)),$(SIGNOFF) --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/bench -j $(SIGNOFF_CORES))

.PHONY: help model cases function early signoff signoff-grade handoff drc-coverage ci ci-grade
