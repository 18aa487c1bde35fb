# Bancroft-RAS build

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/equiv.mk

SIGNOFF_CONFIG = signoff/bancroft_ras.toml
SIGNOFF_THREADS ?= 8
CI_BUILD = build/ci
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: bench model-check signoff signoff-run scan-sim xsim clock-arrival utilization ci ci-function ci-flow ci-early \
  ci-floorplan clean

# Reference model self-test and the case files against the model
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/bancroft_model.py tests/cases/*

# Testbench runs on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(CI_BUILD)/bench

# Sign-off: the layout to GDS, then the sign-off command and the project's own checks
# Every check runs even when one before it fails, and the run fails if any of them did.
SIGNOFF_CHECKS = signoff-run scan-sim xsim clock-arrival utilization

signoff: gds
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: running $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)

# Scan shift through every chain, and four-state simulation after reset
scan-sim:
	@echo "scan-sim: the scan shift simulation is not written yet"; exit 1

xsim:
	@echo "xsim: the four-state simulation is not written yet"; exit 1

# Latest clock arrival at every register and macro clock pin, from the slow corner's extraction
clock-arrival: $(RESULTS)/6_final.def
	CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_LIBS="$(SLOW_LIBS)" \
	  CLOCK_SDC=constraints/$(DESIGN_NAME).func.sdc CLOCK_SPEF=$(RESULTS)/6_final_slow.spef \
	  CLOCK_REPORT=$(REPORTS)/clock_arrival.txt $(OPENROAD) -threads $(NUM_CORES) -exit scripts/clock_arrival.tcl

# Utilization and the other floorplan targets on the routed layout
utilization: $(RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/6_final.def

# Continuous integration: function, flow through placement, equivalence, early sign-off, floorplan
ci: model-check ci-function ci-flow equiv ci-early ci-floorplan
	@echo "ci: all steps passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(CI_BUILD)/function

ci-flow: place

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_THREADS) --out $(CI_BUILD)/early

ci-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)
	SELFTEST_DIR=$(CI_BUILD)/floorplan_selftest tests/check_floorplan_selftest.sh $(PLACED_DEF)

clean: clean-flow
