# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set top $::env(DESIGN_NAME)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Time the block on its own tree and wires
# The constraints come without set_driving_cell, because a driver on the clock port would count
# into every arc of the model and hide hold at the top.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source flow/extract.tcl
puts "views: $corner corner, wrote $::env(EXTRACT_SPEF)"

# Write the timing model
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "views: wrote $out/${top}_$corner.lib"
