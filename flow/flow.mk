# Layout stages from the floorplan to the final database and GDS

# LAYOUT FLOW
# The stock flow runs through its own Makefile with the settings in
# flow/config.mk. Its stages are started with its do- targets, so that only
# the content stamps below decide what runs again.
FLOW_BUILD    ?= $(abspath $(BUILD))/flow
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/$(TOP)/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/$(TOP)/base
FLOW_NETLIST  ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC      ?= constraints/flow.sdc
FLOW_CONFIG   ?= flow/config.mk
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
FLOW_THREADS  ?= 8
FLOW_HOME     ?= /opt/orfs/flow
FLOW_VIEWER   ?= openroad
FLOW_PYTHON   ?= python3

# Options of the tree builder beyond the stock ones are the router's own, so
# they come from the tools include, beside the router's name. Empty, the
# stock options stand.
FLOW_CTS_ARGS ?=

# The platform bars every cell of fractional drive (*xp*), the hold buffers
# HB1xp67 to HB4xp67 among them. Those give twice the delay per area of a
# BUFx2, so they are freed for hold repair, and the bar stays on the other
# families. The platform sets the list, so it goes on make's command line.
FLOW_DONT_USE ?= *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_BUILD) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	$(if $(strip $(FLOW_CTS_ARGS)),CTS_ARGS='$(strip $(FLOW_CTS_ARGS))')

# One DEF beside each stage's database
define write_defs
	@for stage in $(1); do \
		ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def \
		$(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl >> $(FLOW_BUILD)/defs.log 2>&1 \
		|| { echo "no DEF for $$stage"; exit 1; }; \
	done
endef

define check_pnr_exe
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set; tools/tools.mk names the router"; exit 1; }
endef

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan
PLACE_STAGES     := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# FLOORPLAN
$(FLOW_BUILD)/dont_use.list: FORCE
	@mkdir -p $(@D)
	@echo '$(FLOW_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan.sha: $(FLOW_NETLIST) $(FLOW_SDC) constraints/ports.tcl flow/config.mk $(FLOW_CONFIG) \
		$(FLOW_BUILD)/dont_use.list flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
	$(content_stamp)

# The flow reads a copy of the SDC in its results folder, and the SDC sources
# ports.tcl from its own folder, so a copy of that goes there too.
$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_BUILD)/floorplan.sha
	$(check_pnr_exe)
	@rm -f $(FLOW_BUILD)/defs.log
	@mkdir -p $(FLOW_RESULTS)
	cp constraints/ports.tcl $(FLOW_RESULTS)/ports.tcl
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan > $(FLOW_BUILD)/floorplan.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/floorplan.log; exit 1; }
	@grep -E '^(Outline|Macro |Scan swap|\[WARNING FLW)' $(FLOW_BUILD)/floorplan.log
	$(call write_defs,$(FLOORPLAN_STAGES))

floorplan: $(FLOW_RESULTS)/2_floorplan.def

# PLACEMENT
$(FLOW_BUILD)/place.sha: $(FLOW_BUILD)/floorplan.sha flow/pins.tcl flow/scan_stitch.tcl \
		flow/scan_enable.tcl flow/report_place.tcl flow/place_image.tcl \
		flow/post_global_place.tcl flow/port_registers.tcl flow/spares.tcl
	$(content_stamp)

$(FLOW_RESULTS)/3_place.def: $(FLOW_BUILD)/place.sha | $(FLOW_RESULTS)/2_floorplan.def
	$(check_pnr_exe)
	$(FLOW_MAKE) do-place > $(FLOW_BUILD)/place.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/place.log; exit 1; }
	@grep -E '^(Pins|Scan stitch|Scan enable|Port registers|Spares: [0-9])' $(FLOW_BUILD)/place.log
	$(call write_defs,$(PLACE_STAGES))
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_place.tcl) > $(FLOW_BUILD)/report.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/report.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_image.tcl) \
		OPENROAD_EXE=$$(command -v $(FLOW_VIEWER)) PLACE_IMAGE=$(FLOW_BUILD)/place.png \
		> $(FLOW_BUILD)/image.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/image.log; exit 1; }
	@test -s $(FLOW_BUILD)/place.png || { echo "no layout picture"; exit 1; }

