# Synthesis and equivalence of the slice's ECO revision, from the patched copy that eco-tree makes

ECO_SLICE_DESIGN := build/eco/obe_slice.json
ECO_SLICE_SOURCES = $(call design_files,$(ECO_SLICE_DESIGN))
ECO_SLICE_SYNTH := build/obe_slice_eco/synth

.PHONY: synth-slice-eco eqcheck-slice-eco equiv-slice-eco compare-slice-eco

synth-slice-eco: $(ECO_SLICE_SYNTH)/obe_slice.v

# synthesis, with the base's script and settings
$(ECO_SLICE_SYNTH)/inputs.sha256: $(ECO_SLICE_DESIGN) FORCE
	$(call stamp,$@,tools/synth.tcl constraints/obe_slice_func.sdc $(ECO_SLICE_DESIGN) $(ECO_SLICE_SOURCES),$(GATESYN_VERSION))

$(ECO_SLICE_SYNTH)/obe_slice.v: $(ECO_SLICE_SYNTH)/inputs.sha256
	gatesyn tools/synth.tcl slice $(ECO_SLICE_SYNTH) $(ECO_SLICE_SOURCES) > $(ECO_SLICE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SLICE_SYNTH)/synth.log; exit 1; }
	cat $(ECO_SLICE_SYNTH)/counts.txt

# Cell counts beside the base's, and the registers whose next state differs
# between the two netlists, paired by name. The new registers have no partner,
# so the checker ends without an answer (exit 2) and the run is a diagnosis of
# the cones to copy, never a proof.
ECO_CONES := build/obe_slice_eco/cones
ECO_CONE_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_ INVBUF_ OA_ SIMPLE_ SEQ_,\
	$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)$(vt)_SS_nldm_*.lib*)))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

compare-slice-eco: $(ECO_SLICE_SYNTH)/obe_slice.v $(SLICE_SYNTH)/obe_slice.v
	@paste $(SLICE_SYNTH)/counts.txt $(ECO_SLICE_SYNTH)/counts.txt \
	  | awk '{printf "%-12s base %8s  eco %8s  change %+g\n", $$1, $$2, $$4, $$4 - $$2}'
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)/in
	cp $(SLICE_SYNTH)/obe_slice.v $(ECO_CONES)/in/base.v
	cp $(ECO_SLICE_SYNTH)/obe_slice.v $(ECO_CONES)/in/eco.v
	{ echo "input_paths: [in/base.v, in/eco.v]"; \
	  echo "verilog_design1_top: 'obe_slice'"; \
	  echo "verilog_design2_top: 'obe_slice'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(ECO_CONE_LIBS) | sed 's/, $$//')]"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "max_reported_differences: 1000"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(ECO_CONES)/job.yaml
	cd $$(realpath $(ECO_CONES)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; }; \
	  test $$status -le 2 || { tail -5 $(ECO_CONES)/run.log; exit 1; }
	@python3 -c 'import json, sys; diagnosis = json.load(open(sys.argv[1]))["diagnosis"]; \
	  print("registers that differ:", " ".join(sorted(point["candidate"] for point in diagnosis["failing"])) or "none"); \
	  print("registers with no partner:", " ".join(sorted(entry["design"] + ":" + entry["register"] for entry in diagnosis["unmatched"])) or "none"); \
	  print("\n".join(diagnosis["notes"]))' $(ECO_CONES)/report.json | tee $(ECO_CONES)/summary.txt

# Equivalence runs the base's job script from inside the copy, so that the
# design JSON it reads there names the patched RTL. Another netlist, such as
# the routed one, is named by SLICE_ECO_EQ_NETLIST and proved in a folder
# named after its stage.
SLICE_ECO_EQ_NETLIST ?= $(ECO_SLICE_SYNTH)/obe_slice.v
SLICE_ECO_EQ_DIR := build/obe_slice_eco/equiv/$(notdir $(patsubst %/,%,$(dir $(SLICE_ECO_EQ_NETLIST))))

$(SLICE_ECO_EQ_DIR)/inputs.sha256: $(SLICE_ECO_EQ_NETLIST) $(ECO_SLICE_DESIGN) FORCE
	$(call stamp,$@,tools/eqcheck.tcl $(SLICE_ECO_EQ_NETLIST) $(ECO_SLICE_SOURCES),$(EQCHECK_VERSION))

$(SLICE_ECO_EQ_DIR)/passed: $(SLICE_ECO_EQ_DIR)/inputs.sha256
	rm -f $@
	cd $(ECO_TREE) && tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(SLICE_ECO_EQ_NETLIST)) \
	  $(abspath $(SLICE_ECO_EQ_DIR)) $(abspath $(ECO_SLICE_SYNTH)/hints)
	touch $@

