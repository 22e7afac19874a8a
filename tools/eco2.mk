# Second ECO revision of the slice: synthesis, the registers it changes, and
# its metal-only patch on the spare cells of the routed first ECO

ECO2_SLICE_DESIGN := build/eco2/obe_slice.json
ECO2_SLICE_SOURCES = $(call design_files,$(ECO2_SLICE_DESIGN))
ECO2_SLICE_SYNTH := build/obe_slice_eco2/synth

.PHONY: synth-slice-eco2

synth-slice-eco2: $(ECO2_SLICE_SYNTH)/obe_slice.v

# synthesis, with the base's script and settings
$(ECO2_SLICE_SYNTH)/inputs.sha256: $(ECO2_SLICE_DESIGN) FORCE
	$(call stamp,$@,tools/synth.tcl constraints/obe_slice_func.sdc $(ECO2_SLICE_DESIGN) $(ECO2_SLICE_SOURCES),$(GATESYN_VERSION))

$(ECO2_SLICE_SYNTH)/obe_slice.v: $(ECO2_SLICE_SYNTH)/inputs.sha256
	gatesyn tools/synth.tcl slice $(ECO2_SLICE_SYNTH) $(ECO2_SLICE_SOURCES) > $(ECO2_SLICE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_SLICE_SYNTH)/synth.log; exit 1; }
	cat $(ECO2_SLICE_SYNTH)/counts.txt

# Registers whose next state differs between the routed first ECO and the
# second revision's netlist, paired by name. Every compare point must be
# decided, and a run that finds no difference fails as well, because a
# mapping from it would be empty. The base copy leaves out its spare cells.
ECO2_SPARE_BASE ?= build/obe_slice_eco/final
ECO2_FINDER := build/obe_slice_eco2/finder

# $(call eco2_differs,BASE,ECO,FOLDER)
define eco2_differs
	rm -rf $(3) && mkdir -p $(3)
	python3 tools/eco2_differs.py job --base $(1) --eco $(2) --work $(3)
	cd $$(realpath $(3)) && { eqcheck --config job.yaml > run.log 2>&1; echo "eqcheck exit $$?" >> run.log; }
	tail -1 $(3)/run.log
	python3 tools/eco2_differs.py read --report $(3)/report.json --registers $(3)/registers.txt --witness $(3)/witness.txt \
	  | tee $(3)/summary.txt; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: find-slice-eco2 find-slice-eco2-bad

find-slice-eco2: $(ECO2_SLICE_SYNTH)/obe_slice.v
	$(call eco2_differs,$(ECO2_SPARE_BASE)/obe_slice.v,$(ECO2_SLICE_SYNTH)/obe_slice.v,$(ECO2_FINDER)/run)

# The first revision's synthesized netlist against its own routed one holds
# no change, so the finder must fail there with its message.
find-slice-eco2-bad: $(ECO_SLICE_SYNTH)/obe_slice.v
	! $(MAKE) --no-print-directory eco2-differs-run ECO2_DIFFS_BASE=$(ECO_SLICE_LAYOUT)/final/obe_slice.v \
	  ECO2_DIFFS_ECO=$(ECO_SLICE_SYNTH)/obe_slice.v ECO2_DIFFS_DIR=$(ECO2_FINDER)/bad > $(ECO2_FINDER)/bad.log 2>&1
	grep -q '^eco2 differs: FAIL, no register differs' $(ECO2_FINDER)/bad.log
	@echo "find-slice-eco2-bad: no change between the first revision's netlists is reported as a failure, as it must"

.PHONY: eco2-differs-run
eco2-differs-run:
	$(call eco2_differs,$(ECO2_DIFFS_BASE),$(ECO2_DIFFS_ECO),$(ECO2_DIFFS_DIR))

# Spare patch: the changed cones as tables over base nets, mapped onto the
# spare kinds alone, each gate on the nearest free spare of its kind, and the
# patch applied to the routed netlist text. ECO2_SPARE_BASE names the folder
# of the routed netlist and DEF with the spares.
ECO2_SPARE := build/obe_slice_eco2/spare_patch
SPARE_PATCH = python3 flow/obe_slice/spare_patch.py

