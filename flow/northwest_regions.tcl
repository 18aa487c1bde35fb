# Regions of the northwest derivative

source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill a region with the registers that a command names and the unnamed gates of synthesis that their
# neighbours vote in: a gate joins when most of the cells on its signal nets are the region's. Cells already
# in a region vote against it. Clock, reset and scan pins are left out of the vote, because their nets join
# cells of every unit.
proc vote_region {name box member_command min_registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set unit [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set inst_name [$inst getName]
    if {[$inst getGroup] ne "NULL"} {
      dict set unit $inst other
    } elseif {[{*}$member_command $inst_name]} {
      dict set unit $inst member
    } elseif {[regexp {^[A-Za-z]\w*(\\?\[\d+\\?\])?[./]} $inst_name]} {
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
      set votes [dict create member 0 other 0]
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
      if {[dict get $votes member] + [dict get $votes other] > 0} {
        dict set found $inst [expr {[dict get $votes member] > [dict get $votes other] ? "member" : "other"}]
      }
    }
    set unit [dict merge $unit $found]
  }

  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  set registers 0
  set area 0.0
  dict for {inst role} $unit {
    if {$role ne "member"} continue
    $group addInst $inst
    incr count
    if {[$inst findITerm CLK] ne "NULL"} {
      incr registers
    }
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {$registers < $min_registers} {
    utl::error FLW 21 "region $name found $registers registers; were they renamed?"
  }
  set box_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  puts [format "northwest_regions: %s holds %d cells, %d of them registers, %.0f um2, %.0f%% of its box" \
    $name $count $registers $area [expr {100.0 * $area / $box_area}]]
}

# Name the mesh rows' entry stage: the buffer select, node_previous and the head of each row's sums, bits
# 578 to 611 of the 18 x 34 shift register
proc mesh_entry_register {name} {
  if {[regexp {^u_mesh_ingress[./](node_previous|read_buffer)} $name]} {
    return 1
  }
  if {[regexp {^u_mesh_ingress[./]gen_row\\?\[\d\\?\][./]sums\\?\[(\d+)\\?\]} $name -> bit]} {
    return [expr {$bit >= 578}]
  }
  return 0
}

# Keep the mesh rows' entry stage in the ingress pocket, above the mesh gap
# The mesh buffers' read registers stand at their macros' pins in the arm's channel, up to 1.4 mm from the
# gap's foot, and their data goes through the buffer select and the pair adder into the head of all three
# row sums in the same cycle. Held here, the select, node_previous, the adder and the three heads are 0.7 to
# 1.0 mm from the farthest read register, and only the registered sums cross the gap.
vote_region mesh_entry $plan_mesh_entry mesh_entry_register 100
