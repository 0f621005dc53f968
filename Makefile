# Gostyn-ECC build
PYTHON ?= python3
BUILD ?= build
NAME := gostyn_ecc

.PHONY: all help
all: handoff

help:
	@echo "make lint | bench | model | vectors | synth | place | route | handoff | signoff | ci"

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
