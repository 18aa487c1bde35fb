# Flow settings for bancroft_ras

export DESIGN_NAME = bancroft_ras
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

FLOW_BUILD ?= build/bancroft_ras
FLOW_SDC ?= constraints/bancroft_ras.flow.sdc
export WORK_HOME = $(FLOW_BUILD)
export FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
export SDC_FILE = $(FLOW_SDC)
export CONSTRAINTS_SDC = $(FLOW_SDC)

# SRAM views
export SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp* \
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
export SYNTH_RESETS = rst_core_n rst_ring_n
export SYNTH_PARAMETERS = NUM_LANES=4

# Floorplan
# The outline is sized for 50% of the area left by macros and halos, from the placed cell area of run 05
# (scan flops and repair buffers included).
# FLOORPLAN_ARM chooses what the north arm's spare room above the pocket holds: keep-out (no cells) or
# ring (a fence for the configuration ring and the drain's weight select, run 12).
FLOORPLAN_ARM ?= ring
FLOORPLAN_ARGS = --cell-area 1.044e6 --utilization 0.50 --arm $(FLOORPLAN_ARM)
-include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan_hook.tcl
export MAKE_TRACKS = flow/tracks.tcl
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = flow/pdn.tcl

# Scan
export SCAN_CORE_CLOCK = clk_core
export SCAN_CORE_CHAINS = 8
export SCAN_RING_CLOCK = clk_ring
export SCAN_SYNC_FIRST_STAGE = sync[A-Za-z0-9_]*[./]stage1
export SCAN_ROW_HEIGHT = 40
export SCAN_PORT_BUFFER = sg13g2_buf_4

# Placement
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/place_hook.tcl

# Repair load capacitance to 85% of each pin's limit. Sign-off extracts the slow corner with 12% more
# capacitance than the flow's nominal estimates.
export CAP_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# Leaves hold eight sinks at most, the fanout limit of the library.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_hook.tcl

# Repair after the tree and at global route
# Repair setup with margin, because the crossbar's arbitration paths read about 0.3 ns worse after
# extraction than at global route. The SRAM clock pins take a hold uncertainty of 0.15 ns in place of
# the clocks' 0.05 ns, which gives the SRAM inputs 0.1 ns more hold margin than the registers.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.03
export SRAM_HOLD_UNCERTAINTY = 0.15

# Global route
# The flow's own antenna repair is left out, because the hook repairs with a ratio margin.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_hook.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antenna_hook.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# Detailed route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# After detailed routing, resize every driver that the slow corner's extraction loads beyond 95% of its
# limit. Timing repair at global route adds buffers after the last design repair, and in run 13's first
# try one of them drove 1.2 mm of Metal3 at 305 fF against its 300 fF limit, where the global route had
# estimated 170 fF.
export ECO_CAP_SHARE = 0.95

# Fill, with no decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Extraction for the final reports and views
# The kit's rules are nominal. The slow corner is timed with 12% more capacitance and the fast one
# with 12% less, as the sign-off's extraction does.
EXTRACTION_RULES = $(FLOW_HOME)/platforms/$(PLATFORM)/IHP_rcx_patterns.rules
SLOW_CAP_SCALE = 1.12
TYP_CAP_SCALE = 1.0
FAST_CAP_SCALE = 0.88

# Speed grade
# Empty for release 1.2's 115 MHz. A grade's own settings file comes last, so that its values take the
# place of the ones above; 125mhz is the 125 MHz grade (flow/grade_125mhz.mk).
SPEED_GRADE ?=
GRADE_CONFIG = $(if $(SPEED_GRADE),flow/grade_$(SPEED_GRADE).mk)
ifneq ($(SPEED_GRADE),)
include $(GRADE_CONFIG)
endif

# Spare cells
# Empty for releases 1.2 to 1.4. SPARES=1 adds the spare cell clusters after global placement, with the
# settings of flow/spares.mk.
SPARES ?=
SPARES_CONFIG = $(if $(SPARES),flow/spares.mk)
ifneq ($(SPARES),)
include $(SPARES_CONFIG)
endif

# Variant
# Empty for releases 1.2 to 1.5. northwest is the northwest derivative, laid out anew in its own slot
# (flow/northwest.mk), read after the grade's and the spare cells' settings.
# FLOORPLAN_SCRIPT writes the floorplan's scripts; FLOORPLAN_SCRIPTS are the files that its stage hashes.
FLOORPLAN_SCRIPT = flow/floorplan.py
FLOORPLAN_SCRIPTS = flow/floorplan.py
VARIANT ?=
VARIANT_CONFIG = $(if $(VARIANT),flow/$(VARIANT).mk)
ifneq ($(VARIANT),)
include $(VARIANT_CONFIG)
endif
