# Equivalence of the placed netlist with the RTL

PYTHON ?= python3
DESIGN_JSON ?= design.json
DESIGN_NAME ?= bancroft_ras
FLOW_BUILD ?= build/bancroft_ras
RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/base
PNR ?= laypnr
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_PARAMETERS ?= NUM_LANES=4

EQUIV_BUILD ?= $(FLOW_BUILD)/equiv
EQUIV_NETLIST ?= $(EQUIV_BUILD)/placed.v
EQUIV_STAGES ?= $(FLOW_BUILD)/synth/stages
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
EQUIV_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv

# Write the netlist of the last placed database
$(EQUIV_BUILD)/placed.v: $(RESULTS)/3_place.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(PNR) -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# Prove the netlist equal to the RTL in functional mode
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with every input one folder below. Only its exit 0 is a pass.
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_BUILD)/in
	@work=$$(realpath $(EQUIV_BUILD)); \
	echo "equiv: writing the reference of $(DESIGN_NAME) from $(words $(RTL_FILES)) RTL files"; \
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --remove-port scan_out --findings $$work/in/ref.v.findings -o $$work/in/ref.v $(RTL_FILES) \
	  > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	$(PYTHON) tools/equiv_job.py --work $$work --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) \
	  --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk_core --clock clk_ring \
	  --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET); \
	echo "equiv: running eqcheck in $$work"; \
	status=0; (cd $$work && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	tail -5 $$work/run.log; \
	echo "equiv: eqcheck exit $$status"; \
	exit $$status
