# Layout picture and congestion map

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the placed layout without the supply wires
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)/layout.png
puts "picture: wrote $::env(PICTURE_OUT)/layout.png"

# Map wire demand (RUDY) and write its grid
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $::env(PICTURE_OUT)/rudy.png
gui::dump_heatmap RUDY $::env(PICTURE_OUT)/rudy.csv
puts "picture: wrote $::env(PICTURE_OUT)/rudy.png and rudy.csv"

# Sum up the map over the standard-cell area, leaving out macros and obstructions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set channel [open $::env(PICTURE_OUT)/rudy.csv]
gets $channel
set bins 0
set over 0
set worst 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2.0 * $dbu}]
  set y [expr {($y0 + $y1) / 2.0 * $dbu}]
  set inside 0
  foreach box $covered {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      set inside 1
      break
    }
  }
  if {$inside} {
    continue
  }
  incr bins
  if {$value > 100.0} {
    incr over
  }
  set worst [expr {max($worst, $value)}]
}
close $channel
puts [format "picture: RUDY over the cell area: worst bin %.0f %%, %d of %d bins over 100 %%" $worst $over $bins]
