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

spare-patch-slice-eco2: find-slice-eco2
	rm -rf $(ECO2_SPARE) && mkdir -p $(ECO2_SPARE)
	$(SPARE_PATCH) cone --base $(ECO2_SPARE_BASE)/obe_slice.v --def $(ECO2_SPARE_BASE)/obe_slice.def \
	  --eco $(ECO2_SLICE_SYNTH)/obe_slice.v --registers $(ECO2_FINDER)/run/registers.txt \
	  --witness $(ECO2_FINDER)/run/witness.txt --out $(ECO2_SPARE) | tee $(ECO2_SPARE)/cone.log; test $${PIPESTATUS[0]} -eq 0
	gatesyn tools/spare_map.tcl $(ECO2_SPARE)/cone.sv $(ECO2_SPARE)/masters.txt $(ECO2_SPARE) > $(ECO2_SPARE)/map.log 2>&1 \
	  || { tail -20 $(ECO2_SPARE)/map.log; exit 1; }
	$(SPARE_PATCH) assign --base $(ECO2_SPARE_BASE)/obe_slice.v --def $(ECO2_SPARE_BASE)/obe_slice.def \
	  --cone $(ECO2_SPARE)/cone.json --mapped $(ECO2_SPARE)/mapped.v --out $(ECO2_SPARE)/patch.json \
	  | tee $(ECO2_SPARE)/assign.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/obe_slice/spare_patch_tcl.py $(ECO2_SPARE)/patch.json $(ECO2_SPARE)/patch.tcl
	mkdir -p $(ECO2_SPARE)/patched
	$(SPARE_PATCH) apply --base $(ECO2_SPARE_BASE)/obe_slice.v --patch $(ECO2_SPARE)/patch.json --cone $(ECO2_SPARE)/cone.json \
	  --out $(ECO2_SPARE)/patched/obe_slice.v

# Proof before routing: the patched netlist against the second revision's
# RTL, with the base's job script run from inside the copy. Only exit 0 passes.
.PHONY: equiv-spare-eco2 equiv-spare-eco2-bad

equiv-spare-eco2: $(ECO2_DESIGNS)
	test -s $(ECO2_SPARE)/patched/obe_slice.v
	rm -rf $(ECO2_SPARE)/equiv
	cd $(ECO2_TREE) && tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(ECO2_SPARE))/patched/obe_slice.v \
	  $(abspath $(ECO2_SPARE))/equiv $(abspath $(ECO2_SLICE_SYNTH)/hints)
	tail -1 $(ECO2_SPARE)/equiv/run.log

# A patch with one input of a mapped gate on the wrong net must fail the
# proof with a difference (exit 1), neither pass nor end without an answer.
equiv-spare-eco2-bad: $(ECO2_DESIGNS)
	rm -rf $(ECO2_SPARE)/wrong && mkdir -p $(ECO2_SPARE)/wrong
	$(SPARE_PATCH) wrong --patch $(ECO2_SPARE)/patch.json --cone $(ECO2_SPARE)/cone.json --out $(ECO2_SPARE)/wrong/patch.json
	$(SPARE_PATCH) apply --base $(ECO2_SPARE_BASE)/obe_slice.v --patch $(ECO2_SPARE)/wrong/patch.json \
	  --out $(ECO2_SPARE)/wrong/obe_slice.v
	cd $(ECO2_TREE) && ! tclsh $(CURDIR)/tools/eqcheck.tcl slice $(abspath $(ECO2_SPARE))/wrong/obe_slice.v \
	  $(abspath $(ECO2_SPARE))/wrong/equiv $(abspath $(ECO2_SLICE_SYNTH)/hints) > $(abspath $(ECO2_SPARE))/wrong/proof.log 2>&1
	grep -q '^equivalence of obe_slice failed (exit 1)' $(ECO2_SPARE)/wrong/proof.log
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"] != 1)' $(ECO2_SPARE)/wrong/equiv/report.json
	@echo "equiv-spare-eco2-bad: the wrong patch differs from the second revision's RTL, as it must"
