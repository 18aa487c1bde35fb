# Flow from synthesis to GDS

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

# Options of the router's own tree builder
# Bound the skew, because the builder otherwise spends it on timing and moves the port registers off
# the mean arrival that the port budgets count from.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.2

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

# Settings read up to placement: flow/config.mk above its clock tree section
# Later stages hash the values of their own settings, so that a change to routing starts at routing.
FRONT_CONFIG = <(sed '/^\# Clock tree$$/,$$d' flow/config.mk)
CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_ARGS SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  SRAM_HOLD_UNCERTAINTY CORNERS
GRT_SETTINGS = HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MAX_REPAIR_ANTENNAS_ITER_GRT ANTENNA_DIODE \
  ANTENNA_RATIO_MARGIN GLOBAL_ROUTE_ARGS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_SETTINGS = SKIP_ANTENNA_REPAIR_POST_DRT DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION FILL_CELLS \
  ECO_CAP_SHARE EXTRACTION_RULES SLOW_CAP_SCALE ECO_SETUP_MARGIN
FINISH_SETTINGS = USE_FILL ADDITIONAL_GDS GDS_ALLOW_EMPTY EXTRACTION_RULES SLOW_CAP_SCALE FAST_CAP_SCALE
settings = $(foreach name,$(1),$(name)=$($(name)))

# Settings of the spare cell variant, hashed by placement and the later stages only where SPARES is set
SPARE_SETTINGS = SPARES SPARE_MIX SPARE_MIX_MESH SPARE_TIE_FANOUT SPARE_CLUSTER_WIDTH
spare_settings = $(if $(SPARES), $(call settings,$(SPARE_SETTINGS)))

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(FRONT_CONFIG) $(GRADE_CONFIG) $(VARIANT_CONFIG)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(FLOW_SDC) $(FRONT_CONFIG) $(FLOORPLAN_SCRIPTS) flow/floorplan_hook.tcl \
  flow/regions.tcl flow/scan_replace.tcl flow/tracks.tcl flow/pdn.tcl flow/write_def.tcl $(HASHES)/synth.sha
PLACE_INPUTS = $(FRONT_CONFIG) flow/rescue_place.tcl flow/place_hook.tcl flow/scan_stitch.tcl flow/check_place.tcl \
  flow/write_def.tcl $(HASHES)/floorplan.sha $(if $(SPARES),flow/spares.tcl $(SPARES_CONFIG)) $(VARIANT_CONFIG)
CTS_INPUTS = $(FLOW_SDC) flow/cts_hook.tcl $(HASHES)/place.sha
GRT_INPUTS = flow/global_route_hook.tcl flow/antenna_hook.tcl $(HASHES)/cts.sha
ROUTE_INPUTS = flow/eco_capacitance.tcl flow/extract.tcl $(if $(ECO_SETUP_MARGIN),flow/eco_setup.tcl) $(HASHES)/grt.sha \
  $(if $(SPARES),flow/spare_stubs.tcl)
FINISH_INPUTS = flow/report_timing.tcl flow/extract.tcl $(HASHES)/route.sha

# Stage stamps follow the content of their inputs, not their dates
# Each .sha file is rewritten only when the hash of the inputs and settings changes.
define content_hash
	@mkdir -p $(HASHES)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

# Report timing of a stage at the slow and the fast corner, one corner a session
# The arguments are the database, the wires (placement, global_route or extraction) and the report.
# With extraction each corner also leaves its SPEF beside the database.
define report_timing
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_CORNER=slow REPORT_DB=$(1) REPORT_WIRES=$(2) PLATFORM_DIR=$(PLATFORM_PATH) \
	  EXTRACT_RULES=$(EXTRACTION_RULES) EXTRACT_CAP_SCALE=$(SLOW_CAP_SCALE) EXTRACT_SPEF=$(basename $(1))_slow.spef \
	  $(PNR) -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(3) 2>&1
	REPORT_LIBS="$(FAST_LIBS)" REPORT_CORNER=fast REPORT_DB=$(1) REPORT_WIRES=$(2) PLATFORM_DIR=$(PLATFORM_PATH) \
	  EXTRACT_RULES=$(EXTRACTION_RULES) EXTRACT_CAP_SCALE=$(FAST_CAP_SCALE) EXTRACT_SPEF=$(basename $(1))_fast.spef \
	  $(PNR) -threads $(NUM_CORES) -exit flow/report_timing.tcl >> $(3) 2>&1
	@grep -E "^(report_timing:|worst slack|tns)" $(3)
