# The project's own layout checks on the routed levels, each with its bad case

PNR ?= laypnr
CHECK_THREADS ?= 4
CHECK_RUN = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)
CHECKS_OUT = build/checks
FLAT_OUT = $(CHECKS_OUT)/flat
CHECK_TOP ?= build/aboyne_obe/final
CHECK_SLICE ?= build/obe_slice/final
FLAT_LIMITS ?= signoff/aboyne_obe.limits.toml
CHECK_TOP_FUNC_SDC ?= constraints/aboyne_obe_func.sdc
CHECK_SLICE_FUNC_SDC ?= constraints/obe_slice_func.sdc
FLAT_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS FF TT,$(FLAT_OUT)/$(mode)_$(corner).txt))

.PHONY: checks-layout checks-layout-bad check-flat-timing check-flat-excerpt check-flat-excerpt-bad check-clock-flat check-slvt check-utilization \
	check-ir-split check-flat-timing-bad check-clock-flat-bad check-slvt-bad check-utilization-bad check-ir-split-bad \
	check-wires-over-slices check-wires-over-slices-bad check-model-exceptions check-model-exceptions-bad

checks-layout: check-flat-timing check-flat-excerpt check-clock-flat check-slvt check-utilization check-ir-split \
	check-wires-over-slices check-model-exceptions

# flat timing sessions, one for each mode and corner
$(FLAT_OUT)/aboyne_obe.spef: $(CHECK_TOP)/aboyne_obe.odb checks/extract.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_SPEF=$@ $(CHECK_RUN) checks/extract.tcl > $(FLAT_OUT)/extract_aboyne_obe.log 2>&1

$(FLAT_OUT)/obe_slice.spef: $(CHECK_SLICE)/obe_slice.odb checks/extract.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_SPEF=$@ $(CHECK_RUN) checks/extract.tcl > $(FLAT_OUT)/extract_obe_slice.log 2>&1

$(FLAT_OUT)/limits_%.tcl: $(FLAT_LIMITS) checks/clock_limits.py
	@mkdir -p $(@D)
	python3 checks/clock_limits.py $(FLAT_LIMITS) $* > $@

FLAT_INPUTS = $(FLAT_OUT)/aboyne_obe.spef $(FLAT_OUT)/obe_slice.spef $(CHECK_TOP)/aboyne_obe.v $(CHECK_SLICE)/obe_slice.v \
	$(FLAT_OUT)/limits_func.tcl $(FLAT_OUT)/limits_shift.tcl checks/flat_timing.tcl \
	$(CHECK_TOP_FUNC_SDC) constraints/aboyne_obe_shift.sdc

# Sessions run one after another, since each takes all the threads.
.NOTPARALLEL: checks-layout check-flat-timing check-clock-flat
$(FLAT_OUT)/%.txt: $(FLAT_INPUTS)
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_TOP_FUNC_SDC=$(CHECK_TOP_FUNC_SDC) \
	CHECK_TOP_NETLIST=$(CHECK_TOP)/aboyne_obe.v CHECK_SLICE_NETLIST=$(CHECK_SLICE)/obe_slice.v \
	CHECK_TOP_SPEF=$(FLAT_OUT)/aboyne_obe.spef CHECK_SLICE_SPEF=$(FLAT_OUT)/obe_slice.spef CHECK_OUT=$(FLAT_OUT) \
	CHECK_LIMITS_TCL=$(FLAT_OUT)/limits_$(word 1,$(subst _, ,$*)).tcl \
		$(CHECK_RUN) checks/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 || { tail -3 $(FLAT_OUT)/$*.log; exit 1; }

$(FLAT_OUT)/clock_%.txt: $(FLAT_OUT)/func_%.txt
	@test -s $@ || { echo "$@ is missing, so $< must be timed again"; exit 1; }

check-flat-timing: $(FLAT_SESSIONS)
	@set -o pipefail; python3 checks/flat_results.py timing $^ | tee $(CHECKS_OUT)/flat_timing.txt

# the worst flat path of each check and mode, in a few figures
FLAT_REVISION ?= base
check-flat-excerpt: $(FLAT_SESSIONS)
	@set -o pipefail; python3 checks/flat_excerpt.py --revision $(FLAT_REVISION) \
		$(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_OUT)/$(mode)_$(corner)_paths.rpt)) | tee $(CHECKS_OUT)/flat_excerpt.txt

check-clock-flat: $(FLAT_OUT)/clock_SS.txt $(FLAT_OUT)/clock_FF.txt
	@set -o pipefail; python3 checks/flat_results.py clock $^ | tee $(CHECKS_OUT)/clock_flat.txt

