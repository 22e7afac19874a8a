# Layout of both levels from the netlist to the GDS

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
LAYOUT_HOOKS = tools/pnr_hooks.tcl
PNR_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_ROUTE_THREADS ?= 8
PNR_ROUTE_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_splash -threads $(PNR_ROUTE_THREADS)
GDS_RUN = $(PYTHON_EXE) flow/common/merge_gds.py
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

SLICE_LAYOUT = build/obe_slice
TOP_LAYOUT = build/aboyne_obe
SLICE_NETLIST = $(SLICE_LAYOUT)/synth/obe_slice.v
TOP_NETLIST = $(TOP_LAYOUT)/synth/aboyne_obe.v
SLICE_SDC = constraints/obe_slice_func.sdc
TOP_SDC = constraints/aboyne_obe_func.sdc
PLATFORM_TCL = flow/common/platform.tcl
SCAN_TCL = flow/common/scan.tcl
SPARES_TCL = flow/common/spares.tcl
REPORT_TCL = flow/common/report.tcl flow/common/gate.tcl
REPAIR_TCL = flow/common/corners.tcl flow/common/sdc_copy.tcl flow/common/clock.tcl flow/common/report.tcl
SLICE_FINISH_SETTINGS = flow/obe_slice/settings.tcl flow/obe_slice/finish_settings.tcl
HOOKS_TCL = flow/common/hooks.tcl $(LAYOUT_HOOKS)
SLICE_SETTINGS = flow/obe_slice/settings.tcl $(PLATFORM_TCL)
TOP_SETTINGS = flow/aboyne_obe/settings.tcl $(PLATFORM_TCL)
SLICE_VIEWS = $(SLICE_LAYOUT)/abstract/obe_slice.lef $(foreach corner,SS TT FF,$(SLICE_LAYOUT)/abstract/obe_slice_$(corner).lib)
SLICE_ROUTED_VIEWS = $(SLICE_LAYOUT)/views/obe_slice.lef $(foreach corner,SS TT FF,$(SLICE_LAYOUT)/views/obe_slice_$(corner).lib)

# A stage runs again only when the content of an input or the tool's version
# changes. Its inputs.sum is rewritten only then, so a new date alone redoes nothing.
STAMP = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(PNR_VERSION)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.DELETE_ON_ERROR:
.PHONY: FORCE floorplan-slice pdn-slice scan-slice place-slice spares-slice stitch-slice timing-slice \
	cts-slice groute-slice route-slice recover-slice final-slice gds-slice views-slice picture-routed-slice \
	abstract-slice check-floorplan-slice check-floorplan-bad check-gate-bad layout-ci-slice picture-slice \
	floorplan-top pdn-top scan-top place-top spares-top stitch-top timing-top check-floorplan-top picture-top \
	cts-top groute-top route-top holdfix-top final-top gds-top picture-routed-top views-top handoff
FORCE:

