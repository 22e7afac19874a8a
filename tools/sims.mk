# Scan shift and four-state simulations in poppy

POPPY ?= poppy
SIMS_DIR = build/sims
SIMS_THREADS ?= 4
SIMS_TIMEOUT ?= 900
POPPY_SIM = timeout $(SIMS_TIMEOUT) $(POPPY) sim --threads $(SIMS_THREADS) --build-threads $(SIMS_THREADS) \
	--timescale 1ns/1ps --seed 1

.PHONY: check-scan-slice check-scan-top check-xprop check-xprop-rtl check-xprop-netlist checks-sim-bad \
	check-scan-slice-bad check-scan-top-bad check-xprop-bad

# Kit cell models, one copy for each threshold voltage. The kit ships the
# regular-Vt models only, and the netlists use the L, SL and R cells.
KIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES = $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(wildcard $(KIT_CELL_DIR)/empty.v)
SIMS_CELLS = $(SIMS_DIR)/cells/asap7_cells.v
MACRO_MODELS = sim/fakeram7_2048x39.sv sim/fakeregfile_128x64.sv
SIMS_MODELS = $(SIMS_CELLS) $(MACRO_MODELS)

$(SIMS_CELLS): $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_FILES)" || { echo "sims: no kit cell models under $(KIT_CELL_DIR)"; exit 1; }
	for vt in R L SL; do for file in $^; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; done > $@.new
	grep -q "^module SDFHx1_ASAP7_75t_L " $@.new && grep -q "^module ICGx1_ASAP7_75t_L " $@.new
	mv $@.new $@

# scan shift

SCAN_SLICE_NETLIST ?= build/obe_slice/final/obe_slice.v
SCAN_TOP_NETLIST ?= build/aboyne_obe/final/aboyne_obe.v
# The chains are stitched after placement and stitched again by clock leaf
# once the tree stands, so a netlist from the tree on is held to that record.
scan_log = $(if $(findstring /stitch/,$(1)),$(dir $(1))run.log,$(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(1)))))/cts/run.log)
SLICE_STITCH_LOG ?= $(call scan_log,$(SCAN_SLICE_NETLIST))
TOP_STITCH_LOG ?= $(call scan_log,$(SCAN_TOP_NETLIST))
SCAN_SLICE_RECORDS = .=$(SLICE_STITCH_LOG)
SCAN_TOP_RECORDS = .=$(TOP_STITCH_LOG) 'u_slice*=$(SLICE_STITCH_LOG)'

# $(call scan_trace,DIR,TOP,NETLISTS,RECORDS)
scan_trace = { rm -f $(1)/chains.txt && python3 tests/scan/trace_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
	$(addprefix --models ,$(SIMS_MODELS)) $(addprefix --record ,$(4)) --table $(1)/chains.txt > $(1)/trace.log 2>&1; }

# $(call scan_sim,DIR,BENCH,NETLISTS,TABLE)
scan_sim = { $(POPPY_SIM) -nospecify $(SIMS_MODELS) $(3) tests/scan/scan_shift_check.sv tests/scan/$(2).sv \
	--top $(2) +chains=$(4) > $(1)/sim.log 2>&1 && tail -n 1 $(1)/sim.log | grep -qx "SCAN PASS"; }

need_files = @for file in $(1); do test -f $$file || { echo "sims: $$file is missing"; exit 1; }; done

check-scan-slice: $(SIMS_CELLS)
	$(call need_files,$(SCAN_SLICE_NETLIST) $(SLICE_STITCH_LOG))
	@mkdir -p $(SIMS_DIR)/scan_slice
	@start=$$SECONDS; \
	if ! $(call scan_trace,$(SIMS_DIR)/scan_slice,obe_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_RECORDS)); then \
	  cat $(SIMS_DIR)/scan_slice/trace.log; echo "check-scan-slice: FAIL in the chain trace"; exit 1; fi; \
	if ! $(call scan_sim,$(SIMS_DIR)/scan_slice,slice_scan_tb,$(SCAN_SLICE_NETLIST),$(SIMS_DIR)/scan_slice/chains.txt); then \
	  tail -n 30 $(SIMS_DIR)/scan_slice/sim.log; echo "check-scan-slice: FAIL in the shift simulation"; exit 1; fi; \
	grep "^chain" $(SIMS_DIR)/scan_slice/trace.log; \
	echo "check-scan-slice: PASS, $(SCAN_SLICE_NETLIST), $$((SECONDS - start)) s"