eqcheck-slice-eco: $(SLICE_ECO_EQ_DIR)/passed
equiv-slice-eco: eqcheck-slice-eco

# The base netlist against the patched RTL must end in a difference (exit 1),
# neither in a proof nor in no answer.
SLICE_ECO_BAD := build/obe_slice_eco/equiv_bad

.PHONY: equiv-slice-eco-bad
equiv-slice-eco-bad: $(SLICE_SYNTH)/obe_slice.v $(ECO_SLICE_SYNTH)/obe_slice.v
	rm -rf $(SLICE_ECO_BAD) && mkdir -p $(SLICE_ECO_BAD)/base
	cp $(SLICE_SYNTH)/obe_slice.v $(SLICE_ECO_BAD)/base/obe_slice.v
	cd $(ECO_TREE) && ! tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(SLICE_ECO_BAD))/base/obe_slice.v \
	  $(abspath $(SLICE_ECO_BAD))/work $(abspath $(ECO_SLICE_SYNTH)/hints)
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"] != 1)' $(SLICE_ECO_BAD)/work/report.json
	@echo "equiv-slice-eco-bad: the base netlist differs from the patched RTL, as it must"

# The netlist patch on a small pair of netlists. Its own patch must pass the
# self-check, and a corrupted copy must fail it with exit status 3.
ECO_PATCH_SMALL = python3 flow/obe_slice/eco_patch.py --base tests/cases/eco_patch_base.v --eco tests/cases/eco_patch_eco.v

.PHONY: check-eco-patch-bad
check-eco-patch-bad:
	$(ECO_PATCH_SMALL) --out build/eco_patch/small/patch.json
	$(ECO_PATCH_SMALL) --check-patch tests/cases/eco_patch_corrupt.json > build/eco_patch/small/corrupt.log; \
	  status=$$?; cat build/eco_patch/small/corrupt.log; \
	  if [ $$status -ne 3 ] || ! grep -q '^self-check: FAIL' build/eco_patch/small/corrupt.log; then \
	    echo "check-eco-patch-bad: the corrupted patch was not caught by the self-check (exit $$status)"; exit 1; fi

# The splice on a pair of small DEFs, then on a routed DEF with a line that
# it cannot parse and on a list that names a net the DEFs lack: both must fail.
DEF_SPLICE_CASE = tests/cases/def_splice
DEF_SPLICE_OUT = build/def_splice

.PHONY: check-def-splice-bad
check-def-splice-bad:
	@mkdir -p $(DEF_SPLICE_OUT)
	python3 flow/common/def_splice.py $(DEF_SPLICE_CASE)_patched.def $(DEF_SPLICE_CASE)_routed.def \
		$(DEF_SPLICE_CASE)_nets.txt $(DEF_SPLICE_OUT)/small.def
	! python3 flow/common/def_splice.py $(DEF_SPLICE_CASE)_patched.def $(DEF_SPLICE_CASE)_unparsed.def \
		$(DEF_SPLICE_CASE)_nets.txt $(DEF_SPLICE_OUT)/unparsed.def 2> $(DEF_SPLICE_OUT)/unparsed.log
	grep -q "unparsed line: NEW M2" $(DEF_SPLICE_OUT)/unparsed.log
	! python3 flow/common/def_splice.py $(DEF_SPLICE_CASE)_patched.def $(DEF_SPLICE_CASE)_routed.def \
		$(DEF_SPLICE_CASE)_missing.txt $(DEF_SPLICE_OUT)/missing.def 2> $(DEF_SPLICE_OUT)/missing.log
	grep -q "no net eco_net_2" $(DEF_SPLICE_OUT)/missing.log
	@echo "check-def-splice-bad: the unparsed line and the missing net are refused"

