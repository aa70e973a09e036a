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
	@echo "make windows | picture | drc-coverage | report-growth | check-handoff-sdc"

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


# The whole sign-off: every stage rebuilt where its inputs changed, through
# the GDS and the hand-off views, then every check of the sign-off command in
# both modes at both corners and the project's own checks. Both run before
# the verdict, and either failing fails the target. A release passes
# SIGNOFF_FLAGS=--release.
signoff: final views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Windows that sign-off's DRC drew in the runs named, mapped onto the
# floorplan by region class (run folders under build/signoff)
DRC_RUNS      ?= full
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

drc-coverage:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/flow/final/$(TOP).def $(BUILD)/signoff/drc_windows \
		$(addprefix $(BUILD)/signoff/,$(DRC_RUNS))

# The test command: function checks, the model's self-checks, the layout
# through placement with its checks, and equivalence of the placed netlist
ci: model function place check-floorplan equivalence-placed early

.PHONY: help model cases function early signoff drc-coverage ci
