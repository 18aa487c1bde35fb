# Checks after global placement

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(FLOORPLAN_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "check_place: FAIL $text"
}

proc to_dbu {box} {
  return [lmap value $box {expr {round($value * $::dbu)}}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# Read the constraints again, noting every query that finds nothing
puts "check_place: reading $::env(CHECK_SDC)"
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers}
foreach query $queries {
  rename $query ::unwrapped_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::unwrapped_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename ::unwrapped_$query $query
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# Count unconstrained endpoints
set report $::env(CHECK_REPORT_DIR)/check_setup.rpt
check_setup -unconstrained_endpoints -verbose > $report
set text [read [set channel [open $report]]]
close $channel
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
  fail "$count unconstrained endpoints (see $report)"
}

# Hold every macro to the plan: placed, inside the die, on the grid, apart, clear of notch and corridor
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [to_dbu $plan_die]
set notch [to_dbu $plan_notch]
set corridor [to_dbu $plan_corridor]
set halo [expr {round($plan_halo * $dbu)}]
set macro_boxes {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {![inside $outline $die] || [overlaps $outline $notch]} {
    fail "macro $name lies outside the die"
  }
  if {[overlaps $halo_box $corridor]} {
    fail "macro $name or its halo enters the southeast corridor"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[overlaps $outline $other_box]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name $outline

  # Compare with its spot in the plan
  set spots [dict filter $plan_macros script {role spot} {regexp [lindex $spot 0] $name}]
  if {[dict size $spots] != 1} {
    fail "macro $name has no single role in the plan"
    continue
  }
  lassign [lindex [dict values $spots] 0] pattern plan_x plan_y orient
  if {[list $x $y] ne [to_dbu [list $plan_x $plan_y]] || [$inst getOrient] ne $orient} {
    fail "macro $name is at ($x $y) [$inst getOrient], planned ([to_dbu [list $plan_x $plan_y]]) $orient"
  }
}
if {$macro_count != [dict size $plan_macros]} {
  fail "found $macro_count macros, planned [dict size $plan_macros]"
}

# Count supply pins that no supply net reaches
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check_place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not on a supply net"
}

# Check that each supply net is one connected grid
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply net $net_name is missing"
  } elseif {[catch {check_power_grid -net $net_name -floorplanning \
      -error_file $::env(CHECK_REPORT_DIR)/grid_$net_name.rpt} message]} {
    fail "supply net $net_name: $message"
  }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: constraints, macros and supplies pass"
