# Placement report

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup at the slow corner
puts "report_place: slow corner, placement parasitics"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3

# Count the cells by kind
set block [ord::get_db_block]
set counts [dict create logic 0 buffers 0 ties 0 flops 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[regexp {_(buf|dlygate)} $name]} {
    dict incr counts buffers
  } elseif {[regexp {tie(hi|lo)} $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[regexp {_s?df} $name]} {
      dict incr counts flops
    }
  }
}
puts "report_place: cells $counts"

# Compare the cell area with the rows
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "report_place: cell area %.0f um2 in %.0f um2 of rows, utilization %.1f %%" \
  [expr {$cell_area / $scale}] [expr {$row_area / $scale}] [expr {100.0 * $cell_area / $row_area}]]

# Check the scan enable tree
set enable_net [[$block findBTerm scan_en] getNet]
puts "report_place: scan_en drives [llength [$enable_net getITerms]] pins directly"

source flow/channel_density.tcl