endef

# Time each stage into the stage table
define timed
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_TIMES)
endef

SLOW_LIBS = $(PLATFORM_PATH)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
FAST_LIBS = $(PLATFORM_PATH)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
TYP_LIBS = $(PLATFORM_PATH)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

.PHONY: synth floorplan place cts grt route final gds revb views picture picture-route pixel-study congestion \
  channel-density clean-flow FORCE

$(HASHES)/synth.sha: FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(SYNTH_RESETS) $(SYNTH_PARAMETERS) $(SYNTH_LIBS))

$(HASHES)/floorplan.sha: FORCE | $(RESULTS)/1_synth.odb
	$(call content_hash,$(FLOORPLAN_INPUTS),$(MACRO_LEF) $(FLOORPLAN_ARGS))

$(HASHES)/place.sha: FORCE | $(RESULTS)/2_floorplan.def
	$(call content_hash,$(PLACE_INPUTS),$(spare_settings))

$(HASHES)/cts.sha: FORCE | $(RESULTS)/3_place.def
	$(call content_hash,$(CTS_INPUTS),$(call settings,$(CTS_SETTINGS))$(spare_settings))

$(HASHES)/grt.sha: FORCE | $(RESULTS)/4_cts.odb
	$(call content_hash,$(GRT_INPUTS),$(call settings,$(GRT_SETTINGS)))

$(HASHES)/route.sha: FORCE | $(RESULTS)/5_1_grt.odb
	$(call content_hash,$(ROUTE_INPUTS),$(call settings,$(ROUTE_SETTINGS)))

$(HASHES)/final.sha: FORCE | $(RESULTS)/5_route.odb
	$(call content_hash,$(FINISH_INPUTS),$(call settings,$(FINISH_SETTINGS)))

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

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
	$(PYTHON) $(FLOORPLAN_SCRIPT) --macro-lef $(MACRO_LEF) --cell-lef $(PLATFORM_PATH)/lef/sg13g2_stdcell.lef --out $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS)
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

# Clock tree, with timing repair in its hook
$(RESULTS)/4_cts.odb: $(HASHES)/cts.sha
	$(call timed,clock_tree,$(ORFS) do-cts)
	$(call report_timing,$@,placement,$(REPORTS)/cts_timing.txt)
	@grep -E "CTS-0901|CTS-091[12]|RSZ-0032" $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/4_1_cts.log

# Pixel stream timing under revision B's budget, with the pins where each revision puts them
pixel-study: $(RESULTS)/4_cts.odb
	STUDY_LIBS="$(SLOW_LIBS)" STUDY_DB=$< CONSTRAINTS_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_PATH) \
	  FLOORPLAN_DIR=$(FLOORPLAN_DIR) $(PNR) -exit flow/pixel_study.tcl > $(REPORTS)/pixel_study.txt 2>&1
	@grep "^pixel_study:" $(REPORTS)/pixel_study.txt

# Global route with repair and antenna diodes, then its congestion report
# The router stops where the wires cannot fit. Overflow over the adjusted capacity is printed, to be
# judged before detailed routing.
$(RESULTS)/5_1_grt.odb: $(HASHES)/grt.sha
	$(call timed,global_route,$(ORFS) do-5_1_grt)
	@sed -n '/GRT-0096/,/wirelength/p' $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_1_grt.log | tail -20
	$(call report_timing,$@,global_route,$(REPORTS)/grt_timing.txt)

