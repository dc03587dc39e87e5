# GATE-LEVEL SIMULATION
TOP       ?= huasco_sw
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

GATE_NETLIST      ?= $(BUILD)/final/$(TOP).v
SCAN_CHAIN_REPORT ?= $(BUILD)/place/scan_chains.txt
GATESIM_DIR       ?= $(BUILD)/gatesim
GATESIM_CPUS      ?= 12-14
GATESIM_THREADS   ?= 3
GATESIM_PIN        = taskset -c $(GATESIM_CPUS)

include tools/sim.mk

.PHONY: scan-shift scan-shift-broken reset-x reset-x-broken latency-netlist latency-netlist-broken \
    pick-credit pick-credit-broken

# CELL MODELS
# The platform ships Verilog for the R cells only, so the generator writes the L and SL cells under their
# own names from the same models.
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(GATESIM_DIR)/cells/asap7_cells.v
MACRO_FILES = $(sort $(wildcard macros/*.sv))

$(CELL_MODELS): tb/gate/cell_models.py
	mkdir -p $(dir $@)
	python3 tb/gate/cell_models.py --kit $(KIT_MODELS) --out $@

# $(call gate_files,list,netlist,bench files)
gate_files = mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(CELL_MODELS) $(MACRO_FILES) $(2) $(3)) > $(1)

need_file = test -f $(1) || { echo "missing $(1)"; exit 1; }

# SCAN SHIFT
# The search goes to twice the longest reported chain, so that a chain longer than reported is still
# measured.
SCAN_DIR = $(GATESIM_DIR)/scan
SCAN_BROKEN_DIR = $(GATESIM_DIR)/scan_broken
SCAN_SEARCH = $$(awk '$$1 == "chain" && $$4 > longest {longest = $$4} END {print 2 * longest + 64}' \
    $(SCAN_CHAIN_REPORT))

# $(call scan_run,folder with files.f); leaves the exit status in status
scan_run = status=0; \
    $(GATESIM_PIN) $(call GATE_SIM_RUN,$(1)/files.f,scan_shift_tb,+search=$(SCAN_SEARCH),$(1)/sim.log) || status=$$?; \
    grep -E '^(FAIL|scan_out|SCAN-SHIFT)' $(1)/sim.log; echo "simulation exit status $$status"

# $(call scan_check,report,folder,results); exit status 1 is a verdict, any other a crash
scan_check = python3 tb/gate/check_chains.py --report $(1) --log $(2)/sim.log > $(3); check=$$?; cat $(3)

scan-shift: $(CELL_MODELS)
	$(call need_file,$(SCAN_CHAIN_REPORT))
	$(call need_file,$(GATE_NETLIST))
	$(call gate_files,$(SCAN_DIR)/files.f,$(GATE_NETLIST),tb/gate/scan_shift_tb.sv)
	$(call scan_run,$(SCAN_DIR)); $(call scan_check,$(SCAN_CHAIN_REPORT),$(SCAN_DIR),$(SCAN_DIR)/check.txt); \
	    test $$status -eq 0 && test $$check -eq 0 && grep -q '^SCAN-SHIFT DONE' $(SCAN_DIR)/sim.log

# A copy with the SI of the middle flops of chains 3 and 7 swapped, and one with chain 3 cut there, must
# lose those chains' patterns. The swapped copy's results, read against the report with chain 5 one flop
# longer, must fail chain 5 too.
scan-shift-broken: $(CELL_MODELS)
	$(call need_file,$(SCAN_CHAIN_REPORT))
	$(call need_file,$(GATE_NETLIST))
	mkdir -p $(SCAN_BROKEN_DIR)/swap $(SCAN_BROKEN_DIR)/cut $(SCAN_BROKEN_DIR)/longer
	python3 -B tests/break_chain.py --mode swap --chains 3 7 $(GATE_NETLIST) $(SCAN_BROKEN_DIR)/swap/$(TOP).v
	python3 -B tests/break_chain.py --mode cut --chains 3 7 $(GATE_NETLIST) $(SCAN_BROKEN_DIR)/cut/$(TOP).v
	$(call gate_files,$(SCAN_BROKEN_DIR)/swap/files.f,$(SCAN_BROKEN_DIR)/swap/$(TOP).v,tb/gate/scan_shift_tb.sv)
	$(call gate_files,$(SCAN_BROKEN_DIR)/cut/files.f,$(SCAN_BROKEN_DIR)/cut/$(TOP).v,tb/gate/scan_shift_tb.sv)
	$(call scan_run,$(SCAN_BROKEN_DIR)/swap); \
	    $(call scan_check,$(SCAN_CHAIN_REPORT),$(SCAN_BROKEN_DIR)/swap,$(SCAN_BROKEN_DIR)/swap/check.txt); \
	    test $$status -eq $(GATE_SIM_FAILED) && test $$check -eq 1 && \
	    grep -q '^FAIL chain 3: pattern not returned' $(SCAN_BROKEN_DIR)/swap/check.txt && \
	    grep -q '^FAIL chain 7: pattern not returned' $(SCAN_BROKEN_DIR)/swap/check.txt
	$(call scan_run,$(SCAN_BROKEN_DIR)/cut); \
	    $(call scan_check,$(SCAN_CHAIN_REPORT),$(SCAN_BROKEN_DIR)/cut,$(SCAN_BROKEN_DIR)/cut/check.txt); \
	    test $$status -eq $(GATE_SIM_FAILED) && test $$check -eq 1 && \
	    grep -q '^FAIL chain 3: pattern not returned' $(SCAN_BROKEN_DIR)/cut/check.txt
	awk '$$1 == "chain" && $$2 == 5 {$$4 = $$4 + 1} {print}' $(SCAN_CHAIN_REPORT) > $(SCAN_BROKEN_DIR)/longer/report.txt
	$(call scan_check,$(SCAN_BROKEN_DIR)/longer/report.txt,$(SCAN_BROKEN_DIR)/swap,$(SCAN_BROKEN_DIR)/longer/check.txt); \
	    test $$check -eq 1 && grep -q '^FAIL chain 5: differs from the report' $(SCAN_BROKEN_DIR)/longer/check.txt
	@echo "scan-shift-broken: the swapped, the cut and the longer chain each failed"

# RESET FROM UNKNOWN
RESET_DIR = $(GATESIM_DIR)/reset
RESET_BROKEN_DIR = $(GATESIM_DIR)/reset_broken

# $(call reset_run,folder with files.f,plusargs); leaves the exit status in status
reset_run = status=0; $(GATESIM_PIN) $(call GATE_SIM_RUN,$(1)/files.f,reset_x_tb,$(2),$(1)/sim.log) || status=$$?; \
    grep -E '^(FAIL|unknown|RESET-X|.* checked from)' $(1)/sim.log; echo "simulation exit status $$status"

reset-x: $(CELL_MODELS)
	$(call need_file,$(GATE_NETLIST))
	$(call gate_files,$(RESET_DIR)/files.f,$(GATE_NETLIST),tb/gate/reset_x_tb.sv)
	$(call reset_run,$(RESET_DIR),); test $$status -eq 0 && grep -q '^RESET-X PASS' $(RESET_DIR)/sim.log

# The flop behind lane1_out_valid without its reset, and the whole netlist with both resets left high,
# must each leave outputs unknown.
reset-x-broken: $(CELL_MODELS)
	$(call need_file,$(GATE_NETLIST))
	mkdir -p $(RESET_BROKEN_DIR)/flop $(RESET_BROKEN_DIR)/no_reset
	python3 -B tests/break_reset.py --port lane1_out_valid $(GATE_NETLIST) $(RESET_BROKEN_DIR)/flop/$(TOP).v
	$(call gate_files,$(RESET_BROKEN_DIR)/flop/files.f,$(RESET_BROKEN_DIR)/flop/$(TOP).v,tb/gate/reset_x_tb.sv)
	$(call reset_run,$(RESET_BROKEN_DIR)/flop,); test $$status -eq $(GATE_SIM_FAILED) && \
	    grep -q '^FAIL lane1_out_valid is' $(RESET_BROKEN_DIR)/flop/sim.log && \
	    test $$(grep -c '^FAIL' $(RESET_BROKEN_DIR)/flop/sim.log) -eq \
	        $$(grep -c '^FAIL lane1_out_valid' $(RESET_BROKEN_DIR)/flop/sim.log) && \
	    grep -q '^RESET-X FAIL' $(RESET_BROKEN_DIR)/flop/sim.log
	$(call gate_files,$(RESET_BROKEN_DIR)/no_reset/files.f,$(GATE_NETLIST),tb/gate/reset_x_tb.sv)
	$(call reset_run,$(RESET_BROKEN_DIR)/no_reset,+no_reset); test $$status -eq $(GATE_SIM_FAILED) && \
	    grep -q '^RESET-X FAIL' $(RESET_BROKEN_DIR)/no_reset/sim.log
	@echo "reset-x-broken: the flop without reset and the run without reset each failed"

# LATENCY
# The testbench's own latency run on the netlist. It checks the first-beat latency against the limit of 20
# core cycles and the credit counts, and prints FIGURE first_beat_cycles.
LATENCY_DIR = $(GATESIM_DIR)/latency
LATENCY_BROKEN_DIR = $(GATESIM_DIR)/latency_broken
FIRST_BEAT_LIMIT = 20
BENCH_FILES = rtl/huasco_pkg.sv tb/bench_pkg.sv tb/packet.sv tb/ahb_request.sv tb/ref_model.sv \
    tb/adapter_source.sv tb/adapter_sink.sv tb/ahb_master.sv tb/huasco_sw_tb.sv

# $(call latency_run,folder with files.f); leaves the exit status in status and the figure in figure
latency_run = status=0; \
    $(GATESIM_PIN) $(call GATE_SIM_RUN,$(1)/files.f,huasco_sw_tb,+test=latency +period_ns=1,$(1)/sim.log) || status=$$?; \
    grep -E 'first beat|first-beat|ERROR|FIGURE|BENCH' $(1)/sim.log; echo "simulation exit status $$status"; \
    figure=$$(awk '$$1 == "FIGURE" && $$2 == "first_beat_cycles" {print $$3}' $(1)/sim.log); \
    echo "first_beat_cycles $${figure:-missing}, limit $(FIRST_BEAT_LIMIT)"

latency-netlist: $(CELL_MODELS)
	$(call need_file,$(GATE_NETLIST))
	$(call gate_files,$(LATENCY_DIR)/files.f,$(GATE_NETLIST),$(BENCH_FILES))
	$(call latency_run,$(LATENCY_DIR)); test $$status -eq 0 && grep -qx 'BENCH PASS' $(LATENCY_DIR)/sim.log && \
	    ! grep -q 'BENCH FAIL' $(LATENCY_DIR)/sim.log && test -n "$$figure" && test $$figure -le $(FIRST_BEAT_LIMIT)

# A copy with one more register on the port clock behind every lane1 egress output must miss the limit.
latency-netlist-broken: $(CELL_MODELS)
	$(call need_file,$(GATE_NETLIST))
	mkdir -p $(LATENCY_BROKEN_DIR)
	python3 -B tests/add_egress_stage.py --adapter lane1 $(GATE_NETLIST) $(LATENCY_BROKEN_DIR)/$(TOP).v
	$(call gate_files,$(LATENCY_BROKEN_DIR)/files.f,$(LATENCY_BROKEN_DIR)/$(TOP).v,$(BENCH_FILES))
	$(call latency_run,$(LATENCY_BROKEN_DIR)); test $$status -eq $(GATE_SIM_FAILED) && \
	    grep -qx 'BENCH FAIL' $(LATENCY_BROKEN_DIR)/sim.log && test -n "$$figure" && test $$figure -gt $(FIRST_BEAT_LIMIT)
	@echo "latency-netlist-broken: the netlist with the extra egress stage missed the limit"

# PICK AND CREDIT
# The registers of the scheduler, the queue flags and the egress contexts are found by name in the
# netlist and probed at every core cycle. The bench fails on a pick whose credit count has not moved by
# the next sample, and on no pick at all.
PICK_DIR = $(GATESIM_DIR)/pick_credit
PICK_BROKEN_DIR = $(GATESIM_DIR)/pick_credit_broken
PICK_FILES = rtl/huasco_pkg.sv tb/bench_pkg.sv tb/gate/pick_credit_tb.sv

# $(call pick_run,folder,netlist); leaves the exit status in status
pick_run = status=0; \
    python3 tb/gate/pick_credit_probes.py $(2) --out $(1)/pick_credit_probes.svh > $(1)/registers.txt || status=$$?; \
    cat $(1)/registers.txt; \
    if [ $$status -eq 0 ]; then \
        echo "+incdir+$(abspath $(1))" >> $(1)/files.f; \
        $(GATESIM_PIN) $(call GATE_SIM_RUN,$(1)/files.f,pick_credit_tb,,$(1)/sim.log) || status=$$?; \
        grep -E '^(PICK|FAIL|edge|picks|[a-z0-9]+: [0-9]+ picks)' $(1)/sim.log; echo "simulation exit status $$status"; \
    fi

pick-credit: $(CELL_MODELS)
	$(call need_file,$(GATE_NETLIST))
	$(call gate_files,$(PICK_DIR)/files.f,$(GATE_NETLIST),$(PICK_FILES))
	$(call pick_run,$(PICK_DIR),$(GATE_NETLIST)); test $$status -eq 0 && grep -q '^PICK-CREDIT PASS' $(PICK_DIR)/sim.log

# A copy with one more register in front of the credit register of lane1 path 2 must fail with a late
# decrement at that path.
pick-credit-broken: $(CELL_MODELS)
	$(call need_file,$(GATE_NETLIST))
	mkdir -p $(PICK_BROKEN_DIR)
	python3 -B tests/delay_credit.py --adapter lane1 --path 2 $(GATE_NETLIST) $(PICK_BROKEN_DIR)/$(TOP).v
	$(call gate_files,$(PICK_BROKEN_DIR)/files.f,$(PICK_BROKEN_DIR)/$(TOP).v,$(PICK_FILES))
	$(call pick_run,$(PICK_BROKEN_DIR),$(PICK_BROKEN_DIR)/$(TOP).v); test $$status -eq $(GATE_SIM_FAILED) && \
	    grep -q '^FAIL edge [0-9]*: lane1 path 2 picked, credits .* decrement late or missing' $(PICK_BROKEN_DIR)/sim.log && \
	    grep -q '^PICK-CREDIT FAIL' $(PICK_BROKEN_DIR)/sim.log
	@echo "pick-credit-broken: the netlist with the late credit register failed"
