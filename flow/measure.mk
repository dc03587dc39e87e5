# LAYOUT MEASUREMENTS
TOP       ?= huasco_sw
FLOW_HOME ?= /opt/orfs/flow

BUILD                 ?= build
MEASURE_DEF           ?= $(BUILD)/final/$(TOP).def
MEASURE_DIR           ?= $(BUILD)/measure
MEASURE_CORNERS       ?= SS FF
MEASURE_THREADS       ?= 2
MEASURE_STA           ?= openroad

UTILIZATION_CEILING = 75
SLVT_LIMIT          = 28
BROKEN_DIR          = $(MEASURE_DIR)/broken

.PHONY: measure measure-broken pick-credit-path

# Each check writes its report into the measure folder and prints it. A check that misses its
# target or cannot run exits non-zero, and every check runs before the target fails.
UTILIZATION = python3 scripts/utilization.py --config flow/config.mk
VT_SHARE    = python3 scripts/vt_share.py --config flow/config.mk --limit $(SLVT_LIMIT)
CLOCK_CHECK = FLOW_HOME=$(FLOW_HOME) MEASURE_SDC=$(FUNC_SDC) MEASURE_DIR=$(abspath $(MEASURE_DIR)) $(PIN) \
    $(MEASURE_STA) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/clock_skew.tcl

measure: $(MEASURE_DEF)
	mkdir -p $(MEASURE_DIR)
	status=0; \
	$(UTILIZATION) --def $(MEASURE_DEF) --ceiling $(UTILIZATION_CEILING) > $(MEASURE_DIR)/utilization.txt || status=1; \
	cat $(MEASURE_DIR)/utilization.txt; \
	$(VT_SHARE) --def $(MEASURE_DEF) > $(MEASURE_DIR)/vt_share.txt || status=1; \
	cat $(MEASURE_DIR)/vt_share.txt; \
	for corner in $(MEASURE_CORNERS); do \
	    MEASURE_DEF=$(MEASURE_DEF) MEASURE_CORNER=$$corner $(CLOCK_CHECK) > $(MEASURE_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    grep -v '^\[' $(MEASURE_DIR)/clock_$$corner.log | tee $(MEASURE_DIR)/clock_$$corner.txt; \
	done; \
	exit $$status

# Each check must refuse a copy of a real layout broken in one way, with the expected message and
# exit status 1: a core cut to 85% on each side, a components section cut short, 35% of the cells
# swapped to SLVT, and one core register's clock pin moved onto the clock mux output ahead of the
# tree (slow corner only). The utilization at the start is held by the floorplan check.
EXPECT_FAILURE = status=0; $(1) > $(2) 2>&1 || status=$$?; grep -v '^\[' $(2); \
    echo "exit status $$status"; test $$status -eq 1 && grep -q $(3) $(2)

measure-broken: $(MEASURE_DEF)
	mkdir -p $(BROKEN_DIR)
	tests/break_def.py $(MEASURE_DEF) $(BROKEN_DIR)/core_shrunk.def --scale-core 0.85
	$(call EXPECT_FAILURE,$(UTILIZATION) --def $(BROKEN_DIR)/core_shrunk.def --ceiling $(UTILIZATION_CEILING), \
	    $(BROKEN_DIR)/core_shrunk.txt,'^FAIL utilization: .* above the ceiling')
	tests/break_def.py $(MEASURE_DEF) $(BROKEN_DIR)/components_cut.def --truncate-components 10
	$(call EXPECT_FAILURE,$(UTILIZATION) --def $(BROKEN_DIR)/components_cut.def --ceiling $(UTILIZATION_CEILING), \
	    $(BROKEN_DIR)/components_cut.txt,'^FAIL utilization: inputs could not be read: .* components read')
	tests/break_def.py $(MEASURE_DEF) $(BROKEN_DIR)/slvt.def --slvt-share 0.35
	$(call EXPECT_FAILURE,$(VT_SHARE) --def $(BROKEN_DIR)/slvt.def, \
	    $(BROKEN_DIR)/slvt.txt,'^FAIL SLVT share')
	tests/break_def.py $(MEASURE_DEF) $(BROKEN_DIR)/clock_moved.def --move-clock-pin
	$(call EXPECT_FAILURE,MEASURE_DEF=$(BROKEN_DIR)/clock_moved.def MEASURE_CORNER=SS $(CLOCK_CHECK), \
	    $(BROKEN_DIR)/clock_moved.log,'^FAIL SS core_clk skew')
	rm -f $(BROKEN_DIR)/*.def

# PICK AND CREDIT PATH
# The worst register-to-register paths from the pick's sources to the credit registers at the slow
# corner, with the routed parasitics. They must be single-cycle, free of exceptions, and met.
PICK_DEF    ?= $(MEASURE_DEF)
PICK_SPEF   ?= $(BUILD)/place/results/asap7/$(TOP)/base/6_final.spef
PICK_CORNER ?= SS

pick-credit-path:
	test -f $(PICK_DEF) || { echo "missing $(PICK_DEF)"; exit 1; }
	test -f $(PICK_SPEF) || { echo "missing $(PICK_SPEF)"; exit 1; }
	mkdir -p $(MEASURE_DIR)
	status=0; PICK_DEF=$(PICK_DEF) PICK_SPEF=$(PICK_SPEF) PICK_SDC=$(FUNC_SDC) MEASURE_CORNER=$(PICK_CORNER) FLOW_HOME=$(FLOW_HOME) \
	    $(PIN) $(MEASURE_STA) -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/pick_credit_path.tcl \
	    > $(MEASURE_DIR)/pick_credit_path_$(PICK_CORNER).log 2>&1 || status=$$?; \
	grep -v '^\[' $(MEASURE_DIR)/pick_credit_path_$(PICK_CORNER).log | tee $(MEASURE_DIR)/pick_credit_path_$(PICK_CORNER).txt; \
	test $$status -eq 0 && test $$(grep -c '^PASS $(PICK_CORNER) single-cycle path' $(MEASURE_DIR)/pick_credit_path_$(PICK_CORNER).txt) -eq 2
