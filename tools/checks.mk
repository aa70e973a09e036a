# Project checks beside sign-off: clock skew, threshold share, scan shift,
# four-state reset, power-up state, final-netlist equivalence and the
# hand-off views

# TOOLS
POPPY           ?= poppy
PYTHON          ?= python3
CHECKS_OPENROAD ?= openroad
CHECKS_YOSYS    ?= yosys
CHECKS_THREADS  ?= 4
FLOW_HOME       ?= /opt/orfs/flow

CHECKS_RUN_OPENROAD = $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) -no_splash -exit
CHECKS_RUN_POPPY    = $(POPPY) sim --threads $(CHECKS_THREADS) --timescale 1ns/1ps

# LAYOUT
# The routed layout once it exists, else the clock tree stage, else placement.
# The routed one comes with the parasitics that the final stage extracted.
CHECKS_DIR       := $(abspath $(BUILD))/checks
CHECKS_FLOW      := $(abspath $(BUILD))/flow
CHECKS_RESULTS   := $(CHECKS_FLOW)/results/asap7/$(TOP)/base
CHECKS_FINAL_DEF := $(CHECKS_FLOW)/final/$(TOP).def
CHECKS_PLACED    := $(CHECKS_RESULTS)/3_place
CHECKS_CHAINS    ?= $(CHECKS_RESULTS)/scan_chains.tsv

CHECKS_DEF  ?= $(firstword $(wildcard $(CHECKS_FINAL_DEF) $(CHECKS_RESULTS)/4_cts.def) $(CHECKS_PLACED).def)
CHECKS_SPEF ?= $(if $(filter $(CHECKS_FINAL_DEF),$(CHECKS_DEF)),$(CHECKS_RESULTS)/6_final.spef)

