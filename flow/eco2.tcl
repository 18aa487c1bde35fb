# ECO 2 short-mesh change on spare cells

# Both corners, so that hold at the changed registers is timed at the fast one
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set max_fanout 8
file mkdir $results $reports

# Record the cells of the base
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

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

proc mean {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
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

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_.*_low_\d+$} [$net getName]]}]
}

# The boxes of a pin on Metal1, placed as its cell is
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] ox oy
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {utl::error FLW 89 "eco2: [$inst getName] has orientation $orient"}
      }
      lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    }
  }
  return $boxes
}

# Say whether a point lies on a pin's Metal1
proc on_pin {x y iterm} {
  foreach box [pin_boxes $iterm] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Count the vias from Metal1 of a net's wiring that stand on a pin
proc pin_via_count {net iterm} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set count 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] || [[[$shape getTechVia] getBottomLayer] getName] ne "Metal1"} continue
    set origin [[$shape getTechVia] getBBox]
    set x [expr {[$shape xMin] - [$origin xMin]}]
    set y [expr {[$shape yMin] - [$origin yMin]}]
    if {[on_pin $x $y $iterm]} {
      incr count
    }
  }
  return $count
}

# Say whether a net has wires or vias on a held layer, which routing it again would change
proc on_held_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $::env(ECO_HELD_LAYERS)} {
      return 1
    }
  }
  return 0
}

# Say whether a spare has an input whose tie via stands off the Metal2 tracks
# The router keeps a via that it is given on a pin where the via stands on a track, and may move one
# that stands off them onto a track, which changes Metal1; such spares are taken last, and so are
# spare gates whose output has no stub in the base, which only a new via from Metal1 can reach, and
# the spares on which an earlier attempt saw the router move a via (ECO_AVOID).
set metal2_tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridX]]
proc off_track_pins {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![is_tie_net $net] || [$net getWire] eq "NULL"} continue
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {![$shape isVia] || [[[$shape getTechVia] getBottomLayer] getName] ne "Metal1"} continue
      set origin [[$shape getTechVia] getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      if {[on_pin $x $y $iterm] && [lsearch -sorted -integer $::metal2_tracks $x] < 0} {
        return 1
      }
    }
  }
  return 0
}

# Say whether a net has a via from Metal1 off the Metal2 tracks, which the router may move onto one
# when it moves the net
proc off_track_vias {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] || [[[$shape getTechVia] getBottomLayer] getName] ne "Metal1"} continue
    set origin [[$shape getTechVia] getBBox]
    if {[lsearch -sorted -integer $::metal2_tracks [expr {[$shape xMin] - [$origin xMin]}]] < 0} {
      return 1
    }
  }
  return 0
}

# Find the free spares by their names and ties
# A gate is free while its output drives nothing and every input sits on a tie net, and a flop while
# its data input does.
set free [dict create]
set off_track [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_.+_(sdfrbpq|nand2|nor2|inv|buf|mux2|xor2|a21oi|dlygate4sd3)_\d+$} [$inst getName]]} {
    continue
  }
  incr spare_count
  set master [[$inst getMaster] getName]
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$master ne "sg13g2_sdfrbpq_1" && $net ne "NULL" && [load_count $net] > 0} {
        set is_free 0
      }
    } elseif {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE} && ![is_tie_net $net]} {
      set is_free 0
    } elseif {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE} && [pin_via_count $net $iterm] > 1} {
      # The tie's wiring passes through this pin, entering by one via and leaving by another; the
      # change would have to drop one of them, a via from Metal1
      puts "eco2: passes over [$inst getName], whose tie passes through its pin $pin"
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $master $inst
    if {[off_track_pins $inst]} {
      dict set off_track $inst 1
    }
    if {[info exists ::env(ECO_AVOID)] && [$inst getName] in $::env(ECO_AVOID)} {
      dict set off_track $inst 1
    }
    if {$master ne "sg13g2_sdfrbpq_1"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL")} {
          dict set off_track $inst 1
        }
      }
    }
  }
}
puts "eco2: $spare_count spare cells, of which [tcl::mathop::+ {*}[lmap {master insts} $free {llength $insts}]] free,\
[dict size $off_track] of them with an input via off the Metal2 tracks or an output without a stub"

# Take the nearest free spare of a type to a place, one taken last as if 100 um further
set off_track_penalty [expr {100 * [$block getDbUnitsPerMicron]}]
proc take_spare {master place} {
  if {![dict exists $::free $master]} {
    return NULL
  }
  set best NULL
  foreach inst [dict get $::free $master] {
    set gap [expr {[distance [centre $inst] $place] + ([dict exists $::off_track $inst] ? $::off_track_penalty : 0)}]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best ne "NULL"} {
    set rest [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    dict set ::free $master $rest
  }
  return $best
}

# Resolve an input of the cones to the nets of the base that carry it
proc input_nets {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference register]} {
    return [list [[[dict get $::mapped_registers [dict get $reference register]] findITerm Q] getNet]]
  }
  set nets {}
  foreach candidate [dict get $reference existing] {
    set net [$block findNet [db_name [dict get $candidate net]]]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 80 "eco2: no net of the base carries $reference"
  }
  return $nets
}

