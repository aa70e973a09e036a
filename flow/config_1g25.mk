# BASE
# The 1.0 GHz grade's settings, with the outline, pins, macros, grid and
# chains unchanged
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
