# Floorplan, power grid, scan and placement stages

# LAYOUT FLOW
# The stock flow runs through its own Makefile with the settings in
# flow/config.mk. Its stages are started with its do- targets, so that only
# the content stamps below decide what runs again.
FLOW_BUILD    ?= $(abspath $(BUILD))/flow
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/$(TOP)/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/$(TOP)/base
FLOW_NETLIST  ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC      ?= constraints/flow.sdc
FLOW_THREADS  ?= 8
FLOW_HOME     ?= /opt/orfs/flow
FLOW_VIEWER   ?= openroad
FLOW_PYTHON   ?= python3

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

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
$(FLOW_BUILD)/floorplan.sha: $(FLOW_NETLIST) $(FLOW_SDC) constraints/ports.tcl flow/config.mk \
		flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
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
		flow/scan_enable.tcl flow/report_place.tcl flow/place_image.tcl
	$(content_stamp)

$(FLOW_RESULTS)/3_place.def: $(FLOW_BUILD)/place.sha | $(FLOW_RESULTS)/2_floorplan.def
	$(check_pnr_exe)
	$(FLOW_MAKE) do-place > $(FLOW_BUILD)/place.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/place.log; exit 1; }
	@grep -E '^(Pins|Scan stitch|Scan enable)' $(FLOW_BUILD)/place.log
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

# FLOORPLAN CHECK
check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(FLOW_PYTHON) scripts/check_floorplan.py --def $< --netlist $(FLOW_RESULTS)/1_2_yosys.v \
		--config flow/config.mk --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
		--chains $(FLOW_RESULTS)/scan_chains.tsv

.PHONY: floorplan place check-floorplan
