# Top-level build of scppm_slice
TOP        := scppm_slice
BUILD      := build
export TOP BUILD

.DEFAULT_GOAL := help

# The placed design, which the tool include reads too
PLACED_DEF      = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST  = $(FLOW_RESULTS)/3_place.v
# The scan stitch adds SLVT lock-up latches, whose library synthesis does not read.
PLACED_EXTRA_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

include flow/flow.mk
include tools/tools.mk
include tools/checks.mk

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
	@echo "make eco-source | eco-synth | eco-sim | eco-layout | eco-views | eco-function | eco-signoff | eco-own-checks | picture"

# MODEL AND CASES
model:
	python3 model/test_model.py

# The cases are committed; this remakes them from the model.
cases:
	python3 model/make_cases.py

# SIGN-OFF
SIGNOFF        := signoff run signoff/$(TOP).toml
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(SIGNOFF_CORES)

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)


# FIXED-ITERATION ECO
# The ECO's RTL, model, cases and bench stand in a patch, which is applied to
# a copy of the checkout in the build folder. The copy synthesizes and runs
# its bench with its own Makefile. The layout stage is in the flow include,
# and the ECO has a sign-off configuration of its own.
ECO_PATCH      := eco/fixed_iterations.patch
ECO_DIR        := $(BUILD)/eco
ECO_SOURCE     := $(ECO_DIR)/source
ECO_MAKE        = $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=$(abspath $(ECO_DIR))/build
ECO_SIGNOFF    := signoff run signoff/$(TOP)_eco.toml

$(ECO_DIR)/source.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort \
		| xargs cat | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	@touch $@

$(ECO_DIR)/design.json: $(ECO_SOURCE)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SOURCE) $@

eco-source: $(ECO_DIR)/design.json

eco-synth: eco-source
	$(ECO_MAKE) synth

eco-sim: eco-source
	$(ECO_MAKE) sim

eco-model: eco-source
	$(ECO_MAKE) model

# The patched bench at every WINDOWS value, with the two runs of fixed
# iterations and their cases. At one window the six codewords of fixed take
# longer than the bench's watchdog, as the workload does.
eco-windows: eco-source
	$(ECO_MAKE) windows WINDOWS_TESTS='$(WINDOWS_TESTS) fixed fixed_reset' \
		WINDOWS_CASES='$(WINDOWS_CASES),fixed,fixed_reset_pre,fixed_reset_post' \
		WINDOWS_LONG_TESTS='$(WINDOWS_LONG_TESTS) fixed'

# Sign-off of the ECO: the changed design's function checks, the ones that
# CI runs, or every check on the ECO's layout.
eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function -j $(SIGNOFF_CORES)

eco-ci: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/eco_ci -j $(SIGNOFF_CORES)

eco-signoff: eco-synth eco-layout eco-views
	@status=0; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

.PHONY: eco-source eco-synth eco-sim eco-model eco-windows eco-function eco-ci eco-signoff

# The whole sign-off of both releases: every stage of release 1.0 rebuilt
# where its inputs changed, through the GDS and the hand-off views, the
# fixed-iteration ECO on its final database, then every check of the
# sign-off command on each layout in both modes at both corners, and the
# project's own checks on each. All run before the verdict; any failing
# fails the target. A release passes SIGNOFF_FLAGS=--release.
signoff: final views eco-synth eco-layout eco-views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Windows that sign-off's DRC drew in the runs named, mapped onto the
# floorplan by region class (run folders under build/signoff)
DRC_RUNS      ?= full
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

drc-coverage:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/flow/final/$(TOP).def $(BUILD)/signoff/drc_windows \
		$(addprefix $(BUILD)/signoff/,$(DRC_RUNS))

# The test command: function checks, the model's self-checks, the layout
# through placement with its checks, equivalence of the placed netlist, and
# the ECO's lock, design and bench checks on the patched copy.
ci: model function place check-floorplan equivalence-placed early eco-ci

.PHONY: help model cases function early signoff drc-coverage ci
