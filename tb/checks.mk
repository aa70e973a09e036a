# BOUND CHECKERS
# The order check of the iteration count and the power-intent checks of the
# memories are bound into the design beside the testbench. The sign-off
# command refuses a bind in its bench, whose runs must also build on the
# netlists, so these targets run them instead.
BOUND_CHECKERS := tests/order_check.sv tests/power_intent_checks.sv
CHECKERS_DIR   := $(abspath $(BUILD))/checkers

# EVERY RUN OF THE BENCH
# Every run must also take at least one count at drain start.
sim-checkers:
	@status=0; \
	$(MAKE) --no-print-directory sim SIM_FILES='$(SIM_FILES) $(BOUND_CHECKERS)' SIM_DIR=$(CHECKERS_DIR)/sim || status=1; \
	for test in $(SIM_TESTS); do \
		log=$(CHECKERS_DIR)/sim/$$test.log; \
		echo "$$test: $$(grep -h "^ORDER CHECK" $$log | tail -n 1)"; \
		grep -q '^ORDER CHECK [1-9][0-9]* counts' $$log || { echo "FAIL  $$test: no count taken at drain start"; status=1; }; \
	done; exit $$status

# ORDER AT EVERY WINDOWS VALUE
# The windows runs and the order case, each at WINDOWS 1, 2 and 3
windows-checkers:
	@status=0; \
	$(MAKE) --no-print-directory windows WINDOWS_FILES='$(WINDOWS_FILES) $(BOUND_CHECKERS)' \
		WINDOWS_TESTS='$(WINDOWS_TESTS) backpressure' WINDOWS_CASES='$(WINDOWS_CASES),order' \
		WINDOWS_DIR=$(CHECKERS_DIR)/windows || status=1; \
	for windows in $(WINDOWS_RUNS); do \
		echo "WINDOWS=$$windows backpressure:"; \
		grep -h -E '^(order:|ORDER CHECK)' $(CHECKERS_DIR)/windows/w$$windows/backpressure.log; \
	done; exit $$status

# BROKEN COPIES
# Each copy has one line of one file changed, or taken out, and must fail
# its run with the message of the check named. A line that is not found
# exactly once fails the target.
FAULTS      := order reach sram-request channel-request buffer-gate
FAULT_DIR   := $(CHECKERS_DIR)/faults
FAULT_FILES  = $(SIM_FILES) $(BOUND_CHECKERS)

# dec_done writes the other buffer's limit field
FAULT_FILE_order    := rtl/channel_memory.sv
FAULT_LINE_order    := buffer_limit[~decode_next] <= dec_iterations;
FAULT_CHANGE_order  := buffer_limit[decode_next] <= dec_iterations;
FAULT_RUN_order     := clean
FAULT_CHECK_order   := order rule
FAULT_MESSAGE_order := limit field of buffer [01] changed|egress took count

# The hold ends at the third codeword's ready time without the decoder's
# queue, before its decode ends.
FAULT_FILE_reach    := tb/scppm_slice_tb.sv
FAULT_LINE_reach    := if (ready_second + int'(timing[2][15:0]) > ready_third) ready_third = ready_second + int'(timing[2][15:0]);
FAULT_CHANGE_reach  :=
FAULT_RUN_reach     := backpressure
FAULT_CHECK_reach   := order reached
FAULT_MESSAGE_reach := order never reached

# The macro's clock stays open through the capture of each read.
FAULT_FILE_sram-request    := rtl/sram_256x64.sv
FAULT_LINE_sram-request    := request_enable <= req_en;
FAULT_CHANGE_sram-request  := request_enable <= req_en | read_pending;
FAULT_RUN_sram-request     := clean
FAULT_CHECK_sram-request   := macro gate after a request
FAULT_MESSAGE_sram-request := macro clock opened without a request

# Egress reads reach both buffers.
FAULT_FILE_channel-request    := rtl/channel_memory.sv
FAULT_LINE_channel-request    := assign egress_request = eg_rd_en && buffer_state[b] == DRAINING && drain_next == 1'(b) &&
FAULT_CHANGE_channel-request  := assign egress_request = eg_rd_en &&
FAULT_RUN_channel-request     := clean
FAULT_CHECK_channel-request   := macro request for a buffer in use
FAULT_MESSAGE_channel-request := macro request without a requester

# The gate hold of a free buffer never runs out.
FAULT_FILE_buffer-gate    := rtl/channel_memory.sv
FAULT_LINE_buffer-gate    := gate_hold <= gate_hold - 2'd1;
FAULT_CHANGE_buffer-gate  := gate_hold <= gate_hold;
FAULT_RUN_buffer-gate     := clean
FAULT_CHECK_buffer-gate   := buffer gate shut after its hold
FAULT_MESSAGE_buffer-gate := buffer clock open while the buffer stood free

# BROKEN COPIES AT ANOTHER WINDOWS VALUE
# A copy with FAULT_WINDOWS set runs its run under the windows top at that
# value, on the model's cases for it, instead of under the bench's top.
WINDOWS_FAULTS := seam-backward

# Decode control loads the inner backward metric of the second seam in every
# cycle but the one of its capture.
FAULT_FILE_seam-backward    := rtl/decode_control.sv
FAULT_LINE_seam-backward    := if (inner_backward_capture[1]) begin
FAULT_CHANGE_seam-backward  := if (!(inner_backward_capture[1])) begin
FAULT_RUN_seam-backward     := seam
FAULT_WINDOWS_seam-backward := 3
FAULT_CHECK_seam-backward   := beat compare
FAULT_MESSAGE_seam-backward := codeword [0-9]+ beat [0-9]+: got

quoted_text = '$(subst ','\'',$(1))'

