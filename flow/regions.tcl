# Read register regions

source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc make_group {name box dbu} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

proc check_members {name members} {
  if {$members == 0} {
    utl::error FLW 20 "region $name found no registers; were they renamed?"
  }
}

# Keep the registers that take each macro's read data beside its pins
# The macro's read data comes 6.6 to 6.9 ns after the clock at the slow corner and goes straight into
# these registers. Left free, the placer drew them and the rest of their unit towards the logic they
# feed, up to a bank's width east of their macro. The placer keeps other cells out of a region, so
# each one is a strip of three rows along the macro's pins.
proc read_register_role {name} {
  if {[regexp {^gen_bank\\?\[(\d)\\?\][./]u_tile_bank[./]rdata_q} $name -> bank]} {
    return B$bank
  }
  if {[regexp {^u_trap_ingress[./]captured_data\\?\[(\d+)\\?\]} $name -> bit]} {
    return [expr {$bit < 32 ? "T0" : "T1"}]
  }
  if {[regexp {^u_mesh_ingress[./]buffer([01])_node} $name -> buffer]} {
    return M$buffer
  }
  return ""
}

set groups [dict create]
dict for {role box} $plan_read {
  dict set groups $role [make_group read_$role $box $dbu]
}
set members [dict create]
foreach inst [$block getInsts] {
  set role [read_register_role [$inst getName]]
  if {$role eq ""} continue
  [dict get $groups $role] addInst $inst
  dict incr members $role
}
dict for {role box} $plan_read {
  set count [expr {[dict exists $members $role] ? [dict get $members $role] : 0}]
  check_members read_$role $count
  puts "regions: read_$role holds $count read registers"
}

# Land the queue's records in the core band, below the gap between B5 and B6
# The queue's output buffer and the dispatcher are held in one box in the middle of the band there, so
# that only the queue's registered read data and counts cross the upper bank row. Left free, the placer
# put both beside the queue in the north arm and drew up to 90% of a lane after them, so that about 290
# nets crossed the row and overflowed the gap.
set group [make_group record_landing $plan_landing $dbu]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_lane_dispatch[./]|u_trap_ingress[./]output)} [$inst getName]]} continue
  $group addInst $inst
  incr count
}
check_members record_landing $count
puts "regions: record_landing holds $count registers of the queue's output buffer and the dispatcher"

# Fence the configuration ring in the north arm's spare room, where the floorplan gives it one
# The ring's ports are serial, and its 174 bits to the core band are one clk_core cycle with no SRAM read
# in front. Most of them are the 160-bit active ramp, which only the drain's column-weight select reads,
# so that select and its 40 weight registers go in the fence too, and 4 column bits go up and 40 weight
# bits come down. The ring's registers, clock gates and synchronizers and the weight registers go in by
# name, and the unnamed gates of synthesis by their neighbours: a gate joins when most of the cells on its
# signal nets are the fence's. The ring's reset synchronizer stays out of the fence, because its input
# is timed at 8.7 ns from its pin, and the placer sets it at the fence's foot, 1.6 ns inside that limit.
# Clock, reset and scan pins are left out of the vote, because their nets join cells of every unit.
if {[llength $plan_ring_fence] == 4} {
  set group [make_group ring_fence $plan_ring_fence $dbu]
  set unit [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^(u_config_ring[./]|u_tile_drain[./]gather_weight_q)} $name]} {
      dict set unit $inst ring
    } elseif {[regexp {^[A-Za-z]\w*(\\?\[\d+\\?\])?[./]} $name]} {
      dict set unit $inst other
    } else {
      lappend cells $inst
    }
  }
  set skipped_pins {CLK RESET_B SCD SCE}
  for {set pass 0} {$pass < 6} {incr pass} {
    set found [dict create]
    foreach inst $cells {
      if {[dict exists $unit $inst]} continue
      set votes [dict create ring 0 other 0]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $skipped_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $unit $neighbour]} {
            dict incr votes [dict get $unit $neighbour]
          }
        }
      }
      if {[dict get $votes ring] + [dict get $votes other] > 0} {
        dict set found $inst [expr {[dict get $votes ring] > [dict get $votes other] ? "ring" : "other"}]
      }
    }
    set unit [dict merge $unit $found]
  }
  set count 0
  set area 0.0
  dict for {inst role} $unit {
    if {$role ne "ring"} continue
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  check_members ring_fence $count
  puts [format "regions: ring_fence holds %d cells of the configuration ring and the drain's weight select, %.0f um2" $count $area]
}

# Hold the drain's output stage at the foot of the southeast corridor, where a speed grade's flow settings
# give it a box (DRAIN_OUTPUT_REGION, x0 y0 x1 y1 in um; no box by default)
# The stage is the pixel register and everything that pix_tready steers in the same cycle: the FIFO's
# pointers and count, its entries and their clock gates, the product register that bypasses the FIFO,
# and the tile_sent and late_wait registers. Revision A's pixel pins stand on the east edge beside the
# corridor and revision B's at its foot, so a stage between the two reaches both, and revision B's ECO
# moves only the pins. The FIFO entries come with it, because the pixel register's next value is a
# 7-to-1 choice among them that pix_tready selects.
if {[info exists ::env(DRAIN_OUTPUT_REGION)] && [llength $::env(DRAIN_OUTPUT_REGION)] == 4} {
  set group [make_group drain_output $::env(DRAIN_OUTPUT_REGION) $dbu]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_tile_drain[./](pix_t|fifo_|product_|tile_sent|late_wait_q|gen_fifo)} [$inst getName]]} continue
    $group addInst $inst
    incr count
  }
  check_members drain_output $count
  puts "regions: drain_output holds $count registers and clock gates of the drain's output stage"
}
