# Synthesis of ECO 2's cones onto the spare types

set out_dir $::env(CONE_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)
read_liberty $::env(CONE_LIB)

# Bar every cell of the library but the spare gate types
set channel [open $::env(CONE_LIB)]
set cells [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]]
close $channel
set barred {}
foreach {match name} $cells {
  if {$name ni $::env(CONE_CELLS)} {
    lappend barred $name
  }
}
set_dont_use $barred
puts "eco2_synth: [llength $barred] cells barred, [llength $::env(CONE_CELLS)] spare types free"

read_rtl -top $::env(CONE_TOP) $::env(CONE_RTL)

# Build for the fewest cells, with no clock to meet
synthesize -effort high -goal area
report_results
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat $out_dir/cones_mapped.v
puts "eco2_synth: wrote $out_dir/cones_mapped.v"
