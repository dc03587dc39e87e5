# TIMING VIEWS
# The routed block's Liberty at each corner and mode, read by the router top with the hand-off SDC
# of each mode in views/.
TOP       ?= huasco_sw
FLOW_HOME ?= /opt/orfs/flow

VIEWS_DIR         ?= $(BUILD)/views
VIEW_DEF          ?= $(BUILD)/final/$(TOP).def
TIMING_VIEWS_WORK ?= $(BUILD)/timingviews
VIEW_THREADS      ?= 2

# The router's SPEF stands in at both corners until the physical views' SPEF of each corner
# ($(VIEWS_DIR)/$(TOP)_slow.spef and _fast.spef) is made the default.
VIEW_SPEF_SLOW ?= $(BUILD)/place/results/asap7/$(TOP)/base/6_final.spef
VIEW_SPEF_FAST ?= $(BUILD)/place/results/asap7/$(TOP)/base/6_final.spef
view_spef = $(if $(filter ss SS,$(1)),$(VIEW_SPEF_SLOW),$(VIEW_SPEF_FAST))

VIEW_CORNERS = ss ff
VIEW_MODES   = func shift
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner)_shift.lib)
# A speed grade keeps its own Liberty and hand-off SDC in views/GRADE/, beside release 1.1's abstract. The
# low-power layout keeps its Liberty in lp/views/ and is handed off with the 1.0 GHz SDC in views/.
VIEWS_COMMITTED = $(if $(GRADE),views/$(GRADE),$(if $(VARIANT),$(VARIANT)/views,views))
HANDOFF_DIR  = views$(if $(GRADE),/$(GRADE))
HANDOFF_SDC  = $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc

TIMING_MODEL = FLOW_HOME=$(FLOW_HOME) VIEW_DEF=$(VIEW_DEF) $(PIN) \
    openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/timing_model.tcl
TIMING_MODEL_INPUTS = $(VIEW_DEF) flow/timing_model.tcl flow/timing_load.tcl \
    constraints/periods.sdc constraints/clocks.sdc constraints/scan_clock.sdc constraints/derates.sdc constraints/ports.sdc \
    constraints/exceptions.sdc

.PHONY: views-timing update-views-timing check-views-timing check-views-timing-broken

# Each corner and mode is written in a session of its own. The sign-off compares the committed copies in
# views/ with the built ones, and update-views-timing replaces them.
views-timing: $(VIEW_LIBS)

update-views-timing: $(VIEW_LIBS)
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEW_LIBS) $(VIEWS_COMMITTED)/

.SECONDEXPANSION:
$(VIEWS_DIR)/$(TOP)_%_shift.lib: $(TIMING_MODEL_INPUTS) $(SHIFT_SDC) $$(call view_spef,$$*)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_MODE=shift VIEW_GRADE=$(GRADE) VIEW_LIB=$@ VIEW_SPEF=$(call view_spef,$*) $(TIMING_MODEL) > $@.log 2>&1 || \
	    { tail -20 $@.log; rm -f $@; exit 1; }
	grep '^Timing model' $@.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(TIMING_MODEL_INPUTS) $(FUNC_SDC) $$(call view_spef,$$*)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_MODE=func VIEW_GRADE=$(GRADE) VIEW_LIB=$@ VIEW_SPEF=$(call view_spef,$*) $(TIMING_MODEL) > $@.log 2>&1 || \
	    { tail -20 $@.log; rm -f $@; exit 1; }
	grep '^Timing model' $@.log

# CHECKS
# The scratch top reads each committed Liberty with its mode's hand-off SDC, and the flat block is timed
# against each Liberty at sample ports.
VIEW_CHECK = VIEW_GRADE=$(GRADE) python3 scripts/check_timing_views.py --threads $(VIEW_THREADS) --cpus "$(CPUS)" \
    --limits signoff/$(TOP)$(VARIANT_SUFFIX).toml
VIEW_PAIRS = $(foreach corner,SS FF,$(corner):func=$(VIEWS_COMMITTED)/$(TOP)_$(shell echo $(corner) | tr A-Z a-z).lib \
    $(corner):shift=$(VIEWS_COMMITTED)/$(TOP)_$(shell echo $(corner) | tr A-Z a-z)_shift.lib)
VIEW_LIBERTY = $(addprefix --liberty ,$(VIEW_PAIRS))
VIEW_SDC = --sdc func=$(HANDOFF_DIR)/$(TOP)_func.sdc --sdc shift=$(HANDOFF_DIR)/$(TOP)_shift.sdc
# ahb_htrans[0] is never read by the slave, so it has no arc.
VIEW_SCRATCH = $(VIEW_CHECK) scratch $(VIEW_SDC) --exempt 'ahb_htrans[0]' \
    --lef views/$(TOP).lef --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEW_FLAT = FLOW_HOME=$(FLOW_HOME) VIEW_DEF=$(VIEW_DEF) $(VIEW_CHECK) flat \
    --spef SS=$(VIEW_SPEF_SLOW) --spef FF=$(VIEW_SPEF_FAST)

check-views-timing:
	status=0; \
	$(VIEW_SCRATCH) $(VIEW_LIBERTY) --work $(TIMING_VIEWS_WORK)/scratch || status=1; \
	$(VIEW_FLAT) $(VIEW_LIBERTY) --work $(TIMING_VIEWS_WORK)/flat || status=1; \
	exit $$status

# Each check must fail on a broken copy, with exit status 1 and the expected message: the slow Liberty
# with one setup arc 200 ps later, a hand-off SDC naming a port that does not exist, and one without the
# input delays of one port.
BROKEN_VIEWS = $(TIMING_VIEWS_WORK)/broken
EXPECT_VIEW_FAILURE = status=0; $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
    echo "exit status $$status"; test $$status -eq 1 && grep -q $(3) $(2)

check-views-timing-broken:
	mkdir -p $(BROKEN_VIEWS)
	tests/break_timing_views.py --shift-arc 'lane1_in_valid' 200 views/$(TOP)_ss.lib $(BROKEN_VIEWS)/$(TOP)_ss.lib
	$(call EXPECT_VIEW_FAILURE,$(VIEW_FLAT) --liberty SS:func=$(BROKEN_VIEWS)/$(TOP)_ss.lib \
	    --work $(BROKEN_VIEWS)/flat,$(BROKEN_VIEWS)/flat.txt,'^FAIL SS func model against flat inputs')
	tests/break_timing_views.py --unknown-port views/$(TOP)_func.sdc $(BROKEN_VIEWS)/unknown_port.sdc
	$(call EXPECT_VIEW_FAILURE,$(VIEW_CHECK) scratch --sdc func=$(BROKEN_VIEWS)/unknown_port.sdc \
	    --liberty SS:func=views/$(TOP)_ss.lib --exempt 'ahb_htrans[0]' --work $(BROKEN_VIEWS)/unknown, \
	    $(BROKEN_VIEWS)/unknown_port.txt,'^FAIL SS func constraints')
	tests/break_timing_views.py --drop-port sync_strobe views/$(TOP)_func.sdc $(BROKEN_VIEWS)/dropped_port.sdc
	$(call EXPECT_VIEW_FAILURE,$(VIEW_CHECK) scratch --sdc func=$(BROKEN_VIEWS)/dropped_port.sdc \
	    --liberty SS:func=views/$(TOP)_ss.lib --exempt 'ahb_htrans[0]' --work $(BROKEN_VIEWS)/dropped, \
	    $(BROKEN_VIEWS)/dropped_port.txt,'^FAIL SS func unconstrained ports')