.PHONY: spare-patch-slice-eco2
spare-patch-slice-eco2: $(ECO2_SPARE)/patch.tcl

# The arrivals of the routed first ECO steer the mapping: a base net that
# arrives too late for another gate is avoided, and the cone is mapped for
# its latest input.
$(ECO2_SPARE)/inputs.sum: $(ECO2_SPARE_BASE)/obe_slice.v $(ECO2_SPARE_BASE)/obe_slice.def $(ECO2_SPARE_BASE)/obe_slice.odb \
		$(ECO2_SLICE_SYNTH)/obe_slice.v tools/eco2_differs.py tools/spare_map.tcl flow/obe_slice/spare_patch.py \
		flow/obe_slice/spare_patch_tcl.py flow/obe_slice/eco2_arrivals.tcl flow/common/spares.tcl $(SLICE_FINISH_SETTINGS) FORCE
	$(STAMP)
$(ECO2_SPARE)/patch.tcl: $(ECO2_SPARE)/inputs.sum
	$(call eco2_differs,$(ECO2_SPARE_BASE)/obe_slice.v,$(ECO2_SLICE_SYNTH)/obe_slice.v,$(ECO2_FINDER)/run)
	rm -rf $(ECO2_SPARE)/work && mkdir -p $(ECO2_SPARE)/work
	ECO2_BASE_DB=$(ECO2_SPARE_BASE)/obe_slice.odb ECO2_ARRIVALS=$(ECO2_SPARE)/work/arrivals.txt \
	  $(PNR_RUN) -log $(ECO2_SPARE)/work/arrivals.log flow/obe_slice/eco2_arrivals.tcl > /dev/null
	$(SPARE_PATCH) cone --base $(ECO2_SPARE_BASE)/obe_slice.v --def $(ECO2_SPARE_BASE)/obe_slice.def \
	  --eco $(ECO2_SLICE_SYNTH)/obe_slice.v --registers $(ECO2_FINDER)/run/registers.txt \
	  --witness $(ECO2_FINDER)/run/witness.txt --arrivals $(ECO2_SPARE)/work/arrivals.txt --out $(ECO2_SPARE)/work \
	  | tee $(ECO2_SPARE)/work/cone.log; test $${PIPESTATUS[0]} -eq 0
	gatesyn tools/spare_map.tcl $(ECO2_SPARE)/work/cone.sv $(ECO2_SPARE)/work/masters.txt $(ECO2_SPARE)/work \
	  > $(ECO2_SPARE)/work/map.log 2>&1 || { tail -20 $(ECO2_SPARE)/work/map.log; exit 1; }
	$(SPARE_PATCH) assign --base $(ECO2_SPARE_BASE)/obe_slice.v --def $(ECO2_SPARE_BASE)/obe_slice.def \
	  --cone $(ECO2_SPARE)/work/cone.json --mapped $(ECO2_SPARE)/work/mapped.v --out $(ECO2_SPARE)/patch.json \
	  | tee $(ECO2_SPARE)/work/assign.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ECO2_SPARE)/work/cone.json $(ECO2_SPARE)/cone.json
	mkdir -p $(ECO2_SPARE)/patched
	$(SPARE_PATCH) apply --base $(ECO2_SPARE_BASE)/obe_slice.v --patch $(ECO2_SPARE)/patch.json --cone $(ECO2_SPARE)/cone.json \
	  --out $(ECO2_SPARE)/patched/obe_slice.v
	python3 flow/obe_slice/spare_patch_tcl.py $(ECO2_SPARE)/patch.json $@

# Proof before routing: the patched netlist against the second revision's
# RTL, with the base's job script run from inside the copy. Only exit 0 passes.
.PHONY: equiv-spare-eco2 equiv-spare-eco2-bad

equiv-spare-eco2: $(ECO2_DESIGNS) $(ECO2_SPARE)/patch.tcl
	test -s $(ECO2_SPARE)/patched/obe_slice.v
	rm -rf $(ECO2_SPARE)/equiv
	cd $(ECO2_TREE) && tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(ECO2_SPARE))/patched/obe_slice.v \
	  $(abspath $(ECO2_SPARE))/equiv $(abspath $(ECO2_SLICE_SYNTH)/hints)
	tail -1 $(ECO2_SPARE)/equiv/run.log

