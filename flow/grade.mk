# SPEED GRADE
# The grade's chain calls make again with GRADE set, so that every folder lies under build/1g1 and every step
# and check reads the grade's constraints. It runs beside the other chains on cores of its own.
GRADE_NAME    = 1g1
GRADE_THREADS = 8
GRADE_CPUS    = 4-11
GRADE_MAKE    = $(MAKE) GRADE=$(GRADE_NAME) THREADS=$(GRADE_THREADS) CPUS=$(GRADE_CPUS)
GRADE_SIGNOFF = signoff run signoff/$(TOP)_$(GRADE_NAME).toml

# OWN CHECKS ON THE GRADE
# The 1.0 GHz layout's checks on the grade's layout and netlist.

.PHONY: grade-place grade-final grade-views update-grade-views grade-own-checks grade-signoff grade-build grade-check grade-picture \
    check-periods-broken

grade-place:
	$(GRADE_MAKE) place

grade-final:
	$(GRADE_MAKE) final

grade-views:
	$(GRADE_MAKE) views-physical
	$(GRADE_MAKE) -j 4 views-timing

update-grade-views: grade-views
	$(GRADE_MAKE) update-views-timing

grade-picture:
	$(GRADE_MAKE) final-picture

grade-own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(GRADE_MAKE) $$check || { echo "own check failed: $$check"; status=1; }; done; \
	exit $$status

# SIGN-OFF OF THE GRADE
grade-signoff:
	$(MAKE) grade-final
	status=0; \
	$(MAKE) grade-views || status=1; \
	$(MAKE) grade-check || status=1; \
	exit $$status

grade-build:
	$(MAKE) grade-final
	$(MAKE) grade-views

grade-check:
	status=0; \
	$(GRADE_SIGNOFF) -j $(GRADE_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	exit $$status

# TIMING BY CLASS
# Endpoints by class at the grade's periods on the grade's routed database, one corner and mode a session.
classes_run = for corner in SS FF; do for mode in func shift; do \
    CLASSES_CORNER=$$corner CLASSES_MODE=$$mode CLASSES_ODB=$(1) CLASSES_SPEF=$(2) CLASSES_DIR=$(3) \
    FLOW_HOME=$(FLOW_HOME) $(PIN) $(ROUTER) -no_init -no_splash -threads 4 -exit scripts/timing_classes.tcl \
    > $(3)/$${corner}_$$mode.log 2>&1 || { tail -5 $(3)/$${corner}_$$mode.log; exit 1; }; done; done; \
    cat $(3)/summary.txt

.PHONY: grade-classes
grade-classes:
	mkdir -p build/$(GRADE_NAME)/classes
	$(call classes_run,build/$(GRADE_NAME)/place/results/asap7/$(TOP)/base/6_final.odb,build/$(GRADE_NAME)/place/results/asap7/$(TOP)/base/6_final.spef,build/$(GRADE_NAME)/classes)

# PERIODS
# The constraints must refuse a grade whose hclk has no common period with its core clock.
PERIODS_BROKEN = $(BUILD)/periods_broken

check-periods-broken:
	mkdir -p $(PERIODS_BROKEN)
	sed 's/set hclk_period 4545/set hclk_period 5000/' constraints/periods.sdc > $(PERIODS_BROKEN)/periods.sdc
	printf 'set grade 1g1\nsource %s\n' $(PERIODS_BROKEN)/periods.sdc > $(PERIODS_BROKEN)/read.tcl
	status=0; tclsh $(PERIODS_BROKEN)/read.tcl > $(PERIODS_BROKEN)/read.txt 2>&1 || status=$$?; \
	cat $(PERIODS_BROKEN)/read.txt; echo "exit status $$status"; \
	test $$status -eq 1 && grep -q 'has no common period' $(PERIODS_BROKEN)/read.txt