# SLVT share of the whole block
check-slvt:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; python3 checks/slvt_share.py --top $(CHECK_TOP)/aboyne_obe.v --slice $(CHECK_SLICE)/obe_slice.v \
		| tee $(CHECKS_OUT)/slvt.txt

# The top's signal wires above the slices, by layer. Flat timing extracts
# each level alone, so the layer just above the slices' M5 must stay clear.
CHECK_SLICE_LEF ?= build/obe_slice/views/obe_slice.lef
check-wires-over-slices:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; python3 checks/wires_over_slices.py $(CHECK_TOP)/aboyne_obe.def --lef $(CHECK_SLICE_LEF) --max M6=0 \
		| tee $(CHECKS_OUT)/wires_over_slices.txt

# The top's timing model leaves out exceptions with -through or -to: none of
# their paths may start or end at a port, where the model's arcs lie
EXCEPTIONS_RUN = MODEL_DB=$(CHECK_TOP)/aboyne_obe.odb MODEL_SLICE_DIR=$(dir $(CHECK_SLICE_LEF)) $(CHECK_RUN) \
	flow/aboyne_obe/model_exceptions.tcl

check-model-exceptions:
	@mkdir -p $(CHECKS_OUT)/model_exceptions
	@set -o pipefail; MODEL_SDC=$(CHECK_TOP_FUNC_SDC) MODEL_OUT=$(CHECKS_OUT)/model_exceptions $(EXCEPTIONS_RUN) \
		> $(CHECKS_OUT)/model_exceptions/run.log 2>&1 || { tail -12 $(CHECKS_OUT)/model_exceptions/run.log; exit 1; }
	@cat $(CHECKS_OUT)/model_exceptions/model_exceptions.txt; tail -1 $(CHECKS_OUT)/model_exceptions/run.log

# slice utilization at the floorplan and the channels of the top's slice array
CHECK_FLOORPLAN_DB ?= build/obe_slice/floorplan/obe_slice.odb
CHECK_TOP_DEF ?= $(CHECK_TOP)/aboyne_obe.def
CHECK_SLICE_LEF ?= build/obe_slice/views/obe_slice.lef

check-utilization:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_TOP_DEF=$(CHECK_TOP_DEF) CHECK_SLICE_LEF=$(CHECK_SLICE_LEF) \
		$(CHECK_RUN) checks/slice_floorplan.tcl > $(CHECKS_OUT)/utilization.log 2>&1; status=$$?; \
	grep -E '^(core|utilization|channel|PASS|FAIL) ' $(CHECKS_OUT)/utilization.log | tee $(CHECKS_OUT)/utilization.txt; \
	test $$status -eq 0 || { tail -3 $(CHECKS_OUT)/utilization.log; exit 1; }

# IR drop of both levels against their shares
CHECK_TOP_REPORT ?= build/signoff_full/aboyne_obe/report.json
CHECK_SLICE_REPORT ?= build/signoff_full/obe_slice/report.json
IR_TOP_LIMITS ?= signoff/aboyne_obe.limits.toml
IR_SLICE_LIMITS ?= signoff/obe_slice.limits.toml

check-ir-split:
	@mkdir -p $(CHECKS_OUT)
	@set -o pipefail; python3 checks/ir_split.py --top-report $(CHECK_TOP_REPORT) --slice-report $(CHECK_SLICE_REPORT) \
		--top-limits $(IR_TOP_LIMITS) --slice-limits $(IR_SLICE_LIMITS) \
		| tee $(CHECKS_OUT)/ir_split.txt

# Each check must fail on its bad case, and for the reason that the case was made for.
checks-layout-bad: check-flat-timing-bad check-flat-excerpt-bad check-clock-flat-bad check-slvt-bad check-utilization-bad check-ir-split-bad \
	check-wires-over-slices-bad check-model-exceptions-bad
	@echo "every layout check fails on its bad case as it should"

BAD_OUT = $(CHECKS_OUT)/bad

check-flat-timing-bad: $(FLAT_OUT)/aboyne_obe.spef $(FLAT_OUT)/obe_slice.spef
	@mkdir -p $(BAD_OUT)
	python3 checks/clock_limits.py tests/cases/flat_timing_fast_clock.toml func > $(BAD_OUT)/limits_func.tcl
	CHECK_MODE=func CHECK_CORNER=SS CHECK_TOP_NETLIST=$(CHECK_TOP)/aboyne_obe.v CHECK_SLICE_NETLIST=$(CHECK_SLICE)/obe_slice.v \
	CHECK_TOP_SPEF=$(FLAT_OUT)/aboyne_obe.spef CHECK_SLICE_SPEF=$(FLAT_OUT)/obe_slice.spef CHECK_OUT=$(BAD_OUT) \
	CHECK_LIMITS_TCL=$(BAD_OUT)/limits_func.tcl $(CHECK_RUN) checks/flat_timing.tcl > $(BAD_OUT)/func_SS.log 2>&1
	python3 checks/flat_results.py timing $(BAD_OUT)/func_SS.txt > $(BAD_OUT)/flat_timing.txt; test $$? -ne 0
	grep -q "^FAIL flat timing: .*setup -[0-9.]* ps inside a slice" $(BAD_OUT)/flat_timing.txt
	@tail -1 $(BAD_OUT)/flat_timing.txt