# Detailed route and fill cells
$(RESULTS)/5_route.odb: $(HASHES)/route.sha
	$(call timed,detailed_route,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -E "DRT-9[0-9]+.*violation|Number of violations|violations" \
	  $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/5_2_route.log | tail -3
	$(call timed,capacitance_eco,ECO_LIBS="$(SLOW_LIBS)" ECO_DB=$@ CONSTRAINTS_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_PATH) EXTRACT_RULES=$(EXTRACTION_RULES) EXTRACT_CAP_SCALE=$(SLOW_CAP_SCALE) \
	  EXTRACT_SPEF=$(REPORTS)/eco_capacitance.spef ECO_REPORTS=$(REPORTS) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco_capacitance.tcl > $(FLOW_BUILD)/logs/eco_capacitance.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/eco_capacitance.log; exit 1; })
	@grep "^eco_capacitance:" $(FLOW_BUILD)/logs/eco_capacitance.log
	$(if $(ECO_SETUP_MARGIN),$(call timed,setup_eco,ECO_LIBS="$(SLOW_LIBS)" ECO_DB=$@ CONSTRAINTS_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_PATH) EXTRACT_RULES=$(EXTRACTION_RULES) EXTRACT_CAP_SCALE=$(SLOW_CAP_SCALE) \
	  EXTRACT_SPEF=$(REPORTS)/eco_setup.spef ECO_REPORTS=$(REPORTS) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco_setup.tcl > $(FLOW_BUILD)/logs/eco_setup.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/eco_setup.log; exit 1; }))
	$(if $(ECO_SETUP_MARGIN),@grep "^eco_setup:" $(FLOW_BUILD)/logs/eco_setup.log)
	$(if $(SPARES),$(call timed,spare_stubs,SPARE_DB=$@ $(PNR) -threads $(NUM_CORES) -exit flow/spare_stubs.tcl \
	  > $(FLOW_BUILD)/logs/spare_stubs.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/spare_stubs.log; exit 1; }))
	$(if $(SPARES),@grep "^spare_stubs:" $(FLOW_BUILD)/logs/spare_stubs.log | grep -v "has no stub")

# Final database, DEF, netlist and parasitics, then the timing from extracted wires
$(RESULTS)/6_final.def: $(HASHES)/final.sha
	$(call timed,final_report,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call report_timing,$(RESULTS)/6_final.odb,extraction,$(REPORTS)/final_timing.txt)

# GDS streamed from the final DEF by KLayout, with the SRAM layout merged
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(call timed,gds,$(ORFS) do-gds)

# Revision B: the pixel stream moved to the south edge by an ECO on the routed revision A database
# The ECO reads revision A's database without remaking it, writes only its own variant folder and is
# timed under revision B's budgets.
REVB_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/revb
REVB_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/revb
REVB_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/revb

revb: $(REVB_RESULTS)/6_final.gds

$(REVB_RESULTS)/6_final.def: export REVISION = B
$(REVB_RESULTS)/6_final.def: $(RESULTS)/6_final.odb flow/eco_revb.tcl flow/global_route_hook.tcl $(SPARES_CONFIG)
	@mkdir -p $(REVB_RESULTS) $(REVB_REPORTS) $(REVB_LOGS)
	ECO_LIBS="$(SLOW_LIBS)" ECO_DB_IN=$(RESULTS)/6_final.odb ECO_SDC=$(FLOW_SDC) ECO_RESULTS=$(REVB_RESULTS) \
	  ECO_REPORTS=$(REVB_REPORTS) PLATFORM_DIR=$(PLATFORM_PATH) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco_revb.tcl > $(REVB_LOGS)/eco.log 2>&1 \
	  || { tail -20 $(REVB_LOGS)/eco.log; exit 1; }
	@grep "^eco_revb:" $(REVB_LOGS)/eco.log
	$(call report_timing,$(REVB_RESULTS)/6_final.odb,extraction,$(REVB_REPORTS)/final_timing.txt)

# ECO 1: synthesis of the patched copy with the same script and settings as release 1.2
# Its stamp follows the copy's RTL alone, so that a change to the bench or model patch leaves the layout.
ECO1_DESIGN_JSON = build/eco1/design.json
ECO1_SYNTH = $(FLOW_BUILD)/eco1/synth
ECO1_RTL_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN_JSON)"))["files"]))')

.PHONY: eco1-synth

eco1-synth: $(ECO1_SYNTH)/1_2_yosys.v

$(HASHES)/eco1_synth.sha: FORCE | eco1-copy
	$(call content_hash,$(ECO1_RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(FRONT_CONFIG),$(SYNTH_DONT_USE) $(SYNTH_RESETS) $(SYNTH_PARAMETERS) $(SYNTH_LIBS))

$(ECO1_SYNTH)/1_2_yosys.v: $(HASHES)/eco1_synth.sha
	@mkdir -p $(ECO1_SYNTH)
	@echo "flow: synthesis of the ECO 1 copy"
	$(call timed,eco1_synthesis,env TMPDIR=/tmp DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(ECO1_SYNTH) \
	  NUM_CORES=$(NUM_CORES) SYNTH_LIB_FILES="$(SYNTH_LIBS)" SYNTH_LEF_FILES="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_INCLUDES="" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_FILES="$(ECO1_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTHESIS) tools/synth.tcl > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; })
	@grep -E "^(cells|registers|area|worst slack)" $(ECO1_SYNTH)/synth.log