place: $(FLOW_RESULTS)/3_place.def
	@cat $(FLOW_REPORTS)/3_place_timing.txt
	@echo "layout picture: $(FLOW_BUILD)/place.png"

# STAGE REPORTS
# Each mode's constraints on the stage's database, at both corners: setup,
# hold, clock arrivals and skew, cells and utilization. The second argument
# names the wires: placement, global_routing or extraction.
REPORT_MODES := func shift

define report_stage
	@for mode in $(REPORT_MODES); do \
		$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(1)_$$mode \
			REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_SDC=$$(test $$mode = shift && echo $(abspath $(SHIFT_SDC)) || echo $(abspath $(FUNC_SDC))) \
			REPORT_RELEASE="$$(test $$mode = shift && echo scan_en)" REPORT_PARASITICS=$(2) \
			REPORT_FILE=$(FLOW_REPORTS)/$(1)_$$mode.txt > $(FLOW_BUILD)/report_$(1)_$$mode.log 2>&1 \
			|| { tail -n 30 $(FLOW_BUILD)/report_$(1)_$$mode.log; exit 1; }; \
	done
	@cat $(foreach mode,$(REPORT_MODES),$(FLOW_REPORTS)/$(1)_$(mode).txt) > $@
endef

# SETTINGS BY VALUE
# A make variable that changes a stage's result goes into a file that is
# rewritten only when its value changes, so that the stamps see it.
$(FLOW_BUILD)/cts_args.txt: flow-settings
	@mkdir -p $(@D)
	@echo '$(strip $(FLOW_CTS_ARGS))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CLOCK TREE
# The tree, the macro and divider clocks, the constraints read again and the
# timing repair at both corners, on placement wires.
$(FLOW_BUILD)/cts.sha: $(FLOW_BUILD)/place.sha $(FLOW_BUILD)/cts_args.txt flow/cts.tcl flow/post_cts.tcl
	$(content_stamp)

$(FLOW_RESULTS)/4_cts.def: $(FLOW_BUILD)/cts.sha | $(FLOW_RESULTS)/3_place.def
	$(check_pnr_exe)
	$(FLOW_MAKE) do-cts > $(FLOW_BUILD)/cts.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/cts.log; exit 1; }
	@grep -E '^(Clock roots|Macro clocks|Divided clocks|Spares)|CTS-0901' $(FLOW_BUILD)/cts.log
	$(call write_defs,4_cts)

$(FLOW_REPORTS)/4_cts_timing.txt: $(FLOW_RESULTS)/4_cts.def flow/report_stage.tcl
	$(call report_stage,4_cts,placement)

cts: $(FLOW_REPORTS)/4_cts_timing.txt
	@cat $<

# GLOBAL ROUTE
# Repair on global-route wires, then antenna repair. The stage fails on any
# overflow left in the last congestion report, so that detailed routing
# starts only from a clean global route.
$(FLOW_BUILD)/grt.sha: $(FLOW_BUILD)/cts.sha flow/route.tcl flow/hold_targets.tcl
	$(content_stamp)

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_BUILD)/grt.sha | $(FLOW_RESULTS)/4_cts.def
	$(check_pnr_exe)
	$(FLOW_MAKE) do-5_1_grt > $(FLOW_BUILD)/grt.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/grt.log; exit 1; }
	@awk '/Final congestion report/ {found = 1} found && /^Total/ {last = $$NF; found = 0} \
		END {print "global route overflow: " last; exit (last != "0")}' $(FLOW_BUILD)/grt.log
	@grep -E 'GRT-9011|GRT-0018|Found [0-9]+ antenna|^Hold targets' $(FLOW_BUILD)/grt.log | tail -n 4
	$(call write_defs,5_1_grt)

$(FLOW_REPORTS)/5_1_grt_timing.txt: $(FLOW_RESULTS)/5_1_grt.def flow/report_stage.tcl
	$(call report_stage,5_1_grt,global_routing)

grt: $(FLOW_REPORTS)/5_1_grt_timing.txt
	@cat $<

