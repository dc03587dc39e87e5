# TOOLS
SYNTHESIS = gatesyn
EQUIVALENCE = eqcheck

# CPUS pins the runs to a list of cores, for example CPUS=8-11.
PIN = $(if $(CPUS),taskset -c $(CPUS))

# SYNTHESIS
SYNTH_RUN = $(PIN) $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
    top $(TOP) out $(SYNTH_DIR) sdc $(FUNC_SDC) threads $(THREADS) \
    files "$(addprefix $(SOURCES)/,$(SYNTH_FILES))" \
    libs "$(strip $(SLOW_LIBS) $(MACRO_LIBS))" \
    dont_use "$(strip $(DONT_USE))" \
    parameters "$(if $(PATHS),PATHS=$(PATHS))" \
    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# LINT
LINT_RUN = $(SYNTHESIS) lint --top $(TOP) --rules chip $(addprefix --ours ,$(MACRO_MODELS)) $(RTL_FILES)

# EQUIVALENCE
EQUIVALENCE_RUN = NETLIST=$(NETLIST) SYNTH_DIR=$(SYNTH_DIR) TOP=$(TOP) PATHS=$(PATHS) THREADS=$(THREADS) \
    SYNTH_FILES="$(strip $(SYNTH_FILES))" \
    LIBS="$(strip $(SLOW_LIBS) $(MACRO_LIBS))" DONT_USE="$(strip $(DONT_USE))" \
    SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) $(PIN) tools/eqcheck.sh

# Only the verdict "not equivalent" (exit 1) passes here, so that a refusal or a time-out is not taken for it.
EQUIVALENCE_RUN_DIFFERENT = status=0; $(EQUIVALENCE_RUN) || status=$$?; \
    echo "equivalence exit status $$status"; test $$status -eq 1