# ECO 1 cones: the registers that the patched netlist adds or changes, with their fan-in cones, which
# end on the nets of the routed layout that each ECO edits
# ECO 1 on a routed database: revision letter, variant of the start, variant of the result
# The ECO, the capacitance repair and the final views each run in a session of their own, and the
# result is timed at both corners with its extraction.
define eco1_layout
$(FLOW_BUILD)/eco1/patch_$(3).tcl: $(RESULTS)/1_2_yosys.v $(ECO1_SYNTH)/1_2_yosys.v \
    $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(2)/6_final.odb scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(RESULTS)/1_2_yosys.v --new $(ECO1_SYNTH)/1_2_yosys.v \
	  --layout $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(2)/6_final.v --liberty $(SYNTH_LIBS) \
	  --out $$(basename $$@).json --tcl $$@ | tee $$(basename $$@).log

$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/6_final.def: export REVISION = $(1)
$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/6_final.def: $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(2)/6_final.odb \
    $(FLOW_BUILD)/eco1/patch_$(3).tcl flow/eco1.tcl flow/eco_finish.tcl flow/eco_capacitance.tcl flow/global_route_hook.tcl $(REPORTS)/scan_chains.txt
	@mkdir -p $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3) $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3) \
	  $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)
	$$(call timed,eco1_$(3),ECO_LIBS="$(SLOW_LIBS)" ECO_DB_IN=$$< ECO_SDC=$(FLOW_SDC) ECO_PATCH=$(FLOW_BUILD)/eco1/patch_$(3).tcl \
	  ECO_CHAINS_IN=$(REPORTS)/scan_chains.txt ECO_RESULTS=$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3) \
	  ECO_REPORTS=$(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3) PLATFORM_DIR=$(PLATFORM_PATH) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco1.tcl > $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco.log; exit 1; })
	@grep "^eco1:" $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco.log | grep -v "joins\|sweeps"
	cp $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/5_eco1.odb $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/5_route.odb
	ECO_LIBS="$(SLOW_LIBS)" ECO_DB=$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/5_route.odb CONSTRAINTS_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_PATH) EXTRACT_RULES=$(EXTRACTION_RULES) EXTRACT_CAP_SCALE=$(SLOW_CAP_SCALE) \
	  EXTRACT_SPEF=$(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco_capacitance.spef \
	  ECO_REPORTS=$(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/eco_capacitance.tcl > $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco_capacitance.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco_capacitance.log; exit 1; }
	@grep "^eco_capacitance:" $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco_capacitance.log
	ECO_LIBS="$(SLOW_LIBS)" ECO_DB_IN=$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/5_route.odb ECO_SDC=$(FLOW_SDC) \
	  ECO_RESULTS=$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3) \
	  $(PNR) -exit flow/eco_finish.tcl > $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco_finish.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco_finish.log; exit 1; }
	$(call report_timing,$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/6_final.odb,extraction,$(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3)/final_timing.txt)

$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/6_final.gds: $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/6_final.def
	$(ORFS) FLOW_VARIANT=$(3) do-gds

$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/6_final.odb: $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/$(3)/6_final.def ;
endef

$(eval $(call eco1_layout,A,base,eco1))
$(eval $(call eco1_layout,B,revb,revb_eco1))
$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/6_final.def ;

ECO1_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco1
ECO1_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/eco1
REVB_ECO1_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/revb_eco1
REVB_ECO1_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/revb_eco1

.PHONY: eco1 eco1-a eco1-b

eco1-a: $(ECO1_RESULTS)/6_final.gds
eco1-b: $(REVB_ECO1_RESULTS)/6_final.gds
eco1: eco1-a eco1-b

# The final database is written with its DEF
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.def ;

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=revb do-gds

# Hand-off views of each revision: abstract, timing models, SPEF, netlist, constraints, GDS and summaries
# Every session loads one corner, because with several corners loaded the fast model takes the slow
# clock-to-output. The timing models are written from constraints without set_driving_cell, which
# would count the board driver into every arc of the model and hide hold at the top.
VIEWS = $(FLOW_BUILD)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
# Words after the revision letter in the summaries' titles, such as the speed grade's name
VIEW_TITLE ?=
# The commit of the views' summaries. The sign-off record (runs/signoff.csv), which a release run's --record
# writes before the views are made, doesn't make the tree dirty, so that a release run from a clean checkout
# stamps its commit.
VIEW_COMMIT = $(shell git describe --always --abbrev=12 2>/dev/null || echo unknown)$(shell \
  git status --porcelain --untracked-files=no 2>/dev/null | grep -v ' runs/signoff.csv$$' | grep -q . && echo -dirty)
