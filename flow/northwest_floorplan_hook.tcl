# Floorplan hook of the northwest derivative

# Block the macro halos and the notch
source $::env(FLOORPLAN_DIR)/blockages.tcl

# Swap flops for scan flops, ahead of the power grid
source flow/scan_replace.tcl

# Hold the read registers, the record landing, the ring's fence and the drain's output stage to their regions
source flow/regions.tcl

# Hold the mesh rows' entry stage above the crossing gap
source flow/northwest_regions.tcl
