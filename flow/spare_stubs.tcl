# Stubs on the spare gates' outputs, at the end of the route stage of the spare cell variant
# Each spare gate's output gets a via from Metal1 inside its pin, on a Metal2 track, and a Metal2 wire
# of the layer's least area, as wiring of the output's own net. A metal-only change then reaches the
# output on Metal2 and leaves every via from Metal1 of the base as it is. A stub that the router's rule
# check faults is taken off and tried at the next place; a gate left without one is reported, and the
# change takes it last.

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set tracks [lsort -integer -unique [[$block findTrackGrid $metal2] getGridX]]
set rows [lsort -integer -unique [[$block findTrackGrid [$tech findLayer Metal1]] getGridY]]
set width [$metal2 getWidth]
# Half the length of the stub's path, whose ends reach out half a width more, for the least area
set half [expr {(([$metal2 getArea] + $width - 1) / $width - $width + 1) / 2}]
set half [expr {($half + 9) / 10 * 10}]

# The boxes of a pin on Metal1, placed as its cell is
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] ox oy
  set cell_width [$master getWidth]
  set cell_height [$master getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$cell_height - $y1}] [expr {$cell_height - $y0}]] y0 y1}
        MY {lassign [list [expr {$cell_width - $x1}] [expr {$cell_width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$cell_width - $x1}] [expr {$cell_width - $x0}]] x0 x1
          lassign [list [expr {$cell_height - $y1}] [expr {$cell_height - $y0}]] y0 y1
        }
        default {utl::error FLW 94 "spare_stubs: [$inst getName] has orientation [$inst getOrient]"}
      }
      lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    }
  }
  return $boxes
}

# Vias from Metal1 to Metal2 with their Metal1 box, in the order that the router takes them most on
# cell pins, since it may put a via of its own choice in the place of another
set vias {}
foreach name {Via1_YY Via1_XY Via1_YX Via1_XX} {
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 97 "spare_stubs: the technology has no via $name"
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq [$via getBottomLayer]} {
      lappend vias [list $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The places for a stub on an output, best first: a via where a Metal2 track crosses a Metal1 track,
# with its Metal1 box inside the pin, nearest the pin's middle; then a via on such a crossing over the
# pin; then a via off the tracks. Each with the stub centred on the via, then reaching up, then down.
proc places {iterm} {
  set found {}
  foreach box [pin_boxes $iterm] {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2 / 5 * 5}]
    set cy [expr {($y0 + $y1) / 2 / 5 * 5}]
    set rows [lmap row $::rows {expr {$row >= $y0 && $row <= $y1 ? $row : [continue]}}]
    foreach entry $::vias {
      lassign $entry via bx0 by0 bx1 by1
      foreach track [concat $::tracks [list $cx]] {
        if {$track < $x0 || $track > $x1} continue
        foreach y [concat $rows [list $cy]] {
          set inside [expr {$track + $bx0 >= $x0 && $track + $bx1 <= $x1 && $y + $by0 >= $y0 && $y + $by1 <= $y1}]
          set on_grid [expr {[lsearch -sorted -integer $::tracks $track] >= 0 && [lsearch -sorted -integer $::rows $y] >= 0}]
          set rank [expr {($inside && $on_grid ? 0 : ($on_grid ? 1000000 : 2000000)) + abs($track - $cx) + abs($y - $cy)}]
          foreach shift [list 0 $::half [expr {-$::half}]] {
            lappend found [list $rank $via $track $y $shift]
          }
        }
      }
    }
  }
  # Each place with the stub centred first, then each reaching up, then each reaching down
  set found [lsort -integer -index 0 $found]
  set order {}
  foreach shift [list 0 $::half [expr {-$::half}]] {
    lappend order {*}[lsearch -all -inline -index 4 -integer $found $shift]
  }
  return $order
}

proc draw {net place} {
  lassign $place gap via x y shift
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$via getBottomLayer] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via
  $encoder newPath $::metal2 ROUTED
  $encoder addPoint $x [expr {$y + $shift - $::half}]
  $encoder addPoint $x [expr {$y + $shift + $::half}]
  $encoder end
}

# Violations of the router's check, as type, sources and box
proc violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [lmap {all type sources box} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {list $type $sources $box}]
}

set reports [file dirname $::env(SPARE_DB)]
set start [violations $reports/spare_stubs_start.rpt]

# Make the output nets and the list of places of each stub
set stubs [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_.+_(nand2|nor2|inv|buf|mux2|xor2|a21oi|dlygate4sd3)_\d+$} [$inst getName]]} continue
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_out"]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $output connect $net
    $inst setDoNotTouch $held
  }
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] || [$net getWire] ne "NULL"} {
    utl::error FLW 95 "spare_stubs: the output of [$inst getName] is not open"
  }
  dict set stubs [$net getName] [places $output]
}

# Draw each stub at its first place as special wiring, which the router keeps where it is, and route
# again so that the other nets make way; then take off the stubs that still fault and draw them at
# their next place, seven times more at most
proc draw_special {net place} {
  lassign $place gap via x y shift
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $via $x $y NONE
  set half_width [expr {$::width / 2}]
  odb::dbSBox_create $swire $::metal2 [expr {$x - $half_width}] [expr {$y + $shift - $::half - $half_width}] \
    [expr {$x + $half_width}] [expr {$y + $shift + $::half + $half_width}] NONE
}
proc take_off {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set drawn [dict create]
set left [dict keys $stubs]
for {set round 1} {$round <= 8 && [llength $left]} {incr round} {
  foreach name $left {
    set places [dict get $stubs $name]
    if {[llength $places]} {
      draw_special [$block findNet $name] [lindex $places 0]
      dict set drawn $name [lindex $places 0]
      dict set stubs $name [lrange $places 1 end]
    }
  }
  detailed_route -output_drc $reports/spare_stubs_route_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  set faulted [dict create]
  foreach item [violations $reports/spare_stubs_$round.rpt] {
    foreach {all name} [regexp -all -inline {net:(\S+)} [lindex $item 1]] {
      if {[dict exists $drawn $name]} {
        dict set faulted $name 1
      }
    }
  }
  foreach name [dict keys $faulted] {
    take_off [$block findNet $name]
    dict unset drawn $name
  }
  set left [dict keys $faulted]
  puts "spare_stubs: round $round, [dict size $drawn] stubs drawn, [llength $left] faulted"
}

# The stubs become regular wiring of their nets
dict for {name place} $drawn {
  set net [$block findNet $name]
  take_off $net
  draw $net $place
}

# No violation that the start lacks may remain
set new 0
set remaining [violations $reports/spare_stubs_end.rpt]
foreach item $remaining {
  set index [lsearch -exact $start $item]
  if {$index < 0} {
    incr new
    puts "spare_stubs: new violation [join $item { | }]"
  } else {
    set start [lreplace $start $index $index]
  }
}
if {$new} {
  utl::error FLW 96 "spare_stubs: $new violations that the route had not"
}
set made 0
foreach name [dict keys $stubs] {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr made
  } else {
    puts "spare_stubs: [regsub {_out$} $name {}] has no stub"
  }
}
puts "spare_stubs: $made of [dict size $stubs] spare gate outputs have a stub"
write_db $::env(SPARE_DB)