HANDOFF_REPORT_A ?= build/signoff/$(DESIGN_NAME)/report.json
HANDOFF_REPORT_B ?= build/signoff/$(DESIGN_NAME)_revb/report.json
HANDOFF_REPORT_A_eco1 ?= build/signoff/$(DESIGN_NAME)_eco1/report.json
HANDOFF_REPORT_B_eco1 ?= build/signoff/$(DESIGN_NAME)_revb_eco1/report.json

.PHONY: views-A views-B views-A_eco1 views-B_eco1

views: views-A views-B views-A_eco1 views-B_eco1
	@echo "views: revisions A and B of release 1.2 in $(VIEWS)/A and B, with ECO 1 in $(VIEWS)/A_eco1 and B_eco1"

views-A: $(RESULTS)/6_final.gds
	$(call revision_views,A,$(RESULTS),A,$(REPORTS)/scan_chains.txt,A$(if $(VIEW_TITLE), $(VIEW_TITLE)))

views-B: $(REVB_RESULTS)/6_final.gds
	$(call revision_views,B,$(REVB_RESULTS),B,$(REPORTS)/scan_chains.txt,B$(if $(VIEW_TITLE), $(VIEW_TITLE)))

views-A_eco1: $(ECO1_RESULTS)/6_final.gds
	$(call revision_views,A,$(ECO1_RESULTS),A_eco1,$(ECO1_REPORTS)/scan_chains.txt,A with ECO 1)

views-B_eco1: $(REVB_ECO1_RESULTS)/6_final.gds
	$(call revision_views,B,$(REVB_ECO1_RESULTS),B_eco1,$(REVB_ECO1_REPORTS)/scan_chains.txt,B with ECO 1)

# ECO 2 keeps the base's chains, spare flops included, so both revisions list the base's stitch report
.PHONY: views-A_eco2 views-B_eco2

views-A_eco2: $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco2/6_final.gds
	$(call revision_views,A,$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco2,A_eco2,$(REPORTS)/scan_chains.txt,A with ECO 2$(if $(VIEW_TITLE), $(VIEW_TITLE)))

views-B_eco2: $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/revb_eco2/6_final.gds
	$(call revision_views,B,$(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/revb_eco2,B_eco2,$(REPORTS)/scan_chains.txt,B with ECO 2$(if $(VIEW_TITLE), $(VIEW_TITLE)))

# Views and summaries of one revision: its letter, its results folder, the views' folder name, its stitch
# report and its title
# Revision B lists the chains of revision A's stitch report, because its ECO adds and moves no flop, and
# each revision with ECO 1 the chains that ECO 1 writes.
define revision_views
	@rm -rf $(VIEWS)/$(3) && mkdir -p $(VIEWS)/$(3)/figures $(FLOW_BUILD)/logs/views/$(3)
	@echo "views: revision $(5) from $(2)/6_final.odb at $(VIEW_COMMIT)"
	sed '/set_driving_cell/d' constraints/$(DESIGN_NAME).func.sdc > $(VIEWS)/$(3)/figures/model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,$(1),$(2),$(corner),$(3)))
	VIEW_DIR=$(VIEWS)/$(3) VIEW_DB=$(2)/6_final.odb VIEW_COMMIT=$(VIEW_COMMIT) $(PNR) -exit flow/abstract.tcl \
	  > $(FLOW_BUILD)/logs/views/$(3)/abstract.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views/$(3)/abstract.log; exit 1; }
	@grep "^views:" $(FLOW_BUILD)/logs/views/$(3)/abstract.log
	$(PYTHON) scripts/abstract_outline.py $(VIEWS)/$(3)/$(DESIGN_NAME).lef $(2)/6_final.def
	cp $(2)/6_final.v $(VIEWS)/$(3)/$(DESIGN_NAME).v
	cp $(2)/6_final.gds $(VIEWS)/$(3)/$(DESIGN_NAME).gds
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call handoff_timing,$(1),$(2),$(mode),$(corner),$(3))))
	$(PYTHON) scripts/handoff_summary.py --revision "$(5)" $(if $(VIEW_NAME),--name "$(VIEW_NAME)") --database $(2)/6_final.odb --layout $(2)/6_final.def \
	  --commit $(VIEW_COMMIT) --out $(VIEWS)/$(3)/timing.rst timing --figures $(VIEWS)/$(3)/figures \
	  --sdc $(VIEWS)/$(3) --chains $(4) $(if $(wildcard $(HANDOFF_REPORT_$(3))),--signoff-report $(HANDOFF_REPORT_$(3)))
	cp $(VIEWS)/$(3)/$(DESIGN_NAME).pins $(VIEWS)/$(3)/pin_order.txt
	$(PYTHON) scripts/handoff_summary.py --revision "$(5)" $(if $(VIEW_NAME),--name "$(VIEW_NAME)") --database $(2)/6_final.odb --layout $(2)/6_final.def \
	  --commit $(VIEW_COMMIT) --out $(VIEWS)/$(3)/ir.rst ir --report $(HANDOFF_REPORT_$(3))
	@ls -l $(VIEWS)/$(3)
