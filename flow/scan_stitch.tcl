# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock $::env(SCAN_CORE_CLOCK)
set core_chains $::env(SCAN_CORE_CHAINS)
set ring_clock $::env(SCAN_RING_CLOCK)
set ::sync_first_stage $::env(SCAN_SYNC_FIRST_STAGE)
set row_height [expr {round($::env(SCAN_ROW_HEIGHT) * $dbu)}]

proc scan_cells {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells along rows of the given height, turning at the end of each row
proc serpentine {cells row_height} {
  set keyed {}
  foreach inst $cells {
    lassign [centre $inst] x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst name} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $q connect $net
  }
  return $net
}

# Start each chain at the end nearer its pins, and end it on no synchronizer's first stage
proc arrange_chain {chain index} {
  set block [ord::get_db_block]
  set in_pin [port_centre [$block findBTerm "scan_in\[$index\]"]]
  if {[distance [centre [lindex $chain end]] $in_pin] < [distance [centre [lindex $chain 0]] $in_pin]} {
    set chain [lreverse $chain]
  }
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [regexp $::sync_first_stage [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $chain] - 1} {
    set tail [lindex $chain $last]
    set chain [linsert [lreplace $chain $last $last] end $tail]
  }
  if {[regexp $::sync_first_stage [[lindex $chain end] getName]]} {
    utl::error FLW 21 "scan chain $index holds only synchronizer first stages"
  }
  return $chain
}

# Put a buffer beside a scan port, since the ports were buffered before the chains existed
# The buffer is marked do-not-touch: setup repair after the clock tree removes buffers that it
# finds on its paths, and in run 08 it removed the buffer of scan_in[2], which left the port
# driving a flop's scan input directly.
proc port_buffer {port from_net to_net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $to_net
  lassign [port_centre $port] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

proc stitch_chain {chain index} {
  set block [ord::get_db_block]

  # Feed the first cell from scan_in through its port buffer
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer $in_port $port_net $net "scan_in_${index}_buffer"

  # Link each cell to the one before it
  set position 0
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [output_net $inst "scan_chain${index}_$position"]
    incr position
  }

  # Lift the tie cell from scan_out and drive the port from the last cell through a buffer
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        odb::dbInst_destroy [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  $out_port connect $port_net
  port_buffer $out_port $net $port_net "scan_out_${index}_buffer"
}

# Split the core registers into columns of equal count, one chain each
set core_cells [scan_cells $core_clock]
set ring_cells [scan_cells $ring_clock]
set by_x [lsort -integer -index 0 [lmap inst $core_cells {list [lindex [centre $inst] 0] $inst}]]
set total [llength $by_x]
set chains {}
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $total / $core_chains}]
  set last [expr {($k + 1) * $total / $core_chains - 1}]
  set column [lmap item [lrange $by_x $first $last] {lindex $item 1}]
  lappend chains [arrange_chain [serpentine $column $row_height] $k]
}
lappend chains [arrange_chain [serpentine $ring_cells $row_height] $core_chains]

# Check that every scan cell is on a chain
set stitched [expr {$total + [llength $ring_cells]}]
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_total
  }
}
if {$scan_total != $stitched} {
  utl::error FLW 20 "[expr {$scan_total - $stitched}] scan cells are on neither $core_clock nor $ring_clock"
}

# Stitch the chains and write their order
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  stitch_chain $chain $index
  puts $listing "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $listing "  [$inst getName]"
  }
  puts "scan_stitch: chain $index has [llength $chain] cells, ends on [[lindex $chain end] getName]"
  incr index
}
close $listing

# Join the new buffers to the supplies
global_connect
