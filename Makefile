# Gostyn-ECC build
PYTHON ?= python3
BUILD ?= build
NAME := gostyn_ecc
# Design description; the ECO's patched copy has its own
DESIGN_JSON ?= design.json

.PHONY: all help
all: handoff

help:
	@echo "make lint | bench | model | vectors | synth | place | route | handoff | signoff | ci"

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
