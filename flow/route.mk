# CLOCK TREE, ROUTING AND FINISH
# Each target goes on from the database of the stage before it. The routed layout is
# exported as DEF, GDS and netlist for the sign-off and the project's own checks.
FINAL_DIR     ?= $(BUILD)/final
FINAL_DEF      = $(FINAL_DIR)/$(TOP).def
FINAL_GDS      = $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST  = $(FINAL_DIR)/$(TOP).v

.PHONY: cts route finish final final-picture

# A change of the clock hooks reruns the flow from the clock tree.
CLOCK_SCRIPTS = flow/clock_pre.tcl flow/clock_post.tcl flow/clock_source.tcl flow/port_buffers.tcl

cts: place
	mkdir -p $(FINAL_DIR)
	cat $(CLOCK_SCRIPTS) | md5sum > $(PLACE_DIR)/clock_scripts.md5.new
	cmp -s $(PLACE_DIR)/clock_scripts.md5.new $(PLACE_DIR)/clock_scripts.md5 || \
	    { rm -f $(PLACE_RESULTS)/4_1_cts.odb; mv $(PLACE_DIR)/clock_scripts.md5.new $(PLACE_DIR)/clock_scripts.md5; }
	$(ORFS_RUN) cts
	$(ORFS_RUN) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=4_export \
	    EXPORT_DB=$(abspath $(PLACE_RESULTS))/4_cts.odb EXPORT_DEF=$(abspath $(FINAL_DIR))/$(TOP)_cts.def

# A change of the routing or report hooks reruns the flow from detailed routing.
ROUTE_SCRIPTS = flow/post_route.tcl flow/route_repair.tcl flow/route_eco.tcl flow/final_report.tcl

route: cts
	cat $(ROUTE_SCRIPTS) | md5sum > $(PLACE_DIR)/route_scripts.md5.new
	cmp -s $(PLACE_DIR)/route_scripts.md5.new $(PLACE_DIR)/route_scripts.md5 || \
	    { rm -f $(PLACE_RESULTS)/5_2_route.odb; mv $(PLACE_DIR)/route_scripts.md5.new $(PLACE_DIR)/route_scripts.md5; }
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

# The README's picture is the small copy of the routed layout's.
ROUTED_PICTURE = doc/images/$(TOP)$(VARIANT_SUFFIX)_routed.png

final-picture: $(FINAL_DEF)
	mkdir -p -m 700 $(PLACE_DIR)/runtime
	$(VIEW_RUN) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	    PLACE_DEF=$(abspath $(FINAL_DEF)) PICTURE=$(abspath $(FINAL_DIR))/$(TOP)_routed.png \
	    PICTURE_SMALL=$(abspath $(ROUTED_PICTURE))
