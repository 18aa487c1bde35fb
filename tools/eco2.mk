# ECO 2: short meshes by rewired spare cells, on the routed base of the 125 MHz grade with spares

# Run with the settings of the grade's spare build, for example
#   make -f Makefile -f tools/eco2.mk FLOW_BUILD=build/bancroft_ras_125mhz_spares SPEED_GRADE=125mhz SPARES=1 \
#     DESIGN_JSON=build/grade125/design.json eco2-synth eco2-layouts
# The targets read the routed base and never make it: each checks that its inputs are there.

ECO2_COPY ?= build/grade125_eco2
ECO2_DESIGN_JSON = $(ECO2_COPY)/design.json
ECO2_BUILD = $(FLOW_BUILD)/eco2
ECO2_SYNTH = $(ECO2_BUILD)/synth
ECO2_RTL_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN_JSON)"))["files"]))')
ECO2_BASE = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)
ECO2_THREADS ?= 4

# Spare gate types that the cones may use
ECO2_SPARE_GATES = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1

.PHONY: eco2-synth eco2-layout-eco2 eco2-layout-revb_eco2 eco2-layouts eco2-equiv

# Synthesis of the patched copy with the grade's script and settings
eco2-synth: $(ECO2_SYNTH)/1_2_yosys.v

$(ECO2_BUILD)/synth.sha: FORCE
	@mkdir -p $(@D)
	$(call content_hash,$(ECO2_RTL_FILES) $(FLOW_SDC) tools/synth.tcl $(FRONT_CONFIG) $(GRADE_CONFIG),$(SYNTH_DONT_USE) $(SYNTH_RESETS) $(SYNTH_PARAMETERS) $(SYNTH_LIBS))

$(ECO2_SYNTH)/1_2_yosys.v: $(ECO2_BUILD)/synth.sha
	@[ -f $(ECO2_DESIGN_JSON) ] || { echo "eco2: $(ECO2_DESIGN_JSON) is missing, run make eco2-copy"; exit 1; }
	@mkdir -p $(ECO2_SYNTH)
	@echo "eco2: synthesis of the ECO 2 copy"
	env TMPDIR=/tmp DESIGN_NAME=$(DESIGN_NAME) SYNTH_OUT_DIR=$(ECO2_SYNTH) \
	  NUM_CORES=$(ECO2_THREADS) SYNTH_LIB_FILES="$(SYNTH_LIBS)" SYNTH_LEF_FILES="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_INCLUDES="" \
	  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  $(SYNTHESIS) tools/synth.tcl > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO2_SYNTH)/synth.log

# Cones, their synthesis onto the spare types and the layout's patch, for one start variant
# The cones end on the nets of the routed start, so that the spares read its existing drivers. The cones
# are synthesized with three sets of spare types, and the patch takes the set that fits the mesh control
# cluster best.
ECO2_CLUSTER = mesh_control
ECO2_SPARES_REPORT = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/spares.txt

# Random values on which the cone finder compares nets
# The change reads a 9-bit node count against 360 and 361, conditions that hold on one value in 512, so
# the 512 values of ECO 1 took nets that differ only there for equal. 65536 parts them.
ECO2_SIGNATURE_BITS = 65536
ECO2_TYPE_SETS = all no_a21oi no_mux2
ECO2_TYPES_all = $(ECO2_SPARE_GATES)
ECO2_TYPES_no_a21oi = $(filter-out sg13g2_a21oi_1,$(ECO2_SPARE_GATES))
ECO2_TYPES_no_mux2 = $(filter-out sg13g2_mux2_1,$(ECO2_SPARE_GATES))

# Attempts of the change, each with the spares taken last on which the one before saw the router move a
# via from Metal1
ECO2_ATTEMPTS = 5

# Layers that the routing of the touched nets leaves as they are: the power grid's and every one above
# the signal layers that the route needs
ECO2_BOTTOM_LAYER = Metal2
ECO2_TOP_LAYER = Metal4
ECO2_HELD_LAYERS = Metal5 TopMetal1 TopMetal2

