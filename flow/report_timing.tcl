# Stage timing report at one corner

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(REPORT_CORNER)

# Estimate or extract the wires
switch $::env(REPORT_WIRES) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extraction {
    source flow/extract.tcl
  }
}

# Report the worst paths
puts "report_timing: $corner corner, $::env(REPORT_WIRES) wires"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Report the latest clock arrival at the register and macro clock pins
foreach clock [all_clocks] {
  set latest 0.0
  set latest_pin ""
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    incr count
  }
  puts [format "report_timing: $corner insertion [get_name $clock] %.3f ns at %s (%d clock pins)" $latest $latest_pin $count]
}
report_clock_latency -digits 3

# Report the cell area against the rows
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "report_timing: cell area %.0f um2 in %.0f um2 of rows, utilization %.1f %%" \
  [expr {$cell_area / $scale}] [expr {$row_area / $scale}] [expr {100.0 * $cell_area / $row_area}]]
report_design_area