check-scan-top: $(SIMS_CELLS)
	$(call need_files,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(TOP_STITCH_LOG) $(SLICE_STITCH_LOG))
	@mkdir -p $(SIMS_DIR)/scan_top
	@start=$$SECONDS; \
	if ! $(call scan_trace,$(SIMS_DIR)/scan_top,aboyne_obe,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_RECORDS)); then \
	  cat $(SIMS_DIR)/scan_top/trace.log; echo "check-scan-top: FAIL in the chain trace"; exit 1; fi; \
	if ! $(call scan_sim,$(SIMS_DIR)/scan_top,top_scan_tb,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SIMS_DIR)/scan_top/chains.txt); then \
	  tail -n 40 $(SIMS_DIR)/scan_top/sim.log; echo "check-scan-top: FAIL in the shift simulation"; exit 1; fi; \
	grep "^chain" $(SIMS_DIR)/scan_top/trace.log; \
	echo "check-scan-top: PASS, $(SCAN_TOP_NETLIST) with $(SCAN_SLICE_NETLIST), $$((SECONDS - start)) s"

# four-state reset

XPROP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_NETLISTS ?= $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# $(call xprop_sim,DIR,FILES,OPTIONS)
xprop_sim = { $(POPPY_SIM) $(3) $(SIMS_MODELS) $(2) tests/xprop/xprop_tb.sv --top xprop_tb \
	> $(1)/sim.log 2>&1 && tail -n 1 $(1)/sim.log | grep -qx "XPROP PASS"; }

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: $(SIMS_CELLS)
	@test -n "$(XPROP_RTL_FILES)" || { echo "sims: no RTL files in design.json"; exit 1; }
	@mkdir -p $(SIMS_DIR)/xprop_rtl
	@start=$$SECONDS; \
	if ! $(call xprop_sim,$(SIMS_DIR)/xprop_rtl,$(XPROP_RTL_FILES)); then \
	  tail -n 30 $(SIMS_DIR)/xprop_rtl/sim.log; echo "check-xprop-rtl: FAIL"; exit 1; fi; \
	grep "^xprop:" $(SIMS_DIR)/xprop_rtl/sim.log; \
	echo "check-xprop-rtl: PASS, $$((SECONDS - start)) s"

check-xprop-netlist: $(SIMS_CELLS)
	$(call need_files,$(XPROP_NETLISTS))
	@mkdir -p $(SIMS_DIR)/xprop_netlist
	@start=$$SECONDS; \
	if ! $(call xprop_sim,$(SIMS_DIR)/xprop_netlist,$(XPROP_NETLISTS),-nospecify); then \
	  tail -n 30 $(SIMS_DIR)/xprop_netlist/sim.log; echo "check-xprop-netlist: FAIL"; exit 1; fi; \
	grep "^xprop:" $(SIMS_DIR)/xprop_netlist/sim.log; \
	echo "check-xprop-netlist: PASS, $(XPROP_NETLISTS), $$((SECONDS - start)) s"

# Bad inputs. Each check must fail on its own bad input, and for the expected
# reason, so that a missing tool or file can't pass here.

SCAN_BAD_DIR = $(SIMS_DIR)/bad

