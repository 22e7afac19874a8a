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
-include tools/sims.mk
-include tools/checks.mk
-include tools/congestion.mk
-include model/model.mk

all: synth

synth: synth-slice synth-top

# RTL testbench of both levels, with mutants at the top
bench:
	signoff run signoff/aboyne_obe.toml --only lock,design,bench --out build/signoff_bench/aboyne_obe
	signoff run signoff/obe_slice.toml --only lock,design,bench --out build/signoff_bench/obe_slice

# constraints of both levels against the specification's limits, before
# routing: the slice on its placed layout, the top on its netlist
SLICE_EARLY ?= build/obe_slice/stitch/obe_slice.def
TOP_EARLY ?= $(TOP_SYNTH)/aboyne_obe.v

early: stitch-slice synth-top
	signoff run signoff/obe_slice.toml --early $(SLICE_EARLY) --out build/signoff_early/obe_slice
	signoff run signoff/aboyne_obe.toml --early $(TOP_EARLY) --out build/signoff_early/aboyne_obe

# the slice through global placement, its checks, and the placed netlist
# with scan proved equal to the RTL
ci-flow: synth-slice layout-ci-slice
	$(MAKE) --no-print-directory equiv-slice SLICE_EQ_NETLIST=build/obe_slice/stitch/obe_slice.v

check: equiv-slice equiv-top

# What CI runs on every landing. Each step runs even when an earlier one
# failed, and the last line counts them.
CI_STEPS = ci-function-top ci-function-slice ci-function-eco2 ci-function-fast check-clear-asserts-eco2-bad ci-flow ci-sims synth-top early early-fast

.PHONY: ci ci-function-top ci-function-slice ci-function-eco2 ci-sims
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-top:
	signoff run signoff/aboyne_obe.toml --only lock,design,bench,coverage,mutants --out build/ci/aboyne_obe

ci-function-slice:
	signoff run signoff/obe_slice.toml --only lock,design,bench --out build/ci/obe_slice

# the second ECO revision's bench, through the top and at the slice
ci-function-eco2: eco2-tree
	signoff run signoff/aboyne_obe_eco2.toml --only lock,design,bench --out build/ci/aboyne_obe_eco2
	signoff run signoff/obe_slice_eco2.toml --only lock,design,bench --out build/ci/obe_slice_eco2

# scan shift through the placed slice's chains and the four-state reset run
# on the RTL, each with its bad case, and the bad cases of the flow-control
# checkers; the placed slice comes from ci-flow
ci-sims: stitch-slice
	$(MAKE) --no-print-directory check-scan-slice check-scan-slice-bad SCAN_SLICE_NETLIST=build/obe_slice/stitch/obe_slice.v
	$(MAKE) --no-print-directory check-xprop-rtl check-xprop-bad check-clamp-reserve-bad check-flow-asserts-bad \
	  check-flow-asserts-eco

# Whole sign-off of every level of the three revisions and the grade, from
# the routed databases and GDS that the layout stages rebuild when their
# inputs change, then the project's own checks with their bad cases. The
# four designs run side by side as four lanes, each slice before its top,
# because a top's run reads its slice's report from build/signoff_full. Every step runs even when an earlier
# one failed, and the last line counts them. SIGNOFF_FLAGS (--record,
# --release) goes to every run; --record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS := build/signoff_full/logs
SIGNOFF_CHECKS = checks-layout check-scan-slice check-scan-top check-xprop check-clamp-reserve \
	check-cell-origin check-port-hold check-port-setup check-reset-outputs check-reset-bypass check-done-copy \
	checks-layout-bad checks-sim-bad check-clamp-reserve-bad check-flow-asserts-bad check-cell-origin-bad check-port-hold-bad \
	check-port-setup-bad check-reset-outputs-bad check-reset-bypass-bad check-done-copy-bad

# $(call signoff_lane,LEVELS,LANE) runs the levels in turn and writes a line
# for each to the lane's tally
define signoff_lane
for level in $(1); do \
	  if signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$$level.toml --out build/signoff_full/$$level \
	    > $(SIGNOFF_LOGS)/$$level.log 2>&1; then echo "passed signoff $$level"; else echo "failed signoff $$level"; fi; \
	done > $(SIGNOFF_LOGS)/$(2).tally