# a path whose slack line is cut off
check-flat-excerpt-bad:
	@mkdir -p $(BAD_OUT)
	python3 checks/flat_excerpt.py tests/cases/flat_paths_cut.rpt > $(BAD_OUT)/flat_excerpt.txt; test $$? -ne 0
	grep -q "^FAIL flat excerpt: tests/cases/flat_paths_cut.rpt:1: no slack in the path" $(BAD_OUT)/flat_excerpt.txt
	@tail -1 $(BAD_OUT)/flat_excerpt.txt

check-clock-flat-bad:
	@mkdir -p $(BAD_OUT)
	python3 checks/flat_results.py clock tests/cases/clock_skewed.txt > $(BAD_OUT)/clock_flat.txt; test $$? -ne 0
	grep -q "^FAIL flat clock: .*insertion .* over 595; .*skew .* over 100" $(BAD_OUT)/clock_flat.txt
	@tail -1 $(BAD_OUT)/clock_flat.txt

check-slvt-bad:
	@mkdir -p $(BAD_OUT)
	python3 checks/slvt_share.py --top tests/cases/slvt_heavy.v --slice tests/cases/slvt_heavy.v > $(BAD_OUT)/slvt.txt; test $$? -ne 0
	grep -q "^FAIL SLVT share: [0-9.]*% of" $(BAD_OUT)/slvt.txt
	@tail -1 $(BAD_OUT)/slvt.txt

check-utilization-bad:
	@mkdir -p $(BAD_OUT)
	CHECK_DB=tests/cases/slice_floorplan_sparse.def CHECK_TOP_DEF=tests/cases/slice_array_wide.def \
	CHECK_SLICE_LEF=tests/cases/slice_outline.lef $(CHECK_RUN) checks/slice_floorplan.tcl > $(BAD_OUT)/utilization.txt 2>&1; \
		test $$? -ne 0
	grep -q "^FAIL slice floorplan: .*utilization .* outside 54 +- 1; .*channel .* over 10.0" $(BAD_OUT)/utilization.txt
	@tail -1 $(BAD_OUT)/utilization.txt

check-ir-split-bad:
	@mkdir -p $(BAD_OUT)
	python3 checks/ir_split.py --top-report tests/cases/ir_report_over.json --slice-report tests/cases/ir_report_over.json \
		> $(BAD_OUT)/ir_split.txt; test $$? -ne 0
	grep -q "^FAIL IR split: .*VDD slice .* over its 1%; VDD sum .* over 3%" $(BAD_OUT)/ir_split.txt
	@tail -1 $(BAD_OUT)/ir_split.txt

# the constraints with one more exception, whose -to names an output port
# and so covers the paths into it from rst_n as well
check-model-exceptions-bad:
	@mkdir -p $(BAD_OUT)/model_exceptions
	cat constraints/aboyne_obe_func.sdc tests/cases/model_exception_port.sdc > $(BAD_OUT)/model_exceptions/with_port.sdc
	MODEL_SDC=$(BAD_OUT)/model_exceptions/with_port.sdc MODEL_OUT=$(BAD_OUT)/model_exceptions $(EXCEPTIONS_RUN) \
		> $(BAD_OUT)/model_exceptions/run.log 2>&1; test $$? -ne 0
	grep -q "^model exceptions: FAIL, 2 ports lie on paths" $(BAD_OUT)/model_exceptions/run.log
	grep -q "^  port trig_valid" $(BAD_OUT)/model_exceptions/model_exceptions.txt
	grep -q "^  port rst_n" $(BAD_OUT)/model_exceptions/model_exceptions.txt
	@tail -1 $(BAD_OUT)/model_exceptions/run.log

check-wires-over-slices-bad:
	@mkdir -p $(BAD_OUT)
	python3 checks/wires_over_slices.py tests/cases/wires_over_slice.def --lef tests/cases/slice_outline.lef --max M6=0 \
		> $(BAD_OUT)/wires_over_slices.txt; test $$? -ne 0
	grep -q "^wires over slices: FAIL: u_slice0 has 140.7 um on M6, over 0" $(BAD_OUT)/wires_over_slices.txt
	@tail -1 $(BAD_OUT)/wires_over_slices.txt

