# ECO 1 late-tile counter

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/global_route_hook.tcl
source $::env(ECO_PATCH)
source $::env(FLOORPLAN_DIR)/plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set max_fanout 8
set fill_masters $::env(FILL_CELLS)
file mkdir $results $reports

# Record the cells of the start
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_clock_cells [dict create]
foreach inst [$block getInsts] {
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      set clock_pins 1
    }
  }
  if {$clock_pins} {
    dict set start_clock_cells [$inst getName] [$inst getLocation]
  }
}

# Name of an instance or net in the database, where brackets of a name that is not a port are escaped
proc db_name {name} {
  if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Find every copy of a signal that buffers make from its root
proc net_family {net} {
  set root $net
  while {1} {
    set driver [driver_of $root]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} break
    set root [$input getNet]
  }
  set family {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend family $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
  return $family
}

# Place of a net: the centre of its driver, or of its port
proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Choose the copy of a signal with room for one more load nearest to a place
# A copy that also drives an output port is taken last, because in revision B the pixel outputs' buffers
# drive long wires to the south edge.
proc nearest_with_room {nets place} {
  set best ""
  set best_distance ""
  foreach net $nets {
    set full [expr {[load_count $net] >= $::max_fanout}]
    set port [expr {[llength [$net getBTerms]] > 0}]
    set gap [expr {[distance [net_place $net] $place] + ($full ? 1e12 : 0) + ($port ? 1e13 : 0)}]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

# Resolve a reference of the patch to the nets that carry it
proc reference_nets {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference net]} {
    set net [$block findNet [db_name [dict get $reference net]]]
    if {$net eq "NULL"} {
      utl::error FLW 60 "the patch names the net [dict get $reference net], which the ECO has not made"
    }
    return [list $net]
  }
  if {[dict exists $reference register]} {
    set inst [$block findInst [db_name [dict get $reference register]]]
    return [list [[$inst findITerm [dict get $reference pin]] getNet]]
  }
  set nets {}
  foreach candidate [dict get $reference existing] {
    if {[dict exists $candidate port]} {
      set bterm [$block findBTerm [dict get $candidate port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
      continue
    }
    set inst [$block findInst [db_name [dict get $candidate driver]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [dict get $candidate pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 61 "no net of the layout carries $reference"
  }
  set family {}
  foreach net $nets {
    foreach member [net_family $net] {
      if {[lsearch -exact $family $member] < 0} {
        lappend family $member
      }
    }
  }
  return $family
}

# Open the incremental global route before any edit
global_route -start_incremental

# Make the added registers as scan flops, with their output nets
set scan_twins [dict create sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set new_insts {}
set new_nets {}
set touched_nets {}
foreach register $eco_registers {
  if {![dict get $register added]} continue
  set name [db_name [dict get $register name]]
  set master [$db findMaster [dict get $scan_twins [dict get $register master]]]
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin reference} [dict get $register pins] {
    if {$pin in {Q Q_N}} {
      set net [odb::dbNet_create $block [db_name [dict get $reference net]]]
      [$inst findITerm $pin] connect $net
      lappend new_nets $net
    }
  }
}

# Make the gates of the cones, with their output nets
foreach cell $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  lappend new_insts $inst
  foreach {pin reference} [dict get $cell pins] {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set net [odb::dbNet_create $block [db_name [dict get $reference net]]]
      [$inst findITerm $pin] connect $net
      lappend new_nets $net
    }
  }
}
puts "eco1: [llength $eco_registers] registers in the patch, [llength $eco_cells] gates in their cones"

# Estimate a place for each new cell from the registers that it reads and the registers that it feeds
# Every new cell starts at the mean of its fixed neighbours and is then moved to the mean of all its
# neighbours, new ones included, so that chains of new cells spread between their ends.
set anchors [dict create]
set links [dict create]
proc add_anchor {name place} {
  dict lappend ::anchors $name $place
}
proc add_link {a b} {
  dict lappend ::links $a $b
  dict lappend ::links $b $a
}
set fixed_sources {}
foreach item [concat $eco_registers $eco_cells] {
  set name [db_name [dict get $item name]]
  if {[dict exists $item added] && ![dict get $item added]} {
    set inst [$block findInst $name]
    foreach {pin reference} [dict get $item pins] {
      if {[dict exists $reference net]} {
        set driver [driver_of [$block findNet [db_name [dict get $reference net]]]]
        add_anchor [[$driver getInst] getName] [centre $inst]
      }
    }
    continue
  }
  foreach {pin reference} [dict get $item pins] {
    if {[dict exists $reference existing]} {
      foreach candidate [dict get $reference existing] {
        if {![dict exists $candidate driver]} continue
        set inst [$block findInst [db_name [dict get $candidate driver]]]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
          add_anchor $name [centre $inst]
          break
        }
      }
    } elseif {[dict exists $reference register]} {
      add_link $name [db_name [dict get $reference register]]
    } elseif {[dict exists $reference net] && $pin ni {Q Q_N X Y}} {
      set driver [driver_of [$block findNet [db_name [dict get $reference net]]]]
      add_link $name [[$driver getInst] getName]
    }
  }
}
set die [$block getDieArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set places [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $anchors $name]} {
    set xs [lmap place [dict get $anchors $name] {lindex $place 0}]
    set ys [lmap place [dict get $anchors $name] {lindex $place 1}]
    dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  } else {
    dict set places $name $middle
  }
}
proc relax {movable} {
  for {set round 0} {$round < 200} {incr round} {
    foreach inst $movable {
      set name [$inst getName]
      set points [expr {[dict exists $::anchors $name] ? [dict get $::anchors $name] : {}}]
      if {[dict exists $::links $name]} {
        foreach neighbour [dict get $::links $name] {
          lappend points [dict get $::places $neighbour]
        }
      }
      if {[llength $points] == 0} continue
      set xs [lmap place $points {lindex $place 0}]
      set ys [lmap place $points {lindex $place 1}]
      dict set ::places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
relax $new_insts

# Keep the new ring registers inside the ring's fence, which the floorplan check holds them to
proc fence_place {name} {
  if {![regexp {^u_config_ring[./]} $name]} return
  lassign [dict get $::places $name] x y
  lassign [lmap value $::plan_ring_fence {expr {round($value * $::dbu)}}] x0 y0 x1 y1
  set inset [expr {5 * $::dbu}]
  dict set ::places $name [list [expr {min(max($x, $x0 + $inset), $x1 - $inset)}] [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]]
}
foreach inst $new_insts {
  if {[$inst findITerm CLK] ne "NULL"} {
    fence_place [$inst getName]
  }
}

# Find the leaves of a clock source's tree, with the centre of each leaf's sinks
# A leaf that also clocks a gate or a macro is left out, because a new sink on it would delay a whole gated
# group or an SRAM behind it.
proc clock_leaves {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set sinks {}
    set clocks_more 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq $current} {
        lappend sinks [centre $inst]
      } else {
        set clocks_more 1
      }
    }
    if {[llength $sinks] && !$clocks_more} {
      set xs [lmap place $sinks {lindex $place 0}]
      set ys [lmap place $sinks {lindex $place 1}]
      lappend leaves [list $current [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
  }
  return $leaves
}

# Join each added register to the nearest leaf of its clock with room for one more sink, and put it among
# that leaf's sinks
set leaf_report {}
foreach register $eco_registers {
  if {![dict get $register added]} continue
  set name [db_name [dict get $register name]]
  set inst [$block findInst $name]
  set clock [dict get $register clock]
  if {[dict exists $clock gate]} {
    set gate [$block findInst [db_name [dict get $clock gate]]]
    set source [[$gate findITerm GCLK] getNet]
  } else {
    set source [[$block findBTerm [dict get $clock port]] getNet]
  }
  set best ""
  foreach leaf [clock_leaves $source] {
    lassign $leaf net place
    if {[load_count $net] >= $max_fanout} continue
    set gap [distance $place [dict get $places $name]]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 62 "no leaf of [$source getName] has room for $name"
  }
  lassign $best leaf_net leaf_place
  [$inst findITerm CLK] connect $leaf_net
  lappend touched_nets [$leaf_net getName]
  dict set places $name $leaf_place
  fence_place $name
  lappend leaf_report [list $name [$leaf_net getName] [load_count $leaf_net]]
  puts "eco1: $name joins clock leaf [$leaf_net getName], now [load_count $leaf_net] sinks"
}

# Place the new gates again between their flops, which now sit at their leaves
set flop_names [lmap inst $new_insts {
  if {[$inst findITerm CLK] eq "NULL"} continue
  $inst getName
}]
foreach name $flop_names {
  dict set anchors $name [list [dict get $places $name]]
  dict unset links $name
}
relax [lmap inst $new_insts {
  if {[$inst findITerm CLK] ne "NULL"} continue
  set inst
}]

# Connect the inputs of the new cells
foreach item [concat $eco_registers $eco_cells] {
  set name [db_name [dict get $item name]]
  set inst [$block findInst $name]
  set added [expr {![dict exists $item added] || [dict get $item added]}]
  if {!$added} continue
  foreach {pin reference} [dict get $item pins] {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    set net [nearest_with_room [reference_nets $reference] [dict get $places $name]]
    $iterm connect $net
    if {[lsearch -exact $new_nets $net] < 0} {
      lappend touched_nets [$net getName]
    }
  }
}

# Connect the changed inputs of existing registers and keep their old nets for the sweep
set old_nets {}
foreach register $eco_registers {
  if {[dict get $register added]} continue
  set inst [$block findInst [db_name [dict get $register name]]]
  foreach {pin reference} [dict get $register pins] {
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex [reference_nets $reference] 0]
  }
}
puts "eco1: [llength $old_nets] register inputs of the start moved to their new cones"

# Read the chains of the start
set chains {}
set chain_ports {}
set channel [open $::env(ECO_CHAINS_IN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index input output length]} {
    lappend chains {}
    lappend chain_ports [list $input $output]
  } elseif {[string trim $line] ne ""} {
    set members [lindex $chains end]
    lappend members [string trim $line]
    lset chains end $members
  }
}
close $channel
set core_chains $::env(SCAN_CORE_CHAINS)
set added_names [lmap name $eco_added_registers {db_name $name}]

# Insert each added register into a chain of its own clock, just before the nearest flop of that chain
# Each flop goes to one of the chains that have taken the fewest so far, so that the clk_core chains stay
# within one flop of each other in length.
set chain_report {}
set chain_added [lrepeat [llength $chains] 0]
foreach register $eco_registers {
  if {![dict get $register added]} continue
  set name [db_name [dict get $register name]]
  set inst [$block findInst $name]
  set ring [expr {[dict get $register clock port] eq $::env(SCAN_RING_CLOCK)}]
  set fewest ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {($index >= $core_chains) != $ring} continue
    if {$fewest eq "" || [lindex $chain_added $index] < $fewest} {
      set fewest [lindex $chain_added $index]
    }
  }
  set best ""
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {($index >= $core_chains) != $ring || [lindex $chain_added $index] > $fewest} continue
    set position 0
    foreach member [lindex $chains $index] {
      set flop [$block findInst $member]
      set gap [distance [centre $flop] [dict get $places $name]]
      if {[lsearch -exact $added_names $member] < 0 && ($best eq "" || $gap < $best_gap)} {
        set best [list $index $position $flop]
        set best_gap $gap
      }
      incr position
    }
  }
  lassign $best index position follower
  set scan_in [[$follower findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$follower findITerm SCE] getNet]
  [$follower findITerm SCD] disconnect
  [$follower findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend touched_nets [$scan_in getName] [[[$follower findITerm SCE] getNet] getName]
  lset chains $index [linsert [lindex $chains $index] $position $name]
  lset chain_added $index [expr {[lindex $chain_added $index] + 1}]
  lappend chain_report [list $name $index [$follower getName]]
  puts "eco1: $name joins chain $index before [$follower getName]"
}

# Sweep the gates that no longer drive anything
set swept 0
set frontier $old_nets
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[load_count $net] > 0} {
    lappend touched_nets [$net getName]
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend frontier $input
      }
    }
    puts "eco1: sweeps [$inst getName] ([[$inst getMaster] getName]), which drove only the old cones"
    odb::dbInst_destroy $inst
    incr swept
  }
  odb::dbNet_destroy $net
}
set touched_nets [lmap name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set net
}]

