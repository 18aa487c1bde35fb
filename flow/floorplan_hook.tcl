# Floorplan hook

# Block the macro halos and the notch
source $::env(FLOORPLAN_DIR)/blockages.tcl

# Swap flops for scan flops, ahead of the power grid
source flow/scan_replace.tcl

# Hold the banks' read and fetch registers and the crossbar's outputs to their regions
source flow/regions.tcl