# Hold at each top input port and slice pin at one corner: the top alone and
# the slice alone, each against the flat hierarchy
PORT_HOLD_OUT = $(CHECKS_OUT)/port_hold
PORT_HOLD_CORNER ?= FF
PORT_HOLD_VIEWS ?= $(CHECK_SLICE)/../views
PORT_HOLD_READINGS = $(foreach mode,func shift,$(foreach side,top flat slice,$(PORT_HOLD_OUT)/readings/$(side)_$(mode).txt))

.PHONY: check-port-hold check-port-hold-bad
.NOTPARALLEL: check-port-hold

# The parasitics are extracted again here for whichever tree CHECK_TOP and
# CHECK_SLICE name. They follow the databases' content, not their dates,
# because another tree's files can be older than the last extraction.
$(PORT_HOLD_OUT)/aboyne_obe.sha256: FORCE
	$(call stamp,$@,$(CHECK_TOP)/aboyne_obe.odb checks/extract.tcl,)

$(PORT_HOLD_OUT)/obe_slice.sha256: FORCE
	$(call stamp,$@,$(CHECK_SLICE)/obe_slice.odb checks/extract.tcl,)

$(PORT_HOLD_OUT)/aboyne_obe.spef: $(PORT_HOLD_OUT)/aboyne_obe.sha256
	CHECK_DB=$(CHECK_TOP)/aboyne_obe.odb CHECK_SPEF=$@ $(CHECK_RUN) checks/extract.tcl \
		> $(PORT_HOLD_OUT)/extract_aboyne_obe.log 2>&1 || { tail -3 $(PORT_HOLD_OUT)/extract_aboyne_obe.log; exit 1; }

$(PORT_HOLD_OUT)/obe_slice.spef: $(PORT_HOLD_OUT)/obe_slice.sha256
	CHECK_DB=$(CHECK_SLICE)/obe_slice.odb CHECK_SPEF=$@ $(CHECK_RUN) checks/extract.tcl \
		> $(PORT_HOLD_OUT)/extract_obe_slice.log 2>&1 || { tail -3 $(PORT_HOLD_OUT)/extract_obe_slice.log; exit 1; }

# Sign-off's extraction of each level at one corner, where sign-off has run.
# The top and the slice alone read it, and flat reads the extraction above.
port_signoff_spef = $(wildcard $(dir $(CHECK_$(1)_REPORT))parasitics/$(2).spef)

# inputs of the readings at one corner
port_reading_inputs = $(CHECK_TOP)/aboyne_obe.v $(CHECK_SLICE)/obe_slice.v $(PORT_HOLD_VIEWS)/obe_slice.lef \
	$(PORT_HOLD_VIEWS)/obe_slice_$(1).lib $(call port_signoff_spef,TOP,$(1)) $(call port_signoff_spef,SLICE,$(1)) \
	checks/port_hold.tcl flow/common/platform.tcl \
	$(CHECK_TOP_FUNC_SDC) constraints/aboyne_obe_shift.sdc $(CHECK_SLICE_FUNC_SDC) \
	constraints/obe_slice_shift.sdc

# one session for each side and mode, at a corner and path delay
define port_session
	@mkdir -p $(@D)
	CHECK_SIDE=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_CORNER=$(1) CHECK_DELAY=$(2) \
	CHECK_TOP_FUNC_SDC=$(CHECK_TOP_FUNC_SDC) CHECK_SLICE_FUNC_SDC=$(CHECK_SLICE_FUNC_SDC) \
	CHECK_TOP_DB=$(CHECK_TOP)/aboyne_obe.odb CHECK_TOP_NETLIST=$(CHECK_TOP)/aboyne_obe.v \
	CHECK_SLICE_DB=$(CHECK_SLICE)/obe_slice.odb CHECK_SLICE_NETLIST=$(CHECK_SLICE)/obe_slice.v \
	CHECK_SLICE_VIEWS=$(PORT_HOLD_VIEWS) CHECK_TOP_SPEF=$(PORT_HOLD_OUT)/aboyne_obe.spef \
	CHECK_SLICE_SPEF=$(PORT_HOLD_OUT)/obe_slice.spef CHECK_READING=$@ \
	CHECK_TOP_SIGNOFF_SPEF=$(call port_signoff_spef,TOP,$(1)) CHECK_SLICE_SIGNOFF_SPEF=$(call port_signoff_spef,SLICE,$(1)) \
		$(CHECK_RUN) checks/port_hold.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }
endef

$(PORT_HOLD_OUT)/readings.sha256: FORCE
	$(call stamp,$@,$(call port_reading_inputs,$(PORT_HOLD_CORNER)),$(PORT_HOLD_CORNER))

