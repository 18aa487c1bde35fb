# Flow settings of the single-port derivative, read after the speed grade's and the spare cells' settings
# The derivative is the northwest derivative with its two mesh buffers on single-port macros, in the same slot
# and notch, with the die made lower by the room they give back. Its plan is the document The single-port
# derivative.

export VARIANT

# Port budgets: the northwest derivative's, which are revision B's
export REVISION = B

# Macros
# The mesh buffers take the single-port master; the queue and the tile banks keep the two-port one.
SINGLE_PORT_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_NAMES = $(SRAM_NAME) $(SINGLE_PORT_SRAM)
export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SINGLE_PORT_SRAM).lef
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(SINGLE_PORT_SRAM).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SINGLE_PORT_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SINGLE_PORT_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(SINGLE_PORT_SRAM)_typ_1p20V_25C.lib

# Outline
# The notch stays 1,200 x 646.38 um and the width 3,000 um; the core band's height comes from the free area at
# 50%. The cell area is the northwest derivative's placement (run 38a), spares, diodes and placement repair
# included; the derivative's own placement measures 1.042e6 um2 (run 41a), 49.7% of this outline's free area.
FLOORPLAN_SCRIPT = flow/single_port_floorplan.py
FLOORPLAN_SCRIPTS = flow/floorplan.py flow/single_port_floorplan.py flow/northwest_floorplan_hook.tcl \
  flow/northwest_regions.tcl flow/single_port_pdn.tcl flow/single_port_cts_hook.tcl
export POST_FLOORPLAN_TCL = flow/northwest_floorplan_hook.tcl
export PDN_TCL = flow/single_port_pdn.tcl
FLOORPLAN_ARGS = --cell-area 1.053e6 --utilization 0.50 --die-width 3000 --notch-width 1200 --notch-height 646.38

# Global placement density
# The core band holds about the northwest derivative's cells in 448 um in place of 497 um, about 64.5% full,
# so the target must stand above that mean with room for the crossing gaps' feet.
export PLACE_DENSITY = 0.70

# The drain's output stage at the core band's east end, beside the pixel pins
export DRAIN_OUTPUT_REGION = $(NORTHWEST_DRAIN_OUTPUT_REGION)

# Hold uncertainty at the clock pins of both SRAM masters
export POST_CTS_TCL = flow/single_port_cts_hook.tcl

# Spare cells of each cluster, as in the northwest derivative
export SPARE_MIX = sg13g2_sdfrbpq_1 6 sg13g2_nand2_1 12 sg13g2_nor2_1 8 sg13g2_inv_1 7 sg13g2_buf_1 4 \
  sg13g2_mux2_1 3 sg13g2_xor2_1 2 sg13g2_a21oi_1 6 sg13g2_dlygate4sd3_1 4 sg13g2_antennanp 4
export SPARE_MIX_MESH = sg13g2_sdfrbpq_1 10 sg13g2_nand2_1 24 sg13g2_nor2_1 12 sg13g2_inv_1 14 sg13g2_buf_1 6 \
  sg13g2_mux2_1 6 sg13g2_xor2_1 4 sg13g2_a21oi_1 12 sg13g2_dlygate4sd3_1 6 sg13g2_antennanp 6

# Setup repair on the routed database's own extraction, to this margin in ns, as in the northwest derivative
export ECO_SETUP_MARGIN = 0.45