# ECO layout: the netlist patch, the database stage on the routed base slice,
# then the base's own final, GDS and view steps on the result. The top's own
# layout is the base's, with the ECO slice's GDS and views.
ECO_SLICE_LAYOUT := build/obe_slice_eco
ECO_TOP_LAYOUT := build/aboyne_obe_eco
ECO_SLICE_VIEWS = $(ECO_SLICE_LAYOUT)/views/obe_slice.lef $(foreach corner,SS TT FF,$(ECO_SLICE_LAYOUT)/views/obe_slice_$(corner).lib)
ECO_TOP_VIEWS = $(ECO_TOP_LAYOUT)/views/aboyne_obe.lef $(foreach corner,SS TT FF,$(ECO_TOP_LAYOUT)/views/aboyne_obe_$(corner).lib)

.PHONY: eco-patch eco-slice eco-top eco-views

# The flag's set logic is copied five levels deep before any cut point: a cut
# point there that random simulation had matched was refuted by the
# equivalence check of the routed ECO (a term that is rarely 0 was missing).
ECO_PATCH_OPTIONS = --exact 'u_cfg\.clamped.*' --exact-depth 5

$(ECO_SLICE_LAYOUT)/eco/inputs.sum: $(SLICE_LAYOUT)/final/obe_slice.v $(ECO_SLICE_SYNTH)/obe_slice.v \
		flow/obe_slice/eco_patch.py flow/obe_slice/eco_patch_tcl.py tools/eco.mk FORCE
	$(STAMP)
$(ECO_SLICE_LAYOUT)/eco/patch.tcl: $(ECO_SLICE_LAYOUT)/eco/inputs.sum
	python3 flow/obe_slice/eco_patch.py --base $(SLICE_LAYOUT)/final/obe_slice.v --eco $(ECO_SLICE_SYNTH)/obe_slice.v $(ECO_PATCH_OPTIONS) \
		--out $(@D)/patch.json > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	tail -n 12 $(@D)/patch.log
	python3 flow/obe_slice/eco_patch_tcl.py $(@D)/patch.json $@

# The route step runs in three sessions and a splice. The database stage
# writes the patched, placed DEF and the nets whose pins changed, those nets
# are routed in a scratch session from that DEF beside the held wires of all
# others, their wires are spliced into the DEF, and a fresh database read
# from the spliced DEF is checked, timed and saved.
ECO_ROUTE = $(ECO_SLICE_LAYOUT)/route

$(ECO_ROUTE)/inputs.sum: $(ECO_SLICE_LAYOUT)/eco/patch.tcl $(SLICE_LAYOUT)/final/obe_slice.odb flow/obe_slice/eco.tcl \
		flow/obe_slice/eco_swap.tcl flow/common/held_route.tcl flow/common/def_splice.py flow/obe_slice/eco_spliced.tcl \
		$(SLICE_FINISH_SETTINGS) $(REPAIR_TCL) $(HOOKS_TCL) $(SCAN_TCL) FORCE
	$(STAMP)
$(ECO_ROUTE)/patched.def: $(ECO_ROUTE)/inputs.sum
	ECO_DIR=$(ECO_SLICE_LAYOUT) ECO_BASE_DB=$(SLICE_LAYOUT)/final/obe_slice.odb ECO_PATCH_TCL=$(ECO_SLICE_LAYOUT)/eco/patch.tcl \
		$(PNR_RUN) -log $(@D)/eco.log flow/obe_slice/eco.tcl
$(ECO_ROUTE)/held/routed.def: $(ECO_ROUTE)/patched.def
	mkdir -p $(@D)
	HELD_SETTINGS="$(SLICE_FINISH_SETTINGS)" HELD_DEF=$< HELD_NETS=$(<D)/eco_nets.txt HELD_DIR=$(@D) \
		$(PNR_ROUTE_RUN) -log $(@D)/run.log flow/common/held_route.tcl