# Choose the copy of a signal nearest a place with room for one more load
# A copy with wiring on the held layers is charged 500 um, because routing it again can change those
# layers. A larger charge sent mesh_release 2,000 um from its own flop, past the slew and load limits.
set held_penalty [expr {500 * [[ord::get_db_block] getDbUnitsPerMicron]}]
proc nearest_with_room {nets place} {
  set best ""
  foreach net $nets {
    set full [expr {[load_count $net] >= $::max_fanout}]
    set held [on_held_layers $net]
    set off [off_track_vias $net]
    set gap [expr {[distance [net_place $net] $place] + ($full ? 1e12 : 0) + ($held ? $::held_penalty : 0) \
      + ($off ? $::off_track_penalty : 0)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# Map the added registers onto spare flops beside the registers that the cones change
# A spare flop serves only where its clock comes from a leaf of the tree, its reset carries the
# register's reset and it sits in a scan chain; otherwise it is listed and passed over.
set sink_places {}
foreach sink $eco2_sinks {
  if {![dict get $sink added]} {
    lappend sink_places [centre [$block findInst [db_name [dict get $sink register]]]]
  }
}
set sink_centre [mean $sink_places]
set mapped_registers [dict create]
set used {}
set touched_nets {}
set passed_over {}
foreach register $eco2_registers {
  if {![dict get $register added]} continue
  set reset_nets [input_nets [dict get $register pins RESET_B]]
  while {1} {
    set spare [take_spare sg13g2_sdfrbpq_1 $sink_centre]
    if {$spare eq "NULL"} {
      utl::error FLW 81 "eco2: no free spare flop for [dict get $register name]"
    }
    set clock_driver [driver_of [[$spare findITerm CLK] getNet]]
    set scan_in [[$spare findITerm SCD] getNet]
    set reset [[$spare findITerm RESET_B] getNet]
    set problems {}
    if {$clock_driver eq "NULL" || ![string match clkbuf* [[$clock_driver getInst] getName]]} {
      lappend problems "clock not from a tree leaf"
    }
    if {$scan_in eq "NULL" || [driver_of $scan_in] eq "NULL"} {
      lappend problems "not in a scan chain"
    }
    if {[lsearch -exact $reset_nets $reset] < 0} {
      lappend problems "reset [$reset getName] is not the register's"
    }
    if {[llength $problems] == 0} break
    lappend passed_over [list [$spare getName] [join $problems ", "]]
    puts "eco2: passes over [$spare getName]: [join $problems {, }]"
  }
  dict set mapped_registers [dict get $register name] $spare
  lappend used [list [$spare getName] sg13g2_sdfrbpq_1 [dict get $register name]]
  puts "eco2: [dict get $register name] on [$spare getName], clock leaf [[[$spare findITerm CLK] getNet] getName]"
}

# Find the loads of each new net: gates of the cones and the registers' data inputs
set net_loads [dict create]
foreach gate $eco2_gates {
  foreach {pin value} [dict get $gate pins] {
    if {[dict exists $value new] && [dict get $gate spare_pins $pin] ni {X Y}} {
      dict lappend net_loads [dict get $value new] [dict get $gate name]
    }
  }
}
set sink_of [dict create]
foreach sink $eco2_sinks {
  dict lappend sink_of [dict get $sink net] $sink
}

# Place each gate on the nearest free spare to its mapped loads, from the registers back
set mapped [dict create]
set gate_by_name [dict create]
foreach gate $eco2_gates {
  dict set gate_by_name [dict get $gate name] $gate
}
set left [dict keys $gate_by_name]
while {[llength $left]} {
  set progress 0
  foreach name $left {
    set gate [dict get $gate_by_name $name]
    set places {}
    set ready 1
    foreach {pin value} [dict get $gate pins] {
      if {![dict exists $value new] || [dict get $gate spare_pins $pin] ni {X Y}} continue
      set net [dict get $value new]
      foreach load [expr {[dict exists $net_loads $net] ? [dict get $net_loads $net] : {}}] {
        if {![dict exists $mapped $load]} {
          set ready 0
        } else {
          lappend places [centre [dict get $mapped $load]]
        }
      }
      foreach sink [expr {[dict exists $sink_of $net] ? [dict get $sink_of $net] : {}}] {
        if {[dict get $sink added]} {
          lappend places [centre [dict get $mapped_registers [dict get $sink register]]]
        } else {
          lappend places [centre [$block findInst [db_name [dict get $sink register]]]]
        }
      }
    }
    if {!$ready} continue
    if {[llength $places] == 0} {
      set places [list $sink_centre]
    }
    set spare [take_spare [dict get $gate spare] [mean $places]]
    if {$spare eq "NULL"} {
      utl::error FLW 82 "eco2: no free spare [dict get $gate spare] for $name"
    }
    dict set mapped $name $spare
    lappend used [list [$spare getName] [dict get $gate master] $name]
    set left [lsearch -all -inline -not -exact $left $name]
    set progress 1
  }
  if {!$progress} {
    utl::error FLW 83 "eco2: the cones loop outside their registers at $left"
  }
}
puts "eco2: [dict size $mapped] gates on spares"

# Count slew and load violations of the base on estimated wires
estimate_parasitics -placement
set base_slew [sta::max_slew_violation_count]
set base_capacitance [sta::max_capacitance_violation_count]

# Open the incremental global route before the edits
source flow/global_route_hook.tcl
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# Release the used spares' hold for the edits, to be set again after them
set used_insts [lmap entry $used {$block findInst [lindex $entry 0]}]
foreach inst $used_insts {
  $inst setDoNotTouch 0
}

# Make the new nets and join the spares' outputs to them
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $::new_nets $name]
}
foreach gate $eco2_gates {
  set spare [dict get $mapped [dict get $gate name]]
  foreach {pin value} [dict get $gate pins] {
    set spare_pin [dict get $gate spare_pins $pin]
    if {$spare_pin ni {X Y}} continue
    # A spare gate's output with a stub in the base keeps its net, which becomes the new net
    set output [$spare findITerm $spare_pin]
    set stub [$output getNet]
    if {$stub ne "NULL" && [$stub getWire] ne "NULL" && ![dict exists $::new_nets [dict get $value new]]} {
      dict set ::new_nets [dict get $value new] $stub
      puts "eco2: [dict get $value new] is the stub net [$stub getName] of [$spare getName]"
    } else {
      $output connect [new_net [dict get $value new]]
    }
  }
}

# Free the used inputs from their ties and join them to the cones' nets
set lost_nets {}
set lost_pins {}
set gained_pins [dict create]
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    lappend ::lost_nets $old
    lappend ::lost_pins [list [$old getName] $iterm]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
  dict lappend ::gained_pins [$net getName] $iterm
}
foreach gate $eco2_gates {
  set spare [dict get $mapped [dict get $gate name]]
  foreach {pin value} [dict get $gate pins] {
    set spare_pin [dict get $gate spare_pins $pin]
    if {$spare_pin in {X Y}} continue
    if {[dict exists $value new]} {
      set net [new_net [dict get $value new]]
    } else {
      set reference [dict get $eco2_inputs [dict get $value input]]
      set net [nearest_with_room [input_nets $reference] [centre $spare]]
    }
    rewire [$spare findITerm $spare_pin] $net
  }
}

# Move the registers' data inputs to the cones
foreach sink $eco2_sinks {
  if {[dict get $sink added]} {
    set inst [dict get $mapped_registers [dict get $sink register]]
  } else {
    set inst [$block findInst [db_name [dict get $sink register]]]
  }
  rewire [$inst findITerm [dict get $sink pin]] [new_net [dict get $sink net]]
  puts "eco2: [dict get $sink register]/[dict get $sink pin] now reads [dict get $sink net]"
}
puts "eco2: [dict size $new_nets] new nets"
foreach inst $used_insts {
  $inst setDoNotTouch 1
}

# Time the rewired cells at both corners from estimated wires, and repair hold and slew with spares alone
# A repair takes only a free spare delay cell or buffer with a stub on its output, and wires it in series
# where it serves, so that no cell of the base is added, moved or resized and no via from Metal1 is new.
# ECO_HOLD_MARGIN (the flow's hold margin unless given) is the hold slack that each changed register's
# data input keeps, and ECO_REPAIR_REACH_UM how far from the pins that it serves a repair cell may stand.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set repair_reach [expr {round(([info exists ::env(ECO_REPAIR_REACH_UM)] ? $::env(ECO_REPAIR_REACH_UM) : 300) \
  * [$block getDbUnitsPerMicron])}]
