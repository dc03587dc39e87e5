# LAYOUT TOOLS
ROUTER = /usr/local/bin/laypnr
VIEWER = /usr/local/bin/openroad

# The stock flow on the router. The netlist and SDC are copied into the results by
# make itself, and -o keeps the flow from taking them as new at every call.
ORFS_RUN = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(PLACE_DIR)) \
    OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(PLACE_NETLIST_IN)) SDC_FILE=$(abspath $(PLACE_SDC_IN)) \
    -o $(abspath $(PLACE_RESULTS))/1_2_yosys.v -o $(abspath $(PLACE_RESULTS))/1_2_yosys.sdc

# The router draws no pictures, so openroad reads the placed DEF for them. Its window
# system keeps its run-time files in the layout folder.
VIEW_RUN = $(ORFS_RUN) OPENROAD_EXE=$(VIEWER) QT_QPA_PLATFORM=offscreen \
    XDG_RUNTIME_DIR=$(abspath $(PLACE_DIR))/runtime
