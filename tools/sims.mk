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