set repairs_per_pin 3
set repair_count 0

# Move a load pin to another net
# A pin that the edits above moved already keeps its first net's via, which passes to the net that holds
# the pin when the wiring is trimmed below; any other pin leaves its net as rewire says.
proc move_load {iterm net} {
  foreach entry $::lost_pins {
    if {[lindex $entry 1] eq $iterm} {
      lappend ::touched_nets [$iterm getNet] $net
      $iterm disconnect
      $iterm connect $net
      dict lappend ::gained_pins [$net getName] $iterm
      return
    }
  }
  rewire $iterm $net
}

# Take the nearest free spare of the first type in a list that has one in reach of a place, with a stub on
# its output; a spare taken last counts as 100 um further, as for the cones
proc take_repair_spare {masters place} {
  foreach master $masters {
    if {![dict exists $::free $master]} continue
    set best NULL
    foreach inst [dict get $::free $master] {
      set stub [[$inst findITerm X] getNet]
      if {$stub eq "NULL" || [$stub getWire] eq "NULL"} continue
      set reach [distance [centre $inst] $place]
      if {$reach > $::repair_reach} continue
      set gap [expr {$reach + ([dict exists $::off_track $inst] ? $::off_track_penalty : 0)}]
      if {$best eq "NULL" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
    if {$best ne "NULL"} {
      dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
      return $best
    }
  }
  return NULL
}

# Wire a spare buffer or delay cell in series ahead of some loads of one net: its input joins the net, and
# the loads move to its stub net
proc wire_in_series {spare loads repair target} {
  set net [[lindex $loads 0] getNet]
  set stub [[$spare findITerm X] getNet]
  $spare setDoNotTouch 0
  rewire [$spare findITerm A] $net
  foreach load $loads {
    # A used spare among the loads is held against edits, and is held again once its pin has moved
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    move_load $load $stub
    [$load getInst] setDoNotTouch $held
  }
  $spare setDoNotTouch 1
  lappend ::touched_nets $stub
  lappend ::used_insts $spare
  lappend ::used [list [$spare getName] $repair $target]
  incr ::repair_count
  puts "eco2: [$spare getName] in series on [$net getName] ahead of\
[join [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}] {, }] ($repair)"
}

# The changed registers' data inputs
set sink_pins {}
foreach sink $eco2_sinks {
  if {[dict get $sink added]} {
    set inst [dict get $mapped_registers [dict get $sink register]]
  } else {
    set inst [$block findInst [db_name [dict get $sink register]]]
  }
  lappend sink_pins [$inst findITerm [dict get $sink pin]]
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Hold at each changed register, over both corners; a pin under the margin gets a spare delay cell in
# series, or a buffer where no delay cell is in reach, and is timed again
estimate_parasitics -placement
foreach iterm $sink_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  for {set round 0} {1} {incr round} {
    set pin [sta_pin $iterm]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "eco2: %s setup slack %.3f ns, hold slack %.3f ns" $name $setup $hold]
    if {$hold >= $hold_margin} break
    if {$round == $repairs_per_pin} {
      utl::error FLW 87 "eco2: $name keeps [format %.3f $hold] ns of hold after $round spare cells in series"
    }
    set spare [take_repair_spare {sg13g2_dlygate4sd3_1 sg13g2_buf_1} [centre [$iterm getInst]]]
    if {$spare eq "NULL"} {
      utl::error FLW 85 "eco2: $name needs hold repair and no free spare delay cell or buffer with a stub stands\
within [expr {$repair_reach / [$block getDbUnitsPerMicron]}] um"
    }
    wire_in_series $spare [list $iterm] hold_repair $name
    estimate_parasitics -placement
  }
}

# Slew and load against the Liberty limits on estimated wires, at both corners
# The base already has violations on estimated wires, so only an increase fails. A net that a used spare
# drives, with a violation, gets a spare buffer ahead of its loads beyond the median distance from the
# driver, standing nearest the middle between them, where it halves the wire; any other touched net with
# a violation while the count is up hands a spare buffer beside them the pins that it gained, so that no
# base pin moves for a violation of the base. The count is then taken again. ECO_MAX_SLEW_NS, for a trial
# of this repair, is a slew that the nets of used spares must keep below as well.
proc net_violations {net} {
  set sta_net [get_nets -of_objects [sta_pin [driver_of $net]]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -net $sta_net
  set count [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  if {[info exists ::env(ECO_MAX_SLEW_NS)] && [[driver_of $net] getInst] in $::used_insts} {
    foreach iterm [$net getITerms] {
      if {[get_property [sta_pin $iterm] slew_max] > $::env(ECO_MAX_SLEW_NS)} {
        incr count
      }
    }
  }
  return $count
}
if {[info exists ::env(ECO_MAX_SLEW_NS)]} {
  puts "eco2: trial slew limit of $::env(ECO_MAX_SLEW_NS) ns on the nets of used spares"
}
set repair_buffers {}
for {set round 0} {1} {incr round} {
  set slew_count [sta::max_slew_violation_count]
  set capacitance_count [sta::max_capacitance_violation_count]
  set increase [expr {$slew_count > $base_slew || $capacitance_count > $base_capacitance}]
  puts "eco2: estimated slew violations $base_slew before and $slew_count after, capacitance $base_capacitance and $capacitance_count"
  set repairs {}
  foreach net [lsort -unique [concat [dict values $new_nets] $touched_nets]] {
    if {[driver_of $net] eq "NULL" || [load_count $net] == 0 || [net_violations $net] == 0} continue
    set driver [[driver_of $net] getInst]
    if {$driver in $used_insts} {
      set origin [centre $driver]
      set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        list [distance [centre [$iterm getInst]] $origin] $iterm
      }]]
      set far [lmap entry [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $entry 1}]
      set place [mean [list $origin [mean [lmap iterm $far {centre [$iterm getInst]}]]]]
    } elseif {$increase} {
      set far [lmap iterm [expr {[dict exists $gained_pins [$net getName]] ? [dict get $gained_pins [$net getName]] : {}}] {
        if {[$iterm getNet] ne $net || [$iterm getInst] in $repair_buffers} continue
        set iterm
      }]
      if {[llength $far] == 0} continue
      set place [mean [lmap iterm $far {centre [$iterm getInst]}]]
    } else {
      continue
    }
    lappend repairs [list $net $far $place]
  }
  if {[llength $repairs] == 0} {
    if {$increase} {
      report_check_types -max_slew -max_capacitance -violators > $reports/eco2_electrical.rpt
      utl::error FLW 86 "eco2: the rewiring adds slew or capacitance violations that no spare buffer can take, see\
$reports/eco2_electrical.rpt"
    }
    break
  }
  if {$round == $repairs_per_pin} {
    report_check_types -max_slew -max_capacitance -violators > $reports/eco2_electrical.rpt
    utl::error FLW 86 "eco2: [llength $repairs] nets keep slew or load violations after $round rounds of spare buffers,\
see $reports/eco2_electrical.rpt"
  }
  foreach repair $repairs {
    lassign $repair net far place
    set spare [take_repair_spare {sg13g2_buf_1} $place]
    if {$spare eq "NULL"} {
      utl::error FLW 86 "eco2: [$net getName] breaks a slew or load limit and no free spare buffer with a stub\
stands within [expr {$repair_reach / [$block getDbUnitsPerMicron]}] um of where it would serve"
    }
    wire_in_series $spare $far slew_repair [$net getName]
    lappend repair_buffers $spare
  }
  estimate_parasitics -placement
}
report_check_types -max_slew -max_capacitance -violators > $reports/eco2_electrical.rpt
foreach spare $repair_buffers {
  set input [[$spare findITerm A] getNet]
  set output [[$spare findITerm X] getNet]
  set slews [lmap net [list $input $output] {
    tcl::mathfunc::max {*}[lmap iterm [$net getITerms] {get_property [sta_pin $iterm] slew_max}]
  }]
  puts [format "eco2: worst slew %.3f ns on %s and %.3f ns on %s after %s" [lindex $slews 0] [$input getName] \
    [lindex $slews 1] [$output getName] [$spare getName]]
}
puts "eco2: $repair_count spare cells in series for hold and slew"

