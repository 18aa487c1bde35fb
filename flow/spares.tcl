# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set cluster_width [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]

# Units, the clock of their cluster, the registers that place it, and its mix
# A cluster stands at the register of the unit nearest the median of the unit's listed registers, so
# that it lies in the placeable area among them and never on a macro or in a channel between two.
# The mesh ingress has two: its buffer selection beside the mesh SRAMs, where the short-mesh change
# lands, and its row registers in the core band.
set units {
  queue_dispatch clk_core {^(u_lane_dispatch|u_trap_ingress[./](output|counts|count_|queue_used|tile_records|issued|captured$|trap_tready|head_valid))} SPARE_MIX
  mesh_control clk_core {^u_mesh_ingress[./](write_buffer|read_buffer|buffer_full|node_index)} SPARE_MIX_MESH
  mesh_rows clk_core {^u_mesh_ingress[./](node_top|node_bottom|node_previous|node_valid|node_first|node_last|issued_|reads_left|read_address)} SPARE_MIX
  lane0 clk_core {^gen_lane\\?\[0\\?\][./]} SPARE_MIX
  lane1 clk_core {^gen_lane\\?\[1\\?\][./]} SPARE_MIX
  lane2 clk_core {^gen_lane\\?\[2\\?\][./]} SPARE_MIX
  lane3 clk_core {^gen_lane\\?\[3\\?\][./]} SPARE_MIX
  crossbar clk_core {^u_bank_crossbar[./](priority_mask_q|entry_pending_q|read_pointer_q|write_pointer_q|lane_stall|fill_valid|crossbar_busy)} SPARE_MIX
  banks_lower clk_core {^gen_bank\\?\[[0-3]\\?\][./]u_tile_bank[./](merge_|last_write_|forward_|fetch_|use_read|bank_busy|drain_data_valid)} SPARE_MIX
  banks_upper clk_core {^gen_bank\\?\[[4-7]\\?\][./]u_tile_bank[./](merge_|last_write_|forward_|fetch_|use_read|bank_busy|drain_data_valid)} SPARE_MIX
  drain clk_core {^u_tile_drain[./](access_|address_|drain_|fetched_|hold_|outstanding|tile_active|tile_start|tile_buf|word_q)} SPARE_MIX
  drain_output clk_core {^u_tile_drain[./](fifo_count|fifo_read|fifo_write|late_wait|tile_sent|pix_tvalid|pix_tlast|product_valid|product_last|gather_valid|gather_last)} SPARE_MIX
  ring clk_ring {^u_config_ring[./]} SPARE_MIX
}

proc most_common {nets} {
  set counts [dict create]
  foreach net $nets {
    dict incr counts $net
  }
  set best ""
  set best_count 0
  dict for {net count} $counts {
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
  }
  return $best
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Collect the scan flops of the design once
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm RESET_B] ne "NULL"} {
    lappend flops $inst
  }
}

set report [open $::env(REPORTS_DIR)/spares.txt w]
set total 0
set total_ties 0
set total_area 0.0

foreach {unit clock pattern mix_name} $units {

  # Find the unit's registers and their median
  set members [lmap inst $flops {
    if {![regexp $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $members] == 0} {
    utl::error FLW 30 "spare cluster $unit found no registers; were they renamed?"
  }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [median $xs]
  set centre_y [median $ys]

  # Anchor the cluster at the member nearest the median
  set anchor ""
  set nearest ""
  foreach inst $members {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set anchor $inst
    }
  }
  lassign [$anchor getLocation] anchor_x anchor_y
  set group [$anchor getGroup]

  # Take the reset and scan enable of the unit's registers on the cluster's clock, and the clock's root
  # The ring's unit also holds clk_core registers on the core's reset, which a clk_ring spare must not
  # take.
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [sta::sta_to_db_inst $cell] 1
  }
  set domain [lmap inst $members {
    if {![dict exists $clocked $inst]} continue
    set inst
  }]
  if {[llength $domain] == 0} {
    utl::error FLW 32 "spare cluster $unit found no registers on $clock"
  }
  set reset_net [most_common [lmap inst $domain {[$inst findITerm RESET_B] getNet}]]
  set enable_net [most_common [lmap inst $domain {[$inst findITerm SCE] getNet}]]
  set clock_net [[$block findBTerm $clock] getNet]

  # Create the cluster's cells, row by row around the anchor
  set x_offset 0
  set row 0
  set cells {}
  set inputs {}
  set contents {}
  set count 0
  foreach {master_name number} $::env($mix_name) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 31 "spare cell $master_name is not in the library"
    }
    set function [regsub {^sg13g2_(.*?)(_\d+)?$} $master_name {\1}]
    lappend contents "$number $function"
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${unit}_${function}_$index"]
      lappend cells $inst
      incr count
      set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        switch $pin {
          CLK {$iterm connect $clock_net}
          RESET_B {$iterm connect $reset_net}
          SCE {$iterm connect $enable_net}
          SCD {}
          default {lappend inputs $iterm}
        }
      }
    }
  }

  # Tie the data inputs low, a tie cell for each fanout's worth
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "spare_${unit}_tie_$ties"]
    set net [odb::dbNet_create $block "spare_${unit}_low_$ties"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
    incr ties
    set total_area [expr {$total_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
  }

  # Lay the cells out in a block centred on the anchor, for detailed placement to legalize
  set cells_width 0
  foreach inst $cells {
    incr cells_width [[$inst getMaster] getWidth]
  }
  set rows [expr {int(ceil($cells_width / double($cluster_width)))}]
  set x0 [expr {$anchor_x - $cluster_width / 2}]
  set y0 [expr {$anchor_y - ($rows / 2) * $row_height}]
  set core [$block getCoreArea]
  set x0 [expr {min(max($x0, [$core xMin]), [$core xMax] - $cluster_width)}]
  set y0 [expr {min(max($y0, [$core yMin]), [$core yMax] - $rows * $row_height)}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x_offset + $width > $cluster_width} {
      set x_offset 0
      incr row
    }
    $inst setLocation [expr {$x0 + $x_offset}] [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set x_offset [expr {$x_offset + $width}]
  }

  # Hold the gates and ties against repair; the flops stay free until the clock tree is built
  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }

  set place [format "%.1f %.1f" [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}]]
  set region [expr {$group eq "NULL" ? "none" : [$group getName]}]
  puts "spares: $unit at $place um beside [$anchor getName] ([llength $members] registers, region $region),\
$count cells and $ties ties"
  puts $report "cluster $unit $clock $place $region reset [$reset_net getName] cells $count ties $ties"
  puts $report "  [join $contents {, }]"
  incr total $count
  incr total_ties $ties
}
close $report

# Join the new cells to the supplies
global_connect
puts [format "spares: %d spare cells and %d ties in %d clusters, %.0f um2" $total $total_ties \
  [expr {[llength $units] / 4}] $total_area]