define eco2_check_inputs
	@for file in $(1); do [ -f $$file ] || { echo "eco2: $$file is missing"; exit 1; }; done
endef

# ECO 2 on a routed database: revision letter, variant of the start, variant of the result
# The rewiring and routing, and the final views, each run in a session of their own. The routing holds
# the nets on held layers as special wiring, so the wiring of the other nets is copied from its DEF
# into the rewired DEF, and the trimmed nets' wiring is cut down there.
define eco2_layout
eco2-layout-$(3): export REVISION = $(1)
eco2-layout-$(3):
	$$(call eco2_check_inputs,$(RESULTS)/1_2_yosys.v $(ECO2_BASE)/$(2)/6_final.odb $(ECO2_BASE)/$(2)/6_final.v \
	  $(ECO2_BASE)/$(2)/6_final.gds $(ECO2_SYNTH)/1_2_yosys.v $(ECO2_SPARES_REPORT))
	@mkdir -p $(ECO2_BUILD)/$(3) $(ECO2_BASE)/$(3) $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3) \
	  $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)
	$(PYTHON) scripts/eco_cones.py --old $(RESULTS)/1_2_yosys.v --new $(ECO2_SYNTH)/1_2_yosys.v \
	  --layout $(ECO2_BASE)/$(2)/6_final.v --liberty $(SYNTH_LIBS) --prefix eco2_ --signature-bits $(ECO2_SIGNATURE_BITS) \
	  --out $(ECO2_BUILD)/$(3)/cones.json | tee $(ECO2_BUILD)/$(3)/cones.log
	$(PYTHON) scripts/eco2_cones.py module --patch $(ECO2_BUILD)/$(3)/cones.json --liberty $(SYNTH_LIBS) \
	  --verilog $(ECO2_BUILD)/$(3)/cones.v --ports $(ECO2_BUILD)/$(3)/ports.json
	$(foreach set,$(ECO2_TYPE_SETS),env TMPDIR=/tmp NUM_CORES=$(ECO2_THREADS) CONE_OUT_DIR=$(ECO2_BUILD)/$(3)/$(set) \
	  CONE_LIB=$(PLATFORM_PATH)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CONE_CELLS="$(ECO2_TYPES_$(set))" CONE_TOP=eco2_cones \
	  CONE_RTL=$(ECO2_BUILD)/$(3)/cones.v $(SYNTHESIS) tools/eco2_synth.tcl > $(ECO2_BUILD)/$(3)/$(set).log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/$(3)/$(set).log; exit 1; }; )
	$(PYTHON) scripts/eco2_cones.py patch --ports $(ECO2_BUILD)/$(3)/ports.json \
	  --mapped $(foreach set,$(ECO2_TYPE_SETS),$(ECO2_BUILD)/$(3)/$(set)/cones_mapped.v) --liberty $(SYNTH_LIBS) \
	  --types $(ECO2_SPARE_GATES) --spares $(ECO2_SPARES_REPORT) --cluster $(ECO2_CLUSTER) --tcl $(ECO2_BUILD)/$(3)/patch.tcl
	avoid=""; for attempt in $$$$(seq 1 $(ECO2_ATTEMPTS)); do \
	  last=$$$$([ $$$$attempt = $(ECO2_ATTEMPTS) ] && echo 1 || true); \
	  if env $$$${last:+ECO_LAST_ATTEMPT=1} ECO_AVOID="$$$$avoid" \
	    ECO_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" ECO_DB_IN=$(ECO2_BASE)/$(2)/6_final.odb ECO_SDC=$(FLOW_SDC) ECO_PATCH=$(ECO2_BUILD)/$(3)/patch.tcl \
	    ECO_RESULTS=$(ECO2_BASE)/$(3) ECO_REPORTS=$(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3) \
	    ECO_HELD_LAYERS="$(ECO2_HELD_LAYERS)" ECO_BOTTOM_LAYER=$(ECO2_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) \
	    PLATFORM_DIR=$(PLATFORM_PATH) $(PNR) -threads $(ECO2_THREADS) -exit flow/eco2.tcl \
	    > $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco.log 2>&1; then break; fi; \
	  grep -q "FLW-0098" $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco.log \
	    || { tail -20 $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco.log; exit 1; }; \
	  avoid="$$$$avoid $$$$(tr "\n" " " < $(ECO2_BASE)/$(3)/eco2_moved_vias.txt)"; \
	  echo "eco2: attempt $$$$attempt, the router moved vias on$$$$avoid; once more with those cells taken last"; \
	done
	@grep "^eco2:" $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco.log
	$(PYTHON) scripts/eco2_splice.py --patched $(ECO2_BASE)/$(3)/eco2_rewired.def --routed $(ECO2_BASE)/$(3)/eco2_routed.def \
	  --nets $(ECO2_BASE)/$(3)/eco2_route_nets.txt --trim $(ECO2_BASE)/$(3)/eco2_trimmed_shapes.txt --out $(ECO2_BASE)/$(3)/6_final.def \
	  --changed $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3)/eco2_rerouted_nets.txt
	ECO_LEFS="$(SYNTH_LEFS)" ECO_LIBS="$(SLOW_LIBS)" ECO_DEF_IN=$(ECO2_BASE)/$(3)/6_final.def ECO_SDC=$(ECO2_BASE)/$(2)/6_final.sdc \
	  ECO_START_DEF=$(ECO2_BASE)/$(2)/6_final.def ECO_PNR=$(PNR) \
	  ECO_RESULTS=$(ECO2_BASE)/$(3) $(PNR) -exit flow/eco2_finish.tcl > $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/finish.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/finish.log; exit 1; }
	@grep "^eco2_finish:" $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(3)/finish.log
	$(call report_timing,$(ECO2_BASE)/$(3)/6_final.odb,extraction,$(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3)/final_timing.txt)
	$(ORFS) FLOW_VARIANT=$(3) do-gds
	$(PYTHON) scripts/compare_layers.py $(ECO2_BASE)/$(2)/6_final.gds $(ECO2_BASE)/$(3)/6_final.gds \
	  | tee $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(3)/layers.txt
