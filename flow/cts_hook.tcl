# Clock tree hook

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Ask for more hold at the SRAM inputs
# Their hold time is 0.85 to 1.03 ns at the slow corner, so a small shift of the macro clock against
# its launching registers after extraction breaks it. The value replaces the clocks' own hold uncertainty
# at the functional clock pins only; the BIST clocks are tied off.
set sram_cells [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
set sram_clocks [get_pins -of_objects $sram_cells -filter "name == A_CLK || name == B_CLK"]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clocks
puts "cts_hook: hold uncertainty $::env(SRAM_HOLD_UNCERTAINTY) ns at [llength $sram_clocks] SRAM clock pins"

# Repair setup and hold on the built tree, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