# Place the new cells where their estimate puts them
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

# Repair slew, capacitance, fanout and hold on the new and touched nets only
# Every other net and cell is held by dont_touch, so that the repair adds buffers only where the ECO
# connects, and released before routing because the router leaves dont_touch nets alone.
set free_nets [concat $new_nets $touched_nets]
foreach net [$block getNets] {
  if {[lsearch -exact $free_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Legalize the new and repair cells around the locked start cells
set moved_cells [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} continue
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
  set inst
}]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved_cells $inst] >= 0 || [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Hold the new ring registers, and every new cell that the repair put in the fence, inside it while they
# are legalized, because the region keeps cells that are not its members out.
set fence [odb::dbRegion_create $block eco1_ring_fence]
lassign [lmap value $plan_ring_fence {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBox_create $fence $x0 $y0 $x1 $y1
set fence_group [odb::dbGroup_create $fence eco1_ring_fence]
foreach inst $moved_cells {
  lassign [centre $inst] x
  lassign [centre $inst] - y
  if {[regexp {^u_config_ring[./]} [$inst getName]] || ($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} {
    $fence_group addInst $inst
  }
}
remove_fillers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$fence_group getInsts] {
  $fence_group removeInst $inst
}
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence
filler_placement $fill_masters
check_placement -verbose

# Route again every net of a new, repaired or touched cell
set rerouted 0
set reroute {}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend reroute $net
    }
  }
}
foreach net [concat $reroute $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco1: $rerouted nets unrouted for the router"

# Close the incremental global route and route in detail
global_route -end_incremental -congestion_report_file $reports/congestion_eco1.rpt
detailed_route -output_drc $reports/5_route_drc_eco1.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

# Count the cells added, resized, moved and removed, by kind
set counts [dict create]
set placed 0
set listing [open $reports/eco1_cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller] || [lsearch -exact $fill_masters $master] >= 0} continue
  incr placed
  set name [$inst getName]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    set kind flops
  } elseif {[string match eco1_* $name]} {
    set kind logic
  } elseif {[string match *hold* $name] || [string match sg13g2_dlygate* $master]} {
    set kind hold_buffers
  } else {
    set kind repair_buffers
  }
  if {![dict exists $start_cells $name]} {
    dict incr counts "added $kind"
    puts $listing "added $kind $name $master"
  } elseif {[dict get $start_masters $name] ne $master} {
    dict incr counts "resized $kind"
    puts $listing "resized $kind $name $master"
  } elseif {[dict get $start_cells $name] ne [$inst getLocation]} {
    dict incr counts "moved $kind"
    puts $listing "moved $kind $name $master"
  }
}
close $listing
set added 0
set moved 0
dict for {key count} $counts {
  puts "eco1: cells $key $count"
  if {[string match added* $key]} {
    incr added $count
  } elseif {[string match moved* $key]} {
    incr moved $count
  }
}
puts "eco1: cells removed $swept"
puts [format "eco1: %d cells added, %d moved, of %d placed cells (%.3f %%)" $added $moved $placed \
  [expr {100.0 * ($added + $moved) / $placed}]]

# Check that no clock cell was added, removed or moved
set clock_changes 0
dict for {name place} $start_clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $place} {
    incr clock_changes
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]
        && ![dict exists $start_clock_cells [$inst getName]]} {
      incr clock_changes
    }
  }
}
puts "eco1: $clock_changes clock cells added, removed or moved"

# Write the chains
set listing [open $reports/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chain_ports $index] input output
  puts $listing "chain $index $input $output [llength [lindex $chains $index]]"
  foreach member [lindex $chains $index] {
    puts $listing "  $member"
  }
}
close $listing
puts "eco1: wrote $reports/scan_chains.txt"

# Write the database, DEF, netlist and constraints
write_db $results/5_eco1.odb
puts "eco1: wrote $results/5_eco1.odb"
