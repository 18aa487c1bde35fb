# Bancroft-RAS build

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/eco2.mk

SIGNOFF_CONFIG = signoff/bancroft_ras.toml
SIGNOFF_THREADS ?= 8
CI_BUILD = build/ci
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: bench latency latency-selftest enable-duty model-check signoff signoff-run scan-sim scan-sim-selftest xsim \
  xsim-selftest clock-arrival gate-slack gate-slack-selftest utilization signoff-revb signoff-revb-run scan-sim-revb xsim-revb \
  clock-arrival-revb floorplan-revb handoff ci ci-function ci-flow ci-early ci-floorplan ci-power clean power-sources \
  power-sources-check power-sources-selftest

# Reference model self-test and the case files against the model
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/bancroft_model.py tests/cases/*

# Testbench runs on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(CI_BUILD)/bench

# Latency of the fill and drain paths, from probes bound into the RTL
# The sign-off bench may not reach inside the design, so the simulator builds the same testbench with the
# probes and runs the latency run and every sign-off run. A latency over its limit without contention, a
# run without the probes or a failing run fails the target.
LATENCY_DIR ?= $(SIM_BUILD)/latency
LATENCY_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LATENCY_FILES = $(LATENCY_RTL) tb/latency_pkg.sv tb/latency_probes.sv tb/bancroft_ras_tb.sv
LATENCY_RUNS ?= latency workload straddle overlap seam spill queue errors heavy backpressure:3 update:5 reset:7 \
  handshake:11
LATENCY_PLUSARGS ?=
# Core clock period of the runs, in ns
LATENCY_PERIOD ?= 8.70

latency:
	@failed=""; \
	for run in $(LATENCY_RUNS); do \
	  plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  log=$(LATENCY_DIR)/$$run/sim.log; \
	  echo "latency: running $$plusargs $(LATENCY_PLUSARGS)"; \
	  $(call simulate,bancroft_ras_tb,$(LATENCY_FILES),$(LATENCY_DIR)/$$run,$$plusargs +period_ns=$(LATENCY_PERIOD) $(LATENCY_PLUSARGS)) \
	    > /dev/null 2>&1 || failed="$$failed $$run"; \
	  grep -q "^latency: probes bound" $$log || failed="$$failed $$run(probes)"; \
	  grep -q "^BENCH PASS" $$log || failed="$$failed $$run"; \
	  sed -n "s/^BENCH FAIL/latency: $$run: BENCH FAIL/p" $$log; \
	  sed -n "s/^FIGURE \(latency_[a-z_]*\) \(.*\)/latency: $$run: \1 \2/p" $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "latency: FAIL:$$failed"; exit 1; fi; \
	echo "latency: pass"

latency-selftest:
	SIM_BUILD=$(SIM_BUILD) tests/latency_selftest.sh

# Share of the workload's cycles in which each clock gate is open, on the RTL
DUTY_DIR ?= $(SIM_BUILD)/enable_duty

enable-duty:
	@echo "enable-duty: running the workload with a counter on every clock gate"
	@$(call simulate,bancroft_ras_tb,$(LATENCY_RTL) tb/latency_pkg.sv tb/bancroft_ras_tb.sv tests/enable_duty.sv,$(DUTY_DIR),+test=workload +period_ns=8.70) \
	  > /dev/null 2>&1 || { echo "enable-duty: the workload run failed, see $(DUTY_DIR)/sim.log"; exit 1; }
	@grep -q "^BENCH PASS" $(DUTY_DIR)/sim.log || { echo "enable-duty: the workload run did not pass"; exit 1; }
	@$(PYTHON) scripts/gate_duty.py $(DUTY_DIR)/sim.log | tee $(DUTY_DIR)/duty.txt

# Sign-off of release 1.8: the single-port derivative to GDS, the sign-off command and its release bars on it, the
# project's checks on it and the sustained workload drawn at random (workload-sweep), whose drain figure is open in
# signoff/pending. The earlier releases are built and signed off at their own commits: the layouts of releases 1.2 to
# 1.6, their ECO scripts and the comparison with another build (earlier-layouts, release15-eco2-bench,
# release-compare-all, signoff-earlier, signoff-release15 and signoff-release16) run at d72cb71, because the RTL
# changed in release 1.8.
# The sign-off runs go side by side, SIGNOFF_JOBS at a time with SIGNOFF_RUN_THREADS threads each, because each
# spends most of its time in the DRC deck's single-threaded rules. Four at a time took 46 of the machine's 47 GB, and
# the kernel ended one of their checks, so two go at a time. The release bars follow the run whose recorded rows they
# compare against. The project's checks run one after another beside the sign-off runs. Every check runs even when
# one before it fails, and the target fails if any of them did.
SIGNOFF_JOBS ?= 2
SIGNOFF_RUN_THREADS ?= 7
SIGNOFF_RUNS = signoff-single-port-run release-single-port
SIGNOFF_CHECKS = $(SP_SIGNOFF_CHECKS) workload-sweep-open

.PHONY: earlier-layouts release15-eco2-bench
earlier-layouts: gds revb eco1 grade spares eco2 northwest

# Release 1.5's ECO 2 layouts through the bench and the gate-level simulation of sign-off again, with ECO 2's current
# bench patch, which gained the short tiles after a core reset after release 1.5 (review row M5)
release15-eco2-bench: eco2
	@failed=""; for config in bancroft_ras_125mhz_eco2 bancroft_ras_125mhz_revb_eco2; do \
	  signoff run signoff/$$config.toml --only bench,gatesim -j $(SIGNOFF_RUN_THREADS) \
	    --out build/signoff/$${config}_bench || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "release15-eco2-bench: failed:$$failed"; exit 1; fi

signoff: single-port
	@failed=""; \
	$(MAKE) --no-print-directory signoff-pool POOL_RUNS="$(SIGNOFF_RUNS)" POOL_CHECKS="$(SIGNOFF_CHECKS)" || failed=" pool"; \
	$(MAKE) --no-print-directory single-port-path-slews || failed="$$failed single-port-path-slews"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: open items, listed in signoff/pending:"; sed 's/^/  /' signoff/pending

# Sign-off of release 1.6 again: the northwest derivative, its release bars, its project checks and path slews
.PHONY: signoff-release16

signoff-release16: northwest
	@failed=""; \
	$(MAKE) --no-print-directory signoff-pool POOL_RUNS="signoff-northwest-run release-northwest" \
	  POOL_CHECKS="$(NW_SIGNOFF_CHECKS)" || failed=" pool"; \
	$(MAKE) --no-print-directory northwest-path-slews || failed="$$failed northwest-path-slews"; \
	if [ -n "$$failed" ]; then echo "signoff-release16: failed:$$failed"; exit 1; fi

# Sign-off of release 1.5 again: the grade's base with spares and ECO 2 on both revisions, their release bars and
# their project checks
RELEASE15_SIGNOFF_RUNS = signoff-spares-run signoff-spares-revb-run release-spares release-spares-revb \
  signoff-eco2-run signoff-revb-eco2-run release-eco2 release-revb-eco2
RELEASE15_SIGNOFF_CHECKS = $(SPARES_SIGNOFF_CHECKS) $(ECO2_SIGNOFF_CHECKS)

.PHONY: signoff-release15

signoff-release15: spares eco2
	@failed=""; \
	$(MAKE) --no-print-directory signoff-pool POOL_RUNS="$(RELEASE15_SIGNOFF_RUNS)" POOL_CHECKS="$(RELEASE15_SIGNOFF_CHECKS)" \
	  || failed=" pool"; \
	$(MAKE) --no-print-directory path-slews-release || failed="$$failed path-slews-release"; \
	if [ -n "$$failed" ]; then echo "signoff-release15: failed:$$failed"; exit 1; fi

# Every stage of sign-off's setup paths under 0.3 ns of slack at the slow corner, with its slew, load and wire,
# read from a sign-off run's own database, parasitics and constraints
SLEWS_RUN ?= build/signoff/bancroft_ras_125mhz_spares
SLEWS_DIR ?= $(SLEWS_RUN)_slews

.PHONY: path-slews path-slews-release

path-slews:
	@mkdir -p $(SLEWS_DIR)
	@SLEWS_RUN=$(SLEWS_RUN) SLEWS_LIBS="$(SLOW_LIBS)" SLEWS_DIR=$(SLEWS_DIR) \
	  $(OPENROAD) -threads $(NUM_CORES) -exit scripts/path_slews.tcl > $(SLEWS_DIR)/path_slews.log 2>&1 \
	  || { grep "^path_slews:" $(SLEWS_DIR)/path_slews.log; echo "path-slews: FAIL on $(SLEWS_RUN)"; exit 1; }
	@grep "^path_slews:" $(SLEWS_DIR)/path_slews.log

path-slews-release:
	@failed=""; for run in bancroft_ras_125mhz_spares bancroft_ras_125mhz_spares_revb bancroft_ras_125mhz_eco2 \
	  bancroft_ras_125mhz_revb_eco2; do \
	  $(MAKE) --no-print-directory path-slews SLEWS_RUN=build/signoff/$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "path-slews-release: failed:$$failed"; exit 1; fi

.PHONY: signoff-pool

signoff-pool:
	@failed=""; mkdir -p build/signoff; \
	echo "signoff: running $(POOL_RUNS), $(SIGNOFF_JOBS) at a time, beside the project's checks"; \
	( checks_failed=""; \
	  for check in $(POOL_CHECKS); do \
	    echo "signoff: running $$check"; \
	    $(MAKE) --no-print-directory $$check || checks_failed="$$checks_failed $$check"; \
	  done; \
	  echo "$$checks_failed" > build/signoff/checks_failed.txt ) & \
	checks=$$!; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(POOL_RUNS) SIGNOFF_THREADS=$(SIGNOFF_RUN_THREADS) \
	  || failed=" sign-off runs (see above)"; \
	wait $$checks || failed="$$failed checks"; \
	failed="$$failed$$(cat build/signoff/checks_failed.txt)"; \
	if [ -n "$$(echo $$failed)" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# Releases 1.2 to 1.4 signed off again: their six sign-off runs, the grade's release bars and their project checks
EARLIER_SIGNOFF_RUNS = signoff-grade-run signoff-grade-revb-run release-grade release-grade-revb signoff-run \
  signoff-revb-run signoff-eco1-run signoff-revb-eco1-run
EARLIER_SIGNOFF_CHECKS = power-sources-check latency scan-sim xsim clock-arrival utilization \
  $(filter-out signoff-revb-run,$(REVB_SIGNOFF_CHECKS)) \
  $(filter-out signoff-eco1-run signoff-revb-eco1-run,$(ECO1_SIGNOFF_CHECKS)) \
  $(filter-out signoff-grade-run signoff-grade-revb-run,$(GRADE_SIGNOFF_CHECKS))

.PHONY: signoff-earlier

signoff-earlier: gds revb eco1 grade
	$(MAKE) --no-print-directory signoff-pool POOL_RUNS="$(EARLIER_SIGNOFF_RUNS)" POOL_CHECKS="$(EARLIER_SIGNOFF_CHECKS)"

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/$(DESIGN_NAME) $(SIGNOFF_RECORD)

# Scan shift through every chain of the routed netlist
# The chain order is followed through the netlist first, then every chain shifts a flush and a PRBS31
# stream. Both run, and the target fails if either does.
SIM_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_DIR ?= $(SIM_BUILD)/scan_shift

scan-sim:
	@for file in $(SIM_NETLIST) $(SCAN_CHAINS); do \
	  [ -f $$file ] || { echo "scan-sim: $$file is missing, run make gds first"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR); failed=""; \
	echo "scan-sim: chain order of $(SIM_NETLIST)"; \
	$(PYTHON) scripts/check_scan_order.py $(SIM_NETLIST) $(SCAN_CHAINS) | tee $(SCAN_DIR)/order.log || failed="$$failed order"; \
	echo "scan-sim: shifting every chain"; \
	$(call simulate,scan_shift_tb,tests/scan_shift_tb.sv $(SIM_NETLIST),$(SCAN_DIR),+chains=$(SCAN_CHAINS)) \
	  || failed="$$failed shift"; \
	grep -q "^scan_shift_tb: 9 passed, 0 failed$$" $(SCAN_DIR)/sim.log || failed="$$failed shift"; \
	if [ -n "$$failed" ]; then echo "scan-sim: FAIL:$$failed"; exit 1; fi; \
	echo "scan-sim: pass"

scan-sim-selftest:
	SIM_BUILD=$(SIM_BUILD) tests/scan_sim_selftest.sh $(SIM_NETLIST) $(SCAN_CHAINS)

# Four-state simulation of the routed netlist from X through both resets
XSIM_DIR ?= $(SIM_BUILD)/reset_xsim
XSIM_PLUSARGS ?=

xsim:
	@[ -f $(SIM_NETLIST) ] || { echo "xsim: $(SIM_NETLIST) is missing, run make gds first"; exit 1; }
	@$(call simulate,reset_xsim_tb,tests/reset_xsim_tb.sv $(SIM_NETLIST),$(XSIM_DIR),$(XSIM_PLUSARGS))
	@grep -q "^reset_xsim_tb: 7 passed, 0 failed$$" $(XSIM_DIR)/sim.log || { echo "xsim: FAIL"; exit 1; }
	@echo "xsim: pass"

xsim-selftest:
	SIM_BUILD=$(SIM_BUILD) tests/xsim_selftest.sh $(SIM_NETLIST)

# Latest clock arrival at every register and macro clock pin, from the slow corner's extraction
clock-arrival: $(RESULTS)/6_final.def
	CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_LIBS="$(SLOW_LIBS)" \
	  CLOCK_SDC=constraints/$(DESIGN_NAME).func.sdc CLOCK_SPEF=$(RESULTS)/6_final_slow.spef \
	  CLOCK_REPORT=$(REPORTS)/clock_arrival.txt $(OPENROAD) -threads $(NUM_CORES) -exit scripts/clock_arrival.tcl

# Setup slack at every clock gate's enable and the clock's arrival at the gate, slow corner
GATE_SDC ?= constraints/$(DESIGN_NAME).func.sdc
GATE_REPORT ?= $(REPORTS)/gate_slack.txt

gate-slack: $(RESULTS)/6_final.def
	@mkdir -p $(dir $(GATE_REPORT))
	GATE_DEF=$(RESULTS)/6_final.def GATE_LEFS="$(SYNTH_LEFS)" GATE_LIBS="$(SLOW_LIBS)" \
	  GATE_SDC=$(GATE_SDC) GATE_SPEF=$(RESULTS)/6_final_slow.spef \
	  $(OPENROAD) -threads $(NUM_CORES) -exit scripts/gate_slack.tcl > $(GATE_REPORT) 2>&1 \
	  || { grep "^gate_slack:" $(GATE_REPORT); exit 1; }
	@grep "^gate_slack:" $(GATE_REPORT)

gate-slack-selftest: $(RESULTS)/6_final.def
	SIM_BUILD=$(SIM_BUILD) tests/gate_slack_selftest.sh

# Utilization and the other floorplan targets, on the placement that CI also checks
utilization: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

# Supply feed points of the IR check, where the top's straps cross the block's, from the floorplan's grid
# The file is committed because the sign-off configuration includes it. The check writes it again from
# this build's grid and fails if any feed point differs, so that an outline change can't leave it stale.
FLOORPLAN_DEF = $(RESULTS)/2_floorplan.def
POWER_TOML ?= signoff/bancroft_ras.power.toml
POWER_CHECK_DIR ?= $(CI_BUILD)/power_sources

power-sources: $(FLOORPLAN_DEF)
	$(PYTHON) scripts/power_sources.py $(FLOORPLAN_DEF) --out signoff/bancroft_ras.power.toml

power-sources-check: $(FLOORPLAN_DEF)
	@[ -f $(POWER_TOML) ] || { echo "power-sources: $(POWER_TOML) is missing"; exit 1; }
	@mkdir -p $(POWER_CHECK_DIR)
	$(PYTHON) scripts/power_sources.py $(FLOORPLAN_DEF) --out $(POWER_CHECK_DIR)/power.toml
	@grep -v '^#' $(POWER_CHECK_DIR)/power.toml > $(POWER_CHECK_DIR)/expected.txt
	@grep -v '^#' $(POWER_TOML) > $(POWER_CHECK_DIR)/committed.txt
	@if diff $(POWER_CHECK_DIR)/committed.txt $(POWER_CHECK_DIR)/expected.txt > $(POWER_CHECK_DIR)/diff.txt; then \
	  echo "power-sources: pass, $(POWER_TOML) matches the grid of $(FLOORPLAN_DEF)"; \
	else \
	  echo "power-sources: FAIL, $(POWER_TOML) differs from the grid of $(FLOORPLAN_DEF) in" \
	    "$$(grep -c '^[<>]' $(POWER_CHECK_DIR)/diff.txt) lines; run make power-sources"; \
	  head -6 $(POWER_CHECK_DIR)/diff.txt; exit 1; \
	fi

power-sources-selftest: $(FLOORPLAN_DEF)
	SELFTEST_DIR=$(CI_BUILD)/power_sources_selftest tests/power_sources_selftest.sh

# Revision B sign-off: the ECO to GDS, then the sign-off command and the project's checks on its layout
REVB_SIGNOFF_CONFIG = signoff/bancroft_ras_revb.toml
REVB_SIGNOFF_OUT = build/signoff/bancroft_ras_revb
REVB_SIGNOFF_CHECKS = signoff-revb-run scan-sim-revb xsim-revb clock-arrival-revb floorplan-revb

signoff-revb: revb
	@failed=""; \
	for check in $(REVB_SIGNOFF_CHECKS); do \
	  echo "signoff-revb: running $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-revb: failed:$$failed"; exit 1; fi; \
	echo "signoff-revb: every check passed"

signoff-revb-run:
	signoff run $(REVB_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(REVB_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# The ECO adds and moves no flop, so the chains of revision A's stitch report still hold
scan-sim-revb:
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(REVB_RESULTS)/6_final.v SCAN_DIR=$(SIM_BUILD)/revb/scan_shift

xsim-revb:
	$(MAKE) --no-print-directory xsim SIM_NETLIST=$(REVB_RESULTS)/6_final.v XSIM_DIR=$(SIM_BUILD)/revb/reset_xsim

clock-arrival-revb: $(REVB_RESULTS)/6_final.def
	REVISION=B CLOCK_DEF=$< CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_LIBS="$(SLOW_LIBS)" \
	  CLOCK_SDC=constraints/$(DESIGN_NAME).func.sdc CLOCK_SPEF=$(REVB_RESULTS)/6_final_slow.spef \
	  CLOCK_REPORT=$(REVB_REPORTS)/clock_arrival.txt $(OPENROAD) -threads $(NUM_CORES) -exit scripts/clock_arrival.tcl

# The ECO adds and moves no cell that placement made, so utilization is measured on revision A's placement
floorplan-revb: $(REVB_RESULTS)/6_final.def $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --revision B --placed-def $(PLACED_DEF) $<

# Hand-off summaries copied from the views for commit: the single-port derivative by default. The other layouts'
# summaries in doc/handoff were copied at their releases' commits, and HANDOFF_LAYOUTS names them at d72cb71.
HANDOFF_DIR = doc/handoff
HANDOFF_LAYOUTS ?= single_port
HANDOFF_FILES = pin_order.txt timing.rst ir.rst

handoff:
	@for revision in $(HANDOFF_LAYOUTS); do \
	  case $$revision in \
	    northwest) views=$(NW_BUILD)/views/northwest;; \
	    single_port) views=$(SP_BUILD)/views/single_port;; \
	    *_125mhz_spares) views=$(SPARES_BUILD)/views/$${revision%_125mhz_spares};; \
	    *_125mhz_eco2) views=$(SPARES_BUILD)/views/$${revision%_125mhz_eco2}_eco2;; \
	    *_125mhz) views=$(GRADE_BUILD)/views/$${revision%_125mhz};; \
	    *) views=$(VIEWS)/$$revision;; \
	  esac; \
	  for file in $(HANDOFF_FILES); do \
	    [ -f $$views/$$file ] || { echo "handoff: $$views/$$file is missing, run make views views-grade views-spares views-northwest views-single-port first"; exit 1; }; \
	  done; \
	  mkdir -p $(HANDOFF_DIR)/$$revision; \
	  for file in $(HANDOFF_FILES); do cp $$views/$$file $(HANDOFF_DIR)/$$revision/$$file; done; \
	  echo "handoff: copied revision $$revision to $(HANDOFF_DIR)/$$revision"; \
	done

# ECO 1: the late-tile counter, as patches to a copy of the frozen design
# The copy is made again whenever a patch or a copied file changes, so that the frozen files never take the
# patches and make still rebuilds release 1.2.
ECO1_COPY = build/eco1
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/design.patch)
ECO1_SIGNOFF_CONFIG = signoff/bancroft_ras_eco1.toml

.PHONY: eco1-copy eco1-bench eco1-model-check

eco1-copy: $(HASHES)/eco1_copy.sha

$(HASHES)/eco1_copy.sha: FORCE
	$(call content_hash,$(ECO1_PATCHES) scripts/eco_copy.py design.json $(RTL_FILES) tb/*.sv $(wildcard model/*.py) \
	  $(shell find tests/cases -type f | sort) doc/specification.rst,)
	@[ -f $(ECO1_COPY)/design.json ] && [ $(ECO1_COPY)/design.json -nt $@ ] || \
	  $(PYTHON) scripts/eco_copy.py --out $(ECO1_COPY) $(ECO1_PATCHES)

eco1-bench: eco1-copy
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(CI_BUILD)/eco1_bench

eco1-model-check: eco1-copy
	$(PYTHON) $(ECO1_COPY)/model/test_model.py
	$(PYTHON) $(ECO1_COPY)/model/bancroft_model.py tests/cases/*

# ECO 1 sign-off: both ECO'd layouts, then the sign-off command and the project's checks on each
# The latency probes run on the patched RTL, which both revisions share, so that check runs once.
REVB_ECO1_SIGNOFF_CONFIG = signoff/bancroft_ras_revb_eco1.toml
ECO1_SIGNOFF_CHECKS = eco1-model-check latency-eco1 signoff-eco1-run scan-sim-eco1 xsim-eco1 clock-arrival-eco1 \
  floorplan-eco1 power-sources-eco1 eco-paths-eco1 signoff-revb-eco1-run scan-sim-revb-eco1 xsim-revb-eco1 \
  clock-arrival-revb-eco1 floorplan-revb-eco1 power-sources-revb-eco1 eco-paths-revb-eco1

.PHONY: signoff-eco1 signoff-eco1-run signoff-revb-eco1-run latency-eco1 scan-sim-eco1 scan-sim-revb-eco1 xsim-eco1 \
  xsim-revb-eco1 clock-arrival-eco1 clock-arrival-revb-eco1 floorplan-eco1 floorplan-revb-eco1 power-sources-eco1 \
  power-sources-revb-eco1

signoff-eco1: eco1
	@failed=""; \
	for check in $(ECO1_SIGNOFF_CHECKS); do \
	  echo "signoff-eco1: running $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-eco1: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco1: every check passed"

signoff-eco1-run:
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_eco1 $(SIGNOFF_RECORD)

signoff-revb-eco1-run:
	signoff run $(REVB_ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_revb_eco1 $(SIGNOFF_RECORD)

latency-eco1: eco1-copy
	$(MAKE) --no-print-directory latency LATENCY_DIR=$(SIM_BUILD)/eco1/latency \
	  LATENCY_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO1_COPY)/design.json'))['files']))") \
	  $(ECO1_COPY)/tb/latency_pkg.sv $(ECO1_COPY)/tb/latency_probes.sv $(ECO1_COPY)/tb/bancroft_ras_tb.sv"

# The ECO writes its own stitch report, with the new flops in their chains
scan-sim-eco1:
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_CHAINS=$(ECO1_REPORTS)/scan_chains.txt \
	  SCAN_DIR=$(SIM_BUILD)/eco1/scan_shift

scan-sim-revb-eco1:
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(REVB_ECO1_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(REVB_ECO1_REPORTS)/scan_chains.txt SCAN_DIR=$(SIM_BUILD)/revb_eco1/scan_shift

xsim-eco1:
	$(MAKE) --no-print-directory xsim SIM_NETLIST=$(ECO1_RESULTS)/6_final.v XSIM_DIR=$(SIM_BUILD)/eco1/reset_xsim

xsim-revb-eco1:
	$(MAKE) --no-print-directory xsim SIM_NETLIST=$(REVB_ECO1_RESULTS)/6_final.v XSIM_DIR=$(SIM_BUILD)/revb_eco1/reset_xsim

clock-arrival-eco1: $(ECO1_RESULTS)/6_final.def
	CLOCK_DEF=$< CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_LIBS="$(SLOW_LIBS)" \
	  CLOCK_SDC=constraints/$(DESIGN_NAME).func.sdc CLOCK_SPEF=$(ECO1_RESULTS)/6_final_slow.spef \
	  CLOCK_REPORT=$(ECO1_REPORTS)/clock_arrival.txt $(OPENROAD) -threads $(NUM_CORES) -exit scripts/clock_arrival.tcl

clock-arrival-revb-eco1: $(REVB_ECO1_RESULTS)/6_final.def
	REVISION=B CLOCK_DEF=$< CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_LIBS="$(SLOW_LIBS)" \
	  CLOCK_SDC=constraints/$(DESIGN_NAME).func.sdc CLOCK_SPEF=$(REVB_ECO1_RESULTS)/6_final_slow.spef \
	  CLOCK_REPORT=$(REVB_ECO1_REPORTS)/clock_arrival.txt $(OPENROAD) -threads $(NUM_CORES) -exit scripts/clock_arrival.tcl

# Timing of the new flops' paths, of pix_tready and of slow stages on near-critical paths, each corner and mode
# in a session of its own
ECO_PATHS_LEFS = $(SYNTH_LEFS)
define eco_paths
	@rm -f $(2)/eco_paths.txt
	@for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  REVISION=$(3) PATHS_DEF=$(1)/6_final.def PATHS_LEFS="$(ECO_PATHS_LEFS)" PATHS_LIBS="$$libs" \
	    PATHS_SDC=constraints/$(DESIGN_NAME).$$mode.sdc PATHS_SPEF=$(1)/6_final_$$corner.spef PATHS_CORNER=$$corner \
	    PATHS_PATCH=$(4) PATHS_CELLS=$(2)/eco1_cells.txt \
	    $(OPENROAD) -threads $(NUM_CORES) -exit scripts/eco_paths.tcl 2>&1 | grep "^eco_paths:" >> $(2)/eco_paths.txt \
	    || { echo "eco-paths: the $$mode run at the $$corner corner failed"; exit 1; }; \
	done; done
	@cat $(2)/eco_paths.txt
	@grep -q "FAIL" $(2)/eco_paths.txt && exit 1 || true
endef

.PHONY: eco-paths-eco1 eco-paths-revb-eco1 picture-eco1

eco-paths-eco1: $(ECO1_RESULTS)/6_final.def
	$(call eco_paths,$(ECO1_RESULTS),$(ECO1_REPORTS),A,$(FLOW_BUILD)/eco1/patch_eco1.tcl)

eco-paths-revb-eco1: $(REVB_ECO1_RESULTS)/6_final.def
	$(call eco_paths,$(REVB_ECO1_RESULTS),$(REVB_ECO1_REPORTS),B,$(FLOW_BUILD)/eco1/patch_revb_eco1.tcl)

# Picture of ECO 1's cells and their signal wires on revision A
picture-eco1: $(ECO1_RESULTS)/6_final.def
	@mkdir -p $(FLOW_BUILD)/pictures
	$(PYTHON) scripts/eco_picture.py $< $(ECO1_REPORTS)/eco1_cells.txt --macro-lef $(MACRO_LEF) \
	  --out $(FLOW_BUILD)/pictures/eco1_cells.png

# Utilization is measured on revision A's placement, because the ECO adds only 0.2% of the cells after it
floorplan-eco1: $(ECO1_RESULTS)/6_final.def $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --placed-def $(PLACED_DEF) $<

floorplan-revb-eco1: $(REVB_ECO1_RESULTS)/6_final.def $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --revision B --placed-def $(PLACED_DEF) $<

# The feed points of each ECO'd layout's grid, against the committed ones that its sign-off includes
power-sources-eco1: $(ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory power-sources-check FLOORPLAN_DEF=$< POWER_CHECK_DIR=$(CI_BUILD)/power_sources_eco1

power-sources-revb-eco1: $(REVB_ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory power-sources-check FLOORPLAN_DEF=$< POWER_CHECK_DIR=$(CI_BUILD)/power_sources_revb_eco1

# 125 MHz speed grade: release 1.3's function, the ECO 1 copy with clk_core at 8.0 ns in its design description,
# laid out again in a copy and build folder of its own, revision A by the flow and revision B by revision B's ECO
# on the grade's routed revision A. Every target of the grade is a target above, made with the grade's settings
# (flow/grade_125mhz.mk), so the release 1.2 and 1.3 builds are never touched.
GRADE_COPY = build/grade125
GRADE_PATCHES = $(ECO1_PATCHES) grade/design.patch $(wildcard grade/rtl.patch)
GRADE_BUILD = build/bancroft_ras_125mhz
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_COPY)/design.json \
  SPEED_GRADE=125mhz SIM_BUILD=build/sim/grade125 CI_BUILD=build/ci/grade125 SIGNOFF_THREADS=$(SIGNOFF_THREADS)
GRADE_SIGNOFF_CONFIG = signoff/bancroft_ras_125mhz.toml
GRADE_REVB_SIGNOFF_CONFIG = signoff/bancroft_ras_125mhz_revb.toml
GRADE_SIGNOFF_CHECKS = latency-grade signoff-grade-run power-sources-grade scan-sim-grade xsim-grade \
  clock-arrival-grade floorplan-grade signoff-grade-revb-run scan-sim-grade-revb xsim-grade-revb \
  clock-arrival-grade-revb floorplan-grade-revb

.PHONY: bench-cpu-grade bench-cpu-selftest ci-bench-cpu ci-benches views-grade release-grade release-grade-revb grade grade-copy grade-place grade-bench grade-early grade-equiv grade-floorplan signoff-grade \
  signoff-grade-run signoff-grade-revb-run latency-grade power-sources-grade scan-sim-grade xsim-grade \
  clock-arrival-grade floorplan-grade scan-sim-grade-revb xsim-grade-revb clock-arrival-grade-revb floorplan-grade-revb

grade-copy: $(GRADE_BUILD)/hashes/grade_copy.sha

$(GRADE_BUILD)/hashes/grade_copy.sha: FORCE
	@mkdir -p $(@D)
	$(call content_hash,$(GRADE_PATCHES) scripts/eco_copy.py design.json $(RTL_FILES) tb/*.sv $(wildcard model/*.py) \
	  $(shell find tests/cases -type f | sort) doc/specification.rst,)
	@[ -f $(GRADE_COPY)/design.json ] && [ $(GRADE_COPY)/design.json -nt $@ ] || \
	  $(PYTHON) scripts/eco_copy.py --out $(GRADE_COPY) $(GRADE_PATCHES)

# ECO 2's copy: the grade's copy with the short-mesh change in RTL, model and bench
ECO2_COPY = build/grade125_eco2
ECO2_PATCHES = $(GRADE_PATCHES) $(wildcard eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_tb.patch)

.PHONY: eco2-copy
eco2-copy: $(GRADE_BUILD)/hashes/eco2_copy.sha

$(GRADE_BUILD)/hashes/eco2_copy.sha: FORCE
	@mkdir -p $(@D)
	$(call content_hash,$(ECO2_PATCHES) scripts/eco_copy.py design.json $(RTL_FILES) tb/*.sv $(wildcard model/*.py) \
	  $(shell find tests/cases -type f | sort) doc/specification.rst,)
	@[ -f $(ECO2_COPY)/design.json ] && [ $(ECO2_COPY)/design.json -nt $@ ] || \
	  $(PYTHON) scripts/eco_copy.py --out $(ECO2_COPY) $(ECO2_PATCHES)

# Both revisions of the grade to GDS
grade: grade-copy
	$(GRADE_MAKE) gds revb

grade-place: grade-copy
	$(GRADE_MAKE) place

signoff-grade: grade
	@failed=""; \
	for check in $(GRADE_SIGNOFF_CHECKS); do \
	  echo "signoff-grade: running $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-grade: failed:$$failed"; exit 1; fi; \
	echo "signoff-grade: every check passed"

signoff-grade-run:
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz $(SIGNOFF_RECORD)

signoff-grade-revb-run:
	signoff run $(GRADE_REVB_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_revb \
	  $(SIGNOFF_RECORD)

# Hand-off views of the grade's two revisions, in the grade's build folder
views-grade: grade-copy
	$(GRADE_MAKE) views-A views-B VIEW_TITLE=" of the 125 MHz grade" \
	  HANDOFF_REPORT_A=build/signoff/bancroft_ras_125mhz/report.json \
	  HANDOFF_REPORT_B=build/signoff/bancroft_ras_125mhz_revb/report.json

# Release bars of the grade's two revisions, after the runs that record their figures
release-grade: signoff-grade-run
	signoff run $(GRADE_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_release

release-grade-revb: signoff-grade-revb-run
	signoff run $(GRADE_REVB_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) \
	  --out build/signoff/bancroft_ras_125mhz_revb_release

# Latency at 8.0 ns on the grade's RTL, which both revisions share
latency-grade: grade-copy
	$(MAKE) --no-print-directory latency LATENCY_DIR=build/sim/grade125/latency LATENCY_PERIOD=8.0 \
	  LATENCY_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_COPY)/design.json'))['files']))") \
	  $(GRADE_COPY)/tb/latency_pkg.sv $(GRADE_COPY)/tb/latency_probes.sv $(GRADE_COPY)/tb/bancroft_ras_tb.sv"

power-sources-grade scan-sim-grade xsim-grade clock-arrival-grade: grade-copy
	$(GRADE_MAKE) $(patsubst %-grade,%,$(subst power-sources-grade,power-sources-check,$@))

scan-sim-grade-revb xsim-grade-revb clock-arrival-grade-revb floorplan-grade-revb: grade-copy
	$(GRADE_MAKE) $(patsubst %-grade-revb,%-revb,$@)

path-classes-grade: grade-copy
	$(GRADE_MAKE) path-classes CLASSES_STAGE=$(CLASSES_STAGE)

floorplan-grade: grade-copy
	$(GRADE_MAKE) utilization

# CI's share of the grade: the bench at 8.0 ns, placement, the early sign-off, equivalence and the floorplan check
grade-bench: grade-copy
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(GRADE_BENCH_DIR)

# CPU time of the grade's bench runs together, against the sign-off's guidance of 40 s. Over it, the check passes
# as open only while signoff/pending lists BENCH_CPU_PENDING; a run that fails always fails it.
BENCH_CPU_PENDING = bench_cpu:grade

GRADE_BENCH_DIR = build/ci/grade125/bench

bench-cpu-grade: grade-bench
	$(PYTHON) scripts/bench_cpu.py $(GRADE_BENCH_DIR)/bench --pending signoff/pending --key $(BENCH_CPU_PENDING)

# CI's share: the same on the folder that ci-benches wrote, run after the benches have ended
ci-bench-cpu: ci-benches
	$(PYTHON) scripts/bench_cpu.py $(GRADE_BENCH_DIR)/bench --pending signoff/pending --key $(BENCH_CPU_PENDING)

# The benches of ECO 1, the grade and the single-port derivative side by side (each the same sign-off run as
# eco1-bench, grade-bench and single-port-bench, with CI_BENCH_THREADS threads), once their copies are made; each
# log is printed when all have ended
CI_BENCH_THREADS ?= 5

ci-benches: eco1-copy grade-copy single-port-copy
	@mkdir -p $(CI_BUILD)/logs
	@failed=""; \
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_BENCH_THREADS) --out $(CI_BUILD)/eco1_bench \
	  > $(CI_BUILD)/logs/eco1_bench.log 2>&1 & eco1=$$!; \
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_BENCH_THREADS) --out $(GRADE_BENCH_DIR) \
	  > $(CI_BUILD)/logs/grade_bench.log 2>&1 & grade=$$!; \
	signoff run $(SP_SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_BENCH_THREADS) --out build/ci/single_port/bench \
	  > $(CI_BUILD)/logs/single_port_bench.log 2>&1 & single_port=$$!; \
	wait $$eco1 || failed="$$failed eco1-bench"; \
	wait $$grade || failed="$$failed grade-bench"; \
	wait $$single_port || failed="$$failed single-port-bench"; \
	for name in eco1_bench grade_bench single_port_bench; do \
	  echo "ci-benches: $$name"; cat $(CI_BUILD)/logs/$$name.log; done; \
	if [ -n "$$failed" ]; then echo "ci-benches: failed:$$failed"; exit 1; fi; \
	echo "ci-benches: pass"

bench-cpu-selftest:
	SELFTEST_DIR=$(CI_BUILD)/bench_cpu_selftest PYTHON=$(PYTHON) tests/bench_cpu_selftest.sh

grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base/3_place.def \
	  -j $(SIGNOFF_THREADS) --out build/ci/grade125/early

grade-equiv: grade-place
	$(GRADE_MAKE) equiv

grade-floorplan: grade-place
	$(GRADE_MAKE) ci-floorplan

# 125 MHz grade with spare cells (release 1.5): the grade's copy laid out with spare clusters beside every unit's
# control logic (SPARES=1, flow/spares.mk), its revision B by revision B's ECO on its routed revision A, and ECO 2,
# the short-mesh change made in metal by rewiring those spares, on both. The grade's own build is never touched.
SPARES_BUILD = build/bancroft_ras_125mhz_spares
SPARES_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(SPARES_BUILD) DESIGN_JSON=$(GRADE_COPY)/design.json \
  SPEED_GRADE=125mhz SPARES=1 ECO2_COPY=$(ECO2_COPY) SIM_BUILD=build/sim/spares CI_BUILD=build/ci/spares \
  SIGNOFF_THREADS=$(SIGNOFF_THREADS)
SPARES_RESULTS = $(SPARES_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)
SPARES_REPORTS = $(SPARES_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)
SPARES_SIGNOFF_CONFIG = signoff/bancroft_ras_125mhz_spares.toml
SPARES_REVB_SIGNOFF_CONFIG = signoff/bancroft_ras_125mhz_spares_revb.toml
ECO2_SIGNOFF_CONFIG = signoff/bancroft_ras_125mhz_eco2.toml
REVB_ECO2_SIGNOFF_CONFIG = signoff/bancroft_ras_125mhz_revb_eco2.toml
SPARES_SIGNOFF_CHECKS = power-sources-spares latency-grade scan-sim-spares xsim-spares clock-arrival-spares \
  floorplan-spares spare-reach-spares scan-sim-spares-revb xsim-spares-revb clock-arrival-spares-revb \
  floorplan-spares-revb spare-reach-spares-revb
ECO2_SIGNOFF_CHECKS = eco2-model-check latency-eco2 equiv-eco2 power-sources-eco2 scan-sim-eco2 xsim-eco2 clock-arrival-eco2 \
  floorplan-eco2 spare-reach-eco2 layers-eco2 power-sources-revb-eco2 scan-sim-revb-eco2 xsim-revb-eco2 \
  clock-arrival-revb-eco2 floorplan-revb-eco2 spare-reach-revb-eco2 layers-revb-eco2

.PHONY: spares spares-place eco2 equiv-eco2 spares-early spares-equiv spares-floorplan eco2-bench eco2-model-check \
  signoff-spares-run signoff-spares-revb-run signoff-eco2-run signoff-revb-eco2-run release-spares \
  release-spares-revb release-eco2 release-revb-eco2 $(SPARES_SIGNOFF_CHECKS) $(ECO2_SIGNOFF_CHECKS)

# Both revisions of the base with spares to GDS, and ECO 2 on each
spares: grade-copy
	$(SPARES_MAKE) gds revb

spares-place: grade-copy
	$(SPARES_MAKE) place

eco2: spares eco2-copy
	$(SPARES_MAKE) eco2-synth eco2-layouts

# ECO 2's two netlists proved equal to the patched RTL
equiv-eco2: eco2
	$(SPARES_MAKE) eco2-equiv

# Sign-off runs of the four layouts, and their release bars after the runs that record their figures
signoff-spares-run:
	signoff run $(SPARES_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_spares $(SIGNOFF_RECORD)

signoff-spares-revb-run:
	signoff run $(SPARES_REVB_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_spares_revb \
	  $(SIGNOFF_RECORD)

signoff-eco2-run:
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_eco2 $(SIGNOFF_RECORD)

signoff-revb-eco2-run:
	signoff run $(REVB_ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_revb_eco2 \
	  $(SIGNOFF_RECORD)

release-spares: signoff-spares-run
	signoff run $(SPARES_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_spares_release

release-spares-revb: signoff-spares-revb-run
	signoff run $(SPARES_REVB_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) \
	  --out build/signoff/bancroft_ras_125mhz_spares_revb_release

release-eco2: signoff-eco2-run
	signoff run $(ECO2_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_eco2_release

release-revb-eco2: signoff-revb-eco2-run
	signoff run $(REVB_ECO2_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) \
	  --out build/signoff/bancroft_ras_125mhz_revb_eco2_release

# The project's checks on the base with spares, both revisions
power-sources-spares scan-sim-spares xsim-spares clock-arrival-spares: grade-copy
	$(SPARES_MAKE) $(patsubst %-spares,%,$(subst power-sources-spares,power-sources-check,$@))

scan-sim-spares-revb xsim-spares-revb clock-arrival-spares-revb floorplan-spares-revb: grade-copy
	$(SPARES_MAKE) $(patsubst %-spares-revb,%-revb,$@)

floorplan-spares: grade-copy
	$(SPARES_MAKE) utilization

spare-reach-spares: grade-copy
	$(PYTHON) scripts/spare_reach.py $(SPARES_RESULTS)/base/6_final.def

spare-reach-spares-revb: grade-copy
	$(PYTHON) scripts/spare_reach.py $(SPARES_RESULTS)/revb/6_final.def

# The project's checks on ECO 2's two layouts
eco2-model-check: eco2-copy
	$(PYTHON) $(ECO2_COPY)/model/test_model.py
	$(PYTHON) $(ECO2_COPY)/model/bancroft_model.py tests/cases/*

latency-eco2: eco2-copy
	$(MAKE) --no-print-directory latency LATENCY_DIR=build/sim/grade125_eco2/latency LATENCY_PERIOD=8.0 \
	  LATENCY_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO2_COPY)/design.json'))['files']))") \
	  $(ECO2_COPY)/tb/latency_pkg.sv $(ECO2_COPY)/tb/latency_probes.sv $(ECO2_COPY)/tb/bancroft_ras_tb.sv"

# ECO 2 leaves every chain as the base stitched it, spare flops included, so the base's chain report serves
ECO2_CHECK = $(if $(findstring revb,$@),revb_eco2,eco2)

power-sources-eco2 power-sources-revb-eco2:
	$(SPARES_MAKE) power-sources-check FLOORPLAN_DEF=$(SPARES_RESULTS)/$(ECO2_CHECK)/6_final.def \
	  POWER_CHECK_DIR=build/ci/spares/power_sources_$(ECO2_CHECK)

scan-sim-eco2 scan-sim-revb-eco2:
	$(SPARES_MAKE) scan-sim SIM_NETLIST=$(SPARES_RESULTS)/$(ECO2_CHECK)/6_final.v \
	  SCAN_DIR=build/sim/spares/$(ECO2_CHECK)/scan_shift

xsim-eco2 xsim-revb-eco2:
	$(SPARES_MAKE) xsim SIM_NETLIST=$(SPARES_RESULTS)/$(ECO2_CHECK)/6_final.v XSIM_DIR=build/sim/spares/$(ECO2_CHECK)/reset_xsim

clock-arrival-eco2 clock-arrival-revb-eco2:
	$(if $(findstring revb,$@),REVISION=B) CLOCK_DEF=$(SPARES_RESULTS)/$(ECO2_CHECK)/6_final.def CLOCK_LEFS="$(SYNTH_LEFS)" \
	  CLOCK_LIBS="$(SLOW_LIBS)" CLOCK_SDC=constraints/$(DESIGN_NAME).func.sdc \
	  CLOCK_SPEF=$(SPARES_RESULTS)/$(ECO2_CHECK)/6_final_slow.spef CLOCK_REPORT=$(SPARES_REPORTS)/$(ECO2_CHECK)/clock_arrival.txt \
	  $(OPENROAD) -threads $(NUM_CORES) -exit scripts/clock_arrival.tcl

floorplan-eco2 floorplan-revb-eco2:
	$(PYTHON) scripts/check_floorplan.py $(if $(findstring revb,$@),--revision B) --placed-def $(SPARES_RESULTS)/base/3_place.def \
	  $(SPARES_RESULTS)/$(ECO2_CHECK)/6_final.def

spare-reach-eco2: grade-copy
	$(PYTHON) scripts/spare_reach.py $(SPARES_RESULTS)/eco2/6_final.def

spare-reach-revb-eco2: grade-copy
	$(PYTHON) scripts/spare_reach.py $(SPARES_RESULTS)/revb_eco2/6_final.def

layers-eco2:
	$(PYTHON_EXE) scripts/compare_layers.py $(SPARES_RESULTS)/base/6_final.gds $(SPARES_RESULTS)/eco2/6_final.gds

layers-revb-eco2:
	$(PYTHON_EXE) scripts/compare_layers.py $(SPARES_RESULTS)/revb/6_final.gds $(SPARES_RESULTS)/revb_eco2/6_final.gds

# Trials of ECO 2's repair with spares on revision A, each into a layout of its own beside the release's, judged by a
# sign-off run of its own on the checks that a repair can break. A hold margin above the estimated fast-corner hold of
# mesh_complete's data input (+0.271 ns) and below the other changed registers' (+0.379 ns and up) makes the script
# wire a spare delay cell in series there; a slew limit below the new nets' estimated slews makes it put spare buffers
# ahead of their far loads. Neither trial is a release layout.
ECO2_TRIAL_SETTINGS_hold = ECO_HOLD_MARGIN=0.35
ECO2_TRIAL_SETTINGS_slew = ECO_MAX_SLEW_NS=0.60
ECO2_TRIAL_CHECKS = rtl,equiv,frozen,slack,electrical,routing,parasitics

.PHONY: eco2-trial-hold eco2-trial-slew

eco2-trial-hold eco2-trial-slew: eco2-trial-%: spares eco2-copy
	$(SPARES_MAKE) ECO2_TRIAL=$* $(ECO2_TRIAL_SETTINGS_$*) eco2-synth eco2-layout-eco2_trial_$* eco2-equiv-eco2_trial_$*
	signoff run $(ECO2_SIGNOFF_CONFIG) -D results=$(SPARES_RESULTS)/eco2_trial_$* --only $(ECO2_TRIAL_CHECKS) \
	  -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_125mhz_eco2_trial_$*

# The spare reach report on the placement with spares, and its failure on release 1.2's placement, which has none
.PHONY: spare-reach-selftest

spare-reach-selftest: spares-place place
	@mkdir -p build/ci/spares
	$(PYTHON) scripts/spare_reach.py $(SPARES_RESULTS)/base/3_place.def > build/ci/spares/spare_reach_place.txt
	@echo "spare-reach-selftest: a placement with no spare must fail"
	@if $(PYTHON) scripts/spare_reach.py $(PLACED_DEF) > build/ci/spares/spare_reach_none.txt 2>&1; then \
	  echo "spare-reach-selftest: FAIL, $(PLACED_DEF) passed"; exit 1; fi
	@echo "spare-reach-selftest: pass"

# Hand-off views of the base with spares and of ECO 2, both revisions, in the spares' build folder
.PHONY: views-spares

views-spares: grade-copy
	$(SPARES_MAKE) views-A views-B views-A_eco2 views-B_eco2 VIEW_TITLE=" of the 125 MHz grade with spares" \
	  HANDOFF_REPORT_A=build/signoff/bancroft_ras_125mhz_spares/report.json \
	  HANDOFF_REPORT_B=build/signoff/bancroft_ras_125mhz_spares_revb/report.json \
	  HANDOFF_REPORT_A_eco2=build/signoff/bancroft_ras_125mhz_eco2/report.json \
	  HANDOFF_REPORT_B_eco2=build/signoff/bancroft_ras_125mhz_revb_eco2/report.json

# Pictures of the base's spare clusters, and of the spares that ECO 2 uses with the wires that it routes
.PHONY: picture-spares picture-eco2

picture-spares:
	@mkdir -p $(SPARES_BUILD)/pictures
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^spare_/ && $$3 !~ /tie/ { \
	  kind = $$3 ~ /sdfrbpq/ ? "flops" : $$3 ~ /buf|dlygate/ ? "buffers" : "logic"; print "spare", kind, $$2, $$3 }' $(SPARES_RESULTS)/base/6_final.def > $(SPARES_BUILD)/pictures/spare_cells.txt
	$(PYTHON_EXE) scripts/eco_picture.py $(SPARES_RESULTS)/base/6_final.def $(SPARES_BUILD)/pictures/spare_cells.txt \
	  --macro-lef $(MACRO_LEF) --no-wires --out $(SPARES_BUILD)/pictures/spare_cells.png

picture-eco2:
	@mkdir -p $(SPARES_BUILD)/pictures
	awk '$$1 == "used" { kind = $$3 ~ /sdfrbpq/ ? "flops" : $$3 ~ /buf|dlygate/ ? "buffers" : "logic"; print "spare", kind, $$2, $$3 }' \
	  $(SPARES_REPORTS)/eco2/eco2_spares.txt > $(SPARES_BUILD)/pictures/eco2_cells.txt
	$(PYTHON_EXE) scripts/eco_picture.py $(SPARES_RESULTS)/eco2/6_final.def $(SPARES_BUILD)/pictures/eco2_cells.txt \
	  --macro-lef $(MACRO_LEF) --nets $(SPARES_REPORTS)/eco2/eco2_rerouted_nets.txt --out $(SPARES_BUILD)/pictures/eco2_cells.png

# CI's share of the base with spares and of ECO 2: placement, the early sign-off, equivalence, the floorplan check,
# and ECO 2's model and bench
spares-early: spares-place
	signoff run $(SPARES_SIGNOFF_CONFIG) --early $(SPARES_RESULTS)/base/3_place.def -j $(SIGNOFF_THREADS) \
	  --out build/ci/spares/early

spares-equiv: spares-place
	$(SPARES_MAKE) equiv

spares-floorplan: spares-place
	$(SPARES_MAKE) ci-floorplan

eco2-bench: eco2-copy
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/ci/grade125_eco2/bench

# Worst setup and hold slack of each path class of the speed grade's plan (document The 125 MHz speed grade),
# at both corners, and the clock windows of the SRAMs at the slow corner: on the routed layout from its
# extraction, or with CLASSES_STAGE=place on the placement from estimated wires and ideal clocks, with no windows
CLASSES_STAGE ?= final
CLASSES_DIR = $(REPORTS)/path_classes_$(CLASSES_STAGE)

.PHONY: path-classes

path-classes:
	@rm -rf $(CLASSES_DIR) && mkdir -p $(CLASSES_DIR)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  if [ $(CLASSES_STAGE) = place ]; then def=$(RESULTS)/3_place.def; spef=""; \
	  else def=$(RESULTS)/6_final.def; spef=$(RESULTS)/6_final_$$corner.spef; fi; \
	  CLASSES_DEF=$$def CLASSES_LEFS="$(SYNTH_LEFS)" CLASSES_LIBS="$$libs" CLASSES_SDC=constraints/$(DESIGN_NAME).func.sdc \
	    CLASSES_CORNER=$$corner CLASSES_SPEF=$$spef CLASSES_RC=$(PLATFORM_PATH)/setRC.tcl \
	    CLASSES_OUT=$$([ $$corner = slow ] && [ $(CLASSES_STAGE) = final ] && echo $(CLASSES_DIR)/paths) \
	    $(OPENROAD) -threads $(NUM_CORES) -exit scripts/path_classes.tcl > $(CLASSES_DIR)/$$corner.log 2>&1; \
	  grep "^path_classes:" $(CLASSES_DIR)/$$corner.log | tee -a $(CLASSES_DIR)/path_classes.txt; \
	  grep -q "^path_classes: done" $(CLASSES_DIR)/$$corner.log || { echo "path-classes: the $$corner run failed"; exit 1; }; \
	done
	$(if $(filter final,$(CLASSES_STAGE)),$(PYTHON) scripts/clock_windows.py $(CLASSES_DIR)/paths | tee $(CLASSES_DIR)/clock_windows.txt)

# Releases 1.2 and 1.3 rebuilt here against a build of another commit, such as release 1.3's 5e340f2: the routed
# DEFs and netlists must be byte-equal and the GDS equal but for the dates of writing
RELEASE_REFERENCE ?=

.PHONY: release-compare

release-compare:
	@[ -n "$(RELEASE_REFERENCE)" ] || { echo "release-compare: set RELEASE_REFERENCE to the results folder of the other build"; exit 1; }
	$(PYTHON) scripts/compare_builds.py $(RELEASE_REFERENCE) $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME) \
	  $(if $(COMPARE_LAYOUTS),--layouts $(COMPARE_LAYOUTS))

# Releases 1.2 and 1.3 (release 1.2's build with ECO 1), release 1.4 (the grade's build), release 1.5 (the build with
# spares, ECO 2 included) and release 1.6 (the northwest derivative) against another commit's build folder, such as
# that of 7650c54 (release 1.6)
RELEASE_REFERENCE_BUILD ?=

.PHONY: release-compare-all

release-compare-all:
	@[ -n "$(RELEASE_REFERENCE_BUILD)" ] || { echo "release-compare-all: set RELEASE_REFERENCE_BUILD to the other build folder"; exit 1; }
	$(MAKE) --no-print-directory release-compare RELEASE_REFERENCE=$(RELEASE_REFERENCE_BUILD)/bancroft_ras/results/$(PLATFORM)/$(DESIGN_NAME)
	$(PYTHON) scripts/compare_builds.py $(RELEASE_REFERENCE_BUILD)/bancroft_ras_125mhz/results/$(PLATFORM)/$(DESIGN_NAME) \
	  $(GRADE_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME) --layouts base revb
	$(PYTHON) scripts/compare_builds.py $(RELEASE_REFERENCE_BUILD)/bancroft_ras_125mhz_spares/results/$(PLATFORM)/$(DESIGN_NAME) \
	  $(SPARES_RESULTS) --layouts base revb eco2 revb_eco2
	$(PYTHON) scripts/compare_builds.py $(RELEASE_REFERENCE_BUILD)/bancroft_ras_northwest/results/$(PLATFORM)/$(DESIGN_NAME) \
	  $(NW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME) --layouts base

# Northwest derivative (release 1.6): release 1.5's function with ECO 2's short-mesh rule built from RTL (ECO 2's copy,
# synthesized afresh), at 125 MHz with spare cells, laid out anew in a 3.00 mm slot notched at its northwest corner
# (VARIANT=northwest, flow/northwest.mk). It has one revision, and its build folder is its own, so no earlier build is
# touched.
NW_BUILD = build/bancroft_ras_northwest
NW_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(NW_BUILD) DESIGN_JSON=$(ECO2_COPY)/design.json \
  SPEED_GRADE=125mhz SPARES=1 VARIANT=northwest SIM_BUILD=build/sim/northwest CI_BUILD=build/ci/northwest \
  SIGNOFF_THREADS=$(SIGNOFF_THREADS) POWER_TOML=signoff/bancroft_ras_northwest.power.toml
NW_RESULTS = $(NW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
NW_REPORTS = $(NW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
NW_SIGNOFF_CONFIG = signoff/bancroft_ras_northwest.toml

.PHONY: northwest northwest-place northwest-grt northwest-picture northwest-congestion northwest-power-sources

northwest: eco2-copy
	$(NW_MAKE) gds

northwest-place: eco2-copy
	$(NW_MAKE) place

northwest-grt: eco2-copy
	$(NW_MAKE) grt

northwest-picture: eco2-copy
	$(NW_MAKE) picture

northwest-congestion: eco2-copy
	$(NW_MAKE) congestion

# The derivative's feed points, written from its floorplan's grid
northwest-power-sources: eco2-copy
	$(NW_MAKE) floorplan
	$(PYTHON) scripts/power_sources.py $(NW_RESULTS)/2_floorplan.def --out signoff/bancroft_ras_northwest.power.toml

# Sign-off run and release bars of the derivative
.PHONY: signoff-northwest-run release-northwest

signoff-northwest-run:
	signoff run $(NW_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_northwest $(SIGNOFF_RECORD)

release-northwest: signoff-northwest-run
	signoff run $(NW_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_northwest_release

# The project's checks on the derivative's routed layout
# Latency and the model are ECO 2's copy's, which is the derivative's RTL.
NW_SIGNOFF_CHECKS = eco2-model-check latency-eco2 power-sources-northwest scan-sim-northwest xsim-northwest \
  clock-arrival-northwest floorplan-northwest floorplan-northwest-selftest spare-reach-northwest
.PHONY: $(NW_SIGNOFF_CHECKS) northwest-path-slews northwest-path-classes northwest-early northwest-equiv \
  northwest-floorplan views-northwest

power-sources-northwest: eco2-copy
	$(NW_MAKE) power-sources-check FLOORPLAN_DEF=$(NW_RESULTS)/6_final.def POWER_CHECK_DIR=build/ci/northwest/power_sources

scan-sim-northwest xsim-northwest clock-arrival-northwest: eco2-copy
	$(NW_MAKE) $(patsubst %-northwest,%,$@)

floorplan-northwest: eco2-copy
	$(PYTHON) scripts/check_floorplan_northwest.py $(NW_RESULTS)/6_final.def --placed-def $(NW_RESULTS)/3_place.def \
	  --floorplan $(NW_BUILD)/floorplan/floorplan.json

floorplan-northwest-selftest: eco2-copy
	SELFTEST_DIR=build/ci/northwest/floorplan_selftest tests/check_floorplan_northwest_selftest.sh $(NW_RESULTS)/3_place.def

spare-reach-northwest: eco2-copy
	$(PYTHON) scripts/spare_reach.py $(NW_RESULTS)/6_final.def

northwest-path-slews:
	$(MAKE) --no-print-directory path-slews SLEWS_RUN=build/signoff/bancroft_ras_northwest

northwest-path-classes: eco2-copy
	$(NW_MAKE) path-classes $(if $(CLASSES_STAGE),CLASSES_STAGE=$(CLASSES_STAGE))

# CI's share of the derivative: placement, the equivalence proof and the early sign-off on it, and the floorplan check
northwest-early: northwest-place
	signoff run $(NW_SIGNOFF_CONFIG) --early $(NW_RESULTS)/3_place.def -j $(SIGNOFF_THREADS) --out build/ci/northwest/early

northwest-equiv: northwest-place
	$(NW_MAKE) equiv

northwest-floorplan: northwest-place
	$(PYTHON) scripts/check_floorplan_northwest.py $(NW_RESULTS)/3_place.def --floorplan $(NW_BUILD)/floorplan/floorplan.json
	SELFTEST_DIR=build/ci/northwest/floorplan_selftest tests/check_floorplan_northwest_selftest.sh $(NW_RESULTS)/3_place.def

# Hand-off views of the derivative, in its build folder
# The derivative's budgets are revision B's, so its views are timed as revision B
views-northwest: eco2-copy
	$(NW_MAKE) views-northwest-layout VIEW_NAME="The northwest derivative" \
	  HANDOFF_REPORT_northwest=build/signoff/bancroft_ras_northwest/report.json

.PHONY: views-northwest-layout
views-northwest-layout: $(RESULTS)/6_final.gds
	$(call revision_views,B,$(RESULTS),northwest,$(REPORTS)/scan_chains.txt,B)

# Single-port derivative (releases 1.7 and 1.8): the northwest derivative with its two mesh buffers on single-port
# macros, in the same slot and notch, with a lower die (VARIANT=single_port, flow/single_port.mk). Its RTL and bench
# are ECO 2's copy with the patches in single_port/, applied to a copy of its own.
SP_COPY = build/single_port
SP_PATCHES = $(ECO2_PATCHES) single_port/design.patch single_port/rtl.patch single_port/tb.patch
SP_BUILD = build/bancroft_ras_single_port
SP_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SP_SIM_MODELS = $(SIM_MODELS) $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODEL_DIR)/$(SP_SRAM).v
SP_EQUIV_LIBS = $(EQUIV_LIBS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SP_SRAM)_slow_1p08V_125C.lib
SP_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(SP_BUILD) DESIGN_JSON=$(SP_COPY)/design.json \
  SPEED_GRADE=125mhz SPARES=1 VARIANT=single_port SIM_BUILD=build/sim/single_port CI_BUILD=build/ci/single_port \
  SIGNOFF_THREADS=$(SIGNOFF_THREADS) POWER_TOML=signoff/bancroft_ras_single_port.power.toml \
  SIM_MODELS="$(SP_SIM_MODELS)" EQUIV_LIBS="$(SP_EQUIV_LIBS)"
SP_RESULTS = $(SP_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
SP_REPORTS = $(SP_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
SP_SIGNOFF_CONFIG = signoff/bancroft_ras_single_port.toml

.PHONY: single-port-copy single-port single-port-place single-port-grt single-port-picture single-port-congestion \
  single-port-power-sources

single-port-copy: build/hashes/single_port_copy.sha

# The copy's stamp stands outside the layout's build folder, so that trial layouts share the copy
build/hashes/single_port_copy.sha: FORCE
	@mkdir -p $(@D)
	$(call content_hash,$(SP_PATCHES) scripts/eco_copy.py design.json $(RTL_FILES) tb/*.sv $(wildcard model/*.py) \
	  $(shell find tests/cases -type f | sort) doc/specification.rst,)
	@[ -f $(SP_COPY)/design.json ] && [ $(SP_COPY)/design.json -nt $@ ] || \
	  $(PYTHON) scripts/eco_copy.py --out $(SP_COPY) $(SP_PATCHES)

single-port: single-port-copy
	$(SP_MAKE) gds

single-port-place: single-port-copy
	$(SP_MAKE) place

single-port-grt: single-port-copy
	$(SP_MAKE) grt

single-port-picture: single-port-copy
	$(SP_MAKE) picture

single-port-congestion: single-port-copy
	$(SP_MAKE) congestion

# The derivative's feed points, written from its floorplan's grid
single-port-power-sources: single-port-copy
	$(SP_MAKE) floorplan
	$(PYTHON) scripts/power_sources.py $(SP_RESULTS)/2_floorplan.def --out signoff/bancroft_ras_single_port.power.toml

# Sign-off run and release bars of the derivative
.PHONY: signoff-single-port-run release-single-port

signoff-single-port-run:
	signoff run $(SP_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_single_port $(SIGNOFF_RECORD)

release-single-port: signoff-single-port-run
	signoff run $(SP_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out build/signoff/bancroft_ras_single_port_release

# The project's checks on the derivative's routed layout
SP_SIGNOFF_CHECKS = single-port-model-check latency-single-port single-port-property single-port-property-selftest \
  power-sources-single-port \
  scan-sim-single-port xsim-single-port clock-arrival-single-port floorplan-single-port \
  floorplan-single-port-selftest spare-reach-single-port
.PHONY: $(SP_SIGNOFF_CHECKS) single-port-path-slews single-port-early single-port-equiv single-port-floorplan \
  views-single-port

single-port-model-check: single-port-copy
	$(PYTHON) $(SP_COPY)/model/test_model.py
	$(PYTHON) $(SP_COPY)/model/bancroft_model.py tests/cases/*

latency-single-port: single-port-copy
	$(MAKE) --no-print-directory latency LATENCY_DIR=build/sim/single_port/latency LATENCY_PERIOD=8.0 \
	  SIM_MODELS="$(SP_SIM_MODELS)" \
	  LATENCY_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(SP_COPY)/design.json'))['files']))") \
	  $(SP_COPY)/tb/latency_pkg.sv $(SP_COPY)/tb/latency_probes.sv $(SP_COPY)/tb/bancroft_ras_tb.sv"

# The one-port rule of the mesh buffers, proved on the copy's dispatcher and mesh ingress together
single-port-property: single-port-copy
	tests/formal/single_port_property.sh prove

single-port-property-selftest: single-port-copy
	tests/formal/single_port_property.sh selftest

power-sources-single-port: single-port-copy
	$(SP_MAKE) power-sources-check FLOORPLAN_DEF=$(SP_RESULTS)/6_final.def POWER_CHECK_DIR=build/ci/single_port/power_sources

scan-sim-single-port xsim-single-port clock-arrival-single-port: single-port-copy
	$(SP_MAKE) $(patsubst %-single-port,%,$@)

floorplan-single-port: single-port-copy
	$(PYTHON) scripts/check_floorplan_single_port.py $(SP_RESULTS)/6_final.def --placed-def $(SP_RESULTS)/3_place.def \
	  --floorplan $(SP_BUILD)/floorplan/floorplan.json

floorplan-single-port-selftest: single-port-copy
	SELFTEST_DIR=build/ci/single_port/floorplan_selftest tests/check_floorplan_single_port_selftest.sh \
	  $(SP_RESULTS)/3_place.def

spare-reach-single-port: single-port-copy
	$(PYTHON) scripts/spare_reach.py $(SP_RESULTS)/6_final.def

single-port-path-slews:
	$(MAKE) --no-print-directory path-slews SLEWS_RUN=build/signoff/bancroft_ras_single_port

# CI's share of the derivative: placement, the equivalence proof and the early sign-off on it, and the floorplan check
single-port-early: single-port-place
	signoff run $(SP_SIGNOFF_CONFIG) --early $(SP_RESULTS)/3_place.def -j $(SIGNOFF_THREADS) --out build/ci/single_port/early

single-port-equiv: single-port-place
	$(SP_MAKE) equiv

single-port-floorplan: single-port-place
	$(PYTHON) scripts/check_floorplan_single_port.py $(SP_RESULTS)/3_place.def --floorplan $(SP_BUILD)/floorplan/floorplan.json
	SELFTEST_DIR=build/ci/single_port/floorplan_selftest tests/check_floorplan_single_port_selftest.sh \
	  $(SP_RESULTS)/3_place.def

# Hand-off views of the derivative, in its build folder, timed as revision B
views-single-port: single-port-copy
	$(SP_MAKE) views-single-port-layout VIEW_NAME="The single-port derivative" \
	  HANDOFF_REPORT_single_port=build/signoff/bancroft_ras_single_port/report.json

.PHONY: views-single-port-layout
views-single-port-layout: $(RESULTS)/6_final.gds
	$(call revision_views,B,$(RESULTS),single_port,$(REPORTS)/scan_chains.txt,B)

# The derivative's bench, which holds ECO 1's and ECO 2's bench patches and its own
single-port-bench: single-port-copy
	signoff run $(SP_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/ci/single_port/bench

# Sustained workload drawn at random, one instance for each seed as the specification's Sustained workload section
# describes it, through one build of the derivative's testbench at the derivative's core period
SWEEP_FIRST ?= 1
SWEEP_LAST ?= 1600
SWEEP_JOBS ?= 8
SWEEP_DIR ?= build/workload_sweep
SWEEP_FILES = $(SP_SIM_MODELS) $$($(PYTHON) -c "import json; design = json.load(open('$(SP_COPY)/design.json')); \
  print(' '.join(design['files'] + design['bench']['files']))")
SWEEP_PERIOD = $$($(PYTHON) -c "import json; print(json.load(open('$(SP_COPY)/design.json'))['clocks'][0]['period_ns'])")
.PHONY: workload-sweep

workload-sweep: single-port-copy
	@mkdir -p $(SWEEP_DIR)
	@echo "workload-sweep: building the bench in $(SWEEP_DIR)/bench"
	@$(call build_bench,bancroft_ras_tb,$(SWEEP_FILES),$(SWEEP_DIR)/bench) > $(SWEEP_DIR)/bench_build.log 2>&1 || \
	  { tail -20 $(SWEEP_DIR)/bench_build.log; echo "workload-sweep: FAIL the bench did not build"; exit 1; }
	$(PYTHON) scripts/workload_sweep.py --first $(SWEEP_FIRST) --last $(SWEEP_LAST) --jobs $(SWEEP_JOBS) \
	  --bench "$(SWEEP_DIR)/bench/bench +period_ns=$(SWEEP_PERIOD)" --generator $(SP_COPY)/model/sustained_workload.py \
	  --out $(SWEEP_DIR)

# The sweep in sign-off: its drain figure is open while signoff/pending lists it. The target passes when the sweep
# passes with no row, or fails only on drain figures below 8 with the row listed; a fill figure below 20, a run that
# fails otherwise or an instance that did not run fails it, as does a row left after the sweep passes.
SWEEP_PENDING = sustained_workload:drain
.PHONY: workload-sweep-open

workload-sweep-open:
	@mkdir -p $(SWEEP_DIR)
	@listed=$$(grep -c "^$(SWEEP_PENDING) " signoff/pending || true); \
	if $(MAKE) --no-print-directory workload-sweep > $(SWEEP_DIR)/sweep.log 2>&1; then \
	  tail -8 $(SWEEP_DIR)/sweep.log; \
	  if [ "$$listed" -gt 0 ]; then echo "workload-sweep-open: FAIL, the sweep passes: remove its row from signoff/pending"; exit 1; fi; \
	  echo "workload-sweep-open: pass"; \
	else \
	  tail -16 $(SWEEP_DIR)/sweep.log; \
	  verdict=$$(grep "^workload-sweep: FAIL [0-9]* of [0-9]* instances" $(SWEEP_DIR)/sweep.log | tail -1); \
	  if [ -z "$$verdict" ]; then echo "workload-sweep-open: FAIL, the sweep did not finish"; exit 1; fi; \
	  set -- $$(echo "$$verdict" | sed 's/^workload-sweep: FAIL \([0-9]*\) of \([0-9]*\) instances, \([0-9]*\) drain below [0-9.]*, \([0-9]*\) fill below [0-9.]*, \([0-9]*\) other failures.*/\1 \2 \3 \4 \5/'); \
	  if [ $$# -ne 5 ] || [ "$$1" != "$$2" ] || [ "$$3" -eq 0 ] || [ "$$4" -ne 0 ] || [ "$$5" -ne 0 ]; then \
	    echo "workload-sweep-open: FAIL, the sweep failed on more than the drain figure: $$verdict"; exit 1; fi; \
	  if [ "$$listed" -eq 0 ]; then echo "workload-sweep-open: FAIL, drain figures below 8 and no row in signoff/pending"; exit 1; fi; \
	  echo "workload-sweep-open: OPEN, $$3 of $$1 instances give a drain figure below 8, as signoff/pending lists"; \
	fi