# Setup and hold at the changed registers after the repairs
set worst_setup [tcl::mathfunc::min {*}[lmap iterm $sink_pins {get_property [sta_pin $iterm] slack_max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap iterm $sink_pins {get_property [sta_pin $iterm] slack_min}]]
puts [format "eco2: worst estimated setup slack %.3f ns, hold slack %.3f ns at the changed registers,\
hold margin %.3f ns" $worst_setup $worst_hold $hold_margin]
# A setup miss would need a new mapping, and a hold miss after the slew repair another round of hold
# repair, which this script does not make
if {$worst_setup < 0 || $worst_hold < $hold_margin} {
  utl::error FLW 90 "eco2: the changed registers miss setup or hold on estimated wires after the repairs"
}

# List the nets to route: the new ones, the ties that lost inputs, the registers' old data nets and
# the nets that gained loads
set route_names [lsort -unique [concat [lmap {name net} $new_nets {$net getName}] \
  [lmap net $touched_nets {$net getName}]]]
set held_route 0
set listing [open $results/eco2_route_nets.txt w]
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $listing $name
  if {[on_held_layers $net]} {
    puts "eco2: $name has wires on held layers, which its new route leaves"
    incr held_route
  }
}
close $listing
set lost_names [lsort -unique [lmap net $lost_nets {$net getName}]]
set listing [open $results/eco2_unroute_nets.txt w]
puts $listing [join $lost_names \n]
close $listing
puts "eco2: [llength $route_names] nets to route, [llength $lost_names] of them lose pins,\
$held_route have wires on held layers"

