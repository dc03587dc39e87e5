# LAYOUT
TOP     ?= huasco_sw
BUILD   ?= build
THREADS ?= 4

PLACE_DIR        ?= $(BUILD)/place
PLACE_NETLIST_IN ?= $(BUILD)/synth/$(TOP).v
PLACE_SDC_IN     ?= $(BUILD)/synth/$(TOP).sdc
PLACE_RESULTS     = $(PLACE_DIR)/results/asap7/$(TOP)/base
PLACE_DEF         = $(PLACE_DIR)/$(TOP)_placed.def
PLACE_NETLIST     = $(PLACE_DIR)/$(TOP)_placed.v
PLACE_REPORT      = $(PLACE_DIR)/$(TOP)_placed.rpt
PLACE_PICTURE     = $(PLACE_DIR)/$(TOP)_placed.png
README_PICTURE    = $(PLACE_DIR)/$(TOP)_placed_small.png

include tools/pnr.mk

.PHONY: floorplan place picture early check-floorplan check-floorplan-broken check-flow-broken

# The netlist, the SDC and the scripts of the floorplan and placement are compared by
# content, so that a change of any of them, or a switch to another file, reruns the flow
# from the start.
FLOW_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/post_floorplan.tcl \
    flow/macro_access.tcl flow/scan_swap.tcl \
    flow/scan_stitch.tcl flow/clock_source.tcl \
    $(if $(GRADE),flow/grade_$(GRADE).mk,$(if $(VARIANT),flow/$(VARIANT).mk))
floorplan: $(PLACE_NETLIST_IN) $(PLACE_SDC_IN)
	mkdir -p $(PLACE_RESULTS)
	cmp -s $(PLACE_NETLIST_IN) $(PLACE_RESULTS)/1_2_yosys.v || \
	    { cp $(PLACE_NETLIST_IN) $(PLACE_RESULTS)/1_2_yosys.v; rm -f $(PLACE_RESULTS)/1_synth.odb; }
	cmp -s $(PLACE_SDC_IN) $(PLACE_RESULTS)/1_2_yosys.sdc || \
	    { cp $(PLACE_SDC_IN) $(PLACE_RESULTS)/1_2_yosys.sdc; rm -f $(PLACE_RESULTS)/1_synth.odb; }
	cat $(FLOW_SCRIPTS) | md5sum > $(PLACE_DIR)/flow_scripts.md5.new
	cmp -s $(PLACE_DIR)/flow_scripts.md5.new $(PLACE_DIR)/flow_scripts.md5 || \
	    { rm -f $(PLACE_RESULTS)/1_synth.odb; mv $(PLACE_DIR)/flow_scripts.md5.new $(PLACE_DIR)/flow_scripts.md5; }
	$(ORFS_RUN) floorplan
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/checks.tcl) RUN_LOG_NAME_STEM=2_checks CHECK_STAGE=floorplan

place: floorplan
	$(ORFS_RUN) place
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/checks.tcl) RUN_LOG_NAME_STEM=3_checks CHECK_STAGE=place
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=3_export \
	    PLACE_DEF=$(abspath $(PLACE_DEF)) PLACE_NETLIST=$(abspath $(PLACE_NETLIST)) \
	    PLACE_REPORT=$(abspath $(PLACE_REPORT))
	cp $(PLACE_RESULTS)/scan_chains.txt $(PLACE_DIR)/scan_chains.txt
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --config flow/config.mk \
	    --netlist $(PLACE_NETLIST_IN)

picture: $(PLACE_DEF)
	mkdir -p $(dir $(README_PICTURE))
	mkdir -p -m 700 $(PLACE_DIR)/runtime
	$(VIEW_RUN) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
	    PLACE_DEF=$(abspath $(PLACE_DEF)) PICTURE=$(abspath $(PLACE_PICTURE)) \
	    PICTURE_SMALL=$(abspath $(README_PICTURE))

early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACE_DEF)

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --config flow/config.mk \
	    --netlist $(PLACE_NETLIST_IN)

# The check must refuse a small layout on a moved outline that breaks every rule but two (the
# macros and pins are all there), and say so for each.
check-floorplan-broken:
	mkdir -p $(PLACE_DIR)
	status=0; python3 scripts/check_floorplan.py --def tests/cases/floorplan_broken.def \
	    --config tests/cases/floorplan_broken.mk --netlist tests/cases/floorplan_broken.v \
	    > $(PLACE_DIR)/floorplan_broken.txt || status=$$?; \
	    cat $(PLACE_DIR)/floorplan_broken.txt; echo "check_floorplan exit status $$status"; \
	    test $$status -eq 1 && test $$(grep -c '^FAIL' $(PLACE_DIR)/floorplan_broken.txt) -eq 26

# The flow's own checks must stop on a constraint that matches nothing, an unclocked register,
# an output without a delay, a macro that is loose and overlaps another, and an open supply
# pin, all planted in a copy of the floorplan.
FLOW_BROKEN_FINDINGS = 'matches nothing: get_ports no_such_port' 'unclocked register pins' \
    'unconstrained outputs' 'is not fixed in place' 'overlaps' '/VDD is not connected'

check-flow-broken: floorplan
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath tests/cases/flow_broken.tcl) RUN_LOG_NAME_STEM=2_broken_edit \
	    BROKEN_DB=$(abspath $(PLACE_DIR))/flow_broken.odb
	status=0; $(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/checks.tcl) RUN_LOG_NAME_STEM=2_broken_checks \
	    CHECK_STAGE=floorplan CHECK_DB=$(abspath $(PLACE_DIR))/flow_broken.odb \
	    SDC_FILE=$(abspath tests/cases/flow_broken.sdc) > $(PLACE_DIR)/flow_broken.txt 2>&1 || status=$$?; \
	    grep '^CHECK' $(PLACE_DIR)/flow_broken.txt; echo "checks exit status $$status"; \
	    test $$status -ne 0 || exit 1; \
	    for finding in $(FLOW_BROKEN_FINDINGS); do grep -q "$$finding" $(PLACE_DIR)/flow_broken.txt || exit 1; done
