# Clock tree hook of the single-port derivative

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Ask for more hold at the SRAM inputs
# Their hold time is 0.85 to 1.03 ns at the slow corner, so a small shift of the macro clock against
# its launching registers after extraction breaks it. The value replaces the clocks' own hold uncertainty
# at the functional clock pins only; the BIST clocks are tied off.
set sram_cells {}
foreach master $::env(SRAM_NAMES) {
  lappend sram_cells {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
set sram_clocks [get_pins -of_objects $sram_cells -filter "name == A_CLK || name == B_CLK"]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clocks
puts "cts_hook: hold uncertainty $::env(SRAM_HOLD_UNCERTAINTY) ns at [llength $sram_clocks] SRAM clock pins"

# Hold the spare flops, now sinks of the built tree, against the repairs
# A flop held before the tree is built stops the tree builder (ODB-0370), so they stay free until here.
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "cts_hook: $held spare flops held"
}

# Repair setup and hold on the built tree, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