# slice stages
$(SLICE_LAYOUT)/floorplan/inputs.sum: $(SLICE_NETLIST) $(SLICE_SDC) flow/obe_slice/floorplan.tcl flow/obe_slice/pins.tcl $(SLICE_SETTINGS) $(SCAN_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/floorplan/obe_slice.odb: $(SLICE_LAYOUT)/floorplan/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/floorplan.tcl

$(SLICE_LAYOUT)/pdn/inputs.sum: $(SLICE_LAYOUT)/floorplan/obe_slice.odb flow/obe_slice/pdn.tcl $(SLICE_SETTINGS) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/pdn/obe_slice.odb: $(SLICE_LAYOUT)/pdn/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/pdn.tcl

$(SLICE_LAYOUT)/scan_swap/inputs.sum: $(SLICE_LAYOUT)/pdn/obe_slice.odb flow/obe_slice/scan_swap.tcl $(SLICE_SETTINGS) $(SCAN_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/scan_swap/obe_slice.odb: $(SLICE_LAYOUT)/scan_swap/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/scan_swap.tcl

$(SLICE_LAYOUT)/place/inputs.sum: $(SLICE_LAYOUT)/scan_swap/obe_slice.odb $(SLICE_SDC) flow/obe_slice/place.tcl $(SLICE_SETTINGS) $(HOOKS_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/place/obe_slice.odb: $(SLICE_LAYOUT)/place/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/place.tcl

$(SLICE_LAYOUT)/spares/inputs.sum: $(SLICE_LAYOUT)/place/obe_slice.odb flow/obe_slice/spares.tcl $(SLICE_SETTINGS) $(SPARES_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/spares/obe_slice.odb: $(SLICE_LAYOUT)/spares/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/spares.tcl

$(SLICE_LAYOUT)/stitch/inputs.sum: $(SLICE_LAYOUT)/spares/obe_slice.odb $(SLICE_SDC) flow/obe_slice/scan_stitch.tcl flow/obe_slice/pins.tcl $(SLICE_SETTINGS) $(SCAN_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/stitch/obe_slice.odb: $(SLICE_LAYOUT)/stitch/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/scan_stitch.tcl

$(SLICE_LAYOUT)/timing/inputs.sum: $(SLICE_LAYOUT)/stitch/obe_slice.odb $(SLICE_SDC) flow/obe_slice/timing.tcl $(SLICE_SETTINGS) $(REPORT_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/timing/summary.txt: $(SLICE_LAYOUT)/timing/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/timing.tcl

$(SLICE_LAYOUT)/cts/inputs.sum: $(SLICE_LAYOUT)/stitch/obe_slice.odb $(SLICE_SDC) flow/obe_slice/cts.tcl flow/common/macro_clock.tcl $(SLICE_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) $(SCAN_TCL) $(SPARES_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/cts/obe_slice.odb: $(SLICE_LAYOUT)/cts/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/cts.tcl

$(SLICE_LAYOUT)/groute/inputs.sum: $(SLICE_LAYOUT)/cts/obe_slice.odb $(SLICE_SDC) flow/obe_slice/groute.tcl $(SLICE_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/groute/obe_slice.odb: $(SLICE_LAYOUT)/groute/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/groute.tcl

$(SLICE_LAYOUT)/route/inputs.sum: $(SLICE_LAYOUT)/groute/obe_slice.odb flow/obe_slice/route.tcl $(SLICE_FINISH_SETTINGS) flow/common/corners.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/route/obe_slice.odb: $(SLICE_LAYOUT)/route/inputs.sum
	$(PNR_ROUTE_RUN) -log $(@D)/run.log flow/obe_slice/route.tcl

$(SLICE_LAYOUT)/recover/inputs.sum: $(SLICE_LAYOUT)/route/obe_slice.odb $(SLICE_SDC) flow/obe_slice/recover.tcl $(SLICE_FINISH_SETTINGS) $(REPAIR_TCL) flow/common/vt_recover.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/recover/obe_slice.odb: $(SLICE_LAYOUT)/recover/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/recover.tcl

$(SLICE_LAYOUT)/final/inputs.sum: $(SLICE_LAYOUT)/recover/obe_slice.odb $(SLICE_SDC) flow/obe_slice/final.tcl $(SLICE_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/final/obe_slice.def: $(SLICE_LAYOUT)/final/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/obe_slice/final.tcl

# The final stage writes the database and netlist beside the DEF.
$(SLICE_LAYOUT)/final/obe_slice.odb $(SLICE_LAYOUT)/final/obe_slice.v: $(SLICE_LAYOUT)/final/obe_slice.def ;

$(SLICE_LAYOUT)/gds/inputs.sum: $(SLICE_LAYOUT)/final/obe_slice.def flow/common/merge_gds.py FORCE
	$(STAMP)
$(SLICE_LAYOUT)/final/obe_slice.gds: $(SLICE_LAYOUT)/gds/inputs.sum
	$(GDS_RUN) --def $(SLICE_LAYOUT)/final/obe_slice.def --empty 'fakeregfile_.*' --out $@ \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef > $(<D)/run.log

$(SLICE_LAYOUT)/views/inputs.sum: $(SLICE_LAYOUT)/final/obe_slice.def $(SLICE_SDC) flow/obe_slice/views.tcl $(SLICE_SETTINGS) flow/common/sdc_copy.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/views/obe_slice_%.lib: $(SLICE_LAYOUT)/views/inputs.sum
	VIEW_CORNER=$* $(PNR_RUN) -log $(@D)/run_$*.log flow/obe_slice/views.tcl
$(SLICE_LAYOUT)/views/obe_slice.lef: $(SLICE_LAYOUT)/views/obe_slice_SS.lib

cts-slice: $(SLICE_LAYOUT)/cts/obe_slice.odb
groute-slice: $(SLICE_LAYOUT)/groute/obe_slice.odb
route-slice: $(SLICE_LAYOUT)/route/obe_slice.odb
recover-slice: $(SLICE_LAYOUT)/recover/obe_slice.odb
final-slice: $(SLICE_LAYOUT)/final/obe_slice.def
gds-slice: $(SLICE_LAYOUT)/final/obe_slice.gds
views-slice: $(SLICE_ROUTED_VIEWS)

picture-routed-slice: $(SLICE_LAYOUT)/final/obe_slice.def
	@mkdir -p runs/img
	PICTURE_DEF=$< PICTURE_PNG=runs/img/obe_slice_routed.png $(PICTURE_RUN) flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=runs/img/obe_slice_clock.png PICTURE_VIEW=clock $(PICTURE_RUN) flow/common/picture.tcl

$(SLICE_LAYOUT)/abstract/inputs.sum: $(SLICE_LAYOUT)/stitch/obe_slice.odb $(SLICE_SDC) flow/obe_slice/abstract.tcl $(SLICE_SETTINGS) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/abstract/obe_slice_%.lib: $(SLICE_LAYOUT)/abstract/inputs.sum
	ABSTRACT_CORNER=$* $(PNR_RUN) -log $(@D)/run_$*.log flow/obe_slice/abstract.tcl
$(SLICE_LAYOUT)/abstract/obe_slice.lef: $(SLICE_LAYOUT)/abstract/obe_slice_SS.lib

$(SLICE_LAYOUT)/check/inputs.sum: $(SLICE_LAYOUT)/stitch/obe_slice.odb $(SLICE_SDC) flow/check_floorplan.tcl $(SLICE_SETTINGS) $(SCAN_TCL) FORCE
	$(STAMP)
$(SLICE_LAYOUT)/check/floorplan.txt: $(SLICE_LAYOUT)/check/inputs.sum
	CHECK_LEVEL=obe_slice CHECK_DB=$(SLICE_LAYOUT)/stitch/obe_slice.odb $(PNR_RUN) -log $(@D)/run.log flow/check_floorplan.tcl > $@

floorplan-slice: $(SLICE_LAYOUT)/floorplan/obe_slice.odb
pdn-slice: $(SLICE_LAYOUT)/pdn/obe_slice.odb
scan-slice: $(SLICE_LAYOUT)/scan_swap/obe_slice.odb
place-slice: $(SLICE_LAYOUT)/place/obe_slice.odb
spares-slice: $(SLICE_LAYOUT)/spares/obe_slice.odb
stitch-slice: $(SLICE_LAYOUT)/stitch/obe_slice.odb
timing-slice: $(SLICE_LAYOUT)/timing/summary.txt
abstract-slice: $(SLICE_VIEWS)
check-floorplan-slice: $(SLICE_LAYOUT)/check/floorplan.txt
layout-ci-slice: timing-slice check-floorplan-slice check-floorplan-bad check-gate-bad

# The bad case must fail on the checks that it was made for.
check-floorplan-bad: $(SLICE_LAYOUT)/stitch/obe_slice.odb
	@mkdir -p build/pnr_checks
	CHECK_LEVEL=obe_slice CHECK_DB=tests/cases/floorplan_bad.def $(PNR_RUN) -log build/pnr_checks/run.log \
		flow/check_floorplan.tcl > build/pnr_checks/floorplan.txt; test $$? -ne 0
	grep -q "^FAIL macros" build/pnr_checks/floorplan.txt
	grep -q "^FAIL pins" build/pnr_checks/floorplan.txt
	grep -q "^FAIL channels" build/pnr_checks/floorplan.txt
	$(PNR_RUN) -log build/pnr_checks/break.log tests/cases/scan_chain_break.tcl
	CHECK_LEVEL=obe_slice CHECK_DB=build/pnr_checks/chain_break.odb $(PNR_RUN) -log build/pnr_checks/chains.log \
		flow/check_floorplan.tcl > build/pnr_checks/chains.txt; test $$? -ne 0
	grep -q "^FAIL chains" build/pnr_checks/chains.txt
	@echo "the bad floorplan and the broken chain fail as they should"

check-gate-bad: $(SLICE_LAYOUT)/stitch/obe_slice.odb
	@mkdir -p build/pnr_checks
	$(PNR_RUN) -log build/pnr_checks/gate.log tests/cases/gate_faults.tcl
	grep -q "^FAIL unconstrained endpoints" build/pnr_checks/gate.txt
	grep -q "^FAIL constraint matches nothing" build/pnr_checks/gate.txt
	grep -q "^FAIL macro .* overlaps" build/pnr_checks/gate.txt
	grep -q "^FAIL .* supply pins on no supply net" build/pnr_checks/gate.txt
	@echo "the faulty slice fails the landing gate as it should"

CELL_LEFS = $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

picture-slice: $(SLICE_LAYOUT)/stitch/obe_slice.odb
	@mkdir -p runs/img
	PICTURE_DEF=$(SLICE_LAYOUT)/stitch/obe_slice.def PICTURE_PNG=runs/img/obe_slice_placed.png \
		$(PICTURE_RUN) flow/common/picture.tcl
	python3 flow/common/module_map.py $(SLICE_LAYOUT)/stitch/obe_slice.def runs/img/obe_slice_modules.png \
		'spares=^spare_' 'accumulate=u_level_pipe\.(acc_|written|prefetched)' 'lists=u_level_pipe\.(u_best_levels|u_held_ticks)' \
		$(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# top stages
# Every stage before the tree reads the slice's placed views, whose timing
# steers placement and repair, so each counts them among its inputs.
$(TOP_LAYOUT)/floorplan/inputs.sum: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS) flow/aboyne_obe/floorplan.tcl flow/aboyne_obe/pins.tcl $(TOP_SETTINGS) $(SCAN_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/floorplan/aboyne_obe.odb: $(TOP_LAYOUT)/floorplan/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/floorplan.tcl

$(TOP_LAYOUT)/pdn/inputs.sum: $(TOP_LAYOUT)/floorplan/aboyne_obe.odb flow/aboyne_obe/pdn.tcl $(TOP_SETTINGS) FORCE
	$(STAMP)
$(TOP_LAYOUT)/pdn/aboyne_obe.odb: $(TOP_LAYOUT)/pdn/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/pdn.tcl

$(TOP_LAYOUT)/scan_swap/inputs.sum: $(TOP_LAYOUT)/pdn/aboyne_obe.odb flow/aboyne_obe/scan_swap.tcl $(TOP_SETTINGS) $(SCAN_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/scan_swap/aboyne_obe.odb: $(TOP_LAYOUT)/scan_swap/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/scan_swap.tcl

$(TOP_LAYOUT)/place/inputs.sum: $(TOP_LAYOUT)/scan_swap/aboyne_obe.odb $(TOP_SDC) $(SLICE_VIEWS) flow/aboyne_obe/place.tcl $(TOP_SETTINGS) $(HOOKS_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/place/aboyne_obe.odb: $(TOP_LAYOUT)/place/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/place.tcl

$(TOP_LAYOUT)/spares/inputs.sum: $(TOP_LAYOUT)/place/aboyne_obe.odb $(SLICE_VIEWS) flow/aboyne_obe/spares.tcl $(TOP_SETTINGS) $(SPARES_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/spares/aboyne_obe.odb: $(TOP_LAYOUT)/spares/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/spares.tcl

$(TOP_LAYOUT)/stitch/inputs.sum: $(TOP_LAYOUT)/spares/aboyne_obe.odb $(TOP_SDC) $(SLICE_VIEWS) flow/aboyne_obe/scan_stitch.tcl flow/aboyne_obe/pins.tcl $(TOP_SETTINGS) $(SCAN_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/stitch/aboyne_obe.odb: $(TOP_LAYOUT)/stitch/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/scan_stitch.tcl

$(TOP_LAYOUT)/timing/inputs.sum: $(TOP_LAYOUT)/stitch/aboyne_obe.odb $(TOP_SDC) $(SLICE_VIEWS) flow/aboyne_obe/timing.tcl $(TOP_SETTINGS) $(REPORT_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/timing/summary.txt: $(TOP_LAYOUT)/timing/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/timing.tcl

$(TOP_LAYOUT)/check/inputs.sum: $(TOP_LAYOUT)/stitch/aboyne_obe.odb $(TOP_SDC) flow/check_floorplan.tcl $(TOP_SETTINGS) $(SCAN_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/check/floorplan.txt: $(TOP_LAYOUT)/check/inputs.sum
	CHECK_LEVEL=aboyne_obe CHECK_DB=$(TOP_LAYOUT)/stitch/aboyne_obe.odb $(PNR_RUN) -log $(@D)/run.log flow/check_floorplan.tcl > $@

TOP_FINISH_SETTINGS = flow/aboyne_obe/settings.tcl flow/aboyne_obe/finish_settings.tcl

$(TOP_LAYOUT)/cts/inputs.sum: $(TOP_LAYOUT)/stitch/aboyne_obe.odb $(SLICE_ROUTED_VIEWS) $(TOP_SDC) flow/aboyne_obe/cts.tcl $(TOP_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) $(SCAN_TCL) $(SPARES_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/cts/aboyne_obe.odb: $(TOP_LAYOUT)/cts/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/cts.tcl

$(TOP_LAYOUT)/groute/inputs.sum: $(TOP_LAYOUT)/cts/aboyne_obe.odb $(TOP_SDC) flow/aboyne_obe/groute.tcl $(TOP_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/groute/aboyne_obe.odb: $(TOP_LAYOUT)/groute/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/groute.tcl

$(TOP_LAYOUT)/route/inputs.sum: $(TOP_LAYOUT)/groute/aboyne_obe.odb flow/aboyne_obe/route.tcl $(TOP_FINISH_SETTINGS) flow/common/corners.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/route/aboyne_obe.odb: $(TOP_LAYOUT)/route/inputs.sum
	$(PNR_ROUTE_RUN) -log $(@D)/run.log flow/aboyne_obe/route.tcl

$(TOP_LAYOUT)/holdfix/inputs.sum: $(TOP_LAYOUT)/route/aboyne_obe.odb $(TOP_SDC) flow/aboyne_obe/holdfix.tcl $(TOP_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/holdfix/aboyne_obe.odb: $(TOP_LAYOUT)/holdfix/inputs.sum
	$(PNR_ROUTE_RUN) -log $(@D)/run.log flow/aboyne_obe/holdfix.tcl

$(TOP_LAYOUT)/final/inputs.sum: $(TOP_LAYOUT)/holdfix/aboyne_obe.odb $(TOP_SDC) flow/aboyne_obe/final.tcl $(TOP_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/final/aboyne_obe.def: $(TOP_LAYOUT)/final/inputs.sum
	$(PNR_RUN) -log $(@D)/run.log flow/aboyne_obe/final.tcl

$(TOP_LAYOUT)/final/aboyne_obe.odb $(TOP_LAYOUT)/final/aboyne_obe.v: $(TOP_LAYOUT)/final/aboyne_obe.def ;

$(TOP_LAYOUT)/gds/inputs.sum: $(TOP_LAYOUT)/final/aboyne_obe.def $(SLICE_LAYOUT)/final/obe_slice.gds $(SLICE_ROUTED_VIEWS) flow/common/merge_gds.py FORCE
	$(STAMP)
$(TOP_LAYOUT)/final/aboyne_obe.gds: $(TOP_LAYOUT)/gds/inputs.sum
	$(GDS_RUN) --def $(TOP_LAYOUT)/final/aboyne_obe.def --empty 'fakeram7_.*' --out $@ \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef --lef $(SLICE_LAYOUT)/views/obe_slice.lef \
		--gds $(SLICE_LAYOUT)/final/obe_slice.gds > $(<D)/run.log

$(TOP_LAYOUT)/views/inputs.sum: $(TOP_LAYOUT)/final/aboyne_obe.def $(TOP_SDC) flow/aboyne_obe/views.tcl $(TOP_FINISH_SETTINGS) $(SLICE_ROUTED_VIEWS) flow/common/sdc_copy.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(TOP_LAYOUT)/views/aboyne_obe_%.lib: $(TOP_LAYOUT)/views/inputs.sum
	VIEW_CORNER=$* $(PNR_RUN) -log $(@D)/run_$*.log flow/aboyne_obe/views.tcl
$(TOP_LAYOUT)/views/aboyne_obe.lef: $(TOP_LAYOUT)/views/aboyne_obe_SS.lib

TOP_VIEWS = $(TOP_LAYOUT)/views/aboyne_obe.lef $(foreach corner,SS TT FF,$(TOP_LAYOUT)/views/aboyne_obe_$(corner).lib)

# Hand-off to integration: both levels' GDS, netlists, views, parasitics and
# constraints, with a manifest of checksums
HANDOFF = build/handoff
HANDOFF_BASE_FILES = $(addprefix aboyne_obe:,$(TOP_LAYOUT)/final/aboyne_obe.gds $(TOP_LAYOUT)/final/aboyne_obe.def \
	$(TOP_LAYOUT)/final/aboyne_obe.v $(TOP_LAYOUT)/final/aboyne_obe.odb $(TOP_VIEWS) \
	$(foreach corner,SS TT FF,$(TOP_LAYOUT)/views/aboyne_obe_$(corner).spef) constraints/aboyne_obe_func.sdc constraints/aboyne_obe_shift.sdc) \
	$(addprefix obe_slice:,$(SLICE_LAYOUT)/final/obe_slice.gds $(SLICE_LAYOUT)/final/obe_slice.def \
	$(SLICE_LAYOUT)/final/obe_slice.v $(SLICE_LAYOUT)/final/obe_slice.odb $(SLICE_ROUTED_VIEWS) \
	$(foreach corner,SS TT FF,$(SLICE_LAYOUT)/views/obe_slice_$(corner).spef) constraints/obe_slice_func.sdc constraints/obe_slice_shift.sdc)

views-top: $(TOP_VIEWS)

# Hand-off of both revisions, one folder each: every level's GDS, DEF,
# database, netlist, LEF, Liberty and SPEF at SS, TT and FF, its constraints
# by mode, and the timing and IR reports of its whole sign-off run, which
# must be of these very files (tools/handoff.py).
.PHONY: handoff handoff-base check-handoff-bad
handoff: handoff-base handoff-eco handoff-eco2 handoff-fast

handoff-base: $(TOP_LAYOUT)/final/aboyne_obe.gds $(TOP_VIEWS) $(SLICE_ROUTED_VIEWS)
	python3 tools/handoff.py --out $(HANDOFF)/base $(addprefix --file ,$(HANDOFF_BASE_FILES)) \
		--report obe_slice:build/signoff_full/obe_slice --report aboyne_obe:build/signoff_full/aboyne_obe

# The base slice's files with the ECO slice's report must be refused.
check-handoff-bad: $(SLICE_LAYOUT)/final/obe_slice.gds $(SLICE_ROUTED_VIEWS)
	python3 tools/handoff.py --out build/handoff_bad $(addprefix --file ,$(filter obe_slice:%,$(HANDOFF_BASE_FILES))) \
		--report obe_slice:build/signoff_full/obe_slice_eco > build/handoff_bad.log 2>&1; test $$? -ne 0
	grep -q "obe_slice: the report does not name the level's GDS among its inputs" build/handoff_bad.log
	@echo "check-handoff-bad: a report of another layout is refused"

cts-top: $(TOP_LAYOUT)/cts/aboyne_obe.odb
groute-top: $(TOP_LAYOUT)/groute/aboyne_obe.odb
route-top: $(TOP_LAYOUT)/route/aboyne_obe.odb
holdfix-top: $(TOP_LAYOUT)/holdfix/aboyne_obe.odb
final-top: $(TOP_LAYOUT)/final/aboyne_obe.def
gds-top: $(TOP_LAYOUT)/final/aboyne_obe.gds

picture-routed-top: $(TOP_LAYOUT)/final/aboyne_obe.def
	@mkdir -p runs/img
	PICTURE_DEF=$< PICTURE_PNG=runs/img/aboyne_obe_routed.png PICTURE_LEFS=$(SLICE_LAYOUT)/views/obe_slice.lef \
		$(PICTURE_RUN) flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=runs/img/aboyne_obe_clock.png PICTURE_LEFS=$(SLICE_LAYOUT)/views/obe_slice.lef PICTURE_VIEW=clock \
		$(PICTURE_RUN) flow/common/picture.tcl

floorplan-top: $(TOP_LAYOUT)/floorplan/aboyne_obe.odb
pdn-top: $(TOP_LAYOUT)/pdn/aboyne_obe.odb
scan-top: $(TOP_LAYOUT)/scan_swap/aboyne_obe.odb
place-top: $(TOP_LAYOUT)/place/aboyne_obe.odb
spares-top: $(TOP_LAYOUT)/spares/aboyne_obe.odb
stitch-top: $(TOP_LAYOUT)/stitch/aboyne_obe.odb
timing-top: $(TOP_LAYOUT)/timing/summary.txt
check-floorplan-top: $(TOP_LAYOUT)/check/floorplan.txt

picture-top: $(TOP_LAYOUT)/stitch/aboyne_obe.odb
	@mkdir -p runs/img
	PICTURE_DEF=$(TOP_LAYOUT)/stitch/aboyne_obe.def PICTURE_PNG=runs/img/aboyne_obe_placed.png \
		PICTURE_LEFS=$(SLICE_LAYOUT)/abstract/obe_slice.lef $(PICTURE_RUN) flow/common/picture.tcl
	python3 flow/common/module_map.py $(TOP_LAYOUT)/stitch/aboyne_obe.def runs/img/aboyne_obe_modules.png \
		'spares=^spare_' $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(SLICE_LAYOUT)/abstract/obe_slice.lef