# LIBRARIES
# One session per corner, with the LVT and SLVT cells and the macro's only view
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_NLDM    := $(ASAP7_PLATFORM)/lib/NLDM
CHECKS_GROUPS  := SEQ INVBUF SIMPLE AO OA
CHECKS_LEFS    := $(addprefix $(ASAP7_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
checks_libs = $(foreach vt,LVT SLVT,$(foreach group,$(CHECKS_GROUPS), \
	$(wildcard $(CHECKS_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(CHECKS_NLDM)/fakeram_256x64.lib

# One OpenROAD session at each corner, and both run before the verdict.
# $(1) script, $(2) SDC, $(3) log name
define checks_layout_session
	@mkdir -p $(CHECKS_DIR)/layout
	@status=0; for corner in ss ff; do \
		libs="$(call checks_libs,SS)"; \
		if [ $$corner = ff ]; then libs="$(call checks_libs,FF)"; fi; \
		LAYOUT_THREADS=$(CHECKS_THREADS) LAYOUT_CORNER=$$corner LAYOUT_LIBS="$$libs" \
		LAYOUT_LEFS="$(CHECKS_LEFS)" LAYOUT_DEF=$(CHECKS_DEF) LAYOUT_SPEF="$(CHECKS_SPEF)" \
		LAYOUT_SDC=$(abspath $(2)) LAYOUT_WORK=$(CHECKS_DIR)/layout \
		LAYOUT_WIRE_RC=$(ASAP7_PLATFORM)/setRC.tcl LAYOUT_RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules \
		$(CHECKS_RUN_OPENROAD) $(1) > $(CHECKS_DIR)/$(3)_$$corner.log 2>&1 || status=1; \
		grep -E '^(LAYOUT|DIVIDERS|CLOCK|SCAN|PORTS|PASS|FAIL)' $(CHECKS_DIR)/$(3)_$$corner.log \
			|| tail -n 20 $(CHECKS_DIR)/$(3)_$$corner.log; \
	done; exit $$status
endef

# CLOCK SKEW
check-skew:
	$(call checks_layout_session,scripts/clock_skew.tcl,$(FUNC_SDC),skew)

# SCAN MODE FIGURES
# Sign-off times the scan mode with scan_en free, so this only reports the
# enable's arrival and the shift and capture slack apart, for the records.
report-scan-timing:
	$(call checks_layout_session,scripts/scan_timing.tcl,$(SHIFT_SDC),scan_timing)

# PORT FIGURES
# Worst slack of each interface in both modes at both corners, for the
# integration notes
report-ports:
	$(call checks_layout_session,scripts/port_timing.tcl,$(FUNC_SDC),ports_func)
	$(call checks_layout_session,scripts/port_timing.tcl,$(SHIFT_SDC),ports_shift)

# STANDALONE SDC
# Each mode's sign-off SDC and the hand-off folder's standalone SDC of that
# mode and corner, each in a session of its own, on the parasitics that
# sign-off extracted. Every interface's worst setup and hold slack must agree
# within CHECKS_HANDOFF_TOLERANCE ps. CHECKS_HANDOFF_CROSS=1 reads each corner
# with the other corner's file, whose reference pins are wrong there, and
# must fail.
CHECKS_HANDOFF           ?= $(abspath $(BUILD))/handoff
CHECKS_HANDOFF_SIGNOFF   ?= $(HANDOFF_SIGNOFF)
CHECKS_HANDOFF_TOLERANCE ?= 0.01
CHECKS_HANDOFF_CROSS     ?=

check-handoff-sdc:
	@mkdir -p $(CHECKS_DIR)/handoff_sdc $(CHECKS_DIR)/layout
	@status=0; pairs=""; for mode in func shift; do for corner in ss ff; do \
		libs="$(call checks_libs,SS)"; spef=$(CHECKS_HANDOFF_SIGNOFF)/parasitics/SS.spef; view=slow; other=fast; \
		if [ $$corner = ff ]; then \
			libs="$(call checks_libs,FF)"; spef=$(CHECKS_HANDOFF_SIGNOFF)/parasitics/FF.spef; view=fast; other=slow; \
		fi; \
		$(if $(CHECKS_HANDOFF_CROSS),view=$$other;) \
		for sdc in signoff standalone; do \
			file=$(abspath $(FUNC_SDC)); if [ $$mode = shift ]; then file=$(abspath $(SHIFT_SDC)); fi; \
			if [ $$sdc = standalone ]; then file=$(CHECKS_HANDOFF)/$(TOP)_$${mode}_$$view.sdc; fi; \
			log=$(CHECKS_DIR)/handoff_sdc/$${mode}_$${corner}_$$sdc; \
			echo "$$mode at $$corner: $$file"; \
			LAYOUT_THREADS=$(CHECKS_THREADS) LAYOUT_CORNER=$$corner LAYOUT_LIBS="$$libs" \
			LAYOUT_LEFS="$(CHECKS_LEFS)" LAYOUT_DEF=$(abspath $(HANDOFF_DEF)) LAYOUT_SPEF=$$spef \
			LAYOUT_SDC=$$file LAYOUT_WORK=$(CHECKS_DIR)/layout PORTS_MODE=$$mode PORTS_TABLE=$$log.tsv \
			LAYOUT_WIRE_RC=$(ASAP7_PLATFORM)/setRC.tcl LAYOUT_RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules \
			$(CHECKS_RUN_OPENROAD) scripts/port_timing.tcl > $$log.log 2>&1 || status=1; \
			grep -E '^(LAYOUT|FAIL)' $$log.log || tail -n 20 $$log.log; \
		done; \
		pairs="$$pairs $$mode/$$corner $(CHECKS_DIR)/handoff_sdc/$${mode}_$${corner}_signoff.tsv \
			$(CHECKS_DIR)/handoff_sdc/$${mode}_$${corner}_standalone.tsv"; \
	done; done; \
	$(PYTHON) scripts/compare_slack.py --tolerance $(CHECKS_HANDOFF_TOLERANCE) $$pairs \
		> $(CHECKS_DIR)/handoff_sdc/table.txt || status=1; \
	cat $(CHECKS_DIR)/handoff_sdc/table.txt; exit $$status

.PHONY: check-handoff-sdc

# THRESHOLD SHARE
CHECKS_VT_LAYOUT ?= $(firstword $(wildcard $(CHECKS_FINAL_DEF)) $(CHECKS_PLACED).def)

check-vt:
	$(PYTHON) scripts/vt_share.py $(CHECKS_VT_LAYOUT)

# SCAN SHIFT
# Cell models come from the timing libraries at run time, so that no kit file
# enters the project. They leave out the clock gates, which the bench brings.
# CHECKS_SCAN_CUT=N breaks chain N in a copy of each netlist.
CHECKS_SCAN_NETLISTS ?= $(CHECKS_PLACED).v $(CHECKS_FLOW)/final/$(TOP).v
CHECKS_SCAN_CUT      ?=
CHECKS_CELLS         := $(CHECKS_DIR)/cells/asap7_cells.v

$(CHECKS_CELLS):
	@mkdir -p $(@D)
	$(CHECKS_YOSYS) -q -p '$(foreach lib,$(filter-out %fakeram_256x64.lib,$(call checks_libs,SS)), \
		read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@.new'
	@mv $@.new $@

check-scan: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan
	@status=0; for netlist in $(CHECKS_SCAN_NETLISTS); do \
		name=$$(basename $$netlist .v)$(if $(CHECKS_SCAN_CUT),_cut$(CHECKS_SCAN_CUT)); \
		echo "scan shift: $$netlist"; \
		$(PYTHON) scripts/scan_netlist.py --netlist $$netlist --chains $(CHECKS_CHAINS) \
			--out-netlist $(CHECKS_DIR)/scan/$$name.v --out-table $(CHECKS_DIR)/scan/$$name.chains \
			$(if $(CHECKS_SCAN_CUT),--cut $(CHECKS_SCAN_CUT)) || { status=1; continue; }; \
		printf '%s\n' $(CHECKS_CELLS) $(abspath tests/scan_clock_gates.sv sim/fakeram_256x64.sv) \
			$(CHECKS_DIR)/scan/$$name.v $(abspath tests/scan_shift_tb.sv) > $(CHECKS_DIR)/scan/$$name.f; \
		$(CHECKS_RUN_POPPY) -f $(CHECKS_DIR)/scan/$$name.f --top scan_shift_tb \
			+chains=$(CHECKS_DIR)/scan/$$name.chains > $(CHECKS_DIR)/scan/$$name.log 2>&1 || status=1; \
		grep -E '^(SCAN|FATAL)' $(CHECKS_DIR)/scan/$$name.log | grep -v '^SCAN chain' \
			|| tail -n 20 $(CHECKS_DIR)/scan/$$name.log; \
	done; exit $$status

# FOUR-STATE RESET
# One short reset and one held past E0 + 17. CHECKS_RESET_CYCLES=0 never
# asserts rst.
CHECKS_RESET_CYCLES ?= 1 24

check-fourstate:
	@mkdir -p $(CHECKS_DIR)/fourstate
	@printf '%s\n' $(abspath $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.sv)) tests/fourstate_tb.sv) \
		> $(CHECKS_DIR)/fourstate/files.f
	@status=0; for cycles in $(CHECKS_RESET_CYCLES); do \
		log=$(CHECKS_DIR)/fourstate/reset_$$cycles.log; \
		$(CHECKS_RUN_POPPY) -f $(CHECKS_DIR)/fourstate/files.f --top fourstate_tb \
			+reset_cycles=$$cycles > $$log 2>&1 || status=1; \
		grep -E '^(FOURSTATE|FATAL|ERROR)' $$log || tail -n 20 $$log; \
	done; exit $$status

# POWER-UP STATE
# One module starts in two states from a random state of seed S, the rest
# from X. After one reset a limit beat (limit 1, fixed) and one codeword of
# random counts go in at one beat per clk_in cycle, and the 79 beats out must
# be the model's. Every module here holds registers that reset does not set,
# and each runs at every WINDOWS value with every seed. A run passes only
# with exit 0, its PASS line and no ERROR or FATAL line, within
# CHECKS_POWERUP_TIMEOUT seconds. The simulator ignores a module name that it
# does not know, so each name must be found in the sources first.
# CHECKS_RTL can name other sources.
CHECKS_RTL             ?= $(RTL_FILES)
CHECKS_POWERUP_MODULES ?= sram_256x64 interleaver channel_memory inner_siso inner_window outer_siso \
	outer_window window_lifo decode_control ingress egress clock_reset
CHECKS_POWERUP_WINDOWS ?= 1 2 3
CHECKS_POWERUP_SEEDS   ?= 1 2 3 4 5 6 7 8
CHECKS_POWERUP_TIMEOUT ?= 120
CHECKS_POWERUP_DIR     := $(CHECKS_DIR)/powerup

check-powerup:
	@mkdir -p $(CHECKS_POWERUP_DIR)/runs
	@printf '%s\n' $(abspath $(CHECKS_RTL) $(sort $(wildcard sim/*.sv)) tests/powerup_tb.sv) \
		> $(CHECKS_POWERUP_DIR)/files.f
	@$(PYTHON) -c "import sys; sys.path.insert(0, '$(abspath model)'); import numpy, scppm; \
		counts = numpy.random.RandomState(1).randint(0, 16, (scppm.SYMBOLS, scppm.SLOTS)); \
		beats = [scppm.limit_beat(1, fixed=True)] + scppm.symbol_beats(counts); \
		scppm.write_beats('$(CHECKS_POWERUP_DIR)/beats.hex', beats); \
		[scppm.write_expect('$(CHECKS_POWERUP_DIR)/w%d.expect.hex' % windows, scppm.output_beats(beats, windows)) \
			for windows in map(int, '$(CHECKS_POWERUP_WINDOWS)'.split())]"
	@runs=0; failed=0; for module in $(CHECKS_POWERUP_MODULES); do \
		if ! grep -q -E "^\s*module\s+$$module\b" $(CHECKS_RTL) $(sort $(wildcard sim/*.sv)); then \
			echo "FAIL  $$module: no such module in the sources"; failed=$$((failed + 1)); continue; \
		fi; \
		for windows in $(CHECKS_POWERUP_WINDOWS); do failing=""; for seed in $(CHECKS_POWERUP_SEEDS); do \
			log=$(CHECKS_POWERUP_DIR)/runs/$${module}_w$${windows}_s$$seed.log; runs=$$((runs + 1)); \
			timeout $(CHECKS_POWERUP_TIMEOUT) $(CHECKS_RUN_POPPY) -f $(CHECKS_POWERUP_DIR)/files.f --top powerup_tb \
				-GWINDOWS=$$windows --two-state=random:$$seed --two-state-module $$module \
				+beats=$(CHECKS_POWERUP_DIR)/beats.hex +expect=$(CHECKS_POWERUP_DIR)/w$$windows.expect.hex \
				> $$log 2>&1; code=$$?; \
			if [ $$code -eq 0 ] && grep -q '^POWERUP PASS' $$log && ! grep -q -E '^(ERROR|FATAL)' $$log; then continue; fi; \
			failed=$$((failed + 1)); failing="$$failing $$seed"; \
			echo "FAIL  $$module WINDOWS=$$windows seed $$seed: exit $$code, see $$log"; \
			grep -m 2 -E '^(ERROR|FATAL|POWERUP (error|FAIL))' $$log || tail -n 5 $$log; \
		done; \
		if [ -z "$$failing" ]; then echo "pass  $$module WINDOWS=$$windows: seeds $(CHECKS_POWERUP_SEEDS)"; fi; \
	done; done; \
	echo "power-up: $$runs runs, $$failed failed"; [ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# HAND-OFF VIEWS
# At each corner, the block's Liberty view under a one-instance top, then the
# flat layout, whose session compares the two. CHECKS_VIEW_SS and
# CHECKS_VIEW_FF name the views.
CHECKS_VIEWS   ?= $(CHECKS_FLOW)/views
CHECKS_VIEW_SS ?= $(CHECKS_VIEWS)/$(TOP)_slow.lib
CHECKS_VIEW_FF ?= $(CHECKS_VIEWS)/$(TOP)_fast.lib
# The top's clk_dec period and setup uncertainty in ps, the grade's
CHECKS_VIEWS_PERIOD      ?= $(shell $(PYTHON) -c 'print(round($(CLK_DEC_NS) * 1000))')
CHECKS_VIEWS_UNCERTAINTY ?= $(shell $(PYTHON) -c 'print(round($(CLK_DEC_NS) * 30))')

check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@status=0; for corner in ss ff; do \
		view=$(CHECKS_VIEW_SS); libs="$(call checks_libs,SS)"; \
		if [ $$corner = ff ]; then view=$(CHECKS_VIEW_FF); libs="$(call checks_libs,FF)"; fi; \
		LAYOUT_THREADS=$(CHECKS_THREADS) LAYOUT_CORNER=$$corner VIEWS_WORK=$(CHECKS_DIR)/views \
		VIEWS_LIB=$$view VIEWS_LEFS="$(firstword $(CHECKS_LEFS)) $(CHECKS_VIEWS)/$(TOP).lef" \
		VIEWS_NETLIST=$(CHECKS_VIEWS)/$(TOP).v VIEWS_PERIOD=$(CHECKS_VIEWS_PERIOD) \
		VIEWS_SETUP_UNCERTAINTY=$(CHECKS_VIEWS_UNCERTAINTY) \
		$(CHECKS_RUN_OPENROAD) scripts/views_top.tcl > $(CHECKS_DIR)/views_top_$$corner.log 2>&1 || status=1; \
		grep -E '^(TOP|PASS|FAIL)' $(CHECKS_DIR)/views_top_$$corner.log || tail -n 20 $(CHECKS_DIR)/views_top_$$corner.log; \
		LAYOUT_THREADS=$(CHECKS_THREADS) LAYOUT_CORNER=$$corner LAYOUT_LIBS="$$libs" \
		LAYOUT_LEFS="$(CHECKS_LEFS)" LAYOUT_DEF=$(CHECKS_DEF) LAYOUT_SPEF="$(CHECKS_SPEF)" \
		LAYOUT_SDC=$(abspath $(FUNC_SDC)) LAYOUT_WORK=$(CHECKS_DIR)/layout VIEWS_WORK=$(CHECKS_DIR)/views \
		LAYOUT_WIRE_RC=$(ASAP7_PLATFORM)/setRC.tcl LAYOUT_RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules \
		$(CHECKS_RUN_OPENROAD) scripts/views_check.tcl > $(CHECKS_DIR)/views_$$corner.log 2>&1 || status=1; \
		grep -E '^(LAYOUT|PORTS|PASS|FAIL|VIEWS)' $(CHECKS_DIR)/views_$$corner.log || tail -n 20 $(CHECKS_DIR)/views_$$corner.log; \
	done; exit $$status

# SURVIVOR REPLAY
# Mutation survivors that the RTL assertions, the checks bound in from tests/
# or the scan-mode bench answer, each replayed in a scratch copy of the RTL
# against every run of its bench. CHECKS_SURVIVORS can name the others (92,
# s3-12, s3-17 and s3-103), which still survive and fail the target.
CHECKS_SURVIVORS    ?= 12 29 99 104 111 s2-8 s2-100 s3-6 s3-92 s3-100 s3-105 s4-3 s4-25 s4-100 s4-109 \
	s5-15 s6-15 s6-90 s6-100 s6-106 m7-21 m7-94
CHECKS_REPLAY_BUILD  = $(POPPY) verilate --binary --timing -j $(CHECKS_THREADS) --timescale 1ns/1ps \
	--top-module {top} -I{work}/sim {files} --Mdir {work}/obj

check-survivors:
	@mkdir -p $(CHECKS_DIR)/survivors
	$(PYTHON) scripts/replay_survivors.py --work $(CHECKS_DIR)/survivors \
		--build '$(CHECKS_REPLAY_BUILD)' --run '{work}/obj/V{top} +test={test} +period_ns=$(CLK_DEC_NS)' \
		--tests '$(SIM_TESTS)' --mutants '$(CHECKS_SURVIVORS)' $(SIM_FILES)

# SCAN MODE CLOCKS
# The RTL in scan mode at every WINDOWS value, once in shift and once in
# capture, each from the two-state build and again in four states. Every
# clock root must rise once per clk_scan cycle, and never while only clk_dec
# runs. In shift every clock gate, the twelve macros' included, must do the
# same with its functional enable forced to 0. A run passes only with exit 0
# and its PASS line.
CHECKS_SCAN_MODE_DIR     := $(CHECKS_DIR)/scan_mode
CHECKS_SCAN_MODE_WINDOWS ?= 1 2 3
CHECKS_SCAN_MODE_FILES    = -Isim $(sort $(wildcard sim/*.sv)) $(CHECKS_RTL) tests/scan_mode_tb.sv

check-scan-mode:
	@status=0; for windows in $(CHECKS_SCAN_MODE_WINDOWS); do \
		dir=$(CHECKS_SCAN_MODE_DIR)/w$$windows; mkdir -p $$dir; \
		$(POPPY) verilate --binary --timing -j $(CHECKS_THREADS) --timescale 1ns/1ps --top-module scan_mode_tb \
			-GWINDOWS=$$windows $(CHECKS_SCAN_MODE_FILES) --Mdir $$dir/obj > $$dir/build.log 2>&1 \
			|| { tail -n 30 $$dir/build.log; status=1; continue; }; \
		for scan_en in 1 0; do for states in two four; do \
			log=$$dir/scan_en_$${scan_en}_$$states.log; \
			if [ $$states = two ]; then \
				timeout 120 $$dir/obj/Vscan_mode_tb +scan_en=$$scan_en > $$log 2>&1; \
			else \
				timeout 120 $(CHECKS_RUN_POPPY) $(CHECKS_SCAN_MODE_FILES) --top scan_mode_tb -GWINDOWS=$$windows \
					+scan_en=$$scan_en > $$log 2>&1; \
			fi; code=$$?; \
			if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
				echo "pass  WINDOWS=$$windows scan_en=$$scan_en, $$states states: $$(grep -m 1 '^BENCH PASS' $$log)"; \
			else \
				status=1; echo "FAIL  WINDOWS=$$windows scan_en=$$scan_en, $$states states: exit $$code, see $$log"; \
				grep -m 4 -E '^(BENCH|ERROR|FATAL)' $$log || tail -n 20 $$log; \
			fi; \
		done; done; \
	done; exit $$status

# COMPARATOR BITS
# Six survivors of the mutation draws change an input bit that their
# comparator never reads. Each comparator is proved equal to its changed
# copy. CHECKS_COMPARATOR_FAULT=1 moves the change to the sign bit (and the
# index bound to -15), where every proof must fail.
CHECKS_COMPARATORS      := sign_below_zero sign_at_least_zero inner_at_least_zero index_at_least \
	max4_at_least_zero max4_difference_stuck
CHECKS_COMPARATOR_FAULT ?=

check-comparators:
	@mkdir -p $(CHECKS_DIR)/comparators
	@status=0; for module in $(CHECKS_COMPARATORS); do \
		log=$(CHECKS_DIR)/comparators/$$module.log; \
		if $(CHECKS_YOSYS) -q -p "read_verilog -sv tests/comparator_bits.sv; \
			$(if $(CHECKS_COMPARATOR_FAULT),chparam -set BIT 11 sign_below_zero sign_at_least_zero inner_at_least_zero max4_at_least_zero max4_difference_stuck; \
			chparam -set BOUND 5'b10001 index_at_least;) \
			prep -top $$module; sat -verify -prove same 1 $$module" > $$log 2>&1; then \
			echo "PASS  $$module: equal to its changed copy"; \
		else echo "FAIL  $$module: differs from its changed copy, see $$log"; status=1; fi; \
	done; exit $$status

# ALL
OWN_CHECKS := check-skew check-vt check-scan check-fourstate check-powerup check-scan-mode check-survivors check-comparators \
	equivalence-final check-views

own-checks:
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
			passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: check-skew report-scan-timing report-ports check-vt check-scan check-fourstate check-powerup check-views \
	check-survivors check-scan-mode check-comparators own-checks

# CELL GROWTH
# Cells added from synthesis to the routed layout by class and stage, then
# hold on the scan shift paths at FF before and after the hold ECO. The ECO
# started from the filled database, which has no DEF of its own, so the
# router writes one here.
GROWTH_DIR    ?= $(CHECKS_DIR)/growth
GROWTH_SDC    ?= $(SHIFT_SDC)
GROWTH_REPORT ?= $(BUILD)/signoff/full/report.json
GROWTH_HOLD_LIMIT ?= 4000
GROWTH_STAGES ?= 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized \
	3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_final
growth_def = $(if $(filter 5_3_fillcell,$(1)),$(GROWTH_DIR)/$(1).def,$(CHECKS_RESULTS)/$(1).def)

$(GROWTH_DIR)/5_3_fillcell.def: $(CHECKS_RESULTS)/5_3_fillcell.odb
	@mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@.new $(LAYPNR) -threads $(CHECKS_THREADS) -no_init -exit \
		$(FLOW_HOME)/scripts/write_def.tcl > $(GROWTH_DIR)/write_def.log 2>&1 \
		|| { tail -n 20 $(GROWTH_DIR)/write_def.log; exit 1; }
	@mv $@.new $@

report-growth: $(GROWTH_DIR)/5_3_fillcell.def
	$(PYTHON) scripts/cell_growth.py $(addprefix --lef ,$(wordlist 2,4,$(CHECKS_LEFS))) \
		--synth $(BUILD)/synth/$(TOP).v $(foreach stage,$(GROWTH_STAGES),--stage $(stage)=$(call growth_def,$(stage))) \
		--eco-stage 5_route --chains $(CHECKS_CHAINS) $(if $(wildcard $(GROWTH_REPORT)),--signoff-report $(GROWTH_REPORT)) \
		--shift-table $(GROWTH_DIR)/si_paths.tsv --unclassified $(GROWTH_DIR)/unclassified.txt \
		--hold-limit $(GROWTH_HOLD_LIMIT) \
		> $(GROWTH_DIR)/growth.txt || { cat $(GROWTH_DIR)/growth.txt; exit 1; }
	@cat $(GROWTH_DIR)/growth.txt
	@status=0; for layout in before after; do \
		def=$(GROWTH_DIR)/5_3_fillcell.def; spef=$(CHECKS_RESULTS)/5_4_eco_before.spef; \
		if [ $$layout = after ]; then def=$(CHECKS_FINAL_DEF); spef=$(CHECKS_RESULTS)/6_final.spef; fi; \
		LAYOUT_THREADS=$(CHECKS_THREADS) LAYOUT_CORNER=ff LAYOUT_LIBS="$(call checks_libs,FF)" \
		LAYOUT_LEFS="$(CHECKS_LEFS)" LAYOUT_DEF=$$def LAYOUT_SPEF=$$spef LAYOUT_SDC=$(abspath $(GROWTH_SDC)) \
		LAYOUT_WORK=$(GROWTH_DIR) GROWTH_SHIFT_TABLE=$(GROWTH_DIR)/si_paths.tsv \
		GROWTH_OUT=$(GROWTH_DIR)/si_slack_$$layout.tsv \
		$(CHECKS_RUN_OPENROAD) scripts/cell_growth.tcl > $(GROWTH_DIR)/shift_$$layout.log 2>&1 || status=1; \
		echo "shift paths at FF, $$layout the hold ECO"; \
		grep -E '^(LAYOUT|GROWTH|PASS|FAIL)' $(GROWTH_DIR)/shift_$$layout.log || tail -n 20 $(GROWTH_DIR)/shift_$$layout.log; \
	done; exit $$status

.PHONY: report-growth
