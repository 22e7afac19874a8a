# Global route overflow of the slice by region and layer, and its picture

CONGESTION_OUT = build/checks/congestion
CONGESTION_LEFS = --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SLICE_CONGESTION_REPORT ?= build/obe_slice/groute/congestion.rpt
SLICE_CONGESTION_DEF ?= build/obe_slice/final/obe_slice.def

.PHONY: congestion-map-slice check-congestion-bad

congestion-map-slice:
	@mkdir -p $(CONGESTION_OUT) runs/img
	python3 checks/congestion_map.py $(SLICE_CONGESTION_REPORT) $(SLICE_CONGESTION_DEF) $(CONGESTION_LEFS) \
		--image runs/img/obe_slice_congestion.png > $(CONGESTION_OUT)/obe_slice.txt
	@head -1 $(CONGESTION_OUT)/obe_slice.txt

# an entry whose load line lacks its congestion field, and a report that is not there
check-congestion-bad:
	@mkdir -p $(CONGESTION_OUT)/bad
	python3 checks/congestion_map.py tests/cases/congestion_unparsed.rpt $(SLICE_CONGESTION_DEF) $(CONGESTION_LEFS) \
		> $(CONGESTION_OUT)/bad/unparsed.txt; test $$? -ne 0
	grep -q "^FAIL congestion map: tests/cases/congestion_unparsed.rpt:11: unparsed line, expected the entry's load line" \
		$(CONGESTION_OUT)/bad/unparsed.txt
	python3 checks/congestion_map.py $(CONGESTION_OUT)/bad/missing.rpt $(SLICE_CONGESTION_DEF) $(CONGESTION_LEFS) \
		> $(CONGESTION_OUT)/bad/missing.txt; test $$? -ne 0
	grep -q "^FAIL congestion map: can't read the congestion report .*missing.rpt" $(CONGESTION_OUT)/bad/missing.txt
	@cat $(CONGESTION_OUT)/bad/unparsed.txt $(CONGESTION_OUT)/bad/missing.txt

# the grade's slice, and the grade's netlist on another floorplan by
# SLICE_FAST_CONGESTION_BUILD and SLICE_FAST_CONGESTION_IMAGE
SLICE_FAST_CONGESTION_BUILD ?= build/obe_slice_fast
SLICE_FAST_CONGESTION_IMAGE ?= runs/img/obe_slice_fast_congestion.png

.PHONY: congestion-map-slice-fast
congestion-map-slice-fast:
	@mkdir -p build/checks_fast/congestion runs/img
	python3 checks/congestion_map.py $(SLICE_FAST_CONGESTION_BUILD)/groute/congestion.rpt $(SLICE_FAST_CONGESTION_BUILD)/stitch/obe_slice.def \
		$(CONGESTION_LEFS) --image $(SLICE_FAST_CONGESTION_IMAGE) > build/checks_fast/congestion/$(notdir $(SLICE_FAST_CONGESTION_BUILD)).txt
	@head -1 build/checks_fast/congestion/$(notdir $(SLICE_FAST_CONGESTION_BUILD)).txt
