# CLOCK TREE, ROUTING AND FINISH
# Each target goes on from the database of the stage before it. The routed layout is
# exported as DEF, GDS and netlist for the sign-off and the project's own checks.
FINAL_DIR     ?= $(BUILD)/final
FINAL_DEF      = $(FINAL_DIR)/$(TOP).def
FINAL_GDS      = $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST  = $(FINAL_DIR)/$(TOP).v

.PHONY: cts route finish final

# A change of the clock hooks reruns the flow from the clock tree.
CLOCK_SCRIPTS = flow/clock_pre.tcl flow/clock_post.tcl flow/clock_source.tcl

cts: place
	mkdir -p $(FINAL_DIR)
	cat $(CLOCK_SCRIPTS) | md5sum > $(PLACE_DIR)/clock_scripts.md5.new
	cmp -s $(PLACE_DIR)/clock_scripts.md5.new $(PLACE_DIR)/clock_scripts.md5 || \
	    { rm -f $(PLACE_RESULTS)/4_1_cts.odb; mv $(PLACE_DIR)/clock_scripts.md5.new $(PLACE_DIR)/clock_scripts.md5; }
	$(ORFS_RUN) cts
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=4_export \
	    EXPORT_DB=$(abspath $(PLACE_RESULTS))/4_cts.odb EXPORT_DEF=$(abspath $(FINAL_DIR))/$(TOP)_cts.def

route: cts
	$(ORFS_RUN) route

finish: route
	$(ORFS_RUN) finish

final: finish
	mkdir -p $(FINAL_DIR)
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=6_export \
	    EXPORT_DB=$(abspath $(PLACE_RESULTS))/6_final.odb EXPORT_DEF=$(abspath $(FINAL_DEF)) \
	    EXPORT_NETLIST=$(abspath $(FINAL_NETLIST))
	cp $(PLACE_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(PLACE_DIR)/scan_chains.txt $(FINAL_DIR)/scan_chains.txt
