# Gostyn-ECC build
PYTHON ?= python3
BUILD ?= build
NAME := gostyn_ecc
# Design description; the ECO's patched copy has its own
DESIGN_JSON ?= design.json

.PHONY: all help
all: handoff eco-handoff grade-handoff recovery-handoff history-hold-handoff

help:
	@echo "make lint | bench | model | vectors | synth | place | route | handoff | eco-handoff | grade-handoff | recovery-handoff | history-hold-handoff | signoff | ci"

include $(sort $(wildcard tools/*.mk))
include $(filter-out mk/eco.mk mk/history_hold.mk,$(sort $(wildcard mk/*.mk)))
