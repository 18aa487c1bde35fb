# Pixel stream under revision B's budget, at both pin positions

foreach lib $::env(STUDY_LIBS) {
  read_liberty $lib
}
read_db $::env(STUDY_DB)
set ::REVISION B
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOORPLAN_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pixel_ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {![string match pix_* [$term getName]]} continue
  $term getName
}]]

proc report_pixels {label} {
  estimate_parasitics -placement
  set outputs [get_ports {pix_tvalid pix_tlast pix_tdata[*]}]
  set worst_out [get_property [lindex [find_timing_paths -to $outputs -path_delay max -sort_by_slack] 0] slack]
  set worst_in [get_property [lindex [find_timing_paths -from [get_ports pix_tready] -path_delay max -sort_by_slack] 0] slack]
  puts [format "pixel_study: %-28s outputs %7.3f ns, pix_tready %7.3f ns" $label $worst_out $worst_in]
  report_checks -to $outputs -path_delay max -format full_clock_expanded -digits 3
  report_checks -from [get_ports pix_tready] -path_delay max -digits 3
}

# Revision A: east edge below the notch
report_pixels "east edge (revision A)"

# Revision B: the east half of the south edge, centred on the foot of the corridor
# The pins go on the Metal2 tracks, 0.48 um apart, nine tracks from one pin to the next.
lassign $plan_corridor corridor_x0 - corridor_x1 -
set track 0.48
set pitch [expr {9 * $track}]
set first [expr {($corridor_x0 + $corridor_x1) / 2.0 - $pitch * ([llength $pixel_ports] - 1) / 2.0}]
set first [expr {round($first / $track) * $track}]
set index 0
foreach name $pixel_ports {
  set x [expr {$first + $index * $pitch}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0}
  incr index
}
puts [format "pixel_study: %d pix_* pins moved to x %.2f to %.2f um on the south edge" \
  [llength $pixel_ports] $first [expr {$first + ($index - 1) * $pitch}]]
report_pixels "south edge (revision B)"

# Report where the output registers sit and when their clock arrives
set mean [mean_clock_arrival clk_core]
puts [format "pixel_study: mean clk_core arrival at the registers %.3f ns" $mean]
foreach port [get_ports {pix_tvalid pix_tlast pix_tdata[*]}] {
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  set start [get_property $path startpoint]
  set inst [sta::sta_to_db_inst [$start instance]]
  lassign [$inst getLocation] x y
  set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
  set arrival [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
  puts [format "pixel_study: %-14s from %-44s at (%7.1f %6.1f) um, clock %.3f ns" [get_full_name $port] \
    [get_full_name $start] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
}