# $(call scan_bad,NAME,TOP,BENCH,NETLISTS,RECORDS): the first netlist is
# copied with two scan inputs exchanged. The trace of the copy must fail, and
# so must its simulation against the chain table of the unchanged netlists.
define scan_bad
	$(call need_files,$(4))
	@mkdir -p $(SCAN_BAD_DIR)/$(1)/good $(SCAN_BAD_DIR)/$(1)/broken
	python3 tests/cases/scan_chain_swap.py $(firstword $(4)) $(SCAN_BAD_DIR)/$(1)/broken/$(notdir $(firstword $(4)))
	$(call scan_trace,$(SCAN_BAD_DIR)/$(1)/good,$(2),$(4),$(5))
	@if $(call scan_trace,$(SCAN_BAD_DIR)/$(1)/broken,$(2),$(SCAN_BAD_DIR)/$(1)/broken/$(notdir $(firstword $(4))) $(wordlist 2,9,$(4)),$(5)); then \
	  echo "$(1)-bad: the trace passed a broken chain"; exit 1; fi
	@grep -q "^trace: FAIL" $(SCAN_BAD_DIR)/$(1)/broken/trace.log || { cat $(SCAN_BAD_DIR)/$(1)/broken/trace.log; exit 1; }
	@grep "^FAULT\|^trace: FAIL" $(SCAN_BAD_DIR)/$(1)/broken/trace.log
	@if $(call scan_sim,$(SCAN_BAD_DIR)/$(1)/broken,$(3),$(SCAN_BAD_DIR)/$(1)/broken/$(notdir $(firstword $(4))) $(wordlist 2,9,$(4)),$(SCAN_BAD_DIR)/$(1)/good/chains.txt); then \
	  echo "$(1)-bad: the simulation passed a broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL" $(SCAN_BAD_DIR)/$(1)/broken/sim.log || { tail -n 20 $(SCAN_BAD_DIR)/$(1)/broken/sim.log; exit 1; }
	@grep "wrong\|SCAN FAIL" $(SCAN_BAD_DIR)/$(1)/broken/sim.log | grep -v " 0 wrong"
	@echo "$(1)-bad: trace and simulation both failed on the broken chain, as they must"
endef

check-scan-slice-bad: $(SIMS_CELLS)
	$(call scan_bad,check-scan-slice,obe_slice,slice_scan_tb,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_RECORDS))

check-scan-top-bad: $(SIMS_CELLS)
	$(call scan_bad,check-scan-top,aboyne_obe,top_scan_tb,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_RECORDS))

# The register port's acknowledge flop loses its reset in a copy of its RTL.
XPROP_BAD_DIR = $(SIMS_DIR)/bad/check-xprop
XPROP_BAD_FILE = rtl/obe_regif.sv

check-xprop-bad: $(SIMS_CELLS)
	@mkdir -p $(XPROP_BAD_DIR)
	sed -f tests/cases/xprop_unreset_ack.sed $(XPROP_BAD_FILE) > $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE))
	@! cmp -s $(XPROP_BAD_FILE) $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE)) || { echo "check-xprop-bad: the edit did not apply"; exit 1; }
	@if $(call xprop_sim,$(XPROP_BAD_DIR),$(patsubst $(XPROP_BAD_FILE),$(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE)),$(XPROP_RTL_FILES))); then \
	  echo "check-xprop-bad: the simulation passed an unreset acknowledge"; exit 1; fi
	@grep -q "xprop: reg_ack is x" $(XPROP_BAD_DIR)/sim.log || { tail -n 20 $(XPROP_BAD_DIR)/sim.log; exit 1; }
	@grep -m 3 "xprop: reg_ack is x" $(XPROP_BAD_DIR)/sim.log
	@echo "check-xprop-bad: the simulation failed on the unreset acknowledge, as it must"

checks-sim-bad: check-scan-slice-bad check-scan-top-bad check-xprop-bad

# Flow-control checkers of the testbench (tb/obe_flow_check.sv). Sign-off
# reads a bind in the bench as a reach inside the design, so the checkers are
# not among the bench files of the design JSONs. They are built here with
# poppy's Verilator front end, as sign-off builds the bench, with the bench,
# the RTL of design.json and the kit's cell models, and every run of
# design.json must pass
# with no checker error. The backpressure run, which holds the full-FIFO phase,
# must show the FIFO full, held full and full at each write position, and the
# queue at two with every record reserved.
#
# check-flow-asserts-bad builds the bench again from a copy of the RTL with one
# file edited by a sed script of tests/cases, whose '# expect:' lines give the
# checker messages that the backpressure run must print. The run must fail as
# sign-off runs it, with one of them first, and a second run that goes on past
# errors must print every one.

