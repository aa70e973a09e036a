# Tool commands and the synthesis and equivalence stages

# TOOLS
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
STA     ?= sta
PYTHON  ?= python3

# The layout stages run the stock flow with the router as its OpenROAD.
PNR_EXE ?= $(LAYPNR)

# LIBRARIES
# Slow corner. LVT comes first and gives the flops, SLVT is offered for logic,
# and the macro's view comes last because the first file sets the units.
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(ASAP7_NLDM)/fakeram_256x64.lib
SYNTH_LIBS := \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(MACRO_LIBS)

# A list file is rewritten only when its words change, so that adding or
# removing a file reaches the content stamps that read the list.
define write_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := $(FLOW_SDC)
RTL_FILES     := $(sort $(wildcard rtl/*.sv))

$(SYNTH_DIR)/rtl.list: FORCE
	$(call write_list,$(RTL_FILES))

$(SYNTH_DIR)/libs.list: FORCE
	$(call write_list,$(SYNTH_LIBS))

$(SYNTH_DIR)/rtl.sha: $(SYNTH_DIR)/rtl.list $(RTL_FILES)
	$(content_stamp)

# WINDOWS=N sets the top's WINDOWS in synthesis, as an option ahead of the
# sources that tools/synth.tcl reads. Give it a BUILD of its own (make synth
# WINDOWS=1 BUILD=...), since the layout stages read the netlist in BUILD.
# Unset, the RTL's default stands and the stamps are as before.
WINDOWS ?=

$(SYNTH_DIR)/windows.list: FORCE
	$(call write_list,WINDOWS=$(WINDOWS))

$(SYNTH_DIR)/inputs.sha: $(SYNTH_DIR)/rtl.sha $(SYNTH_DIR)/libs.list $(SYNTH_SDC) \
		constraints/ports.tcl tools/synth.tcl $(if $(WINDOWS),$(SYNTH_DIR)/windows.list)
	$(content_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_LIBS='$(SYNTH_LIBS)' $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) \
		$(if $(WINDOWS),-parameter WINDOWS=$(WINDOWS)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/cells_by_unit.py $(addprefix --lib ,$(SYNTH_LIBS)) \
		$@ > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt $(SYNTH_DIR)/area.txt

synth: $(SYNTH_NETLIST)

# Each mode's constraints in OpenSTA on the netlist. Shift holds scan_en at 1,
# through which OpenSTA passes no edge of a clock gate, so it is judged with
# scan_en free as well.
SDC_MODES := func shift flow

sdc: $(foreach mode,$(SDC_MODES),$(SYNTH_DIR)/sdc_$(mode).log)

$(SYNTH_DIR)/sdc_func.log: $(FUNC_SDC)
$(SYNTH_DIR)/sdc_shift.log: $(SHIFT_SDC)
$(SYNTH_DIR)/sdc_flow.log: $(FLOW_SDC)

$(SYNTH_DIR)/sdc_%.log: constraints/ports.tcl $(SYNTH_NETLIST) scripts/check_sdc.tcl
	SDC_CHECK_SDC=$(filter %.sdc,$^) SDC_CHECK_NETLIST=$(SYNTH_NETLIST) SDC_CHECK_LIBS='$(SYNTH_LIBS)' \
	SDC_CHECK_RELEASE='$(if $(filter shift,$*),scan_en)' \
	$(STA) -no_splash -exit scripts/check_sdc.tcl > $@.new 2>&1 \
		|| { grep -v '^Warning 1212' $@.new | tail -n 40; exit 1; }
	@mv $@.new $@
	@grep -E '^(clock |check_setup|worst|SDC CHECK)' $@

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level down. The scan outputs go
# from the reference and from a copy of the netlist, and scan_en is held at 0.
# golden_x is free, so an unknown in the reference is never taken as any
# value. An undriven net in the reference fails the job before the proof,
# because the netlist could tie it either way. A laid-out netlist names its
# physical-only cells (taps) in EQCHECK_IGNORED.
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_STAGES  ?= $(SYNTH_DIR)/stages
EQCHECK_LIBS    ?= $(SYNTH_LIBS)
EQCHECK_CLOCKS  ?= clk_dec clk_scan
EQCHECK_IGNORED ?=
EQCHECK_THREADS ?= 8
EQCHECK_DIR     := $(BUILD)/eqcheck

comma := ,
quoted = $(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))

define EQCHECK_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(call quoted,$(EQCHECK_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quoted,$(EQCHECK_CLOCKS))]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']$(if $(EQCHECK_IGNORED),
ignored_cells: [$(call quoted,$(EQCHECK_IGNORED))])
threads: $(EQCHECK_THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

$(EQCHECK_DIR)/in/ref.v: $(SYNTH_DIR)/rtl.sha $(SYNTH_DIR)/libs.list
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
		|| { tail -n 30 $(@D)/ref.log; exit 1; }

.SECONDEXPANSION:
eqcheck: $(EQCHECK_DIR)/in/ref.v $$(EQCHECK_NETLIST)
	@test -f $(EQCHECK_DIR)/in/ref.findings || { echo "no reference findings: equivalence not run"; exit 1; }
	@if grep -E '^undriven ' $(EQCHECK_DIR)/in/ref.findings; then \
		echo "undriven nets in the reference: equivalence not run"; exit 1; fi
	$(file >$(EQCHECK_DIR)/job.yaml,$(EQCHECK_JOB))
	@rm -rf $(EQCHECK_DIR)/in/stages $(EQCHECK_DIR)/in/net.v
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages
	$(PYTHON) tools/drop_outputs.py --top $(TOP) --drop scan_out $(EQCHECK_NETLIST) \
		$(EQCHECK_DIR)/in/net.v
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict|ERROR' eqcheck.out; \
		echo "eqcheck of $(EQCHECK_NETLIST): exit $$status"; exit $$status

# The placed netlist: the scan stitch adds SLVT lock-up latches, whose
# library synthesis does not read, and the taps are physical only.
eqcheck-placed equivalence-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(PLACED_NETLIST) EQCHECK_IGNORED='TAPCELL*' \
		EQCHECK_LIBS='$(SYNTH_LIBS) $(PLACED_EXTRA_LIBS)'

# The final netlist: the clock trees, repair and hold buffers and the unique
# names of the final stage come on top of the placed one.
eqcheck-final equivalence-final: $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(FINAL_DIR)/$(TOP).v \
		EQCHECK_LIBS='$(SYNTH_LIBS) $(PLACED_EXTRA_LIBS)'

# Tool-neutral names for the targets above
equivalence: eqcheck

# Settings of an equivalence run on a netlist of another folder: $(1) work
# folder, $(2) netlist. It reads the laid-out netlist's libraries.
equivalence_settings = EQCHECK_DIR=$(1) EQCHECK_NETLIST=$(2) EQCHECK_LIBS='$(SYNTH_LIBS) $(PLACED_EXTRA_LIBS)'

# NETLIST AGAINST NETLIST
# A laid-out netlist against a synthesized one, register by register with the
# names as they stand, so that a renamed register must find its partner by
# name. The candidate comes with its lock-up latches read as buffers (see
# scripts/eco_named_netlist.py). $(1) work folder, $(2) golden netlist,
# $(3) candidate netlist.
define EQCHECK_PAIRED_JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(call quoted,$(SYNTH_LIBS) $(PLACED_EXTRA_LIBS))]
registers: paired
clock: [$(call quoted,$(EQCHECK_CLOCKS))]
control_rule: off
constants: {scan_en: 0}
threads: $(EQCHECK_THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

define equivalence_paired
	$(shell mkdir -p $(1))$(file >$(1)/job.yaml,$(EQCHECK_PAIRED_JOB))
	@rm -rf $(1)/in && mkdir -p $(1)/in
	$(PYTHON) tools/drop_outputs.py --top $(TOP) --drop scan_out $(2) $(1)/in/golden.v
	$(PYTHON) tools/drop_outputs.py --top $(TOP) --drop scan_out $(3) $(1)/in/net.v
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict|ERROR|diagnosis: points' eqcheck.out; \
		echo "eqcheck of $(3) against $(2): exit $$status"; exit $$status
endef

# HAND-OFF VIEWS
# Settings of the router's timer for the session that writes the views
export VIEWS_TIMER_TCL := $(abspath tools/views_timer.tcl)
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_TIMER_TCL)

.PHONY: synth sdc eqcheck equivalence eqcheck-placed equivalence-placed eqcheck-final equivalence-final

# SIMULATION
# The testbench built by the simulator's Verilator-compatible front end; each
# run must end with BENCH PASS.
SIM_DIR   := $(BUILD)/sim
# The runs are the grade's design description's, so that a patched copy runs
# its own list. clk_dec runs at the grade's period.
SIM_TESTS ?= $(shell $(PYTHON) -c "import json; print(' '.join(entry.split()[0].split('=', 1)[1] \
	for entry in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
# The sources are the design description's, its design files and then its
# bench's, after the macro models.
SIM_FILES := $(sort $(wildcard sim/*.sv)) $(shell $(PYTHON) -c "import json; design = json.load(open('$(DESIGN_JSON)')); \
	print(' '.join(design['files'] + design['bench']['files']))")

$(SIM_DIR)/sources.sha: FORCE
	@mkdir -p $(SIM_DIR)
	@cat $(SIM_FILES) tests/cases/*.hex | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_DIR)/obj/Vscppm_slice_tb: $(SIM_DIR)/sources.sha
	$(POPPY) verilate --binary --timing -j 4 --timescale 1ns/1ps --top-module scppm_slice_tb \
		-Isim $(SIM_FILES) --Mdir $(SIM_DIR)/obj > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/obj/Vscppm_slice_tb
	@fail=0; for test in $(SIM_TESTS); do \
		$< +test=$$test +period_ns=$(CLK_DEC_NS) > $(SIM_DIR)/$$test.log 2>&1; \
		if grep -q '^BENCH PASS' $(SIM_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$test.log; then \
			echo "pass  $$test"; else echo "FAIL  $$test"; fail=1; fi; \
		grep -h '^FIGURE' $(SIM_DIR)/$$test.log || true; \
	done; exit $$fail

.PHONY: sim synth eqcheck sdc

# RUNS AT OTHER WINDOWS VALUES
# The testbench as it is, under the top tests/scppm_slice_windows.sv, which
# sets the decoder's WINDOWS from the command line and prints FIGURE
# codeword_cycles for every run. The model writes each value's cases into
# the build folder (same input streams, expected beats at that value). The
# codewords of clean, noisy and workload decode to the same bits at every
# value. The expected beats of hard and config differ, and those of reset at
# three windows, where both reset_post codewords fail their CRC. The seam
# run, which the sign-off bench does not take, holds codewords chosen at
# three windows whose output there depends on the metric carried across the
# second window seam. At one window eight iterations take about 34,400
# cycles, so the runs in WINDOWS_LONG_TESTS (the workload, the six fixed
# codewords, the hard run, whose dark part decodes six codewords at the
# limit of 8, and the seam run's 24 iterations) get a longer watchdog, and
# the workload's only allowed failure is the 18,000-cycle budget.
WINDOWS_RUNS  ?= 1 2 3
WINDOWS_TESTS ?= clean noisy reset workload hard config fixed fixed_reset seam
WINDOWS_CASES ?= clean,noisy,reset_pre,reset_post,workload,hard,dark,config,fixed,fixed_reset_pre,fixed_reset_post,seam
WINDOWS_LONG_TESTS ?= workload fixed hard seam
WINDOWS_DIR   := $(BUILD)/windows
WINDOWS_FILES  = $(SIM_FILES) tests/scppm_slice_windows.sv

windows:
	@fail=0; for windows in $(WINDOWS_RUNS); do \
		dir=$(WINDOWS_DIR)/w$$windows; mkdir -p $$dir; \
		$(PYTHON) model/make_cases.py --windows $$windows --out $$dir/cases --only $(WINDOWS_CASES) \
			> $$dir/cases.log 2>&1 || { tail -n 20 $$dir/cases.log; exit 1; }; \
		$(POPPY) verilate --binary --timing -j 4 --timescale 1ns/1ps --top-module scppm_slice_windows \
			-GWINDOWS=$$windows -Isim $(WINDOWS_FILES) --Mdir $$dir/obj > $$dir/build.log 2>&1 \
			|| { tail -n 30 $$dir/build.log; exit 1; }; \
		for test in $(WINDOWS_TESTS); do \
			log=$$dir/$$test.log; watchdog=; \
			case " $(WINDOWS_LONG_TESTS) " in *" $$test "*) watchdog=+watchdog_cycles=300000;; esac; \
			$$dir/obj/Vscppm_slice_windows +test=$$test +period_ns=$(CLK_DEC_NS) +cases=$$dir/cases \
				$$watchdog > $$log 2>&1; \
			if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
				echo "pass  WINDOWS=$$windows $$test"; \
			elif [ $$test = workload ] && grep -q "^run workload: " $$log && \
				grep -q '^BENCH FAIL: [0-9]* clk_dec cycles between out_last beats, budget' $$log; then \
				echo "pass  WINDOWS=$$windows $$test (every beat equal; over the 18,000-cycle budget)"; \
			else echo "FAIL  WINDOWS=$$windows $$test"; fail=1; fi; \
			grep -m1 -h '^FIGURE' $$log || true; \
		done; \
	done; exit $$fail

.PHONY: windows
