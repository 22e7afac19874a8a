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