# Continuous integration: function, latency, flow through placement, equivalence, early sign-off, floorplan, the
# model of the ECO 1 copy, the benches of the ECO 1 copy, the 125 MHz grade and the single-port derivative side by
# side, the grade's bench CPU time with its self-test, the placement of the single-port derivative with its
# equivalence proof, early sign-off, floorplan check and spare reach self-test, the one-port property check with its
# self-test and ECO 2's model. The single-port derivative's placement
# took the place of the northwest derivative's, which `make ci-northwest` still runs, as `make ci-spares` runs the
# grade's base with spares, to keep CI near 20 minutes.
ci: model-check ci-function latency ci-flow equiv ci-early ci-floorplan ci-power eco1-model-check ci-benches \
  ci-bench-cpu bench-cpu-selftest single-port-early single-port-equiv single-port-floorplan \
  single-port-spare-reach-selftest single-port-property single-port-property-selftest eco2-model-check
	@echo "ci: all steps passed"

.PHONY: ci-spares ci-northwest northwest-spare-reach-selftest single-port-spare-reach-selftest single-port-bench

ci-spares: spares-early spares-equiv spares-floorplan spare-reach-selftest

ci-northwest: northwest-early northwest-equiv northwest-floorplan northwest-spare-reach-selftest

# The spare reach report on a derivative's placement, and its failure on release 1.2's placement, which has none
northwest-spare-reach-selftest: northwest-place place
	@mkdir -p build/ci/northwest
	$(PYTHON) scripts/spare_reach.py $(NW_RESULTS)/3_place.def > build/ci/northwest/spare_reach_place.txt
	@echo "northwest-spare-reach-selftest: a placement with no spare must fail"
	@if $(PYTHON) scripts/spare_reach.py $(PLACED_DEF) > build/ci/northwest/spare_reach_none.txt 2>&1; then \
	  echo "northwest-spare-reach-selftest: FAIL, $(PLACED_DEF) passed"; exit 1; fi
	@echo "northwest-spare-reach-selftest: pass"

single-port-spare-reach-selftest: single-port-place place
	@mkdir -p build/ci/single_port
	$(PYTHON) scripts/spare_reach.py $(SP_RESULTS)/3_place.def > build/ci/single_port/spare_reach_place.txt
	@echo "single-port-spare-reach-selftest: a placement with no spare must fail"
	@if $(PYTHON) scripts/spare_reach.py $(PLACED_DEF) > build/ci/single_port/spare_reach_none.txt 2>&1; then \
	  echo "single-port-spare-reach-selftest: FAIL, $(PLACED_DEF) passed"; exit 1; fi
	@echo "single-port-spare-reach-selftest: pass"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(CI_BUILD)/function

ci-flow: place

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_THREADS) --out $(CI_BUILD)/early

ci-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)
	SELFTEST_DIR=$(CI_BUILD)/floorplan_selftest tests/check_floorplan_selftest.sh $(PLACED_DEF)

ci-power: power-sources-check power-sources-selftest

clean: clean-flow
