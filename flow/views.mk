# PHYSICAL VIEWS
# These targets read the final DEF and never rerun the flow, so a missing DEF stops them.
VIEWS_DIR ?= $(BUILD)/views
FINAL_DIR ?= $(BUILD)/final
VIEWS_DEF  = $(FINAL_DIR)/$(TOP).def
VIEWS_LOGS = $(VIEWS_DIR)/logs

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS = $(foreach tag,L R SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
VIEWS_LEFS = $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS) \
    $(foreach macro,$(MACROS),$(VIEWS_PLATFORM)/lef/$(macro).lef)

# The kit's extraction rules are nominal only, and the sign-off reads them at both corners, so
# the slow and fast parasitics keep the nominal figures. Rules with RC corners would set the
# resistance and capacitance factors here.
RC_SCALE_SLOW = 1.0
RC_SCALE_FAST = 1.0

VIEWS_LEF      = $(VIEWS_DIR)/$(TOP).lef
VIEWS_PINS     = $(VIEWS_DIR)/$(TOP)_pins.csv
VIEWS_GDS      = $(VIEWS_DIR)/$(TOP).gds
VIEWS_NETLIST  = $(VIEWS_DIR)/$(TOP).v
VIEWS_PHYSICAL = $(VIEWS_DIR)/$(TOP)_physical.v
VIEWS_NOMINAL  = $(VIEWS_DIR)/$(TOP)_nominal.spef
VIEWS_SPEFS    = $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef
COMMITTED_LEF  = views/$(TOP).lef
COMMITTED_PINS = views/$(TOP)_pins.csv

VIEWS_SESSION = VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) \
    $(PIN) $(VIEWER) -no_splash -exit -threads $(THREADS)

.PHONY: views-physical update-views-physical check-views-physical check-views-physical-broken

views-physical: $(VIEWS_LEF) $(VIEWS_PINS) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_PHYSICAL) $(VIEWS_SPEFS)

# ABSTRACT
$(VIEWS_LEF): $(VIEWS_DEF) flow/read_final.tcl flow/write_abstract.tcl scripts/finish_lef.py
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ABSTRACT=$(VIEWS_DIR)/$(TOP)_abstract.lef $(VIEWS_SESSION) flow/write_abstract.tcl \
	    > $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	$(PIN) python3 scripts/finish_lef.py --raw $(VIEWS_DIR)/$(TOP)_abstract.lef --tech $(VIEWS_TECH_LEF) --out $@

# PIN ORDER
$(VIEWS_PINS): $(VIEWS_DEF) scripts/pin_order.py
	mkdir -p $(VIEWS_DIR)
	$(PIN) python3 scripts/pin_order.py --def $(VIEWS_DEF) --out $@

# LAYOUT
# The flow's GDS already holds the kit's cells. The kit has no layout for any of the three
# macros, which stay empty cells under their names.
$(VIEWS_GDS): $(VIEWS_DEF) $(FINAL_DIR)/$(TOP).gds
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/$(TOP).gds $@

# NETLISTS
$(VIEWS_NETLIST) $(VIEWS_PHYSICAL) &: $(VIEWS_DEF) flow/read_final.tcl flow/write_netlists.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PHYSICAL_NETLIST=$(VIEWS_PHYSICAL) $(VIEWS_SESSION) \
	    flow/write_netlists.tcl > $(VIEWS_LOGS)/netlists.log 2>&1 || { tail -20 $(VIEWS_LOGS)/netlists.log; exit 1; }

# PARASITICS
$(VIEWS_NOMINAL): $(VIEWS_DEF) flow/read_final.tcl flow/extract.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_SPEF=$@ VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	    VIEWS_RC_SCRIPT=$(VIEWS_PLATFORM)/setRC.tcl $(VIEWS_SESSION) \
	    flow/extract.tcl > $(VIEWS_LOGS)/extract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_slow.spef: $(VIEWS_NOMINAL) scripts/scale_spef.py
	$(PIN) python3 scripts/scale_spef.py $< $@ --resistance $(RC_SCALE_SLOW) --capacitance $(RC_SCALE_SLOW)

$(VIEWS_DIR)/$(TOP)_fast.spef: $(VIEWS_NOMINAL) scripts/scale_spef.py
	$(PIN) python3 scripts/scale_spef.py $< $@ --resistance $(RC_SCALE_FAST) --capacitance $(RC_SCALE_FAST)

