# One CMAC alone, synthesised with the partitions' settings, for its cell count (runs/first_synthesis.rst).
export DESIGN_NAME = aec_cmac
SRAMS =

include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk
