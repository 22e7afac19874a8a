# The 1.15 GHz grade: its sources, synthesis and both levels' layouts

# Sources: the second revision's copy with the grade's own patches, if any,
# in build/fast/tree, and design JSONs that name that copy.
FAST_TREE := build/fast/tree
FAST_SLICE_SDC := constraints/obe_slice_fast_func.sdc
FAST_TOP_SDC := constraints/aboyne_obe_fast_func.sdc
FAST_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/fast_rtl*.patch))
FAST_DESIGNS := build/fast/obe_slice.json build/fast/aboyne_obe.json

# the grade's core clock and flow in a design JSON
define fast_design_json
import json, sys

path, period, config, sdc = sys.argv[1:]
with open(path) as stream:
    design = json.load(stream)
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = clock["target_ns"] = float(period)
design["flow"] = {"config": config, "sdc": [sdc]}
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
endef
export fast_design_json

.PHONY: fast-tree
fast-tree: $(FAST_DESIGNS)

$(FAST_TREE).sha256: FORCE
	$(call stamp,$@,$(ECO_COPIED) $(FAST_PATCHES),$(FAST_PATCHES) clk 0.869 ns)

$(FAST_DESIGNS) &: $(FAST_TREE).sha256
	rm -rf $(FAST_TREE) $(FAST_DESIGNS)
	mkdir -p $(FAST_TREE)
	cp --parents $(ECO_COPIED) $(FAST_TREE)/
	for patch in $(FAST_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(FAST_TREE) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	python3 -c "$$eco_design_json" $(FAST_TREE) designs/obe_slice.json $(word 1,$(FAST_DESIGNS))
	python3 -c "$$eco_design_json" $(FAST_TREE) design.json $(word 2,$(FAST_DESIGNS))
	python3 -c "$$fast_design_json" $(word 1,$(FAST_DESIGNS)) 0.869 flow/obe_slice/fast_settings.tcl $(FAST_SLICE_SDC)
	python3 -c "$$fast_design_json" $(word 2,$(FAST_DESIGNS)) 0.869 flow/aboyne_obe/fast_settings.tcl $(FAST_TOP_SDC)

# synthesis at the grade's clock, with the base's script
FAST_SLICE_SYNTH := build/obe_slice_fast/synth
FAST_TOP_SYNTH := build/aboyne_obe_fast/synth
FAST_SLICE_SOURCES = $(call design_files,$(word 1,$(FAST_DESIGNS)))
FAST_TOP_SOURCES = $(call design_files,$(word 2,$(FAST_DESIGNS)))

.PHONY: synth-slice-fast synth-top-fast synth-fast
synth-slice-fast: $(FAST_SLICE_SYNTH)/obe_slice.v
synth-top-fast: $(FAST_TOP_SYNTH)/aboyne_obe.v
synth-fast: synth-slice-fast synth-top-fast

$(FAST_SLICE_SYNTH)/inputs.sha256: $(word 1,$(FAST_DESIGNS)) FORCE
	$(call stamp,$@,tools/synth.tcl $(FAST_SLICE_SDC) $(word 1,$(FAST_DESIGNS)) $(FAST_SLICE_SOURCES),$(GATESYN_VERSION))

$(FAST_SLICE_SYNTH)/obe_slice.v: $(FAST_SLICE_SYNTH)/inputs.sha256
	SYNTH_SDC=$(FAST_SLICE_SDC) gatesyn tools/synth.tcl slice $(FAST_SLICE_SYNTH) $(FAST_SLICE_SOURCES) \
	  > $(FAST_SLICE_SYNTH)/synth.log 2>&1 || { tail -20 $(FAST_SLICE_SYNTH)/synth.log; exit 1; }
	cat $(FAST_SLICE_SYNTH)/counts.txt

$(FAST_TOP_SYNTH)/inputs.sha256: $(word 2,$(FAST_DESIGNS)) FORCE
	$(call stamp,$@,tools/synth.tcl $(FAST_TOP_SDC) $(word 2,$(FAST_DESIGNS)) $(FAST_TOP_SOURCES),$(GATESYN_VERSION))

$(FAST_TOP_SYNTH)/aboyne_obe.v: $(FAST_TOP_SYNTH)/inputs.sha256
	SYNTH_SDC=$(FAST_TOP_SDC) gatesyn tools/synth.tcl top $(FAST_TOP_SYNTH) $(FAST_TOP_SOURCES) \
	  > $(FAST_TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(FAST_TOP_SYNTH)/synth.log; exit 1; }
	cat $(FAST_TOP_SYNTH)/counts.txt

# Layout of both levels: the base's stages, run in build/obe_slice_fast and
# build/aboyne_obe_fast with the grade's netlists, constraints and settings.
FAST_SLICE_LAYOUT := build/obe_slice_fast
FAST_TOP_LAYOUT := build/aboyne_obe_fast
FAST_VARS = SLICE_GRADE=fast TOP_GRADE=fast \
	SLICE_LAYOUT=$(FAST_SLICE_LAYOUT) SLICE_NETLIST=$(FAST_SLICE_SYNTH)/obe_slice.v SLICE_SDC=$(FAST_SLICE_SDC) \
	SLICE_SETTINGS="flow/obe_slice/settings.tcl flow/obe_slice/fast_settings.tcl $(PLATFORM_TCL)" \
	SLICE_FINISH_SETTINGS="flow/obe_slice/settings.tcl flow/obe_slice/fast_settings.tcl flow/obe_slice/finish_settings.tcl flow/obe_slice/fast_finish_settings.tcl" \
	TOP_LAYOUT=$(FAST_TOP_LAYOUT) TOP_NETLIST=$(FAST_TOP_SYNTH)/aboyne_obe.v TOP_SDC=$(FAST_TOP_SDC) \
	TOP_SETTINGS="flow/aboyne_obe/settings.tcl flow/aboyne_obe/fast_settings.tcl $(PLATFORM_TCL)" \
	TOP_FINISH_SETTINGS="flow/aboyne_obe/settings.tcl flow/aboyne_obe/fast_settings.tcl flow/aboyne_obe/finish_settings.tcl flow/aboyne_obe/fast_finish_settings.tcl"
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_VARS)

FAST_SLICE_VIEWS = $(FAST_SLICE_LAYOUT)/views/obe_slice.lef $(foreach corner,SS TT FF,$(FAST_SLICE_LAYOUT)/views/obe_slice_$(corner).lib)
FAST_TOP_VIEWS = $(FAST_TOP_LAYOUT)/views/aboyne_obe.lef $(foreach corner,SS TT FF,$(FAST_TOP_LAYOUT)/views/aboyne_obe_$(corner).lib)

# make fast-STAGE runs the base's target STAGE for the grade, such as
# fast-groute-slice or fast-gds-top
.PHONY: fast-slice fast-top
fast-%: synth-slice-fast
	$(FAST_MAKE) $*

fast-slice: synth-slice-fast
	$(FAST_MAKE) gds-slice views-slice

fast-top: fast-slice synth-top-fast
	$(FAST_MAKE) gds-top views-top

# The routed slice against the grade's RTL
FAST_EQ_DIR := $(FAST_SLICE_LAYOUT)/equiv/final

.PHONY: equiv-slice-fast
equiv-slice-fast: $(FAST_DESIGNS) $(FAST_SLICE_LAYOUT)/final/obe_slice.v
	rm -rf $(FAST_EQ_DIR)
	cd $(FAST_TREE) && tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(FAST_SLICE_LAYOUT))/final/obe_slice.v \
	  $(abspath $(FAST_EQ_DIR)) $(abspath $(FAST_SLICE_SYNTH)/hints)

# Placed cells by origin: the check reads each level under its own name in
# one tree, so the grade's folders are linked into one.
FAST_ORIGIN := build/fast/origin

.PHONY: check-cell-origin-fast
check-cell-origin-fast:
	rm -rf $(FAST_ORIGIN) && mkdir -p $(FAST_ORIGIN)/signoff
	ln -s $(abspath $(FAST_SLICE_LAYOUT)) $(FAST_ORIGIN)/obe_slice
	ln -s $(abspath $(FAST_TOP_LAYOUT)) $(FAST_ORIGIN)/aboyne_obe
	ln -s $(abspath build/signoff_full/obe_slice_fast) $(FAST_ORIGIN)/signoff/obe_slice
	ln -s $(abspath build/signoff_full/aboyne_obe_fast) $(FAST_ORIGIN)/signoff/aboyne_obe
	$(MAKE) --no-print-directory check-cell-origin CELL_ORIGIN_BUILD=$(FAST_ORIGIN) CELL_ORIGIN_SIGNOFF=$(FAST_ORIGIN)/signoff \
	  CHECKS_OUT=build/checks_fast

# Own checks of the grade's layouts: flat timing of both levels at the
# grade's clock, ports, scan, four-state reset, cells by origin, the
# routed slice's proof, and the worst flat path of each class
FAST_CHECKS = checks-layout check-port-setup check-port-hold check-reset-outputs check-reset-bypass check-done-copy check-scan-slice check-scan-top check-xprop-netlist \
	equiv-slice-fast check-cell-origin-fast check-path-classes check-path-classes-bad
FAST_CHECK_VARS = CHECK_SLICE=$(FAST_SLICE_LAYOUT)/final CHECK_TOP=$(FAST_TOP_LAYOUT)/final \
	CHECKS_OUT=build/checks_fast FLAT_OUT=build/checks_fast/flat FLAT_REVISION=fast \
	FLAT_LIMITS=signoff/aboyne_obe_fast.limits.toml CHECK_TOP_FUNC_SDC=$(FAST_TOP_SDC) CHECK_SLICE_FUNC_SDC=$(FAST_SLICE_SDC) \
	IR_TOP_LIMITS=signoff/aboyne_obe_fast.limits.toml IR_SLICE_LIMITS=signoff/obe_slice_fast.limits.toml \
	CHECK_SLICE_LEF=$(FAST_SLICE_LAYOUT)/views/obe_slice.lef CHECK_FLOORPLAN_DB=$(FAST_SLICE_LAYOUT)/floorplan/obe_slice.odb \
	CHECK_TOP_REPORT=build/signoff_full/aboyne_obe_fast/report.json CHECK_SLICE_REPORT=build/signoff_full/obe_slice_fast/report.json \
	SCAN_SLICE_NETLIST=$(FAST_SLICE_LAYOUT)/final/obe_slice.v SCAN_TOP_NETLIST=$(FAST_TOP_LAYOUT)/final/aboyne_obe.v \
	SIMS_DIR=build/sims_fast RESET_BOUNDS='rst_n:feed_tready:399 rst_n:trig_valid:399 reg_rst_n:reg_ack:2400'

# the grade alone: both levels' whole runs, then its own checks
.PHONY: signoff-fast
signoff-fast: fast-top
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_lane,obe_slice_fast aboyne_obe_fast,fast)
	@$(call signoff_steps,$(FAST_CHECKS),$(FAST_CHECK_VARS),$(SIGNOFF_LOGS)/checks_fast.tally)
	@$(call signoff_count,signoff-fast)

# Hand-off of the grade, beside the revisions in build/handoff
HANDOFF_FAST_FILES = $(addprefix aboyne_obe:,$(FAST_TOP_LAYOUT)/final/aboyne_obe.gds $(FAST_TOP_LAYOUT)/final/aboyne_obe.def \
	$(FAST_TOP_LAYOUT)/final/aboyne_obe.v $(FAST_TOP_LAYOUT)/final/aboyne_obe.odb $(FAST_TOP_VIEWS) \
	$(foreach corner,SS TT FF,$(FAST_TOP_LAYOUT)/views/aboyne_obe_$(corner).spef) $(FAST_TOP_SDC) constraints/aboyne_obe_shift.sdc) \
	$(addprefix obe_slice:,$(FAST_SLICE_LAYOUT)/final/obe_slice.gds $(FAST_SLICE_LAYOUT)/final/obe_slice.def \
	$(FAST_SLICE_LAYOUT)/final/obe_slice.v $(FAST_SLICE_LAYOUT)/final/obe_slice.odb $(FAST_SLICE_VIEWS) \
	$(foreach corner,SS TT FF,$(FAST_SLICE_LAYOUT)/views/obe_slice_$(corner).spef) $(FAST_SLICE_SDC) constraints/obe_slice_shift.sdc)

.PHONY: handoff-fast
handoff-fast: fast-top
	python3 tools/handoff.py --out $(HANDOFF)/fast $(addprefix --file ,$(HANDOFF_FAST_FILES)) \
		--report obe_slice:build/signoff_full/obe_slice_fast --report aboyne_obe:build/signoff_full/aboyne_obe_fast

# pictures of the grade's routed levels
.PHONY: picture-routed-fast
picture-routed-fast: fast-top
	@mkdir -p runs/img
	PICTURE_DEF=$(FAST_SLICE_LAYOUT)/final/obe_slice.def PICTURE_PNG=runs/img/obe_slice_fast_routed.png \
		$(PICTURE_RUN) flow/common/picture.tcl
	PICTURE_DEF=$(FAST_TOP_LAYOUT)/final/aboyne_obe.def PICTURE_PNG=runs/img/aboyne_obe_fast_routed.png \
		PICTURE_LEFS=$(FAST_SLICE_LAYOUT)/views/obe_slice.lef $(PICTURE_RUN) flow/common/picture.tcl

# The grade's constraints and taps before routing, on its placed slice
.PHONY: early-fast
early-fast: synth-slice-fast
	$(FAST_MAKE) stitch-slice
	signoff run signoff/obe_slice_fast.toml --early $(FAST_SLICE_LAYOUT)/stitch/obe_slice.def --out build/signoff_early/obe_slice_fast

# The grade's bench at both levels. While the grade's sources equal the
# second revision's file for file, ci-function-eco2 runs that very bench,
# so this only compares the trees.
.PHONY: ci-function-fast
ci-function-fast: $(FAST_DESIGNS) $(ECO2_DESIGNS)
	@if diff -r -q $(ECO2_TREE) $(FAST_TREE) > build/fast/tree_diff.txt; then \
	  echo "ci-function-fast: the grade's sources equal the second revision's, whose bench ci-function-eco2 runs"; \
	else \
	  cat build/fast/tree_diff.txt; \
	  signoff run signoff/aboyne_obe_fast.toml --only lock,design,bench --out build/ci/aboyne_obe_fast && \
	  signoff run signoff/obe_slice_fast.toml --only lock,design,bench --out build/ci/obe_slice_fast; \
	fi

# Worst setup at SS and hold at FF of the register files' read side and
# write side, on the routed grade slice
SIDES_DIR = build/checks_fast/macro_sides

.PHONY: report-macro-sides-fast
report-macro-sides-fast:
	@mkdir -p $(SIDES_DIR)
	CHECK_DB=$(FAST_SLICE_LAYOUT)/final/obe_slice.odb CHECK_SPEF=$(SIDES_DIR)/obe_slice.spef $(PNR_RUN) -log $(SIDES_DIR)/extract.log \
		checks/extract.tcl > /dev/null
	for corner in SS FF; do \
	  SIDES_CORNER=$$corner SIDES_DB=$(FAST_SLICE_LAYOUT)/final/obe_slice.odb SIDES_SPEF=$(SIDES_DIR)/obe_slice.spef \
	  SIDES_SDC=$(FAST_SLICE_SDC) SIDES_OUT=$(SIDES_DIR)/sides_$$corner.txt $(PNR_RUN) -log $(SIDES_DIR)/sides_$$corner.log \
	    checks/macro_sides.tcl > /dev/null || { tail -3 $(SIDES_DIR)/sides_$$corner.log; exit 1; }; \
	done
	@cat $(SIDES_DIR)/sides_SS.txt $(SIDES_DIR)/sides_FF.txt
