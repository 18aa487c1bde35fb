# Flow settings for bancroft_ras

export DESIGN_NAME = bancroft_ras
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

FLOW_BUILD ?= build/bancroft_ras
FLOW_SDC ?= constraints/bancroft_ras.flow.sdc
export WORK_HOME = $(FLOW_BUILD)
export FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
export SDC_FILE = $(FLOW_SDC)

# SRAM views
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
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
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/place_hook.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