endef

$(eval $(call eco2_layout,A,base,eco2))
$(eval $(call eco2_layout,B,revb,revb_eco2))
# A trial of the spare repair on revision A, into a variant of its own (ECO2_TRIAL, with the trial's settings
# of flow/eco2.tcl on the command line)
ECO2_TRIAL ?=
$(if $(ECO2_TRIAL),$(eval $(call eco2_layout,A,base,eco2_trial_$(ECO2_TRIAL))))

eco2-layouts: eco2-layout-eco2 eco2-layout-revb_eco2

# Equivalence of each ECO 2 layout's netlist with the patched RTL, by the project's equivalence target
# The copy that the tool reads names each used spare flop after the register that it takes, because the
# tool pairs registers by name and found no relation for the spare's own name.
# The equivalence target is made again with the netlist's settings, from this file too where the Makefile
# does not include it
ECO2_SELF := $(if $(shell grep -s '^include tools/eco2.mk' Makefile),,-f tools/eco2.mk)

eco2-equiv-%:
	$(call eco2_check_inputs,$(ECO2_BASE)/$*/6_final.v $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$*/eco2_spares.txt)
	@mkdir -p $(ECO2_BUILD)/$*
	$(PYTHON) scripts/eco2_names.py $(ECO2_BASE)/$*/6_final.v $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/$*/eco2_spares.txt \
	  --out $(ECO2_BUILD)/$*/named.v
	$(MAKE) --no-print-directory -f Makefile $(ECO2_SELF) equiv DESIGN_JSON=$(ECO2_DESIGN_JSON) \
	  EQUIV_NETLIST=$(ECO2_BUILD)/$*/named.v EQUIV_STAGES=$(ECO2_SYNTH)/stages EQUIV_BUILD=$(ECO2_BUILD)/equiv_$* \
	  EQUIV_THREADS=$(ECO2_THREADS)

eco2-equiv: eco2-equiv-eco2 eco2-equiv-revb_eco2
