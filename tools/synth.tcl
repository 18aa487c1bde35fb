# Synthesis of bancroft_ras

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Read libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}

# Bar the pads and the cells that sign-off or the scan swap can't take
set_dont_use -quiet [concat sg13g2_IOPad* $::env(SYNTH_DONT_USE)]

set_reset_inputs $::env(SYNTH_RESETS)

# Keep every register of the RTL by its name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each tied output its own cell, so the scan stitcher can lift the ones on scan_out
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Gate clocks only where the RTL instantiates the wrapper, because an inferred gate has no test enable
set_clock_gating -off

# Read the RTL
set rtl_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach param $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $param
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

puts "synth: building $top"
synthesize -effort high -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/1_2_yosys.v
puts "synth: wrote $out_dir/1_2_yosys.v"