$(PORT_HOLD_OUT)/readings/%.txt: $(PORT_HOLD_OUT)/readings.sha256 $(PORT_HOLD_OUT)/aboyne_obe.spef $(PORT_HOLD_OUT)/obe_slice.spef
	$(call port_session,$(PORT_HOLD_CORNER),min)

check-port-hold: $(PORT_HOLD_READINGS)
	@for mode in func shift; do \
		python3 checks/port_hold.py $(PORT_HOLD_OUT)/readings/{top,flat,slice}_$$mode.txt \
			--out $(PORT_HOLD_OUT)/port_hold_$${mode}_$(PORT_HOLD_CORNER).txt || exit 1; echo; done

# a flat reading that lacks one slice pin, and one with a slack that has its unit
check-port-hold-bad:
	@mkdir -p $(PORT_HOLD_OUT)/bad
	python3 checks/port_hold.py tests/cases/port_hold_top.txt tests/cases/port_hold_flat_missing.txt \
		tests/cases/port_hold_slice.txt > $(PORT_HOLD_OUT)/bad/port_hold_missing.txt; test $$? -ne 0
	grep -q "^FAIL port hold: 1 pin can't be compared: u_slice1/op_ready is read in the top alone and not in flat" \
		$(PORT_HOLD_OUT)/bad/port_hold_missing.txt
	python3 checks/port_hold.py tests/cases/port_hold_top.txt tests/cases/port_hold_flat_unparsed.txt \
		tests/cases/port_hold_slice.txt > $(PORT_HOLD_OUT)/bad/port_hold_unparsed.txt; test $$? -ne 0
	grep -q "^FAIL port hold: tests/cases/port_hold_flat_unparsed.txt:11: unparsed slack '88.1ps'" \
		$(PORT_HOLD_OUT)/bad/port_hold_unparsed.txt
	@tail -1 $(PORT_HOLD_OUT)/bad/port_hold_missing.txt; tail -1 $(PORT_HOLD_OUT)/bad/port_hold_unparsed.txt

# Setup at each top port and slice pin at one corner, on the parasitics of the
# hold check, with the pass-through ports from the top to the slices
PORT_SETUP_OUT = $(CHECKS_OUT)/port_setup
PORT_SETUP_CORNER ?= SS
PORT_SETUP_READINGS = $(foreach mode,func shift,$(foreach side,top flat slice,$(PORT_SETUP_OUT)/readings/$(side)_$(mode).txt))

.PHONY: check-port-setup check-port-setup-bad
.NOTPARALLEL: check-port-setup

$(PORT_SETUP_OUT)/readings.sha256: FORCE
	$(call stamp,$@,$(call port_reading_inputs,$(PORT_SETUP_CORNER)),$(PORT_SETUP_CORNER) max)

$(PORT_SETUP_OUT)/readings/%.txt: $(PORT_SETUP_OUT)/readings.sha256 $(PORT_HOLD_OUT)/aboyne_obe.spef \
		$(PORT_HOLD_OUT)/obe_slice.spef
	$(call port_session,$(PORT_SETUP_CORNER),max)

check-port-setup: $(PORT_SETUP_READINGS)
	@for mode in func shift; do \
		python3 checks/port_hold.py --check setup $(PORT_SETUP_OUT)/readings/{top,flat,slice}_$$mode.txt \
			--out $(PORT_SETUP_OUT)/port_setup_$${mode}_$(PORT_SETUP_CORNER).txt || exit 1; echo; done

# Small readings that pass as they stand, then a flat reading that lacks one
# pass-through port, one with an arrival that has its unit, and a hold reading
# where setup is asked for
PORT_SETUP_CASE = python3 checks/port_hold.py --check setup tests/cases/port_setup_top.txt