# A patch with one input of a mapped gate on the wrong net must fail the
# proof with a difference (exit 1), neither pass nor end without an answer.
equiv-spare-eco2-bad: $(ECO2_DESIGNS) $(ECO2_SPARE)/patch.tcl
	rm -rf $(ECO2_SPARE)/wrong && mkdir -p $(ECO2_SPARE)/wrong
	$(SPARE_PATCH) wrong --patch $(ECO2_SPARE)/patch.json --cone $(ECO2_SPARE)/cone.json --out $(ECO2_SPARE)/wrong/patch.json
	$(SPARE_PATCH) apply --base $(ECO2_SPARE_BASE)/obe_slice.v --patch $(ECO2_SPARE)/wrong/patch.json \
	  --out $(ECO2_SPARE)/wrong/obe_slice.v
	cd $(ECO2_TREE) && ! tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(ECO2_SPARE))/wrong/obe_slice.v \
	  $(abspath $(ECO2_SPARE))/wrong/equiv $(abspath $(ECO2_SLICE_SYNTH)/hints) > $(abspath $(ECO2_SPARE))/wrong/proof.log 2>&1
	grep -q '^equivalence of obe_slice failed (exit 1)' $(ECO2_SPARE)/wrong/proof.log
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"] != 1)' $(ECO2_SPARE)/wrong/equiv/report.json
	@echo "equiv-spare-eco2-bad: the wrong patch differs from the second revision's RTL, as it must"

# Metal-only layout: the spare patch wired into the routed first ECO, the
# changed nets routed beside the held wires of every other net on the layers
# of the metal-only settings,
# their wires spliced into the DEF, and the result read into a fresh
# database. No cell is added, moved, resized or removed, and fill stays.
ECO2_SLICE_LAYOUT := build/obe_slice_eco2
ECO2_TOP_LAYOUT := build/aboyne_obe_eco2
ECO2_METAL = $(ECO2_SLICE_LAYOUT)/metal
ECO2_SLICE_VIEWS = $(ECO2_SLICE_LAYOUT)/views/obe_slice.lef $(foreach corner,SS TT FF,$(ECO2_SLICE_LAYOUT)/views/obe_slice_$(corner).lib)
ECO2_TOP_VIEWS = $(ECO2_TOP_LAYOUT)/views/aboyne_obe.lef $(foreach corner,SS TT FF,$(ECO2_TOP_LAYOUT)/views/aboyne_obe_$(corner).lib)

.PHONY: eco2-slice eco2-top

$(ECO2_METAL)/inputs.sum: $(ECO2_SPARE)/patch.tcl $(ECO_SLICE_LAYOUT)/final/obe_slice.odb flow/obe_slice/eco2.tcl \
		flow/common/held_route.tcl flow/common/def_splice.py flow/obe_slice/eco2_final.tcl $(SLICE_FINISH_SETTINGS) \
		flow/obe_slice/metal_settings.tcl \
		$(REPAIR_TCL) $(HOOKS_TCL) $(SCAN_TCL) tools/eco2.mk FORCE
	$(STAMP)
$(ECO2_METAL)/patched.def: $(ECO2_METAL)/inputs.sum
	rm -rf $(ECO2_METAL)/held
	ECO2_DIR=$(ECO2_SLICE_LAYOUT) ECO2_BASE_DB=$(ECO_SLICE_LAYOUT)/final/obe_slice.odb ECO2_PATCH_TCL=$(ECO2_SPARE)/patch.tcl \
		$(PNR_RUN) -log $(@D)/eco2.log flow/obe_slice/eco2.tcl
$(ECO2_METAL)/held/routed.def: $(ECO2_METAL)/patched.def
	mkdir -p $(@D)
	HELD_SETTINGS="$(SLICE_FINISH_SETTINGS) flow/obe_slice/metal_settings.tcl" HELD_DEF=$< HELD_NETS=$(<D)/eco2_nets.txt HELD_DIR=$(@D) HELD_METAL=1 \
		$(PNR_ROUTE_RUN) -log $(@D)/run.log flow/common/held_route.tcl