endef

# Timing model and SPEF of one corner: revision, results folder, corner
define view_corner
	REVISION=$(1) VIEW_CORNER=$(3) VIEW_DIR=$(VIEWS)/$(4) VIEW_LIBS="$($(call upper,$(3))_LIBS)" \
	  VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(VIEWS)/$(4)/figures/model.sdc EXTRACT_RULES=$(EXTRACTION_RULES) \
	  EXTRACT_CAP_SCALE=$($(call upper,$(3))_CAP_SCALE) EXTRACT_SPEF=$(VIEWS)/$(4)/$(DESIGN_NAME)_$(3).spef \
	  $(PNR) -threads $(NUM_CORES) -exit flow/views.tcl > $(FLOW_BUILD)/logs/views/$(4)/$(3).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/views/$(4)/$(3).log; exit 1; }
	@grep "^views:" $(FLOW_BUILD)/logs/views/$(4)/$(3).log

endef

# Timing figures of one mode and corner on the views' own SPEF: revision, results folder, mode, corner
# The slow session also writes the mode's constraints, resolved, and without the board driver.
define handoff_timing
	REVISION=$(1) HANDOFF_LIBS="$($(call upper,$(4))_LIBS)" HANDOFF_DB=$(2)/6_final.odb \
	  HANDOFF_SPEF=$(VIEWS)/$(5)/$(DESIGN_NAME)_$(4).spef HANDOFF_SDC=constraints/$(DESIGN_NAME).$(3).sdc \
	  HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_FIGURES=$(VIEWS)/$(5)/figures/$(3)_$(4).txt \
	  HANDOFF_WRITE_SDC=$(if $(filter slow,$(4)),$(VIEWS)/$(5)/figures/$(3).sdc) \
	  $(PNR) -threads $(NUM_CORES) -exit flow/handoff_timing.tcl > $(FLOW_BUILD)/logs/views/$(5)/$(3)_$(4).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/views/$(5)/$(3)_$(4).log; exit 1; }
	@grep "^handoff:" $(FLOW_BUILD)/logs/views/$(5)/$(3)_$(4).log
	$(if $(filter slow,$(4)),sed '/set_driving_cell/d' $(VIEWS)/$(5)/figures/$(3).sdc > $(VIEWS)/$(5)/$(DESIGN_NAME).$(3).sdc)

endef
upper = $(shell echo $(1) | tr a-z A-Z)

# Layout picture and congestion map of the placement, drawn by OpenROAD
picture: $(RESULTS)/3_place.def
	@mkdir -p $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$(FLOW_BUILD)/pictures \
	  $(OPENROAD) -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	@grep "^picture:" $(FLOW_BUILD)/logs/picture.log

# Routed layout picture, of revision A by default
PICTURE_ROUTE_DEF ?= $(RESULTS)/6_final.def
PICTURE_ROUTE_OUT ?= $(FLOW_BUILD)/pictures/routed.png

picture-route: $(PICTURE_ROUTE_DEF)
	@mkdir -p $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_DEF=$< PICTURE_OUT=$(PICTURE_ROUTE_OUT) \
	  $(OPENROAD) -exit flow/picture_route.tcl > $(FLOW_BUILD)/logs/picture_route.log 2>&1
	@grep "^picture:" $(FLOW_BUILD)/logs/picture_route.log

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
	  $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/views $(FLOW_BUILD)/pictures $(HASHES) $(STAGE_TIMES)

# The stitch report is written with the placement
$(REPORTS)/scan_chains.txt: $(RESULTS)/3_place.def ;
