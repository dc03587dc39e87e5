# LOW-POWER LAYOUT
# The low-power chain calls make again with VARIANT set, so that every folder lies under build/lp. It runs
# beside the other chains.
LP_NAME    = lp
LP_THREADS = 8
LP_CPUS    = 12-14
LP_MAKE    = $(MAKE) VARIANT=$(LP_NAME) THREADS=$(LP_THREADS) CPUS=$(LP_CPUS)
LP_SIGNOFF = signoff run signoff/$(TOP)_$(LP_NAME).toml

# SOURCES
# rtl/ and tb/ with the clock gates. The copy is made again whenever the content
# of a source or of a patch changes. A missing patch stops it, and so does a clock-gate patch that leaves out
# the wrapper, which synthesis replaces by flow/cells/clock_gate.sv.
LP_BUILD     = build/$(LP_NAME)
LP_SRC       = $(LP_BUILD)/src
LP_PATCHES   = lp/rtl.patch
LP_ADDED_RTL = clock_gate.sv

.PHONY: lp-sources lp-place lp-final lp-views update-lp-views lp-own-checks lp-signoff lp-build lp-check lp-picture

lp-sources: FORCE
	for patch in $(LP_PATCHES); do test -f $$patch || { echo "missing $$patch"; exit 1; }; done
	mkdir -p $(LP_BUILD)
	cat $(sort $(wildcard rtl/*.sv tb/*.sv tb/gate/*)) $(LP_PATCHES) | md5sum > $(LP_BUILD)/sources.md5.new
	if ! cmp -s $(LP_BUILD)/sources.md5.new $(LP_BUILD)/sources.md5 || ! test -d $(LP_SRC); then \
	    rm -rf $(LP_SRC) $(LP_BUILD)/sources.md5 && mkdir -p $(LP_SRC) && cp -r rtl tb $(LP_SRC)/ && \
	    for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
	    for file in $(LP_ADDED_RTL); do \
	        test -f $(LP_SRC)/rtl/$$file || { echo "lp/rtl.patch does not add rtl/$$file"; exit 1; }; done && \
	    mv $(LP_BUILD)/sources.md5.new $(LP_BUILD)/sources.md5; \
	fi

# LAYOUT AND VIEWS
lp-place:
	$(LP_MAKE) place

lp-final:
	$(LP_MAKE) final

lp-views:
	$(LP_MAKE) views-physical
	$(LP_MAKE) -j 4 views-timing

update-lp-views: lp-views
	$(LP_MAKE) update-views-timing

lp-picture:
	$(LP_MAKE) final-picture

# OWN CHECKS ON THE LOW-POWER LAYOUT
# The 1.0 GHz layout's checks on the low-power layout and netlist, with the patched copy's testbench where a
# check runs it.
LP_BENCH_FILES = $(LP_SRC)/rtl/huasco_pkg.sv $(addprefix $(LP_SRC)/tb/,bench_pkg.sv packet.sv ahb_request.sv \
    ref_model.sv adapter_source.sv adapter_sink.sv ahb_master.sv huasco_sw_tb.sv)
LP_PICK_FILES = $(LP_SRC)/rtl/huasco_pkg.sv $(LP_SRC)/tb/bench_pkg.sv $(LP_SRC)/tb/gate/pick_credit_tb.sv
LP_CHECK_VARS = BENCH_FILES="$(LP_BENCH_FILES)" PICK_FILES="$(LP_PICK_FILES)"

lp-own-checks: lp-sources
	status=0; \
	for check in $(OWN_CHECKS); do $(LP_MAKE) $$check $(LP_CHECK_VARS) || { echo "own check failed: $$check"; status=1; }; done; \
	exit $$status

# SIGN-OFF OF THE LOW-POWER LAYOUT
lp-signoff:
	$(MAKE) lp-final
	status=0; \
	$(MAKE) lp-views || status=1; \
	$(MAKE) lp-check || status=1; \
	exit $$status

lp-build:
	$(MAKE) lp-final
	$(MAKE) lp-views

# The sign-off reads the patched copy, so the copy is brought up to date with rtl/ and tb/ first.
lp-check: lp-sources
	status=0; \
	$(LP_SIGNOFF) -j $(LP_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) lp-own-checks || status=1; \
	exit $$status