# Check that no cell of the base was added, removed, moved or resized
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changes
  }
}
incr changes [expr {[dict size $start_cells] - [llength [$block getInsts]]}]
puts "eco2: $changes cells added, removed, moved or resized"
if {$changes} {
  utl::error FLW 84 "eco2: the rewiring changed cells of the base"
}

# Report the spares used and those left in each cluster
set listing [open $reports/eco2_spares.txt w]
puts $listing "# used SPARE TYPE FUNCTION CELL (hold_repair PIN or slew_repair NET for a repair), passed_over SPARE REASON,\
  left CLUSTER TYPE COUNT"
foreach entry $used {
  lassign $entry spare role_master role
  puts $listing "used $spare [[[$block findInst $spare] getMaster] getName] $role_master $role"
}
foreach entry $passed_over {
  puts $listing "passed_over [lindex $entry 0] [lindex $entry 1]"
}
set left_counts [dict create]
dict for {master insts} $free {
  foreach inst $insts {
    regexp {^spare_(.+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster
    dict incr left_counts "$cluster $master"
  }
}
foreach key [lsort [dict keys $left_counts]] {
  puts $listing "left $key [dict get $left_counts $key]"
}
close $listing
puts "eco2: [llength $used] spares used, wrote $reports/eco2_spares.txt"

# Write the rewired layout, into which the routed nets' wiring is copied after routing
write_def $results/eco2_rewired.def
puts "eco2: wrote $results/eco2_rewired.def"

# Describe a net's wiring as shapes: kind, lowest and highest metal level, box, and for a via its
# name and the point at which it is placed
set metal_levels [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set metal_levels [$layer getName] [$layer getRoutingLevel]
  }
}
set held_level [tcl::mathfunc::min {*}[lmap name $::env(ECO_HELD_LAYERS) {dict get $metal_levels $name}]]
proc wire_shapes {net} {
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin [$via getBBox]
      lappend shapes [list via [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] $box \
        [$via getName] [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}]]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      lappend shapes [list wire $level $level $box [[$shape getTechLayer] getName]]
    }
  }
  return $shapes
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc iterm_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Copy shapes into special wiring
proc special_shapes {swire shapes} {
  set tech [ord::get_db_tech]
  foreach shape $shapes {
    lassign $shape kind low high box name x y
    if {$kind eq "via"} {
      odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
    } else {
      # Widen a patch of odd size by one grid step, because the DEF writer can't write it as special
      # wiring. The held shapes serve only as obstacles and never reach the final DEF.
      lassign $box x0 y0 x1 y1
      if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
        incr x1 5
      }
      odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
    }
  }
}

# Write shapes as a net's regular wiring: a via at its place, a wire of the layer's width as a path,
# and any other box as a patch
proc regular_shapes {net shapes} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  foreach shape $shapes {
    lassign $shape kind low high box name x y
    if {$kind eq "via"} {
      set via [$tech findVia $name]
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      continue
    }
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    lassign $box x0 y0 x1 y1
    set half [expr {$width / 2}]
    $encoder newPath $layer ROUTED
    if {$y1 - $y0 == $width && $x1 - $x0 > $width && $width % 2 == 0} {
      $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
      $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
    } elseif {$x1 - $x0 == $width && $y1 - $y0 > $width && $width % 2 == 0} {
      $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
      $encoder addPoint [expr {$x0 + $half}] [expr {$y1 - $half}]
    } else {
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      $encoder addPoint $cx $cy
      $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
    }
  }
  $encoder end
}

