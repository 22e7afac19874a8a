# Worst setup slack of named path classes: the slice alone, the top alone or both flat

PNR ?= laypnr
CLASSES_THREADS ?= 4
CLASSES_CORNER ?= SS
CLASSES_RUN = $(PNR) -exit -no_splash -threads $(CLASSES_THREADS)
CLASSES_DIR = build/checks_fast/classes

# what to time
# The stage is the database's folder. Up to stitch there is no clock tree, and
# the top takes the slice's placed views until its own tree stands.
CLASSES_MODE ?= flat
CLASSES_SLICE ?= build/obe_slice_fast/final
CLASSES_TOP ?= build/aboyne_obe_fast/final
CLASSES_DB ?= $(if $(filter top,$(CLASSES_MODE)),$(CLASSES_TOP)/aboyne_obe.odb,$(CLASSES_SLICE)/obe_slice.odb)
CLASSES_SDC ?= $(if $(filter slice,$(CLASSES_MODE)),constraints/obe_slice_fast_func.sdc,constraints/aboyne_obe_fast_func.sdc)
CLASSES_STAGE ?= $(notdir $(patsubst %/,%,$(dir $(CLASSES_DB))))
CLASSES_PLACED = floorplan pdn scan_swap place spares stitch
CLASSES_PARASITICS ?= $(if $(filter $(CLASSES_PLACED) cts,$(CLASSES_STAGE)),placement,$(if $(filter groute,$(CLASSES_STAGE)),global_route,extracted))
CLASSES_CLOCKS ?= $(if $(filter $(CLASSES_PLACED),$(CLASSES_STAGE)),ideal,propagated)
CLASSES_SLICE_VIEWS ?= $(if $(filter $(CLASSES_PLACED),$(CLASSES_STAGE)),build/obe_slice_fast/abstract,build/obe_slice_fast/views)
CLASSES_LIMITS ?= signoff/aboyne_obe_fast.limits.toml

# run folders, by database or flat by the top's layout
CLASSES_NAME ?= $(CLASSES_MODE)_$(subst /,_,$(patsubst build/%,%,$(if $(filter flat,$(CLASSES_MODE)),$(CLASSES_TOP),$(patsubst %/,%,$(dir $(CLASSES_DB))))))
CLASSES_WORK = $(CLASSES_DIR)/$(CLASSES_NAME)
CLASSES_OUT ?= $(CLASSES_DIR)/$(CLASSES_NAME).txt
CLASSES_SPEF ?= $(CLASSES_WORK)/$(basename $(notdir $(CLASSES_DB))).spef
CLASSES_TOP_NETLIST ?= $(CLASSES_TOP)/aboyne_obe.v
CLASSES_SLICE_NETLIST ?= $(CLASSES_SLICE)/obe_slice.v
CLASSES_TOP_SPEF ?= $(CLASSES_WORK)/aboyne_obe.spef
CLASSES_SLICE_SPEF ?= $(CLASSES_WORK)/obe_slice.spef

# $(call classes_extract,DATABASE,SPEF)
classes_extract = CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_THREADS=$(CLASSES_THREADS) $(CLASSES_RUN) checks/extract.tcl \
	> $(basename $(2))_extract.log 2>&1 || { tail -3 $(basename $(2))_extract.log; exit 1; }

CLASSES_ENV = CLASSES_MODE=$(CLASSES_MODE) CLASSES_SDC=$(CLASSES_SDC) CLASSES_OUT=$(CLASSES_OUT) CLASSES_THREADS=$(CLASSES_THREADS) \
	CLASSES_CORNER=$(CLASSES_CORNER) \
	CLASSES_DB=$(CLASSES_DB) CLASSES_PARASITICS=$(CLASSES_PARASITICS) CLASSES_CLOCKS=$(CLASSES_CLOCKS) CLASSES_SPEF=$(CLASSES_SPEF) \
	CLASSES_SLICE_VIEWS=$(CLASSES_SLICE_VIEWS) CLASSES_TOP_NETLIST=$(CLASSES_TOP_NETLIST) \
	CLASSES_SLICE_NETLIST=$(CLASSES_SLICE_NETLIST) CLASSES_TOP_SPEF=$(CLASSES_TOP_SPEF) \
	CLASSES_SLICE_SPEF=$(CLASSES_SLICE_SPEF) CLASSES_LIMITS_TCL=$(CLASSES_WORK)/limits_func.tcl \
	$(if $(CLASSES_PATTERNS),CLASSES_PATTERNS=$(CLASSES_PATTERNS))

.PHONY: check-path-classes check-path-classes-bad

# Extraction takes seconds, so it runs every time. A SPEF named outside the
# run's folder is taken as it stands.
classes_own = $(filter $(CLASSES_WORK)/%,$(1))

check-path-classes:
	@mkdir -p $(CLASSES_WORK) $(dir $(CLASSES_OUT))
	@rm -f $(CLASSES_OUT)
ifeq ($(CLASSES_MODE),flat)
	@$(if $(call classes_own,$(CLASSES_TOP_SPEF)),$(call classes_extract,$(CLASSES_TOP)/aboyne_obe.odb,$(CLASSES_TOP_SPEF)))
	@$(if $(call classes_own,$(CLASSES_SLICE_SPEF)),$(call classes_extract,$(CLASSES_SLICE)/obe_slice.odb,$(CLASSES_SLICE_SPEF)))
	@python3 checks/clock_limits.py $(CLASSES_LIMITS) func > $(CLASSES_WORK)/limits_func.tcl
else ifeq ($(CLASSES_PARASITICS),extracted)
	@$(if $(call classes_own,$(CLASSES_SPEF)),$(call classes_extract,$(CLASSES_DB),$(CLASSES_SPEF)))
endif
	@$(CLASSES_ENV) $(CLASSES_RUN) checks/path_classes.tcl > $(CLASSES_WORK)/run.log 2>&1; status=$$?; \
	if test -s $(CLASSES_OUT); then cat $(CLASSES_OUT); else tail -3 $(CLASSES_WORK)/run.log; fi; exit $$status

# bad case: one end pattern that names no register, on the placed slice
CLASSES_BAD_DB ?= build/obe_slice_fast/stitch/obe_slice.odb
CLASSES_BAD = $(CLASSES_DIR)/bad

check-path-classes-bad:
	@mkdir -p $(CLASSES_BAD)
	CLASSES_MODE=slice CLASSES_DB=$(CLASSES_BAD_DB) CLASSES_SDC=constraints/obe_slice_fast_func.sdc \
	CLASSES_PARASITICS=placement CLASSES_CLOCKS=ideal CLASSES_THREADS=$(CLASSES_THREADS) \
	CLASSES_PATTERNS=tests/cases/path_classes_unmatched.txt CLASSES_OUT=$(CLASSES_BAD)/unmatched.txt \
		$(CLASSES_RUN) checks/path_classes.tcl > $(CLASSES_BAD)/unmatched.log 2>&1; test $$? -ne 0
	grep -q "^FAIL path classes: clamp_overflow: u_cfg.overflow_counter\* matches no register with a D pin$$" \
		$(CLASSES_BAD)/unmatched.txt
	@tail -1 $(CLASSES_BAD)/unmatched.txt