# FLOW_DESIGN names another design JSON, such as the ECO revision's, whose
# RTL and bench are then built with FLOW_CHECKERS from the same tree.
FLOW_DESIGN ?= design.json
FLOW_DIR ?= $(SIMS_DIR)/flow
FLOW_CHECKERS ?= tb/obe_flow_check.sv
FLOW_BAD_DIR = $(SIMS_DIR)/bad/check-flow-asserts
FLOW_BENCH = python3 -c 'import json, sys; bench = json.load(open("$(FLOW_DESIGN)"))["bench"]; \
	print("\n".join(bench[sys.argv[1]]) if sys.argv[1] == "plusargs" else " ".join(bench[sys.argv[1]]))'
FLOW_BENCH_FILES = $(shell $(FLOW_BENCH) files)
FLOW_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))')
FLOW_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(FLOW_DESIGN)"))["clocks"][0]["period_ns"])')
FLOW_BAD_TEST = +test=backpressure +seed=3
FLOW_BAD_RUN = $(FLOW_BAD_TEST) +period_ns=$(FLOW_PERIOD)
FLOW_BAD_TARGET = check-flow-asserts-bad
FLOW_BUILD = timeout $(SIMS_TIMEOUT) $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module obe_tb \
	-j $(SIMS_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="
FLOW_MILESTONES = "trigger FIFO full, 10 of 10 entries" "2 queued with all 10 records reserved" \
	"FIFO held full 256 cycles" "trigger FIFO full at each of its 10 write positions"

# $(call flow_build,DIR,RTL)
define flow_build
	@$(FLOW_BUILD) --Mdir $(1)/obj -o bench $(SIMS_MODELS) $(2) \
	  $(filter-out $(FLOW_CHECKERS),$(FLOW_BENCH_FILES)) $(FLOW_CHECKERS) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "check-flow-asserts: the build in $(1) failed"; exit 1; }
endef

# a run passes when its last line is BENCH PASS and no error was printed
flow_passed = { ! grep -q "%Error" $(1) && grep -v "^- \|^CLEAR \|^$$" $(1) | tail -n 1 | grep -qx "BENCH PASS"; }

.PHONY: check-flow-asserts check-flow-asserts-bad
check-flow-asserts: $(SIMS_CELLS)
	@test -n "$(FLOW_RTL_FILES)" && test -n "$(FLOW_BENCH_FILES)" || { echo "sims: no files in $(FLOW_DESIGN)"; exit 1; }
	$(call need_files,$(FLOW_CHECKERS))
	rm -rf $(FLOW_DIR) && mkdir -p $(FLOW_DIR)
	$(call flow_build,$(FLOW_DIR),$(FLOW_RTL_FILES))
	@runs=0; failed=0; while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log="$(FLOW_DIR)/run.$$name.log"; runs=$$((runs + 1)); \
	  if timeout 300 $(FLOW_DIR)/obj/bench $$args +period_ns=$(FLOW_PERIOD) > $$log 2>&1 \
	    && $(call flow_passed,$$log); then \
	    echo "$$name: $$(grep -m 1 "^run " $$log), $$(grep -c "^FLOW" $$log) checker lines"; \
	  else failed=$$((failed + 1)); grep -m 3 "%Error\|^ERROR" $$log; echo "$$name: FAIL, $$log"; fi; \
	done < <($(FLOW_BENCH) plusargs); \
	test $$runs -gt 0 && test $$failed -eq 0 || { echo "check-flow-asserts: FAIL, $$failed of $$runs runs"; exit 1; }
	@for milestone in $(FLOW_MILESTONES); do grep "^FLOW .*$$milestone" $(FLOW_DIR)/run.test=backpressure,seed=3.log \
	  || { echo "check-flow-asserts: FAIL, the backpressure run never showed '$$milestone'"; exit 1; }; done
	@echo "check-flow-asserts: PASS, every run with the checkers bound into each slice"

