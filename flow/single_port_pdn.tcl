# Power grid of the single-port derivative

source flow/pdn.tcl

# Single-port SRAM grid: Metal5 straps across the Metal4 supply pins of each mesh buffer
# The pitch puts two VDD straps over the 38.8 um periphery supply (VDD!) as well as over the array.
define_pdn_grid -name sram_single_port -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram_single_port -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_single_port -layers {Metal4 Metal5}
add_pdn_connect -grid sram_single_port -layers {Metal5 TopMetal1}