# The shapes by which a net enters a pin through a via from Metal1: that via, the vias stacked on it
# at its place and the patches, no longer than a micron, that hold the place
# They pass together to the net that takes the pin, since the router may enter the pin anew beside a
# lone via that it found off the tracks.
proc pin_access {shapes index} {
  lassign [lindex $shapes $index] kind low high box name x y
  set parts [list $index]
  set top $high
  set limit [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pass {vias} {
    for {set other 0} {$other < [llength $shapes]} {incr other} {
      if {$other in $parts} continue
      lassign [lindex $shapes $other] other_kind other_low other_high other_box other_name other_x other_y
      if {$pass eq "vias" && $other_kind eq "via" && $other_x == $x && $other_y == $y && $other_low == $top} {
        lappend parts $other
        set top $other_high
        set other -1
      } elseif {$pass eq "patches" && $other_kind eq "wire" && $other_low >= 2 && $other_low <= $top} {
        lassign $other_box x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1 && max($x1 - $x0, $y1 - $y0) <= $limit
            && $other_low == 2 && ($x0 + $x1 == 2 * $x || $y0 + $y1 == 2 * $y)} {
          lappend parts $other
        }
      }
    }
  }
  return $parts
}



# Say whether two shapes of a net's wiring touch on a level that both reach
proc shapes_touch {a b} {
  lassign $a a_kind a_low a_high a_box
  lassign $b b_kind b_low b_high b_box
  if {$a_high < $b_low || $b_high < $a_low} {
    return 0
  }
  return [boxes_touch $a_box $b_box]
}

# Say whether a shape is a via from Metal1 placed on a pin
proc via_on_pin {shape iterm} {
  lassign $shape kind low high box name x y
  if {$kind ne "via" || $low != 1} {
    return 0
  }
  return [on_pin $x $y $iterm]
}

# The shapes that a net's wiring loses with some vias: those vias and then, over and over, every
# shape left joined to one other shape or to none, unless it reaches a pin that the net keeps
proc pruned {shapes first anchors} {
  set count [llength $shapes]
  set adjacent [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict set adjacent $index {}
  }
  for {set index 0} {$index < $count} {incr index} {
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      if {[shapes_touch [lindex $shapes $index] [lindex $shapes $other]]} {
        dict lappend adjacent $index $other
        dict lappend adjacent $other $index
      }
    }
  }
  set removed [dict create]
  set queue {}
  foreach index $first {
    dict set removed $index 1
    lappend queue {*}[dict get $adjacent $index]
  }
  while {[llength $queue]} {
    set queue [lassign $queue index]
    if {[dict exists $removed $index] || [dict exists $anchors $index]} continue
    # A wire is left dangling when it touches one shape or none; a via when nothing is left on one of
    # its two levels.
    lassign [lindex $shapes $index] kind low high
    set joined 0
    set below 0
    set above 0
    foreach other [dict get $adjacent $index] {
      if {[dict exists $removed $other]} continue
      incr joined
      lassign [lindex $shapes $other] other_kind other_low other_high
      if {$other_low <= $low && $low <= $other_high && !($other_kind eq "via" && $other_low == $low)} {
        incr below
      }
      if {$other_low <= $high && $high <= $other_high && !($other_kind eq "via" && $other_high == $high)} {
        incr above
      }
    }
    if {($kind eq "wire" && $joined <= 1) || ($kind eq "via" && ($below == 0 || $above == 0))} {
      dict set removed $index 1
      lappend queue {*}[dict get $adjacent $index]
    }
  }
  return [dict keys $removed]
}