checker-fault-%:
	@test -n "$(FAULT_FILE_$*)" || { echo "FAIL  fault $*: no such fault; the faults are $(FAULTS)"; exit 1; }
	@rm -rf $(FAULT_DIR)/$* && mkdir -p $(FAULT_DIR)/$*
	@for file in $(FAULT_FILES) $(if $(FAULT_WINDOWS_$*),tests/scppm_slice_windows.sv); do \
		mkdir -p $(FAULT_DIR)/$*/$$(dirname $$file) && cp $$file $(FAULT_DIR)/$*/$$file; done
	@FAULT_LINE=$(call quoted_text,$(FAULT_LINE_$*)) FAULT_CHANGE=$(call quoted_text,$(FAULT_CHANGE_$*)) awk ' \
		{ text = $$0; sub(/^[ \t]+/, "", text); sub(/[ \t]+$$/, "", text) } \
		text == ENVIRON["FAULT_LINE"] { found++; match($$0, /^[ \t]*/); \
			if (ENVIRON["FAULT_CHANGE"] != "") print substr($$0, 1, RLENGTH) ENVIRON["FAULT_CHANGE"]; next } \
		{ print } \
		END { exit found != 1 }' $(FAULT_FILE_$*) > $(FAULT_DIR)/$*/$(FAULT_FILE_$*) \
		|| { echo "FAIL  fault $*: the line is not in $(FAULT_FILE_$*) exactly once: $(FAULT_LINE_$*)"; exit 1; }
	@if $(if $(FAULT_WINDOWS_$*),$(MAKE) --no-print-directory windows \
		WINDOWS_FILES='$(addprefix $(FAULT_DIR)/$*/,$(FAULT_FILES) tests/scppm_slice_windows.sv)' \
		WINDOWS_DIR=$(FAULT_DIR)/$* WINDOWS_RUNS=$(FAULT_WINDOWS_$*) WINDOWS_TESTS=$(FAULT_RUN_$*) \
		WINDOWS_CASES=$(FAULT_RUN_$*),$(MAKE) --no-print-directory sim \
		SIM_FILES='$(addprefix $(FAULT_DIR)/$*/,$(FAULT_FILES))' SIM_DIR=$(FAULT_DIR)/$* SIM_TESTS=$(FAULT_RUN_$*)) \
		> $(FAULT_DIR)/$*/make.log 2>&1; then \
		echo "FAIL  fault $*: the $(FAULT_RUN_$*) run passed with $(FAULT_FILE_$*) broken"; exit 1; fi
	@log=$(FAULT_DIR)/$*/$(if $(FAULT_WINDOWS_$*),w$(FAULT_WINDOWS_$*)/)$(FAULT_RUN_$*).log; \
	if grep -q -E $(call quoted_text,$(FAULT_MESSAGE_$*)) $$log 2>/dev/null; then \
		echo "PASS  fault $*: the $(FAULT_RUN_$*) run fails the $(FAULT_CHECK_$*) check"; \
		grep -m 1 -E $(call quoted_text,$(FAULT_MESSAGE_$*)) $$log; \
	else \
		echo "FAIL  fault $*: the $(FAULT_RUN_$*) run fails, but not the $(FAULT_CHECK_$*) check"; \
		grep -m 3 -E 'BENCH FAIL|%Error|%Fatal' $$log 2>/dev/null || tail -n 5 $(FAULT_DIR)/$*/make.log; exit 1; \
	fi

checker-faults:
	@caught=0; missed=0; for fault in $(FAULTS); do \
		if $(MAKE) --no-print-directory checker-fault-$$fault; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	done; echo "faults: $$caught caught, $$missed missed"; [ $$missed -eq 0 ]

# the broken copies that run at another WINDOWS value
windows-faults:
	@$(MAKE) --no-print-directory checker-faults FAULTS='$(WINDOWS_FAULTS)'

.PHONY: sim-checkers windows-checkers checker-faults windows-faults