check-port-setup-bad:
	@mkdir -p $(PORT_SETUP_OUT)/bad
	$(PORT_SETUP_CASE) tests/cases/port_setup_flat.txt tests/cases/port_setup_slice.txt \
		> $(PORT_SETUP_OUT)/bad/port_setup_small.txt
	$(PORT_SETUP_CASE) tests/cases/port_setup_flat_untraced.txt tests/cases/port_setup_slice.txt \
		> $(PORT_SETUP_OUT)/bad/port_setup_untraced.txt; test $$? -ne 0
	grep -q "^FAIL port setup: 1 pass-through port can't be compared: scan_out\[10\] > u_slice2/scan_out\[2\] is traced in \
the top alone and not in flat" \
		$(PORT_SETUP_OUT)/bad/port_setup_untraced.txt
	$(PORT_SETUP_CASE) tests/cases/port_setup_flat_unparsed.txt tests/cases/port_setup_slice.txt \
		> $(PORT_SETUP_OUT)/bad/port_setup_unparsed.txt; test $$? -ne 0
	grep -q "^FAIL port setup: tests/cases/port_setup_flat_unparsed.txt:23: unparsed arrival '880.1ps'" \
		$(PORT_SETUP_OUT)/bad/port_setup_unparsed.txt
	$(PORT_SETUP_CASE) tests/cases/port_hold_flat_missing.txt tests/cases/port_setup_slice.txt \
		> $(PORT_SETUP_OUT)/bad/port_setup_hold_reading.txt; test $$? -ne 0
	grep -q "^FAIL port setup: tests/cases/port_hold_flat_missing.txt: a hold reading, where a setup reading was expected" \
		$(PORT_SETUP_OUT)/bad/port_setup_hold_reading.txt
	@tail -1 $(PORT_SETUP_OUT)/bad/port_setup_untraced.txt; tail -1 $(PORT_SETUP_OUT)/bad/port_setup_unparsed.txt; \
		tail -1 $(PORT_SETUP_OUT)/bad/port_setup_hold_reading.txt

# Placed cells of each routed level by origin, threshold voltage and leakage.
# The sessions take a second or two, so they run every time, whichever build
# tree CELL_ORIGIN_BUILD names.
CELL_ORIGIN_BUILD ?= build
CELL_ORIGIN_SIGNOFF ?= build/signoff_full
CELL_ORIGIN_OUT = $(CHECKS_OUT)/cell_origin
CELL_ORIGIN_STAGES = place spares stitch cts groute final
CELL_ORIGIN_SESSION = CELL_ORIGIN_BUILD=$(CELL_ORIGIN_BUILD) $(CHECK_RUN) checks/cell_origin.tcl

.PHONY: check-cell-origin check-cell-origin-bad

check-cell-origin:
	@for level in obe_slice aboyne_obe; do \
		lists=$(CELL_ORIGIN_OUT)/$$level; mkdir -p $$lists; rm -f $(CELL_ORIGIN_OUT)/$$level.json; \
		CELL_ORIGIN_LEVEL=$$level CELL_ORIGIN_OUT=$$lists CELL_ORIGIN_STAGES="$(CELL_ORIGIN_STAGES)" CELL_ORIGIN_CORNER=SS \
			$(CELL_ORIGIN_SESSION) > $$lists/session_SS.log 2>&1 || { tail -3 $$lists/session_SS.log; exit 1; }; \
		CELL_ORIGIN_LEVEL=$$level CELL_ORIGIN_OUT=$$lists CELL_ORIGIN_CORNER=FF \
			$(CELL_ORIGIN_SESSION) > $$lists/session_FF.log 2>&1 || { tail -3 $$lists/session_FF.log; exit 1; }; \
	done
	@set -o pipefail; for level in obe_slice aboyne_obe; do \
		python3 checks/cell_origin.py level $$level --lists $(CELL_ORIGIN_OUT)/$$level \
			--netlist $(CELL_ORIGIN_BUILD)/$$level/synth/$$level.v --report $(CELL_ORIGIN_SIGNOFF)/$$level/report.json \
			--summary $(CELL_ORIGIN_OUT)/$$level.json | tee $(CELL_ORIGIN_OUT)/$$level.txt || exit 1; \
	done
	@set -o pipefail; python3 checks/cell_origin.py combine $(CELL_ORIGIN_OUT)/obe_slice.json \
		$(CELL_ORIGIN_OUT)/aboyne_obe.json | tee $(CELL_ORIGIN_OUT)/combined.txt

# A small level that passes as it stands, then once with a final list that
# holds a cell of no known origin and once against a count one too high
CELL_ORIGIN_CASE = tests/cases/cell_origin_small
CELL_ORIGIN_BAD = $(BAD_OUT)/cell_origin
CELL_ORIGIN_CASE_RUN = python3 checks/cell_origin.py level obe_slice --netlist $(CELL_ORIGIN_CASE)/obe_slice.v

