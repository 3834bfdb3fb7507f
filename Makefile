# Leros-FTE build: simulation, models, the flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 6
export TMPDIR := /tmp

-include mk/*.mk

.PHONY: help ci function ci-early-top

help:
	@echo "make ci        the checks that run at every landing"
	@echo "make bench     the testbench on the RTL"
	@echo "make xcheck    the four-state reset check in Icarus"
	@echo "make model     the Murphi models (outside CI)"
	@echo "make place BLOCK=fte_slice   the flow through global placement"
	@echo "make signoff   every level from RTL to GDS and the sign-off runs (hours)"

# function checks of both levels, each in its own folder
function:
	signoff run signoff/fte_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/fte_slice.function
	signoff run signoff/fte_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/fte_top.function

# the top's constraints on its synthesized netlist, with the slices as black boxes
ci-early-top: top-synth
	signoff run signoff/fte_top.toml --early build/fte_top/1_synth.v --out build/ci/fte_top.early

ci: function xcheck ci-place ci-early ci-early-top ci-check-placed check-merge-gds
