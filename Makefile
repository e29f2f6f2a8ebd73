# Whitebeam build

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := synth
.PHONY: synth equivalence early

# Apodization multipliers, chosen from the first synthesis
MULTIPLIERS ?= 16

include tools/synthesis.mk
-include flow/layout.mk
-include tools/layout.mk

synth: $(SYNTH_NETLIST)

equivalence: equivalence-run

# Early sign-off on the placed layout, or on the netlist before there is one
EARLY_INPUT ?= $(firstword $(wildcard build/layout/8_detail_place.def) $(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run signoff/whitebeam.toml --early $(EARLY_INPUT)
