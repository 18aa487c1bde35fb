# Flow through synthesis, floorplan and placement

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
PYTHON ?= python3
SDC_HELPER_DIR ?= /opt/signoff
SYNTHESIS = gatesyn
PNR = laypnr
OPENROAD = openroad

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

# Settings of flow/config.mk, read once more here for synthesis
include flow/config.mk

RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
HASHES = $(FLOW_BUILD)/hashes
PLATFORM_PATH = $(FLOW_HOME)/platforms/$(PLATFORM)
STAGE_TIMES = $(FLOW_BUILD)/stage_times.txt

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(shell command -v $(PNR)) FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(NUM_CORES)

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')

SYNTH_LIBS = $(PLATFORM_PATH)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
SYNTH_LEFS = $(PLATFORM_PATH)/lef/sg13g2_tech.lef $(PLATFORM_PATH)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
MACRO_LEF = $(ADDITIONAL_LEFS)

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/config.mk
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(FLOW_SDC) flow/config.mk flow/floorplan.py flow/floorplan_hook.tcl \
  flow/scan_replace.tcl flow/tracks.tcl flow/pdn.tcl flow/write_def.tcl $(HASHES)/synth.sha
PLACE_INPUTS = flow/config.mk flow/place_hook.tcl flow/scan_stitch.tcl flow/check_place.tcl \
  flow/write_def.tcl $(HASHES)/floorplan.sha

# Stage stamps follow the content of their inputs, not their dates
# Each .sha file is rewritten only when the hash of the inputs and settings changes.
define content_hash
	@mkdir -p $(HASHES)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

# Time each stage into the stage table
define timed
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_TIMES)
endef

.PHONY: synth floorplan place picture congestion channel-density clean-flow FORCE

$(HASHES)/synth.sha: FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(SYNTH_RESETS) $(SYNTH_PARAMETERS) $(SYNTH_LIBS))

$(HASHES)/floorplan.sha: FORCE | $(RESULTS)/1_synth.odb
	$(call content_hash,$(FLOORPLAN_INPUTS),$(MACRO_LEF) $(FLOORPLAN_ARGS))

$(HASHES)/place.sha: FORCE | $(RESULTS)/2_floorplan.def
	$(call content_hash,$(PLACE_INPUTS),)

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def

# Synthesis, then the flow's own database of the netlist
$(RESULTS)/1_synth.odb: $(HASHES)/synth.sha
	@mkdir -p $(RESULTS) $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	@echo "flow: synthesis of $(DESIGN_NAME) from $(words $(RTL_FILES)) files"
	$(call timed,synthesis,env TMPDIR=/tmp DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(FLOW_BUILD)/synth \
	  NUM_CORES=$(NUM_CORES) SYNTH_LIB_FILES="$(SYNTH_LIBS)" SYNTH_LEF_FILES="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTHESIS) tools/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; })
	@grep -E "^(cells|registers|area|worst slack)" $(FLOW_BUILD)/synth/synth.log
	cp $(FLOW_BUILD)/synth/1_2_yosys.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call timed,synthesis_database,$(ORFS) do-1_synth)

# Floorplan: outline, macros, pins, scan swap and power grid
$(RESULTS)/2_floorplan.def: $(HASHES)/floorplan.sha
	$(PYTHON) flow/floorplan.py --macro-lef $(MACRO_LEF) --cell-lef $(PLATFORM_PATH)/lef/sg13g2_stdcell.lef --out $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS)
	$(call timed,floorplan,$(ORFS) do-floorplan)
	DB_IN=$(RESULTS)/2_floorplan.odb DEF_OUT=$@ $(PNR) -exit flow/write_def.tcl > $(FLOW_BUILD)/logs/write_def_2.log 2>&1

# Placement: global placement with the scan stitch, the checks, then repair and detailed placement
$(RESULTS)/3_place.def: $(HASHES)/place.sha
	$(call timed,global_placement,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call timed,placement_checks,CHECK_LIBS="$(SYNTH_LIBS)" CHECK_DB=$(RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(FLOW_SDC) FLOORPLAN_DIR=$(FLOORPLAN_DIR) CHECK_REPORT_DIR=$(REPORTS) \
	  $(PNR) -exit flow/check_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_place.log)
	$(call timed,detailed_placement,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	DB_IN=$(RESULTS)/3_3_place_gp.odb DEF_OUT=$(RESULTS)/3_3_place_gp.def $(PNR) -exit flow/write_def.tcl \
	  > $(FLOW_BUILD)/logs/write_def_3.log 2>&1
	DB_IN=$(RESULTS)/3_place.odb DEF_OUT=$@ $(PNR) -exit flow/write_def.tcl >> $(FLOW_BUILD)/logs/write_def_3.log 2>&1
	REPORT_LIBS="$(SYNTH_LIBS)" REPORT_DB=$(RESULTS)/3_place.odb REPORT_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_PATH) \
	  FLOORPLAN_DIR=$(FLOORPLAN_DIR) $(PNR) -exit flow/report_place.tcl > $(REPORTS)/place_report.txt 2>&1
	@grep -E "^(report_place|channel_density|worst slack|tns)" $(REPORTS)/place_report.txt

# Layout picture and congestion map of the placement, drawn by OpenROAD
picture: $(RESULTS)/3_place.def
	@mkdir -p $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$(FLOW_BUILD)/pictures \
	  $(OPENROAD) -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	@grep "^picture:" $(FLOW_BUILD)/logs/picture.log

# Global-route congestion of the placement
congestion: $(RESULTS)/3_place.def
	DB_IN=$(RESULTS)/3_place.odb REPORT_DIR=$(REPORTS) $(PNR) -threads $(NUM_CORES) -exit flow/congestion.tcl \
	  > $(FLOW_BUILD)/logs/congestion.log 2>&1
	@sed -n '/GRT-0096/,/wirelength/p' $(FLOW_BUILD)/logs/congestion.log

# Cell density in the bank channel of the placement
channel-density: $(RESULTS)/3_place.def
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) DB_IN=$(RESULTS)/3_place.odb $(PNR) -exit flow/channel_density.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
	  $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(HASHES) $(STAGE_TIMES)
