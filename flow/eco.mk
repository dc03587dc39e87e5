# FUNCTIONAL ECO
# The frozen design builds as before. The ECO's RTL and testbench are patches, applied here to copies
# of rtl/ and tb/, and its layout is a script on the routed database of the frozen design.
ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco-sources

# The copies are made again whenever the content of the sources or of a patch changes.
eco-sources: FORCE
	mkdir -p $(ECO_DIR)
	cat $(sort $(wildcard rtl/*.sv tb/*.sv tb/gate/*)) $(wildcard $(ECO_PATCHES)) | md5sum > $(ECO_DIR)/sources.md5.new
	if ! cmp -s $(ECO_DIR)/sources.md5.new $(ECO_DIR)/sources.md5 || ! test -d $(ECO_SRC); then \
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	    for patch in $(wildcard $(ECO_PATCHES)); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
	    mv $(ECO_DIR)/sources.md5.new $(ECO_DIR)/sources.md5; \
	fi

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen design, on the patched copy. Its netlist is the ECO's
# reference: the layout takes the changed registers' cones from it, and equivalence compares with it.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_FILES = $(filter-out $(ECO_SRC)/rtl/clock_buffer.sv $(ECO_SRC)/rtl/clock_mux.sv,$(ECO_RTL_FILES)) $(CELL_FILES)

.PHONY: eco-synth
eco-synth: eco-sources
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_FILES="$(ECO_SYNTH_FILES)"

# CONES
# The edits for the layout: the new registers and the cones of the changed ones, with every gate
# that the routed netlist already has taken from it.
ECO_CONES   = $(ECO_DIR)/cones
ECO_EDITS   = $(ECO_CONES)/edits.tcl
ECO_RESULTS = $(PLACE_DIR)/results/asap7/$(TOP)/eco
ECO_FINAL   = $(ECO_DIR)/final
ECO_RUN     = $(ORFS_RUN) FLOW_VARIANT=eco

.PHONY: eco-cones eco-layout eco-final

eco-cones: eco-synth
	test -f $(FINAL_NETLIST) || { echo "missing $(FINAL_NETLIST): make final first"; exit 1; }
	mkdir -p $(ECO_CONES)
	python3 scripts/eco_cones.py --frozen-synth $(SYNTH_DIR)/$(TOP).v --eco-synth $(ECO_SYNTH_DIR)/$(TOP).v \
	    --layout $(FINAL_NETLIST) --registers eco/registers.txt --tcl $(ECO_EDITS) --report $(ECO_CONES)/report.txt

# LAYOUT
# The routed database of the frozen design is the start. The script writes the ECO's filled database,
# and the flow's own final report and GDS merge run on it as on the frozen design. The stage reruns
# when the start, the edits or the scripts change.
ECO_LAYOUT_INPUTS = $(PLACE_RESULTS)/6_final.odb $(ECO_EDITS) flow/eco.tcl flow/eco_chains.tcl

eco-layout: eco-cones
	mkdir -p $(ECO_RESULTS)
	cat $(ECO_LAYOUT_INPUTS) | md5sum > $(ECO_DIR)/layout.md5.new
	if ! cmp -s $(ECO_DIR)/layout.md5.new $(ECO_DIR)/layout.md5 || ! test -f $(ECO_RESULTS)/6_final.gds; then \
	    rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* && \
	    cp $(PLACE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb && \
	    cp $(PLACE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_frozen.sdc && \
	    $(ECO_RUN) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco ECO_EDITS=$(abspath $(ECO_EDITS)) && \
	    test -f $(ECO_RESULTS)/6_1_fill.odb && \
	    cp $(ECO_RESULTS)/6_0_frozen.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	    cp $(ECO_RESULTS)/6_0_frozen.sdc $(ECO_RESULTS)/6_final.sdc && \
	    $(ECO_RUN) do-6_report && $(ECO_RUN) do-gds && \
	    mv $(ECO_DIR)/layout.md5.new $(ECO_DIR)/layout.md5; \
	fi

eco-final: eco-layout
	mkdir -p $(ECO_FINAL)
	$(ECO_RUN) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=6_export \
	    EXPORT_DB=$(abspath $(ECO_RESULTS))/6_final.odb EXPORT_DEF=$(abspath $(ECO_FINAL))/$(TOP).def \
	    EXPORT_NETLIST=$(abspath $(ECO_FINAL))/$(TOP).v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	CHAIN_DB=$(ECO_RESULTS)/6_final.odb CHAIN_REPORT=$(ECO_FINAL)/scan_chains.txt $(PIN) $(ROUTER) \
	    -no_init -no_splash -exit flow/eco_chains.tcl > $(ECO_DIR)/chains.log 2>&1 || { tail -5 $(ECO_DIR)/chains.log; exit 1; }
	cat $(ECO_FINAL)/scan_chains.txt

# HAND-OFF VIEWS OF THE ECO
# The physical views and the four timing sessions come from the ECO's routed DEF with the targets of the
# frozen design. The abstract and pin order are compared with release 1.1's committed copies, and the
# Liberty with the ECO's own in eco/views/. The timing sessions run side by side.
ECO_VIEWS = $(ECO_DIR)/views
ECO_SPEF  = $(ECO_RESULTS)/6_final.spef
ECO_VIEW_LIBS = $(foreach corner,ss ff,$(ECO_VIEWS)/$(TOP)_$(corner).lib $(ECO_VIEWS)/$(TOP)_$(corner)_shift.lib)
ECO_VIEW_VARS = VIEWS_DIR=$(ECO_VIEWS) FINAL_DIR=$(ECO_FINAL) VIEW_DEF=$(ECO_FINAL)/$(TOP).def \
    VIEW_SPEF_SLOW=$(ECO_SPEF) VIEW_SPEF_FAST=$(ECO_SPEF) TIMING_VIEWS_WORK=$(ECO_DIR)/timingviews
ECO_VIEW_PAIRS = $(foreach corner,SS FF,$(corner):func=eco/views/$(TOP)_$(shell echo $(corner) | tr A-Z a-z).lib \
    $(corner):shift=eco/views/$(TOP)_$(shell echo $(corner) | tr A-Z a-z)_shift.lib)

.PHONY: eco-views update-eco-views check-eco-views

eco-views:
	$(MAKE) views-physical $(ECO_VIEW_VARS)
	$(MAKE) -j 4 $(ECO_VIEW_LIBS) $(ECO_VIEW_VARS)

update-eco-views: eco-views
	mkdir -p eco/views
	cp $(ECO_VIEW_LIBS) eco/views/

check-eco-views:
	status=0; \
	$(MAKE) check-views-physical $(ECO_VIEW_VARS) || status=1; \
	$(MAKE) check-views-timing $(ECO_VIEW_VARS) VIEW_PAIRS="$(ECO_VIEW_PAIRS)" || status=1; \
	exit $$status

# OWN CHECKS ON THE ECO
# The project's own checks of the frozen design, read on the ECO's layout and netlist, with the patched
# testbench where a check runs it.
ECO_BENCH_FILES = $(ECO_SRC)/rtl/huasco_pkg.sv $(addprefix $(ECO_SRC)/tb/,bench_pkg.sv packet.sv ahb_request.sv \
    ref_model.sv adapter_source.sv adapter_sink.sv ahb_master.sv huasco_sw_tb.sv)
ECO_PICK_FILES = $(ECO_SRC)/rtl/huasco_pkg.sv $(ECO_SRC)/tb/bench_pkg.sv $(ECO_SRC)/tb/gate/pick_credit_tb.sv
ECO_CHECK_VARS = MEASURE_DEF=$(ECO_FINAL)/$(TOP).def MEASURE_DIR=$(ECO_DIR)/measure \
    PICK_SPEF=$(ECO_SPEF) GATE_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_CHAIN_REPORT=$(ECO_FINAL)/scan_chains.txt \
    GATESIM_DIR=$(ECO_DIR)/gatesim BENCH_FILES="$(ECO_BENCH_FILES)" PICK_FILES="$(ECO_PICK_FILES)"
ECO_OWN_CHECKS = measure scan-shift reset-x latency-netlist pick-credit pick-credit-path

.PHONY: eco-own-checks eco-signoff

eco-own-checks: eco-sources
	status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check $(ECO_CHECK_VARS) || { echo "own check failed: $$check"; status=1; }; done; \
	$(MAKE) check-eco-views || { echo "own check failed: check-eco-views"; status=1; }; \
	exit $$status

# SIGN-OFF OF THE ECO
ECO_SIGNOFF = signoff run signoff/$(TOP)_eco.toml

eco-signoff:
	$(MAKE) eco-final
	status=0; \
	$(MAKE) eco-views || status=1; \
	$(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status