# Trim the nets that lose pins, and keep the vias on the lost pins for the nets that take the pins
# A net that loses pins keeps its wiring but for the via on each lost pin and the branch that then
# leads nowhere, so that no other via of it moves and its wires on held layers stay. The via on a lost
# pin passes, at the same place, to the net that now holds the pin, which is routed from it: a metal
# change then moves no via on Metal1. A net with a lost pin that has no via from Metal1 is routed anew.
set trimmed {}
set unloaded {}
set kept_vias [dict create]
set lost_by_net [dict create]
foreach entry $lost_pins {
  lassign $entry pin_net iterm
  dict lappend lost_by_net $pin_net $iterm
}
set trim_listing [open $results/eco2_trimmed_shapes.txt w]
foreach name $lost_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  set shapes [wire_shapes $net]
  set first {}
  set unfound 0
  foreach iterm [dict get $lost_by_net $name] {
    set found 0
    for {set index 0} {$index < [llength $shapes]} {incr index} {
      if {[via_on_pin [lindex $shapes $index] $iterm]} {
        foreach part [pin_access $shapes $index] {
          lappend first $part
          dict lappend kept_vias [[$iterm getNet] getName] [list [lindex $shapes $part] $iterm]
        }
        set found 1
      }
    }
    if {!$found} {
      puts "eco2: $name has no via from Metal1 on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr unfound
    }
  }
  if {$unfound} {
    puts "eco2: $name is routed anew"
    continue
  }
  set anchors [dict create]
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    set shape [lindex $shapes $index]
    if {[lindex $shape 2] >= $held_level} {
      dict set anchors $index 1
    }
    foreach iterm [$net getITerms] {
      if {[via_on_pin $shape $iterm]} {
        dict set anchors $index 1
      }
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      if {[boxes_touch [lindex $shape 3] [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]} {
        dict set anchors $index 1
      }
    }
  }
  # A wire on a via that stands on a kept pin stays with it, so that the via's top metal keeps its area
  foreach index [dict keys $anchors] {
    lassign [lindex $shapes $index] kind low high
    if {$kind ne "via" || $low != 1} continue
    for {set other 0} {$other < [llength $shapes]} {incr other} {
      lassign [lindex $shapes $other] other_kind other_low
      if {$other_kind eq "wire" && $other_low == 2 && [shapes_touch [lindex $shapes $index] [lindex $shapes $other]]} {
        dict set anchors $other 1
      }
    }
  }
  # A wire just below a held via stays with it, so that the via's lower metal keeps its area
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    lassign [lindex $shapes $index] kind low high
    if {$kind ne "wire" || $high != $held_level - 1} continue
    for {set other 0} {$other < [llength $shapes]} {incr other} {
      lassign [lindex $shapes $other] other_kind other_low other_high
      if {$other_kind eq "via" && $other_low == $high && $other_high >= $held_level
          && [shapes_touch [lindex $shapes $index] [lindex $shapes $other]]} {
        dict set anchors $index 1
      }
    }
  }
  set removed [pruned $shapes $first $anchors]
  set kept {}
  set lines {}
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    set shape [lindex $shapes $index]
    if {$index in $removed} {
      lassign $shape kind low high box shape_name x y
      if {$kind eq "via"} {
        lappend lines "$name via $shape_name $x $y"
      } else {
        lappend lines "$name wire $shape_name [join $box]"
      }
    } else {
      lappend kept $shape
    }
  }
  # A net left with no load would lose all its wiring to the router, which routes only between pins:
  # it is held as special wiring, and the DEF's copy is cut down by the listing. Without wiring on the
  # held layers it keeps only the vias on its driver and, of the wire on each, a piece of the layer's
  # least area around the via, so that none of its wires crosses the pins that other nets took. A net
  # with loads is routed from what it keeps.
  odb::dbWire_destroy [$net getWire]
  set on_held 0
  foreach shape $kept {
    if {[lindex $shape 2] >= $held_level} {
      set on_held 1
    }
  }
  if {[load_count $net] == 0 && !$on_held} {
    set stub {}
    foreach index [dict keys $anchors] {
      set via [lindex $shapes $index]
      lassign $via kind low high box via_name vx vy
      if {$kind ne "via" || $low != 1} continue
      lappend stub $via
      foreach other [lsearch -all -index 0 $shapes wire] {
        set wire [lindex $shapes $other]
        if {[lindex $wire 1] != 2 || ![shapes_touch $via $wire]} continue
        lassign [lindex $wire 3] x0 y0 x1 y1
        set layer [[ord::get_db_tech] findLayer [lindex $wire 4]]
        set length [expr {(([$layer getArea] + [$layer getWidth] - 1) / [$layer getWidth] + 19) / 10 * 10}]
        # A wire shorter than that is drawn out at both ends, on the 5 nm grid
        if {$y1 - $y0 > $x1 - $x0} {
          if {$y1 - $y0 > $length} {
            set y0 [expr {max($y0, min($vy - $length / 2, $y1 - $length))}]
          } else {
            set y0 [expr {$y0 - ($length - ($y1 - $y0) + 9) / 10 * 5}]
          }
          set y1 [expr {$y0 + $length}]
        } else {
          if {$x1 - $x0 > $length} {
            set x0 [expr {max($x0, min($vx - $length / 2, $x1 - $length))}]
          } else {
            set x0 [expr {$x0 - ($length - ($x1 - $x0) + 9) / 10 * 5}]
          }
          set x1 [expr {$x0 + $length}]
        }
        lappend stub [list wire 2 2 [list $x0 $y0 $x1 $y1] [lindex $wire 4]]
        break
      }
    }
    set lines {}
    foreach shape $shapes {
      lassign $shape kind low high box shape_name x y
      if {$kind eq "via"} {
        if {$shape ni $stub} {
          lappend lines "$name via $shape_name $x $y"
        }
      } else {
        lappend lines "$name wire $shape_name [join $box]"
      }
    }
    set kept $stub
    set stub_lines {}
    foreach shape $stub {
      lassign $shape kind low high box shape_name
      if {$kind eq "wire"} {
        lappend stub_lines "$name patch $shape_name [join $box]"
      }
    }
    lappend lines {*}$stub_lines
  }
  if {[load_count $net] == 0} {
    if {[llength $kept]} {
      $net setSpecial
      special_shapes [odb::dbSWire_create $net ROUTED] $kept
    }
    puts $trim_listing [join $lines \n]
    lappend unloaded $name
    puts "eco2: $name has no load left and keeps its wiring as special wiring"
  } elseif {[llength $kept]} {
    regular_shapes $net $kept
  }
  lappend trimmed $name
  puts "eco2: $name keeps [llength $kept] shapes and loses [llength $removed] on the path to its lost pins"
}
close $trim_listing
set route_names [lmap name $route_names {
  if {$name in $unloaded} continue
  set name
}]
set listing [open $results/eco2_route_nets.txt w]
puts $listing [join $route_names \n]
close $listing