$(ECO_ROUTE)/spliced.def: $(ECO_ROUTE)/held/routed.def
	python3 flow/common/def_splice.py $(@D)/patched.def $< $(<D)/nets.txt $@ > $(@D)/splice.log \
		|| { cat $(@D)/splice.log; exit 1; }
	head -n 2 $(@D)/splice.log
$(ECO_ROUTE)/obe_slice.odb: $(ECO_ROUTE)/spliced.def
	ECO_DIR=$(ECO_SLICE_LAYOUT) $(PNR_RUN) -log $(@D)/run.log flow/obe_slice/eco_spliced.tcl

$(ECO_SLICE_LAYOUT)/final/inputs.sum: $(ECO_SLICE_LAYOUT)/route/obe_slice.odb flow/obe_slice/final.tcl $(SLICE_FINISH_SETTINGS) \
		$(REPAIR_TCL) $(HOOKS_TCL) FORCE
	$(STAMP)
$(ECO_SLICE_LAYOUT)/final/obe_slice.def: $(ECO_SLICE_LAYOUT)/final/inputs.sum
	SLICE_BUILD_DIR=$(ECO_SLICE_LAYOUT) SLICE_FINAL_FROM=route $(PNR_RUN) -log $(@D)/run.log flow/obe_slice/final.tcl

$(ECO_SLICE_LAYOUT)/gds/inputs.sum: $(ECO_SLICE_LAYOUT)/final/obe_slice.def flow/common/merge_gds.py FORCE
	$(STAMP)
$(ECO_SLICE_LAYOUT)/final/obe_slice.gds: $(ECO_SLICE_LAYOUT)/gds/inputs.sum
	$(GDS_RUN) --def $(ECO_SLICE_LAYOUT)/final/obe_slice.def --empty 'fakeregfile_.*' --out $@ \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef > $(<D)/run.log

$(ECO_SLICE_LAYOUT)/views/inputs.sum: $(ECO_SLICE_LAYOUT)/final/obe_slice.def $(SLICE_SDC) flow/obe_slice/views.tcl $(SLICE_SETTINGS) \
		flow/common/sdc_copy.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(ECO_SLICE_LAYOUT)/views/obe_slice_%.lib: $(ECO_SLICE_LAYOUT)/views/inputs.sum
	VIEW_CORNER=$* SLICE_BUILD_DIR=$(ECO_SLICE_LAYOUT) $(PNR_RUN) -log $(@D)/run_$*.log flow/obe_slice/views.tcl
$(ECO_SLICE_LAYOUT)/views/obe_slice.lef: $(ECO_SLICE_LAYOUT)/views/obe_slice_SS.lib

eco-patch: $(ECO_SLICE_LAYOUT)/eco/patch.tcl
eco-slice: $(ECO_SLICE_LAYOUT)/final/obe_slice.gds $(ECO_SLICE_VIEWS)

# the top: its base database, DEF and netlist as they are, merged with the ECO slice
$(ECO_TOP_LAYOUT)/final/inputs.sum: $(TOP_LAYOUT)/final/aboyne_obe.def $(TOP_LAYOUT)/final/aboyne_obe.odb \
		$(TOP_LAYOUT)/final/aboyne_obe.v $(ECO_SLICE_LAYOUT)/final/obe_slice.gds $(ECO_SLICE_VIEWS) flow/common/merge_gds.py FORCE
	$(STAMP)
$(ECO_TOP_LAYOUT)/final/aboyne_obe.gds: $(ECO_TOP_LAYOUT)/final/inputs.sum
	cp $(TOP_LAYOUT)/final/aboyne_obe.def $(TOP_LAYOUT)/final/aboyne_obe.odb $(TOP_LAYOUT)/final/aboyne_obe.v $(@D)/
	$(GDS_RUN) --def $(@D)/aboyne_obe.def --empty 'fakeram7_.*' --out $@ \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef --lef $(ECO_SLICE_LAYOUT)/views/obe_slice.lef \
		--gds $(ECO_SLICE_LAYOUT)/final/obe_slice.gds > $(<D)/run.log