check-cell-origin-bad:
	@mkdir -p $(CELL_ORIGIN_BAD)/unknown
	$(CELL_ORIGIN_CASE_RUN) --lists $(CELL_ORIGIN_CASE) --report $(CELL_ORIGIN_CASE)/report.json > $(CELL_ORIGIN_BAD)/small.txt
	cp $(CELL_ORIGIN_CASE)/*.tsv $(CELL_ORIGIN_BAD)/unknown/
	cp tests/cases/cell_origin_unknown_final.tsv $(CELL_ORIGIN_BAD)/unknown/final.tsv
	$(CELL_ORIGIN_CASE_RUN) --lists $(CELL_ORIGIN_BAD)/unknown --report $(CELL_ORIGIN_CASE)/report.json \
		> $(CELL_ORIGIN_BAD)/unknown.txt; test $$? -ne 0
	grep -q "^FAIL cell origin: obe_slice: added cell split16 (BUFx2_ASAP7_75t_L), first held by final, fits no known class" \
		$(CELL_ORIGIN_BAD)/unknown.txt
	$(CELL_ORIGIN_CASE_RUN) --lists $(CELL_ORIGIN_CASE) --report tests/cases/cell_origin_count_off.json \
		> $(CELL_ORIGIN_BAD)/count_off.txt; test $$? -ne 0
	grep -q "^FAIL cell origin: obe_slice has 19 placed cells, sign-off counts 20 (difference -1)" $(CELL_ORIGIN_BAD)/count_off.txt
	@tail -1 $(CELL_ORIGIN_BAD)/unknown.txt; tail -1 $(CELL_ORIGIN_BAD)/count_off.txt

# Bounds from each reset to the handshake outputs that fall with it, at SS and
# FF on sign-off's extraction where sign-off has run, and a run whose SDC
# leaves the clear arcs untraced, which must find no path
RESET_OUT = $(CHECKS_OUT)/reset_outputs
RESET_BOUNDS ?= rst_n:feed_tready:473 rst_n:trig_valid:473 reg_rst_n:reg_ack:2400
reset_spef = $(firstword $(call port_signoff_spef,TOP,$(1)) $(PORT_HOLD_OUT)/aboyne_obe.spef)

# $(call reset_session,CORNER,READING,SDC)
define reset_session
	CHECK_CORNER=$(1) CHECK_READING=$(2) CHECK_SDC=$(3) CHECK_RESET_BOUNDS="$(RESET_BOUNDS)" \
	CHECK_SLICE_VIEWS=$(PORT_HOLD_VIEWS) CHECK_TOP_DB=$(CHECK_TOP)/aboyne_obe.odb CHECK_TOP_SPEF=$(call reset_spef,$(1)) \
		$(CHECK_RUN) checks/reset_outputs.tcl > $(2:.txt=.log) 2>&1
endef

.PHONY: check-reset-outputs check-reset-outputs-bad
check-reset-outputs: $(PORT_HOLD_OUT)/aboyne_obe.spef
	@mkdir -p $(RESET_OUT)
	$(call reset_session,SS,$(RESET_OUT)/reset_outputs_SS.txt,$(CHECK_TOP_FUNC_SDC)) || \
		{ grep "^FAIL" $(RESET_OUT)/reset_outputs_SS.log || tail -3 $(RESET_OUT)/reset_outputs_SS.log; exit 1; }
	$(call reset_session,FF,$(RESET_OUT)/reset_outputs_FF.txt,$(CHECK_TOP_FUNC_SDC)) || \
		{ grep "^FAIL" $(RESET_OUT)/reset_outputs_FF.log || tail -3 $(RESET_OUT)/reset_outputs_FF.log; exit 1; }
	@cat $(RESET_OUT)/reset_outputs_SS.txt $(RESET_OUT)/reset_outputs_FF.txt
	@echo "check-reset-outputs: PASS, $(words $(RESET_BOUNDS)) bounds met at SS and FF"

check-reset-outputs-bad: $(PORT_HOLD_OUT)/aboyne_obe.spef
	@mkdir -p $(RESET_OUT)/bad
	sed -f tests/cases/reset_arcs_off.sed $(CHECK_TOP_FUNC_SDC) > $(RESET_OUT)/bad/arcs_off.sdc
	! grep -q sta_preset_clear_arcs_enabled $(RESET_OUT)/bad/arcs_off.sdc
	$(call reset_session,SS,$(RESET_OUT)/bad/arcs_off.txt,$(RESET_OUT)/bad/arcs_off.sdc); test $$? -ne 0
	grep -q "^FAIL reset outputs: no path from rst_n to feed_tready at SS" $(RESET_OUT)/bad/arcs_off.log
	@grep "^FAIL" $(RESET_OUT)/bad/arcs_off.log

# The shift mode's one exception at the core reset synchronizer: the timer
# finds no path out of its flops but the one between them, and a copy of the
# shift SDC without the bypass must find more
RESET_BYPASS_RUN = CHECK_CORNER=FF CHECK_SLICE_VIEWS=$(PORT_HOLD_VIEWS) CHECK_TOP_DB=$(CHECK_TOP)/aboyne_obe.odb \
	$(CHECK_RUN) checks/reset_bypass.tcl

.PHONY: check-reset-bypass check-reset-bypass-bad
check-reset-bypass:
	@mkdir -p $(RESET_OUT)
	CHECK_SDC=constraints/aboyne_obe_shift.sdc $(RESET_BYPASS_RUN) > $(RESET_OUT)/reset_bypass.log 2>&1 || \
		{ grep "^FAIL" $(RESET_OUT)/reset_bypass.log || tail -3 $(RESET_OUT)/reset_bypass.log; exit 1; }
	@grep "^reset bypass" $(RESET_OUT)/reset_bypass.log

check-reset-bypass-bad:
	@mkdir -p $(RESET_OUT)/bad
	sed -f tests/cases/reset_bypass_off.sed constraints/aboyne_obe_shift.sdc > $(RESET_OUT)/bad/bypass_off.sdc
	! grep -q "case_analysis 1 \[get_ports test_mode\]" $(RESET_OUT)/bad/bypass_off.sdc
	CHECK_SDC=$(RESET_OUT)/bad/bypass_off.sdc $(RESET_BYPASS_RUN) > $(RESET_OUT)/bad/bypass_off.log 2>&1; test $$? -ne 0
	grep -q "^FAIL reset bypass: the synchronizer reaches [0-9]* other endpoints" $(RESET_OUT)/bad/bypass_off.log
	@grep "^FAIL" $(RESET_OUT)/bad/bypass_off.log

# The reg_clk flip-flops that rst_n reaches through the register front's copy
# of the core's done flag, which rst_n clears asynchronously: exactly one may
# take it. Read at SS and FF on the routed top with sign-off's extraction where
# sign-off has run. The bad case synthesizes the top from a copy of the sources
# whose read data loads on the copy itself, and must find more than one.
DONE_COPY_OUT = $(CHECKS_OUT)/done_copy
DONE_COPY_BAD = $(DONE_COPY_OUT)/bad
DONE_COPY_RUN = CHECK_RESET_PORT=rst_n CHECK_COPY='u_regif.u_done_sync.*' CHECK_SLICE_VIEWS=$(PORT_HOLD_VIEWS) \
	$(CHECK_RUN) checks/done_copy.tcl

# $(call done_copy_session,CORNER)
define done_copy_session
	CHECK_CORNER=$(1) CHECK_SDC=$(CHECK_TOP_FUNC_SDC) CHECK_TOP_DB=$(CHECK_TOP)/aboyne_obe.odb \
	CHECK_TOP_SPEF=$(call reset_spef,$(1)) $(DONE_COPY_RUN) > $(DONE_COPY_OUT)/done_copy_$(1).log 2>&1 || \
		{ grep "^FAIL" $(DONE_COPY_OUT)/done_copy_$(1).log || tail -3 $(DONE_COPY_OUT)/done_copy_$(1).log; exit 1; }
	@grep -A2 "^done copy" $(DONE_COPY_OUT)/done_copy_$(1).log
endef

.PHONY: check-done-copy check-done-copy-bad
check-done-copy: $(PORT_HOLD_OUT)/aboyne_obe.spef
	@mkdir -p $(DONE_COPY_OUT)
	$(call done_copy_session,SS)
	$(call done_copy_session,FF)
	@echo "check-done-copy: PASS, one reg_clk flip-flop takes the done flag's copy at SS and FF"

check-done-copy-bad:
	@rm -rf $(DONE_COPY_BAD) && mkdir -p $(DONE_COPY_BAD)/src
	cp --parents $(TOP_SOURCES) $(DONE_COPY_BAD)/src/
	sed -f tests/cases/done_copy_shared.sed rtl/obe_regif.sv > $(DONE_COPY_BAD)/src/rtl/obe_regif.sv
	! cmp -s rtl/obe_regif.sv $(DONE_COPY_BAD)/src/rtl/obe_regif.sv
	gatesyn tools/synth.tcl top $(DONE_COPY_BAD)/synth $(addprefix $(DONE_COPY_BAD)/src/,$(TOP_SOURCES)) \
		> $(DONE_COPY_BAD)/synth.log 2>&1 || { tail -20 $(DONE_COPY_BAD)/synth.log; exit 1; }
	CHECK_CORNER=SS CHECK_SDC=$(CHECK_TOP_FUNC_SDC) CHECK_NETLIST=$(DONE_COPY_BAD)/synth/aboyne_obe.v \
		$(DONE_COPY_RUN) > $(DONE_COPY_BAD)/done_copy.log 2>&1; test $$? -ne 0
	grep -q "^FAIL done copy: rst_n reaches 33 reg_clk flip-flops through the copy" $(DONE_COPY_BAD)/done_copy.log
	@grep "^FAIL" $(DONE_COPY_BAD)/done_copy.log