# $(call flow_bad,NAME,FILE,SED): the RTL of FLOW_DESIGN copied, FILE
# edited by SED
define flow_bad
	rm -rf $(FLOW_BAD_DIR)/$(1) && mkdir -p $(FLOW_BAD_DIR)/$(1)/rtl
	cp $(FLOW_RTL_FILES) $(FLOW_BAD_DIR)/$(1)/rtl/
	sed -f $(3) $(2) > $(FLOW_BAD_DIR)/$(1)/rtl/$(notdir $(2))
	@! cmp -s $(2) $(FLOW_BAD_DIR)/$(1)/rtl/$(notdir $(2)) || { echo "$(FLOW_BAD_TARGET): $(3) did not apply"; exit 1; }
	@grep -q "^# expect: " $(3) || { echo "$(FLOW_BAD_TARGET): $(3) expects no message"; exit 1; }
	$(call flow_build,$(FLOW_BAD_DIR)/$(1),$(addprefix $(FLOW_BAD_DIR)/$(1)/rtl/,$(notdir $(FLOW_RTL_FILES))))
	@if timeout 300 $(FLOW_BAD_DIR)/$(1)/obj/bench $(FLOW_BAD_RUN) > $(FLOW_BAD_DIR)/$(1)/run.log 2>&1 \
	  && $(call flow_passed,$(FLOW_BAD_DIR)/$(1)/run.log); then \
	  echo "$(FLOW_BAD_TARGET): the run passed $(3)"; exit 1; fi
	@first=$$(grep -m 1 "%Error" $(FLOW_BAD_DIR)/$(1)/run.log); echo "$(1), as sign-off runs it: $$first"; \
	  found=0; while read -r message; do case "$$first" in *"$$message"*) found=1;; esac; done \
	    < <(sed -n "s/^# expect: //p" $(3)); \
	  test $$found = 1 || { echo "$(FLOW_BAD_TARGET): the first error is none of those that $(3) expects"; exit 1; }
	@timeout 300 $(FLOW_BAD_DIR)/$(1)/obj/bench $(FLOW_BAD_RUN) +verilator+error+limit+1000000 \
	  > $(FLOW_BAD_DIR)/$(1)/run_on.log 2>&1; \
	  sed -n "s/^# expect: //p" $(3) | while read -r message; do \
	    grep -m 1 -F "$$message" $(FLOW_BAD_DIR)/$(1)/run_on.log | grep "%Error" \
	      || { echo "$(FLOW_BAD_TARGET): no error '$$message' on $(3)"; exit 1; }; \
	  done
	@echo "$(1): the checkers failed the run on $(3), as they must"
endef

# The checkers must pass on the RTL first, so that a checker that always
# fails can't pass here.
check-flow-asserts-bad: check-flow-asserts
	$(call flow_bad,link_window_3,rtl/obe_slice.sv,tests/cases/flow_link_window_3.sed)
	$(call flow_bad,reserve_over,rtl/obe_trigger_fifo.sv,tests/cases/flow_reserve_over.sed)
	@echo "check-flow-asserts-bad: every flow-control checker failed on its planted fault, as it must"

# CLAMPED checker of the second ECO revision (tb/obe_clear_check.sv of its
# tree), bound beside the flow-control checkers into each slice's registers.
# Every run of the revision's design JSON must pass as check-flow-asserts
# requires. The registers run holds the sweeps that put a clamping execute
# around a clear, and in each slice its checker must count an execute in the
# cycle before the clear, in the clear's cycle and in the cycle after, since
# a set-wins rule that was never exercised would pass unseen. A missing or
# unparsed count line fails as well.
#
# check-clear-asserts-eco2-bad builds the same bench on a copy of the
# revision's RTL in which the clear wins over a clamp in its cycle
# (tests/cases/clear_wins.sed), and the registers run must fail on the
# set-wins rule, as flow_bad runs its cases.
CLEAR_SIMS_DIR = build/sims_eco2_clear
CLEAR_DESIGN = build/eco2/aboyne_obe.json
CLEAR_TREE = build/eco2/tree
CLEAR_VARIABLES = SIMS_DIR=$(CLEAR_SIMS_DIR) FLOW_DESIGN=$(CLEAR_DESIGN) FLOW_DIR=$(CLEAR_SIMS_DIR)/flow \
	FLOW_CHECKERS="$(CLEAR_TREE)/tb/obe_flow_check.sv $(CLEAR_TREE)/tb/obe_clear_check.sv"