# DETAILED ROUTE
# Detailed routing with antenna repair, then filler cells in every gap. The
# stage fails on any violation left in the router's report.
$(FLOW_BUILD)/route.sha: $(FLOW_BUILD)/grt.sha
	$(content_stamp)

$(FLOW_RESULTS)/5_route.def: $(FLOW_BUILD)/route.sha | $(FLOW_RESULTS)/5_1_grt.def
	$(check_pnr_exe)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_BUILD)/route.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/route.log; exit 1; }
	@grep -E 'DRT-0199|Found [0-9]+ (net )?violations|antenna' $(FLOW_BUILD)/route.log | tail -n 4
	@test -f $(FLOW_REPORTS)/5_route_drc.rpt || { echo "no detailed route report"; exit 1; }
	@count=$$(grep -c '^violation type' $(FLOW_REPORTS)/5_route_drc.rpt || true); \
		echo "detailed route violations: $$count"; test "$$count" = 0
	$(call write_defs,5_2_route 5_route)

$(FLOW_REPORTS)/5_route_timing.txt: $(FLOW_RESULTS)/5_route.def flow/report_stage.tcl
	$(call report_stage,5_route,extraction)

route: $(FLOW_REPORTS)/5_route_timing.txt
	@cat $<

# HOLD ECO
# Hold repair on the routed database with extracted wires, new and resized
# cells legalized among locked ones, their nets routed again, and fill. The
# router's database stays as 5_3_fillcell and the ECO's becomes 5_route,
# which the final stage reads. The stage fails on any violation left in the
# router's report.
$(FLOW_BUILD)/eco.sha: $(FLOW_BUILD)/route.sha flow/eco_hold.tcl $(SHIFT_SDC)
	$(content_stamp)

$(FLOW_RESULTS)/5_4_eco.def: $(FLOW_BUILD)/eco.sha | $(FLOW_RESULTS)/5_route.def
	$(check_pnr_exe)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SHIFT_SDC=$(abspath $(SHIFT_SDC)) > $(FLOW_BUILD)/eco.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/eco.log; exit 1; }
	@grep -E '^(ECO|worst slack|Hold targets)|Found [0-9]+ (net )?violations' $(FLOW_BUILD)/eco.log
	@test -f $(FLOW_REPORTS)/5_4_eco_drc.rpt || { echo "no ECO route report"; exit 1; }
	@count=$$(grep -c '^violation type' $(FLOW_REPORTS)/5_4_eco_drc.rpt || true); \
		echo "ECO route violations: $$count"; test "$$count" = 0
	$(call write_defs,5_route)
	cp $(FLOW_RESULTS)/5_route.def $@

eco: $(FLOW_RESULTS)/5_4_eco.def

.PHONY: eco

# FINAL
# The stock final step writes the database, DEF and netlist, and the GDS
# merge streams the cells' layouts in with the platform's layer map. The
# fakeram macros have no layout and stay empty cells.
FINAL_DIR := $(FLOW_BUILD)/final

$(FLOW_BUILD)/final.sha: $(FLOW_BUILD)/eco.sha flow/final_names.tcl flow/route_image.tcl
	$(content_stamp)

$(FINAL_DIR)/$(TOP).def: $(FLOW_BUILD)/final.sha | $(FLOW_RESULTS)/5_4_eco.def
	$(check_pnr_exe)
	$(FLOW_MAKE) do-finish > $(FLOW_BUILD)/final.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/final.log; exit 1; }
	@grep -E '^Unique names' $(FLOW_BUILD)/final.log
	$(FLOW_MAKE) do-gds > $(FLOW_BUILD)/gds.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/gds.log; exit 1; }
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	cp $(FLOW_RESULTS)/6_final.def $@
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/route_image.tcl) \
		OPENROAD_EXE=$$(command -v $(FLOW_VIEWER)) ROUTE_DEF=$@ ROUTE_IMAGE=$(FLOW_BUILD)/final.png \
		> $(FLOW_BUILD)/final_image.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/final_image.log; exit 1; }
	@test -s $(FLOW_BUILD)/final.png || { echo "no routed picture"; exit 1; }