# Give each net to route the vias kept on its pins, as wiring from which it is routed
# A net that gains pins keeps its wiring, on the held layers too: the router's top layer is the lowest
# held layer, on which blockages bar new wires (below).
foreach name $lost_names {
  set net [$block findNet $name]
  if {$name ni $trimmed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $route_names {
  set net [$block findNet $name]
  if {$name ni $trimmed && [$net getWire] ne "NULL" && [on_held_layers $net]} {
    puts "eco2: $name keeps its wiring on held layers and is routed to its new pins"
  }
  if {[dict exists $kept_vias $name]} {
    set shapes {}
    foreach entry [dict get $kept_vias $name] {
      lappend shapes [lindex $entry 0]
    }
    regular_shapes $net $shapes
    puts "eco2: $name is routed from [llength $shapes] vias kept on its pins"
  }
}

# Record the vias from Metal1 of the nets to route, each with the pin that it stands on
set pre_route_vias [dict create]
foreach name $route_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes $net] {
    lassign $shape kind low high box via_name x y
    if {$kind ne "via" || $low != 1} continue
    foreach iterm [$net getITerms] {
      if {[via_on_pin $shape $iterm]} {
        dict lappend pre_route_vias $name [list $via_name $x $y [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
}

# Route the touched nets from their wires
# The nets with wires on held layers, the clock nets, the nets with a via from Metal1 off the Metal2
# tracks and those with no load (the stubs on spare outputs) are held as special wiring, each with its
# wires and vias as special shapes of its own, which the router leaves alone whatever their wire type.
# Every other net may be moved to make way, on the layers between the bottom and top layers.
set route_set [dict create]
foreach name $route_names {
  dict set route_set $name 1
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_set [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || ([$net getSigType] ne "CLOCK" && ![on_held_layers $net] && ![off_track_vias $net]
                          && [load_count $net] > 0)} continue
  $net setSpecial
  special_shapes [odb::dbSWire_create $net ROUTED] [wire_shapes $net]
  odb::dbWire_destroy $wire
  incr held
}
puts "eco2: $held nets held as special wiring"
# Bar new wires from the lowest held layer with blockages over the region of the nets to route, except
# beside the wires and vias that are there already
# The router's top layer is the lowest held layer, so that the nets to route keep their wires there
# rather than being routed anew.
set held_layer [[ord::get_db_tech] findLayer [lindex $::env(ECO_HELD_LAYERS) 0]]
set halo [$held_layer getSpacing]
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set region {}
foreach name $route_names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $region x0 y0 x1 y1
set region [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
  [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
set keepouts {}
proc keep_clear {box} {
  lassign $box x0 y0 x1 y1
  lassign $::region rx0 ry0 rx1 ry1
  if {$x1 + $::halo < $rx0 || $x0 - $::halo > $rx1 || $y1 + $::halo < $ry0 || $y0 - $::halo > $ry1} return
  lappend ::keepouts [list [expr {$x0 - $::halo}] [expr {$y0 - $::halo}] [expr {$x1 + $::halo}] [expr {$y1 + $::halo}]]
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes $net] {
      lassign $shape kind low high box name
      if {($kind eq "wire" && $name eq [$held_layer getName]) || ($kind eq "via" && $high == $held_level)} {
        keep_clear $box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getTopLayer] getName] ne [$held_layer getName]} continue
      } elseif {[[$sbox getTechLayer] getName] ne [$held_layer getName]} {
        continue
      }
      keep_clear [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
lassign $region rx0 ry0 rx1 ry1
set edges [list $rx0 $rx1]
foreach box $keepouts {
  lappend edges [expr {max($rx0, min($rx1, [lindex $box 0]))}] [expr {max($rx0, min($rx1, [lindex $box 2]))}]
}
set edges [lsort -integer -unique $edges]
set blockages 0
foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
  set spans {}
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x0 < $xb && $x1 > $xa} {
      lappend spans [list $y0 $y1]
    }
  }
  set y $ry0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 > $y} {
      odb::dbObstruction_create $block $held_layer $xa $y $xb [expr {min($y0, $ry1)}]
      incr blockages
    }
    set y [expr {max($y, $y1)}]
    if {$y >= $ry1} break
  }
  if {$y < $ry1} {
    odb::dbObstruction_create $block $held_layer $xa $y $xb $ry1
    incr blockages
  }
}
puts "eco2: [llength $keepouts] shapes on [$held_layer getName] kept clear of $blockages blockages over\
[join [lmap value $region {expr {$value / [$block getDbUnitsPerMicron]}}]]"
global_route -end_incremental -congestion_report_file $reports/congestion_eco2.rpt
detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) \
  -top_routing_layer [lindex $::env(ECO_HELD_LAYERS) 0] -first_nets $route_names -verbose 1
set channel [open $reports/eco2_route_drc.rpt]
set violations [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel
set open 0
foreach name $route_names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [load_count $net] > 0} {
    puts "eco2: $name has no wire"
    incr open
  }
}
puts "eco2: routed between $::env(ECO_BOTTOM_LAYER) and $::env(ECO_TOP_LAYER), $violations violations left, $open nets open"

# Find the vias from Metal1 of the routed nets that the router moved all the same, and list their cells
# The make step runs the change again with those cells taken last, while attempts are left; the last
# attempt keeps its result, which sign-off's frozen check then judges.
set moved {}
dict for {name entries} $pre_route_vias {
  set net [$block findNet $name]
  set routed {}
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    foreach shape [wire_shapes $net] {
      lassign $shape kind low high box via_name x y
      if {$kind eq "via" && $low == 1} {
        lappend routed [list $via_name $x $y]
      }
    }
  }
  foreach entry $entries {
    lassign $entry via_name x y inst pin
    if {[list $via_name $x $y] in $routed} continue
    puts "eco2: the router moved the via $via_name at $x $y on $inst/$pin"
    lappend moved $inst
  }
}
set listing [open $results/eco2_moved_vias.txt w]
puts $listing [join [lsort -unique $moved] \n]
close $listing
if {[llength $moved] && ![info exists ::env(ECO_LAST_ATTEMPT)]} {
  utl::error FLW 98 "eco2: the router moved [llength $moved] vias kept on pins, see $results/eco2_moved_vias.txt"
}
write_def $results/eco2_routed.def
puts "eco2: wrote $results/eco2_routed.def"
