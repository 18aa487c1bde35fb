# Cell density in the bank channel

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(DB_IN)
}
source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $plan_channel {expr {round($value * $dbu)}}] x0 y0 x1 y1

# Sum the row area and the cell area inside the channel
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$width > 0 && $height > 0} {
    set row_area [expr {$row_area + double($width) * $height}]
  }
}

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cell_count
  }
}

set scale [expr {double($dbu) * $dbu}]
puts [format "channel_density: %d cells, %.0f um2 in %.0f um2 of rows, density %.1f %%" \
  $cell_count [expr {$cell_area / $scale}] [expr {$row_area / $scale}] [expr {100.0 * $cell_area / $row_area}]]