$(FLOW_REPORTS)/6_final_timing.txt: $(FINAL_DIR)/$(TOP).def flow/report_stage.tcl
	$(call report_stage,6_final,extraction)

final: $(FLOW_REPORTS)/6_final_timing.txt
	@cat $<
	@echo "routed picture: $(FLOW_BUILD)/final.png"

# FLOORPLAN CHECK
check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(FLOW_PYTHON) scripts/check_floorplan.py --def $< --netlist $(FLOW_RESULTS)/1_2_yosys.v \
		--config flow/config.mk --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
		--chains $(FLOW_RESULTS)/scan_chains.tsv

.PHONY: floorplan place cts grt route final check-floorplan flow-settings

# HAND-OFF VIEWS
# LEF abstract, Liberty at SS and FF, SPEF at each corner, and both modes'
# constraints. Each corner is written in a session of its own.
VIEWS_DIR := $(FLOW_BUILD)/views

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).def flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) constraints/ports.tcl
	$(check_pnr_exe)
	@rm -rf $(VIEWS_DIR)
	@for corner in fast slow; do \
		$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
			VIEWS_SDC=$(abspath $(FUNC_SDC)) > $(FLOW_BUILD)/views_$$corner.log 2>&1 \
			|| { tail -n 30 $(FLOW_BUILD)/views_$$corner.log; exit 1; }; \
		grep -E '^Views' $(FLOW_BUILD)/views_$$corner.log; \
	done
	cp $(FUNC_SDC) $(SHIFT_SDC) constraints/ports.tcl $(VIEWS_DIR)/
	cp $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).gds $(VIEWS_DIR)/
	@test -s $@ || { echo "no LEF abstract"; exit 1; }

views: $(VIEWS_DIR)/$(TOP).lef

.PHONY: views

# README PICTURE
# The layout of the trunk, small enough for the repository
DOC_IMAGE_WIDTH ?= 1200
DOC_IMAGE       ?= doc/layout$(if $(filter-out 1g0,$(GRADE)),_$(GRADE)).jpg

picture: $(FINAL_DIR)/$(TOP).def flow/doc_image.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/doc_image.tcl) \
		OPENROAD_EXE=$$(command -v $(FLOW_VIEWER)) DOC_IMAGE_DEF=$(FINAL_DIR)/$(TOP).def \
		DOC_IMAGE=$(abspath $(DOC_IMAGE)) DOC_IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) > $(FLOW_BUILD)/doc_image.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/doc_image.log; exit 1; }
	@test -s $(DOC_IMAGE) || { echo "no picture"; exit 1; }
	@ls -l $(DOC_IMAGE)

.PHONY: picture

# HAND-OFF FOLDER
# Everything chip integration takes, in one folder with a list of its files,
# their hashes, the release and the commit that made them. Where a whole
# sign-off run has left its report, each mode's SDC must be the one that the
# run read. Earlier releases are handed off from their own commits.
HANDOFF_RELEASE ?= 1.7
HANDOFF_DIR     := $(abspath $(BUILD))/handoff
HANDOFF_RESULTS := $(FLOW_RESULTS)
HANDOFF_VIEWS   := $(VIEWS_DIR)
HANDOFF_SIGNOFF ?= $(abspath $(BUILD))/signoff/full
HANDOFF_DEF     ?= $(FINAL_DIR)/$(TOP).def
HANDOFF_REPORT  ?= $(HANDOFF_SIGNOFF)/report.json