$(ECO2_METAL)/spliced.def: $(ECO2_METAL)/held/routed.def
	python3 flow/common/def_splice.py $(@D)/patched.def $< $(<D)/nets.txt $@ > $(@D)/splice.log \
		|| { cat $(@D)/splice.log; exit 1; }
	head -n 3 $(@D)/splice.log
$(ECO2_SLICE_LAYOUT)/final/obe_slice.def: $(ECO2_METAL)/spliced.def
	ECO2_DIR=$(ECO2_SLICE_LAYOUT) ECO2_PATCH_TCL=$(ECO2_SPARE)/patch.tcl $(PNR_RUN) -log $(ECO2_METAL)/final.log \
		flow/obe_slice/eco2_final.tcl
	cat $(ECO2_METAL)/summary.txt
$(ECO2_SLICE_LAYOUT)/final/obe_slice.odb $(ECO2_SLICE_LAYOUT)/final/obe_slice.v: $(ECO2_SLICE_LAYOUT)/final/obe_slice.def ;

$(ECO2_SLICE_LAYOUT)/gds/inputs.sum: $(ECO2_SLICE_LAYOUT)/final/obe_slice.def flow/common/merge_gds.py FORCE
	$(STAMP)
$(ECO2_SLICE_LAYOUT)/final/obe_slice.gds: $(ECO2_SLICE_LAYOUT)/gds/inputs.sum
	$(GDS_RUN) --def $(ECO2_SLICE_LAYOUT)/final/obe_slice.def --empty 'fakeregfile_.*' --out $@ \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef > $(<D)/run.log

$(ECO2_SLICE_LAYOUT)/views/inputs.sum: $(ECO2_SLICE_LAYOUT)/final/obe_slice.def $(SLICE_SDC) flow/obe_slice/views.tcl $(SLICE_SETTINGS) \
		flow/common/sdc_copy.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(ECO2_SLICE_LAYOUT)/views/obe_slice_%.lib: $(ECO2_SLICE_LAYOUT)/views/inputs.sum
	VIEW_CORNER=$* SLICE_BUILD_DIR=$(ECO2_SLICE_LAYOUT) $(PNR_RUN) -log $(@D)/run_$*.log flow/obe_slice/views.tcl
$(ECO2_SLICE_LAYOUT)/views/obe_slice.lef: $(ECO2_SLICE_LAYOUT)/views/obe_slice_SS.lib

eco2-slice: $(ECO2_SLICE_LAYOUT)/final/obe_slice.gds $(ECO2_SLICE_VIEWS)

# The top's layout is the first ECO top's, merged with the second ECO slice.
$(ECO2_TOP_LAYOUT)/final/inputs.sum: $(ECO_TOP_LAYOUT)/final/aboyne_obe.def $(ECO_TOP_LAYOUT)/final/aboyne_obe.odb \
		$(ECO_TOP_LAYOUT)/final/aboyne_obe.v $(ECO2_SLICE_LAYOUT)/final/obe_slice.gds $(ECO2_SLICE_VIEWS) flow/common/merge_gds.py FORCE
	$(STAMP)
$(ECO2_TOP_LAYOUT)/final/aboyne_obe.gds: $(ECO2_TOP_LAYOUT)/final/inputs.sum
	cp $(ECO_TOP_LAYOUT)/final/aboyne_obe.def $(ECO_TOP_LAYOUT)/final/aboyne_obe.odb $(ECO_TOP_LAYOUT)/final/aboyne_obe.v $(@D)/
	$(GDS_RUN) --def $(@D)/aboyne_obe.def --empty 'fakeram7_.*' --out $@ \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef --lef $(ECO2_SLICE_LAYOUT)/views/obe_slice.lef \
		--gds $(ECO2_SLICE_LAYOUT)/final/obe_slice.gds > $(<D)/run.log