$(ECO_TOP_LAYOUT)/views/inputs.sum: $(ECO_TOP_LAYOUT)/final/aboyne_obe.gds $(TOP_SDC) flow/aboyne_obe/views.tcl \
		$(TOP_FINISH_SETTINGS) flow/common/sdc_copy.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(ECO_TOP_LAYOUT)/views/aboyne_obe_%.lib: $(ECO_TOP_LAYOUT)/views/inputs.sum
	VIEW_CORNER=$* TOP_BUILD_DIR=$(ECO_TOP_LAYOUT) TOP_SLICE_DIR=$(ECO_SLICE_LAYOUT)/views \
		$(PNR_RUN) -log $(@D)/run_$*.log flow/aboyne_obe/views.tcl
$(ECO_TOP_LAYOUT)/views/aboyne_obe.lef: $(ECO_TOP_LAYOUT)/views/aboyne_obe_SS.lib

eco-top: $(ECO_TOP_LAYOUT)/final/aboyne_obe.gds $(ECO_TOP_VIEWS)
eco-views: $(ECO_SLICE_VIEWS) $(ECO_TOP_VIEWS)

# The clamp's cost in the routed ECO against the reserve that the routed base
# kept: the drop in worst slack into the accumulate result registers from the
# base to the ECO layout must be within the base's slack there.
ECO_CLAMP := $(ECO_SLICE_LAYOUT)/clamp

.PHONY: check-clamp-eco
check-clamp-eco: $(ECO_SLICE_LAYOUT)/views/obe_slice_SS.lib
	mkdir -p $(CLAMP_TRIAL) $(ECO_CLAMP)
	$(call CLAMP_TIMING,routed,)
	CLAMP_OUT=$(ECO_CLAMP)/routed SLICE_BUILD_DIR=$(ECO_SLICE_LAYOUT) laypnr -exit -no_splash -threads 4 \
		flow/obe_slice/clamp_trial.tcl > $(ECO_CLAMP)/routed.log 2>&1 || { tail -20 $(ECO_CLAMP)/routed.log; exit 1; }
	python3 checks/clamp_reserve.py $(CLAMP_TRIAL)/routed/acc_result.txt $(ECO_CLAMP)/routed/acc_result.txt \
		$(CLAMP_TRIAL)/routed/acc_result.txt

# Hand-off of the ECO revision, beside the base's in build/handoff: both
# levels' files and the reports of their whole ECO sign-off runs
HANDOFF_ECO_FILES = $(addprefix aboyne_obe:,$(ECO_TOP_LAYOUT)/final/aboyne_obe.gds $(ECO_TOP_LAYOUT)/final/aboyne_obe.def \
	$(ECO_TOP_LAYOUT)/final/aboyne_obe.v $(ECO_TOP_LAYOUT)/final/aboyne_obe.odb $(ECO_TOP_VIEWS) \
	$(foreach corner,SS TT FF,$(ECO_TOP_LAYOUT)/views/aboyne_obe_$(corner).spef) constraints/aboyne_obe_func.sdc constraints/aboyne_obe_shift.sdc) \
	$(addprefix obe_slice:,$(ECO_SLICE_LAYOUT)/final/obe_slice.gds $(ECO_SLICE_LAYOUT)/final/obe_slice.def \
	$(ECO_SLICE_LAYOUT)/final/obe_slice.v $(ECO_SLICE_LAYOUT)/final/obe_slice.odb $(ECO_SLICE_VIEWS) \
	$(foreach corner,SS TT FF,$(ECO_SLICE_LAYOUT)/views/obe_slice_$(corner).spef) constraints/obe_slice_func.sdc constraints/obe_slice_shift.sdc)

.PHONY: handoff-eco
handoff-eco: eco-slice eco-top
	python3 tools/handoff.py --out $(HANDOFF)/eco $(addprefix --file ,$(HANDOFF_ECO_FILES)) \
		--report obe_slice:build/signoff_full/obe_slice_eco --report aboyne_obe:build/signoff_full/aboyne_obe_eco
