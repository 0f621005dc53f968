# Gostyn-ECC build
PYTHON ?= python3
BUILD ?= build
NAME := gostyn_ecc
# Design description at 888 ps; the 800 ps front end writes its own from it
DESIGN_JSON ?= design.json

.PHONY: all help
all: recovery-handoff

help:
	@echo "make lint | bench | model | vectors | grade-synth | grade-place | recovery-route | recovery-final | recovery-handoff | signoff | ci"

include $(sort $(wildcard tools/*.mk))
include $(filter-out mk/eco.mk mk/history_hold.mk,$(sort $(wildcard mk/*.mk)))