# COMMITTED COPIES
# The abstract and the pin order are committed. This copies the built ones over them.
update-views-physical: $(VIEWS_LEF) $(VIEWS_PINS)
	mkdir -p views
	cp $(VIEWS_LEF) $(COMMITTED_LEF)
	cp $(VIEWS_PINS) $(COMMITTED_PINS)

# CHECKS
VIEWS_CHECK = $(PIN) python3 scripts/check_views.py --def $(VIEWS_DEF) --tech-lef $(VIEWS_TECH_LEF)

# A test top also routes to the first and last pin of each edge and layer through the abstract.
# Both checks run, and the target fails if either does.
check-views-physical: views-physical
	status=0; $(VIEWS_CHECK) --lef $(VIEWS_LEF) --pins $(VIEWS_PINS) \
	    --committed-lef $(COMMITTED_LEF) --committed-pins $(COMMITTED_PINS) \
	    --gds $(VIEWS_GDS) --macros $(MACROS) \
	    --netlist $(VIEWS_NETLIST) --physical-netlist $(VIEWS_PHYSICAL) --cell-lefs $(VIEWS_CELL_LEFS) \
	    --nominal-spef $(VIEWS_NOMINAL) --slow-spef $(VIEWS_DIR)/$(TOP)_slow.spef \
	    --fast-spef $(VIEWS_DIR)/$(TOP)_fast.spef --rc-scale $(RC_SCALE_SLOW) $(RC_SCALE_FAST) || status=1; \
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_SITE_LEF=$(word 1,$(VIEWS_CELL_LEFS)) VIEWS_LEF=$(VIEWS_LEF) \
	    VIEWS_PINS=$(VIEWS_PINS) VIEWS_TRACKS=$(VIEWS_PLATFORM)/openRoad/make_tracks.tcl \
	    VIEWS_ROUTE_DIR=$(VIEWS_DIR)/route $(PIN) $(VIEWER) -no_splash -exit -threads $(THREADS) \
	    flow/route_abstract.tcl > $(VIEWS_LOGS)/route_abstract.log 2>&1 || status=1; \
	grep -h '^PASS abstract\|^FAIL abstract' $(VIEWS_LOGS)/route_abstract.log || { echo "FAIL abstract route: no verdict"; status=1; }; \
	exit $$status

# The checks must fail on an abstract with one pin moved into the block and one missing, and
# on a pin order with two rows swapped. The test top must fail to reach the moved pin.
VIEWS_BROKEN = $(VIEWS_DIR)/broken
VIEWS_BROKEN_FINDINGS = 'FAIL lef pins present' 'FAIL lef pin shapes' 'FAIL pins order' 'FAIL abstract route'

check-views-physical-broken: $(VIEWS_LEF) $(VIEWS_PINS)
	mkdir -p $(VIEWS_BROKEN)
	$(PIN) python3 tests/break_views.py --lef $(VIEWS_LEF) --pins $(VIEWS_PINS) --out $(VIEWS_BROKEN)
	status=0; $(VIEWS_CHECK) --lef $(VIEWS_BROKEN)/$(TOP).lef --pins $(VIEWS_BROKEN)/$(TOP)_pins.csv \
	    > $(VIEWS_BROKEN)/check.txt || status=$$?; \
	route=0; VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_SITE_LEF=$(word 1,$(VIEWS_CELL_LEFS)) \
	    VIEWS_LEF=$(VIEWS_BROKEN)/$(TOP).lef VIEWS_PINS=$(VIEWS_BROKEN)/$(TOP)_pins.csv \
	    VIEWS_TRACKS=$(VIEWS_PLATFORM)/openRoad/make_tracks.tcl VIEWS_ROUTE_DIR=$(VIEWS_BROKEN)/route \
	    $(PIN) $(VIEWER) -no_splash -exit -threads $(THREADS) flow/route_abstract.tcl \
	    > $(VIEWS_BROKEN)/route_abstract.log 2>&1 || route=$$?; \
	grep -h '^PASS abstract\|^FAIL abstract' $(VIEWS_BROKEN)/route_abstract.log >> $(VIEWS_BROKEN)/check.txt; \
	cat $(VIEWS_BROKEN)/check.txt; echo "check_views exit status $$status, abstract route exit status $$route"; \
	test $$status -eq 1 && test $$route -eq 1 || exit 1; \
	for finding in $(VIEWS_BROKEN_FINDINGS); do grep -q "^$$finding" $(VIEWS_BROKEN)/check.txt || exit 1; done
