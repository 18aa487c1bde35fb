# Floorplan hook

# Block the macro halos and the notch
source $::env(FLOORPLAN_DIR)/blockages.tcl

# Swap flops for scan flops, ahead of the power grid
source flow/scan_replace.tcl