endef

# $(call signoff_steps,STEPS,VARIABLES,TALLY) runs make steps in turn
define signoff_steps
for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(2); then echo "passed $$step" >> $(3); \
	  else echo "failed $$step" >> $(3); echo "== $$step failed"; fi; \
	done
endef

# $(call signoff_count,NAME) prints the runs' logs and the count of all tallies
define signoff_count
for log in $(SIGNOFF_LOGS)/*.log; do echo "== signoff $$(basename $$log .log)"; cat $$log; done; \
	cat $(SIGNOFF_LOGS)/*.tally; \
	passed=$$(cat $(SIGNOFF_LOGS)/*.tally | grep -c '^passed'); \
	failed=$$(cat $(SIGNOFF_LOGS)/*.tally | grep -c '^failed'); \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: signoff-base
signoff: gds-slice views-slice gds-top views-top eco-slice eco-top eco2-slice eco2-top fast-top
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@{ $(call signoff_lane,obe_slice aboyne_obe,base); } & \
	{ $(call signoff_lane,obe_slice_fast aboyne_obe_fast,fast); } & \
	{ $(call signoff_lane,obe_slice_eco aboyne_obe_eco,eco); } & \
	{ $(call signoff_lane,obe_slice_eco2 aboyne_obe_eco2,eco2); } & \
	wait
	@$(call signoff_steps,$(SIGNOFF_CHECKS),,$(SIGNOFF_LOGS)/checks_base.tally)
	@$(call signoff_steps,$(ECO_CHECKS),$(ECO_CHECK_VARS),$(SIGNOFF_LOGS)/checks_eco.tally)
	@$(call signoff_steps,$(ECO2_CHECKS),$(ECO2_CHECK_VARS),$(SIGNOFF_LOGS)/checks_eco2.tally)
	@$(call signoff_steps,$(FAST_CHECKS),$(FAST_CHECK_VARS),$(SIGNOFF_LOGS)/checks_fast.tally)
	@$(call signoff_count,signoff)

# the base revision alone
signoff-base: gds-slice views-slice gds-top views-top
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_lane,obe_slice aboyne_obe,base)
	@$(call signoff_steps,$(SIGNOFF_CHECKS),,$(SIGNOFF_LOGS)/checks_base.tally)
	@$(call signoff_count,signoff-base)

# ECO revision: the sources that synthesis and sign-off read, copied to
# build/eco/tree with eco/clamp_rtl.patch and then eco/clamp_bench.patch
# applied, and design JSONs that name the copy. A hunk that needs fuzz fails.
ECO_TREE := build/eco/tree
ECO_PATCHES = eco/clamp_rtl.patch $(wildcard eco/clamp_bench.patch)
ECO_SPECS = $(shell python3 -c 'import glob, json; print(" ".join(sorted({json.load(open(name)).get("spec", "") for name in ["design.json"] + glob.glob("designs/*.json")} - {""})))')
ECO_COPIED = $(sort $(shell find rtl tb model sim tests/cases designs -type f) design.json $(ECO_SPECS))
ECO_DESIGNS := build/eco/obe_slice.json build/eco/aboyne_obe.json

# Every path of the design that is in the copy is moved there. Flow settings
# and constraints stay in the project.
define eco_design_json
import json, os, sys

tree, source, target = sys.argv[1:]
with open(os.path.join(tree, source)) as stream:
    design = json.load(stream)

def moved(path):
    if not os.path.isfile(os.path.join(tree, path)) and not os.path.isdir(os.path.join(tree, path)):
        sys.exit(f"{source} names {path}, which is not in {tree}")
    return os.path.join(tree, path)

for table in (design, design.get("bench", {})):
    for key in ("files", "inc", "data"):
        table[key] = [moved(path) for path in table.get(key, [])]
for key in ("spec", "model"):
    if key in design:
        design[key] = moved(design[key])

with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
endef
export eco_design_json

.PHONY: eco-tree
eco-tree: $(ECO_DESIGNS)

$(ECO_TREE).sha256: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_DESIGNS) &: $(ECO_TREE).sha256
	rm -rf $(ECO_TREE) $(ECO_DESIGNS)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	python3 -c "$$eco_design_json" $(ECO_TREE) designs/obe_slice.json $(word 1,$(ECO_DESIGNS))
	python3 -c "$$eco_design_json" $(ECO_TREE) design.json $(word 2,$(ECO_DESIGNS))


# Second ECO revision: the first ECO revision's copy with the clear patches
# on top (eco/clear_rtl.patch, then eco/clear_bench.patch, which changes the
# reference model and adds the bench's cases), in build/eco2/tree, and design
# JSONs that name that copy.
ECO2_TREE := build/eco2/tree
ECO2_PATCHES = $(ECO_PATCHES) eco/clear_rtl.patch $(wildcard eco/clear_bench.patch)
ECO2_DESIGNS := build/eco2/obe_slice.json build/eco2/aboyne_obe.json

.PHONY: eco2-tree
eco2-tree: $(ECO2_DESIGNS)

$(ECO2_TREE).sha256: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(ECO2_PATCHES),$(ECO2_PATCHES))

$(ECO2_DESIGNS) &: $(ECO2_TREE).sha256
	rm -rf $(ECO2_TREE) $(ECO2_DESIGNS)
	mkdir -p $(ECO2_TREE)
	cp --parents $(ECO_COPIED) $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO2_TREE) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	python3 -c "$$eco_design_json" $(ECO2_TREE) designs/obe_slice.json $(word 1,$(ECO2_DESIGNS))
	python3 -c "$$eco_design_json" $(ECO2_TREE) design.json $(word 2,$(ECO2_DESIGNS))

-include tools/eco.mk
-include tools/eco2.mk
-include tools/fast.mk
-include tools/classes.mk

# The ECO slice's final stage writes its database and netlist beside the DEF,
# and the ECO top's GDS step copies the base top's files beside its GDS. These
# rules stand here because tools/eco.mk is an input of the ECO stage.
$(ECO_SLICE_LAYOUT)/final/obe_slice.odb $(ECO_SLICE_LAYOUT)/final/obe_slice.v: $(ECO_SLICE_LAYOUT)/final/obe_slice.def ;
$(ECO_TOP_LAYOUT)/final/aboyne_obe.def $(ECO_TOP_LAYOUT)/final/aboyne_obe.odb $(ECO_TOP_LAYOUT)/final/aboyne_obe.v: \
	$(ECO_TOP_LAYOUT)/final/aboyne_obe.gds ;

# ECO revision: both levels' whole runs, then the own checks on its layouts.
# The slice's chains are held to the record of the ECO stage, which joins
# the new flops to them.
ECO_CHECKS = checks-layout check-port-setup check-reset-outputs check-done-copy check-scan-slice check-scan-top check-xprop-netlist check-clamp-eco equiv-slice-eco check-flow-asserts-eco \
	check-top-frozen check-top-frozen-bad check-handoff-bad
ECO_CHECK_VARS = CHECK_SLICE=build/obe_slice_eco/final CHECK_TOP=build/aboyne_obe_eco/final \
	CHECKS_OUT=build/checks_eco FLAT_OUT=build/checks_eco/flat FLAT_REVISION=eco CHECK_SLICE_LEF=build/obe_slice_eco/views/obe_slice.lef \
	CHECK_TOP_REPORT=build/signoff_full/aboyne_obe_eco/report.json CHECK_SLICE_REPORT=build/signoff_full/obe_slice_eco/report.json \
	SCAN_SLICE_NETLIST=build/obe_slice_eco/final/obe_slice.v SCAN_TOP_NETLIST=build/aboyne_obe_eco/final/aboyne_obe.v \
	SLICE_STITCH_LOG=build/obe_slice_eco/route/run.log TOP_STITCH_LOG=build/aboyne_obe/cts/run.log SIMS_DIR=build/sims_eco \
	SLICE_ECO_EQ_NETLIST=build/obe_slice_eco/final/obe_slice.v

# Second ECO revision: both levels' whole runs, then the own checks on its
# layouts. Its chains are the first ECO's, and its spare patch is proved
# before routing, with the finder's and the proof's bad cases.
ECO2_CHECKS = checks-layout check-port-setup check-reset-outputs check-done-copy check-scan-slice check-scan-top check-xprop-netlist equiv-slice-eco2 \
	check-top-frozen-eco2 find-slice-eco2-bad equiv-spare-eco2 equiv-spare-eco2-bad check-def-splice-bad \
	check-clear-asserts-eco2-bad
ECO2_CHECK_VARS = CHECK_SLICE=build/obe_slice_eco2/final CHECK_TOP=build/aboyne_obe_eco2/final \
	CHECKS_OUT=build/checks_eco2 FLAT_OUT=build/checks_eco2/flat FLAT_REVISION=eco2 CHECK_SLICE_LEF=build/obe_slice_eco2/views/obe_slice.lef \
	CHECK_TOP_REPORT=build/signoff_full/aboyne_obe_eco2/report.json CHECK_SLICE_REPORT=build/signoff_full/obe_slice_eco2/report.json \
	SCAN_SLICE_NETLIST=build/obe_slice_eco2/final/obe_slice.v SCAN_TOP_NETLIST=build/aboyne_obe_eco2/final/aboyne_obe.v \
	SLICE_STITCH_LOG=build/obe_slice_eco/route/run.log TOP_STITCH_LOG=build/aboyne_obe/cts/run.log SIMS_DIR=build/sims_eco2

# The ECO top's own layout is the base top's, file for file. Sign-off's
# frozen check refuses a start that equals the final layout, so this stands in.
ECO_TOP_FROZEN = aboyne_obe.def aboyne_obe.v
.PHONY: check-top-frozen check-top-frozen-eco2 check-top-frozen-bad
check-top-frozen:
	@for file in $(ECO_TOP_FROZEN); do \
	  cmp build/aboyne_obe/final/$$file build/aboyne_obe_eco/final/$$file || { echo "check-top-frozen: FAIL, $$file differs"; exit 1; }; \
	done; echo "check-top-frozen: PASS, $(ECO_TOP_FROZEN) equal to the base top's"
check-top-frozen-eco2:
	@for file in $(ECO_TOP_FROZEN); do \
	  cmp build/aboyne_obe_eco/final/$$file build/aboyne_obe_eco2/final/$$file || { echo "check-top-frozen-eco2: FAIL, $$file differs"; exit 1; }; \
	done; echo "check-top-frozen-eco2: PASS, $(ECO_TOP_FROZEN) equal to the first ECO top's"
check-top-frozen-bad:
	@! cmp -s build/aboyne_obe/final/aboyne_obe.def build/obe_slice_eco/final/obe_slice.def
	@echo "check-top-frozen-bad: a different DEF is told apart, as it must be"

# The flow-control checkers on the ECO revision's RTL and bench
.PHONY: check-flow-asserts-eco
check-flow-asserts-eco: $(ECO_DESIGNS)
	$(MAKE) --no-print-directory check-flow-asserts FLOW_DESIGN=build/eco/aboyne_obe.json FLOW_DIR=build/sims_eco/flow \
	  FLOW_CHECKERS=$(ECO_TREE)/tb/obe_flow_check.sv

# Nets whose wiring the ECO stage and its router changed, against the base slice
.PHONY: eco-rerouted
eco-rerouted: $(SLICE_LAYOUT)/final/obe_slice.def $(ECO_SLICE_LAYOUT)/final/obe_slice.def
	python3 flow/obe_slice/eco_rerouted.py $^

# the ECO revision alone; its layouts start from the base's
.PHONY: signoff-eco
signoff-eco: eco-slice eco-top
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_lane,obe_slice_eco aboyne_obe_eco,eco)
	@$(call signoff_steps,$(ECO_CHECKS),$(ECO_CHECK_VARS),$(SIGNOFF_LOGS)/checks_eco.tally)
	@$(call signoff_count,signoff-eco)