$(ECO2_TOP_LAYOUT)/final/aboyne_obe.def $(ECO2_TOP_LAYOUT)/final/aboyne_obe.odb $(ECO2_TOP_LAYOUT)/final/aboyne_obe.v: \
	$(ECO2_TOP_LAYOUT)/final/aboyne_obe.gds ;

$(ECO2_TOP_LAYOUT)/views/inputs.sum: $(ECO2_TOP_LAYOUT)/final/aboyne_obe.gds $(TOP_SDC) flow/aboyne_obe/views.tcl \
		$(TOP_FINISH_SETTINGS) flow/common/sdc_copy.tcl $(HOOKS_TCL) FORCE
	$(STAMP)
$(ECO2_TOP_LAYOUT)/views/aboyne_obe_%.lib: $(ECO2_TOP_LAYOUT)/views/inputs.sum
	VIEW_CORNER=$* TOP_BUILD_DIR=$(ECO2_TOP_LAYOUT) TOP_SLICE_DIR=$(ECO2_SLICE_LAYOUT)/views \
		$(PNR_RUN) -log $(@D)/run_$*.log flow/aboyne_obe/views.tcl
$(ECO2_TOP_LAYOUT)/views/aboyne_obe.lef: $(ECO2_TOP_LAYOUT)/views/aboyne_obe_SS.lib

eco2-top: $(ECO2_TOP_LAYOUT)/final/aboyne_obe.gds $(ECO2_TOP_VIEWS)

# The routed second ECO slice against the second revision's RTL
ECO2_EQ_DIR := $(ECO2_SLICE_LAYOUT)/equiv/final

.PHONY: equiv-slice-eco2
equiv-slice-eco2: $(ECO2_DESIGNS) $(ECO2_SLICE_LAYOUT)/final/obe_slice.v
	rm -rf $(ECO2_EQ_DIR)
	cd $(ECO2_TREE) && tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(ECO2_SLICE_LAYOUT))/final/obe_slice.v \
	  $(abspath $(ECO2_EQ_DIR)) $(abspath $(ECO2_SLICE_SYNTH)/hints)

# Hand-off of the second ECO revision, beside the others in build/handoff
HANDOFF_ECO2_FILES = $(addprefix aboyne_obe:,$(ECO2_TOP_LAYOUT)/final/aboyne_obe.gds $(ECO2_TOP_LAYOUT)/final/aboyne_obe.def \
	$(ECO2_TOP_LAYOUT)/final/aboyne_obe.v $(ECO2_TOP_LAYOUT)/final/aboyne_obe.odb $(ECO2_TOP_VIEWS) \
	$(foreach corner,SS TT FF,$(ECO2_TOP_LAYOUT)/views/aboyne_obe_$(corner).spef) constraints/aboyne_obe_func.sdc constraints/aboyne_obe_shift.sdc) \
	$(addprefix obe_slice:,$(ECO2_SLICE_LAYOUT)/final/obe_slice.gds $(ECO2_SLICE_LAYOUT)/final/obe_slice.def \
	$(ECO2_SLICE_LAYOUT)/final/obe_slice.v $(ECO2_SLICE_LAYOUT)/final/obe_slice.odb $(ECO2_SLICE_VIEWS) \
	$(foreach corner,SS TT FF,$(ECO2_SLICE_LAYOUT)/views/obe_slice_$(corner).spef) constraints/obe_slice_func.sdc constraints/obe_slice_shift.sdc)

.PHONY: handoff-eco2
handoff-eco2: eco2-slice eco2-top
	python3 tools/handoff.py --out $(HANDOFF)/eco2 $(addprefix --file ,$(HANDOFF_ECO2_FILES)) \
		--report obe_slice:build/signoff_full/obe_slice_eco2 --report aboyne_obe:build/signoff_full/aboyne_obe_eco2

# Nets whose wiring the metal-only stage changed, against the first ECO slice
.PHONY: eco2-rerouted
eco2-rerouted: $(ECO_SLICE_LAYOUT)/final/obe_slice.def $(ECO2_SLICE_LAYOUT)/final/obe_slice.def
	python3 flow/obe_slice/eco_rerouted.py $^
