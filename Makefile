# Aboyne-OBE: synthesis, layout, checks and sign-off of the slice and the top

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth bench early ci-flow check signoff FORCE

# RTL file list of a design JSON
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# $(call stamp,FILE,INPUTS,TEXT) rewrites FILE only when the content of the
# inputs or the text changes, so a stage that depends on it is redone for a
# new content and never for a new date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include tools/synth.mk
-include tools/pnr.mk
-include model/model.mk

all: synth

synth: synth-slice synth-top

# RTL testbench, as CI runs it on every landing
bench:
	signoff run -j 4 signoff/aboyne_obe.toml --only lock,design,bench --out build/signoff_bench/aboyne_obe

# constraints of both levels against the specification's limits, before routing
SLICE_EARLY ?= $(SLICE_SYNTH)/obe_slice.v
TOP_EARLY ?= $(TOP_SYNTH)/aboyne_obe.v

early: $(SLICE_EARLY) $(TOP_EARLY)
	signoff run -j 4 signoff/obe_slice.toml --early $(SLICE_EARLY)
	signoff run -j 4 signoff/aboyne_obe.toml --early $(TOP_EARLY)

# CI: both levels synthesized and proved, the slice placed with its scan
# chains, both levels' constraints held to the limits before routing, and
# the slice's placed netlist proved equal to the RTL
SLICE_PLACED := build/obe_slice/stitch/obe_slice

ci-flow: synth equiv-slice equiv-top layout-ci-slice
	$(MAKE) early SLICE_EARLY=$(SLICE_PLACED).def
	$(MAKE) equiv-slice SLICE_EQ_NETLIST=$(SLICE_PLACED).v

check: equiv-slice equiv-top

# whole sign-off of every level, the slice first
signoff:
	signoff run -j 4 signoff/obe_slice.toml
	signoff run -j 4 signoff/aboyne_obe.toml
