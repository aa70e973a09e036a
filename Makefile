# Top-level build of scppm_slice
TOP        := scppm_slice
BUILD      := build
export TOP BUILD

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so stages
# rebuild on content, not on file dates.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $^ | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

help:
	@echo "make sim | model | cases | synth | floorplan | place | early | check | signoff"

.PHONY: help