CLEAR_LOG = $(CLEAR_SIMS_DIR)/flow/run.test=registers.log
CLEAR_SLICES = 0 1 2 3
CLEAR_HITS = s/^CLEAR obe_tb\.dut\.u_slice\([0-9]\)\.u_cfg\.u_clear_check: clamp a cycle before the clear \([0-9]*\), in its cycle \([0-9]*\), a cycle after it \([0-9]*\), of [0-9]* clears and [0-9]* clamps$$/\1 \2 \3 \4/p

# $(call clear_counts,LOG): one line for each slice, every count above 0
clear_counts = { grep "^CLEAR " $(1) || { echo "check-clear-asserts-eco2: FAIL, no CLEAR counts in $(1)"; exit 1; }; \
	test $$(grep -c "^CLEAR " $(1)) = $$(sed -n '$(CLEAR_HITS)' $(1) | wc -l) \
	  || { echo "check-clear-asserts-eco2: FAIL, a CLEAR line of $(1) is not understood"; exit 1; }; \
	for slice in $(CLEAR_SLICES); do \
	  hits=$$(sed -n '$(CLEAR_HITS)' $(1) | grep "^$$slice "); \
	  test $$(echo "$$hits" | grep -c .) = 1 \
	    || { echo "check-clear-asserts-eco2: FAIL, slice $$slice has no single CLEAR line in $(1)"; exit 1; }; \
	  read -r slice before within after <<< "$$hits"; \
	  test $$before -gt 0 && test $$within -gt 0 && test $$after -gt 0 \
	    || { echo "check-clear-asserts-eco2: FAIL, slice $$slice: $$before clamps a cycle before a clear," \
	         "$$within in its cycle, $$after a cycle after it"; exit 1; }; \
	done; }

.PHONY: check-clear-asserts-eco2 check-clear-asserts-eco2-bad flow-asserts-bad-case
check-clear-asserts-eco2: $(CLEAR_DESIGN)
	$(MAKE) --no-print-directory check-flow-asserts $(CLEAR_VARIABLES)
	@$(call clear_counts,$(CLEAR_LOG))
	@echo "check-clear-asserts-eco2: PASS, the CLAMPED checker in each slice saw a clamp before, in and after a clear's cycle"

# The counts are also held to a log in which one slice never saw a clamp in
# the clear's cycle.
check-clear-asserts-eco2-bad: check-clear-asserts-eco2
	@mkdir -p $(CLEAR_SIMS_DIR)/bad
	@if ($(call clear_counts,tests/cases/clear_hits_zero.log)) > $(CLEAR_SIMS_DIR)/bad/hits_zero.log 2>&1; then \
	  echo "$@: the counts passed tests/cases/clear_hits_zero.log"; exit 1; fi
	@line=$$(grep "FAIL, slice 2: .* 0 in its cycle" $(CLEAR_SIMS_DIR)/bad/hits_zero.log) \
	  || { cat $(CLEAR_SIMS_DIR)/bad/hits_zero.log; exit 1; }; echo "clear_hits_zero.log, as it must: $${line#*: }"
	$(MAKE) --no-print-directory flow-asserts-bad-case $(CLEAR_VARIABLES) FLOW_BAD_DIR=$(CLEAR_SIMS_DIR)/bad \
	  FLOW_BAD_TEST=+test=registers FLOW_BAD_TARGET=$@ FLOW_BAD_CASE=clear_wins \
	  FLOW_BAD_FILE=$(CLEAR_TREE)/rtl/obe_slice_cfg.sv FLOW_BAD_SED=tests/cases/clear_wins.sed
	@echo "$@: the counts failed on a zero and the CLAMPED checker on the clear-wins copy, as they must"

# one planted fault, named on the command line
flow-asserts-bad-case:
	$(call flow_bad,$(FLOW_BAD_CASE),$(FLOW_BAD_FILE),$(FLOW_BAD_SED))