# SPARE LIST
# Every spare with its master, place and island, and each island's nearest
# clock leaf of every gated branch and of the ungated trees, read from the
# routed DEF. $(1) DEF, $(2) folder.
define spare_list
	@mkdir -p $(2)
	SPARE_LIST_LEFS="$(CHECKS_LEFS)" SPARE_LIST_DEF=$(abspath $(1)) SPARE_LIST_OUT=$(abspath $(2)) \
		$(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/spare_list.tcl > $(2)/spare_list.log 2>&1 \
		|| { tail -n 20 $(2)/spare_list.log; exit 1; }
	@grep -E '^(SPARES|FAIL)' $(2)/spare_list.log
	@rm -f $(2)/spare_list.log
endef

spare-list: $(FINAL_DIR)/$(TOP).def scripts/spare_list.tcl
	$(call spare_list,$(FINAL_DIR)/$(TOP).def,$(abspath $(BUILD))/spares)

.PHONY: spare-list

# STANDALONE SDC
# The chip cannot read the sign-off tool's SDC helper, so each mode also gets
# a standalone SDC at each corner, written from a session on the layout that
# HANDOFF_DEF and HANDOFF_SPEF_SS or _FF name. The session loads it as the
# checks do.
# The parasitics must be the ones that sign-off extracted. With the flow's
# 6_final.spef the arrivals move by enough for the helper to choose another
# register. Where the sign-off run recorded its constraints, each pin must
# equal the one that it used.
HANDOFF_SPEF_SS  ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
HANDOFF_SPEF_FF  ?= $(HANDOFF_SIGNOFF)/parasitics/FF.spef
HANDOFF_SDC_WORK := $(abspath $(BUILD))/handoff_sdc
HANDOFF_OPENROAD ?= openroad
HANDOFF_THREADS  ?= 4

handoff-grade: $(HANDOFF_VIEWS)/$(TOP).lef
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_SDC_WORK)
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_DIR)/$(TOP).odb
	cp $(HANDOFF_RESULTS)/scan_chains.tsv $(HANDOFF_DIR)/$(TOP)_scan_chains.tsv
	cp $(HANDOFF_DEF) $(HANDOFF_VIEWS)/* $(HANDOFF_DIR)/
	$(call spare_list,$(HANDOFF_DEF),$(HANDOFF_DIR))
	@for mode in func shift; do for corner in ss ff; do \
		libs="$(call checks_libs,SS)"; spef=$(abspath $(HANDOFF_SPEF_SS)); view=slow; \
		if [ $$corner = ff ]; then libs="$(call checks_libs,FF)"; spef=$(abspath $(HANDOFF_SPEF_FF)); view=fast; fi; \
		log=$(HANDOFF_SDC_WORK)/$${mode}_$$view.log; \
		sdc=$(abspath $(FUNC_SDC)); if [ $$mode = shift ]; then sdc=$(abspath $(SHIFT_SDC)); fi; \
		LAYOUT_THREADS=$(HANDOFF_THREADS) LAYOUT_CORNER=$$corner LAYOUT_LIBS="$$libs" \
		LAYOUT_LEFS="$(CHECKS_LEFS)" LAYOUT_DEF=$(abspath $(HANDOFF_DEF)) LAYOUT_SPEF=$$spef \
		LAYOUT_SDC=$$sdc LAYOUT_WORK=$(HANDOFF_SDC_WORK) \
		HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(TOP)_$${mode}_$$view.sdc \
		HANDOFF_SIGNOFF_SDC=$(HANDOFF_SIGNOFF)/timing/$$mode/$$(echo $$corner | tr a-z A-Z)/effective.sdc \
		$(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_sdc.tcl > $$log 2>&1 \
		|| { tail -n 20 $$log; exit 1; }; \
		grep -E '^(HANDOFF|PASS|FAIL)' $$log; \
	done; done
	@HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_GRADE=$(GRADE) HANDOFF_FUNC_SDC=$(FUNC_SDC) $(FLOW_PYTHON) scripts/handoff_list.py $(HANDOFF_DIR) $(HANDOFF_REPORT) \
		> $(HANDOFF_DIR)/MANIFEST.txt; \
		status=$$?; cat $(HANDOFF_DIR)/MANIFEST.txt; exit $$status

.PHONY: handoff-grade

# HOLD NEED BY ENDPOINT CLASS
# The flow's timer against sign-off's, endpoint by endpoint, on the grade's
# routed layout: the router's own session with the flow's parasitics and
# constraints (and each mode's), and one session a mode and corner on
# sign-off's extraction. MARGIN_SIGNOFF names a whole sign-off run of this
# layout. The class table sets the hold targets (flow/hold_targets.tcl).
MARGIN_DIR     := $(abspath $(BUILD))/margin
MARGIN_SIGNOFF ?= $(abspath $(BUILD))/signoff/full
MARGIN_THREADS ?= 4

# The layout is read as it stands, so the target rebuilds no stage.
margin:
	@mkdir -p $(MARGIN_DIR)
	@test -f $(FINAL_DIR)/$(TOP).def || { echo "no routed layout in $(FINAL_DIR)"; exit 1; }
	@test -f $(MARGIN_SIGNOFF)/parasitics/SS.spef || { echo "no sign-off extraction in $(MARGIN_SIGNOFF)"; exit 1; }
	$(FLOW_PYTHON) scripts/margin_relations.py $(addprefix --lef ,$(CHECKS_LEFS)) --def $(FINAL_DIR)/$(TOP).def \
		--out $(MARGIN_DIR)/relations.tsv
	@status=0; for view in flow:$(FLOW_SDC) timer_func:$(FUNC_SDC) timer_shift:$(SHIFT_SDC); do \
		name=$${view%%:*}; sdc=$${view#*:}; mkdir -p $(MARGIN_DIR)/$$name; \
		HOLD_STUDY_THREADS=$(MARGIN_THREADS) HOLD_STUDY_LEFS="$(CHECKS_LEFS)" \
		HOLD_STUDY_SLOW_LIBS="$(call checks_libs,SS)" HOLD_STUDY_FAST_LIBS="$(call checks_libs,FF)" \
		HOLD_STUDY_WIRE_RC=$(ASAP7_PLATFORM)/setRC.tcl HOLD_STUDY_DEF=$(FINAL_DIR)/$(TOP).def \
		HOLD_STUDY_SDC=$(abspath $$sdc) HOLD_STUDY_PARASITICS=$(FLOW_RESULTS)/6_final.spef \
		HOLD_STUDY_OUT=$(MARGIN_DIR)/$$name/ends.tsv \
		$(PNR_EXE) -threads $(MARGIN_THREADS) -no_splash -exit scripts/hold_study_session.tcl \
		> $(MARGIN_DIR)/$$name.log 2>&1 & \
	done; \
	for mode in func shift; do for corner in ss ff; do \
		sdc=$(abspath $(FUNC_SDC)); if [ $$mode = shift ]; then sdc=$(abspath $(SHIFT_SDC)); fi; \
		libs="$(call checks_libs,SS)"; spef=SS; \
		if [ $$corner = ff ]; then libs="$(call checks_libs,FF)"; spef=FF; fi; \
		name=signoff_$${mode}_$$spef; mkdir -p $(MARGIN_DIR)/$$name; \
		LAYOUT_THREADS=$(MARGIN_THREADS) LAYOUT_CORNER=$$corner LAYOUT_LIBS="$$libs" LAYOUT_LEFS="$(CHECKS_LEFS)" \
		LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def LAYOUT_SPEF=$(MARGIN_SIGNOFF)/parasitics/$$spef.spef LAYOUT_SDC=$$sdc \
		LAYOUT_WORK=$(MARGIN_DIR)/$$name VIEW_OUT=$(MARGIN_DIR)/$$name/ends.tsv \
		$(HANDOFF_OPENROAD) -threads $(MARGIN_THREADS) -no_splash -exit scripts/margin_view.tcl \
		> $(MARGIN_DIR)/$$name.log 2>&1 || status=1; \
	done; done; wait; \
	for view in flow timer_func timer_shift; do test -s $(MARGIN_DIR)/$$view/ends.tsv || { echo "no $$view view"; status=1; }; done; \
	exit $$status
	$(FLOW_PYTHON) scripts/margin_classes.py --runs $(MARGIN_DIR) --relations $(MARGIN_DIR)/relations.tsv \
		--signoff $(MARGIN_SIGNOFF)/timing --built-flow flow --new-flow flow > $(MARGIN_DIR)/classes.txt \
		|| { cat $(MARGIN_DIR)/classes.txt; exit 1; }
	@sed -n '/^HOLD MARGIN, flow constraints as built/,/^all classes/p' $(MARGIN_DIR)/classes.txt

.PHONY: margin
